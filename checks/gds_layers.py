#!/usr/bin/env python3
# ============================================================================
# gds_layers.py
# Layers on which two layouts of one die differ
# ============================================================================

import argparse
import os
import re
import sys
from collections import Counter

import klayout.db as db

PURPOSES = {"drawing": "", "pin": ".PIN", "label": ".LABEL", "net": ".NET", "blockage": ".BLOCKAGE"}
MARKERS = ("BOUNDARY", "DIEAREA", "COMP", "TEXT", "Die_Area")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Layer names
# ----------------------------------------------------------------------------

def read_layer_names(platform):
    # The stream map of the technology wrote the routing, so its names come
    # first. The display properties name the layers of the cell library.
    technology_path = os.path.join(platform, "KLayout", "asap7.lyt")
    properties_path = os.path.join(platform, "KLayout", "asap7.lyp")
    names = {}
    try:
        technology = open(technology_path).read()
        properties = open(properties_path).read()
    except OSError as error:
        raise Unreadable(f"layer map: {error}")

    for text in re.findall(r"<layer-map>layer_map\((.*?)\)</layer-map>", technology):
        for name, layer, datatype in re.findall(r"'([^':]+?)\s*:\s*(\d+)/(\d+)'", text):
            names.setdefault((int(layer), int(datatype)), name)
    if not names:
        raise Unreadable(f"layer map: no layer_map entries in {technology_path}")

    entries = re.findall(r"<name>\s*(\d+)\s*/\s*(\d+)\s+([^<]+?)\s*</name>", properties)
    if not entries:
        raise Unreadable(f"layer map: no named layers in {properties_path}")
    for layer, datatype, text in entries:
        words = text.split()
        if len(words) > 1 and words[-1].lower() in PURPOSES:
            name = "_".join(words[:-1]) + PURPOSES[words[-1].lower()]
        else:
            name = "_".join(words)
        names.setdefault((int(layer), int(datatype)), name)
    return names


def layer_class(name):
    base = name.split(".")[0]
    if base == "M1":
        return "M1"
    if re.fullmatch(r"M([2-9]|\d\d)|V([1-9]|\d\d)", base):
        return "routing"
    if base in MARKERS:
        return "marker"
    return "base"


# ----------------------------------------------------------------------------
# Layouts
# ----------------------------------------------------------------------------

def shape_key(shape, transformation=None):
    if shape.is_text():
        text = shape.text
        return "text " + str(text.transformed(transformation) if transformation else text)
    if transformation is None:
        return shape.to_s()
    return "polygon " + str(shape.polygon.transformed(transformation))


class Design:
    def __init__(self, path):
        self.path = path
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"{path}: {error}")
        tops = self.layout.top_cells()
        if len(tops) != 1:
            raise Unreadable(f"{path}: {len(tops)} top cells")
        self.top = tops[0]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index

    def top_shapes(self, layer):
        index = self.layers.get(layer)
        if index is None:
            return Counter()
        return Counter(shape_key(shape) for shape in self.top.shapes(index).each())

    def references(self):
        layout = self.layout
        placed = Counter()
        for instance in self.top.each_inst():
            array = (str(instance.a), str(instance.b), instance.na, instance.nb) if instance.is_regular_array() else ()
            placed[(layout.cell(instance.cell_index).name, str(instance.cplx_trans), array)] += 1
        return placed

    def cell_contents(self):
        # Flat shapes of every referenced cell, by layer
        contents = {}
        for cell in self.layout.each_cell():
            if cell.cell_index() == self.top.cell_index():
                continue
            layers = {}
            for layer, index in self.layers.items():
                shapes = Counter()
                iterator = self.layout.begin_shapes(cell, index)
                while not iterator.at_end():
                    shapes[shape_key(iterator.shape(), iterator.trans())] += 1
                    iterator.next()
                if shapes:
                    layers[layer] = shapes
            contents[cell.name] = layers
        return contents


def difference(first, second):
    return sum(((first - second) + (second - first)).values())


# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------

