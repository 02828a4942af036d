#!/usr/bin/env python3
# ============================================================================
# move_m7_wire.py
# Routed DEF with an M7 wire on a reserved track
# ============================================================================

import re
import sys

source, target, settings = sys.argv[1:4]
values = dict(re.findall(r"^set\s+(m7_\w+)\s+(\S+)", open(settings).read(), re.M))
text = open(source).read()

units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
die_left = int(re.search(r"^DIEAREA \( (-?\d+)", text, re.M).group(1))
pitch = round(float(values["m7_pitch"]) * units)
period = int(values["m7_reserve_period"]) * pitch
phase = die_left + round(float(values["m7_first_track"]) * units) + int(values["m7_reserved_index"]) * pitch

# First vertical M7 segment of a signal net
nets = re.search(r"^NETS \d+ ;", text, re.M)
end = text.index("\nEND NETS", nets.end())
wire = re.compile(r"^(\s+(?:NEW|\+ ROUTED) M7 \( )(-?\d+)( -?\d+ \) \( \* -?\d+ \))", re.M)
match = wire.search(text, nets.end(), end)
if not match:
    sys.exit(f"no vertical M7 wire among the nets of {source}")
net = re.findall(r"^\s*- (\S+)", text[nets.end():match.start()], re.M)[-1]

x = int(match.group(2))
track = phase + round((x - phase) / period) * period
open(target, "w").write(text[:match.start(2)] + str(track) + text[match.end(2):])
print(f"{net} wire on track {track / units:.3f}")
