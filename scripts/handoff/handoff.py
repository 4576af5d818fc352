#!/usr/bin/env python3
# Hand-off views of both levels

import argparse
import csv
import hashlib
import os
import re
import shutil
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent.parent
sys.path.insert(0, str(ROOT / "scripts"))
sys.path.insert(0, str(ROOT / "scripts/power"))
from check_gating import read_netlist  # noqa: E402
from check_power import drivers_with_loads  # noqa: E402

NAME = "handoff"
FAILED = 1
CANNOT_RUN = 2
CORNERS = ("ss", "tt", "ff")
MODES = ("func", "shift")
SDC_CORNER = "SS"
PARTITIONS = 8
MACROS = 40
MACRO = "fakeregfile_64x64"
LIBERTY_GROUPS = (("AO", "211120", ".gz"), ("INVBUF", "220122", ".gz"), ("OA", "211120", ".gz"),
                  ("SIMPLE", "211120", ".gz"), ("SEQ", "220123", ""))
FLAVOURS = ("LVT", "SLVT", "RVT")
EXTRACTION = "the kit's only extraction corner"


class CannotRun(Exception):
    pass


PRINTING = threading.Lock()


def say(text):
    with PRINTING:
        print(f"{NAME}: {text}", flush=True)


def kit():
    if "FLOW_HOME" not in os.environ:
        raise CannotRun("FLOW_HOME is not set")
    return Path(os.environ["FLOW_HOME"]) / "platforms/asap7"


def kit_lefs():
    folder = kit() / "lef"
    return [folder / "asap7_tech_1x_201209.lef", folder / "asap7sc7p5t_28_L_1x_220121a.lef",
            folder / "asap7sc7p5t_28_SL_1x_220121a.lef", folder / "asap7sc7p5t_28_R_1x_220121a.lef"]


def kit_libs(corner):
    folder = kit() / "lib/NLDM"
    return [folder / f"asap7sc7p5t_{group}_{flavour}_{corner.upper()}_nldm_{date}.lib{suffix}"
            for flavour in FLAVOURS for group, date, suffix in LIBERTY_GROUPS]


def require(paths):
    for path in paths:
        if not Path(path).is_file():
            raise CannotRun(f"missing {path}")


def run_tool(command, log, env=None, timeout=3600):
    """Run one tool session with its log; a crash or a time-out means the step could not run."""
    started = time.time()
    try:
        with open(log, "w") as handle:
            result = subprocess.run(command, cwd=ROOT, stdout=handle, stderr=subprocess.STDOUT, text=True,
                                    env=dict(os.environ, **(env or {})), timeout=timeout)
    except subprocess.TimeoutExpired:
        raise CannotRun(f"{command[0]} timed out after {timeout} s, see {log}")
    if result.returncode < 0 or result.returncode > 1:
        raise CannotRun(f"{command[0]} stopped with code {result.returncode}, see {log}")
    return result.returncode, Path(log).read_text(errors="replace"), time.time() - started


def openroad(script, log, env, threads=2):
    return run_tool(["openroad", "-no_init", "-threads", str(threads), "-exit", str(script)], log, env)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def git_commit():
    try:
        head = subprocess.run(["git", "rev-parse", "HEAD"], cwd=ROOT, capture_output=True, text=True, check=True)
        status = subprocess.run(["git", "status", "--porcelain"], cwd=ROOT, capture_output=True, text=True,
                                check=True)
    except (OSError, subprocess.CalledProcessError):
        raise CannotRun("git cannot name the commit")
    return head.stdout.strip() + ("+uncommitted" if status.stdout.strip() else "")


class Level:
    """The views of one hardened level, as the flow leaves them and as handed off."""

    def __init__(self, name, out):
        self.name = name
        self.out = out
        self.sources = {}
        self.database = None
        self.context_lefs = []
        self.link_libs = []
        self.gds_children = []
        self.results = []
        self.view_transition = None
        self.view_clocks = ()

    def view(self, kind, key=""):
        suffix = {"gds": ".gds", "lef": ".lef", "netlist": ".v", "spef": ".spef"}
        if kind == "liberty":
            return self.out / f"{self.name}_{key}.lib"
        if kind == "sdc":
            return self.out / f"{self.name}_{key}.sdc"
        return self.out / f"{self.name}{suffix[kind]}"

    def result(self, kind, key, check, fault=None):
        self.results.append((kind, key, check, fault))
        say(f"{self.name} {kind}{' ' + key if key else ''}: {check}: {'FAIL, ' + fault if fault else 'passed'}")