def compare(reference, candidate):
    layers = sorted(set(reference.layers) | set(candidate.layers))
    shapes = {layer: difference(reference.top_shapes(layer), candidate.top_shapes(layer)) for layer in layers}

    old_cells = reference.cell_contents()
    new_cells = candidate.cell_contents()
    old_placed = reference.references()
    new_placed = candidate.references()
    changed_references = (old_placed - new_placed) + (new_placed - old_placed)

    references = Counter()
    for (cell, _, _), count in changed_references.items():
        for layer in set(old_cells.get(cell, {})) | set(new_cells.get(cell, {})):
            references[layer] += count

    # A cell of one name drawn otherwise in the two files changes every
    # reference to it that both files hold.
    redrawn = {}
    for cell in set(old_cells) & set(new_cells):
        for layer in set(old_cells[cell]) | set(new_cells[cell]):
            if old_cells[cell].get(layer, Counter()) != new_cells[cell].get(layer, Counter()):
                redrawn.setdefault(cell, set()).add(layer)
    if redrawn:
        for (cell, _, _), count in (old_placed & new_placed).items():
            for layer in redrawn.get(cell, ()):
                references[layer] += count
    return layers, shapes, references, sum(changed_references.values()), sorted(redrawn)


def report(layers, names, shapes, references, allowed):
    print(f"{'layer':<8} {'name':<14} {'class':<8} {'state':<9} {'shapes':>8} {'cells':>8}")
    for layer in layers:
        name = names[layer]
        differs = shapes[layer] or references[layer]
        state = "same" if not differs else ("allowed" if name in allowed else "DIFFERS")
        print(f"{layer[0]:>3}/{layer[1]:<4} {name:<14} {layer_class(name):<8} {state:<9} "
              f"{shapes[layer]:>8} {references[layer]:>8}")


def allowed_names(items, names):
    allowed = set()
    for item in items:
        for word in item.replace(",", " ").split():
            matches = {name for name in names.values() if name == word or name.split(".")[0] == word}
            if not matches:
                raise Unreadable(f"--allow names {word}, which is not in the layer map")
            allowed |= matches
    return allowed


def main():
    parser = argparse.ArgumentParser(description="Compare two GDS files of one design layer by layer.")
    parser.add_argument("reference", help="GDS of the earlier release")
    parser.add_argument("candidate", help="GDS of the later release")
    parser.add_argument("--allow", default="",
                        help="layers that may differ, by space or comma (M2 allows M2 and its pin, label and "
                             "blockage layers)")
    parser.add_argument("--platform", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                           "platforms", "asap7"))
    arguments = parser.parse_args()

    try:
        names = read_layer_names(arguments.platform)
        allowed = allowed_names([arguments.allow], names)
        reference = Design(arguments.reference)
        candidate = Design(arguments.candidate)
        layers, shapes, references, changed, redrawn = compare(reference, candidate)
    except (Unreadable, OSError, RuntimeError) as error:
        print(f"FAIL unreadable: {error}")
        return 1

    unnamed = [layer for layer in layers if layer not in names]
    if unnamed:
        print(f"FAIL layer names: {', '.join(f'{layer}/{datatype}' for layer, datatype in unnamed)} "
              f"not in the layer map of {arguments.platform}")
        return 1

    print(f"INFO {arguments.reference} against {arguments.candidate}: {len(layers)} layers, "
          f"{changed} cell references added, removed or moved"
          + (f", cells drawn otherwise: {', '.join(redrawn[:4])}" if redrawn else ""))
    report(layers, names, shapes, references, allowed)

    failed = 0
    groups = {}
    for layer in layers:
        if shapes[layer] or references[layer]:
            groups.setdefault(layer_class(names[layer]), []).append(layer)

    def names_of(members):
        return ", ".join(f"{names[layer]} {layer[0]}/{layer[1]}" for layer in members)

    for kind, title in (("base", "base layers"), ("marker", "marker layers"), ("routing", "routing layers")):
        members = groups.get(kind, [])
        refused = [layer for layer in members if names[layer] not in allowed]
        if refused:
            failed += 1
            print(f"FAIL {title}: {names_of(refused)} differ, outside the allowed list")
        elif members:
            print(f"PASS {title}: {names_of(members)} differ, all allowed")
        else:
            print(f"PASS {title}: the same in both")

    # The M1 mask is costed apart in a metal-only change
    members = groups.get("M1", [])
    count = sum(shapes[layer] + references[layer] for layer in members)
    refused = [layer for layer in members if names[layer] not in allowed]
    if refused:
        failed += 1
        print(f"FAIL M1: {names_of(refused)} differ in {count} shapes and cell references, "
              "outside the allowed list")
    elif members:
        print(f"PASS M1: {names_of(members)} differ in {count} shapes and cell references, allowed")
    else:
        print("PASS M1: the same in both")

    print(f"{4 - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
