#!/usr/bin/env python3
# Engine unit case generator

import argparse
import os
import sys

os.environ.setdefault('OMP_NUM_THREADS', '1')
os.environ.setdefault('OPENBLAS_NUM_THREADS', '1')

import numpy as np

import channel
import engine
import engine_front
import tables

RECORD_LINES = 1536
WORDS_BASE = 16
STREAM_BASE = 80
SAMPLE_BASE = (256, 448)
TAP_OUTPUT_BASE = 640
STORED_SYMBOLS = 192

# (kind, mode, window start, window length, delay, SNR in dB)
BURSTS = (
    ('gmsk', 0, -8, 16, 3, 25.0),
    ('gmsk', 0, -5, 11, -5, 12.0),
    ('gmsk', 1, 0, 4, 2, 8.0),
    ('gmsk', 1, -32, 16, -20, 20.0),
    ('8psk', 0, -8, 16, 7, 25.0),
    ('8psk', 0, -5, 11, 0, 15.0),
    ('8psk', 1, -8, 16, -8, 25.0),
    ('8psk', 1, 10, 8, 14, 18.0),
    ('8psk', 0, -3, 6, 1, 10.0),
    ('access', 0, -8, 16, 4, 20.0),
    ('access', 1, -32, 16, -24, 15.0),
    ('access', 0, 12, 16, 25, 10.0),
    ('access', 1, 0, 1, 0, 25.0),
    ('dummy', 0, -5, 11, 2, 20.0),
    ('dummy', 1, -8, 16, -6, 12.0),
    ('dummy', 1, 20, 12, 30, 25.0),
    ('none', 0, -8, 16, 0, -100.0),
    ('none', 1, -5, 11, 0, -100.0),
    ('none', 0, 31, 1, 0, -100.0),
    ('none', 1, -32, 16, 0, -100.0),
    ('gmsk', 0, 31, 16, 40, 25.0),
    ('8psk', 1, -8, 16, 5, 6.0),
    ('gmsk', 1, -8, 16, -8, 4.0),
    ('8psk', 0, -8, 16, -2, 30.0),
)

THRESHOLD = 64


def context_word(window_start, window_length, threshold):
    return 1 | (window_start & 0x3F) << 1 | (window_length - 1) << 7 | threshold << 11


def pack(sample):
    i, q = sample
    return (q & 0x3FF) << 10 | (i & 0x3FF)


def record(index, burst, rng):
    kind, mode, window_start, window_length, delay, snr = burst
    tsc = index % 8
    seed = int(rng.integers(0, 2**31))
    samples_a0, samples_a1, _ = channel.make_burst(kind, tsc, mode, delay, snr, seed)
    sent = tables.LAST_SYMBOL[mode] + 1
    stored = []
    for samples in (samples_a0, samples_a1):
        words = [pack(s) for s in samples[:sent]]
        # symbols the channelizer never sends hold stale data, which the engine must not read
        words += [int(v) for v in rng.integers(0, 1 << 20, STORED_SYMBOLS - sent)]
        stored.append(words)

    job = {
        'carrier': int(rng.integers(0, 8)),
        'parity': int(rng.integers(0, 2)),
        'mode': mode,
        'slot': int(rng.integers(0, 8)),
        'frame': int(rng.integers(0, 1 << 16)),
        'context': context_word(window_start, window_length, THRESHOLD),
    }

    def read_sample(antenna, symbol):
        return stored[antenna][symbol] if 0 <= symbol < STORED_SYMBOLS else 0

    front = engine_front.front(job, read_sample)
    words = engine.equalize(job, read_sample)

    lines = [0] * RECORD_LINES
    lines[0] = job['context']
    lines[1] = (job['mode'] | job['parity'] << 1 | job['carrier'] << 2 | job['slot'] << 5
                | job['frame'] << 8)
    lines[2] = front['header']
    lines[3] = front['class'] | front['steps'] << 8
    for l in range(4):
        lines[4 + l] = front['rho_re'][l] & 0xFFFF
        lines[8 + l] = front['rho_im'][l] & 0xFFFF
    lines[12] = len(words)
    cross = [(r & 0xFFFF) << 16 | (i & 0xFFFF) for r, i in zip(front['cross_re'], front['cross_im'])]
    lines[13] = cross[1] << 32 | cross[0]
    lines[14] = cross[3] << 32 | cross[2]
    lines[15] = cross[5] << 32 | cross[4]
    lines[WORDS_BASE:WORDS_BASE + len(words)] = words
    for k, entry in enumerate(front['z']):
        group = entry if front['class'] == engine_front.CLASS_8PSK else [entry]
        packed = [(real & 0xFFFF) << 16 | (imag & 0xFFFF) for real, imag in group]
        lines[STREAM_BASE + k] = packed[0]
        for j in range(1, len(packed), 2):
            lines[TAP_OUTPUT_BASE + 4 * k + j // 2] = packed[j + 1] << 32 | packed[j]
    for antenna, base in enumerate(SAMPLE_BASE):
        lines[base:base + STORED_SYMBOLS] = stored[antenna]
    summary = (f'{kind} mode {"NH"[mode]} window {window_start:+d}/{window_length}'
               f' delay {delay:+d} snr {snr:g}: class {front["class"]}'
               f' timing {front["timing"]:+d} quality {front["quality"]} words {len(words)}')
    return lines, summary


def render(seed):
    rng = np.random.default_rng(seed)
    lines = []
    summaries = []
    for index, burst in enumerate(BURSTS):
        burst_lines, summary = record(index, burst, rng)
        lines += burst_lines
        summaries.append(summary)
    files = {
        'size.hex': f'{len(BURSTS):x}\n',
        'bursts.hex': ''.join(f'{word:016x}\n' for word in lines),
        'README': (f'Engine unit cases, generated from seed {seed} by running'
                   f' "python3 model/engine_cases.py --seed {seed}" in the repository.'
                   f' Each record of {RECORD_LINES} lines holds the job, the expected'
                   f' front-end outputs and output words of the reference model, and the'
                   f' stored samples. Lines 13 to 15 hold the 8PSK cross terms, two to a'
                   f' line, and from line {TAP_OUTPUT_BASE} on four lines per 8PSK step'
                   f' hold w_1 to w_4 and the same turned by an eighth, two to a line.'
                   f' Regenerate the files instead of editing them.\n'),
    }
    return files, summaries


def main():
    parser = argparse.ArgumentParser(description='Write the engine unit cases.')
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--out', default=os.path.join(
        os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases', 'engine'))
    parser.add_argument('--check', action='store_true',
                        help='compare the files on disk instead of writing them')
    args = parser.parse_args()

    files, summaries = render(args.seed)
    for index, summary in enumerate(summaries):
        print(f'burst {index}: {summary}', flush=True)
    stale = 0
    for name, text in files.items():
        path = os.path.join(args.out, name)
        if args.check:
            if not os.path.exists(path) or open(path).read() != text:
                print(f'{path} differs from the model', flush=True)
                stale += 1
        else:
            os.makedirs(args.out, exist_ok=True)
            with open(path, 'w') as handle:
                handle.write(text)
    if args.check:
        print('cases are stale' if stale else 'cases match the model', flush=True)
    return 1 if stale else 0


if __name__ == '__main__':
    sys.exit(main())
