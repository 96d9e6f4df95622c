#!/usr/bin/env python3
import argparse
import multiprocessing
import os
import re
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path[:0] = [HERE, os.path.join(ROOT, "model")]

import runs  # noqa: E402

# the tile parameter is read from the RTL, because the bench cannot override it
PARAMETER_FILES = ("rtl/common/sdm_pkg.sv",)


def rtl_candidates():
    for name in PARAMETER_FILES:
        path = os.path.join(ROOT, name)
        if not os.path.exists(path):
            continue
        with open(path) as handle:
            match = re.search(r"\bCANDIDATES\s*=\s*(\d+)", handle.read())
        if match:
            return int(match.group(1))
    raise SystemExit("no default of CANDIDATES found in " + " or ".join(PARAMETER_FILES))


def generate(job):
    name, candidates, directory = job
    start = time.time()
    builder = runs.build(name, candidates)
    cycles, stim_records, exp_records = builder.write_files(directory)
    return name, cycles, stim_records, exp_records, time.time() - start


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(ROOT, "build", "cases"))
    parser.add_argument("--candidates", type=int)
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("runs", nargs="*")
    args = parser.parse_args()

    candidates = args.candidates or rtl_candidates()
    names = args.runs or list(runs.RUNS)
    os.makedirs(args.out, exist_ok=True)
    jobs = [(name, candidates, args.out) for name in names]
    with multiprocessing.Pool(min(args.jobs, len(jobs))) as pool:
        for name, cycles, stim_records, exp_records, seconds in pool.imap_unordered(generate, jobs):
            print(f"{name:10s} {cycles:7d} cycles {stim_records:6d} stimulus {exp_records:6d} expected records "
                  f"{seconds:6.1f} s")
    print(f"CANDIDATES {candidates}, {len(jobs)} runs in {args.out}")


if __name__ == "__main__":
    main()
