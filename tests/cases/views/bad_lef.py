#!/usr/bin/env python3
"""A copy of the block's LEF abstract with one fault of each kind that views-lef-check looks for."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bad_lef.py GOOD.lef BAD.lef")
text = open(sys.argv[1]).read()


def edit(pattern, replacement, what):
    global text
    text, count = re.subn(pattern, replacement, text, count=1, flags=re.S | re.M)
    if count != 1:
        sys.exit(f"bad_lef.py: found no {what} to damage")


# North output one M5 track (0.144 um) east of its input
def shift(match):
    x1, y1, x2, y2 = (float(value) for value in match.group(2).split())
    return f"{match.group(1)}{x1 + 0.144:g} {y1:g} {x2 + 0.144:g} {y2:g} ;"


edit(r"(PIN image_out_data\[5\]\n.*?RECT\s+)([-\d. ]+?) ;", shift, "image_out_data[5]")

# A pass-through output on M6
edit(r"(PIN dram_write_out\[0\]\n.*?LAYER )M\d( ;)", r"\1M6\2", "dram_write_out[0]")

# A supply shape on M8
edit(r"(PIN VDD\n.*?LAYER )M9( ;)", r"\1M8\2", "VDD shape on M9")

# No obstruction on M4
edit(r"^(\s*OBS\s*\n.*?)\s*LAYER M4 ;\s*RECT[^;]*;", r"\1", "M4 obstruction")

open(sys.argv[2], "w").write(text)
