#!/usr/bin/env python3
# Clock gate coverage of flops

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys
from collections import Counter, defaultdict
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-gating"
LIMIT_PERCENT = 92.0
FAILED = 1
CANNOT_RUN = 2

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)\w*_ASAP7_75t_(R|L|SL)$")
LATCH = re.compile(r"^(DHL|DLL)\w*_ASAP7_75t_(R|L|SL)$")
CLOCK_GATE = re.compile(r"^ICGx\w+_ASAP7_75t_(R|L|SL)$")
REPEATER = re.compile(r"^(BUFx|INVx|CKINVDCx|HB\d)\w*_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|FILLERxp5|DECAP)\w*_ASAP7_75t_(R|L|SL)$")


class CannotRun(Exception):
    pass


def say(name, text):
    print(f"{name}: {text}", flush=True)


# Cell pin directions from the kit's LEF files
def cell_lefs():
    flow_home = os.environ.get("FLOW_HOME")
    if not flow_home:
        raise CannotRun("FLOW_HOME is not set")
    folder = Path(flow_home) / "platforms/asap7/lef"
    lefs = sorted(folder.glob("asap7sc7p5t_28_*_1x_*.lef"))
    if not lefs:
        raise CannotRun(f"no cell LEF in {folder}")
    return lefs


def read_pin_directions(lefs):
    directions = {}
    for lef in lefs:
        if not Path(lef).is_file():
            raise CannotRun(f"missing LEF {lef}")
        opener = gzip.open if str(lef).endswith(".gz") else open
        macro = None
        pin = None
        with opener(lef, "rt") as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                    directions.setdefault(macro, {})
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions[macro][pin] = words[1].lower()
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = None
    return directions


# Structural Verilog reader for one flat module
TOKEN = re.compile(r"""
    (?P<space>\s+|//[^\n]*|/\*.*?\*/|\(\*.*?\*\))
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<mark>[()\[\]{},;.:=#])
""", re.VERBOSE | re.DOTALL)


def tokenize(text):
    tokens = []
    position = 0
    length = len(text)
    while position < length:
        match = TOKEN.match(text, position)
        if not match:
            raise CannotRun(f"netlist: cannot read text at '{text[position:position + 40]}'")
        position = match.end()
        kind = match.lastgroup
        if kind == "space":
            continue
        value = match.group(kind)
        if kind == "escaped":
            value = value[1:]
        tokens.append((kind, value))
    return tokens


