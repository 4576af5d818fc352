# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_routed.png" width="110" alt="hsr_top routed (run 28): partitions west and east, the macro spine and the centre strip">

The partition is signed off: run 29 (commit 3a732bd) gives SIGNOFF PASS
with +10.7 ps of setup at SS and +6.1 ps of hold, after its slow nets got
stronger drivers (scan flops after the tree, the drivers of nets near the
slew limit at global route). The design as a whole is not signed off.
The top (run 28, commit d6cb444, on the signed-off partition) routes
clean and meets setup (+3.3 ps at SS), hold (+5.5 ps), slew, DRC, LVS and
the 2% IR drop, now that its macro and partition clock branches carry
repeaters. It misses the clock slew limit at TT at two feeder registers that
the tree hung on a leaf 90 um away (100.2 ps against 60). The fix (commit
f6e687f) reads 7.8 ps there at global route in run 30, whose detailed
route had not finished (10 markers after 9 iterations) when this pass
ended. The top's
sign-off stays open on the same-block bubbles (2 in the corner scene, a
goal of at most 1), and flat timing across the hierarchy misses hold at
the scan inputs by up to 15 ps (record *Eighth back-end pass: stronger
drivers for slow nets and repeaters on the clock branches*). Both levels
were built from an empty build folder in this pass, but in stages, not by
one `make signoff`. Every open item stands in `signoff/pending`.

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
| Mutants caught | 85% of 30, 70% of 20 in control | partition and top pass their bars (runs 29 and 28); the 6 survivors of the earlier draws change no engine output, with the reasoning in *Babahoyo-HSR specification*, Verification | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | +10.7 ps after the threshold-voltage swap (-9.3 ps routed before it) | run 29, full sign-off run |
| Partition hold | 0 ps | +6.1 ps, with 10 RVT cells on hold paths | run 29 |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | met | run 29 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop, slew | clean, IR at most 1%, slew at most 320 ps | pass, slew met after 740 scan flops and 8 slow-net drivers were sized up | run 29 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 29); top chains shifted through the hierarchy (run 28 with run 29) | `make check-scan`, `make check-scan-top` |
| SLVT share | at most 28% | partition 7.5% (run 29, with 10 RVT cells); `make check-vt` passes on run 28 with run 29 | `make check-vt` |
| Flops behind clock gates | at least 92% | `make check-gating` passes on run 28 with run 29 | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.4% (estimate, gate-level simulation of the final netlists) | partition run 29, top run 28, `make check-power` |
| Partial-load power at TT | at most 45% of full load | 24.8% (estimate, as above) | partition run 29, top run 28, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 40.9 ps at SS after the tree stage (target 60); at global route the macros are clocked 72 ps ahead of the drain's entry registers at FF, and the extracted route moves them 11 ps later (run 28) | run 28 |
| Top setup and hold | 0 ps | setup +3.3 ps at SS, hold +5.5 ps, slew met | run 28, full sign-off run |
| Top IR drop, routing, DRC | at most 2%, clean | IR 1.66% on VDD and 1.35% on VSS with the 40 um bumps; routing and deck DRC clean | run 28 |
| Flat timing across the hierarchy | 0 ps | FAIL: setup met (+5.7 ps func at SS, shift met); hold -3.3 ps at FF in func and -15.0 ps in shift, at partition flops fed from `scan_in` ports; port registers 43.9 ps from the mean (limit 50) | `make check-flat` on run 28 with run 29's partition |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (run 29); top FAIL: clock slew at TT at 2 registers, same-block bubbles open (the other failures were pending rows that no longer matched a miss, now removed; levels passes in a separate run of that check) | partition run 29, top run 28 |

The power figures come from a gate-level simulation of the final netlists
with their extracted parasitics (*Babahoyo-HSR power*), with 1.2 mW counted
for each macro; they are estimates, since the macro model has no power
tables. Full load is 140.5 mW of standard cells, 188.5 mW with the macros.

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
