#!/usr/bin/env python3
# Sequence estimator test cases

import argparse
import os
import sys

import numpy as np

import engine_back
from engine_back import CLASS_GMSK, CLASS_8PSK, CLASS_ACCESS, GRAY_BITS, ACCESS_HEAD_BITS

TAP_POWER = np.array([1.0, 0.6, 0.35, 0.2, 0.1])
STREAM_LIMIT = 8191
FORMAT_STEPS = {(CLASS_GMSK, 0): 148, (CLASS_GMSK, 1): 172,
                (CLASS_8PSK, 0): 148, (CLASS_8PSK, 1): 172,
                (CLASS_ACCESS, 0): 88, (CLASS_ACCESS, 1): 88}
ACTIVE_CLASSES = (CLASS_GMSK, CLASS_8PSK, CLASS_ACCESS)
CLASS_NAMES = {0: 'none', CLASS_GMSK: 'gmsk', CLASS_8PSK: '8psk', CLASS_ACCESS: 'access', 4: 'dummy'}

Z_LANES = 9
CROSS_LIMIT = 2047
Z_LINES = 176 * Z_LANES
EXPECT_LINES = 64
PARAM_LINES = 10


def symbols_of(burst_class, mode, rng):
    """Symbol indices of one burst (GMSK: bit, 8PSK: index 0 to 7) and its data bits."""
    steps = FORMAT_STEPS[(burst_class, mode)]
    fmt = engine_back.burst_format(burst_class, mode)
    indices = []
    for k in range(steps):
        known = engine_back.known_bit(burst_class, fmt, steps, k)
        if known is not None:
            indices.append(known if burst_class != CLASS_8PSK else 0)
        else:
            indices.append(int(rng.integers(0, 8 if burst_class == CLASS_8PSK else 2)))
    bits = []
    for k, index in enumerate(indices):
        if engine_back.is_data(fmt, k):
            bits += GRAY_BITS[index] if burst_class == CLASS_8PSK else (index,)
    return indices, bits


def complex_symbols(burst_class, indices):
    if burst_class == CLASS_8PSK:
        return np.exp(1j * np.pi * np.array(indices) / 4)
    return 1.0 - 2.0 * np.array(indices, dtype=float)


def channel_output(symbols, snr_db, rng):
    """Stream and tables (floats) from the true taps of two antennas, rho_0 = 1:
    z and rho_1 to rho_4, and for 8PSK the tap outputs w_0 to w_4 per step,
    R_01 to R_04 and the cross terms R_lm."""
    steps = len(symbols)
    taps = []
    z = np.zeros(steps, dtype=complex)
    outputs = np.zeros((steps, 5), dtype=complex)
    for _ in range(2):
        h = (rng.normal(size=5) + 1j * rng.normal(size=5)) * np.sqrt(TAP_POWER / 2)
        taps.append(h)
    energy = sum(np.sum(np.abs(h) ** 2) for h in taps)
    noise_std = np.sqrt(energy / 2 / 10.0 ** (snr_db / 10.0))
    for h in taps:
        received = np.zeros(steps + 4, dtype=complex)
        for k in range(steps):
            received[k:k + 5] += h * symbols[k]
        received += noise_std * np.sqrt(0.5) * (rng.normal(size=steps + 4)
                                                + 1j * rng.normal(size=steps + 4))
        for k in range(steps):
            z[k] += np.sum(np.conj(h) * received[k:k + 5])
            outputs[k] += np.conj(h) * received[k]
    rho = [sum(np.sum(np.conj(h[:5 - l]) * h[l:]) for h in taps) for l in range(1, 5)]
    head = [sum(np.conj(h[0]) * h[m] for h in taps) for m in range(1, 5)]
    cross = [sum(np.conj(h[l]) * h[m] for h in taps) for l, m in engine_back.CROSS_PAIRS]
    return {'z': z / energy, 'rho': np.array(rho) / energy, 'outputs': outputs / energy,
            'head': np.array(head) / energy, 'cross': np.array(cross) / energy}


def quantize(value, scale):
    return int(np.clip(np.round(value * scale), -STREAM_LIMIT, STREAM_LIMIT))


