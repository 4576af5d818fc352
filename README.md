# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_routed.png" width="110" alt="hsr_top routed (run 25): partitions west and east, the macro spine and the centre strip">

The design is not signed off. The partition (run 22, commit 985f6da, on
run 18's route) passes every sign-off check but slew: a threshold-voltage
swap on the routed database closes setup (+5.2 ps at SS) and, with RVT
cells on the hold paths, hold (+6.0 ps at FF), while two scan pins on long
hops between clock leaves stay at 357.6 ps and 333.5 ps against 320 ps. The
top was routed again (run 25, commit 5e2361e's flow, on run 18's partition
views): its route, capped at 20 iterations, left 2 M6 spacing markers at the
supply straps. Finished on run 22's partition views without an ECO round,
it meets setup at SS (+5.8 ps in sign-off, +5.2 ps flat) and the 2% IR drop with the
40 um bumps, and misses hold by 26.4 ps at FF at the tag macros' read
enables, whose clock comes 62 ps after the registers that drive them. The
top's ECO round and the partition's routed rounds did not converge (record
*Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*).
Every miss stands in `signoff/pending`. The two levels have not yet been
built together from an empty build folder by one `make signoff`.

The RTL is frozen at commit f724a44, the RTL of runs 11 and 12. The die outline that the plan's utilization gives is
220.860 x 623.430 um (137,691 um2) for the top and 76.194 x 149.580 um for
each partition. Later RTL changes need a reason from a report, a review or
a failing test. One has been made since: the drain loads its tag output in
16 groups, each from its own copy of the output valid, and selects the
returned credit last, because run 12 missed setup by 72.6 ps from
`tag_ready` (record *Fourth back-end pass: margins, tag load and via
stacks*). The partition RTL is unchanged.

## Targets and results

| Target | Limit | Result | Run |
|---|---|---|---|
| Sustained rate | at least 63.5 samples a cycle | 64.0 | bench `+test=sustained` on RTL; the routed partition passes sign-off gate-level simulation |
| Same-block bubbles | at most 1 | 2 in the corner scene, 0 in the hazard scene | bench `+test=hazard` and `+test=corner` |
| Mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 (2 more proved equivalent) and 19 of 20 (run 22); top 29 of 30 and 19 of 20 (run 25); the 6 survivors are listed in the seventh pass's record, without a better test yet | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | +5.2 ps after the threshold-voltage swap (-20.1 ps routed, 14 endpoints, before it) | run 22, full sign-off run |
| Partition hold | 0 ps | +6.0 ps at FF, +16.6 ps at TT and +17.2 ps at SS, with 75 RVT cells on hold paths (run 18: -0.4 ps) | run 22 |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | 32.3 ps at SS, 24.9 ps at TT, both met | run 22 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop, slew | clean, IR at most 1%, slew at most 320 ps | pass; IR 0.26% on VDD, 0.28% on VSS; slew 2 scan pins at SS, worst 357.6 ps (run 18: 7, 400.0 ps) | run 22 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 22); top 184 chains shifted through the hierarchy, top chains 303 and 78 flops (run 25 with run 22) | `make check-scan` on run 22, `make check-scan-top` on run 25 |
| SLVT share | at most 28% | partition 8.9% (run 22, routed, and 75 RVT cells); top's own 0.0% and whole design 8.6%, with the top at placement (run 21) | `make check-vt` |
| Flops behind clock gates | at least 92% | partition 100% (run 22); top's own 92.5% and whole design 99.7%, with the top at placement (run 21) | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.5% (estimate, gate-level simulation of the final netlists) | partition run 22, top run 25, `make check-power` |
| Partial-load power at TT | at most 45% of full load | 25.1% (estimate, as above) | partition run 22, top run 25, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 66.9 ps at FF, 114.5 ps at SS after repair (run 21, the global route that run 25 routed); at the tag macros' read enables the macro clock comes 62 ps after the launching register at FF (run 25) | run 21, run 25 |
| Top setup and hold | 0 ps | setup met at SS; hold -26.4 ps at FF, 47 endpoints at the tag macros' read enables, and -0.4 ps at TT at one scan input, finished without ECO | run 25, full sign-off run |
| Top IR drop, routing, DRC | at most 2%, clean | IR 1.82% on VDD and 1.49% on VSS with the 40 um bumps; 2 M6 spacing markers left by the route at the supply straps; deck DRC 2 M6.S.1 markers at the same spot as a router marker (290 of 1,449 windows; the M6 and V7 markers of run 12 are gone) | run 25 |
| Flat timing across the hierarchy | 0 ps | FAIL: setup met (+5.2 ps func at SS, shift met), hold -26.4 ps at FF in func and -41.4 ps in shift | `make check-flat` on run 25 with run 22's partition |
| Sign-off at both levels | SIGNOFF PASS | FAIL at both levels, misses listed in `signoff/pending`: partition slew only; top hold, slew, clock slew, routing markers, partition LEF | partition run 22, top run 25 |

The power figures come from a gate-level simulation of the final netlists
with their extracted parasitics (*Babahoyo-HSR power*), with 1.2 mW counted
for each macro; they are estimates, since the macro model has no power
tables. Full load is 138.3 mW of standard cells, 186.3 mW with the macros.

The partition's picture shows run 22's cells coloured by unit: the queue
(blue), setup (orange), walker (green), lanes (red) and depth (violet), with
its pins as a black bar on the east edge. Cells that synthesis renamed take
the unit of most of their neighbours (`scripts/unit_picture.py`).

<img src="runs/hsr_eval_units.png" width="80" alt="hsr_eval after run 22, cells coloured by unit, pins on the east edge">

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

`make signoff` builds both levels from the RTL to GDS and views, runs the
sign-off command at each level (`SIGNOFF_RECORD=--record` renews
`runs/signoff.csv`) and then every own check: reset, gating, SLVT share,
scan shift at both levels, power, flat timing across the hierarchy
(`make check-flat`, setup at SS and hold at FF in both modes, with the
port-register clock window) and the floorplan checks. The partition closes
its last timing misses by a threshold-voltage swap on the routed database,
which needs no new routing: SLVT cells for setup and slew, RVT cells for
hold; `EVAL_ECO=1` puts a routed slew round ahead of it, whose route has not
converged on the partition. The top's detailed route ends after 20
iterations, and the top finishes from it; `TOP_ECO=1` puts an ECO stage
between them, which repairs timing where the routed top misses and routes
the changes (its route has not converged on the top either), or else routes
away the route's last markers. `make handoff`
collects the views, and `make pictures` draws the layout pictures. Build
products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
