#!/usr/bin/env python3
# Reference model self-test

import argparse
import hashlib
import os
import sys
import traceback

import numpy as np

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'model'))

import gen_cases
import system
import tables
from system import MODE_N, MODE_H, Burst, Slot, Scenario, context_word

GOLDEN = os.path.join(os.path.dirname(os.path.abspath(__file__)), 'golden.txt')
CASES = os.path.join(ROOT, 'tests', 'cases')
CONTEXT = context_word(1, -5, 11, 72)

# 3GPP TS 45.004 Gray mapping, bits (b0, b1, b2) to phase index l of exp(j pi l / 4)
GRAY_INDEX = {(1, 1, 1): 0, (0, 1, 1): 1, (0, 1, 0): 2, (0, 0, 0): 3,
              (0, 0, 1): 4, (1, 0, 1): 5, (1, 0, 0): 6, (1, 1, 0): 7}
NORMAL_LAYOUT = ((3, 58, 58, 3), (4, 69, 69, 4))
ACCESS_TAIL = (0, 0, 1, 1, 1, 0, 1, 0)
SOFT_WORDS = {('gmsk', 0): 15, ('gmsk', 1): 18, ('8psk', 0): 44, ('8psk', 1): 52,
              ('access', 0): 5, ('access', 1): 5}
SENT_SYMBOLS = (156, 187)
BENIGN_TAPS = ((1.0, 0.45, 0.2, 0.08, 0.03), (0.8j, 0.3, 0.1j, 0.05, 0.0))
BENIGN_AMPLITUDE = 150.0


class RampChannel:
    @staticmethod
    def make_burst(kind, tsc, mode, delay, snr_db, seed):
        samples = [(s + seed - 100, 50 - s) for s in range(system.STORED_SYMBOLS)]
        return samples, [(q, i) for i, q in samples], {}


class ProbeEngine:
    def __init__(self):
        self.jobs = []

    def equalize(self, job, read_sample):
        reads = {(a, s): read_sample(a, s) for a in (0, 1) for s in range(-3, 196)}
        self.jobs.append((job, reads))
        header = 0xA5 << 56 | 0x3C << 48 | 0x77 << 40 | 2 << 32 | 1 << 24 | 0xFFFFFF
        return [header, 0x1111, 0x2222]


class BenignChannel:
    @staticmethod
    def symbols(kind, tsc, mode, rng):
        if kind == 'access':
            data = [int(b) for b in rng.integers(0, 2, 36)]
            bits = list(ACCESS_TAIL) + [int(b) for b in tables.SYNC_SEQUENCE] + data + [0, 0, 0]
            return [(1 - 2 * b) * 1j ** k for k, b in enumerate(bits)], data
        head, first, second, end = NORMAL_LAYOUT[mode]
        pattern = tables.DUMMY_PATTERN if kind == 'dummy' else tables.TRAINING_SEQUENCES[tsc]
        training = [1 - 2 * int(b) for b in pattern]
        if kind == '8psk':
            data = [int(b) for b in rng.integers(0, 2, 3 * (first + second))]
            points = [np.exp(1j * np.pi * GRAY_INDEX[tuple(data[3 * n:3 * n + 3])] / 4)
                      for n in range(first + second)]
            sequence = [1] * head + points[:first] + training + points[first:] + [1] * end
            return [s * np.exp(3j * np.pi * k / 8) for k, s in enumerate(sequence)], data
        data = [int(b) for b in rng.integers(0, 2, first + second)]
        bits = [0] * head + data[:first] + [int(b) for b in pattern] + data[first:] + [0] * end
        return [(1 - 2 * b) * 1j ** k for k, b in enumerate(bits)], [] if kind == 'dummy' else data

    @classmethod
    def make_burst(cls, kind, tsc, mode, delay, snr_db, seed):
        rng = np.random.default_rng(seed)
        symbols, data = ([], []) if kind == 'none' else cls.symbols(kind, tsc, mode, rng)
        antennas = []
        for taps in BENIGN_TAPS:
            received = np.zeros(system.STORED_SYMBOLS, dtype=complex)
            if kind == 'none':
                noise = rng.standard_normal((2, system.STORED_SYMBOLS))
                received += 96.0 * (noise[0] + 1j * noise[1]) / np.sqrt(2)
            for k, symbol in enumerate(symbols):
                for l, tap in enumerate(taps):
                    if 0 <= k + delay + l < system.STORED_SYMBOLS:
                        received[k + delay + l] += BENIGN_AMPLITUDE * tap * symbol
            antennas.append([(int(np.clip(round(x.real), -512, 511)),
                              int(np.clip(round(x.imag), -512, 511))) for x in received])
        return antennas[0], antennas[1], {'kind': kind, 'data_bits': data}