# Sources of each level in the flow's folders
def eval_sources(folder):
    sources = {("gds", ""): folder / "6_final.gds", ("lef", ""): folder / "views/hsr_eval.lef",
               ("netlist", ""): folder / "6_final.v", ("spef", EXTRACTION): folder / "views/hsr_eval_ss.spef"}
    for corner in CORNERS:
        sources[("liberty", corner)] = folder / f"views/hsr_eval_{corner}.lib"
    return sources


def top_sources(folder):
    sources = {("gds", ""): folder / "6_final.gds", ("lef", ""): folder / "views/hsr_top.lef",
               ("netlist", ""): folder / "6_final.v", ("spef", EXTRACTION): folder / "6_final.spef"}
    for corner in CORNERS:
        sources[("liberty", corner)] = folder / f"views/hsr_top_{corner}.lib"
    return sources


def check_sources(level, faults):
    """Every view must exist and be written after the database that it comes from."""
    database = level.database
    if not database.is_file():
        faults.append(f"{level.name}: missing database {database}")
        return
    for (kind, key), path in level.sources.items():
        if not path.is_file():
            faults.append(f"{level.name}: missing {kind} {key} view {path}")
        elif path.stat().st_mtime < database.stat().st_mtime:
            faults.append(f"{level.name}: {path} is older than {database}")


def spef_body_digest(path):
    """Digest of a SPEF after its header date."""
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for line in handle:
            if not line.startswith(b"*DATE"):
                digest.update(line)
    return digest.hexdigest()


# Constraints of each mode, written from the routed database
def write_constraints(level, spef, env, work):
    jobs = []
    for mode in MODES:
        log = work / f"{level.name}_{mode}_sdc.log"
        job_env = dict(env, HANDOFF_LEVEL=level.name, HANDOFF_MODE=mode, HANDOFF_CORNER=SDC_CORNER,
                       HANDOFF_DB=str(level.database), HANDOFF_SPEF=str(spef),
                       HANDOFF_SDC=str(level.view("sdc", mode)), HANDOFF_LOG=str(work / f"{level.name}_{mode}_read.log"))
        jobs.append((mode, log, job_env))
    return jobs


def run_constraint_jobs(jobs):
    def one(job):
        level, mode, log, env = job
        say(f"{level.name}: writing the {mode} constraints at {SDC_CORNER}")
        code, text, seconds = openroad(ROOT / "scripts/handoff/write_sdc.tcl", log, env)
        return level, mode, log, code, seconds

    with ThreadPoolExecutor(max_workers=2) as pool:
        for level, mode, log, code, seconds in pool.map(one, jobs):
            sdc = level.view("sdc", mode)
            if code != 0 or not sdc.is_file():
                level.result("sdc", mode, "written by OpenSTA from the routed database",
                             f"the session stopped, see {log}")
            else:
                level.result("sdc", mode, f"written by OpenSTA from the routed database in {seconds:.0f} s")


def read_lines(path):
    return set(Path(path).read_text().split()) if Path(path).is_file() else None


