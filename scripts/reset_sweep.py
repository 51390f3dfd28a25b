#!/usr/bin/env python3
# Courser-CSD reset sweep runner

import argparse
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

PROGRESS = re.compile(r"sweep \w+: (\d+) of (\d+) points, (\d+) failing")
SUMMARY = re.compile(r"^SWEEP (\w+): (\d+) points, (\d+) failing, (\d+) bench errors")
FAILURE = re.compile(r"^FAIL (.*falls at ([-+0-9.]+) ns.*)$")
BENCH_ERROR = re.compile(r"^ERROR: .* bench: (.*)$")
SHOWN_FAILURES = 8


def last_progress(log):
    found = None
    if log.exists():
        for line in log.read_text(errors="replace").splitlines():
            match = PROGRESS.search(line)
            if match:
                found = tuple(int(value) for value in match.groups())
    return found


def main():
    parser = argparse.ArgumentParser(description="Run the pieces of one reset sweep side by side and merge them")
    parser.add_argument("--sweep", required=True)
    parser.add_argument("--pieces", type=int, required=True)
    parser.add_argument("--dir", type=Path, required=True)
    parser.add_argument("--simulate", required=True, help="simulation command, plusargs follow it")
    parser.add_argument("--annotated", required=True, help="command that a log must pass to count as annotated")
    parser.add_argument("--summary", type=Path, required=True, help="file that gets the sweep's result line")
    parser.add_argument("plusargs", nargs="*")
    args = parser.parse_args()
    args.dir.mkdir(parents=True, exist_ok=True)

    # Start the pieces
    start = time.time()
    runs = []
    for piece in range(args.pieces):
        log = args.dir / f"{args.sweep}_{piece}.log"
        command = (f"{args.simulate} +sweep={args.sweep} +piece={piece} +pieces={args.pieces} "
                   + " ".join(shlex.quote(word) for word in args.plusargs))
        handle = open(log, "w")
        runs.append((piece, log, subprocess.Popen(command, shell=True, stdout=handle, stderr=subprocess.STDOUT),
                     handle))
    print(f"reset_sweep: {args.sweep} sweep in {args.pieces} pieces, logs {args.dir}/{args.sweep}_*.log",
          flush=True)

    # Report progress until every piece ends
    while any(process.poll() is None for _, _, process, _ in runs):
        time.sleep(20)
        done = total = failing = 0
        for _, log, _, _ in runs:
            progress = last_progress(log)
            if progress:
                done += progress[0]
                total += progress[1]
                failing += progress[2]
        minutes = (time.time() - start) / 60.0
        print(f"reset_sweep: {args.sweep}: {done} of {total or '?'} points, {failing} failing, "
              f"{minutes:.1f} min", flush=True)
    for _, _, _, handle in runs:
        handle.close()
    minutes = (time.time() - start) / 60.0

    # Merge the pieces
    points = failing = bench_errors = complete = 0
    failures = []
    for piece, log, process, _ in runs:
        text = log.read_text(errors="replace").splitlines()
        summary = [SUMMARY.match(line) for line in text if SUMMARY.match(line)]
        annotated = subprocess.run(f"{args.annotated} {shlex.quote(str(log))}", shell=True).returncode == 0
        if not annotated:
            print(f"reset_sweep: piece {piece}: the SDF was not annotated whole (see {log})")
        if not summary or process.returncode not in (0, 1) or not annotated:
            print(f"reset_sweep: piece {piece} did not finish (exit {process.returncode}), last lines:")
            for line in text[-8:]:
                print(f"  {line}")
            continue
        complete += 1
        points += int(summary[-1].group(2))
        failing += int(summary[-1].group(3))
        bench_errors += int(summary[-1].group(4))
        for line in text:
            match = FAILURE.match(line)
            if match:
                failures.append((float(match.group(2)), match.group(1)))
            match = BENCH_ERROR.match(line)
            if match:
                print(f"reset_sweep: piece {piece} bench error: {match.group(1)}")

    # Print the result, the failures in order of offset
    result = (f"{args.sweep}: {points} points, {failing} failing, {bench_errors} bench errors, "
              f"{complete} of {args.pieces} pieces complete, {minutes:.1f} min")
    print(f"reset_sweep: {result}")
    failures.sort(key=lambda failure: failure[0])
    for _, line in failures[:SHOWN_FAILURES]:
        print(f"  {line}")
    if len(failures) > SHOWN_FAILURES:
        print(f"  and {len(failures) - SHOWN_FAILURES} more, up to {failures[-1][0]:+.3f} ns")
    with open(args.summary, "a") as summary_file:
        summary_file.write(result + "\n")
        for _, line in failures:
            summary_file.write(f"  {line}\n")
    ok = complete == args.pieces and failing == 0 and bench_errors == 0
    print(f"RESET SWEEP {args.sweep} {'PASS' if ok else 'FAIL'}")
    return 0 if ok else 1


if __name__ == "__main__":
    sys.exit(main())
