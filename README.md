# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_routed.png" width="110" alt="hsr_top routed (run 55): partitions west and east, the macro spine and the centre strip">

Release 1.1 (runs 52 and 55, record *Release 1.1: the skew window*) is the
last release: handed off, partition SIGNOFF PASS, also with `--release`,
top SIGNOFF OPEN on the same-block bubbles goal alone, so not signed off.

Its top's constraints carry a skew window between `clk` and `aclk` at the
engine's pins: `aclk` may arrive from 50 ps before to 100 ps after `clk`
(*Babahoyo-HSR integration notes*, Clocks), and every path between the
clocks is timed at both ends of it. The top passes 29 checks, routing and
DRC among them: setup +21.3 ps at SS, hold +21.5 ps at SS and +13.0 ps at
FF, IR drop 1.80% on VDD and 1.73% on VSS. Every path between the clocks
meets its check at both ends of the window at SS and FF (worst hold
+22.2 ps, worst setup +140.4 ps, `make top-crossings`); release 1.0,
rebuilt, misses the hold by up to 74.7 ps at the late end (record *Skew
window between clk and aclk*). Every own check passes, flat timing across
the hierarchy among them (setup +10.7 ps, hold +6.1 ps), and `make handoff`
passes its read-back, with the window in each handed-off SDC. The design is
not signed off.

The RTL is frozen at commit f724a44, the RTL of runs 11 and 12. The die outline that the plan's utilization gives is
220.860 x 623.430 um (137,691 um2) for the top and 76.194 x 149.580 um for
each partition. Later RTL changes need a reason from a report, a review or
a failing test. One has been made since: the drain loads its tag output in
16 groups, each from its own copy of the output valid, and selects the
returned credit last, because run 12 missed setup by 72.6 ps from
`tag_ready` (record *Fourth back-end pass: margins, tag load and via
stacks*). The partition RTL is unchanged.

## Releases

