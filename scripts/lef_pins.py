#!/usr/bin/env python3
"""Compare the pins of two LEF abstracts: names, direction, use and every shape, in order."""
import re
import sys


def read_pins(path):
    pins = {}
    name = None
    body = []
    macros = 0
    for line in open(path):
        words = line.split()
        if not words:
            continue
        if words[0] == "MACRO":
            macros += 1
        if name is None:
            if words[0] == "PIN" and len(words) == 2:
                name = words[1]
                body = []
            continue
        if words == ["END", name]:
            pins[name] = body
            name = None
            continue
        body.append(" ".join(words))
    if macros != 1:
        sys.exit("LEF PINS FAIL: %s holds %d macros, expected one" % (path, macros))
    if name is not None:
        sys.exit("LEF PINS FAIL: %s ends inside pin %s" % (path, name))
    if not pins:
        sys.exit("LEF PINS FAIL: no pins in %s" % path)
    return pins


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: lef_pins.py REFERENCE.lef OTHER.lef")
    reference = read_pins(sys.argv[1])
    other = read_pins(sys.argv[2])
    differences = []
    for name in sorted(set(reference) | set(other)):
        if name not in other:
            differences.append("%s missing" % name)
        elif name not in reference:
            differences.append("%s added" % name)
        elif reference[name] != other[name]:
            differences.append("%s differs" % name)
    for line in differences[:20]:
        print("LEF PINS:", line)
    if differences:
        print("LEF PINS FAIL: %d of %d pins differ" % (len(differences), len(reference)))
        return 1
    shapes = sum(1 for body in reference.values() for line in body if re.match(r"(RECT|POLYGON)\b", line))
    print("LEF PINS PASS: %d pins and %d shapes equal" % (len(reference), shapes))
    return 0


if __name__ == "__main__":
    sys.exit(main())
