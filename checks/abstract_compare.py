#!/usr/bin/env python3
# ==============================================================================
# abstract_compare.py
# Pins and outline of two block abstracts
# ==============================================================================
"""Passes when the candidate abstract has the reference's outline and the
same pins, each with the same direction, use and port shapes. Obstructions
are not compared, because routing inside the block sets them."""

import argparse
import re
import sys


def read_abstract(path):
    with open(path) as handle:
        text = handle.read()
    macro = re.search(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.M | re.S)
    if not macro:
        sys.exit(f"FAIL {path}: no MACRO section")
    body = macro.group(2)
    outline = {}
    for key in ("ORIGIN", "SIZE", "CLASS", "FOREIGN"):
        match = re.search(rf"^\s*{key}\s+([^;]*);", body, re.M)
        outline[key] = " ".join(match.group(1).split()) if match else None
    if outline["SIZE"] is None:
        sys.exit(f"FAIL {path}: no SIZE line")
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        lines = [" ".join(line.split()) for line in match.group(2).splitlines() if line.strip()]
        pins[match.group(1)] = lines
    if not pins:
        sys.exit(f"FAIL {path}: no PIN section")
    return macro.group(1), outline, pins


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--reference", required=True)
    parser.add_argument("--candidate", required=True)
    options = parser.parse_args()

    reference_name, reference_outline, reference_pins = read_abstract(options.reference)
    candidate_name, candidate_outline, candidate_pins = read_abstract(options.candidate)

    faults = []
    if reference_name != candidate_name:
        faults.append(f"macro {candidate_name}, expected {reference_name}")
    for key, value in reference_outline.items():
        if candidate_outline[key] != value:
            faults.append(f"{key} {candidate_outline[key]}, expected {value}")
    missing = sorted(set(reference_pins) - set(candidate_pins))
    extra = sorted(set(candidate_pins) - set(reference_pins))
    if missing:
        faults.append(f"pins missing: {' '.join(missing[:10])}")
    if extra:
        faults.append(f"pins added: {' '.join(extra[:10])}")
    changed = sorted(name for name in set(reference_pins) & set(candidate_pins)
                     if reference_pins[name] != candidate_pins[name])
    if changed:
        faults.append(f"pins with other shapes or attributes: {' '.join(changed[:10])}")

    if faults:
        for fault in faults:
            print(f"FAIL abstract: {fault}")
        sys.exit(1)
    print(f"PASS abstract: outline {reference_outline['SIZE']} and {len(reference_pins)} pins equal")


if __name__ == "__main__":
    main()
