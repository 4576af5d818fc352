#!/usr/bin/env python3
# Scan chain trace and shift simulation

import argparse
import os
import random
import re
import shutil
import subprocess
import sys
import time
from collections import Counter
from pathlib import Path

from check_gating import (CLOCK_GATE, FLOP, LATCH, PHYSICAL, REPEATER, CannotRun, cell_lefs, driver_of,
                          netlist_of, read_netlist, read_pin_directions, say)

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-scan"
FAILED = 1
CANNOT_RUN = 2

SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_(R|L|SL)$")
STANDARD_CELL = re.compile(r"^\w+_ASAP7_75t_(R|L|SL)$")
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

# Clock gate model; the enable latch is transparent while CLK is low
ICG_MODEL = """module {name} (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def output_pin(pins):
    return "QN" if "QN" in pins else "Q"


# Trace every chain from its scan_in bit through SI and QN to a scan_out bit
def scan_sinks(netlist, directions, net, scan_out, block=None, scan_in=None):
    """Scan inputs and scan_out bits reached from a net through buffers and inverters."""
    sinks = []
    stack = [(net, 0, [])]
    seen = set()
    while stack:
        net, inversions, repeaters = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith(f"{scan_out}[") and netlist.ports.get(net) == "output":
            sinks.append(("port", net, inversions, repeaters))
        for index, pin in netlist.connections.get(net, []):
            instance, cell, pins = netlist.instances[index]
            if directions.get(cell, {}).get(pin) != "input":
                continue
            if SCAN_FLOP.match(cell) and pin == "SI":
                sinks.append(("flop", index, inversions, repeaters))
            elif cell == block and pin.startswith(f"{scan_in}["):
                sinks.append(("block", (index, int(pin[len(scan_in) + 1:-1])), inversions, repeaters))
            elif REPEATER.match(cell) and pin == "A" and pins.get("Y"):
                flip = 1 if cell.startswith(("INV", "CKINV")) else 0
                stack.append((pins["Y"], inversions + flip, repeaters + [instance]))
    return sinks


def trace_chains(netlist, directions, scan_in, scan_out, chains):
    results = []
    chained = set()
    problems = []
    for chain in range(chains):
        start = netlist.canonical(f"{scan_in}[{chain}]")
        net = start
        flops = []
        inversions = 0
        end = None
        while True:
            sinks = scan_sinks(netlist, directions, net, scan_out)
            if len(sinks) != 1:
                where = netlist.instances[flops[-1]][0] if flops else f"{scan_in}[{chain}]"
                if not sinks:
                    problems.append(f"chain {chain} is cut after {where}")
                else:
                    problems.append(f"chain {chain} forks after {where} into {len(sinks)} scan inputs")
                break
            kind, target, more, _ = sinks[0]
            inversions += more
            if kind == "port":
                end = target
                break
            if target in chained:
                problems.append(f"chain {chain} reaches {netlist.instances[target][0]} a second time")
                break
            chained.add(target)
            flops.append(target)
            inversions += 1
            instance, cell, pins = netlist.instances[target]
            net = pins.get(output_pin(pins))
            if net is None:
                problems.append(f"chain {chain} stops at {instance}, whose output is open")
                break
        if end is not None and end != f"{scan_out}[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        results.append({"chain": chain, "flops": flops, "inversions": inversions, "end": end,
                        "complete": end is not None and end == f"{scan_out}[{chain}]"})
    return results, chained, problems


# Cell models from the TT Liberty of each flavour in use, clock gates by hand
def write_cell_models(used, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    flavours = sorted({m.group(1) for m in (re.match(r"^\w+_ASAP7_75t_(R|L|SL)$", c) for c in used) if m})
    commands = []
    for flavour in flavours:
        for group, date, suffix in LIBERTY_GROUPS:
            lib = lib_dir / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}.lib{suffix}"
            if not lib.is_file():
                raise CannotRun(f"missing Liberty {lib}")
            commands.append(f"read_liberty -ignore_miss_func {lib}")
    library = work / "liberty_cells.v"
    commands.append(f"write_verilog -noattr {library}")
    script = work / "cells.ys"
    script.write_text("\n".join(commands) + "\n")
    result = subprocess.run(["yosys", "-q", "-s", str(script)], capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not library.is_file():
        print(result.stdout + result.stderr)
        raise CannotRun("yosys could not build cell models from the Liberty files")
    modelled = set(re.findall(r"^module\s+(\S+?)\s*\(", library.read_text(), re.M))

    extra = []
    for cell, number in sorted(used.items()):
        if cell in modelled:
            continue
        if CLOCK_GATE.match(cell):
            extra.append(ICG_MODEL.format(name=cell))
        elif PHYSICAL.match(cell):
            extra.append(f"module {cell} ();\nendmodule\n")
        else:
            raise CannotRun(f"no simulation model for {cell} ({number} instances)")
    own = work / "own_cells.v"
    own.write_text("\n".join(extra))
    say(NAME, f"cell models: {len(modelled)} from Liberty ({', '.join(FLAVOURS[f] for f in flavours)} TT), "
              f"{len(extra)} written here")
    return [library, own]


def port_width(netlist, port):
    return sum(1 for name in netlist.ports if name.startswith(f"{port}["))


def write_harness(netlist, work, args, chains, cycles, stimulus, response, clocks=()):
    connections = []
    for name in sorted({re.sub(r"\[\d+\]$", "", p) for p in netlist.ports}):
        direction = netlist.ports.get(name) or netlist.ports.get(f"{name}[0]")
        width = port_width(netlist, name)
        if name == args.clock or name in clocks:
            connections.append(f"    .{name}(clk)")
        elif name == args.scan_enable:
            connections.append(f"    .{name}(1'b1)")
        elif name == args.scan_in:
            connections.append(f"    .{name}(scan_in)")
        elif name == args.scan_out:
            connections.append(f"    .{name}(scan_out)")
        elif direction == "input":
            connections.append(f"    .{name}({max(width, 1)}'d0)")
        else:
            connections.append(f"    .{name}()")
    harness = work / "scan_harness.v"
    harness.write_text(f"""// Scan shift harness of {netlist.module}

