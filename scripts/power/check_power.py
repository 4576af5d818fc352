#!/usr/bin/env python3
# Standard-cell power of the three workloads

import argparse
import datetime
import json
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
from check_scan_shift import write_cell_models  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent.parent
NAME = "check-power"
FAILED = 1
CANNOT_RUN = 2

WORKLOADS = ("sustained", "partial", "idle")
LIMITS = {"partial": 45.0, "idle": 15.0}
PARTITIONS = 8
MACROS = 40
MACRO_MW = 1.2
MACRO_CELL = "fakeregfile_64x64"
MATCH_SHARE = 0.98
GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad", "Total")
SCOPE = "power_harness/bench/dut"
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
FLAVOURS = {"L": "LVT", "SL": "SLVT", "R": "RVT"}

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


def read_level_reports(folder):
    """Standard-cell watts of each partition copy and of the top's own cells in one workload."""
    prefix = SCOPE.replace("/", ".")
    partitions = {}
    for path in sorted(folder.glob(f"{prefix}.u_eval_*.power.txt")):
        copy = path.name[len(prefix) + 1:-len(".power.txt")]
        partitions[copy] = standard_cell_watts(read_power_report(path))
    if not partitions:
        raise CannotRun(f"no partition power report in {folder}")
    top = standard_cell_watts(read_power_report(folder / f"{prefix}.power.txt"))
    return partitions, top


def judge(reports):
    """Sum the standard-cell power of every workload from its reports and compare the ratios."""
    figures = {}
    for workload in WORKLOADS:
        partitions, top = read_level_reports(reports / workload)
        engine = sum(partitions.values()) + top
        figures[workload] = {"partitions": partitions, "top": top, "engine": engine}
        say(f"{workload}: {len(partitions)} partitions "
            + " ".join(f"{1e3 * w:.2f}" for w in partitions.values()) + " mW")
        say(f"{workload}: top {1e3 * top:.2f} mW, standard cells {1e3 * engine:.2f} mW, "
            f"with {MACROS} macros at {MACRO_MW} mW {1e3 * engine + MACROS * MACRO_MW:.2f} mW (estimate)")
    full = figures["sustained"]["engine"]
    if full <= 0:
        raise CannotRun("the sustained workload gives no power")

    # Judge the ratios against full load
    passed = True
    say(f"{'workload':10s} {'cells mW':>9s} {'of full':>8s} {'limit':>6s}")
    for workload in WORKLOADS:
        share = 100.0 * figures[workload]["engine"] / full
        figures[workload]["share"] = share
        limit = LIMITS.get(workload)
        verdict = ""
        if limit is not None:
            verdict = "ok" if share <= limit else "over"
            passed = passed and share <= limit
        limit_text = f"{limit:.0f}%" if limit is not None else "-"
        say(f"{workload:10s} {1e3 * figures[workload]['engine']:9.2f} {share:7.1f}% {limit_text:>6s} {verdict}")
    return passed, figures


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power of the sustained, partial and idle runs")
    parser.add_argument("--eval", type=Path, help="placed or routed hsr_eval database")
    parser.add_argument("--top", type=Path, help="placed or routed hsr_top database")
    parser.add_argument("--eval-spef", type=Path, help="parasitics of the partition, by default the TT view's "
                                                       "SPEF beside a routed database")
    parser.add_argument("--top-spef", type=Path, help="parasitics of the top, by default 6_final.spef beside a "
                                                      "routed database")
    parser.add_argument("--eval-run", default="", help="run number of the partition database, for the table")
    parser.add_argument("--top-run", default="", help="run number of the top database, for the table")
    parser.add_argument("--activity", choices=("gate", "rtl"), default="gate",
                        help="simulate the final netlists (gate), or map the RTL activity onto them by name (rtl)")
    parser.add_argument("--reports", type=Path, help="judge power reports already written, laid out as in "
                                                     "WORK/reports, and simulate nothing")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/power")
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()
    started = time.time()

    try:
        if args.reports:
            say(f"judging the reports in {args.reports}")
            passed, _ = judge(args.reports)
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


