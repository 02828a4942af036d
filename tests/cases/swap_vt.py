#!/usr/bin/env python3
# ============================================================================
# swap_vt.py
# Copy of a netlist with every other logic cell in SLVT
# ============================================================================

import re
import sys

source, target = sys.argv[1:3]
count = 0


def swap(match):
    global count
    if re.match(r"(FILLER|TAPCELL|DECAP)", match.group(2)):
        return match.group(0)
    count += 1
    return match.group(1) + match.group(2) + ("_ASAP7_75t_SL" if count % 2 else match.group(3)) + " "


text = re.sub(r"^(\s*)(\w+?)(_ASAP7_75t_(?:R|L)) ", swap, open(source).read(), flags=re.M)
if count == 0:
    sys.exit(f"no RVT or LVT cells in {source}")
open(target, "w").write(text)