# Liberty: corner conditions and delays
def liberty_figures(path):
    text = Path(path).read_text(errors="replace")
    figures = {}
    for key in ("nom_voltage", "nom_temperature"):
        match = re.search(rf"^\s*{key}\s*:\s*(-?[\d.]+)\s*;", text, re.M)
        figures[key] = float(match.group(1)) if match else None
    values = []
    for table in re.findall(r"cell_rise\s*\([^)]*\)\s*\{[^}]*?values\s*\(([^)]*)\)", text, re.S):
        values += [float(v) for v in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", table)]
    figures["mean_rise"] = sum(values) / len(values) if values else None
    return figures


def kit_conditions(corner):
    path = kit() / f"lib/NLDM/asap7sc7p5t_SEQ_LVT_{corner.upper()}_nldm_220123.lib"
    require([path])
    figures = liberty_figures(path)
    return figures["nom_voltage"], figures["nom_temperature"]


def check_liberty_corners(level):
    means = {}
    for corner in CORNERS:
        path = level.view("liberty", corner)
        if not path.is_file():
            continue
        figures = liberty_figures(path)
        voltage, temperature = kit_conditions(corner)
        check = f"conditions {figures['nom_voltage']} V, {figures['nom_temperature']} C as the kit's {corner.upper()}"
        fault = None
        if (figures["nom_voltage"], figures["nom_temperature"]) != (voltage, temperature):
            fault = f"the kit's {corner.upper()} is {voltage} V, {temperature} C"
        level.result("liberty", corner, check, fault)
        means[corner] = figures["mean_rise"]
    if len(means) == len(CORNERS):
        check = "mean cell_rise " + ", ".join(
            f"{corner.upper()} {means[corner]:.1f}" if means[corner] is not None else f"{corner.upper()} none"
            for corner in CORNERS)
        fault = None
        if None in means.values() or not means["ss"] > means["tt"] > means["ff"]:
            fault = "the delays do not fall from SS through TT to FF, so a view carries another corner's timing"
        level.result("liberty", "all", check + " ps", fault)


# Liberty: derated check arcs and input slew limits
def check_arc_pins(path):
    """Input pins with a setup or hold arc: their clocks and max_transition."""
    pins = {}
    pin = None
    direction = None
    clock = None
    for line in Path(path).read_text(errors="replace").splitlines():
        match = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)', line)
        if match:
            pin = match.group(2) if match.group(1) == "pin" else None
            direction, clock = None, None
            continue
        if pin is None:
            continue
        match = re.match(r"\s*direction\s*:\s*(\w+)\s*;", line)
        if match:
            direction = match.group(1)
            continue
        match = re.match(r"\s*max_transition\s*:\s*(-?[\d.]+)\s*;", line)
        if match and direction == "input":
            pins.setdefault(pin, {"clocks": set(), "limit": None})["limit"] = float(match.group(1))
            continue
        match = re.match(r'\s*related_pin\s*:\s*"([^"]+)"\s*;', line)
        if match:
            clock = match.group(1)
            continue
        match = re.match(r"\s*timing_type\s*:\s*(setup|hold)_rising\s*;", line)
        if match and direction == "input":
            pins.setdefault(pin, {"clocks": set(), "limit": None})["clocks"].add(clock)
    return {name: pin for name, pin in pins.items() if pin["clocks"]}


def check_arc_view(path, transition, clocks):
    """The fault of one view, or None, and what was found."""
    pins = check_arc_pins(path)
    counts = {}
    for pin in pins.values():
        for clock in pin["clocks"]:
            counts[clock] = counts.get(clock, 0) + 1
    found = f"{len(pins)} inputs with check arcs (" + ", ".join(
        f"{clock} {counts[clock]}" for clock in sorted(counts)) + ")"
    unlimited = sorted(name for name, pin in pins.items() if pin["limit"] is None)
    other = sorted(name for name, pin in pins.items() if pin["limit"] is not None and pin["limit"] != transition)
    if not pins:
        return "no input has a setup or hold arc, so the derated arcs cannot be seen", found
    if missing := sorted(set(clocks) - set(counts)):
        return f"no input checks against {', '.join(missing)}, so that clock's arcs were not derated", found
    if unlimited:
        return (f"{len(unlimited)} inputs with check arcs have no max_transition ({', '.join(unlimited[:3])}), "
                "so their arcs were not measured again"), found
    if other:
        return f"{len(other)} inputs have a max_transition other than {transition:g} ({', '.join(other[:3])})", found
    return None, found


def check_arcs(level):
    for corner in CORNERS:
        path = level.view("liberty", corner)
        if not path.is_file():
            continue
        fault, found = check_arc_view(path, level.view_transition, level.view_clocks)
        level.result("liberty", corner, f"{found}, each limited to {level.view_transition:g} ps "
                     "as the view stage derated it", fault)


# The skew window between clk and aclk, which the top's constraints carry as
# inter-clock uncertainty (Babahoyo-HSR integration notes, Clocks)
WINDOW_CONSTRAINTS = "constraints/hsr_top.sdc"


def window_uncertainty(path):
    """{(from, to, check): ps} that the constraints give the paths between the clocks."""
    text = Path(path).read_text()
    found = {}
    for name, pattern in (("setup", r"^set_clock_uncertainty -setup ([\d.]+) \[all_clocks\]$"),
                          ("hold", r"^set_clock_uncertainty -hold ([\d.]+) \[all_clocks\]$"),
                          ("early", r"^set aclk_early ([\d.]+)$"), ("late", r"^set aclk_late ([\d.]+)$")):
        match = re.search(pattern, text, re.M)
        if not match:
            raise CannotRun(f"{path} gives no {name} value of the skew window between clk and aclk")
        found[name] = float(match.group(1))
    return {("aclk", "clk", "setup"): found["setup"] + found["late"],
            ("aclk", "clk", "hold"): found["hold"] + found["early"],
            ("clk", "aclk", "setup"): found["setup"] + found["early"],
            ("clk", "aclk", "hold"): found["hold"] + found["late"]}


