#!/usr/bin/env python3
# ============================================================================
# spare_cells.py
# Spare cell groups of a placed or routed layout
# ============================================================================

import argparse
import glob
import os
import re
import sys

SHARE_PCT = (0.7, 1.5)
PHYSICAL_CLASSES = ("CORE SPACER", "CORE WELLTAP", "CORE ANTENNACELL", "ENDCAP", "BLOCK", "PAD", "COVER")
NAME = re.compile(r"^(?P<group>(?P<prefix>.+?)(?P<number>\d+))_(?P<suffix>\w+)$")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Settings and library
# ----------------------------------------------------------------------------

def read_settings(paths):
    # Later files replace the values of earlier ones, as the flow sources them.
    settings = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise Unreadable(f"settings: {error}")
        for match in re.finditer(r"^\s*set\s+(\w+)\s+(\{[^{}]*\}|\S+)", text, re.M):
            value = match.group(2)
            settings[match.group(1)] = value[1:-1].split() if value.startswith("{") else value
    missing = [name for name in ("spare_cells", "spare_tie", "spare_prefix") if name not in settings]
    if missing:
        raise Unreadable(f"settings: {', '.join(missing)} not found in {' or '.join(paths)}")
    words = settings["spare_cells"]
    if not isinstance(words, list) or len(words) % 2:
        raise Unreadable("settings: spare_cells is not a list of name and master pairs")
    return dict(zip(words[0::2], words[1::2])), settings["spare_tie"], settings["spare_prefix"]


def read_lef(lef_dir):
    files = sorted(glob.glob(os.path.join(lef_dir, "*.lef")))
    if not files:
        raise Unreadable(f"no LEF files in {lef_dir}")
    classes = {}
    pins = {}
    for path in files:
        master = pin = None
        for line in open(path, errors="replace"):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                master, pin = words[1], None
                pins[master] = {}
            elif master is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                classes[master] = " ".join(word for word in words[1:] if word != ";")
            elif words[0] == "PIN":
                pin = words[1]
                pins[master][pin] = {"direction": None, "use": "SIGNAL"}
            elif words[0] == "DIRECTION" and pin:
                pins[master][pin]["direction"] = words[1]
            elif words[0] == "USE" and pin:
                pins[master][pin]["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if words[1] == pin:
                    pin = None
                elif words[1] == master:
                    master = None
    return classes, pins


# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

def section(text, name, path):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise Unreadable(f"DEF {path}: no {name} section")
    return int(match.group(1)), match.group(2)


def read_def(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"DEF: {error}")
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
    if not units:
        raise Unreadable(f"DEF {path}: no units")
    declared, body = section(text, "COMPONENTS", path)
    components = {}
    for statement in body.split(";"):
        words = statement.split()
        if len(words) < 3 or words[0] != "-":
            continue
        status = location = orient = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER", "UNPLACED"):
                status = word
                if word != "UNPLACED":
                    location = (int(words[index + 2]), int(words[index + 3]))
                    orient = words[index + 5]
        components[words[1]] = {"master": words[2], "status": status, "location": location, "orient": orient}
    if len(components) != declared:
        raise Unreadable(f"DEF {path}: {len(components)} components read, {declared} declared")

    # Connections only. Routing follows the first option of a net.
    _, body = section(text, "NETS", path)
    nets = {}
    for statement in body.split(";"):
        head = statement.split(" + ", 1)[0].split("\n+", 1)[0]
        words = head.split()
        if len(words) < 2 or words[0] != "-":
            continue
        nets[words[1]] = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
    return {"dbu": int(units.group(1)), "components": components, "nets": nets}


def read_groups_report(path):
    regions = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"spare report: {error}")
    for line in lines:
        words = line.split()
        if len(words) >= 5 and words[0] != "group" and not words[0].startswith("groups"):
            regions[words[0]] = (words[1], float(words[2]), float(words[3]))
    return regions


def read_map(path, prefix):
    # Only the rows of spare cells are kept
    uses = {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"spare map: {error}")
    for number, line in enumerate(lines, 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) != 4 or not all(field.strip() for field in fields):
            raise Unreadable(f"{path}:{number}: unparsed line '{line}'")
        instance, pin, net, function = (field.strip() for field in fields)
        match = NAME.match(instance)
        if match and match.group("prefix") == prefix:
            uses.setdefault(instance, {})[pin] = (net, function)
    if not uses:
        raise Unreadable(f"spare map: no spare cell in {path}")
    return uses