def soft_values(words, count):
    values = []
    for word in words:
        for j in range(8):
            value = (word >> (8 * j)) & 0xFF
            values.append(value - 256 if value & 0x80 else value)
    return values[:count]


def header_fields(header):
    timing = (header >> 48) & 0xFF
    return {
        'class': system.CLASS_NAMES[(header >> 24) & 7],
        'tsc': (header >> 27) & 7,
        'mode': (header >> 30) & 1,
        'words': (header >> 32) & 0xFF,
        'timing': timing - ((timing & 0x80) << 1),
    }


def expect(condition, message):
    if not condition:
        raise AssertionError(message)


def probe(slots, **options):
    engine = ProbeEngine()
    result = system.run(Scenario(slots, **options), engine=engine, channel=RampChannel)
    return result, engine.jobs


# storage and read rules
def check_read_limits():
    for mode, limit in ((MODE_N, 156), (MODE_H, 187)):
        result, jobs = probe([Slot(mode, {3: Burst('gmsk', CONTEXT, seed=5)})])
        job, reads = jobs[0]
        ramp = RampChannel.make_burst('gmsk', 0, mode, 0, 0, 5)
        wrong = [(a, s) for a in (0, 1) for s in range(limit)
                 if reads[a, s] != system.pack_sample(*ramp[a][s])]
        expect(not wrong, f'mode {mode}: symbols read wrong, first {wrong[:1]}')
        expect(all(reads[a, s] == 0 for a in (0, 1) for s in range(limit, 196)),
               f'mode {mode}: symbols from {limit} on must read as zero')
        expect(all(reads[a, s] == 0 for a in (0, 1) for s in (-3, -2, -1)),
               'symbols before 0 must read as zero')
        expect(len(result.streams[6]) == limit and len(result.streams[7]) == limit,
               f'mode {mode}: a stream must send {limit} samples')
        expect(result.outputs[0].sent[0][limit:] == [0] * (192 - limit),
               'unsent symbols must be zero in the record')


def check_switch_boundary():
    slots = [Slot(MODE_N, {9: Burst('gmsk', CONTEXT)}),
             Slot(MODE_H, {9: Burst('gmsk', CONTEXT)}),
             Slot(MODE_H, {9: Burst('gmsk', CONTEXT)})]
    result, jobs = probe(slots, frame_slots=1)
    switching = [output.switching for output in result.outputs]
    expect(switching == [False, True, False], f'switching flags {switching}')
    reads = jobs[1][1]
    expect(reads[0, 0] == 0 and reads[0, 1] == 0 and reads[1, 1] == 0,
           'symbols 0 and 1 must be stored as zero at a switching boundary')
    expect(reads[0, 2] != 0, 'symbol 2 must be stored at a switching boundary')
    stream = result.streams[18]
    first = stream[156]
    symbol_2 = system.pack_sample(*RampChannel.make_burst('gmsk', 0, MODE_H, 0, 0, 0)[0][2])
    expect((first >> 26) & 3 == 3, 'first sample after a switch must carry both marks')
    expect(first & 0xFFFFF == symbol_2, 'first sample after a switch must be symbol 2')
    expect(len(stream) == 156 + 185 + 187, f'stream length {len(stream)}')
    expect(jobs[1][0]['parity'] == 1 and jobs[2][0]['parity'] == 0, 'parity must alternate')
    expect([job['mode'] for job, _ in jobs] == [0, 1, 1], 'job mode must follow its slot')


def check_drops():
    result, jobs = probe([Slot(MODE_N, {0: Burst('gmsk', CONTEXT)}, symbols=197)])
    expect(result.dropped == 10, f'{result.dropped} samples dropped, expected 10')
    expect(len(result.streams[0]) == 197, 'the stream still sends every sample')


