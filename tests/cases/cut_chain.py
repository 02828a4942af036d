#!/usr/bin/env python3
# ============================================================================
# cut_chain.py
# Copy of a netlist with one scan flop bypassed
# ============================================================================

import re
import sys

source, chains, target, chain, position = sys.argv[1:6]
members = [re.sub(r"\\(.)", r"\1", line.split("\t")[2].strip())
           for line in open(chains) if line.split("\t")[0] == chain]
position = int(position)
if not 0 <= position < len(members) - 1:
    sys.exit(f"chain {chain} has no flop after position {position}")
text = open(source).read()


def scan_input(instance):
    name = re.escape(instance)
    start = re.search(rf"^\s*\w+\s+(?:\\{name}\s|{name}\s*\()", text, re.M)
    if not start:
        sys.exit(f"instance {instance} not found in {source}")
    end = text.index(";", start.end())
    connection = re.search(r"\.SI\s*\(\s*([^()]*?)\s*\)", text[start.start():end])
    if not connection:
        sys.exit(f"{instance} has no SI connection")
    return start.start() + connection.start(1), start.start() + connection.end(1), connection.group(1)


# The next flop takes the scan input of the bypassed one
_, _, bypassed_net = scan_input(members[position])
first, last, _ = scan_input(members[position + 1])
open(target, "w").write(text[:first] + bypassed_net + " " + text[last:])
