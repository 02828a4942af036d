#!/usr/bin/env python3
# ============================================================================
# reset_x.py
# Verdict on the four-state reset run
# ============================================================================

import argparse
import re
import sys

CONTROLS = ["lu_req_ready", "lu_rsp_valid", "rt_ready", "cfg_ack", "mbist_done", "mbist_fail", "scan_out"]

# Outputs that a valid bit qualifies, read only while it is high
DATA = {
    "lu_rsp_hit":      "lu_rsp_valid",
    "lu_rsp_provider": "lu_rsp_valid",
    "lu_rsp_target":   "lu_rsp_valid",
    "lu_rsp_ckpt":     "lu_rsp_valid",
    "lu_rsp_meta":     "lu_rsp_valid",
    "cfg_rdata":       "cfg_ack",
}

CLEAR_LIMIT = 270


def main():
    parser = argparse.ArgumentParser(description="Judge the reset run of the RTL.")
    parser.add_argument("--log", required=True)
    parser.add_argument("--read-bit", action="append", default=[], metavar="BIT=VALUE",
                        help="bit of the register read through the control port that must be known and equal VALUE")
    parser.add_argument("--not-judged", action="append", default=[], choices=CONTROLS, metavar="OUTPUT",
                        help="control output whose state is reported but not judged")
    arguments = parser.parse_args()

    expected_bits = {}
    for item in arguments.read_bit:
        match = re.fullmatch(r"(\d+)=([01])", item)
        if not match or int(match.group(1)) > 31:
            print(f"FAIL reset: --read-bit {item} is not BIT=0 or BIT=1 with BIT below 32")
            return 2
        expected_bits[int(match.group(1))] = match.group(2)

    try:
        lines = open(arguments.log).read().splitlines()
    except OSError as error:
        print(f"FAIL reset: cannot read the run: {error}")
        return 2

    exit_code = None
    done = False
    summary = None
    controls = {}
    data = {}
    read = None
    for line in lines:
        line = line.strip()
        if match := re.fullmatch(r"EXIT (\d+)", line):
            exit_code = int(match.group(1))
        elif match := re.fullmatch(r"RESET_X cycles (\d+) ready (-?\d+)", line):
            summary = (int(match.group(1)), int(match.group(2)))
        elif match := re.fullmatch(r"RESET_X control (\w+) first_x (-?\d+)", line):
            controls[match.group(1)] = int(match.group(2))
        elif match := re.fullmatch(r"RESET_X data (\w+) reads (\d+) first_x (-?\d+)", line):
            data[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := re.fullmatch(r"RESET_X read ([0-9a-fA-F]{3}) data ([01xzXZ]{32})", line):
            read = (match.group(1), match.group(2).lower())
        elif line == "RESET_X DONE":
            done = True
    if exit_code != 0 or not done or summary is None or sorted(controls) != sorted(CONTROLS) \
            or sorted(data) != sorted(DATA) or (expected_bits and read is None):
        print(f"FAIL reset: the simulation did not finish (exit {exit_code}, see {arguments.log})")
        return 2

    passed = 0
    failed = 0

    def report(ok, text):
        nonlocal passed, failed
        print(f"{'PASS' if ok else 'FAIL'} {text}")
        passed += ok
        failed += not ok

    cycles, ready = summary
    report(0 <= ready <= CLEAR_LIMIT,
           f"clear: lu_req_ready and rt_ready high {ready} cycles after the release (limit {CLEAR_LIMIT})"
           if ready >= 0 else f"clear: lu_req_ready and rt_ready not both high within {CLEAR_LIMIT} cycles")
    for name in CONTROLS:
        first = controls[name]
        if name in arguments.not_judged:
            print(f"INFO {name}: not judged, " + ("known in every cycle" if first < 0
                                                  else f"unknown at cycle {first} after the release"))
            continue
        report(first < 0, f"{name}: known in every one of {cycles} cycles after the release" if first < 0
               else f"{name}: unknown at cycle {first} after the release")
    for name, qualifier in DATA.items():
        reads, first = data[name]
        if reads == 0:
            report(False, f"{name}: {qualifier} never rose, so it was never read")
        else:
            report(first < 0, f"{name}: known while {qualifier} was high ({reads} cycles)" if first < 0
                   else f"{name}: unknown with {qualifier} high at cycle {first} after the release")
    for bit, value in sorted(expected_bits.items()):
        seen = read[1][31 - bit]
        report(seen == value, f"read of 0x{read[0]} bit {bit}: {seen}, expected {value} "
                              f"(cfg_rdata {read[1]})")
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
