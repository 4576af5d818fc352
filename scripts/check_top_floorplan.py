#!/usr/bin/env python3
"""Floorplan check of hsr_top."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SETTINGS = [
    "tech_lef", "cell_lefs", "max_routing_layer", "mesh_layers", "pin_layer_horizontal",
    "pin_layer_vertical", "channel_limit", "block_halo_x", "block_halo_y",
    "macro_cell", "partition_cell",
]
PIN_SIDES = [
    ("west", ("rec_*", "clk", "rst_n")),
    ("east", ("tag_*",)),
    ("north", ("s_axi_*", "aclk", "aresetn")),
    ("south", ("scan_*",)),
]
MIDDLE_BAND = 0.25
MESH_SPAN = 0.9
ORIENTATIONS = {"N": "R0", "FN": "MY", "S": "R180", "FS": "MX"}


def read_settings(paths):
    """Evaluate the flow's settings files in tclsh and return the named values."""
    script = "".join(f"source {{{path}}}\n" for path in paths)
    for name in SETTINGS:
        script += f'if {{[info exists {name}]}} {{ puts "{name}\\t[set {name}]" }}\n'
    environment = dict(os.environ)
    environment.setdefault("EVAL_VIEWS", "build/hsr_eval/views")
    environment.setdefault("MACRO_LIB", "build/views/fakeregfile_64x64.lib")
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as source:
        source.write(script)
        source.flush()
        result = subprocess.run(["tclsh", source.name], capture_output=True, text=True,
                                check=False, env=environment)
    if result.returncode != 0:
        raise RuntimeError(f"settings could not be read: {result.stderr.strip()}")
    values = {}
    for line in result.stdout.splitlines():
        name, _, value = line.partition("\t")
        values[name] = value
    missing = [name for name in SETTINGS if name not in values]
    if missing:
        raise RuntimeError(f"settings lack {', '.join(missing)}")
    return values


def read_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def layer_number(name):
    match = re.fullmatch(r"M(\d+)", name)
    if not match:
        raise ValueError(f"unknown layer {name}")
    return int(match.group(1))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else ""