`timescale 1ns / 1ps

module scan_harness;
  reg clk;
  reg [{chains - 1}:0] scan_in;
  wire [{chains - 1}:0] scan_out;
  reg [{chains - 1}:0] pattern [0:{cycles - 1}];
  integer cycle;
  integer log;

  {netlist.module} dut (
{(","+chr(10)).join(connections)}
  );

  // Shift at 100 MHz, sampling scan_out before each rising edge
  initial begin
    $readmemb("{stimulus}", pattern);
    log = $fopen("{response}", "w");
    clk = 1'b0;
    scan_in = {{{chains}{{1'b0}}}};
    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin
      #5;
      $fdisplay(log, "%b", scan_out);
      scan_in = pattern[cycle];
      #5;
      clk = 1'b1;
      #5;
      clk = 1'b0;
    end
    $fclose(log);
    $display("scan harness: shifted %0d cycles", {cycles});
    $finish;
  end
endmodule
""")
    return harness


def measured_delay(inputs, outputs):
    """Every (delay, inversion) under which the output repeats the input exactly."""
    cycles = len(inputs)
    matches = []
    for delay in range(1, cycles - 31):
        for inversion in (0, 1):
            if all(outputs[t] == str(int(inputs[t - delay]) ^ inversion) for t in range(delay, cycles)):
                matches.append((delay, inversion))
    return matches


# Shift a pattern through every chain and compare it with the chain's length
def shift_chains(netlist, verilogs, label, models, traced, args, work, clocks=()):
    chains = len(traced)
    longest = max(len(e["flops"]) for e in traced)
    cycles = longest + 96
    generator = random.Random(args.seed)
    inputs = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
    stimulus = work / "scan_in.txt"
    response = work / "scan_out.txt"
    stimulus.write_text("".join("".join(str(inputs[c][t]) for c in reversed(range(chains))) + "\n"
                                for t in range(cycles)))
    harness = write_harness(netlist, work, args, chains, cycles, stimulus, response, clocks)

    # Compile and shift
    image = work / "scan.vvp"
    say(NAME, f"compiling {label} with Icarus")
    result = subprocess.run(["iverilog", "-g2005", "-o", str(image), "-s", "scan_harness", str(harness)]
                            + [str(v) for v in verilogs] + [str(m) for m in models],
                            capture_output=True, text=True, timeout=args.timeout)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        print((result.stdout + result.stderr)[-3000:])
        raise CannotRun("Icarus could not compile the netlist")
    say(NAME, f"shifting {cycles} cycles with scan_en high"
              + (f", {' and '.join(sorted(clocks))} on one waveform" if len(clocks) > 1 else ""))
    result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
    (work / "run.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or "scan harness: shifted" not in result.stdout:
        print((result.stdout + result.stderr)[-3000:])
        raise CannotRun("the shift simulation did not complete")
    lines = response.read_text().split()
    if len(lines) != cycles or any(len(line) != chains for line in lines):
        raise CannotRun(f"{response} holds {len(lines)} samples, not {cycles} of {chains} bits")

    # Compare each scan_out with its scan_in, delayed by the chain length
    failures = []
    shifted = 0
    for entry in traced:
        chain = entry["chain"]
        outputs = [line[chains - 1 - chain] for line in lines]
        expected = (len(entry["flops"]), entry["inversions"] % 2)
        matches = measured_delay(inputs[chain], outputs)
        if matches == [expected]:
            shifted += 1
            continue
        if not matches:
            failures.append(f"chain {chain}: scan_out does not repeat scan_in at any delay")
        else:
            found = ", ".join(f"{d} cycles{' inverted' if i else ''}" for d, i in matches)
            failures.append(f"chain {chain}: scan_out repeats scan_in after {found}, expected "
                            f"{expected[0]} cycles{' inverted' if expected[1] else ''}")
    say(NAME, f"shift simulation: {shifted} of {chains} chains repeat their pattern after exactly their length")
    return failures


def check_partition(args, work):
    # Read the netlist
    directions = read_pin_directions(cell_lefs())
    verilog = netlist_of(args.design, work, NAME)
    say(NAME, f"reading {verilog}")
    netlist = read_netlist(verilog)
    chains = port_width(netlist, args.scan_in)
    if chains == 0 or chains != port_width(netlist, args.scan_out):
        raise CannotRun(f"{netlist.module} has no matching {args.scan_in} and {args.scan_out} buses")
    if netlist.ports.get(args.clock) != "input" or netlist.ports.get(args.scan_enable) != "input":
        raise CannotRun(f"{netlist.module} has no input {args.clock} or {args.scan_enable}")

    # Trace the chains
    traced, chained, problems = trace_chains(netlist, directions, args.scan_in, args.scan_out, chains)
    flops = [i for i, (_, cell, _) in enumerate(netlist.instances) if FLOP.match(cell) or LATCH.match(cell)]
    loose = [netlist.instances[i][0] for i in flops if i not in chained]
    say(NAME, f"{netlist.module}: {len(flops)} flops, {chains} chains")
    for entry in traced:
        length = len(entry["flops"])
        state = "complete" if entry["complete"] else "broken"
        say(NAME, f"chain {entry['chain']:3d}: {length:4d} flops, {entry['inversions']} inversions, {state}")
        if length > args.limit:
            problems.append(f"chain {entry['chain']} holds {length} flops, over the limit of {args.limit}")
    if loose:
        problems.append(f"{len(loose)} flops are in no chain, for example {', '.join(loose[:5])}")
    longest = max(len(e["flops"]) for e in traced)
    say(NAME, f"longest chain {longest} flops (limit {args.limit}), {len(chained)} flops chained")
    for problem in problems:
        say(NAME, problem)

    # Build the models and shift
    models = write_cell_models(netlist.count_cells(), work)
    return problems, shift_chains(netlist, [verilog], verilog.name, models, traced, args, work)


# Find the clock port behind a clock pin, through repeaters and clock gates
def clock_root(netlist, directions, net, cache):
    path = []
    root = None
    while net is not None:
        if net in cache:
            root = cache[net]
            break
        if net in path:
            root = (None, "a loop")
            break
        path.append(net)
        driver = driver_of(netlist, directions, net)
        if driver == "port":
            root = (net, None)
            break
        if driver is None:
            root = (None, f"undriven net {net}")
            break
        index, pin = driver
        instance, cell, pins = netlist.instances[index]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            net = pins.get("CLK")
        elif REPEATER.match(cell):
            net = pins.get("A")
        else:
            root = (None, f"{cell} {instance}")
            break
    if root is None:
        root = (None, "an open input")
    for step in path:
        cache[step] = root
    return root


# Tell whether a flop is the first stage of a synchronizer
# Stages are found by instance name, and the first stage is the one whose data
# comes from no other stage. The RTL has no synchronizer module to look for.
def first_stage(netlist, directions, index, pattern):
    instance, cell, pins = netlist.instances[index]
    if not pattern.search(instance):
        return False
    net = pins.get("D")
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = driver_of(netlist, directions, net)
        if not isinstance(driver, tuple):
            return True
        source, source_cell, source_pins = netlist.instances[driver[0]]
        if REPEATER.match(source_cell):
            net = source_pins.get("A")
            continue
        return not ((FLOP.match(source_cell) or LATCH.match(source_cell)) and pattern.search(source))
    return True


# Write empty modules for the macros
def write_stubs(top, cells, work):
    stubs = []
    for cell in cells:
        widths = {}
        for _, instance_cell, pins in top.instances:
            if instance_cell != cell:
                continue
            for pin in pins:
                match = re.match(r"^(\w+)\[(\d+)\]$", pin)
                if match:
                    widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
                else:
                    widths.setdefault(pin, 0)
        ports = "".join(f"  input {f'[{w - 1}:0] ' if w else ''}{name};\n" for name, w in sorted(widths.items()))
        stubs.append(f"module {cell} ({', '.join(sorted(widths))});\n{ports}endmodule\n")
    path = work / "stubs.v"
    path.write_text("\n".join(stubs))
    return path


def flop_name(top, block, key):
    copy, index = key
    if copy is None:
        return top.instances[index][0]
    return f"{top.instances[copy][0]}/{block.instances[index][0]}"


def check_hierarchy(args, work):
    # Read both netlists
    directions = read_pin_directions(cell_lefs())
    top_verilog = netlist_of(args.design, work / "top", NAME)
    block_verilog = netlist_of(args.partition, work / "partition", NAME)
    say(NAME, f"reading {top_verilog}")
    top = read_netlist(top_verilog)
    say(NAME, f"reading {block_verilog}")
    block = read_netlist(block_verilog)
    chains = port_width(top, args.scan_in)
    if chains == 0 or chains != port_width(top, args.scan_out):
        raise CannotRun(f"{top.module} has no matching {args.scan_in} and {args.scan_out} buses")
    if top.ports.get(args.scan_enable) != "input":
        raise CannotRun(f"{top.module} has no input {args.scan_enable}")
    block_chains = port_width(block, args.scan_in)
    if block_chains == 0 or block_chains != port_width(block, args.scan_out):
        raise CannotRun(f"{block.module} has no matching {args.scan_in} and {args.scan_out} buses")
    directions[block.module] = dict(block.ports)
    copies = [i for i, (_, cell, _) in enumerate(top.instances) if cell == block.module]
    if not copies:
        raise CannotRun(f"{top.module} holds no instance of {block.module}")
    for index in copies:
        instance, _, pins = top.instances[index]
        for port in block.ports:
            if re.match(rf"^({re.escape(args.scan_in)}|{re.escape(args.scan_out)})\[\d+\]$", port) \
                    and port not in pins:
                raise CannotRun(f"cannot read the connection of {instance} pin {port}")

    # Trace the partition's own chains once
    inner, _, inner_problems = trace_chains(block, directions, args.scan_in, args.scan_out, block_chains)
    problems = [f"{block.module}: {p}" for p in inner_problems]
    say(NAME, f"{block.module}: {block_chains} chains of "
              f"{min(len(e['flops']) for e in inner)} to {max(len(e['flops']) for e in inner)} flops, "
              f"{sum(1 for e in inner if e['complete'])} complete")

    # Trace every top chain, through the partition's chains where it enters a copy
    traced = []
    chained = set()
    entered = set()
    for chain in range(chains):
        net = top.canonical(f"{args.scan_in}[{chain}]")
        members = []
        passes = []
        inversions = 0
        end = None
        while True:
            sinks = scan_sinks(top, directions, net, args.scan_out, block.module, args.scan_in)
            if len(sinks) != 1:
                where = members[-1][2] if members else f"{args.scan_in}[{chain}]"
                if not sinks:
                    problems.append(f"chain {chain} is cut after {where}")
                else:
                    problems.append(f"chain {chain} forks after {where} into {len(sinks)} scan inputs")
                break
            kind, target, more, _ = sinks[0]
            inversions += more
            if kind == "port":
                end = target
                break
            if kind == "flop":
                if (None, target) in chained:
                    problems.append(f"chain {chain} reaches {top.instances[target][0]} a second time")
                    break
                chained.add((None, target))
                instance, cell, pins = top.instances[target]
                members.append((None, target, instance))
                inversions += 1
                net = pins.get(output_pin(pins))
                if net is None:
                    problems.append(f"chain {chain} stops at {instance}, whose output is open")
                    break
                continue

            # Enter a copy of the partition on one of its chains
            copy, bit = target
            instance, _, pins = top.instances[copy]
            if (copy, bit) in entered:
                problems.append(f"chain {chain} reaches {instance} {args.scan_in}[{bit}] a second time")
                break
            entered.add((copy, bit))
            members += [(copy, flop, f"{instance}/{block.instances[flop][0]}") for flop in inner[bit]["flops"]]
            chained.update((copy, flop) for flop in inner[bit]["flops"])
            inversions += inner[bit]["inversions"]
            passes.append(f"{instance} chain {bit}")
            if inner[bit]["end"] is None:
                problems.append(f"chain {chain} is cut inside {instance} on its chain {bit}")
                break
            net = pins.get(inner[bit]["end"])
            if net is None:
                problems.append(f"chain {chain} leaves {instance} at {inner[bit]['end']}, which is open")
                break
        if end is not None and end != f"{args.scan_out}[{chain}]":
            problems.append(f"chain {chain} ends at {end}")
        traced.append({"chain": chain, "flops": members, "inversions": inversions, "passes": passes,
                       "complete": end == f"{args.scan_out}[{chain}]"})

    # Find the clock port of every flop, through the partition's clock pins
    top_cache = {}
    block_cache = {}
    domains = {}
    unclocked = Counter()
    top_flops = [(None, i) for i, (_, cell, _) in enumerate(top.instances) if FLOP.match(cell) or LATCH.match(cell)]
    block_flops = [i for i, (_, cell, _) in enumerate(block.instances) if FLOP.match(cell) or LATCH.match(cell)]
    for _, index in top_flops:
        port, reason = clock_root(top, directions, top.instances[index][2].get("CLK"), top_cache)
        domains[(None, index)] = port
        if port is None:
            unclocked[f"{top.module} {reason}"] += 1
    for copy in copies:
        instance, _, pins = top.instances[copy]
        for index in block_flops:
            port, reason = clock_root(block, directions, block.instances[index][2].get("CLK"), block_cache)
            if port is not None:
                port, reason = clock_root(top, directions, pins.get(port), top_cache)
            domains[(copy, index)] = port
            if port is None:
                unclocked[f"{instance} {reason}"] += 1
    clocks = sorted({port for port in domains.values() if port is not None})
    census = Counter(domains.values())
    say(NAME, f"{top.module}: {len(top_flops)} own flops and {len(copies)} copies of {block.module} with "
              f"{len(block_flops)} flops each, {chains} chains")
    say(NAME, "clock domains: " + ", ".join(f"{port} {census[port]} flops" for port in clocks))
    for reason, number in unclocked.most_common(5):
        problems.append(f"{number} flops take their clock from {reason}, not from a clock port")

    # Judge each chain
    pattern = re.compile(args.synchronizer, re.I)
    named = [key for key in domains if pattern.search(flop_name(top, block, key))]
    for entry in traced:
        chain = entry["chain"]
        length = len(entry["flops"])
        kinds = Counter(domains[(copy, flop)] or "unknown" for copy, flop, _ in entry["flops"])
        state = "complete" if entry["complete"] else "broken"
        own = sum(1 for copy, _, _ in entry["flops"] if copy is None)
        through = "".join(f", {name}" for name in entry["passes"])
        say(NAME, f"chain {chain:3d}: {length:4d} flops ({own} in the top{through}), "
                  f"{'/'.join(kinds) or 'no'} clock, {entry['inversions']} inversions, {state}")
        if length > args.limit:
            problems.append(f"chain {chain} holds {length} flops, over the limit of {args.limit}")
        if len(kinds) > 1:
            mix = ", ".join(f"{number} on {port}" for port, number in kinds.items())
            problems.append(f"chain {chain} mixes clock domains: {mix}")
        if entry["flops"]:
            copy, flop, name = entry["flops"][-1]
            if first_stage(block if copy is not None else top, directions, flop, pattern):
                problems.append(f"chain {chain} ends at {name}, the first stage of a synchronizer")
    if named:
        say(NAME, f"synchronizers: {len(named)} flops match '{args.synchronizer}', "
                  f"last flops of chains checked against their first stages")
    else:
        say(NAME, f"synchronizers: none in the design (no flop name matches '{args.synchronizer}')")

    # Find the flops on no chain
    loose = [flop_name(top, block, key) for key in domains if key not in chained]
    if loose:
        problems.append(f"{len(loose)} flops are in no chain, for example {', '.join(loose[:5])}")
    longest = max(len(e["flops"]) for e in traced)
    say(NAME, f"longest chain {longest} flops (limit {args.limit}), {len(chained)} of {len(domains)} flops chained")
    for problem in problems:
        say(NAME, problem)

    # Build the models, with stubs for the macros, and shift
    used = top.count_cells() + block.count_cells()
    del used[block.module]
    macros = sorted(cell for cell in used if not STANDARD_CELL.match(cell))
    for cell in macros:
        say(NAME, f"{cell}: {used[cell]} instances simulated as empty modules, since no chain enters them")
        del used[cell]
    models = write_cell_models(used, work) + [write_stubs(top, macros, work)]
    label = f"{top.module} ({top_verilog.name}) and {block.module} ({block_verilog.name})"
    return problems, shift_chains(top, [top_verilog, block_verilog], label, models, traced, args, work, clocks)


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and shift a pattern through each")
    parser.add_argument("design", type=Path, help="scan-stitched database (.odb) or netlist (.v)")
    parser.add_argument("--partition", type=Path,
                        help="netlist or database of the hardened partition, when the design is the top")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--limit", type=int, default=350, help="longest chain allowed, in flops")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--synchronizer", default=r"(?<![a-z])sync",
                        help="pattern of the instance names of synchronizer flops, with --partition")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")
        if args.partition:
            problems, failures = check_hierarchy(args, work)
        else:
            problems, failures = check_partition(args, work)
    except (CannotRun, subprocess.TimeoutExpired, re.error) as problem:
        say(NAME, str(problem))
        say(NAME, f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(CANNOT_RUN)

    for failure in failures:
        say(NAME, failure)
    if problems or failures:
        say(NAME, f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(FAILED)
    say(NAME, f"PASS ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
