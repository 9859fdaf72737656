#!/usr/bin/env python3
"""A copy of a netlist with the SE pin of one flop or clock gate on a reset port."""

import re
import sys

if len(sys.argv) not in (4, 5):
    sys.exit("usage: se_on_reset.py GOOD.v BAD.v INSTANCE [PORT]")
good, bad, instance = sys.argv[1:4]
port = sys.argv[4] if len(sys.argv) == 5 else "rst_core_n"
text = open(good).read()

# Escaped names end in a space, plain ones at the open parenthesis.
if re.fullmatch(r"[A-Za-z_][\w$]*", instance):
    name = re.escape(instance) + r"\s*"
else:
    name = re.escape("\\" + instance) + r" \s*"
cell = re.compile(r"^(\s*(?:SDFH|ICG)\w+\s+" + name + r"\([^;]*?\.SE\()([^()]*)(\))", re.M)
text, count = cell.subn(lambda match: match.group(1) + port + match.group(3), text)
if count != 1:
    sys.exit(f"se_on_reset.py: {count} scan flops or clock gates named {instance}")
if not re.search(r"^\s*input\s+" + re.escape(port) + r"\s*;", text, re.M):
    sys.exit(f"se_on_reset.py: no input port {port}")

open(bad, "w").write(text)
