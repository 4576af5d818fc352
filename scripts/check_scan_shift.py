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
from pathlib import Path

from check_gating import (CLOCK_GATE, FLOP, LATCH, PHYSICAL, REPEATER, CannotRun, cell_lefs,
                          netlist_of, read_netlist, read_pin_directions, say)

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-scan"
FAILED = 1
CANNOT_RUN = 2

SCAN_FLOP = re.compile(r"^SDF\w+_ASAP7_75t_(R|L|SL)$")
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
def scan_sinks(netlist, directions, net, scan_out):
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
        results.append({"chain": chain, "flops": flops, "inversions": inversions, "complete": end is not None
                        and end == f"{scan_out}[{chain}]"})
    return results, chained, problems


# Cell models from the TT Liberty of each flavour in use, clock gates by hand
def write_cell_models(netlist, work):
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    if shutil.which("yosys") is None:
        raise CannotRun("yosys is not on PATH")
    lib_dir = Path(flow_home) / "platforms/asap7/lib/NLDM"
    used = netlist.count_cells()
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


def write_harness(netlist, work, args, chains, cycles, stimulus, response):
    connections = []
    for name in sorted({re.sub(r"\[\d+\]$", "", p) for p in netlist.ports}):
        direction = netlist.ports.get(name) or netlist.ports.get(f"{name}[0]")
        width = port_width(netlist, name)
        if name == args.clock:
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


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains and shift a pattern through each")
    parser.add_argument("design", type=Path, help="scan-stitched database (.odb) or netlist (.v)")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/scan")
    parser.add_argument("--limit", type=int, default=350, help="longest chain allowed, in flops")
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=1800)
    args = parser.parse_args()

    started = time.time()
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    failures = []
    try:
        for tool in ("iverilog", "vvp"):
            if shutil.which(tool) is None:
                raise CannotRun(f"{tool} is not on PATH")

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
        failures += problems

        # Build the models and the harness
        models = write_cell_models(netlist, work)
        cycles = longest + 96
        generator = random.Random(args.seed)
        inputs = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(chains)]
        stimulus = work / "scan_in.txt"
        response = work / "scan_out.txt"
        stimulus.write_text("".join("".join(str(inputs[c][t]) for c in reversed(range(chains))) + "\n"
                                    for t in range(cycles)))
        harness = write_harness(netlist, work, args, chains, cycles, stimulus, response)

        # Compile and shift
        image = work / "scan.vvp"
        say(NAME, f"compiling {verilog.name} with Icarus")
        result = subprocess.run(["iverilog", "-g2005", "-o", str(image), "-s", "scan_harness", str(harness),
                                 str(verilog)] + [str(m) for m in models],
                                capture_output=True, text=True, timeout=args.timeout)
        (work / "compile.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0:
            print((result.stdout + result.stderr)[-3000:])
            raise CannotRun("Icarus could not compile the netlist")
        say(NAME, f"shifting {cycles} cycles with scan_en high")
        result = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
        (work / "run.log").write_text(result.stdout + result.stderr)
        if result.returncode != 0 or "scan harness: shifted" not in result.stdout:
            print((result.stdout + result.stderr)[-3000:])
            raise CannotRun("the shift simulation did not complete")
        lines = response.read_text().split()
        if len(lines) != cycles or any(len(line) != chains for line in lines):
            raise CannotRun(f"{response} holds {len(lines)} samples, not {cycles} of {chains} bits")

        # Compare each scan_out with its scan_in, delayed by the chain length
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
    except (CannotRun, subprocess.TimeoutExpired) as problem:
        say(NAME, str(problem))
        say(NAME, f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(CANNOT_RUN)

    for failure in failures:
        if failure not in problems:
            say(NAME, failure)
    if failures:
        say(NAME, f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(FAILED)
    say(NAME, f"PASS ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
