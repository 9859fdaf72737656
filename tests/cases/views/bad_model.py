#!/usr/bin/env python3
"""A damaged early model: the late model under the early model's name, as a single model serves a hold check."""

import re
import sys

if len(sys.argv) != 3:
    sys.exit("usage: bad_model.py LATE.lib BAD_EARLY.lib")
text = open(sys.argv[1]).read()
text, count = re.subn(r"^library \((\S+)_late\)", r"library (\1_early)", text, count=1, flags=re.M)
if count != 1:
    sys.exit("bad_model.py: no late library name")
open(sys.argv[2], "w").write(text)