def stress_values(rng, count, limit, extreme):
    if extreme:
        return [int(v) for v in rng.choice([-limit, limit], size=count)]
    return [int(v) for v in rng.integers(-limit, limit + 1, size=count)]


def make_case(burst_class, mode, snr_db, seed, stress=None):
    """One case: known symbols of the burst format through a random 5-tap
    complex channel on two antennas, with noise. The stream and the tables
    come from the true taps, scaled as the front end scales them (rho_0
    between 1024 and 2048). stress 'uniform', 'extreme' or 'wide' replaces
    them by random values within 8191, at +-8191, or anywhere in 16 bits."""
    rng = np.random.default_rng(seed)
    header = int(rng.integers(0, 1 << 64, dtype=np.uint64)) & ~(0xFF << 32)
    header = (header & ~(7 << 24)) | (burst_class << 24)
    if burst_class not in ACTIVE_CLASSES:
        params = {'class': burst_class, 'mode': mode, 'steps': 0, 'header': header,
                  'rho_re': [0] * 4, 'rho_im': [0] * 4, 'cross_re': [0] * 6, 'cross_im': [0] * 6}
        return params, [], {'indices': [], 'bits': []}
    indices, bits = symbols_of(burst_class, mode, rng)
    psk = burst_class == CLASS_8PSK
    steps = len(indices)
    if stress is not None:
        limit = 32767 if stress == 'wide' else STREAM_LIMIT
        extreme = stress == 'extreme'
        if psk:
            lanes = [list(zip(stress_values(rng, steps, limit, extreme),
                              stress_values(rng, steps, limit, extreme))) for _ in range(9)]
            z_stream = [[lane[k] for lane in lanes] for k in range(steps)]
        else:
            z_stream = [(v, 0) for v in stress_values(rng, steps, limit, extreme)]
        params = {'class': burst_class, 'mode': mode, 'steps': steps, 'header': header,
                  'rho_re': stress_values(rng, 4, limit, extreme),
                  'rho_im': stress_values(rng, 4, limit, extreme) if psk else [0] * 4,
                  'cross_re': stress_values(rng, 6, CROSS_LIMIT, extreme) if psk else [0] * 6,
                  'cross_im': stress_values(rng, 6, CROSS_LIMIT, extreme) if psk else [0] * 6}
        return params, z_stream, {'indices': indices, 'bits': bits}
    ideal = channel_output(complex_symbols(burst_class, indices), snr_db, rng)
    scale = float(rng.uniform(1024, 2048))
    if psk:
        z_stream = []
        for row in ideal['outputs']:
            group = [(quantize(v.real, scale), quantize(v.imag, scale)) for v in row]
            z_stream.append(group + [engine_back.rotate_eighth(*value) for value in group[1:]])
        rho, cross = ideal['head'], ideal['cross']
    else:
        z_stream = [(quantize(v.real, scale), 0) for v in ideal['z']]
        rho, cross = ideal['rho'], np.zeros(6)
    params = {'class': burst_class, 'mode': mode, 'steps': steps, 'header': header,
              'rho_re': [quantize(v.real, scale) for v in rho],
              'rho_im': [quantize(v.imag, scale) if psk else 0 for v in rho],
              'cross_re': [quantize(v.real, scale) for v in cross],
              'cross_im': [quantize(v.imag, scale) for v in cross]}
    return params, z_stream, {'indices': indices, 'bits': bits}



def case_list(seed):
    """(class, mode, snr_db, seed, stress) of every case in the set."""
    cases = []
    serial = seed
    for burst_class in (CLASS_GMSK, CLASS_8PSK, CLASS_ACCESS):
        for mode in (0, 1):
            for snr_db in (30.0, 12.0, 6.0, 0.0):
                cases.append((burst_class, mode, snr_db, serial, None))
                serial += 1
    for burst_class, mode, stress in ((CLASS_GMSK, 0, 'uniform'), (CLASS_8PSK, 1, 'uniform'),
                                      (CLASS_GMSK, 1, 'extreme'), (CLASS_8PSK, 0, 'extreme'),
                                      (CLASS_ACCESS, 0, 'extreme'),
                                      (CLASS_GMSK, 0, 'wide'), (CLASS_8PSK, 1, 'wide')):
        cases.append((burst_class, mode, 0.0, serial, stress))
        serial += 1
    cases.append((0, 0, 0.0, serial, None))
    cases.append((4, 1, 0.0, serial + 1, None))
    cases.append((5, 0, 0.0, serial + 2, None))
    return cases