def check_window_sdc(path, expected):
    """The fault of one written SDC against the window, or None, and what was found."""
    pattern = (r"^set_clock_uncertainty -(rise|fall)_from \[get_clocks \{(\w+)\}\] "
               r"-(rise|fall)_to \[get_clocks \{(\w+)\}\]\s+-(setup|hold) ([\d.]+)$")
    values = {}
    for match in re.finditer(pattern, Path(path).read_text(errors="replace"), re.M):
        key = (match.group(2), match.group(4), match.group(5))
        values.setdefault(key, {})[(match.group(1), match.group(3))] = float(match.group(6))
    found = "inter-clock uncertainty of " + "; ".join(f"{start} to {end} {check} {expected[(start, end, check)]:g} ps"
                                                   for start, end, check in sorted(expected))
    for key in sorted(expected):
        edges = values.get(key, {})
        if len(edges) != 4:
            return f"{key[0]} to {key[1]} {key[2]}: {len(edges)} of 4 edge pairs carry an uncertainty", found
        wrong = [value for value in edges.values() if abs(value - expected[key]) > 0.01]
        if wrong:
            return f"{key[0]} to {key[1]} {key[2]}: {wrong[0]:g} ps, not {expected[key]:g}", found
    return None, found


def check_window(level, expected):
    for mode in MODES:
        path = level.view("sdc", mode)
        if not path.is_file():
            continue
        fault, found = check_window_sdc(path, expected)
        level.result("sdc", mode, f"carries the skew window between clk and aclk, {found}", fault)


def flow_setting(path, name):
    match = re.search(rf"^set {name} (\S+)$", (ROOT / path).read_text(), re.M)
    if not match:
        raise CannotRun(f"{path} sets no {name}")
    return float(match.group(1))


# Abstract and timing views by OpenROAD and OpenSTA
def read_views(level, work):
    libs = []
    for corner in CORNERS:
        path = level.view("liberty", corner)
        match = re.match(r"\s*library\s*\(\s*(\S+?)\s*\)", path.read_text(errors="replace")[:200]) \
            if path.is_file() else None
        libs += [corner, match.group(1) if match else "unnamed", str(path)]
    folder = work / f"{level.name}_views"
    folder.mkdir(parents=True, exist_ok=True)
    env = dict(HANDOFF_BLOCK=level.name, HANDOFF_CONTEXT_LEFS=" ".join(str(p) for p in level.context_lefs),
               HANDOFF_LEF=str(level.view("lef")), HANDOFF_LIBS=" ".join(libs), HANDOFF_OUT=str(folder))
    say(f"{level.name}: reading the LEF and the Liberty views with OpenROAD")
    code, text, seconds = openroad(ROOT / "scripts/handoff/read_views.tcl", folder / "session.log", env, threads=1)
    lef_line = re.search(r"^readback: lef .*$", text, re.M)
    if code != 0 or not lef_line:
        level.result("lef", "", "read by OpenROAD", f"not read, see {folder / 'session.log'}")
    else:
        level.result("lef", "", "read by OpenROAD: " + lef_line.group(0)[len("readback: lef "):])
    lef_pins = read_lines(folder / "lef_pins.txt")
    supplies = read_lines(folder / "lef_supplies.txt") or set()
    for corner in CORNERS:
        line = re.search(rf"^readback: liberty {corner} (.*)$", text, re.M)
        pins = read_lines(folder / f"lib_pins_{corner}.txt")
        if not line or pins is None:
            reason = line.group(1) if line else f"not read, see {folder / 'session.log'}"
            error = re.search(r"^\[ERROR [^\]]*\] (.*)$", text, re.M)
            if line and error:
                reason += f" ({error.group(1)})"
            level.result("liberty", corner, "read by OpenSTA", reason)
        elif lef_pins is None or not lef_pins <= pins or not pins - lef_pins <= supplies:
            missing = sorted((lef_pins or set()) - pins)[:5]
            extra = sorted(pins - (lef_pins or set()))[:5]
            level.result("liberty", corner, "read by OpenSTA",
                         f"its pins differ from the LEF's (missing {missing}, extra {extra})")
        else:
            # The top's view lists its supplies as plain inputs, which times nothing
            plain = sorted(pins - lef_pins)
            note = f", and the supplies {', '.join(plain)} as plain input pins" if plain else ""
            level.result("liberty", corner, f"read by OpenSTA, the LEF's {len(lef_pins)} signal pins{note}")
    return lef_pins


