# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_routed.png" width="110" alt="hsr_top routed (run 51): partitions west and east, the macro spine and the centre strip">

Release 1.0 is built and handed off, and it is not signed off: one goal of
the specification is missed. Its build (runs 50 and 51, record *Release
1.0: the release build*) ran `make signoff` from a clean checkout of commit
2e4e83a and its sign-off steps at commit 79e80b9, which renews the recorded
bubbles figure and changes no flow input. The partition is SIGNOFF PASS
(setup +10.7 ps at SS, hold +6.1 ps). The top is SIGNOFF OPEN, with 29
checks passed and one item open: the same-block bubbles goal, 3 in the
corner scene against at most 1, which three different attempts have not
closed (record *Partition: block skip by pairs of blocks*). The top routes
clean, takes its repair round on the routed database (1 slew and 9 hold
buffers) and passes DRC, LVS, levels, electrical, slack (setup +24.1 ps,
hold +7.3 ps), the record and the 2% IR drop (1.81% on VDD, 1.73% on VSS).
Every own check passes, and `make handoff` passes its read-back. The one
open item stands in `signoff/pending`.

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

A release is built from its commit by `make signoff`, then `make handoff`
and `signoff run --release` at each level. The views of release 1.0 are
listed in its hand-off manifest.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 63.5 samples a cycle | 64.0 | bench `+test=sustained` on RTL; the routed partition passes sign-off gate-level simulation |
| Same-block bubbles | at most 1 | FAIL: 3 in the corner scene, 0 in the hazard scene. One-block triangles that pass the sample test in several block rows take one idle cycle a row beyond the first, 3 for the triangle of finding R25 (*Design review*); corners reaching a neighbour give 2. Three attempts have not closed it (the last, block skip by pairs, gave 1 on the earlier scenes but did not fit the outline) | bench `+test=hazard` and `+test=corner`, run 51; run 40 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition and top pass their bars (runs 29 and 28); the 6 survivors of the earlier draws change no engine output, with the reasoning in *Babahoyo-HSR specification*, Verification | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | +10.7 ps after the threshold-voltage swap (-9.3 ps routed before it) | run 50 (as runs 29, 36, 45 and 48), full sign-off run |
| Partition hold | 0 ps | +6.1 ps, with 10 RVT cells on hold paths | run 50 (as runs 29, 36, 45 and 48) |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | met | run 29 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop, slew | clean, IR at most 1%, slew at most 320 ps | pass, slew met after 740 scan flops and 8 slow-net drivers were sized up | run 29 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 29); top chains shifted through the hierarchy (run 28 with run 29) | `make check-scan`, `make check-scan-top` |
| SLVT share | at most 28% | partition 7.5% (run 29, with 10 RVT cells); `make check-vt` passes on run 28 with run 29 | `make check-vt` |
| Flops behind clock gates | at least 92% | `make check-gating` passes on run 28 with run 29 | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.5% (estimate, gate-level simulation of the final netlists) | runs 50 and 51 (3.5% in runs 45, 46, 48 and 49), `make check-power` |
| Partial-load power at TT | at most 45% of full load | 24.7% (estimate, as above) | runs 50 and 51, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 68.7 ps at FF and 96.9 ps at SS after the repair stage; every macro input meets hold in sign-off with the 45 ps allowance at global route | run 51 |
| Top setup and hold | 0 ps | met: setup +24.1 ps at SS (`rec_valid` into `u_feeder.ready_q_reg`), hold +7.3 ps at SS and +10.0 ps at FF after the repair round. Over the clean builds with the round, setup +15.0 ps (a clean build of d62e649) to +29.2 ps (run 49), hold +0.5 ps (the same build) to +12.7 ps (run 49); the round now repairs every route to 10 ps of hold | run 51 (release build) |
| Top IR drop, routing, DRC, slew | at most 2%, clean, slew at most 320 ps | IR 1.81% on VDD and 1.73% on VSS; routing and deck DRC clean; slew met, worst 0.304 ns at FF after the repair round's slew repair | run 51 |
| Flat timing across the hierarchy | 0 ps | PASS: setup +10.7 ps, hold +6.1 ps in both modes, the port registers 33.0 ps from the mean (limit 50) | `make check-flat` on run 51 with run 50 |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (run 50); top SIGNOFF OPEN, 29 passed, the same-block bubbles goal the one item open: not signed off | runs 50 and 51, release 1.0 |

The power figures come from a gate-level simulation of the final netlists
with their extracted parasitics (*Babahoyo-HSR power*), with 1.2 mW counted
for each macro; they are estimates, since the macro model has no power
tables. Full load is 141.45 mW of standard cells, 189.45 mW with the macros
(runs 50 and 51).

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
20 minutes.

`make signoff` builds both levels from the RTL to GDS and views, runs the
sign-off command at each level (`SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`), the partition's while the top is built and the top's
while the own checks run, and then every own check. From a clean checkout
the build took 3 h 55 min to the finished top, and the top's sign-off
another 1 h 30 min beside its `--release` run, on 15 cores (runs 50 and 51; 4 h 26 min in all for
runs 48 and 49). The own checks are: reset, gating, SLVT share,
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
last markers. `make handoff`
collects the views, and `make pictures` draws the layout pictures. Build
products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