def parasitics_of(database, given, routed_name):
    """The SPEF extracted from a routed database, or None for a placed one."""
    database = Path(database).resolve()
    if given is None and database.name != "6_final.odb":
        return None
    spef = Path(given).resolve() if given else database.parent / routed_name
    if not spef.is_file():
        raise CannotRun(f"{database} is routed, but its parasitics {spef} are missing")
    if spef.stat().st_mtime < database.stat().st_mtime:
        raise CannotRun(f"{spef} is older than {database}, so it was extracted from an earlier layout")
    return spef


def source_record(level, database, spef, run_number):
    database = Path(database).resolve()
    written = datetime.datetime.fromtimestamp(database.stat().st_mtime).strftime("%Y-%m-%d %H:%M")
    return {"level": level, "database": str(database), "written": written, "run": run_number,
            "parasitics": str(spef) if spef else "estimated from placement"}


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
    if args.activity == "gate":
        say("activity comes from the testbench run on both final netlists, cell by cell, and OpenSTA "
            "propagates it to the pins that the simulation leaves out")
    else:
        say("activity comes from the RTL testbench: register bits map to the netlist flops by name, clock-gate "
            "outputs to their cells, and OpenSTA propagates it through the logic between them")
    say("a net at 1 when recording starts counts one transition too many, a slight overstatement in every "
        "workload")

    # Find the extracted parasitics of each level
    eval_spef = parasitics_of(args.eval, args.eval_spef, "views/hsr_eval_tt.spef")
    top_spef = parasitics_of(args.top, args.top_spef, "6_final.spef")
    for level, database, spef in (("hsr_eval", args.eval, eval_spef), ("hsr_top", args.top, top_spef)):
        if spef:
            say(f"{level}: wires from {spef}, extracted from the routed {database}")
        else:
            say(f"{level}: {database} is not routed, so wires are estimated from its placement")
    sources = {"hsr_eval": source_record("hsr_eval", args.eval, eval_spef, args.eval_run),
               "hsr_top": source_record("hsr_top", args.top, top_spef, args.top_run), "windows": {},
               "activity": args.activity}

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

    # Build the testbench with the activity harness
    package = ROOT / "rtl/hsr_pkg.sv"
    harness = [ROOT / "macros/fakeregfile_64x64.sv", ROOT / "tb/hsr_tb.sv", ROOT / "scripts/power/power_harness.sv"]
    options = ["--trace-saif"]
    if args.activity == "gate":
        used = eval_netlist.count_cells() + top_netlist.count_cells()
        for block in ("hsr_eval", MACRO_CELL):
            used.pop(block, None)
        models = write_cell_models(used, work)
        sources_sv = [package] + models + [eval_verilog, top_verilog] + harness

        # Leave out the nets whose names begin with an underscore
        # Tracing them too (--trace-underscore) took Verilator past 14 GB and the
        # build was stopped. Their pins take activity that OpenSTA propagates.
        options += ["--timescale", "1ns/1ps", "-Wno-TIMESCALEMOD", "-Wno-UNOPTFLAT",
                    "--output-groups", "4", "--output-split-cfuncs", "1000"]
    else:
        icg = work / "icg_model.v"
        icg.write_text(ICG_MODEL)
        sources_sv = [package] + sorted(p for p in (ROOT / "rtl").glob("*.sv") if p != package) + [icg] + harness
    for path in sources_sv:
        if not Path(path).is_file():
            raise CannotRun(f"missing {path}")
    say(f"building the testbench with Verilator on the {'final netlists' if args.activity == 'gate' else 'RTL'}")
    command = (["verilator", "--binary", "--timing"] + options
               + ["-Wno-fatal", "-Wno-lint", "-Wno-style", "--top-module", "power_harness", "-j", "4",
                  "--build-jobs", "4", "-Mdir", str(work / "obj"), "-o", "power_sim"]
               + [str(p) for p in sources_sv])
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
        sources["windows"][workload] = [start, end]

        # Put the activity onto each partition and the top
        eval_scopes = [f"{SCOPE}/u_eval_{k}" for k in range(PARTITIONS)]
        if args.activity == "gate":
            path = folder / "gate.saif"
            window_saif(saif, path, 1000 * start, 1000 * end)
            eval_files = [path] * PARTITIONS
            top_files = [path]
        else:
            activity = read_activity(saif, 1000 * start, 1000 * end)
            eval_files = []
            for scope in eval_scopes:
                path = folder / f"{scope.rsplit('/', 1)[1]}.saif"
                counts = write_pin_activity(eval_netlist, activity, scope, path, 1000 * (end - start))
                report_counts(workload, scope, counts)
                eval_files.append(path)
            top_files = [folder / "top.saif"]
            counts = write_pin_activity(top_netlist, activity, SCOPE, top_files[0], 1000 * (end - start))
            report_counts(workload, SCOPE, counts)
        levels = [("hsr_eval", args.eval, eval_spef, ROOT / "constraints/hsr_eval_func.sdc", eval_scopes, eval_files),
                  ("hsr_top", args.top, top_spef, ROOT / "constraints/hsr_top.sdc", [SCOPE], top_files)]

        # Report power of every partition, then of the top's own cells
        for level, database, spef, sdc, scopes, files in levels:
            env = dict(os.environ, POWER_DB=str(Path(database).resolve()), POWER_SDC=str(sdc),
                       POWER_LIBS=" ".join(str(lib) for lib in libs), POWER_SAIFS=" ".join(str(f) for f in files),
                       POWER_SCOPES=" ".join(scopes), POWER_OUT=str(folder), POWER_SPEF=str(spef or ""),
                       POWER_LEVEL=level, HSR_MODE="func")
            log = folder / f"{level}.log"
            say(f"{workload}: reporting {level} power")
            code, seconds = run(["openroad", "-no_init", "-threads", "4", "-exit",
                                 str(ROOT / "scripts/power/report_power.tcl")], log, args.timeout, env=env)
            if code != 0:
                raise CannotRun(f"{workload}: OpenROAD failed on {level}, see {log}")
            if spef:
                netlist = eval_netlist if level == "hsr_eval" else top_netlist
                say(f"{workload}: {level}: " + parasitic_annotation(folder / f"{level}.parasitics.txt", netlist))
            for scope in scopes:
                annotation = folder / f"{scope.replace('/', '.')}.annotation.txt"
                counts = annotation_counts(annotation)
                say(f"{workload}: {scope}: OpenSTA took " + ", ".join(f"{n} {k}" for k, n in counts.items())
                    + f" pins, {annotated_share(counts):.1f}% annotated")
                if args.activity == "gate":
                    netlist = eval_netlist if level == "hsr_eval" else top_netlist
                    say(f"{workload}: {scope}: " + flop_annotation(folder / f"{scope.replace('/', '.')}.missing.txt",
                                                                   netlist))
            say(f"{workload}: {level} power reported in {seconds:.0f} s")
    if not (work / "reports").is_dir():
        raise CannotRun("no reports were written")
    (work / "reports/sources.json").write_text(json.dumps(sources, indent=1) + "\n")
    if Path(args.eval).name != "6_final.odb" or Path(args.top).name != "6_final.odb":
        say("note: a database before the clock tree leaves out the tree's buffers ahead of the clock gates")
    if not (eval_spef and top_spef):
        say("note: some wires are estimated from placement")
    say("note: the macro figure is an estimate at 1.2 mW a macro")
    passed, figures = judge(work / "reports")
    table = work / "power_table.rst"
    write_table(table, work / "reports", figures, sources)
    say(f"wrote {table}")
    return passed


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