# Netlist with its parasitics and each mode's constraints by OpenSTA
def read_netlist_views(level, lef_pins, work):
    folder = work / f"{level.name}_netlist"
    folder.mkdir(parents=True, exist_ok=True)
    base = dict(HANDOFF_BLOCK=level.name, HANDOFF_LINK_LIBS=" ".join(str(p) for p in level.link_libs),
                HANDOFF_NETLIST=str(level.view("netlist")))
    sessions = [("spef", dict(base, HANDOFF_SPEF=str(level.view("spef")), HANDOFF_OUT=str(folder / "spef")))]
    sessions += [(mode, dict(base, HANDOFF_SDC=str(level.view("sdc", mode)), HANDOFF_OUT=str(folder / mode)))
                 for mode in MODES]

    def one(session):
        label, env = session
        Path(env["HANDOFF_OUT"]).mkdir(parents=True, exist_ok=True)
        say(f"{level.name}: reading the netlist with {'its SPEF' if label == 'spef' else 'the ' + label + ' SDC'}"
            " in OpenSTA")
        log = Path(env["HANDOFF_OUT"]) / "session.log"
        return label, log, run_tool(["sta", "-no_init", "-exit", str(ROOT / "scripts/handoff/read_netlist.tcl")],
                                    log, env)

    with ThreadPoolExecutor(max_workers=3) as pool:
        outcomes = list(pool.map(one, sessions))
    for label, log, (code, text, seconds) in outcomes:
        linked = re.search(r"^readback: netlist .*$", text, re.M)
        if label == "spef":
            if code != 0 or not linked:
                level.result("netlist", "", "read and linked by OpenSTA", f"not linked, see {log}")
                level.result("spef", EXTRACTION, "read by OpenSTA onto the netlist", "the netlist was not linked")
                continue
            ports = read_lines(log.parent / "netlist_ports.txt")
            fault = None
            if lef_pins is not None and ports != lef_pins:
                fault = (f"its ports differ from the LEF's (missing {sorted(lef_pins - ports)[:5]}, "
                         f"extra {sorted(ports - lef_pins)[:5]})")
            level.result("netlist", "", "read and linked by OpenSTA: " + linked.group(0)[len("readback: netlist "):],
                         fault)
            level.result("spef", EXTRACTION, *spef_annotation(level, log.parent / "parasitics.txt", text))
        else:
            level.result("sdc", label, *sdc_reading(text, log, code))


def spef_annotation(level, path, text):
    check = "read by OpenSTA onto the linked netlist"
    if "readback: spef read" not in text or not path.is_file():
        return check, "the SPEF was not read"
    report = path.read_text()
    found = {kind: int(number) for number, kind in
             re.findall(r"^Found (\d+) (unannotated|partially unannotated) drivers\.$", report, re.M)}
    if set(found) != {"unannotated", "partially unannotated"}:
        return check, f"no annotation counts in {path}"
    drivers = [line.strip().replace("\\", "") for line in report.splitlines() if line.startswith(" ")]
    if len(drivers) != sum(found.values()):
        return check, f"{path} lists {len(drivers)} drivers for {sum(found.values())} counted"

    # The clock tree's dummy loads drive no net and need no wires
    netlist = read_netlist(level.view("netlist"))
    loaded = drivers_with_loads(netlist, drivers)
    if loaded:
        return check, f"{len(loaded)} drivers of loads without parasitics, first {loaded[0]}"
    return (f"{check}: every driver of the {len(netlist.connections):,} connected nets annotated, "
            f"{len(drivers)} drivers without a load", None)


