#!/usr/bin/env python3
"""Pass-through pins, supply pins and obstructions of the block's LEF abstract."""

import argparse
import re
import sys

PASS_THROUGH = (("dram_write_in", "dram_write_out"), ("image_in_", "image_out_"))
PASS_LAYERS = ("M5", "M7")
SUPPLY_LAYER = "M9"
BLOCKED_LAYERS = ("M1", "M2", "M3", "M4", "M5", "M6", "M7")


def fail(message):
    sys.exit(f"VIEWS LEF CHECK FAIL: {message}")


def rectangles(text):
    """(layer, x1, y1, x2, y2) of every RECT, with the layer named above it."""
    found = []
    layer = None
    for statement in text.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            if layer is None or len(words) != 5:
                fail(f"can't read '{statement.strip()}'")
            found.append((layer, *map(float, words[1:])))
        elif words[0] in ("POLYGON", "VIA"):
            fail(f"can't check a {words[0]} ('{statement.strip()}')")
    return found


def read_lef(path):
    try:
        with open(path) as stream:
            text = stream.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    macro = re.search(r"^MACRO (\S+)\n(.*?)^END \1\s*$", text, re.S | re.M)
    if not macro:
        fail(f"{path} holds no macro")
    body = macro.group(2)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    if not size:
        fail(f"{path} gives no SIZE")
    pins = {}
    for name, pin in re.findall(r"^  PIN (\S+)\n(.*?)^  END \1\s*$", body, re.S | re.M):
        use = re.search(r"^\s*USE (\w+) ;", pin, re.M)
        ports = re.findall(r"^\s*PORT\s*$(.*?)^\s*END\s*$", pin, re.S | re.M)
        pins[name] = (use.group(1) if use else "SIGNAL", [rect for port in ports for rect in rectangles(port)])
    obstruction = re.search(r"^  OBS\s*$(.*?)^  END\s*$", body, re.S | re.M)
    return macro.group(1), (float(size.group(1)), float(size.group(2))), pins, \
        rectangles(obstruction.group(1)) if obstruction else []


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef")
    options = parser.parse_args()

    name, (width, height), pins, obstructions = read_lef(options.lef)
    errors = []
    tolerance = 0.0005

    # Pass-through bits: south input and north output on one layer at one x
    pairs = 0
    for south, north in PASS_THROUGH:
        inputs = sorted(pin for pin in pins if pin.startswith(south))
        outputs = sorted(pin for pin in pins if pin.startswith(north))
        if not inputs:
            errors.append(f"no pins {south}*")
        for pin in outputs:
            if south + pin[len(north):] not in pins:
                errors.append(f"{pin} has no south input")
        for pin in inputs:
            partner = north + pin[len(south):]
            if partner not in pins:
                errors.append(f"{pin} has no north output {partner}")
                continue
            shapes = {}
            for end, edge in ((pin, "south"), (partner, "north")):
                rects = pins[end][1]
                if len(rects) != 1:
                    errors.append(f"{end} has {len(rects)} shapes, not one")
                    continue
                layer, x1, y1, x2, y2 = rects[0]
                if layer not in PASS_LAYERS:
                    errors.append(f"{end} is on {layer}, not on {' or '.join(PASS_LAYERS)}")
                on_edge = abs(y1) < tolerance if edge == "south" else abs(y2 - height) < tolerance
                if not on_edge:
                    errors.append(f"{end} is not on the {edge} edge (y {y1:g} to {y2:g})")
                shapes[edge] = (layer, (x1 + x2) / 2)
            if len(shapes) == 2:
                if shapes["south"][0] != shapes["north"][0]:
                    errors.append(f"{pin} is on {shapes['south'][0]} and {partner} on {shapes['north'][0]}")
                if abs(shapes["south"][1] - shapes["north"][1]) > tolerance:
                    errors.append(f"{pin} at x {shapes['south'][1]:.3f} and {partner} at x {shapes['north'][1]:.3f}")
            pairs += 1

    # Supply pins
    supplies = {pin: rects for pin, (use, rects) in pins.items() if use in ("POWER", "GROUND")}
    if not supplies:
        errors.append("no supply pins")
    for pin, rects in sorted(supplies.items()):
        if not rects:
            errors.append(f"supply pin {pin} has no shapes")
        for layer in sorted({rect[0] for rect in rects} - {SUPPLY_LAYER}):
            errors.append(f"supply pin {pin} has shapes on {layer}")

    # Obstructions over the whole outline
    for layer in BLOCKED_LAYERS:
        covering = [rect for rect in obstructions if rect[0] == layer and rect[1] <= tolerance
                    and rect[2] <= tolerance and rect[3] >= width - tolerance and rect[4] >= height - tolerance]
        if not covering:
            errors.append(f"no obstruction on {layer} over the whole block")

    print(f"LEF abstract {options.lef}: {name}, {width:g} x {height:g} um, {len(pins)} pins")
    print(f"  {pairs} pass-through bits, each to have its south and north pin at one x on {' or '.join(PASS_LAYERS)}")
    print(f"  supply pins {', '.join(sorted(supplies))}, {sum(len(rects) for rects in supplies.values())} shapes "
          f"to lie on {SUPPLY_LAYER}")
    print(f"  obstructions to cover the whole block on {', '.join(BLOCKED_LAYERS)}")
    if errors:
        print("")
        for error in errors[:40]:
            print(f"  {error}")
        if len(errors) > 40:
            print(f"  and {len(errors) - 40} more")
        print(f"VIEWS LEF CHECK FAIL: {len(errors)} errors")
        return 1
    print("VIEWS LEF CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