def window_saif(source, path, start_ps, end_ps):
    """Keep the harness's scope of a Verilator SAIF and cut its durations to the window.

    Verilator counts the time before the dump started as time at 0, so that
    time is taken off T0. OpenSTA reads one top scope only, and the package's
    scope is dropped."""
    time_at_zero = re.compile(r"\(T0 (\d+)\)")
    depth = 0
    skipping = False
    with open(source) as reading, open(path, "w") as writing:
        for line in reading:
            before = depth
            depth += line.count("(") - line.count(")")
            if before == 1 and line.lstrip().startswith("(INSTANCE ") and line.split()[1] != SCOPE.split("/")[0]:
                skipping = True
            if skipping:
                skipping = depth > 1
                continue
            if line.startswith("(DURATION"):
                line = f"(DURATION {end_ps - start_ps})\n"
            elif "(T0 " in line:
                match = time_at_zero.search(line)
                zero = int(match.group(1)) - start_ps
                if zero < 0:
                    raise CannotRun(f"{source}: a net is at 0 for less time than the window allows")
                line = f"{line[:match.start()]}(T0 {zero}){line[match.end():]}"
            writing.write(line)
    if depth != 0:
        raise CannotRun(f"{source}: the SAIF ends inside a scope")


def flop_annotation(path, netlist):
    """Check that the simulation gave every flop output its own activity."""
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    missing = {line.strip().replace("\\", "") for line in path.read_text().splitlines() if line.startswith(" ")}
    flops = 0
    for instance, cell, pins in netlist.instances:
        if not FLOP.match(cell):
            continue
        flops += 1
        for pin in ("Q", "QN"):
            if pin in pins and f"{instance.replace(chr(92), '')}/{pin}" in missing:
                raise CannotRun(f"{path}: the output {instance}/{pin} has no simulated activity")
    return f"every one of {flops} flop outputs has simulated activity"