def sdc_reading(text, log, code):
    check = "read by OpenSTA onto the linked netlist"
    match = re.search(r"^readback: sdc reading .*?$(.*?)^readback: sdc read$", text, re.M | re.S)
    if code != 0 or not match:
        return check, f"not read, see {log}"
    complaints = [line for line in match.group(1).splitlines() if re.search(r"\b(Warning|Error)\b", line)]
    if complaints:
        return check, f"{len(complaints)} warnings, first '{complaints[0].strip()}'"
    clocks = re.search(r"^readback: sdc clocks (.*)$", text, re.M)
    setup = re.search(r"^readback: sdc setup (\S+) ps$", text, re.M)
    if not clocks or not clocks.group(1).strip() or not setup:
        return check, f"no clock or no timed path, see {log}"
    return f"{check} without a warning, clocks {clocks.group(1)}, with timed paths", None


# Layout by KLayout
def read_layout(level, work):
    python = os.environ.get("PYTHON_EXE") or sys.executable
    command = [python, str(ROOT / "scripts/handoff/read_gds.py"), str(level.view("gds")), "--lef",
               str(level.view("lef")), "--block", level.name] + level.gds_children
    say(f"{level.name}: reading the GDS with KLayout")
    log = work / f"{level.name}_gds.log"
    code, text, seconds = run_tool(command, log)
    lines = [line[len("readback: gds "):] for line in text.splitlines() if line.startswith("readback: gds ")]
    faults = [line[len("FAIL "):] for line in lines if line.startswith("FAIL ")]
    if code != 0 or faults or not lines:
        level.result("gds", "", "read by KLayout", "; ".join(faults) or f"not read, see {log}")
    else:
        level.result("gds", "", "read by KLayout: " + "; ".join(lines[1:]))


def read_back(level, work):
    lef_pins = read_views(level, work)
    check_liberty_corners(level)
    if level.view_transition is not None:
        check_arcs(level)
    read_layout(level, work)
    read_netlist_views(level, lef_pins, work)


# Manifest
def write_manifest(path, levels, runs, commit, notes):
    rows = []
    for level in levels:
        for (kind, key), source in level.sources.items():
            rows.append((level, kind, key, level.view(kind, key if kind == "liberty" else ""), source))
        for mode in MODES:
            rows.append((level, "sdc", mode, level.view("sdc", mode), None))
    lines = [".. Generated by scripts/handoff/handoff.py (make handoff). Do not edit.", "",
             "Hand-off manifest", "=================", "",
             f"Commit ``{commit}``. " + " ".join(f"``{level.name}`` is run {runs[level.name]}." for level in levels),
             "", ".. list-table::", "   :header-rows: 1", "",
             "   * - Level", "     - Kind", "     - Corner or mode", "     - File", "     - Run", "     - Bytes",
             "     - SHA-256", "     - Read back"]
    table = []
    for level, kind, key, view, source in rows:
        exists = view.is_file()
        checks = [r for r in level.results if r[0] == kind and r[1] in (key, "all", "")]
        if kind == "spef":
            checks = [r for r in level.results if r[0] == "spef"]
        verdict = "no" if not checks else ("FAIL" if any(r[3] for r in checks) else "yes")
        size = view.stat().st_size if exists else 0
        digest = sha256(view) if exists else "missing"
        table.append([level.name, kind, key or "-", f"{level.name}/{view.name}", runs[level.name], commit,
                      str(size), digest, verdict])
        lines += [f"   * - ``{level.name}``", f"     - {kind}", f"     - {key or '-'}",
                  f"     - ``{level.name}/{view.name}``", f"     - {runs[level.name]}", f"     - {size:,}",
                  f"     - ``{digest}``", f"     - {verdict}"]
    lines += ["", "Read back", "---------", ""]
    for level in levels:
        for kind, key, check, fault in level.results:
            lines.append(f"* ``{level.name}`` {kind}{' ' + key if key else ''}: {check}"
                         + (f". FAILED: {fault}." if fault else "."))
    lines += ["", "Sources and what was not read back", "----------------------------------", ""]
    lines += [f"* {note}" for note in notes]
    path.write_text("\n".join(lines) + "\n")
    with open(path.with_suffix(".csv"), "w", newline="") as handle:
        handle.write("# Generated by scripts/handoff/handoff.py (make handoff). Do not edit.\n")
        writer = csv.writer(handle)
        writer.writerow(["level", "kind", "corner_or_mode", "file", "run", "commit", "bytes", "sha256",
                         "read_back"])
        writer.writerows(table)