class Def:
    """Die, components, pins and supply wires of a placed DEF."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())

        self.components = {}
        for match in re.finditer(r"-\s+(\S+)\s+(\S+)([^;]*);", section(text, "COMPONENTS")):
            name, master, rest = match.groups()
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
            if placed:
                x, y = int(placed.group(2)) / self.units, int(placed.group(3)) / self.units
                self.components[name] = (master, x, y, placed.group(4))
            else:
                self.components[name] = (master, None, None, None)

        self.pins = {}
        self.supply_pins = {}
        for match in re.finditer(r"-\s+(\S+)\s+\+\s+NET([^;]*);", section(text, "PINS")):
            name, rest = match.groups()
            layer = re.search(r"\+\s+LAYER\s+(\S+)", rest)
            placed = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", rest)
            if re.search(r"\+\s+USE\s+(POWER|GROUND)", rest):
                self.supply_pins[name] = layer.group(1) if layer else None
                continue
            self.pins[name.replace("\\", "")] = (
                layer.group(1) if layer else None,
                int(placed.group(2)) / self.units if placed else None,
                int(placed.group(3)) / self.units if placed else None,
            )

        # Straight supply wires: layer and both ends
        self.stripes = defaultdict(list)
        wire = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+\d+(?:\s+\+\s+SHAPE\s+\S+)?(?:\s+\+\s+MASK\s+\d+)?"
                          r"\s+\(\s*(-?\d+)\s+(-?\d+)\s*(?:-?\d+\s*)?\)\s+\(\s*(\S+)\s+(\S+)\s*(?:-?\d+\s*)?\)")
        for match in wire.finditer(section(text, "SPECIALNETS")):
            layer, x1, y1, x2, y2 = match.groups()
            x1, y1 = int(x1), int(y1)
            x2 = x1 if x2 == "*" else int(x2)
            y2 = y1 if y2 == "*" else int(y2)
            self.stripes[layer].append(tuple(value / self.units for value in (x1, y1, x2, y2)))

        self.net_layers = set(re.findall(r"(?:ROUTED|NEW)\s+(M\d+)", section(text, "NETS")))


class Report:
    def __init__(self):
        self.failures = 0

    def check(self, title, faults):
        if faults:
            self.failures += 1
            print(f"FAIL {title}")
            for fault in faults[:12]:
                print(f"     {fault}")
            if len(faults) > 12:
                print(f"     ... and {len(faults) - 12} more")
        else:
            print(f"ok   {title}")


def box(design, sizes, name):
    master, x, y, orient = design.components[name]
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_path", required=True, help="placed DEF of hsr_top")
    parser.add_argument("--lef", action="append", default=[], help="LEF of a block (partition, macro)")
    parser.add_argument("--settings", action="append", required=True, help="flow settings, in order")
    arguments = parser.parse_args()

    settings = read_settings(arguments.settings)
    lefs = [settings["tech_lef"], *settings["cell_lefs"].split(), *arguments.lef]
    for path in [arguments.def_path, *lefs]:
        if not os.path.isfile(path):
            print(f"check_top_floorplan: missing input {path}")
            print("FLOORPLAN CHECK FAIL")
            return 1
    print(f"check_top_floorplan: reading {arguments.def_path}")
    sizes = read_sizes(lefs)
    design = Def(arguments.def_path)
    report = Report()
    die_x0, die_y0, die_x1, die_y1 = design.die
    limit = float(settings["channel_limit"])
    halo_x, halo_y = float(settings["block_halo_x"]), float(settings["block_halo_y"])
    partition_cell, macro_cell = settings["partition_cell"], settings["macro_cell"]
    print(f"check_top_floorplan: die {die_x1 - die_x0:.3f} x {die_y1 - die_y0:.3f} um, "
          f"{len(design.components)} components, {len(design.pins)} pins")

    # Every component placed, sized and inside the die
    faults = []
    boxes = {}
    for name, (master, x, y, orient) in design.components.items():
        if x is None:
            faults.append(f"{name} is not placed")
        elif master not in sizes:
            faults.append(f"{name}: no LEF gives the size of {master}")
        else:
            boxes[name] = box(design, sizes, name)
            x0, y0, x1, y1 = boxes[name]
            if x0 < die_x0 - 1e-6 or y0 < die_y0 - 1e-6 or x1 > die_x1 + 1e-6 or y1 > die_y1 + 1e-6:
                faults.append(f"{name} ({master}) lies outside the die")
    report.check("every component placed and inside the die", faults)

    # Blocks by kind and index
    partitions = {}
    depth = defaultdict(list)
    tags = defaultdict(list)
    for name, (master, *_) in design.components.items():
        if name not in boxes:
            continue
        if master == partition_cell:
            match = re.fullmatch(r"u_eval_(\d+)", name)
            if match:
                partitions[int(match.group(1))] = name
        elif master == macro_cell:
            match = re.search(r"u_store_(\d+)\W+u_(depth|tag)_\d+", name)
            if match:
                (depth if match.group(2) == "depth" else tags)[int(match.group(1))].append(name)
    faults = []
    if sorted(partitions) != list(range(8)):
        faults.append(f"partitions found: {sorted(partitions)}, not u_eval_0 to u_eval_7")
    for index in range(8):
        if len(depth[index]) != 3 or len(tags[index]) != 2:
            faults.append(f"u_store_{index} has {len(depth[index])} depth and {len(tags[index])} tag macros, not 3 and 2")
    report.check("8 partitions, each with 3 depth and 2 tag macros", faults)
    if faults:
        print("FLOORPLAN CHECK FAIL")
        return 1

    # Partition columns, order and orientation
    faults = []
    middle_x = (die_x0 + die_x1) / 2
    for index, name in sorted(partitions.items()):
        west = index < 4
        orient = design.components[name][3]
        wanted = "R0" if west else "MY"
        if ORIENTATIONS.get(orient) != wanted:
            faults.append(f"{name} is {ORIENTATIONS.get(orient, orient)}, not {wanted}")
        x0, y0, x1, y1 = boxes[name]
        if west and x1 > middle_x or not west and x0 < middle_x:
            faults.append(f"{name} stands in the {'east' if west else 'west'} column")
        if index % 4:
            above = boxes[partitions[index - 1]]
            if y1 > above[1] + 1e-6:
                faults.append(f"{name} is not south of {partitions[index - 1]}")
        if not west:
            partner = boxes[partitions[index - 4]]
            if abs(partner[1] - y0) > 1e-6:
                faults.append(f"{name} and {partitions[index - 4]} do not share a slot")
    report.check("partitions: u_eval_0-3 west R0 and u_eval_4-7 east MY, north to south, paired by slot", faults)

    # Macro columns and orientation
    faults = []
    for index, name in sorted(partitions.items()):
        west = index < 4
        part = boxes[name]
        a_boxes = [boxes[macro] for macro in depth[index]]
        b_boxes = [boxes[macro] for macro in tags[index]]
        for kind, macros, wanted in (("depth", depth[index], "R0" if west else "MY"),
                                     ("tag", tags[index], "MY" if west else "R0")):
            for macro in macros:
                orient = ORIENTATIONS.get(design.components[macro][3], design.components[macro][3])
                if orient != wanted:
                    faults.append(f"{macro} ({kind}) is {orient}, not {wanted}")
                x0, y0, x1, y1 = boxes[macro]
                if y0 < part[1] - limit or y1 > part[3] + limit:
                    faults.append(f"{macro} lies outside the slot of {name}")
        if west:
            beside = all(b[0] >= part[2] for b in a_boxes) and min(b[0] for b in b_boxes) >= max(b[2] for b in a_boxes) - 1e-6
        else:
            beside = all(b[2] <= part[0] for b in a_boxes) and max(b[2] for b in b_boxes) <= min(b[0] for b in a_boxes) + 1e-6
        if not beside:
            faults.append(f"column A (depth) of {name} does not stand between the partition and column B (tags)")
    report.check("macros: depth in column A facing the partition, tags in column B facing the strip", faults)

    # Channels
    faults = []
    widths = []
    for index, name in sorted(partitions.items()):
        part = boxes[name]
        a_boxes = [boxes[macro] for macro in depth[index]]
        gap = min(b[0] for b in a_boxes) - part[2] if index < 4 else part[0] - max(b[2] for b in a_boxes)
        widths.append(gap)
        if gap > limit + 1e-6:
            faults.append(f"{name} to its depth macros: {gap:.3f} um")
        if index % 4:
            gap = boxes[partitions[index - 1]][1] - part[3]
            widths.append(gap)
            if gap > limit + 1e-6:
                faults.append(f"{partitions[index - 1]} to {name}: {gap:.3f} um")
    print(f"     channels from {min(widths):.3f} to {max(widths):.3f} um, limit {limit} um")
    report.check(f"channels between partitions and to the spine at most {limit} um", faults)

    # Overlaps and keep-outs
    faults = []
    blocks = [name for name in boxes if design.components[name][0] in (partition_cell, macro_cell)]
    for position, name in enumerate(blocks):
        for other in blocks[position + 1:]:
            if overlap(boxes[name], boxes[other]):
                faults.append(f"{name} overlaps {other}")
    halos = {name: (boxes[name][0] - halo_x, boxes[name][1] - halo_y, boxes[name][2] + halo_x, boxes[name][3] + halo_y)
             for name in blocks}
    cells = sorted((boxes[name], name) for name in boxes if name not in halos)
    for name, kept in halos.items():
        for cell_box, cell in cells:
            if cell_box[0] > kept[2]:
                break
            if overlap(cell_box, kept):
                faults.append(f"{cell} lies within the keep-out of {name}")
    rows = defaultdict(list)
    for cell_box, cell in cells:
        rows[round(cell_box[1], 3)].append((cell_box, cell))
    for row in rows.values():
        for (first, first_name), (second, second_name) in zip(row, row[1:]):
            if overlap(first, second):
                faults.append(f"{first_name} overlaps {second_name}")
    report.check(f"no overlaps, no cell within {halo_x} x {halo_y} um of a block", faults)

    # Pin sides and layers
    faults = []
    top_layer = layer_number(settings["max_routing_layer"])
    side_layers = {"west": settings["pin_layer_horizontal"], "east": settings["pin_layer_horizontal"],
                   "north": settings["pin_layer_vertical"], "south": settings["pin_layer_vertical"]}
    placed_sides = defaultdict(list)
    for name, (layer, x, y) in design.pins.items():
        if x is None:
            faults.append(f"{name} is not placed")
            continue
        if layer is None or layer_number(layer) > top_layer:
            faults.append(f"{name} is on {layer}, above {settings['max_routing_layer']}")
        if abs(x - die_x0) < 1.0:
            side = "west"
        elif abs(x - die_x1) < 1.0:
            side = "east"
        elif abs(y - die_y1) < 1.0:
            side = "north"
        elif abs(y - die_y0) < 1.0:
            side = "south"
        else:
            faults.append(f"{name} is not on the die edge")
            continue
        bare = re.sub(r"\[\d+\]$", "", name)
        wanted = next((edge for edge, patterns in PIN_SIDES
                       if any(re.fullmatch(pattern.replace("*", ".*"), bare) for pattern in patterns)), None)
        if wanted is None:
            faults.append(f"{name} belongs to no interface")
        elif side != wanted:
            faults.append(f"{name} is on the {side} edge, not the {wanted}")
        elif layer != side_layers[side]:
            faults.append(f"{name} is on {layer}, not {side_layers[side]}")
        placed_sides[side].append(y if side in ("west", "east") else x)
    middle_y = (die_y0 + die_y1) / 2
    band = MIDDLE_BAND * (die_y1 - die_y0)
    for side in ("west", "east"):
        outside = [y for y in placed_sides[side] if abs(y - middle_y) > band]
        if outside:
            faults.append(f"{len(outside)} {side} pins lie more than {band:.1f} um from mid-height")
    report.check("pins: records and clock west and tags east at mid-height, AXI north, scan south", faults)

    # Routing layers and the supply mesh
    faults = []
    if settings["max_routing_layer"] != "M7":
        faults.append(f"signals route up to {settings['max_routing_layer']}, not M7")
    mesh = settings["mesh_layers"].split()
    if mesh != ["M8", "M9"]:
        faults.append(f"the mesh is on {' '.join(mesh)}, not M8 and M9")
    above = sorted(layer for layer in design.net_layers if layer_number(layer) > top_layer)
    if above:
        faults.append(f"signal wires on {', '.join(above)}")
    for layer, along in (("M8", 0), ("M9", 1)):
        span = (die_x1 - die_x0) if along == 0 else (die_y1 - die_y0)
        long = [wire for wire in design.stripes.get(layer, [])
                if abs(wire[2 + along] - wire[along]) >= MESH_SPAN * span]
        if len(long) < 4:
            faults.append(f"{len(long)} {layer} stripes cross the die, at least 4 needed")
        else:
            print(f"     {len(long)} {layer} stripes cross the die")
    for layer in design.stripes:
        if layer_number(layer) > layer_number(mesh[-1]):
            faults.append(f"supply wires on {layer}")
    for name, layer in design.supply_pins.items():
        if layer != mesh[-1]:
            faults.append(f"supply pin {name} is on {layer}, not {mesh[-1]}")
    report.check("signals up to M7, supply mesh on M8 and M9 across the die", faults)

    if report.failures:
        print(f"FLOORPLAN CHECK FAIL ({report.failures} checks failed)")
        return 1
    print("FLOORPLAN CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
