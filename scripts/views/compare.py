#!/usr/bin/env python3
"""Liberty model against flat STA, from the port figures of both sessions."""

import argparse
import re
import sys

KINDS = (
    ("setup", "setup constraint"),
    ("hold", "hold constraint"),
    ("late", "clock to output, late"),
    ("early", "clock to output, early"),
)


def read_figures(path):
    figures = {}
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"VIEWS FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        match = re.fullmatch(r"(setup|hold|late|early) (\S+) (rise|fall) (-?\d+\.\d+)", line)
        if not match:
            sys.exit(f"VIEWS FAIL: {path} line {number} can't be parsed: {line!r}")
        kind, port, transition, slack = match.groups()
        figures[(kind, port, transition)] = float(slack)
    if not figures:
        sys.exit(f"VIEWS FAIL: {path} holds no figures")
    return figures


def read_known(path):
    known = set()
    if path is None:
        return known
    try:
        with open(path) as stream:
            lines = stream.read().splitlines()
    except OSError as error:
        sys.exit(f"VIEWS FAIL: cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(setup|hold|late|early) (\S+)", line)
        if not match:
            sys.exit(f"VIEWS FAIL: {path} line {number} can't be parsed: {line!r}")
        known.add(match.groups())
    if not known:
        sys.exit(f"VIEWS FAIL: {path} names no arcs")
    return known


def name(arc):
    kind, port, transition = arc
    return f"{port} {transition}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--model", required=True)
    parser.add_argument("--source", required=True, help="database and parasitics, for the report")
    parser.add_argument("--limit", type=float, default=10.0)
    parser.add_argument("--out", required=True)
    parser.add_argument("--title", default="Liberty model against flat STA")
    parser.add_argument("--check", default="VIEWS COMPARE", help="first words of the closing line")
    parser.add_argument("--names", default="flat,model", help="what the two figure files come from")
    parser.add_argument("--known", help="arcs (kind and port) whose difference is explained in this file")
    options = parser.parse_args()
    known = read_known(options.known)

    flat = read_figures(options.flat)
    model = read_figures(options.model)

    # The difference is flat slack minus model slack, so a positive difference is a pessimistic model for every
    # kind of arc.
    lines = [
        f"{options.title} at {options.corner}",
        f"source: {options.source}",
        f"limit: {options.limit:g} ps on every arc",
        "",
        f"{'arcs':<26}{'count':>6}{'worst (ps)':>12}  worst arc",
    ]
    over = []
    explained = []
    missing = []
    for kind, label in KINDS:
        arcs = sorted(arc for arc in set(flat) | set(model) if arc[0] == kind)
        worst = None
        for arc in arcs:
            if arc not in flat or arc not in model:
                missing.append((arc, "flat" if arc not in flat else "model"))
                continue
            difference = flat[arc] - model[arc]
            if worst is None or abs(difference) > abs(worst[0]):
                worst = (difference, arc)
            if abs(difference) > options.limit:
                if arc[:2] in known:
                    explained.append((difference, arc))
                else:
                    over.append((difference, arc))
        if worst is None:
            lines.append(f"{label:<26}{0:>6}{'-':>12}")
        else:
            lines.append(f"{label:<26}{len(arcs):>6}{worst[0]:>12.2f}  {name(worst[1])}")
    checked = list(set(flat) & set(model))

    lines.append("")
    first, second = options.names.split(",")
    lines.append(f"Each figure is the {first} slack less the {second} slack, so a negative one is optimistic on the")
    lines.append(f"{second} side.")
    if over:
        lines.append("")
        lines.append(f"Arcs beyond {options.limit:g} ps:")
        for difference, arc in sorted(over, key=lambda item: -abs(item[0])):
            lines.append(f"  {arc[0]:<6}{name(arc):<30}{difference:>9.2f}")
    if explained:
        lines.append("")
        lines.append(f"Arcs beyond {options.limit:g} ps for the reason given in {options.known}:")
        for difference, arc in sorted(explained, key=lambda item: -abs(item[0])):
            lines.append(f"  {arc[0]:<6}{name(arc):<30}{difference:>9.2f}")
    if missing:
        lines.append("")
        lines.append("Arcs timed on one side only:")
        for arc, side in sorted(missing):
            lines.append(f"  {arc[0]:<6}{name(arc):<30}missing in {first if side == 'flat' else second}")

    passed = checked and not over and not missing
    lines.append("")
    if passed:
        lines.append(f"{options.check} PASS {options.corner}: {len(checked) - len(explained)} arcs within "
                     f"{options.limit:g} ps, {len(explained)} explained beyond it")
    else:
        lines.append(f"{options.check} FAIL {options.corner}: {len(over)} arcs beyond {options.limit:g} ps, "
                     f"{len(missing)} on one side only, {len(checked)} compared")

    with open(options.out, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
