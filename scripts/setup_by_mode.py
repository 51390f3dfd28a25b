"""Worst setup slack of each mode, with and without the scan input links."""

import re
import sys
from pathlib import Path

out = Path(sys.argv[1])
corner = sys.argv[2] if len(sys.argv) > 2 else "slow_1p08V_125C"

print(f"{'mode':8} {'worst':>9} {'without scan_in':>16}  path without scan_in")
failed = False
for mode in ("func", "shift", "capture", "bist"):
    report = out / "timing" / mode / corner / "setup.rpt"
    if not report.is_file():
        print(f"setup_by_mode: {report} is missing")
        failed = True
        continue

    # Pair each path's startpoint and endpoint with its slack
    paths = []
    start = end = None
    for line in report.read_text().splitlines():
        match = re.match(r"Startpoint: (\S+)", line)
        if match:
            start = match.group(1)
        match = re.match(r"Endpoint: (\S+)", line)
        if match:
            end = match.group(1)
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if start is None or end is None:
                sys.exit(f"setup_by_mode: {report}: a slack without its path")
            paths.append((float(match.group(1)), start, end))
            start = end = None
    if not paths:
        print(f"setup_by_mode: {report} holds no path")
        failed = True
        continue

    worst = min(paths)
    functional = [path for path in paths if not path[1].startswith("scan_in")]
    if not functional:
        print(f"setup_by_mode: {report} lists only scan input paths")
        failed = True
        continue
    best = min(functional)
    print(f"{mode:8} {worst[0]:+9.4f} {best[0]:+16.4f}  {best[1]} -> {best[2]}")
sys.exit(1 if failed else 0)
