# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_place.png" width="110" alt="hsr_top after placement: partitions west and east, the macro spine and the centre strip">

The design is not signed off. The partition has its clock tree and a global
route without overflow, and its detailed route is not finished. The top is
routed without markers on the partition's placement views. GDS, the
hand-off views and the full sign-off runs are the next work, and the open
items known so far are listed in `signoff/pending`.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 63.5 samples a cycle | 64.0 | bench `+test=sustained` on RTL |
| Same-block bubbles | at most 1 | 0 | bench `+test=hazard` on RTL |
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20 at both levels | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV, placed | no worse than -50 ps | -15.3 ps | run 2 |
| Partition outline | about 2:1 at 62% | 73.9 x 144.7 um, 62.4% | run 2 |
| Scan chains | at most 350 flops | partition: 20 chains of at most 340, shifted through | run 2, `make check-scan` |
| SLVT share | at most 28% | partition 3.9%, top 0% | run 2 and 3, `make check-vt` |
| Flops behind clock gates | at least 92% | partition 100%, top's own 93.2%, whole design 99.7% | run 2 and 3, `make check-gating` |
| Idle power at TT | at most 15% of full load | 0.9% (estimate, placed netlists without clock tree) | run 2 and 3, `make check-power` |
| Partial-load power at TT | at most 45% of full load | 19.1% (estimate, as above) | run 2 and 3, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.64 um between partitions | run 3 |
| Top setup slack at SS | 0 ps | -62.3 ps routed, flow's own extraction, on the partition's placement views | run 5 |
| Hold at FF | 0 ps | top -4.1 ps routed (run 5); partition +2.8 ps at global route (run 4) | run 4 and 5 |
| Partition setup slack at SS after global route | 0 ps | -53.0 ps | run 4 |
| Static IR drop | 3% (2% top, 1% partition) | not run | |
| Sign-off at both levels | SIGNOFF PASS | not run in full | |

The power figures come from the RTL testbench's activity mapped onto the
placed netlists by register name, with 1.2 mW counted for each macro; they
are estimates until the routed netlists with their clock trees are measured.

Runs are listed in `runs/runs.rst`, each with a record beside it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `macros/` | simulation model of the kit macro `fakeregfile_64x64` |
| `model/`, `tests/cases/` | Python reference model and the vectors that it generates |
| `tb/` | self-checking top-level testbench |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make fragments |
| `scripts/` | macro view generator, scan stitching, floorplan checks, pictures |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels, the partition's flow through placement with its floorplan check,
the sign-off command's early run on the placed partition and on the
synthesized top, the reset and scan-shift checks, and each of the
project's own checks on a bad input, where it must fail. It takes about
16 minutes.

`make eval-place` and `make top-place` build each level through placement;
build products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
