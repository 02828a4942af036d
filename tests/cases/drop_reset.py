#!/usr/bin/env python3
# ============================================================================
# drop_reset.py
# Copy of an RTL file with one register left out of reset
# ============================================================================

import re
import sys

source, target, register = sys.argv[1:4]
lines = open(source).read().splitlines(keepends=True)
in_reset = False
for index, line in enumerate(lines):
    if re.search(r"\bif\s*\(\s*!\s*rst_n\s*\)\s*begin", line):
        in_reset = True
    elif in_reset and re.search(r"\bend\s+else\b", line):
        in_reset = False
    elif in_reset and re.match(rf"\s*{re.escape(register)}\s*<=", line):
        del lines[index]
        break
else:
    sys.exit(f"no reset assignment of {register} in {source}")
open(target, "w").write("".join(lines))
