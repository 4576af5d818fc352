# Babahoyo-HSR

Babahoyo-HSR is the tile hidden-surface removal engine of a mobile GPU. It
takes 256-bit primitive records for one 32x32-pixel tile at 4x MSAA, tests
coverage and depth for 64 samples a cycle in eight evaluator partitions
(`hsr_eval`, hardened once and placed eight times), keeps depth and the
winning tags in 40 two-port 64x64 macros in a central spine, and at the end
of the tile sends the tags to the pixel scheduler as 256-bit beats. It is
built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C, with configuration and
status behind AXI4-Lite at 500 MHz.

<img src="runs/hsr_top_routed.png" width="110" alt="hsr_top routed (run 49): partitions west and east, the macro spine and the centre strip">

The design is not signed off: one goal of the specification is missed.
One `make signoff` from a clean checkout of commit ba2be92 (runs 48 and
49, record *Thirteenth back-end pass: the release build with slew repair
in the repair round*) gives SIGNOFF PASS for the partition (setup +10.7 ps
at SS, hold +6.1 ps, as runs 29, 36, 42 and 45) and SIGNOFF OPEN for the
top, with 29 checks passed and one item open: the same-block bubbles goal,
2 in the corner scene against at most 1, which three different attempts
have not closed (record *Partition: block skip by pairs of blocks*). The
top routes clean, takes its repair round on the routed database (1 slew
and 32 hold buffers) and passes DRC, LVS, levels, electrical, slack (setup
+29.2 ps, hold +12.7 ps), the record and the 2% IR drop (1.80% on VDD,
1.73% on VSS). Every own check passes in the same command. The one open
item stands in `signoff/pending`.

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
| Same-block bubbles | at most 1 | FAIL: 2 in the corner scene, 0 in the hazard scene, after three attempts (the last, block skip by pairs, gave 1 but did not fit the outline); triangles outside the bench give 3 (*Design review*, R25) | bench `+test=hazard` and `+test=corner`; run 40 |
| Mutants caught | 85% of 30, 70% of 20 in control | partition and top pass their bars (runs 29 and 28); the 6 survivors of the earlier draws change no engine output, with the reasoning in *Babahoyo-HSR specification*, Verification | sign-off `mutants` on RTL |
| Line and branch coverage | at least 90% | 100% at both levels | sign-off `coverage` on RTL |
| Control outputs known after reset | none unknown | none unknown in 967 cycles | `make check-xprop` on RTL |
| Partition setup slack at SS, 5% OCV | 0 ps | +10.7 ps after the threshold-voltage swap (-9.3 ps routed before it) | run 48 (as runs 29, 36, 42 and 45), full sign-off run |
| Partition hold | 0 ps | +6.1 ps, with 10 RVT cells on hold paths | run 48 (as runs 29, 36, 42 and 45) |
| Partition port-register clock window, clock slew | 50 ps from the mean, 60 ps at TT | met | run 29 |
| Partition outline | about 2:1 at 62% | 76.2 x 149.6 um, 62.3% at the floorplan, 69% after repair | run 11 |
| Partition DRC, LVS, equivalence, IR drop, slew | clean, IR at most 1%, slew at most 320 ps | pass, slew met after 740 scan flops and 8 slow-net drivers were sized up | run 29 |
| Scan chains | at most 350 flops | partition 22 chains, longest 326, all 22 shift (run 29); top chains shifted through the hierarchy (run 28 with run 29) | `make check-scan`, `make check-scan-top` |
| SLVT share | at most 28% | partition 7.5% (run 29, with 10 RVT cells); `make check-vt` passes on run 28 with run 29 | `make check-vt` |
| Flops behind clock gates | at least 92% | `make check-gating` passes on run 28 with run 29 | `make check-gating` |
| Idle power at TT | at most 15% of full load | 3.5% (estimate, gate-level simulation of the final netlists) | runs 48 and 49 (clean `make signoff`; 3.5% in runs 45 and 46), `make check-power` |
| Partial-load power at TT | at most 45% of full load | 24.7% (estimate, as above; 24.9% in runs 36 and 37) | runs 48 and 49, `make check-power` |
| Top channels | at most 10 um | 9.99 um to the spine, 8.10 um between partitions | run 12 |
| Macro clock lead at FF | about 60 ps | 68.5 ps at FF and 96.6 ps at SS after the repair stage; extracted, the macros are clocked 33 ps ahead of the drain's entry registers at FF (run 33: 43 ps) | run 37 |
| Top setup and hold | 0 ps | met in the clean build: setup +29.2 ps at SS (the input `tag_ready` into `tag_data[6]_reg`), hold +12.7 ps at FF after the repair round's 32 hold buffers; runs 43, 44 and 46 gave +37.1, +36.8 and +16.9 ps of setup, since the route moves the input-port paths | run 49 (clean `make signoff`) |
| Top IR drop, routing, DRC, slew | at most 2%, clean, slew at most 320 ps | IR 1.80% on VDD and 1.73% on VSS; routing and deck DRC clean; slew met, worst 0.278 ns at SS after the repair round's slew repair (run 46, without it: 0.47 ns on one net of 120 loads) | run 49 |
| Flat timing across the hierarchy | 0 ps | PASS on run 49: setup +10.7 ps, hold +6.1 ps in both modes, the top's port registers 33.0 ps from the mean (limit 50) | `make check-flat` on run 49 with run 48, in the clean `make signoff` |
| Sign-off at both levels | SIGNOFF PASS | partition PASS (run 48); top SIGNOFF OPEN, 29 passed, the same-block bubbles goal the one item open: not signed off | runs 48 and 49, one clean `make signoff` of commit ba2be92 |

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
`runs/signoff.csv`), the partition's while the top is built and the top's
while the own checks run, and then every own check. From a clean checkout
it took 4 h 26 min on 15 cores (runs 48 and 49; 3 h 59 min for runs 45
and 46). The own checks are: reset, gating, SLVT share,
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
buffer in runs 44, 46, 47 and 49, each routed clean); otherwise it routes away
the route's last markers. `make handoff`
collects the views, and `make pictures` draws the layout pictures. Build
products go to `build/`, which is never committed.

## Tools

The project needs these tools on the path: `signoff` (the sign-off
command), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator 5,
Icarus Verilog, KLayout, GNU make and Python 3.11. It uses the ASAP7 kit
and its OpenROAD platform from `$FLOW_HOME/platforms/asap7` where they lie.
