#!/usr/bin/env python3
"""Worst setup and hold slack per clock, mode and corner, from a sign-off run's timing reports."""

import re
import sys
from pathlib import Path

MODES = ("func", "shift")
CORNERS = ("SS", "TT", "FF")
CLOCKS = ("clk_core", "clk_fab")


def worst_by_group(report):
    if not report.is_file():
        sys.exit(f"slack_table: missing {report}")
    worst = {}
    group = None
    for line in report.read_text().splitlines():
        match = re.match(r"Path Group: (.+)$", line)
        if match:
            group = match.group(1).strip()
            continue
        match = re.match(r"\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)", line)
        if match:
            if group is None:
                sys.exit(f"slack_table: slack without a path group in {report}")
            slack = float(match.group(1)) * 1000.0
            worst[group] = min(worst.get(group, slack), slack)
            group = None
    return worst


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: slack_table.py SIGNOFF_OUT/balalaika_tgr")
    timing = Path(sys.argv[1]) / "timing"
    print("| Clock | Mode | Corner | Setup (ps) | Hold (ps) |")
    print("|---|---|---|---|---|")
    for clock in CLOCKS:
        for mode in MODES:
            for corner in CORNERS:
                setup = worst_by_group(timing / mode / corner / "setup.rpt")
                hold = worst_by_group(timing / mode / corner / "hold.rpt")
                if clock not in setup or clock not in hold:
                    sys.exit(f"slack_table: no {clock} paths in {mode} {corner}")
                print(f"| `{clock}` | {mode} | {corner} | {setup[clock]:+.1f} | {hold[clock]:+.1f} |")


if __name__ == "__main__":
    main()
