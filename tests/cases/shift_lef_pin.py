#!/usr/bin/env python3
# ============================================================================
# shift_lef_pin.py
# Copy of an abstract with one pin shape moved
# ============================================================================

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()
block = re.search(r"^\s*PIN\s+" + re.escape(pin) + r"\s*$.*?^\s*END\s+" + re.escape(pin) + r"\s*$", text, re.M | re.S)
if not block:
    sys.exit(f"pin {pin} not found in {source}")


def shift(match):
    x1, y1, x2, y2 = (float(value) for value in match.groups())
    return f"RECT {x1 + 0.216:.3f} {y1:.3f} {x2 + 0.216:.3f} {y2:.3f} ;"


moved, count = re.subn(r"RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;", shift, block.group(0), count=1)
if count != 1:
    sys.exit(f"pin {pin} has no RECT in {source}")
open(target, "w").write(text[:block.start()] + moved + text[block.end():])