def collect(args):
    for tool in ("openroad", "sta", "git"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    if not args.eval_run or not args.top_run:
        raise CannotRun("name the runs: EVAL_RUN_NUMBER and TOP_RUN_NUMBER")
    out = args.out.resolve()
    work = out / "readback"
    if out.exists():
        shutil.rmtree(out)
    work.mkdir(parents=True)
    commit = git_commit()
    say(f"collecting partition run {args.eval_run} and top run {args.top_run} at {commit} into {out}")

    # Find each level's views
    evaluator = Level("hsr_eval", out / "hsr_eval")
    evaluator.database = args.eval.resolve() / "6_final.odb"
    evaluator.sources = eval_sources(args.eval.resolve())
    top = Level("hsr_top", out / "hsr_top")
    top.database = args.top.resolve() / "6_final.odb"
    top.sources = top_sources(args.top.resolve())
    evaluator.view_transition = flow_setting("flow/eval/settings.tcl", "view_setup_transition")
    evaluator.view_clocks = ("clk",)
    top.view_transition = flow_setting("flow/top/settings.tcl", "view_setup_transition")
    top.view_clocks = ("clk", "aclk")
    faults = []
    for level in (evaluator, top):
        check_sources(level, faults)
    top_gds, eval_gds = top.sources[("gds", "")], evaluator.sources[("gds", "")]
    if top_gds.is_file() and eval_gds.is_file() and top_gds.stat().st_mtime < eval_gds.stat().st_mtime:
        faults.append(f"{top_gds} is older than the partition layout {eval_gds} that it merges")

    # The kit's rules hold one extraction corner, so the three partition files must agree
    spefs = [args.eval.resolve() / f"views/hsr_eval_{corner}.spef" for corner in CORNERS]
    if all(path.is_file() for path in spefs):
        digests = {spef_body_digest(path) for path in spefs}
        if len(digests) != 1:
            faults.append("the partition's SPEF files of SS, TT and FF differ, so the extraction has corners "
                          "that the hand-off must name")
        else:
            say("hsr_eval: the SS, TT and FF SPEF files carry the same parasitics, the kit's one corner")
    for fault in faults:
        say(f"FAIL {fault}")
    if faults:
        return False

    # Copy the views
    for level in (evaluator, top):
        level.out.mkdir(parents=True)
        for (kind, key), source in level.sources.items():
            shutil.copy2(source, level.view(kind, key if kind == "liberty" else ""))
        say(f"{level.name}: copied {len(level.sources)} views")

    # Write the constraints of each mode
    macro_lib = args.macro_lib.resolve()
    require([macro_lib])
    env = dict(EVAL_VIEWS=str(args.eval.resolve() / "views"), MACRO_LIB=str(macro_lib))
    jobs = [(level, mode, log, job_env) for level, spef in ((evaluator, evaluator.view("spef")),
                                                            (top, top.view("spef")))
            for mode, log, job_env in write_constraints(level, spef, env, work)]
    run_constraint_jobs(jobs)
    check_window(top, window_uncertainty(ROOT / WINDOW_CONSTRAINTS))

    # Read every view back
    evaluator.context_lefs = kit_lefs()
    evaluator.link_libs = kit_libs(SDC_CORNER)
    top.context_lefs = kit_lefs() + [kit() / f"lef/{MACRO}.lef", evaluator.view("lef")]
    top.link_libs = kit_libs(SDC_CORNER) + [macro_lib, evaluator.view("liberty", SDC_CORNER.lower())]
    require(evaluator.context_lefs + top.context_lefs + top.link_libs)
    top.gds_children = ["--child", f"hsr_eval={evaluator.view('gds')}:{evaluator.view('lef')}:{PARTITIONS}",
                        "--empty", f"{MACRO}={kit() / f'lef/{MACRO}.lef'}:{MACROS}"]
    for level in (evaluator, top):
        read_back(level, work)

    notes = [f"``{level.name}`` {kind}{' ' + key if key else ''} from ``{source}``"
             for level in (evaluator, top) for (kind, key), source in level.sources.items()]
    notes += [
        "Each Liberty view was written by the flow's view stage in a session with only its own corner loaded "
        "(flow/eval/13_views.tcl and flow/top/12_views.tcl), from constraints without a driving cell on the "
        "clock ports.",
        f"The SDC of each mode was written by scripts/handoff/write_sdc.tcl at {SDC_CORNER} from the routed "
        "database and its SPEF, with clocks propagated, so each port delay names its reference register.",
        "The kit's extraction rules hold one corner. The partition's SS, TT and FF SPEF files were found to "
        "carry the same parasitics, and one of them is handed off.",
        "Not read back: whether the top's timing views were written against the partition views handed off "
        "here, and the layout against DRC and LVS, which sign-off judges.",
        "Figures that rest on the macro's typical-only timing view are estimates.",
    ]
    runs = {"hsr_eval": args.eval_run, "hsr_top": args.top_run}
    manifest = out / "manifest.rst"
    write_manifest(manifest, (evaluator, top), runs, commit, notes)
    say(f"wrote {manifest} and {manifest.with_suffix('.csv')}")
    failed = [r for level in (evaluator, top) for r in level.results if r[3]]
    return not failed


def check_case(args):
    """Read back the views of one small block in a folder, without the flow's databases."""
    for tool in ("openroad", "sta"):
        if shutil.which(tool) is None:
            raise CannotRun(f"{tool} is not on PATH")
    folder = args.views.resolve()
    work = folder / "readback"
    work.mkdir(exist_ok=True)
    level = Level(args.block, folder)
    level.context_lefs = kit_lefs()
    level.link_libs = kit_libs(SDC_CORNER)
    views = [level.view(kind) for kind in ("gds", "lef", "netlist", "spef")]
    views += [level.view("liberty", corner) for corner in CORNERS] + [level.view("sdc", mode) for mode in MODES]
    missing = [str(path) for path in views if not path.is_file()]
    if missing:
        say(f"FAIL missing views {', '.join(missing)}")
        return False
    say(f"reading back the views of {args.block} in {folder}")
    read_back(level, work)
    return not any(r[3] for r in level.results)


def check_arcs_case(args):
    """Check the derated arcs of one Liberty file alone."""
    if not args.arcs.is_file():
        raise CannotRun(f"no Liberty file {args.arcs}")
    fault, found = check_arc_view(args.arcs, args.transition, tuple(args.clocks.split(",")))
    say(f"{args.arcs}: {found}: {'FAIL, ' + fault if fault else 'passed'}")
    return fault is None


def check_window_case(args):
    """Check one written SDC against the window of the constraints alone."""
    if not args.window.is_file():
        raise CannotRun(f"no SDC file {args.window}")
    fault, found = check_window_sdc(args.window, window_uncertainty(args.constraints))
    say(f"{args.window}: skew window, {found}: {'FAIL, ' + fault if fault else 'passed'}")
    return fault is None


def main():
    parser = argparse.ArgumentParser(description="Collect, write and read back the hand-off views")
    parser.add_argument("--eval", type=Path, help="the partition's flow folder")
    parser.add_argument("--top", type=Path, help="the top's flow folder")
    parser.add_argument("--macro-lib", type=Path, default=ROOT / f"build/views/{MACRO}.lib")
    parser.add_argument("--eval-run", default="")
    parser.add_argument("--top-run", default="")
    parser.add_argument("--out", type=Path, default=ROOT / "build/handoff")
    parser.add_argument("--views", type=Path, help="read back one block's views in this folder and collect nothing")
    parser.add_argument("--block", help="the block of --views")
    parser.add_argument("--arcs", type=Path, help="check the derated arcs of this Liberty file alone")
    parser.add_argument("--transition", type=float, help="the input slew limit of --arcs, in ps")
    parser.add_argument("--clocks", default="clk", help="the clocks of --arcs, comma-separated")
    parser.add_argument("--window", type=Path, help="check the skew window of this written SDC alone")
    parser.add_argument("--constraints", type=Path, default=ROOT / WINDOW_CONSTRAINTS,
                        help="the constraints whose window --window must carry")
    args = parser.parse_args()
    started = time.time()
    try:
        if args.window:
            passed = check_window_case(args)
        elif args.arcs:
            if args.transition is None:
                parser.error("give --transition with --arcs")
            passed = check_arcs_case(args)
        elif args.views:
            if not args.block:
                parser.error("give --block with --views")
            passed = check_case(args)
        else:
            if not args.eval or not args.top:
                parser.error("give --eval and --top, or --views")
            passed = collect(args)
    except CannotRun as problem:
        say(str(problem))
        say(f"FAIL, could not run ({time.time() - started:.0f} s)")
        sys.exit(CANNOT_RUN)
    if not passed:
        say(f"FAIL ({time.time() - started:.0f} s)")
        sys.exit(FAILED)
    say(f"PASS ({time.time() - started:.0f} s)")


if __name__ == "__main__":
    main()
