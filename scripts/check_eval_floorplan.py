#!/usr/bin/env python3
"""Floorplan and scan check of hsr_eval."""

import argparse
import os
import re
import subprocess
import sys
import tempfile
from collections import defaultdict

SETTINGS = [
    "core_utilization", "aspect_ratio", "pin_edge", "pin_layer", "min_routing_layer",
    "max_routing_layer", "supply_pin_layer", "scan_chain_limit",
    "scan_flop_pattern", "platform_dir", "tech_lef", "cell_lefs",
]
UTILIZATION_TOLERANCE = 3.0
ASPECT_TOLERANCE = 0.15
BUFFER_PATTERN = re.compile(r"^(BUF|HB)\w*_ASAP7")


def read_settings(paths):
    """Evaluate the flow's settings files in tclsh and return the named values."""
    script = "".join(f"source {{{path}}}\n" for path in paths)
    for name in SETTINGS:
        script += f'if {{[info exists {name}]}} {{ puts "{name}\\t[set {name}]" }}\n'
    with tempfile.NamedTemporaryFile("w", suffix=".tcl") as source:
        source.write(script)
        source.flush()
        result = subprocess.run(["tclsh", source.name], capture_output=True, text=True, check=False)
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


def read_cell_sizes(lef_paths):
    sizes = {}
    for path in lef_paths:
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


