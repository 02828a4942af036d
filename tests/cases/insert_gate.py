#!/usr/bin/env python3
# ============================================================================
# insert_gate.py
# Copy of a netlist with a gate before one pin
# ============================================================================

import re
import sys

source, target, instance, pin, cell, side = sys.argv[1:7]
text = open(source).read()

# The first instance whose plain or escaped name starts with the given one
name = re.escape(instance)
start = re.search(rf"^\s*\w+\s+\\?{name}\S*\s*\(", text, re.M)
if not start:
    sys.exit(f"no instance named {instance}... in {source}")
end = text.index(";", start.end())
statement = text[start.start():end]
connection = re.search(rf"\.{re.escape(pin)}\s*\(\s*([^()]*?)\s*\)", statement)
if not connection:
    sys.exit(f"pin {pin} of {instance} not found")

net = connection.group(1)
edited = statement[:connection.start(1)] + "inserted_net" + statement[connection.end(1):]
gate = f" {cell} inserted_gate (.A({net} ), .B({side}), .Y(inserted_net));\n"
text = text[:start.start()] + edited + text[end:]
text = re.sub(r"^endmodule", gate + "endmodule", text, count=1, flags=re.M)
text = re.sub(r"^(\s*wire\s)", r" wire inserted_net;\n\1", text, count=1, flags=re.M)
open(target, "w").write(text)
