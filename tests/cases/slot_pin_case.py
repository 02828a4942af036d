#!/usr/bin/env python3
# ============================================================================
# slot_pin_case.py
# Copy of a DEF with one signal pin moved, dropped or added
# ============================================================================

import re
import sys

source, target, case, pin = sys.argv[1:5]
text = open(source).read()
entry = re.compile(r"    - " + re.escape(pin) + r" \+ NET .*?;\n", re.S)
match = entry.search(text)
if not match:
    sys.exit(f"pin {pin} not found in {source}")
count = re.search(r"^PINS (\d+) ;", text, re.M)

# One track along the edge (48 nm on M4 and M5), or 10 nm off the tracks
if case in ("moved", "off_grid"):
    step = 48 if case == "moved" else 10
    layer = re.search(r"\+ LAYER (\S+)", match.group(0)).group(1)
    axis = 1 if layer == "M4" else 0

    def shift(location):
        values = [int(location.group(2)), int(location.group(3))]
        values[axis] += step
        return f"{location.group(1)}{values[0]} {values[1]}{location.group(4)}"

    changed = re.sub(r"(\+ PLACED \( )(-?\d+) (-?\d+)( \))", shift, match.group(0), count=1)
    text = text[:match.start()] + changed + text[match.end():]
elif case == "missing":
    text = text[:match.start()] + text[match.end():]
    text = text[:count.start(1)] + str(int(count.group(1)) - 1) + text[count.end(1):]
elif case == "extra":
    added = match.group(0).replace(f"- {pin} + NET {pin}", "- extra_pin + NET extra_pin", 1)
    text = text[:match.end()] + added + text[match.end():]
    text = text[:count.start(1)] + str(int(count.group(1)) + 1) + text[count.end(1):]
else:
    sys.exit(f"unknown case {case}")
open(target, "w").write(text)