class Def:
    """The parts of a DEF that the check needs."""

    def __init__(self, path):
        with open(path) as stream:
            text = stream.read()
        self.path = path
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.units for value in die.groups())
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in match.groups())
            self.rows.append((x, y, count_x, count_y, step_x, step_y))
        self.components = {}
        self.pins = {}
        self.special_layers = defaultdict(set)
        self.nets = {}
        self.net_layers = set()
        self._read_components(self._section(text, "COMPONENTS"))
        self._read_pins(self._section(text, "PINS"))
        self._read_special(self._section(text, "SPECIALNETS"))
        self._read_nets(self._section(text, "NETS"))

    @staticmethod
    def _section(text, name):
        match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.M | re.S)
        return match.group(1) if match else ""

    @staticmethod
    def _statements(section):
        return [statement.strip() for statement in re.split(r";\s*\n", section) if statement.strip().startswith("-")]

    def _read_components(self, section):
        for statement in self._statements(section):
            words = statement.split()
            name, master = words[1], words[2]
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            location = None
            if place:
                location = (int(place.group(2)) / self.units, int(place.group(3)) / self.units, place.group(4))
            self.components[name] = (master, location)

    def _read_pins(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            use = re.search(r"\+ USE (\S+)", statement)
            shapes = []
            for match in re.finditer(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
                shapes.append((match.group(1), *(int(value) for value in match.groups()[1:])))
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
            origin = (int(place.group(2)), int(place.group(3))) if place else None
            boxes = []
            if origin:
                for layer, x0, y0, x1, y1 in shapes:
                    boxes.append((layer, (origin[0] + x0) / self.units, (origin[1] + y0) / self.units,
                                  (origin[0] + x1) / self.units, (origin[1] + y1) / self.units))
            self.pins[name] = (use.group(1) if use else "SIGNAL", boxes)

    def _read_special(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            for match in re.finditer(r"(?:ROUTED|NEW) (\S+) \d+", statement):
                self.special_layers[name].add(match.group(1))

    def _read_nets(self, section):
        for statement in self._statements(section):
            name = statement.split()[1]
            body = statement.split("+")[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", body)
            for match in re.finditer(r"(?:ROUTED|NEW) (M\d+)", statement):
                self.net_layers.add(match.group(1))

    def core(self):
        x0 = min(row[0] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        x1 = max(row[0] + row[2] * row[4] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + self.row_height()
        return x0 / self.units, y0 / self.units, x1 / self.units, y1 / self.units


    def row_height(self):
        heights = sorted({row[1] for row in self.rows})
        if len(heights) < 2:
            raise RuntimeError(f"{self.path}: fewer than two rows")
        return heights[1] - heights[0]


class Check:
    def __init__(self):
        self.failures = 0

    def result(self, passed, text):
        print(f"  {'pass' if passed else 'FAIL'}  {text}")
        if not passed:
            self.failures += 1


def check_outline(check, design, sizes, settings, label):
    x0, y0, x1, y1 = design.core()
    core_area = (x1 - x0) * (y1 - y0)
    cell_area = 0.0
    for name, (master, _) in design.components.items():
        if master not in sizes:
            raise RuntimeError(f"{design.path}: no size for {master} of {name}")
        width, height = sizes[master]
        cell_area += width * height
    utilization = 100.0 * cell_area / core_area
    target = 100.0 * float(settings["core_utilization"])
    print(f"{label}: core {x1 - x0:.3f} x {y1 - y0:.3f} um, cells and taps {cell_area:.1f} um2")
    check.result(abs(utilization - target) <= UTILIZATION_TOLERANCE,
                 f"utilization {utilization:.1f}% against {target:.0f}% +/- {UTILIZATION_TOLERANCE:.0f}")
    die_width = design.die[2] - design.die[0]
    die_height = design.die[3] - design.die[1]
    aspect = die_height / die_width
    wanted = float(settings["aspect_ratio"])
    check.result(abs(aspect - wanted) <= ASPECT_TOLERANCE * wanted,
                 f"outline {die_width:.3f} x {die_height:.3f} um, height over width {aspect:.2f} against {wanted:.1f}")


def check_pins(check, design, settings):
    edge = settings["pin_edge"]
    layer = settings["pin_layer"]
    die_x1 = design.die[2]
    check.result(edge == "east", f"pin edge setting is {edge}")
    wrong_edge, wrong_layer, unplaced = [], [], []
    signal_pins = 0
    for name, (use, boxes) in design.pins.items():
        if use in ("POWER", "GROUND"):
            continue
        signal_pins += 1
        if not boxes:
            unplaced.append(name)
            continue
        for box_layer, _, _, box_x1, _ in boxes:
            if abs(box_x1 - die_x1) > 1e-3:
                wrong_edge.append(name)
            if box_layer != layer:
                wrong_layer.append(name)
    check.result(not unplaced, f"{signal_pins} signal pins placed" + (f", not {unplaced[:5]}" if unplaced else ""))
    check.result(not wrong_edge, "every signal pin on the east edge" + (f", not {wrong_edge[:5]}" if wrong_edge else ""))
    check.result(not wrong_layer, f"every signal pin on {layer}" + (f", not {wrong_layer[:5]}" if wrong_layer else ""))
    check.result(layer == "M4", f"pin layer setting is {layer}")


def check_layers(check, design, settings):
    top = layer_number(settings["max_routing_layer"])
    check.result(settings["max_routing_layer"] == "M5" and layer_number(settings["min_routing_layer"]) >= 1,
                 f"routing layers {settings['min_routing_layer']} to {settings['max_routing_layer']} within M1 to M5")
    used = set(design.net_layers)
    for _, boxes in design.pins.values():
        used.update(box[0] for box in boxes)
    for layers in design.special_layers.values():
        used.update(layers)
    above = sorted(layer for layer in used if layer.startswith("M") and layer_number(layer) > top)
    check.result(not above, "no pin, wire or strap above M5" + (f", found {above}" if above else ""))
    supply = settings["supply_pin_layer"]
    check.result(supply == "M5", f"supply pin layer setting is {supply}")
    for net in ("VDD", "VSS"):
        layers = design.special_layers.get(net, set())
        check.result(supply in layers, f"{net} straps on {supply} (layers {', '.join(sorted(layers)) or 'none'})")
        pin_layers = {box[0] for name, (use, boxes) in design.pins.items() if name == net for box in boxes}
        check.result(pin_layers == {supply}, f"{net} pins on {', '.join(sorted(pin_layers)) or 'nothing'}")


def check_core(check, design, sizes):
    x0, y0, x1, y1 = design.core()
    outside, unplaced = [], []
    for name, (master, location) in design.components.items():
        if location is None:
            unplaced.append(name)
            continue
        width, height = sizes[master]
        if location[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        x, y = location[0], location[1]
        if x < x0 - 1e-6 or y < y0 - 1e-6 or x + width > x1 + 1e-6 or y + height > y1 + 1e-6:
            outside.append(name)
    check.result(not unplaced, f"{len(design.components)} cells placed" + (f", not {unplaced[:5]}" if unplaced else ""))
    check.result(not outside, "no cell outside the core" + (f", found {outside[:5]}" if outside else ""))


def check_scan(check, design, settings):
    flop_pattern = re.compile(settings["scan_flop_pattern"])
    chains = len([name for name in design.pins if re.fullmatch(r"scan_in\\?\[\d+\\?\]", name)])
    outputs = len([name for name in design.pins if re.fullmatch(r"scan_out\\?\[\d+\\?\]", name)])
    check.result(chains > 0 and chains == outputs, f"{chains} scan_in and {outputs} scan_out ports")
    limit = int(settings["scan_chain_limit"])
    flops = {name for name, (master, _) in design.components.items() if flop_pattern.search(master)}
    plain = sorted(name for name, (master, _) in design.components.items()
                   if re.match(r"(DFF|DHL|DLL)", master))
    check.result(not plain, f"{len(flops)} scan flops, no plain flop or latch" + (f", found {plain[:5]}" if plain else ""))

    # Loads of each net and the net on each output pin
    loads = defaultdict(list)
    driven = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            loads[net].append((inst, pin))
            if inst != "PIN" and pin in ("QN", "Q", "Y"):
                driven[(inst, pin)] = net
    port_net = {}
    for net, terminals in design.nets.items():
        for inst, pin in terminals:
            if inst == "PIN":
                port_net[pin] = net

    def follow(net, seen):
        """Scan inputs and ports reached from a net through buffers."""
        found = []
        for inst, pin in loads[net]:
            if inst == "PIN":
                found.append(("PIN", pin))
            elif inst in flops and pin == "SI":
                found.append((inst, pin))
            elif pin == "A" and BUFFER_PATTERN.match(design.components.get(inst, ("", None))[0]):
                output = driven.get((inst, "Y"))
                if output and output not in seen:
                    seen.add(output)
                    found.extend(follow(output, seen))
        return found

    chained = set()
    lengths = []
    for chain in range(chains):
        start = port_net.get(f"scan_in\\[{chain}\\]") or port_net.get(f"scan_in[{chain}]")
        if start is None:
            check.result(False, f"chain {chain} has no scan_in net")
            continue
        net, length, end, fault = start, 0, None, None
        while True:
            reached = [item for item in follow(net, {net}) if item[0] != "PIN" or item[1].startswith("scan_out")]
            flops_reached = [item for item in reached if item[0] != "PIN"]
            ports_reached = [item for item in reached if item[0] == "PIN"]
            if len(flops_reached) + len(ports_reached) != 1:
                fault = f"branches to {len(flops_reached)} flops and {len(ports_reached)} ports after {length} flops"
                break
            if ports_reached:
                end = ports_reached[0][1].replace("\\", "")
                break
            flop = flops_reached[0][0]
            if flop in chained:
                fault = f"meets {flop} twice"
                break
            chained.add(flop)
            length += 1
            net = driven.get((flop, "QN"))
            if net is None:
                fault = f"stops at {flop}, whose QN drives nothing"
                break
        lengths.append(length)
        if fault:
            check.result(False, f"chain {chain} {fault}")
        else:
            check.result(end == f"scan_out[{chain}]" and length <= limit,
                         f"chain {chain}: {length} flops from scan_in[{chain}] to {end}, limit {limit}")
    missing = sorted(flops - chained)
    check.result(not missing, f"every scan flop in a chain ({len(chained)} of {len(flops)})"
                 + (f", not {missing[:5]}" if missing else ""))
    if lengths:
        print(f"scan: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flops")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--placed", required=True, help="DEF of the placed partition")
    parser.add_argument("--floorplan", help="DEF of the floorplan with its scan flops, before placement")
    parser.add_argument("--settings", action="append", required=True, help="flow settings file (Tcl)")
    args = parser.parse_args()

    check = Check()
    try:
        settings = read_settings(args.settings)
        lefs = [settings["tech_lef"]] + settings["cell_lefs"].split()
        for lef in lefs:
            if not os.path.isfile(lef):
                raise RuntimeError(f"missing LEF {lef}")
        sizes = read_cell_sizes(lefs)
        print(f"check: reading {args.placed}")
        placed = Def(args.placed)
        floorplan = Def(args.floorplan) if args.floorplan else placed
        if args.floorplan:
            print(f"check: reading {args.floorplan}")

        print("outline and utilization at the floorplan")
        check_outline(check, floorplan, sizes, settings, "floorplan")
        print("pins")
        check_pins(check, placed, settings)
        print("layers and supply")
        check_layers(check, placed, settings)
        print("placement")
        check_core(check, placed, sizes)
        print("scan chains")
        check_scan(check, placed, settings)
    except (OSError, RuntimeError, ValueError, AttributeError) as error:
        print(f"check: cannot run: {error}")
        print("CHECK FAIL")
        return 1

    if check.failures:
        print(f"CHECK FAIL: {check.failures} checks failed")
        return 1
    print("CHECK PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
