#!/usr/bin/env python3
"""Routed slew against the global-route estimate, pin by pin (make slew-ratio).

Reads two lists of 'pin slew_ps' lines written by slew_dump.tcl: the estimate on the global-route database and
the slew on the routed database with sign-off's SS parasitics. Prints, for bands of routed slew, how many pins
lie in the band and the largest ratio of routed slew to estimate, and the pins with the largest ratios. Fails on
a missing or empty list, an unparsed line, or no pin common to both.
"""
import argparse
import sys


def read(path):
    pins = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        sys.exit(f"slew_ratio: {error}")
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if len(fields) != 2:
            sys.exit(f"slew_ratio: {path}:{number}: unparsed line: {line!r}")
        try:
            pins[fields[0]] = float(fields[1])
        except ValueError:
            sys.exit(f"slew_ratio: {path}:{number}: unparsed slew: {line!r}")
    if not pins:
        sys.exit(f"slew_ratio: {path} lists no pin")
    return pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("estimate")
    parser.add_argument("routed")
    parser.add_argument("--limit", type=float, default=320.0)
    args = parser.parse_args()
    estimate = read(args.estimate)
    routed = read(args.routed)
    common = sorted(pin for pin in routed if pin in estimate)
    if not common:
        sys.exit("slew_ratio: no pin lies above 150 ps in both lists")
    print(f"pins above 150 ps: {len(estimate)} estimated, {len(routed)} routed, {len(common)} in both")
    print(f"{'routed slew above':>18} {'pins':>6} {'largest ratio':>14}")
    for floor in (200, 240, 280, 300, args.limit):
        ratios = [routed[pin] / estimate[pin] for pin in common if routed[pin] > floor]
        largest = f"{max(ratios):.2f}" if ratios else "-"
        print(f"{floor:>15.0f} ps {len(ratios):>6} {largest:>14}")
    print("largest ratios (routed / estimate, ps):")
    for pin in sorted(common, key=lambda pin: routed[pin] / estimate[pin])[-8:]:
        print(f"  {pin} {routed[pin]:.1f} / {estimate[pin]:.1f} = {routed[pin] / estimate[pin]:.2f}")
    over = [pin for pin in routed if routed[pin] > args.limit]
    print(f"routed pins over {args.limit:.0f} ps: {len(over)}")


if __name__ == "__main__":
    main()
