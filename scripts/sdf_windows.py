#!/usr/bin/env python3
# Courser-CSD setup and hold windows of a macro from an SDF

import argparse
import re
import sys

CHECK = re.compile(r"\((SETUP|HOLD) \((?:posedge|negedge) (\w+)(?:\[\d+\])?\) \(posedge (\w+)\) "
                   r"\(([-0-9.]*):[-0-9.]*:([-0-9.]*)\)\)")


def main():
    parser = argparse.ArgumentParser(description="Print the widest setup and hold of each named pin of one "
                                     "instance, over its bits and both edges, as plusargs")
    parser.add_argument("sdf")
    parser.add_argument("instance", help="instance name as the SDF writes it, dots escaped")
    parser.add_argument("clock", help="clock pin of the checks")
    parser.add_argument("pins", nargs="+", help="PIN=NAME: the plusargs are +NAME_setup_ns and +NAME_hold_ns")
    args = parser.parse_args()
    names = dict(pin.split("=", 1) for pin in args.pins)

    # Read the instance's timing checks, taking the larger of each triple's values
    limits = {}
    inside = False
    with open(args.sdf) as sdf:
        for line in sdf:
            if line.strip() == f"(INSTANCE {args.instance})":
                inside = True
                continue
            if inside and line.startswith(" (CELL"):
                break
            match = CHECK.search(line) if inside else None
            if not match or match.group(3) != args.clock or match.group(2) not in names:
                continue
            value = max(float(text) for text in match.group(4, 5) if text)
            key = (match.group(2), match.group(1))
            limits[key] = max(limits.get(key, value), value)

    # Print one setup and hold for each pin
    missing = [pin for pin in names for kind in ("SETUP", "HOLD") if (pin, kind) not in limits]
    if missing:
        print(f"sdf_windows: no checks of {', '.join(sorted(set(missing)))} against {args.clock} "
              f"at {args.instance}", file=sys.stderr)
        return 1
    words = []
    for pin, name in names.items():
        words.append(f"+{name}_setup_ns={limits[(pin, 'SETUP')]:.4f}")
        words.append(f"+{name}_hold_ns={limits[(pin, 'HOLD')]:.4f}")
    print(" ".join(words))
    return 0


if __name__ == "__main__":
    sys.exit(main())