def parasitic_annotation(path, netlist):
    """Check that every driver with a net took its wires from the SPEF."""
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    text = path.read_text()
    found = {kind: int(number) for number, kind in
             re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", text, re.M)}
    if set(found) != {"unannotated", "partially unannotated"}:
        raise CannotRun(f"{path}: no parasitic annotation counts")
    drivers = [line.strip().replace("\\", "") for line in text.splitlines() if line.startswith(" ")]
    if len(drivers) != found["unannotated"] + found["partially unannotated"]:
        raise CannotRun(f"{path}: {len(drivers)} drivers listed, {sum(found.values())} counted")
    # The tree's dummy loads and the unread inputs drive nothing, so they need no wires
    loaded = drivers_with_loads(netlist, drivers)
    if loaded:
        raise CannotRun(f"{path}: {loaded[0]} drives a net without extracted parasitics")
    return f"every driver with a load is annotated from the SPEF ({len(drivers)} drive nothing)"


def drivers_with_loads(netlist, drivers):
    """The cell outputs and input ports among drivers whose net reaches a load."""
    pins_of = {instance.replace("\\", ""): pins for instance, _, pins in netlist.instances}
    found = []
    for driver in drivers:
        instance, slash, pin = driver.rpartition("/")
        if slash:
            net = (pins_of.get(instance) or {}).get(pin)
            loads = [entry for entry in netlist.connections.get(net, []) if entry[1] != pin] if net else []
            if instance not in pins_of or loads or net in netlist.ports:
                found.append(driver)
        elif driver not in netlist.ports or netlist.connections.get(netlist.canonical(driver)):
            found.append(driver)
    return found


def annotated_share(counts):
    total = sum(counts.values())
    return 100.0 * (total - counts.get("unannotated", 0)) / total if total else 0.0


def run_label(record):
    if record["run"]:
        return f"run {record['run']}"
    return f"run not given (database of {record['written']})"


def write_table(path, reports, figures, sources):
    """Write the results as reStructuredText tables for the documents."""
    eval_source = sources["hsr_eval"]
    top_source = sources["hsr_top"]
    eval_run = run_label(eval_source)
    top_run = run_label(top_source)
    prefix = SCOPE.replace("/", ".")
    lines = [".. Generated by scripts/power/check_power.py (make check-power). Do not edit.", ""]

    # Power of each part and of the whole engine
    lines += [".. list-table:: Standard-cell power at TT, in mW",
              "   :header-rows: 1", "",
              "   * - Workload",
              f"     - One partition ({eval_run})",
              f"     - Top's own cells ({top_run}, estimate)",
              "     - Whole engine, standard cells (estimate)",
              "     - Share of full load",
              "     - Limit",
              "     - With 40 macros at 1.2 mW (estimate)"]
    for workload in WORKLOADS:
        entry = figures[workload]
        copy, watts = max(entry["partitions"].items(), key=lambda item: item[1])
        limit = LIMITS.get(workload)
        verdict = "reference" if limit is None else (f"{limit:.0f}%, met" if entry["share"] <= limit
                                                    else f"{limit:.0f}%, missed")
        lines += [f"   * - {workload}",
                  f"     - {1e3 * watts:.2f} (``{copy}``)",
                  f"     - {1e3 * entry['top']:.2f}",
                  f"     - {1e3 * entry['engine']:.2f}",
                  f"     - {entry['share']:.1f}%",
                  f"     - {verdict}",
                  f"     - {1e3 * entry['engine'] + MACROS * MACRO_MW:.2f}"]
    lines.append("")

    # Each copy of the partition
    copies = sorted(figures["sustained"]["partitions"], key=lambda name: int(name.rsplit("_", 1)[1]))
    lines += [f".. list-table:: Standard-cell power of each partition copy at TT, in mW ({eval_run})",
              "   :header-rows: 1", "",
              "   * - Workload"] + [f"     - ``{copy}``" for copy in copies]
    for workload in WORKLOADS:
        lines += [f"   * - {workload}"] + [f"     - {1e3 * figures[workload]['partitions'][copy]:.2f}"
                                            for copy in copies]
    lines.append("")

    # Annotation of each level
    lines += [".. list-table:: Activity and wires of each level",
              "   :header-rows: 1", "",
              "   * - Level",
              "     - Run",
              "     - Pins annotated from the simulation",
              "     - Wires"]
    for level, record, scope in (("``hsr_eval``", eval_source, f"{prefix}.u_eval_0"),
                                 ("``hsr_top``", top_source, prefix)):
        shares = {}
        for workload in WORKLOADS:
            counts = annotation_counts(reports / workload / f"{scope}.annotation.txt")
            total = sum(counts.values())
            annotated = total - counts.get("unannotated", 0)
            shares[workload] = f"{annotated:,} of {total:,} ({annotated_share(counts):.1f}%)"
        if len(set(shares.values())) == 1:
            shares = [f"{shares['sustained']} in each workload"]
        else:
            shares = [f"{share} in {workload}" for workload, share in shares.items()]
        wires = ("extracted, " + Path(record["parasitics"]).name if record["parasitics"].endswith(".spef")
                 else record["parasitics"])
        lines += [f"   * - {level}",
                  f"     - {run_label(record)}",
                  "     - " + ", ".join(shares),
                  f"     - {wires}"]
    lines.append("")
    windows = ", ".join(f"{workload} {start} to {end} ns" for workload, (start, end) in sources["windows"].items())
    simulated = ("the testbench run on the final netlists" if sources.get("activity") == "gate"
                 else "the testbench run on the RTL, mapped onto the netlists by register name")
    lines += [f"Activity from {simulated}, over the windows {windows}.", ""]
    path.write_text("\n".join(lines))


if __name__ == "__main__":
    main()
