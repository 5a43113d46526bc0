#!/usr/bin/env python3
"""Routed slew against the placement estimate, from scripts/slew_estimate.tcl."""
import argparse
import re
import sys

ROW = re.compile(r"^(\S+)\s+([\d.]+)\s+([\d.]+)\s+(-?[\d.]+)\s+\(VIOLATED\)")


def read(path):
    slews = {}
    with open(path) as report:
        for line in report:
            match = ROW.match(line)
            if match:
                limit, slew = float(match.group(2)), float(match.group(3))
                # reports in ns carry limits under 1
                slews[match.group(1)] = slew * 1000 if limit < 1 else slew
    if not slews:
        sys.exit(f"slew ratio: no pin read from {path}")
    return slews


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("estimate")
    parser.add_argument("extracted")
    parser.add_argument("--above", type=float, default=50.0, help="routed slew in ps above which a pin counts")
    parser.add_argument("--limit", type=float, default=80.0)
    args = parser.parse_args()
    estimate = read(args.estimate)
    extracted = read(args.extracted)

    # a pin missing from the estimate lies under its 30 ps floor
    ratios = sorted(extracted[pin] / estimate.get(pin, 30.0) for pin in extracted if extracted[pin] > args.above)
    if not ratios:
        sys.exit("slew ratio: no routed pin above the threshold")
    count = len(ratios)
    quantiles = ", ".join(f"{int(q * 100)}%: {ratios[int(q * count)]:.2f}" for q in (0.1, 0.25, 0.5, 0.75, 0.9))
    print(f"{count} pins above {args.above:.0f} ps routed; routed over estimated slew {quantiles}")
    over = [pin for pin in extracted if extracted[pin] > args.limit]
    for target in (0.9, 0.8, 0.75):
        missed = sum(1 for pin in over if estimate.get(pin, 0.0) <= args.limit * target)
        print(f"{len(over)} pins over {args.limit:.0f} ps routed, {missed} of them estimated at or under {args.limit * target:.0f} ps")


if __name__ == "__main__":
    main()
