#!/usr/bin/env python3
"""Equivalence of a stream_scale mutant over every input of its compare

Sign-off's mutant check of release 2.1 left alive, in the partition,
stream_scale's shifted[2] inverted in the compare 'shifted > 25'sd8191'.
The compare reads the 25-bit signed value alone, so trying all 2^25 values
decides it. With --bit 13, a bit that the bound depends on, the check must
report differences (the bad input on which it is seen to fail).
"""
import argparse
import sys

import numpy as np


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--bit", type=int, default=2, help="bit of shifted that the mutant inverts")
    args = parser.parse_args()
    value = np.arange(-(1 << 24), 1 << 24, dtype=np.int64)
    mutated = value ^ (1 << args.bit)
    # Inverting a bit below the sign keeps the sign, so the value stays in range
    differ = int(np.count_nonzero((value > 8191) != (mutated > 8191)))
    print(f"shifted[{args.bit}] inverted in 'shifted > 8191': {differ} of {value.size} inputs differ")
    if differ:
        print("FAIL not equivalent")
        return 1
    print("PASS equivalent over every input")
    return 0


if __name__ == "__main__":
    sys.exit(main())
