#!/usr/bin/env python3
# Top-level case generator

import argparse
import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np

import channel
import system
import tables
from system import MODE_N, MODE_H, Burst, Slot, Scenario, context_word

RECORD_LINES = 512
SOFT_LINES = 60
SAMPLE_BASE = (64, 256)

THRESHOLD = 72
MIXED_CONTEXT = context_word(1, -5, 11, THRESHOLD)
WIDE_CONTEXT = context_word(1, -8, 16, THRESHOLD)

MIXED_CARRIERS = (0, 5, 10, 15, 16, 21, 26, 31)
SWITCH_CARRIERS = (0, 1, 8, 9, 16, 17, 24, 25)
PORT_WAIT_CARRIERS = (0, 8, 16, 24)

SNR_RANGE = {'gmsk': (3.0, 30.0), '8psk': (3.0, 30.0), 'access': (8.0, 30.0),
             'dummy': (8.0, 30.0), 'none': (0.0, 0.0)}
LOAD_SNR_RANGE = (12.0, 30.0)
SWITCH_SNR_RANGE = (10.0, 30.0)
DRAWS = 16

# Noise levels that put the leading one of the noise sum at a given bit, and
# an SNR that lands near the middle of each band. Bits 20 to 23 come from
# noise alone sent louder and clipped, bit 5 from silence, and bit 24 from
# full-scale samples that the channel estimate cannot fit.
CLEAN_BANDS = {5: (0, 0, -100.0), 6: (4, 11, 46.0), 7: (12, 19, 38.0), 8: (20, 27, 34.0),
               20: (116, 123, 6.0), 21: (124, 131, 9.0), 22: (132, 139, 13.0), 23: (140, 147, 30.0),
               24: (148, 155, 0.0)}
CLEAN_EXPONENTS = (8, 8, 8, 8, 8, 8, 8, 8, 7, 6, 7, 6, 7, 6, 7, 6,
                   23, 22, 21, 20, 23, 22, 21, 20, 24, 23, 5, 22, 5, 21, 5, 20)
CLEAN_KINDS = ('gmsk', '8psk', 'access', 'dummy')

# Bit 24 needs a residual of about 437 in every part of every observation,
# which clipped noise never leaves, because the fit always takes out part of
# it. The unfit record therefore holds full-scale samples on the span that
# the access hypotheses read at the mixed window, and zero elsewhere, with
# signs searched so that the access pattern correlates weakly with them at
# every timing.
UNFIT_RESTARTS = 8


def unfit_signs(rng, pattern, first, timings, span):
    """Signs on span whose largest sum of squared tap correlations with the
    pattern, over the timings, is the least that a few local searches find."""

    def cost(signs):
        worst = 0
        for timing in timings:
            total = 0
            for tap in range(5):
                value = sum(pattern[n - tap] * signs[first + timing + n - span[0]] for n in range(4, 26))
                total += value * value
            worst = max(worst, total)
        return worst

    best = None
    for _ in range(UNFIT_RESTARTS):
        signs = [int(v) for v in rng.choice((-1, 1), len(span))]
        lowest = cost(signs)
        improved = True
        while improved:
            improved = False
            for k in rng.permutation(len(span)):
                signs[k] = -signs[k]
                trial = cost(signs)
                if trial < lowest:
                    lowest = trial
                    improved = True
                else:
                    signs[k] = -signs[k]
        if best is None or lowest < best[0]:
            best = (lowest, signs)
    return best[1]


def unfit_burst(seed):
    """Samples that leave a residual near full scale for every access timing
    of the mixed window. Other hypotheses read only zeros, so an access
    timing is always chosen."""
    rng = np.random.default_rng(seed)
    start, last = window(MIXED_CONTEXT)
    pattern = tables.PATTERN_SYMBOLS[tables.PATTERN_ACCESS]
    first = tables.ACCESS_TRAINING
    span = range(first + start + 4, first + last + 26)
    parts = [unfit_signs(rng, pattern, first, range(start, last + 1), span) for _ in range(4)]
    antennas = []
    for antenna in range(2):
        samples = [(0, 0)] * channel.STORED_SYMBOLS
        for k in span:
            real = 511 * parts[2 * antenna][k - span[0]]
            imag = 511 * parts[2 * antenna + 1][k - span[0]]
            # undo the GMSK derotation by j^k
            samples[k] = ((real, imag), (-imag, real), (-real, -imag), (imag, -real))[k & 3]
        antennas.append(samples)
    return antennas


