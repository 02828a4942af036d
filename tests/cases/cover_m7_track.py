#!/usr/bin/env python3
# ============================================================================
# cover_m7_track.py
# Copy of the abstract with one reserved M7 track covered
# ============================================================================

import re
import sys

source, target, settings, near = sys.argv[1:5]
values = dict(re.findall(r"^set\s+(m7_\w+)\s+(\S+)", open(settings).read(), re.M))
text = open(source).read()

units = int(float(re.search(r"DATABASE MICRONS (\S+)", text).group(1)))
pitch = round(float(values["m7_pitch"]) * units)
period = int(values["m7_reserve_period"]) * pitch
phase = round(float(values["m7_first_track"]) * units) + int(values["m7_reserved_index"]) * pitch
clearance = round(float(values["m7_width"]) * units) // 2 + round(float(values["m7_spacing"]) * units)
track = phase + round((float(near) * units - phase) / period) * period

# The strip west of the track is widened up to the next strip
obstruction = text.index("\n  OBS")
layer = re.compile(r"^\s+LAYER M7 ;\n((?:\s+RECT .*\n)+)", re.M).search(text, obstruction)
if not layer:
    sys.exit(f"no M7 obstruction in {source}")
edge = f"{(track - clearance) / units:.4f}".rstrip("0").rstrip(".")
wider = f"{(track + clearance) / units:.4f}".rstrip("0").rstrip(".")
strip = re.compile(r"(RECT\s+\S+\s+\S+\s+)" + re.escape(edge) + r"(\s)")
body, count = strip.subn(lambda match: match.group(1) + wider + match.group(2), layer.group(1), count=1)
if count != 1:
    sys.exit(f"no M7 strip ends at x {edge} in {source}")
open(target, "w").write(text[:layer.start(1)] + body + text[layer.end(1):])
print(f"{track / units:.3f}")
