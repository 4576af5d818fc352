#!/usr/bin/env python3
# STATUS.BUSY bench of hsr_top, run with Icarus
#
# Compiles the top's RTL (the files that the design description lists, from a
# patched copy of rtl/ with --patch) with the STATUS.BUSY bench, and runs it
# once for each plusargs entry of that bench in the top's sign-off
# configuration, which also hands the bench to the sign-off command's coverage
# and mutant checks. Exit code 0: every run printed BENCH PASS and no BENCH
# FAIL. Exit code 1: a run failed. Exit code 2: the check could not run (a
# missing tool or file, a patch that does not apply, a compile error, a crash,
# a run with no verdict, a time-out).

import argparse
import json
import shutil
import subprocess
import sys
import tomllib
from pathlib import Path

from check_xprop import ICG_MODEL

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-busy"
BENCH_TOP = "hsr_busy_tb"
FAILED = 1
CANNOT_RUN = 2


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(code, text):
    say(text)
    say("FAIL")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description="Run the STATUS.BUSY bench of hsr_top")
    parser.add_argument("--patch", type=Path, help="unified diff applied to a copy of rtl/ first")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/busy")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for each run")
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(CANNOT_RUN, f"{tool} is not on PATH")

    # The design's files and first clock, and the bench's runs
    try:
        design = json.loads((ROOT / "designs/hsr_top.json").read_text())
        config = tomllib.loads((ROOT / "signoff/hsr_top.toml").read_text())
    except (OSError, ValueError) as error:
        stop(CANNOT_RUN, f"cannot read the design description or the configuration: {error}")
    benches = [b for b in config.get("extra_bench", []) if b.get("top") == BENCH_TOP]
    if len(benches) != 1 or not benches[0].get("plusargs") or not benches[0].get("files"):
        stop(CANNOT_RUN, f"signoff/hsr_top.toml has no single extra bench {BENCH_TOP} with files and runs")
    bench = benches[0]
    period_ns = design["clocks"][0]["period_ns"]

    # Prepare the work folder and the RTL, patched if asked
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    sources = [ROOT / f for f in design["files"]]
    if args.patch:
        patch = args.patch.resolve()
        if not patch.is_file():
            stop(CANNOT_RUN, f"no patch {patch}")
        shutil.copytree(ROOT / "rtl", work / "rtl")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)],
                                cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            stop(CANNOT_RUN, f"{patch.name} does not apply to rtl/")
        say(f"applied {patch.name} to a copy of rtl/")
        sources = [work / f if f.startswith("rtl/") else ROOT / f for f in design["files"]]

    icg = work / "icg_model.v"
    icg.write_text(ICG_MODEL)
    sources += [ROOT / "macros/fakeregfile_64x64.sv", icg] + [ROOT / f for f in bench["files"]]
    for path in sources:
        if not path.is_file():
            stop(CANNOT_RUN, f"missing {path}")
    say(f"compiling {len(sources)} files with Icarus")

    # Compile
    image = work / "busy.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", BENCH_TOP]
                            + [str(p) for p in sources], capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print(result.stdout + result.stderr)
        stop(CANNOT_RUN, "Icarus could not compile the bench")

    # Run each entry from the project's root, where the bench reads its scene
    failed = []
    for index, plusargs in enumerate(bench["plusargs"]):
        command = ["vvp", "-n", str(image)] + plusargs.split() + [f"+period_ns={period_ns}"]
        say(f"run {index}: {plusargs}")
        try:
            result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True,
                                    timeout=args.timeout)
        except subprocess.TimeoutExpired:
            stop(CANNOT_RUN, f"run {index} ({plusargs}) ran over {args.timeout} s")
        output = result.stdout + result.stderr
        (work / f"run{index}.log").write_text(output)
        lines = output.splitlines()
        fails = [line for line in lines if line.startswith("BENCH FAIL")]
        for line in fails[:3]:
            say(line)
        for line in lines:
            if line.startswith("hsr_busy_tb") and "judged" in line:
                say(line)
        if fails:
            failed.append(plusargs)
        elif result.returncode != 0:
            stop(CANNOT_RUN, f"run {index} ({plusargs}): vvp ended with code {result.returncode}")
        elif "BENCH PASS" not in lines:
            stop(CANNOT_RUN, f"run {index} ({plusargs}) printed no verdict")

    if failed:
        stop(FAILED, f"{len(failed)} of {len(bench['plusargs'])} runs failed: {', '.join(failed)}")
    say(f"all {len(bench['plusargs'])} runs passed")
    say("PASS")


if __name__ == "__main__":
    main()