class LevelChannel:
    """The model's channel, with noise alone scaled by snr_db and clipped, and
    the unfit record."""

    @staticmethod
    def make_burst(kind, tsc, mode, delay, snr_db, seed):
        if kind == 'unfit':
            samples_a0, samples_a1 = unfit_burst(seed)
            return samples_a0, samples_a1, {'kind': 'none', 'tsc': 0, 'mode': mode, 'delay': delay,
                                            'snr_db': snr_db, 'seed': seed, 'data_bits': [], 'taps': []}
        samples_a0, samples_a1, info = channel.make_burst(kind, tsc, mode, delay, snr_db, seed)
        if kind != 'none' or snr_db == 0.0:
            return samples_a0, samples_a1, info
        gain = 10.0 ** (snr_db / 20.0)

        def scaled(samples):
            return [tuple(int(np.clip(round(part * gain), -512, 511)) for part in pair) for pair in samples]

        return scaled(samples_a0), scaled(samples_a1), info


def window(context):
    start = (context >> 1) & 0x3F
    start -= (start & 0x20) << 1
    return start, start + ((context >> 7) & 0xF)


def spread(rng, low, high, count):
    values = np.linspace(low, high, count)
    rng.shuffle(values)
    return [float(round(v, 1)) for v in values]


def spread_delays(rng, context, count):
    first, last = window(context)
    delays = [first + k % (last - first + 1) for k in range(count)]
    rng.shuffle(delays)
    return [int(d) for d in delays]


def classed_as_sent(burst, mode):
    header = system.run(Scenario([Slot(mode, {0: burst})])).outputs[0].header
    burst_class = (header >> 24) & 7
    tsc = (header >> 27) & 7
    return system.CLASS_NAMES[burst_class] == burst.kind and tsc == burst.tsc


def draw(rng, mode, make):
    for _ in range(DRAWS):
        burst = make(int(rng.integers(0, 2**31)))
        if classed_as_sent(burst, mode):
            return burst
    raise RuntimeError(f'no {burst.kind} burst found that the model classes as sent')


def mixed_bursts(rng, mode, count_per_class, context, covered=(), first_tsc=0,
                 snr_range=None):
    kinds = []
    snrs = []
    for kind, count in count_per_class:
        kinds += [kind] * count
        snrs += spread(rng, *(snr_range or SNR_RANGE[kind]), count)
    count = len(kinds)
    delays = spread_delays(rng, context, count)
    order = rng.permutation(count)
    sent = {'gmsk': 0, '8psk': 0}
    bursts = [None] * count
    for position, k in enumerate(order):
        kind = kinds[k]
        tsc = (first_tsc + sent[kind]) % 8 if kind in sent else 0
        sent[kind] = sent.get(kind, 0) + 1

        def make(seed):
            return Burst(kind, context, tsc, delays[k], snrs[k], seed)

        # Draw the first burst of each training sequence again until the model
        # decodes it as sent, so that the set covers every sequence.
        if kind in covered and sent[kind] <= 8:
            bursts[position] = draw(rng, mode, make)
        else:
            bursts[position] = make(int(rng.integers(0, 2**31)))
    return bursts


def mixed_plan(rng, mode, context):
    return mixed_bursts(rng, mode, (('gmsk', 12), ('8psk', 8), ('access', 4),
                                    ('dummy', 4), ('none', 4)), context, ('gmsk', '8psk'))


def load_plan(rng, mode, context, count=32, delays=None):
    snrs = spread(rng, *LOAD_SNR_RANGE, count)
    if delays is None:
        delays = spread_delays(rng, context, count)
    bursts = []
    for k in range(count):

        def make(seed):
            return Burst('8psk', context, k % 8, delays[k], snrs[k], seed)

        # Draw a burst again when the model does not decode it as sent,
        # because a shorter burst would lighten the throughput workload.
        bursts.append(draw(rng, mode, make))
    return bursts


