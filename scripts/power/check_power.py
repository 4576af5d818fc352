#!/usr/bin/env python3
# Standard-cell power of the three workloads

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent))
from check_gating import (CLOCK_GATE, FLOP, REPEATER, CannotRun, cell_lefs, netlist_of,  # noqa: E402
                          read_netlist, read_pin_directions)

ROOT = Path(__file__).resolve().parent.parent.parent
NAME = "check-power"
FAILED = 1
CANNOT_RUN = 2

WORKLOADS = ("sustained", "partial", "idle")
LIMITS = {"partial": 45.0, "idle": 15.0}
PARTITIONS = 8
MACROS = 40
MACRO_MW = 1.2
MATCH_SHARE = 0.98
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SCOPE = "power_harness/bench/dut"
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
FLAVOURS = {"L": "LVT", "SL": "SLVT"}

# Clock gate model; the enable latch is transparent while CLK is low
ICG_MODEL = """module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always_latch if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def run(command, log, timeout, cwd=ROOT, env=None):
    started = time.time()
    with open(log, "w") as handle:
        result = subprocess.run(command, cwd=cwd, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                timeout=timeout, env=env)
    return result.returncode, time.time() - started


def liberty_files(flavours):
    lib_dir = Path(os.environ["FLOW_HOME"]) / "platforms/asap7/lib/NLDM"
    files = []
    for flavour in flavours:
        for group, date, suffix in LIBERTY_GROUPS:
            path = lib_dir / f"asap7sc7p5t_{group}_{FLAVOURS[flavour]}_TT_nldm_{date}.lib{suffix}"
            if not path.is_file():
                raise CannotRun(f"missing Liberty {path}")
            files.append(path)
    return files


def read_figures(log):
    figures = {}
    for line in Path(log).read_text(errors="replace").splitlines():
        match = re.match(r"^FIGURE (\S+) (\S+)$", line.strip())
        if match:
            figures[match.group(1)] = match.group(2)
    return figures


# Report_power text: one row for each group, in watts
def read_power_report(path):
    if not Path(path).is_file():
        raise CannotRun(f"missing power report {path}")
    groups = {}
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) in (5, 6) and words[0] in GROUPS:
            try:
                groups[words[0]] = [float(w) for w in words[1:5]]
            except ValueError:
                raise CannotRun(f"{path}: cannot read the line '{line.strip()}'")
    missing = [g for g in GROUPS if g not in groups]
    if missing:
        raise CannotRun(f"{path}: no {', '.join(missing)} row")
    return groups


def standard_cell_watts(groups):
    return groups["Sequential"][3] + groups["Combinational"][3] + groups["Clock"][3] + groups["Pad"][3]


def judge(reports):
    """Sum the standard-cell power of every workload from its reports and compare the ratios."""
    power = {}
    for workload in WORKLOADS:
        folder = reports / workload
        partitions = sorted(folder.glob(f"{SCOPE.replace('/', '.')}.u_eval_*.power.txt"))
        top = folder / f"{SCOPE.replace('/', '.')}.power.txt"
        if not partitions:
            raise CannotRun(f"no partition power report in {folder}")
        eval_watts = [standard_cell_watts(read_power_report(p)) for p in partitions]
        top_watts = standard_cell_watts(read_power_report(top))
        power[workload] = sum(eval_watts) + top_watts
        say(f"{workload}: {len(eval_watts)} partitions {' '.join(f'{1e3 * w:.2f}' for w in eval_watts)} mW")
        say(f"{workload}: top {1e3 * top_watts:.2f} mW, standard cells {1e3 * power[workload]:.2f} mW, "
            f"with {MACROS} macros at {MACRO_MW} mW {1e3 * power[workload] + MACROS * MACRO_MW:.2f} mW "
            f"(estimate)")
    full = power["sustained"]
    if full <= 0:
        raise CannotRun("the sustained workload gives no power")

    # Judge the ratios against full load
    passed = True
    say(f"{'workload':10s} {'cells mW':>9s} {'of full':>8s} {'limit':>6s}")
    for workload in WORKLOADS:
        share = 100.0 * power[workload] / full
        limit = LIMITS.get(workload)
        verdict = ""
        if limit is not None:
            verdict = "ok" if share <= limit else "over"
            passed = passed and share <= limit
        limit_text = f"{limit:.0f}%" if limit is not None else "-"
        say(f"{workload:10s} {1e3 * power[workload]:9.2f} {share:7.1f}% {limit_text:>6s} {verdict}")
    return passed


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the sustained, partial and idle runs")
    parser.add_argument("--eval", type=Path, help="placed or routed hsr_eval database")
    parser.add_argument("--top", type=Path, help="placed or routed hsr_top database")
    parser.add_argument("--reports", type=Path, help="judge power reports already written, laid out as in "
                                                     "WORK/reports, and simulate nothing")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/power")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    started = time.time()

    try:
        if args.reports:
            say(f"judging the reports in {args.reports}")
            passed = judge(args.reports)
        else:
            if not args.eval or not args.top:
                parser.error("give --eval and --top, or --reports")
            passed = measure(args)
    except (CannotRun, subprocess.TimeoutExpired, KeyError) as problem:
        say(str(problem))
        say(f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(CANNOT_RUN)
    if not passed:
        say(f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(FAILED)
    say(f"PASS ({time.time() - started:.0f} s)")


def measure(args):
    for tool in ("verilator", "openroad"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    say("activity comes from the RTL testbench: register bits map to the netlist flops by name, clock-gate "
        "outputs to their cells, and OpenSTA propagates it through the logic between them")
    say("the netlists are not simulated: Verilator wrote about 200 MB of C++ for the partition netlist alone, "
        "and its build was projected at well over an hour")
    say("a net at 1 when recording starts counts one transition too many, a slight overstatement in every "
        "workload")

    # Write and read both netlists
    eval_verilog = netlist_of(args.eval, work, NAME)
    top_verilog = netlist_of(args.top, work / "top", NAME)
    say(f"reading {eval_verilog} and {top_verilog}")
    eval_netlist = read_netlist(eval_verilog)
    top_netlist = read_netlist(top_verilog)
    if eval_netlist.module != "hsr_eval" or top_netlist.module != "hsr_top":
        raise CannotRun("the netlists must hold hsr_eval and hsr_top")
    partitions = sum(1 for _, cell, _ in top_netlist.instances if cell == "hsr_eval")
    if partitions != PARTITIONS:
        raise CannotRun(f"the top holds {partitions} partitions, not {PARTITIONS}")
    flavours = sorted({m.group(1) for m in (re.match(r"^\w+_ASAP7_75t_(L|SL|R)$", c) for n in
                       (eval_netlist, top_netlist) for c in n.count_cells()) if m})
    if "R" in flavours:
        raise CannotRun("the netlists hold RVT cells, which have no TT view here")

    # Build the testbench with the activity harness
    icg = work / "icg_model.v"
    icg.write_text(ICG_MODEL)
    package = ROOT / "rtl/hsr_pkg.sv"
    sources = ([package] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p != package)
               + [ROOT / "macros/fakeregfile_64x64.sv", icg, ROOT / "tb/hsr_tb.sv",
                  ROOT / "scripts/power/power_harness.sv"])
    for path in sources:
        if not path.is_file():
            raise CannotRun(f"missing {path}")
    say("building the testbench with Verilator")
    command = ["verilator", "--binary", "--timing", "--trace-saif", "-Wno-fatal", "-Wno-lint", "-Wno-style",
               "--top-module", "power_harness", "-j", "4", "--build-jobs", "4", "-Mdir", str(work / "obj"),
               "-o", "power_sim"] + [str(p) for p in sources]
    code, seconds = run(command, work / "build.log", args.timeout)
    binary = work / "obj/power_sim"
    if code != 0 or not binary.is_file():
        raise CannotRun(f"Verilator could not build the testbench, see {work / 'build.log'}")
    say(f"built in {seconds:.0f} s")

    libs = liberty_files(flavours) + [ROOT / "build/views/fakeregfile_64x64.lib",
                                      args.eval.resolve().parent / "views/hsr_eval_tt.lib"]
    for lib in libs:
        if not Path(lib).is_file():
            raise CannotRun(f"missing Liberty {lib}")

    for workload in WORKLOADS:
        folder = work / "reports" / workload
        folder.mkdir(parents=True)

        # Find the window, then record activity over it
        log = folder / "bench.log"
        code, seconds = run([str(binary), f"+test={workload}"], log, args.timeout)
        figures = read_figures(log)
        text = log.read_text(errors="replace")
        if code != 0 or "BENCH PASS" not in text or "BENCH FAIL" in text:
            raise CannotRun(f"{workload}: the bench did not pass, see {log}")
        start = figures.get(f"{workload}_start_ns")
        end = figures.get(f"{workload}_end_ns")
        if start is None or end is None:
            raise CannotRun(f"{workload}: the bench printed no window")
        start, end = int(start), int(end)
        saif = folder / "rtl.saif"
        code, seconds = run([str(binary), f"+test={workload}", f"+power_from_ns={start}",
                             f"+power_to_ns={end}", f"+power_file={saif}"], folder / "record.log", args.timeout)
        if code != 0 or not saif.is_file() or saif.stat().st_size == 0:
            raise CannotRun(f"{workload}: no activity recorded, see {folder / 'record.log'}")
        say(f"{workload}: recorded {end - start} ns of activity, from {start} to {end} ns")

        # Map the activity onto each partition and the top
        activity = read_activity(saif, 1000 * start, 1000 * end)
        levels = []
        eval_files = []
        eval_scopes = []
        for k in range(PARTITIONS):
            scope = f"{SCOPE}/u_eval_{k}"
            path = folder / f"u_eval_{k}.saif"
            counts = write_pin_activity(eval_netlist, activity, scope, path, 1000 * (end - start))
            report_counts(workload, scope, counts)
            eval_files.append(path)
            eval_scopes.append(scope)
        levels.append(("hsr_eval", args.eval, ROOT / "constraints/hsr_eval_func.sdc", eval_scopes, eval_files))
        path = folder / "top.saif"
        counts = write_pin_activity(top_netlist, activity, SCOPE, path, 1000 * (end - start))
        report_counts(workload, SCOPE, counts)
        levels.append(("hsr_top", args.top, ROOT / "constraints/hsr_top.sdc", [SCOPE], [path]))

        # Report power of every partition, then of the top's own cells
        for level, database, sdc, scopes, files in levels:
            env = dict(os.environ, POWER_DB=str(Path(database).resolve()), POWER_SDC=str(sdc),
                       POWER_LIBS=" ".join(str(lib) for lib in libs), POWER_SAIFS=" ".join(str(f) for f in files),
                       POWER_SCOPES=" ".join(scopes), POWER_OUT=str(folder), HSR_MODE="func")
            log = folder / f"{level}.log"
            code, seconds = run(["openroad", "-no_init", "-threads", "4", "-exit",
                                 str(ROOT / "scripts/power/report_power.tcl")], log, args.timeout, env=env)
            if code != 0:
                raise CannotRun(f"{workload}: OpenROAD failed on {level}, see {log}")
            for scope in scopes:
                annotation = folder / f"{scope.replace('/', '.')}.annotation.txt"
                counts = annotation_counts(annotation)
                say(f"{workload}: {scope}: OpenSTA took " + ", ".join(f"{n} {k}" for k, n in counts.items())
                    + " pins")
            say(f"{workload}: {level} power reported in {seconds:.0f} s")
    if not (work / "reports").is_dir():
        raise CannotRun("no reports were written")
    if Path(args.eval).name != "6_final.odb" or Path(args.top).name != "6_final.odb":
        say("note: a database before the clock tree leaves out the tree's buffers ahead of the clock gates")
    say("note: wires are estimated from placement, and the macro figure is an estimate at 1.2 mW a macro")
    return judge(work / "reports")


# SAIF reading and writing
SAIF_TOKEN = re.compile(r"\(|\)|[^\s()]+")


def read_activity(path, start_ps, end_ps):
    """Nets of every scope as {scope: {net: (t0, t1, tc)}}, with the durations cut to the window.

    Verilator counts the time before the dump started as time at 0, so that
    time is taken off T0. A net that is at 1 when the dump starts gets one
    transition too many, which overstates every workload by a trace."""
    text = Path(path).read_text()
    if "(TIMESCALE 1ps)" not in text:
        raise CannotRun(f"{path}: the time scale is not 1 ps")
    tokens = SAIF_TOKEN.findall(text)
    activity = {}
    scope = []
    depth_of_scope = []
    depth = 0
    index = 0
    count = len(tokens)
    while index < count:
        token = tokens[index]
        if token == "(":
            depth += 1
            head = tokens[index + 1] if index + 1 < count else ""
            if head == "INSTANCE":
                scope.append(tokens[index + 2].replace("\\", ""))
                depth_of_scope.append(depth)
                index += 3
                continue
            if head == "NET":
                index += 2
                nets = activity.setdefault("/".join(scope), {})
                while tokens[index] == "(":
                    name = tokens[index + 1].replace("\\", "")
                    values = {}
                    index += 2
                    while tokens[index] == "(":
                        values[tokens[index + 1]] = int(tokens[index + 2])
                        index += 4
                    index += 1
                    t0 = values.get("T0", 0) - start_ps
                    t1 = values.get("T1", 0)
                    if t0 < 0 or abs(t0 + t1 - (end_ps - start_ps)) > 1000:
                        raise CannotRun(f"{path}: the durations of {name} do not fit the window")
                    nets[name] = (t0, t1, values.get("TC", 0))
                index += 1
                depth -= 1
                continue
            index += 1
            continue
        if token == ")":
            if depth_of_scope and depth_of_scope[-1] == depth:
                scope.pop()
                depth_of_scope.pop()
            depth -= 1
        index += 1
    if not activity:
        raise CannotRun(f"{path}: no nets")
    return activity


def hierarchy(name):
    """Split a flattened name at dots outside brackets."""
    return re.findall(r"(?:[^.\[]|\[[^\]]*\])+", name)


def write_pin_activity(netlist, activity, scope, path, duration_ps):
    """Write the activity of flop outputs, clock-gate pins, black-box pins and ports of one level."""
    directions = read_pin_directions(cell_lefs())
    root = activity.get(scope)
    if root is None:
        raise CannotRun(f"the activity holds no scope {scope}")
    annotated = {}
    counts = {"flops": [0, 0], "clock gates": [0, 0], "block pins": [0, 0], "ports": [0, 0]}

    # Flop outputs by register name, inverted at QN
    for instance, cell, pins in netlist.instances:
        if not FLOP.match(cell):
            continue
        counts["flops"][1] += 1
        parts = hierarchy(re.sub(r"_reg$", "", instance))
        nets = activity.get("/".join([scope] + parts[:-1]), {})
        value = nets.get(parts[-1])
        if value is None:
            continue
        counts["flops"][0] += 1
        if "QN" in pins:
            annotated[(instance, "QN")] = (value[1], value[0], value[2])
        else:
            annotated[(instance, "Q")] = value

    # Clock gates from their own cells, and every pin of each gated clock net
    for index, (instance, cell, pins) in enumerate(netlist.instances):
        if not CLOCK_GATE.match(cell):
            continue
        counts["clock gates"][1] += 1
        nets = activity.get("/".join([scope] + hierarchy(instance)), {})
        if "GCLK" not in nets:
            continue
        counts["clock gates"][0] += 1
        for pin in ("CLK", "ENA", "SE", "GCLK"):
            if pin in nets:
                annotated[(instance, pin)] = nets[pin]
        stack = [pins.get("GCLK")]
        seen = set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            for load, pin in netlist.connections.get(net, []):
                load_instance, load_cell, load_pins = netlist.instances[load]
                annotated[(load_instance, pin)] = nets["GCLK"]
                if REPEATER.match(load_cell) and pin == "A":
                    flip = load_cell.startswith(("INV", "CKINV"))
                    value = nets["GCLK"]
                    output = (value[1], value[0], value[2]) if flip else value
                    annotated[(load_instance, "Y")] = output
                    stack.append(load_pins.get("Y"))

    # Pins of partitions and macros
    for instance, cell, pins in netlist.instances:
        if cell in directions:
            continue
        nets = activity.get("/".join([scope] + hierarchy(instance)), {})
        for pin in pins:
            counts["block pins"][1] += 1
            if pin in nets:
                counts["block pins"][0] += 1
                annotated[(instance, pin)] = nets[pin]

    # Ports
    ports = {}
    for port in netlist.ports:
        counts["ports"][1] += 1
        if port in root:
            counts["ports"][0] += 1
            ports[port] = root[port]

    # Write the level's SAIF, one instance a cell
    by_instance = {}
    for (instance, pin), value in annotated.items():
        by_instance.setdefault(instance, []).append((pin, value))
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', "(DIVIDER / )", "(TIMESCALE 1ps)",
             f"(DURATION {duration_ps})"]
    parts = scope.split("/")
    for part in parts:
        lines.append(f"(INSTANCE {part}")
    lines.append("(NET")
    for port, value in sorted(ports.items()):
        lines.append(f"({port} (T0 {value[0]}) (T1 {value[1]}) (TC {value[2]}))")
    lines.append(")")
    for instance, entries in sorted(by_instance.items()):
        lines.append(f"(INSTANCE {instance}")
        lines.append("(NET")
        for pin, value in sorted(entries):
            lines.append(f"({pin} (T0 {value[0]}) (T1 {value[1]}) (TC {value[2]}))")
        lines.append(")")
        lines.append(")")
    lines.append(")" * len(parts))
    lines.append(")")
    Path(path).write_text("\n".join(lines) + "\n")
    counts["pins written"] = [sum(len(e) for e in by_instance.values()) + len(ports), None]
    return counts


def report_counts(workload, scope, counts):
    text = ", ".join(f"{found} of {total} {name}" if total is not None else f"{found} {name}"
                     for name, (found, total) in counts.items())
    say(f"{workload}: {scope}: matched {text}")
    found, total = counts["flops"]
    if total == 0 or found < MATCH_SHARE * total:
        raise CannotRun(f"{workload}: {scope}: only {found} of {total} flops found in the RTL activity")
    found, total = counts["clock gates"]
    if found < total:
        raise CannotRun(f"{workload}: {scope}: only {found} of {total} clock gates found in the RTL activity")


def annotation_counts(path):
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    counts = {}
    for line in path.read_text().splitlines():
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
    if not counts:
        raise CannotRun(f"{path}: no annotation counts")
    return counts


if __name__ == "__main__":
    main()