class Netlist:
    def __init__(self, path):
        self.path = path
        self.module = None
        self.ports = {}
        self.instances = []
        self.aliases = {}
        self.connections = defaultdict(list)

    def canonical(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def finish(self):
        for index, (_, _, pins) in enumerate(self.instances):
            for pin, net in pins.items():
                if net is not None:
                    pins[pin] = self.canonical(net)
                    self.connections[pins[pin]].append((index, pin))

    def count_cells(self):
        return Counter(cell for _, cell, _ in self.instances)


def read_expression(tokens, position):
    """Read a net reference, constant or concatenation; returns (net or None, bits, position)."""
    kind, value = tokens[position]
    if value == "{":
        depth = 1
        position += 1
        while depth:
            if tokens[position][1] == "{":
                depth += 1
            elif tokens[position][1] == "}":
                depth -= 1
            position += 1
        return None, "concatenation", position
    if kind == "number":
        return None, "constant", position + 1
    if kind not in ("name", "escaped"):
        raise CannotRun(f"netlist: unexpected '{value}' in a connection")
    net = value
    position += 1
    if position < len(tokens) and tokens[position][1] == "[":
        end = position
        while tokens[end][1] != "]":
            end += 1
        select = "".join(v for _, v in tokens[position + 1:end])
        position = end + 1
        if ":" in select:
            return None, "range", position
        net = f"{net}[{select}]"
    return net, "net", position


def read_concatenation(tokens, position):
    """Expand {a, b[3], 2'b01, c[1:0]} into bits, most significant first; None if a width is unknown."""
    bits = []
    known = True
    position += 1
    while tokens[position][1] != "}":
        kind, value = tokens[position]
        if value == ",":
            position += 1
        elif value == "{":
            inner, position = read_concatenation(tokens, position)
            if inner is None:
                known = False
            else:
                bits += inner
        elif kind == "number":
            width = re.match(r"^(\d+)'", value)
            if width:
                bits += [None] * int(width.group(1))
            else:
                known = False
            position += 1
        elif kind in ("name", "escaped"):
            position += 1
            if tokens[position][1] == "[":
                end = position
                while tokens[end][1] != "]":
                    end += 1
                select = [v for _, v in tokens[position + 1:end]]
                position = end + 1
                if len(select) == 3 and select[1] == ":":
                    high, low = int(select[0]), int(select[2])
                    step = -1 if high >= low else 1
                    bits += [f"{value}[{b}]" for b in range(high, low + step, step)]
                else:
                    bits.append(f"{value}[{''.join(select)}]")
            else:
                bits.append(value)
        else:
            raise CannotRun(f"netlist: unexpected '{value}' in a concatenation")
    return (bits if known else None), position + 1


def read_netlist(path):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing netlist {path}")
    opener = gzip.open if path.suffix == ".gz" else open
    with opener(path, "rt") as handle:
        tokens = tokenize(handle.read())

    netlist = Netlist(path)
    modules = 0
    position = 0
    count = len(tokens)
    while position < count:
        kind, value = tokens[position]
        if value == "module":
            modules += 1
            netlist.module = tokens[position + 1][1]
            while tokens[position][1] != ";":
                position += 1
            position += 1
        elif value == "endmodule":
            position += 1
        elif value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            direction = value
            position += 1
            width = None
            if tokens[position][1] == "[":
                high = int(tokens[position + 1][1])
                low = int(tokens[position + 3][1])
                width = (high, low)
                position += 5
            while tokens[position][1] != ";":
                kind, name = tokens[position]
                if kind in ("name", "escaped") and direction in ("input", "output", "inout"):
                    if width:
                        step = 1 if width[0] >= width[1] else -1
                        for bit in range(width[1], width[0] + step, step):
                            netlist.ports[f"{name}[{bit}]"] = direction
                    else:
                        netlist.ports[name] = direction
                position += 1
            position += 1
        elif value == "assign":
            left, left_kind, position = read_expression(tokens, position + 1)
            if tokens[position][1] != "=":
                raise CannotRun(f"netlist: cannot read an assign near token {position}")
            right, right_kind, position = read_expression(tokens, position + 1)
            if tokens[position][1] != ";":
                raise CannotRun(f"netlist: cannot read an assign near token {position}")
            position += 1
            if left_kind == "net" and right_kind == "net":
                left_root = netlist.canonical(left)
                right_root = netlist.canonical(right)
                if left_root != right_root:
                    # Keep a port name as the net's name
                    if left_root in netlist.ports and right_root not in netlist.ports:
                        netlist.aliases[right_root] = left_root
                    else:
                        netlist.aliases[left_root] = right_root
            elif left_kind != "net" or right_kind not in ("constant", "net"):
                raise CannotRun(f"netlist: unsupported assign of a {left_kind} from a {right_kind}")
        elif kind in ("name", "escaped"):
            cell = value
            position += 1
            if tokens[position][1] == "#":
                raise CannotRun(f"netlist: parameterized instance of {cell}")
            instance = tokens[position][1]
            position += 1
            if tokens[position][1] != "(":
                raise CannotRun(f"netlist: cannot read instance {instance} of {cell}")
            position += 1
            pins = {}
            while tokens[position][1] != ")":
                if tokens[position][1] == ",":
                    position += 1
                    continue
                if tokens[position][1] != ".":
                    raise CannotRun(f"netlist: instance {instance} connects by order")
                pin = tokens[position + 1][1]
                position += 2
                if tokens[position][1] != "(":
                    raise CannotRun(f"netlist: cannot read pin {pin} of {instance}")
                position += 1
                if tokens[position][1] == ")":
                    net, net_kind = None, "open"
                elif tokens[position][1] == "{":
                    bits, position = read_concatenation(tokens, position)
                    net, net_kind = None, "concatenation"
                    if bits is not None:
                        for index, bit in enumerate(reversed(bits)):
                            pins[f"{pin}[{index}]"] = bit
                else:
                    net, net_kind, position = read_expression(tokens, position)
                if tokens[position][1] != ")":
                    raise CannotRun(f"netlist: cannot read pin {pin} of {instance}")
                position += 1
                if net_kind != "concatenation":
                    pins[pin] = net if net_kind == "net" else None
            position += 1
            if tokens[position][1] != ";":
                raise CannotRun(f"netlist: no ';' after instance {instance}")
            position += 1
            netlist.instances.append((instance, cell, pins))
        else:
            raise CannotRun(f"netlist: unexpected '{value}' at token {position}")
    if modules != 1:
        raise CannotRun(f"netlist: {path} holds {modules} modules; a flat netlist of one module is needed")
    netlist.finish()
    return netlist


# Netlist of a database, written by OpenROAD
def netlist_of(path, work, name):
    path = Path(path)
    if not path.is_file():
        raise CannotRun(f"missing {path}")
    if path.suffix != ".odb":
        return path
    if shutil.which("openroad") is None:
        raise CannotRun("openroad is not on PATH")
    work.mkdir(parents=True, exist_ok=True)
    verilog = work / f"{path.stem}.v"
    script = work / f"{path.stem}_write.tcl"
    script.write_text(f"read_db {{{path.resolve()}}}\nwrite_verilog {{{verilog}}}\n")
    say(name, f"writing the netlist of {path}")
    result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                            capture_output=True, text=True, timeout=600)
    if result.returncode != 0 or not verilog.is_file():
        print(result.stdout + result.stderr)
        raise CannotRun(f"openroad could not write the netlist of {path}")
    return verilog


