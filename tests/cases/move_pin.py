#!/usr/bin/env python3
# ============================================================================
# move_pin.py
# Copy of a DEF with one pin on the south edge
# ============================================================================

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
bottom, top = int(die.group(2)), int(die.group(4))
pattern = re.compile(r"(- " + re.escape(pin) + r" \+ NET .*?\+ PLACED \( )(-?\d+) (-?\d+)( \) )(\w+)", re.S)
moved, count = pattern.subn(lambda match: f"{match.group(1)}{match.group(2)} {bottom + top - int(match.group(3))}{match.group(4)}S", text, count=1)
if count != 1:
    sys.exit(f"pin {pin} not found in {source}")
open(target, "w").write(moved)