def read_chains(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"scan chains: {error}")
    return {line.split("\t")[-1].replace("\\", "") for line in lines if line.strip()}


# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def report(self, name, ok, detail):
        print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
        if ok:
            self.passed += 1
        else:
            self.failed += 1


def spare_groups(design, prefix):
    groups = {}
    for name, component in design["components"].items():
        match = NAME.match(name)
        if match and match.group("prefix") == prefix:
            groups.setdefault(match.group("group"), {})[match.group("suffix")] = name
    return groups


def listed(names, limit=4):
    names = sorted(names, key=natural)
    return ", ".join(names[:limit]) + (f" and {len(names) - limit} more" if len(names) > limit else "")


def natural(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def check_report(result, reference, kept, regions, path):
    dbu = reference["dbu"]
    unlisted = sorted(set(kept) ^ set(regions), key=natural)
    shifted = []
    for group in set(kept) & set(regions):
        x, y = min(reference["components"][name]["location"] or (0, 0) for name in kept[group].values())
        if abs(x / dbu - regions[group][1]) > 0.0015 or abs(y / dbu - regions[group][2]) > 0.0015:
            shifted.append(group)
    faults = ([f"groups in only one of the report and the reference: {listed(unlisted)}"] if unlisted else []) \
        + ([f"groups listed at another place: {listed(shifted)}"] if shifted else [])
    result.report("spare report", not faults, f"{len(regions)} groups in {path}, as placed in the reference"
                  if not faults else "; ".join(faults))


def check_mix(result, design, groups, mix, tie):
    expected = dict(mix, tie=tie)
    problems = []
    for group, cells in sorted(groups.items(), key=lambda item: natural(item[0])):
        for suffix, master in expected.items():
            name = f"{group}_{suffix}"
            if suffix not in cells:
                problems.append(f"{group} lacks {name} ({master})")
            elif design["components"][name]["master"] != master:
                problems.append(f"{name} is {design['components'][name]['master']}, not {master}")
        for suffix in sorted(set(cells) - set(expected)):
            problems.append(f"{group} holds {cells[suffix]}, which is not in the mix")
    result.report("spare mix", bool(groups) and not problems,
                  f"{len(groups)} groups, each {len(mix)} cells and a tie" if groups and not problems
                  else ("no spare group found" if not groups else f"{len(problems)} faults: {'; '.join(problems[:6])}"))


def check_reference(result, design, reference, prefix):
    kept = spare_groups(reference, prefix)
    layout = spare_groups(design, prefix)
    missing = []
    moved = []
    loose = []
    for group, cells in kept.items():
        for suffix, name in cells.items():
            original = reference["components"][name]
            component = design["components"].get(name)
            if component is None:
                missing.append(name)
                continue
            if component["status"] != "FIXED":
                loose.append(f"{name} {component['status']}")
            if (component["location"], component["orient"]) != (original["location"], original["orient"]):
                where = component["location"] or (0, 0)
                was = original["location"] or (0, 0)
                moved.append(f"{name} at ({where[0] / design['dbu']:.3f}, {where[1] / design['dbu']:.3f}) "
                             f"{component['orient']}, placed at ({was[0] / design['dbu']:.3f}, "
                             f"{was[1] / design['dbu']:.3f}) {original['orient']}")
    added = [name for group, cells in layout.items() for name in cells.values()
             if group not in kept or name not in kept[group].values()]
    count = sum(len(cells) for cells in kept.values())
    result.report("spare cells kept", not missing and not added,
                  f"all {count} cells of the {len(kept)} placed groups present" if not missing and not added
                  else "; ".join(part for part in (f"{len(missing)} removed: {listed(missing)}" if missing else "",
                                                   f"{len(added)} not in the placed groups: {listed(added)}"
                                                   if added else "") if part))
    result.report("spare cells fixed", not loose,
                  "every spare cell FIXED (the flow's FIRM, as DEF writes it)" if not loose
                  else f"{len(loose)} not fixed: {'; '.join(loose[:4])}")
    result.report("spare cells in place", not moved,
                  "every spare cell where the spare step put it" if not moved
                  else f"{len(moved)} moved: {'; '.join(moved[:4])}")


def check_nets(result, design, groups, pins, tie, uses=None):
    components = design["components"]
    on_net = {}
    for net, connections in design["nets"].items():
        for component, pin in connections:
            on_net.setdefault((component, pin), []).append(net)
    tie_output = [pin for pin, info in pins.get(tie, {}).items() if info["direction"] == "OUTPUT"]
    if len(tie_output) != 1:
        raise Unreadable(f"{tie} has no single output in the LEF")
    tie_output = tie_output[0]

    uses = uses or {}
    faults = []
    used = set()
    for group, cells in sorted(groups.items(), key=lambda item: natural(item[0])):
        tie_name = cells.get("tie")
        nets = on_net.get((tie_name, tie_output), []) if tie_name else []
        if not nets:
            faults.append(f"{group} has no tie net")
            continue
        tie_net = nets[0]
        wanted = {(tie_name, tie_output)}
        for suffix, name in cells.items():
            if suffix == "tie":
                continue
            master = components[name]["master"]
            if master not in pins:
                raise Unreadable(f"no LEF for {master}")
            for pin, info in pins[master].items():
                if info["use"] in ("POWER", "GROUND"):
                    continue
                held = on_net.get((name, pin), [])
                if (held and held != [tie_net]) or (held and info["direction"] != "INPUT"):
                    used.add(name)
                if pin in uses.get(name, {}):
                    net = uses[name][pin][0]
                    if held != [net]:
                        faults.append(f"{name}/{pin} on {held[0] if held else 'no net'}, not {net} of the map")
                elif info["direction"] == "INPUT":
                    wanted.add((name, pin))
                    if held != [tie_net]:
                        faults.append(f"{name}/{pin} on {held[0] if held else 'no net'}, not {tie_net}")
                elif held:
                    faults.append(f"output {name}/{pin} drives {held[0]}")
            for pin in sorted(set(uses.get(name, {})) - set(pins[master])):
                faults.append(f"{name} has no pin {pin} of the map")
        strangers = [f"{component}/{pin}" for component, pin in design["nets"][tie_net]
                     if (component, pin) not in wanted]
        if strangers:
            faults.append(f"{tie_net} also reaches {listed(strangers, 3)}")
    if not uses:
        result.report("spare ties and outputs", bool(groups) and not faults,
                      "every input on its own group's tie net, alone there, every output open"
                      if groups and not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}")
        return used
    mapped = sum(len(cell_pins) for cell_pins in uses.values())
    result.report("spare ties and outputs", bool(groups) and not faults,
                  f"{mapped} pins of the map on their nets, every other input on its own group's tie net, "
                  "alone there, every other output open"
                  if groups and not faults else f"{len(faults)} faults: {'; '.join(faults[:6])}")
    spares = {name for cells in groups.values() for suffix, name in cells.items() if suffix != "tie"}
    unlisted = sorted(used - set(uses), key=natural)
    idle = sorted(set(uses) - used, key=natural)
    strangers = sorted(set(uses) - spares, key=natural)
    problems = ([f"{len(unlisted)} used but not in the map: {listed(unlisted)}"] if unlisted else []) \
        + ([f"{len(idle)} in the map but still tied: {listed(idle)}"] if idle else []) \
        + ([f"{len(strangers)} in the map but not spare cells of the layout: {listed(strangers)}"]
           if strangers else [])
    result.report("spare use", not problems,
                  f"the {len(used)} used spare cells are exactly those of the map" if not problems
                  else "; ".join(problems))
    return used


def check_share(result, design, groups, classes):
    standard = 0
    for component in design["components"].values():
        kind = classes.get(component["master"])
        if kind is None:
            raise Unreadable(f"no LEF for {component['master']}")
        if component["status"] in ("PLACED", "FIXED") and not kind.startswith(PHYSICAL_CLASSES):
            standard += 1
    spares = sum(len([suffix for suffix in cells if suffix != "tie"]) for cells in groups.values())
    share = 100.0 * spares / standard if standard else 0.0
    low, high = SHARE_PCT
    result.report("spare share", low <= share <= high,
                  f"{spares} spare cells in {len(groups)} groups among {standard} placed standard cells "
                  f"(taps and fill aside), {share:.2f}% (window {low}% to {high}%)")


def check_chains(result, design, groups, chains, pins, used=()):
    flops = [name for cells in groups.values() for name in cells.values()
             if any(pin.upper() in ("CLK", "CK") for pin in pins.get(design["components"][name]["master"], {}))
             and name not in used]
    chained = sorted(name for cells in groups.values() for name in cells.values()
                     if name in chains and name not in used)
    result.report("spare flops off the chains", bool(flops) and not chained,
                  f"none of the {len(flops)} {'unused ' if used else ''}spare flops in the {len(chains)} "
                  "chained flops" if flops and not chained
                  else ("no spare flop found" if not flops else f"on a chain: {listed(chained)}"))


def kind(master):
    return re.sub(r"_ASAP7_.*$", "", master)


def report_use(design, groups, used):
    totals = {}
    for cells in groups.values():
        for suffix, name in cells.items():
            if suffix == "tie":
                continue
            count = totals.setdefault(kind(design["components"][name]["master"]), [0, 0])
            count[0] += name in used
            count[1] += 1
    spares = sum(total for _, total in totals.values())
    print(f"INFO spare cells used: {len(used)} of {spares}, {spares - len(used)} remaining; "
          + ", ".join(f"{name} {taken} used {total - taken} remaining"
                      for name, (taken, total) in sorted(totals.items())))


def write_list(path, design, groups, regions, uses=None):
    dbu = design["dbu"]
    rows = []
    for group, cells in sorted(groups.items(), key=lambda item: natural(item[0])):
        placed = sorted((design["components"][name]["location"] or (0, 0), design["components"][name]["master"])
                        for name in cells.values())
        x, y = placed[0][0]
        region = regions.get(group, ("unknown",))[0]
        rows.append(f"{group:<10} {region:<8} {x / dbu:9.3f} {y / dbu:9.3f}  {' '.join(master for _, master in placed)}")
    os.makedirs(os.path.dirname(path) or ".", exist_ok=True)
    with open(path, "w") as output:
        output.write(f"{'group':<10} {'region':<8} {'x_um':>9} {'y_um':>9}  cells\n")
        output.write("\n".join(rows) + "\n")
        if uses:
            output.write(f"\n{'used cell':<20} {'master':<22} function\n")
            for name in sorted(uses, key=natural):
                functions = uses[name]
                outputs = [pin for pin in ("Y", "QN", "Q") if pin in functions]
                function = functions[outputs[0]][1] if outputs else next(iter(functions.values()))[1]
                output.write(f"{name:<20} {design['components'][name]['master']:<22} {function}\n")


def main():
    parser = argparse.ArgumentParser(description="Hold the spare cell groups of a layout to the spare step's placement.")
    parser.add_argument("--def", dest="layout", required=True, help="placed or routed DEF")
    parser.add_argument("--reference", help="DEF of the spare step (6_spares.def beside the layout when not given)")
    parser.add_argument("--report", help="group list of the spare step (reports/spares.txt beside the reference)")
    parser.add_argument("--chains", help="scan chain table (scan_chains.tsv beside the layout)")
    parser.add_argument("--settings", default="flow/settings.tcl")
    parser.add_argument("--variant", default="flow/settings_20.tcl", help="settings that replace those of --settings")
    parser.add_argument("--list", help="hand-off list of the groups to write")
    parser.add_argument("--map", help="spare map of a metal-only change (instance, pin, net, function)")
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "asap7", "lef"))
    arguments = parser.parse_args()
    folder = os.path.dirname(arguments.layout)
    reference_path = arguments.reference or os.path.join(folder, "6_spares.def")
    report_path = arguments.report or os.path.join(os.path.dirname(reference_path), "reports", "spares.txt")
    chains_path = arguments.chains or os.path.join(folder, "scan_chains.tsv")

    result = Result()
    try:
        mix, tie, prefix = read_settings([arguments.settings] + ([arguments.variant] if arguments.variant else []))
        classes, pins = read_lef(arguments.lef_dir)
        design = read_def(arguments.layout)
        reference = read_def(reference_path)
        regions = read_groups_report(report_path)
        chains = read_chains(chains_path)
        uses = read_map(arguments.map, prefix) if arguments.map else {}

        groups = spare_groups(design, prefix)
        kept = spare_groups(reference, prefix)
        check_report(result, reference, kept, regions, report_path)
        check_mix(result, design, groups, mix, tie)
        check_reference(result, design, reference, prefix)
        used = check_nets(result, design, groups, pins, tie, uses)
        check_share(result, design, groups, classes)
        check_chains(result, design, groups, chains, pins, used if uses else ())
        if uses:
            report_use(design, groups, used)
        if arguments.list:
            write_list(arguments.list, design, groups, regions, uses)
            print(f"INFO hand-off list of {len(groups)} groups in {arguments.list}")
    except (Unreadable, KeyError, ValueError, IndexError) as error:
        print(f"FAIL unreadable: {error}")
        print(f"{result.passed} passed, {result.failed + 1} failed")
        return 2

    print(f"{result.passed} passed, {result.failed} failed")
    return 0 if result.failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