def check_header_and_log():
    slots = [Slot(MODE_N, {12: Burst('gmsk', CONTEXT), 30: Burst('gmsk', CONTEXT & ~1)})
             for _ in range(3)]
    result, jobs = probe(slots, frame=0xFFFF, timeslot=6)
    expect(len(result.outputs) == 3, 'a disabled context must give no burst')
    expect([job['carrier'] for job, _ in jobs] == [4, 4, 4], 'job must carry the local carrier')
    numbers = [(output.frame, output.timeslot) for output in result.outputs]
    expect(numbers == [(0xFFFF, 6), (0xFFFF, 7), (0, 0)], f'slot numbers {numbers}')
    header = result.outputs[2].header
    expect(header & 0xFFFFFF == 12 << 19, f'header fields {header & 0xFFFFFF:06x}')
    expect(result.log[12] == 0xA53C7701, f'log word {result.log[12]:08x}')
    marks = [(word >> 26) & 3 for word in result.streams[24] if (word >> 26) & 1]
    expect(marks == [1, 1, 3], f'slot marks {marks}')


def check_unpack():
    for i, q in ((-512, 511), (0, -1), (37, -200)):
        expect(system.unpack_sample(system.pack_sample(i, q)) == (i, q), f'sample ({i}, {q})')


def decode(kind, tsc, mode, delay, seed):
    scenario = Scenario([Slot(mode, {0: Burst(kind, CONTEXT, tsc, delay, 0.0, seed)})])
    return system.run(scenario, channel=BenignChannel).outputs[0]


# noise-free decoding
def check_noise_free():
    cases = [('gmsk', tsc, tsc % 2, 1 - tsc % 3, tsc) for tsc in range(8)]
    cases += [('8psk', tsc, (tsc + 1) % 2, 4 - tsc, 10 + tsc) for tsc in range(8)]
    cases += [('access', 0, mode, 2 * mode - 1, 20 + mode) for mode in (0, 1)]
    margins = {}
    for kind, tsc, mode, delay, seed in cases:
        output = decode(kind, tsc, mode, delay, seed)
        fields = header_fields(output.header)
        name = f'{kind} tsc {tsc} mode {system.MODE_NAMES[mode]} delay {delay}'
        expect(fields['class'] == kind, f'{name}: decoded as {fields["class"]}')
        expect(fields['tsc'] == (tsc if kind != 'access' else 0), f'{name}: tsc {fields["tsc"]}')
        expect(fields['timing'] == delay, f'{name}: timing {fields["timing"]}')
        expect(fields['words'] == SOFT_WORDS[kind, mode], f'{name}: {fields["words"]} words')
        bits = output.info['data_bits']
        values = soft_values(output.soft_words, len(bits))
        wrong = sum((value < 0) != bit or value == 0 for value, bit in zip(values, bits))
        expect(wrong == 0, f'{name}: {wrong} of {len(bits)} soft values wrong')
        margins[kind] = min(margins.get(kind, 127), min(abs(value) for value in values))
    print('  smallest soft magnitude: ' + ', '.join(f'{k} {v}' for k, v in margins.items()))


def check_empty_classes():
    for kind, mode in (('dummy', MODE_N), ('dummy', MODE_H), ('none', MODE_N), ('none', MODE_H)):
        output = decode(kind, 0, mode, 1, 30 + mode)
        fields = header_fields(output.header)
        expect(fields['class'] == kind, f'{kind} in mode {mode} decoded as {fields["class"]}')
        expect(len(output.words) == 1 and fields['words'] == 0, f'{kind} must give a header alone')
        expect(fields['mode'] == mode, f'{kind}: header mode {fields["mode"]}')


# stored digests
STABLE_BURSTS = [
    ('gmsk', 3, MODE_N, 2, 12.0, 101),
    ('gmsk', 6, MODE_H, -3, 20.0, 102),
    ('8psk', 1, MODE_N, 0, 25.0, 103),
    ('8psk', 5, MODE_H, 4, 18.0, 104),
    ('access', 0, MODE_N, -2, 15.0, 105),
    ('dummy', 0, MODE_H, 1, 15.0, 106),
    ('none', 0, MODE_N, 0, 0.0, 107),
]


def digests():
    lines = []
    for index, (kind, tsc, mode, delay, snr, seed) in enumerate(STABLE_BURSTS):
        slot = Slot(mode, {index: Burst(kind, CONTEXT, tsc, delay, snr, seed)})
        output = system.run(Scenario([slot])).outputs[0]
        digest = hashlib.sha256(' '.join(f'{w:016x}' for w in output.words).encode())
        lines.append(f'{kind} {tsc} {mode} {delay} {snr} {seed} {output.header:016x} '
                     f'{digest.hexdigest()[:32]}')
    return lines


