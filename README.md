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

The design is not signed off. The partition was rebuilt from an empty build
folder on commit 11def42 (run 18), routed without markers, closed by a
threshold-voltage swap on the routed database, and taken through a full
sign-off run: setup now meets at SS, hold misses by 0.4 ps at 4 endpoints,
and 7 scan pins exceed the slew limit, so its verdict is FAIL. A fourth
routed ECO of the partition, cut down to slew and hold (run 20, 65 new
cells), did not converge either; it showed that the ECO stage had laid a
second set of fill over the restored one, which is now fixed (record *Sixth back-end
pass: a small routed ECO, and the top on the final views*). The top was built again on run 18's final partition
views (run 21): global route held +28.0 ps of setup and +14.8 ps of hold
after repair, and its detailed route had not finished when this was
written. The top's routed and signed-off figures are still those of run
12, whose misses stand in `signoff/pending` with the partition's.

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
| Mutants caught | 85% of 30, 70% of 20 in control | 28 of 30 and 19 of 20 at both levels | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | met after the threshold-voltage swap (-20.1 ps routed, 14 endpoints, before it) | run 18, full sign-off run |
| Partition hold | 0 ps | -0.4 ps at FF (3 endpoints) and at SS (1), both modes | run 18 |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | both met | run 18 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop | clean, IR at most 1% | pass; IR 0.26% on VDD, 0.28% on VSS | run 18 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 18); top 184 chains shifted through the hierarchy (run 12) | `make check-scan` on run 18, `make check-scan-top` on run 12 |
| SLVT share | at most 28% | partition 8.9% (run 18, routed); top's own 0.0% and whole design 8.6%, with the top at placement (run 21) | `make check-vt` |
| Flops behind clock gates | at least 92% | partition 100% (run 18); top's own 92.5% and whole design 99.7%, with the top at placement (run 21) | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.4% (estimate, gate-level simulation of the final netlists) | partition run 13, top run 12, `make check-power` |
| Partial-load power at TT | at most 45% of full load | 25.1% (estimate, as above) | partition run 13, top run 12, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 72.2 ps at FF, 125.5 ps at SS; macro input hold +10.1 ps at FF after repair | run 12 |
| Top setup and hold | 0 ps | -72.6 ps setup, -13.7 ps hold, finished without ECO (run 12); +28.4 ps setup and +15.0 ps hold at global route with the grouped tag load (run 19) | run 12, run 19 |
| Top IR drop, DRC | at most 2%, clean | VDD 2.04%; 2,517 markers on M6 and V7 at the via stacks; 1.85% on that layout with the 40 um bump array; seven-row stacks not yet checked | run 12 |
| Flat timing across the hierarchy | 0 ps | FAIL: -110.2 ps setup at SS, -14.7 ps hold at FF in func, -30.6 ps hold in shift | `make check-flat` on the run-12 netlists |
| Sign-off at both levels | SIGNOFF PASS | FAIL at both levels, misses listed in `signoff/pending` | partition run 18, top run 12 |

The power figures come from a gate-level simulation of the final netlists
with their extracted parasitics (*Babahoyo-HSR power*), with 1.2 mW counted
for each macro; they are estimates, since the macro model has no power
tables, and they have not been measured on run 18's partition.

The partition's picture shows run 18's cells coloured by unit: the queue
(blue), setup (orange), walker (green), lanes (red) and depth (violet), with
its pins as a black bar on the east edge. Cells that synthesis renamed take
the unit of most of their neighbours (`scripts/unit_picture.py`).

<img src="runs/hsr_eval_units.png" width="80" alt="hsr_eval after run 18, cells coloured by unit, pins on the east edge">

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
which needs no new routing; `EVAL_ECO=1` puts the routed repair round ahead
of it, whose route has not converged on the partition. `make handoff`
collects the views, and `make pictures` draws the layout pictures. Build
products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