def driver_of(netlist, directions, net):
    """Return (instance index, pin) of the net's driver, 'port' for an input port, or None."""
    if netlist.ports.get(net) == "input":
        return "port"
    for index, pin in netlist.connections.get(net, []):
        cell = netlist.instances[index][1]
        if directions.get(cell, {}).get(pin) == "output":
            return index, pin
    return None


def trace_clock(netlist, directions, net):
    """Follow a clock net back through buffers and inverters; returns (gated, reason)."""
    seen = set()
    while net is not None and net not in seen:
        seen.add(net)
        driver = driver_of(netlist, directions, net)
        if driver == "port":
            return False, f"port {net}"
        if driver is None:
            return False, "undriven"
        index, pin = driver
        instance, cell, pins = netlist.instances[index]
        if CLOCK_GATE.match(cell) and pin == "GCLK":
            return True, instance
        if REPEATER.match(cell):
            net = pins.get("A")
            continue
        return False, f"{cell} {instance}"
    return False, "loop or open input"


def gating_figures(netlist, directions, name, label):
    flops = [(instance, pins) for instance, cell, pins in netlist.instances if FLOP.match(cell)]
    latches = sum(1 for _, cell, _ in netlist.instances if LATCH.match(cell))
    gates = sum(1 for _, cell, _ in netlist.instances if CLOCK_GATE.match(cell))
    gated = 0
    free = Counter()
    for instance, pins in flops:
        if "CLK" not in pins:
            raise CannotRun(f"flop {instance} has no CLK pin")
        ok, reason = trace_clock(netlist, directions, pins["CLK"])
        if ok:
            gated += 1
        else:
            free[reason] += 1
    total = len(flops)
    share = 100.0 * gated / total if total else 0.0
    say(name, f"{label}: {total} flops, {gated} behind a clock gate, {total - gated} on a free clock, "
              f"{gates} clock gates, {latches} latches")
    for reason, number in free.most_common(8):
        say(name, f"{label}:   {number} flops clocked from {reason}")
    say(name, f"{label}: gated share {share:.1f}% (limit at least {LIMIT_PERCENT:.0f}%)")
    return total, gated


def main():
    parser = argparse.ArgumentParser(description="Share of flops whose clock comes from a clock gate")
    parser.add_argument("--eval", type=Path, help="hsr_eval database or netlist")
    parser.add_argument("--top", type=Path, help="hsr_top database or netlist, for the top's own flops")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/gating")
    args = parser.parse_args()
    if not args.eval and not args.top:
        parser.error("give --eval, --top or both")

    try:
        directions = read_pin_directions(cell_lefs())
        results = {}
        partitions = 0
        for label, path in (("hsr_eval", args.eval), ("hsr_top", args.top)):
            if not path:
                continue
            verilog = netlist_of(path, args.work, NAME)
            say(NAME, f"reading {verilog}")
            netlist = read_netlist(verilog)
            if label == "hsr_top":
                partitions = sum(1 for _, cell, _ in netlist.instances if cell == "hsr_eval")
            results[label] = gating_figures(netlist, directions, NAME, netlist.module)
    except (CannotRun, subprocess.TimeoutExpired) as problem:
        say(NAME, str(problem))
        say(NAME, "FAIL")
        sys.exit(CANNOT_RUN)

    # Judge each level, and the whole design when both are given
    passed = True
    for label, (total, gated) in results.items():
        if total == 0:
            say(NAME, f"{label}: no flops found")
            passed = False
        elif 100.0 * gated < LIMIT_PERCENT * total:
            passed = False
    if "hsr_eval" in results and "hsr_top" in results:
        eval_total, eval_gated = results["hsr_eval"]
        top_total, top_gated = results["hsr_top"]
        total = partitions * eval_total + top_total
        gated = partitions * eval_gated + top_gated
        share = 100.0 * gated / total if total else 0.0
        say(NAME, f"design: {partitions} partitions and the top, {total} flops, {gated} gated, "
                  f"share {share:.1f}%")
        if partitions == 0 or 100.0 * gated < LIMIT_PERCENT * total:
            passed = False
    if not passed:
        say(NAME, "FAIL")
        sys.exit(FAILED)
    say(NAME, "PASS")


if __name__ == "__main__":
    main()