def check_stable():
    expect(os.path.exists(GOLDEN), 'no stored digests; run with --update once')
    stored = open(GOLDEN).read().split('\n')[:-1]
    current = digests()
    changed = [line for line, old in zip(current, stored) if line != old]
    expect(len(stored) == len(current), f'{len(stored)} stored digests for {len(current)} bursts')
    expect(not changed, 'output changed for ' + '; '.join(line.rsplit(' ', 2)[0]
                                                        for line in changed))


# committed case sets
def read_set(name):
    folder = os.path.join(CASES, name)
    size = int(open(os.path.join(folder, 'size.hex')).read(), 16)
    words = [int(line, 16) for line in open(os.path.join(folder, 'bursts.hex')).read().split()]
    expect(len(words) == size * gen_cases.RECORD_LINES, f'{name}: {len(words)} lines')
    expect(os.path.exists(os.path.join(folder, 'README')), f'{name}: no README')
    return [words[r * 512:(r + 1) * 512] for r in range(size)]


def check_case_format():
    for name in gen_cases.CASE_SETS:
        records = read_set(name)
        size = 8 if name == 'port_wait' else 32
        expect(len(records) == size, f'{name}: {len(records)} records')
        for number, record in enumerate(records):
            where = f'{name} record {number}'
            mode = record[1] & 1
            switching = record[1] >> 1 & 1
            fields = header_fields(record[2])
            count = record[3]
            expect(record[0] & 1, f'{where}: context not enabled')
            expect(record[1] >> 2 == 0 and record[2] & 0xFFFFFF == 0, f'{where}: stray bits')
            expect(fields['mode'] == mode, f'{where}: header mode differs from the slot mode')
            expect(fields['words'] == count, f'{where}: word count differs from the header')
            expect(count == SOFT_WORDS.get((fields['class'], mode), 0),
                   f'{where}: {count} words for class {fields["class"]}')
            expect(not any(record[4 + count:64]) and not any(record[448:]),
                   f'{where}: padding not zero')
            limit = SENT_SYMBOLS[mode]
            for base in gen_cases.SAMPLE_BASE:
                samples = record[base:base + 192]
                expect(all(s >> 20 == 0 for s in samples), f'{where}: sample above bit 19')
                expect(not any(samples[limit:]), f'{where}: unsent symbols not zero')
                expect(not switching or not any(samples[:2]), f'{where}: symbols 0, 1 not zero')
            if name == 'switch':
                expect(mode == (0, 1, 1, 0)[number // 8], f'{where}: wrong mode')
                expect(switching == (number // 8 in (1, 3)), f'{where}: wrong switching flag')
            elif name == 'port_wait':
                expect(mode == number // 4 and not switching, f'{where}: wrong flags')
            else:
                expect(mode == int(name[0] == 'h') and not switching, f'{where}: wrong flags')


def check_cases_current():
    stale = []
    for name in gen_cases.CASE_SETS:
        outputs, _ = gen_cases.build(name, 1)
        _, text = gen_cases.render(outputs)
        if open(os.path.join(CASES, name, 'bursts.hex')).read() != text:
            stale.append(name)
    expect(not stale, 'case sets differ from the model: ' + ', '.join(stale))


CHECKS = [check_read_limits, check_switch_boundary, check_drops, check_header_and_log,
          check_unpack, check_noise_free, check_empty_classes, check_stable,
          check_case_format, check_cases_current]


def main():
    parser = argparse.ArgumentParser(description='Self-test of the reference model.')
    parser.add_argument('--update', action='store_true',
                        help='rewrite the stored digests from the current model')
    args = parser.parse_args()
    if args.update:
        with open(GOLDEN, 'w') as handle:
            handle.write('\n'.join(digests()) + '\n')
        print(f'wrote {GOLDEN}')

    passed = failed = 0
    for check in CHECKS:
        name = check.__name__
        try:
            check()
        except Exception as error:
            failed += 1
            print(f'FAIL {name}: {error}', flush=True)
            if not isinstance(error, AssertionError):
                traceback.print_exc()
        else:
            passed += 1
            print(f'PASS {name}', flush=True)
    print(f'{passed} passed, {failed} failed')
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