def clean_plan(rng, mode, context):
    exponents = CLEAN_EXPONENTS
    delays = spread_delays(rng, context, len(exponents))
    bursts = []
    for k, exponent in enumerate(exponents):
        kind = CLEAN_KINDS[k % len(CLEAN_KINDS)] if 6 <= exponent <= 8 else 'none'
        if exponent == 24:
            kind = 'unfit'
        tsc = (k // len(CLEAN_KINDS)) % 8 if kind in ('gmsk', '8psk') else 0
        low, high, snr = CLEAN_BANDS[exponent]
        classed = 'none' if kind == 'unfit' else kind

        # Draw again until the model decodes the burst as sent with a noise
        # level in the band of its exponent.
        for _ in range(DRAWS):
            burst = Burst(kind, context, tsc, delays[k], float(round(snr + rng.uniform(-1.0, 1.0), 1)),
                          int(rng.integers(0, 2**31)))
            header = system.run(Scenario([Slot(mode, {0: burst})]), channel=LevelChannel).outputs[0].header
            sent = system.CLASS_NAMES[header >> 24 & 7] == classed and header >> 27 & 7 == tsc
            if sent and low <= header >> 56 <= high:
                break
        else:
            raise RuntimeError(f'no {kind} burst found with a noise level of {low} to {high}')
        bursts.append(burst)
    return bursts


def scenario(modes, bursts, carriers, frame_slots=8):
    slots = []
    per_slot = len(carriers)
    for index, mode in enumerate(modes):
        chosen = bursts[index * per_slot:(index + 1) * per_slot]
        slots.append(Slot(mode, dict(zip(carriers, chosen))))
    return Scenario(slots, frame_slots=frame_slots)


def make_mixed(rng, mode):
    return scenario([mode] * 4, mixed_plan(rng, mode, MIXED_CONTEXT), MIXED_CARRIERS)


def make_load(rng, mode):
    return scenario([mode] * 4, load_plan(rng, mode, WIDE_CONTEXT), MIXED_CARRIERS)


def make_clean(rng, mode):
    return scenario([mode] * 4, clean_plan(rng, mode, MIXED_CONTEXT), MIXED_CARRIERS)


def make_switch(rng):
    slot_mix = (('gmsk', 3), ('8psk', 3), ('access', 1), ('dummy', 1))
    modes = (MODE_N, MODE_H, MODE_H, MODE_N)
    bursts = []
    for index, mode in enumerate(modes):
        bursts += mixed_bursts(rng, mode, slot_mix, MIXED_CONTEXT, first_tsc=3 * index,
                               snr_range=SWITCH_SNR_RANGE)
    return scenario(modes, bursts, SWITCH_CARRIERS, frame_slots=1)


def make_last_slot(rng):
    return scenario([MODE_H], load_plan(rng, MODE_H, WIDE_CONTEXT), tuple(range(32)))


# Both slots are normal ones, because the bench runs each mode on its own and
# never switches between them. The engine takes longest from the job to its
# first output word at timing offsets 2 and 5 of the wide window, 11 cycles
# longer than at -7 in both modes, so every record sits at one of these.
PORT_WAIT_DELAYS = (2, 5, 2, 5)


def make_port_wait(rng):
    slots = []
    for mode in (MODE_N, MODE_H):
        bursts = load_plan(rng, mode, WIDE_CONTEXT, len(PORT_WAIT_CARRIERS), PORT_WAIT_DELAYS)
        slots.append(Slot(mode, dict(zip(PORT_WAIT_CARRIERS, bursts)), switching=False))
    return Scenario(slots, frame_slots=8)


CASE_SETS = {
    'n_mixed': (lambda rng: make_mixed(rng, MODE_N),
                'mode N, every burst class, SNR and delay spread across the window'),
    'h_mixed': (lambda rng: make_mixed(rng, MODE_H),
                'mode H, every burst class, SNR and delay spread across the window'),
    'n_load': (lambda rng: make_load(rng, MODE_N),
               'mode N, 8PSK bursts at the widest window, for the throughput run'),
    'h_load': (lambda rng: make_load(rng, MODE_H),
               'mode H, 8PSK bursts at the widest window, for the throughput run'),
    'switch': (make_switch,
               'four one-slot frames N, H, H, N for the mode-switch run, with the'
               ' switching boundary at records 8 and 24'),
    'n_clean': (lambda rng: make_clean(rng, MODE_N),
                'mode N, bursts whose noise levels put the leading one of the noise sum at'
                ' bits 5 to 8 and 20 to 24, which the other sets do not reach. Records 0'
                ' to 15 are GMSK normal, 8PSK normal, access and dummy bursts at 33 to 47 dB'
                ' (bit 8 in records 0 to 7, then bits 7 and 6 in turn). Records 16 to 31 are'
                ' noise alone, sent 5 to 31 dB louder than the other sets and clipped'
                ' (bits 20 to 23), or as zero samples (bit 5), except record 24, whose'
                ' full-scale samples on the access training span fit no access timing'
                ' (bit 24)'),
    'h_last_slot': (make_last_slot,
                    'mode H, one 8PSK burst at the widest window on each of the 32 carriers,'
                    ' record c on carrier c, for the last mode H slot before a switch to mode N'),
    'port_wait': (make_port_wait,
                  'four 8PSK bursts of the wide window at timing offsets 2 and 5 in mode N (records'
                  ' 0 to 3), then four in mode H (records 4 to 7), for the run in which every'
                  ' partition finishes a burst at once and one waits for the east port behind the'
                  ' other three'),
}


def record_lines(output):
    lines = [0] * RECORD_LINES
    soft = output.soft_words
    if len(soft) > SOFT_LINES:
        raise ValueError('too many soft words for one record')
    lines[0] = output.context
    lines[1] = output.mode | int(output.switching) << 1
    lines[2] = output.header & ~0xFFFFFF
    lines[3] = len(soft)
    lines[4:4 + len(soft)] = soft
    for antenna, base in enumerate(SAMPLE_BASE):
        lines[base:base + system.STORED_SYMBOLS] = output.sent[antenna]
    return lines


def render(outputs):
    size = f'{len(outputs):x}\n'
    bursts = []
    for output in outputs:
        bursts += [f'{word:016x}\n' for word in record_lines(output)]
    return size, ''.join(bursts)


def readme(name, purpose, seed):
    return (f'Case set {name}: {purpose}. The files size.hex and bursts.hex are'
            f' generated from seed {seed} by running "python3 model/gen_cases.py'
            f' --seed {seed}" in the repository, and their expected outputs come'
            f' from the reference model. Regenerate them instead of editing them.\n')


def summary(outputs):
    counts = {}
    others = 0
    for output in outputs:
        name = system.CLASS_NAMES[output.burst_class]
        bursts, words = counts.get(name, (0, 0))
        counts[name] = (bursts + 1, words + len(output.soft_words))
        sent = (output.info['kind'], output.info['tsc'] if name in ('gmsk', '8psk') else 0)
        others += (name, (output.header >> 27) & 7) != sent
    mix = ', '.join(f'{name} {bursts} ({words} words)'
                    for name, (bursts, words) in sorted(counts.items()))
    return f'{mix}, {others} decoded other than sent'


def check_coverage(name, outputs):
    classes = {output.burst_class for output in outputs}
    sequences = {(output.header >> 27) & 7 for output in outputs if output.burst_class == 1}
    if name.endswith('_mixed') and (len(classes) < 5 or len(sequences) < 8):
        raise RuntimeError(f'{name} misses a burst class or a GMSK training sequence')
    if name.endswith('_load') and classes != {2}:
        raise RuntimeError(f'{name} holds a burst that is not 8PSK')


def build(name, seed):
    make, purpose = CASE_SETS[name]
    index = list(CASE_SETS).index(name)
    rng = np.random.default_rng([seed, index])
    outputs = system.run(make(rng), channel=LevelChannel).outputs
    check_coverage(name, outputs)
    return outputs, purpose


def main():
    parser = argparse.ArgumentParser(description='Write the top-level case sets.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    parser.add_argument('--check', action='store_true',
                        help='compare the files on disk instead of writing them')
    parser.add_argument('sets', nargs='*', default=list(CASE_SETS))
    args = parser.parse_args()

    stale = []
    for name in args.sets:
        print(f'{name}: generating', flush=True)
        outputs, purpose = build(name, args.seed)
        files = dict(zip(('size.hex', 'bursts.hex'), render(outputs)))
        files['README'] = readme(name, purpose, args.seed)
        folder = os.path.join(args.out, name)

        if args.check:
            for file_name, text in files.items():
                path = os.path.join(folder, file_name)
                if not os.path.exists(path) or open(path).read() != text:
                    stale.append(path)
                    print(f'{name}: {file_name} differs from the model', flush=True)
        else:
            os.makedirs(folder, exist_ok=True)
            for file_name, text in files.items():
                with open(os.path.join(folder, file_name), 'w') as handle:
                    handle.write(text)
        print(f'{name}: {len(outputs)} bursts, {summary(outputs)}', flush=True)

    if stale:
        print(f'{len(stale)} files are stale', flush=True)
        return 1
    return 0


if __name__ == '__main__':
    sys.exit(main())