| Release | Commit | Sign-off | `signoff run --release` | Open items |
|---|---|---|---|---|
| 1.0 | 79e80b9 (built from 2e4e83a, the same flow) | partition SIGNOFF PASS (run 50), top SIGNOFF OPEN (run 51) | partition SIGNOFF PASS, top SIGNOFF FAIL on the goal alone | same-block bubbles, 3 against at most 1 |
| 1.1 | 228e640 (the stages up to the repair round are run 53's, whose input hashes 228e640 matches; the rest built, signed off and handed off there) | partition SIGNOFF PASS (run 52), top SIGNOFF OPEN (run 55) | partition SIGNOFF PASS, top SIGNOFF FAIL on the goal alone | same-block bubbles, 3 against at most 1 |

A release is built from its commit by `make signoff`, then `make handoff`
and `signoff run --release` at each level. The views of each release are
listed in its hand-off manifest.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 63.5 samples a cycle | 64.0 | bench `+test=sustained` on RTL; the routed partition passes sign-off gate-level simulation |
| Same-block bubbles | at most 1 | FAIL: 3 in the corner scene, 0 in the hazard scene. One-block triangles that pass the sample test in several block rows take one idle cycle a row beyond the first, 3 for the triangle of finding R25 (*Design review*); corners reaching a neighbour give 2. Three attempts have not closed it (the last, block skip by pairs, gave 1 on the earlier scenes but did not fit the outline) | bench `+test=hazard` and `+test=corner`, runs 53 and 55; run 40 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition and top pass their bars (runs 29 and 28); the 6 survivors of the earlier draws change no engine output, with the reasoning in *Babahoyo-HSR specification*, Verification | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | +10.7 ps after the threshold-voltage swap (-9.3 ps routed before it) | run 52 (as runs 29, 36, 45, 48 and 50), full sign-off run |
| Partition hold | 0 ps | +6.1 ps, with 10 RVT cells on hold paths | run 52 (as runs 29, 36, 45, 48 and 50) |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | met | run 29 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop, slew | clean, IR at most 1%, slew at most 320 ps | pass, slew met after 740 scan flops and 8 slow-net drivers were sized up | run 29 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 29); top chains shifted through the hierarchy (run 28 with run 29) | `make check-scan`, `make check-scan-top` |
| SLVT share | at most 28% | partition 7.5% (run 29, with 10 RVT cells); `make check-vt` passes on run 28 with run 29 | `make check-vt` |
| Flops behind clock gates | at least 92% | `make check-gating` passes on run 28 with run 29 | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.5% (estimate, gate-level simulation of the final netlists) | runs 52 and 55 (3.5% in runs 45, 46, 48, 49, 51 and 53), `make check-power` |
| Partial-load power at TT | at most 45% of full load | 24.8% (estimate, as above) | runs 52 and 55 (24.8% in run 53, 24.7% in runs 50 and 51), `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 68.7 ps at FF and 96.9 ps at SS after the repair stage; every macro input meets hold in sign-off with the 45 ps allowance at global route | run 53 (as run 51) |
| Top setup and hold | 0 ps | met: setup +21.3 ps at SS (`prim_valid_reg` into `u_eval_7/prim_valid`), hold +21.5 ps at SS and +13.0 ps at FF (`scan_in[51]` into `u_eval_2/scan_in[7]`) after the repair round and the clear stage. Over the clean builds with the round, setup +15.0 ps (a clean build of d62e649) to +29.2 ps (run 49), hold +0.5 ps (the same build) to +13.4 ps (run 53); the round repairs every route to 10 ps of hold | run 55 (release 1.1) |
| Skew window between `clk` and `aclk` at the pins | `aclk` from 50 ps before to 100 ps after `clk` (*Babahoyo-HSR integration notes*, Clocks) | met at both ends at SS and FF: worst hold +22.2 ps (FF, early end, `clear_tag[9]` into its core copy) and +38.9 ps (FF, late end, `tile_count[31]` into `s_axi_rdata`), worst setup +140.4 ps (SS, early end); release 1.0, rebuilt, missed hold by 37.7 ps at the early end and 74.7 ps at the late end, both at FF | run 55, `make top-crossings` (the flow's extraction); sign-off times each check at the end that binds it |
| Top IR drop, routing, DRC, slew | at most 2%, clean, slew at most 320 ps | pass: no router marker, no DRC marker in the 290 of 1,449 windows that the deck ran on; IR 1.80% on VDD and 1.73% on VSS; slew met, worst 0.310 ns at SS | run 55 |
| Flat timing across the hierarchy | 0 ps | PASS: setup +10.7 ps, hold +6.1 ps in both modes, the port registers 33.0 ps from the mean (limit 50), with the skew window in the constraints | `make check-flat` on run 55 with run 52 (as on run 53, and on run 51 with run 50) |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (run 52, also with `--release`); top SIGNOFF OPEN, 29 passed, on the same-block bubbles goal alone: not signed off | runs 52 and 55 |

The power figures come from a gate-level simulation of the final netlists
with their extracted parasitics (*Babahoyo-HSR power*), with 1.2 mW counted
for each macro; they are estimates, since the macro model has no power
tables. Full load is 141.47 mW of standard cells, 189.47 mW with the macros
(runs 52 and 55, as in runs 52 and 53).

The partition's picture shows run 29's cells coloured by unit: the queue
(blue), setup (orange), walker (green), lanes (red) and depth (violet), with
its pins as a black bar on the east edge. Cells that synthesis renamed take
the unit of most of their neighbours (`scripts/unit_picture.py`).

<img src="runs/hsr_eval_units.png" width="80" alt="hsr_eval after run 29, cells coloured by unit, pins on the east edge">

Runs are listed in `runs/runs.rst`, each with a record beside it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module a file |
| `macros/` | simulation model of the kit macro `fakeregfile_64x64` |
| `model/`, `tests/cases/` | Python reference model and the vectors that it generates |
| `tb/` | self-checking top-level testbench, and a second bench of the top that reads `STATUS.BUSY` all through a scene |
| `constraints/` | SDC of each level, modes `func` and `shift` |
| `flow/` | Yosys and OpenROAD scripts, one a stage, and their make fragments |
| `scripts/` | macro view generator, scan stitching, floorplan checks, pictures |
| `designs/`, `signoff/` | design descriptions and sign-off configurations |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | run table, run records and layout pictures |

## Building and testing

The test command is `make ci`, which `.ci/run` calls. It runs the
sign-off command's lock, design, bench, coverage and mutant checks at both
levels and its faults check at the top, the partition's flow through
placement with its floorplan check, the sign-off command's early run on the
placed partition and on the synthesized top, the reset, `STATUS.BUSY` and
scan-shift checks, and each of the
project's own checks on a bad input, where it must fail. It takes about
20 minutes.

`make signoff` builds both levels from the RTL to GDS and views, runs the
sign-off command at each level (`SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`), the partition's while the top is built and the top's
while the own checks run, and then every own check. From a clean checkout
the build took 3 h 55 min to the finished top, and the top's sign-off
another 1 h 30 min beside its `--release` run, on 15 cores (runs 50 and 51; 4 h 26 min in all for
runs 48 and 49). The own checks are: reset, the `STATUS.BUSY` bench
(`make check-busy`, the second bench of the top with Icarus), gating, SLVT share,
scan shift at both levels, power, flat timing across the hierarchy
(`make check-flat`, setup at SS and hold at FF in both modes, with the
port-register clock window) and the floorplan checks. The partition closes
its last timing misses by a threshold-voltage swap on the routed database,
which needs no new routing: SLVT cells for setup and slew, RVT cells for
hold; `EVAL_ECO=1` puts a routed slew round ahead of it, whose route has not
converged on the partition. The top's detailed route ends after 20
iterations, and a repair round on the routed database follows it
(`TOP_ECO=0` leaves it out): where the extracted route misses slew,
capacitance, setup or hold, it repairs them, legalizes only the changed
cells and routes the touched nets again (6 to 96 hold buffers and one slew
buffer in runs 44, 46, 47, 49 and 51, each routed clean), and it repairs hold
up to its 10 ps margin on every route; otherwise it routes away the route's
last markers. A clear stage follows the round: the signal nets of the
router's last markers get new guides from a global route with no capacity
on the marker's layer around the supply shapes that the markers name, and
are routed again (one net in run 55, 44 minutes). `make handoff`
collects the views and checks, among others, that each handed-off SDC
carries the skew window between `clk` and `aclk`. `make top-crossings`
reports the worst slack of the paths between the two clocks at each end of
that window, at SS and FF, on the routed top; it is a report, not a check.
`make pictures` draws the layout pictures. Build
products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
