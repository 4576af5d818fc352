#!/usr/bin/env python3
# Four-state reset check of hsr_top

import argparse
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
NAME = "check-xprop"
FAILED = 1
CANNOT_RUN = 2

# Latch-based model of the kit clock gate, transparent while CLK is low
ICG_MODEL = """module ICGx1_ASAP7_75t_L (output GCLK, input ENA, input SE, input CLK);
  reg enable_latch;
  always @* if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
"""


def say(text):
    print(f"{NAME}: {text}", flush=True)


def stop(code, text):
    say(text)
    say("FAIL")
    sys.exit(code)


def main():
    parser = argparse.ArgumentParser(description="Run hsr_top from unknown state through both resets")
    parser.add_argument("--patch", type=Path, help="unified diff applied to a copy of rtl/ first")
    parser.add_argument("--work", type=Path, default=ROOT / "build/checks/xprop")
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    for tool in ("iverilog", "vvp"):
        if shutil.which(tool) is None:
            stop(CANNOT_RUN, f"{tool} is not on PATH")

    # Prepare the work folder and the RTL, patched if asked
    work = args.work.resolve()
    if work.exists():
        shutil.rmtree(work)
    work.mkdir(parents=True)
    rtl = ROOT / "rtl"
    if args.patch:
        patch = args.patch.resolve()
        if not patch.is_file():
            stop(CANNOT_RUN, f"no patch {patch}")
        shutil.copytree(rtl, work / "rtl")
        result = subprocess.run(["patch", "-p1", "--forward", "--batch", "-i", str(patch)],
                                cwd=work, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout + result.stderr)
            stop(CANNOT_RUN, f"{patch.name} does not apply to rtl/")
        say(f"applied {patch.name} to a copy of rtl/")
        rtl = work / "rtl"

    package = rtl / "hsr_pkg.sv"
    sources = [package] + sorted(p for p in rtl.glob("*.sv") if p != package)
    macro = ROOT / "macros/fakeregfile_64x64.sv"
    harness = ROOT / "scripts/xprop_harness.sv"
    for path in sources[:1] + [macro, harness]:
        if not path.is_file():
            stop(CANNOT_RUN, f"missing {path}")
    icg = work / "icg_model.v"
    icg.write_text(ICG_MODEL)
    sources += [macro, icg, harness]
    say(f"compiling {len(sources)} files with Icarus")

    # Compile
    image = work / "xprop.vvp"
    result = subprocess.run(["iverilog", "-g2012", "-o", str(image), "-s", "xprop_harness"]
                            + [str(p) for p in sources], capture_output=True, text=True)
    (work / "compile.log").write_text(result.stdout + result.stderr)
    if result.returncode != 0 or not image.is_file():
        print(result.stdout + result.stderr)
        stop(CANNOT_RUN, "Icarus could not compile the harness")

    # Simulate and follow the harness
    say("simulating from unknown state")
    verdict = None
    lines = []
    try:
        process = subprocess.Popen(["vvp", "-n", str(image)], cwd=ROOT, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True)
        for line in process.stdout:
            line = line.rstrip()
            lines.append(line)
            if line.startswith("xprop:"):
                say(line[len("xprop:"):].strip())
            elif line in ("XPROP PASS", "XPROP FAIL"):
                verdict = line
        process.wait(timeout=args.timeout)
    except subprocess.TimeoutExpired:
        process.kill()
        stop(CANNOT_RUN, f"simulation ran over {args.timeout} s")
    (work / "run.log").write_text("\n".join(lines) + "\n")

    if process.returncode != 0:
        stop(CANNOT_RUN, f"vvp ended with code {process.returncode}")
    if verdict is None:
        stop(CANNOT_RUN, "the harness printed no verdict")
    if verdict == "XPROP FAIL":
        stop(FAILED, "a control output was unknown after reset, or the run did not complete")
    say("PASS")


if __name__ == "__main__":
    main()