def hex_word(value, digits):
    return format(value & ((1 << (4 * digits)) - 1), f'0{digits}x')


def write_set(folder, seed):
    os.makedirs(folder, exist_ok=True)
    cases = case_list(seed)
    params_lines = []
    z_lines = []
    expect_lines = []
    for burst_class, mode, snr_db, case_seed, stress in cases:
        params, z_stream, truth = make_case(burst_class, mode, snr_db, case_seed, stress)
        words = engine_back.back(params, z_stream)
        decided, values = engine_back.estimate(params, z_stream)
        errors = sum(1 for v, b in zip(values, truth['bits']) if (v < 0) != bool(b))
        source = f'{stress} values' if stress else f'snr {snr_db:4.1f} dB'
        print(f'case {len(params_lines) // PARAM_LINES:2d}: {CLASS_NAMES.get(burst_class, "other"):6s} '
              f'mode {"NH"[mode]} {source:15s} {len(words) - 1:2d} words, '
              f'{errors} of {len(truth["bits"])} bits wrong')
        rho_re = sum((v & 0xFFFF) << (16 * l) for l, v in enumerate(params['rho_re']))
        rho_im = sum((v & 0xFFFF) << (16 * l) for l, v in enumerate(params['rho_im']))
        cross_re = sum((v & 0xFFF) << (12 * i) for i, v in enumerate(params['cross_re']))
        cross_im = sum((v & 0xFFF) << (12 * i) for i, v in enumerate(params['cross_im']))
        mask = (1 << 64) - 1
        record = [params['class'], params['mode'], params['steps'], params['header'],
                  rho_re, rho_im, cross_re & mask, cross_re >> 64, cross_im & mask, cross_im >> 64]
        params_lines += [hex_word(v, 16) for v in record]
        z_record = []
        for entry in z_stream:
            group = entry if burst_class == CLASS_8PSK else [entry]
            group = list(group) + [(0, 0)] * (Z_LANES - len(group))
            z_record += [((im & 0xFFFF) << 16) | (re & 0xFFFF) for re, im in group]
        z_lines += [hex_word(v, 8) for v in z_record + [0] * (Z_LINES - len(z_record))]
        expect_record = [len(words)] + words
        expect_lines += [hex_word(v, 16)
                         for v in expect_record + [0] * (EXPECT_LINES - len(expect_record))]
    banner = f'// Generated by model/seq_est_cases.py --seed {seed}; do not edit.\n'
    with open(os.path.join(folder, 'size.hex'), 'w') as f:
        f.write(banner + hex_word(len(cases), 8) + '\n')
    for name, lines in (('params.hex', params_lines), ('z.hex', z_lines),
                        ('expect.hex', expect_lines)):
        with open(os.path.join(folder, name), 'w') as f:
            f.write(banner + '\n'.join(lines) + '\n')
    with open(os.path.join(folder, 'README'), 'w') as f:
        f.write('Generated by model/seq_est_cases.py --out tests/cases/seq_est '
                f'--seed {seed}; do not edit. Each case has {PARAM_LINES} lines in '
                'params.hex (class, mode, steps, header, rho_re, rho_im packed with '
                'rho_1 in bits 15:0, then cross_re and cross_im in 12-bit lanes, each '
                f'as bits 63:0 and 71:64), {Z_LINES} lines in z.hex ({Z_LANES} lanes of '
                '{im, re} per step, z or w_0 first) and '
                f'{EXPECT_LINES} lines in expect.hex (the '
                'number of words, then the header and the soft words).\n')


def main(argv):
    parser = argparse.ArgumentParser(description='write the sequence estimator test cases')
    parser.add_argument('--out', default='tests/cases/seq_est')
    parser.add_argument('--seed', type=int, default=1)
    args = parser.parse_args(argv)
    write_set(args.out, args.seed)


if __name__ == '__main__':
    main(sys.argv[1:])
