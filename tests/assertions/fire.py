#!/usr/bin/env python3
"""Shared-register assertions, each fired by a mutant in a scratch copy of the RTL"""

import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))

# Each mutant breaks one rule: (assertion, file, text, replacement, unit bench)
MUTANTS = [
    ("store_while_standing", "engine_front.sv",
     "        sample_take = estimator_take;\n        window_shift = 1'b0;",
     "        sample_take = estimator_take;\n        window_shift = estimator_take;",
     "engine"),
    ("tail_store_while_standing", "engine_front.sv",
     "        window_shift = 1'b0;\n        window_descend = 1'b0;\n        window_tail_shift = 1'b0;\n      end\n      default",
     "        window_shift = 1'b0;\n        window_descend = 1'b0;\n        window_tail_shift = estimator_take;\n      end\n      default",
     "engine"),
    ("lent_while_idle", "correlator.sv",
     "power_valid, stepping};",
     "power_valid, stepping || sample_valid};",
     "engine"),
    ("stream_while_idle", "engine_front.sv",
     ".stream_add   (filter_sum_add),",
     ".stream_add   (filter_sum_add || estimator_take),",
     "engine"),
    ("store_while_idle", "seq_est.sv",
     ".store_write   (feed_store_write),",
     ".store_write   (feed_store_write || trace_read_request),",
     "seq_est"),
    ("drain_while_idle", "seq_est.sv",
     ".drain_word_write (drain_word_write),",
     ".drain_word_write (drain_word_write || state_q == S_SETUP),",
     "seq_est"),
    ("update_after_reads", "seq_est.sv",
     "assign step_start = psk_run & (phase_q >= 4'd9)",
     "assign step_start = psk_run & (phase_q >= 4'd8)",
     "seq_est"),
]

FAILED = re.compile(r"^\[(\d+)\] %Error: (\S+): Assertion failed in (\S+): ")


def run_mutant(name, source, text, replacement, bench, work):
    # Copy the RTL and apply the mutant, which must match exactly once
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    rtl = os.path.join(folder, "rtl")
    shutil.copytree(os.path.join(ROOT, "rtl"), rtl)
    path = os.path.join(rtl, source)
    body = open(path).read()
    if body.count(text) != 1:
        return False, f"the mutant's text occurs {body.count(text)} times in {source}"
    open(path, "w").write(body.replace(text, replacement))

    # Run the unit benches on the copy and find the first failed assertion
    print(f"{name}: mutant in {source}, running the {bench} benches", flush=True)
    env = dict(os.environ, RTL_DIR=rtl, BUILD_DIR=os.path.join(folder, "build"))
    log = os.path.join(folder, "bench.log")
    with open(log, "w") as out:
        subprocess.run(["bash", os.path.join(ROOT, "tests", bench, "run.sh")], env=env,
                       stdout=out, stderr=subprocess.STDOUT)
    for line in open(log, errors="replace"):
        match = FAILED.match(line)
        if match:
            time, place, scope = match.groups()
            label = scope.rsplit(".", 1)[-1]
            where = f"{scope} at {time} ({os.path.basename(place)})"
            if label == name:
                return True, where
            return False, f"another assertion fired first: {where}"
    return False, f"no assertion fired, see {log}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("names", nargs="*", help="assertions to fire, all by default")
    parser.add_argument("--work", default=os.path.join(ROOT, "build", "assertions"))
    args = parser.parse_args()

    passed = failed = 0
    for name, source, text, replacement, bench in MUTANTS:
        if args.names and name not in args.names:
            continue
        fired, detail = run_mutant(name, source, text, replacement, bench, args.work)
        if fired:
            print(f"PASS {name}: fired in {detail}", flush=True)
            passed += 1
        else:
            print(f"FAIL {name}: {detail}", flush=True)
            failed += 1
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 and passed > 0 else 1


if __name__ == "__main__":
    sys.exit(main())
