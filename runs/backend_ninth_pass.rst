Ninth back-end pass: flat hold at the partition inputs, and a clean build
=========================================================================

This pass found why flat timing missed hold at the partition flops fed from
the top's ``scan_in`` ports, fixed the flat check's half of it, and changed
the top's clock trunk for the other half. It also ran ``make signoff`` from
a clean checkout. ``signoff`` was version 1.6d throughout. Run 30's
detailed route, left unfinished by the last pass, was started again from
its global route and stopped after 4 iterations to free the cores for run
31; its flow ran in full as run 35.

Flat hold at the scan inputs: two causes
----------------------------------------

Run 28's top with run 29's partition missed flat hold by -3.3 ps in
``func`` and -15.0 ps in ``shift`` at FF (``make check-flat``), on paths
from the top's ``scan_in`` ports through the top's input buffers into a
partition's ``scan_in`` and its first scan flop. The worst was
``scan_in[174]`` into ``u_eval_7/u_setup.g_low[2].g_row[3].u_search.value_in[3]_reg/SI``.
The top's sign-off timed the same path, to the partition view's pin, at
+5.5 ps (``timing/shift/FF/hold.rpt``).

Cause 1, in the check: a different reference register. Both the sign-off
session and the flat session budget the top's ports from the register
whose clock arrival is nearest the mean of the top's own registers
(``at_mean_arrival``). Sign-off picked ``tag_data[40]_reg`` (350.1 ps at
FF, early), the flat session in ``shift`` picked
``u_core_regs.block_q[1]_reg`` (337.5 ps), the earliest of the top's
registers. In ``shift`` the SDC holds ``scan_en`` at 1, which reached the
clock gates' test enables; OpenSTA passes no clock edge through a gate whose
enable is held at 1, so while the SDC measured the mean only the ungated
registers counted. The flat session moved the constant from the port to the
scan flops only after the SDC was read. It now moves it as the SDC sets it,
and leaves the macros out of the mean as sign-off does (sign-off reads the
database, whose macros the measure skips; the flat session reads Verilog).
On the same netlists (commit fcb0b73), both modes now take their budgets
from ``tag_data[40]_reg`` at FF, and ``check-flat-bad`` still fails its
bad input:

.. list-table::
   :header-rows: 1

   * - Flat hold at FF, run 28 with run 29
     - Before (commit 638b3ad)
     - After (commit fcb0b73)
   * - ``func``
     - -3.3 ps, 8 endpoints
     - -2.4 ps, 5 endpoints
   * - ``shift``
     - -15.0 ps, 40 endpoints
     - -2.4 ps, 5 endpoints
   * - reference register, ``shift``
     - ``u_core_regs.block_q[1]_reg``
     - ``tag_data[40]_reg``, as sign-off

Cause 2, in the top: hold into the partitions was repaired on a clock
estimate 23 ps early. The remaining -2.4 ps is the view's share: through
the partition's own cells and parasitics, ``scan_in[20]`` of ``u_eval_7``
needs 138.6 ps after the partition's clock pin, and its view says 130.7 ps
(the view is written with an ideal clock edge at the pin, where the top
delivers 31 to 44 ps of slew). *signoff help closing* puts that gap at 4 to
6 ps and asks for the margin to be left in place. The top left 5.5 ps,
although it repairs hold at global route with a 15 ps margin, because the
partition clock pins arrived later after detailed routing than global
routing had estimated:

.. list-table::
   :header-rows: 1

   * - Run 28, mean clock arrival at FF
     - Global route
     - Extracted route
   * - partition clock pins
     - 202.5 ps
     - 225.4 ps
   * - macro clock pins
     - 304.8 ps
     - 316.1 ps
   * - drain entry registers
     - 376.9 ps
     - 380.1 ps

The partition pins moved 23 ps and the top's registers 3 ps. Of the 23 ps,
13 ps lie on one net: the clk port stands on the west edge and the branch
roots at the die centre, and the lead buffer ``delay_lead_clk_0``
(``BUFx4``) drove the 95 um from the port to ``clock_partition_root``
alone. Extracted, that net has 1.4 kohm and 23 fF, and its wire took
25.0 ps at FF (slew 84 ps at the root's input), against about 12 ps at
global route.

Run 31: repeaters between the clock port and the branch roots
-------------------------------------------------------------

Fix (``repeat_clock_loads`` in ``flow/top/backend.tcl``, shared with the
branch repeaters of the clock tree stage). After the lead buffers, every
load of the clock port nets and of the lead buffers' nets that lies more
than 50 um from its driver gets a chain of ``BUFx12`` repeaters, and the
macro lead is met again (a port load that leads to the macro branch stays
ahead of the lead buffers). Run 31 is run 30's top (run 29's views, from
synthesis) with this stage: 4 repeaters, 2 lead buffers on each port, as
in run 30.

At global route the partition pins came 12.3 ps later at FF than in run 30
and the drain's registers 2.8 ps earlier, with setup +28.7 ps and hold
+14.6 ps after repair (run 30: +26.4 and +15.3 ps). The route was clean
after 10 iterations and 3,076 s (markers 9547 2644 1788 49 11 9 5 5 2 0).
The extracted route moved the partition pins and the drain's registers by
nearly the same amount, so that their difference, which sets hold into the
partitions, held to 2.3 ps of the estimate (17.4 ps in run 28):

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at FF
     - Run 28, global route
     - Run 28, extracted
     - Run 31, global route
     - Run 31, extracted
   * - partition clock pins
     - 202.5 ps
     - 225.4 ps
     - 214.7 ps
     - 238.1 ps
   * - drain entry registers
     - 376.9 ps
     - 380.1 ps
     - 374.6 ps
     - 395.7 ps
   * - macro clock pins
     - 304.8 ps
     - 316.1 ps
     - 322.1 ps
     - 344.8 ps
   * - drain less partition
     - 174.4 ps
     - 154.7 ps
     - 159.9 ps
     - 157.6 ps

Every group still moved 21 to 23 ps after routing. The finish read setup
+3.3 ps and hold -8.6 ps at FF (5 paths reported), all from the tag output
registers into the scan inputs of the drain's entry group 1. That group's
clock gate hung on a leaf of the register tree 200 um north of it; the tree
builder's own net repair (``-repair_clock_nets``) had broken the net with
``max_length6198`` and ``wire6197``, and after routing the gate was clocked
48 ps later than global route had estimated
(378.4 against 330.0 ps at FF, 47.3 ps on ``wire6197``'s net alone). Run 28
had the same detour, for entry group 0, and met hold there. The long clock
nets left in run 31 at global route (driver to farthest load) were the
register tree's trunk from ``clock_clk_head`` (131.6 um), the aclk trunk
from ``wire6199`` and ``wire6200`` (125.0 and 88.9 um), that detour (105.8
and 96.1 um) and the far leaf of the feeder registers (90.1 um).

Flat timing of run 31 with run 29 (``scripts/flat_timing.py`` of commit
fcb0b73): no partition endpoint missed hold any more. Hold missed by
-8.6 ps at 49 endpoints in each mode, 46 of them scan inputs of the entry
group 1 registers, one their data input and two tag macros' read enables;
setup was met (+3.8 ps in ``func`` at SS), and the top's port registers
stood 65.2 ps from the mean at SS (limit 50 ps), the entry group 1
registers being the latest (717.9 ps).

Runs 32 and 33: clock gates on a near leaf
------------------------------------------

Fix (``hang_far_gates`` in ``flow/top/7_cts.tcl``, commit 7da586e). After
the tree is built, a clock gate farther than 40 um from its leaf buffer,
counted past the buffers of the tree builder's net repair, moves to the
nearest leaf buffer of the same tree within 40 um, and the repair buffers
of its old net are removed. On run 29's views it moved one gate::

    cts: clock gate u_drain.g_entry\[1\].u_gate.u_cell from clkbuf_leaf_2_clk (200.7 um, 2 net repair buffers removed) to clkbuf_leaf_1_clk (23.1 um)

Run 32 also gave the repeaters to the nets of the delay and head buffers
ahead of each tree, the register tree's 131 um trunk among them. That
clocked the gated registers under the trunk about 40 ps later at SS than
the ungated ones beside it (the drain's entry registers 676.8 ps against
633.5 ps in run 31), and setup from ``tag_ready`` into ``tag_data[81]_reg``
missed by 16.1 ps at global route (-1,059.4 ps in all). Run 32 was stopped
there, and the repeaters were kept to the port and lead nets. Run 33 is
run 32 from the repair stage with that, in the same folder.

At global route, run 33 read setup +9.2 ps (``prim_valid_reg`` into
``u_eval_7``) and hold +14.3 ps, with the clock arrivals of run 31 (partition
pins 214.7 ps, drain entry registers 375.6 ps, macros 322.1 ps at FF).

The route was clean after 8 iterations and 2,597 s (markers 6646 1901 1187
31 4 3 3 0). The finish read setup +13.1 ps at SS and hold +2.3 ps at FF
(``u_feeder.write_select_q[1]_reg`` into ``u_feeder.read_select_q[0]_reg``).
The extracted route again moved the partition pins and the drain's
registers together (17.4 and 4.7 ps later than at global route), and the
entry group 1 registers now sit with their neighbours:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at FF, extracted
     - Run 28
     - Run 31
     - Run 33
   * - partition clock pins
     - 225.4 ps
     - 238.1 ps
     - 232.1 ps
   * - drain entry registers
     - 380.1 ps
     - 395.7 ps
     - 380.3 ps
   * - macro clock pins
     - 316.1 ps
     - 344.8 ps
     - 337.0 ps

Sign-off of run 33 (``signoff run signoff/hsr_top.toml -j 6 --out
build/signoff/hsr_top33``, every check, with run 29's partition views and
GDS): timing met at every corner in both modes (setup +13.1 ps at SS,
hold +2.3 ps at FF), clock slew met (the pending row of run 28's clock slew
then matched nothing and was removed), IR drop 1.69% on VDD and 1.73% on
VSS, deck DRC clean (2,864 s), and LVS, equivalence, routing, levels,
bench, coverage, mutants and gate-level simulation pass. The run's verdict
was ``SIGNOFF FAIL hsr_top (not signed off): 28 passed; failed: clocks;
open: goals``: the one failed item was the pending row of run 28's clock
slew, which the run read at its start and which matched nothing. With that
row removed, ``signoff run signoff/hsr_top.toml --only clocks`` on the same
files passed (16 of 16). The same-block bubbles goal is the only open item
left on run 33; no single full run has shown that verdict.

The top's recorded power figure (51.73 mW, from run 28's recorded run) no
longer matched: sign-off now counts each partition with the 11.37 mW of
its own run. ``signoff run signoff/hsr_top.toml --only power,record
--record`` on run 33 renewed it to 142.74 mW in ``runs/signoff.csv``. Run
33's full run ended after that and its record check read the renewed file
(23 of 23).

Flat timing of run 33 with run 29 (commit fcb0b73's check): hold met in
both modes (+1.7 ps at FF), and the check still fails on two items: setup
-0.7 ps in ``func`` at SS at one endpoint, ``prim_valid_reg`` into the root
clock gate's enable of ``u_eval_7`` (the path that was worst at global
route, +9.2 ps, and +13.1 ps at sign-off through the view), and the top's
port registers, which stand 60.4 ps from the mean at SS (620.6 to
698.6 ps, limit 50 ps) while sign-off's own port-register window passes.
Both stay in ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - Flat timing, with run 29's partition
     - Run 28 (old check)
     - Run 28
     - Run 31
     - Run 33
   * - setup, ``func``, SS
     - +5.7 ps
     - +3.3 ps
     - +3.8 ps
     - -0.7 ps, 1 endpoint
   * - hold, ``func``, FF
     - -3.3 ps, 8 endpoints
     - -2.4 ps, 5 endpoints
     - -8.6 ps, 49 endpoints
     - +1.7 ps
   * - hold, ``shift``, FF
     - -15.0 ps, 40 endpoints
     - -2.4 ps, 5 endpoints
     - -8.6 ps, 49 endpoints
     - +1.7 ps
   * - port registers from the mean, SS
     - 43.9 ps
     - 43.9 ps
     - 65.2 ps
     - 60.4 ps

Runs 34 and 35: ``make signoff`` from a clean checkout
------------------------------------------------------

``make signoff`` ran once on a fresh clone of commit 638b3ad, with an empty
build folder and an empty HOME, from 18:28 to 22:13 (3 h 45 min; the
partition's sign-off ran beside the top's build, the top's beside the own
checks). Commit 638b3ad holds the flow of runs 29 and 30, so run 34 is the
partition again and run 35 is run 30's top; the flat check in it is the one
before commit fcb0b73.

Run 34 (``hsr_eval``): its netlist and LEF are byte-identical to run 29's.
``SIGNOFF PASS hsr_eval: 28 passed``, setup +10.7 ps at SS, hold +6.1 ps,
cell area 7,842.7 um2, 11.37 mW. ``signoff run signoff/hsr_eval.toml
--release`` on the same build gave ``SIGNOFF PASS hsr_eval: 28 passed``.

Run 35 (``hsr_top``): global route +25.2 ps setup and +15.1 ps hold (run
30: +26.4 and +15.3 ps); route clean after 14 iterations; finish -3.4 ps
setup and -5.3 ps hold. Sign-off: ``SIGNOFF FAIL hsr_top (not signed off):
26 passed; failed: slack, clocks, record; open: goals``.

- slack: setup -1.6 ps at SS, ``rec_valid`` into ``u_feeder.ready_q_reg``
  (1 endpoint); hold -5.3 ps at FF, ``u_store_1.trd_en_reg`` into the read
  enable of ``u_store_5.u_tag_1`` (11 endpoints, both modes).
- clocks: only the pending row of run 28's clock slew, which matched
  nothing: the feeder registers' own leaf met the slew limit.
- record: the top's power figure, 142.83 mW against 51.73 mW recorded at
  run 28. Sign-off now counts each partition with the 11.37 mW of its own
  run (8 x 11.37 mW), which run 28's recorded run did not.
- goals: the same-block bubbles (2, pending).
- Passed: DRC (4,489 s), LVS, equivalence, IR drop (1.81% on VDD, 1.73% on
  VSS), routing, levels, bench, coverage, mutants, gate-level simulation.

Own checks in that run: check-xprop, check-gating, check-vt, check-scan,
check-scan-top, check-power and both floorplan checks passed, and every
bad input failed as it must. check-flat failed: hold -5.3 ps in ``func``
and -21.4 ps in ``shift`` at FF, setup +0.7 ps, port registers 42.7 ps from
the mean. ``make handoff EVAL_RUN_NUMBER=34 TOP_RUN_NUMBER=35`` on that
build passed (every view read back). ``signoff run signoff/hsr_top.toml
--release`` on run 35 gave ``SIGNOFF FAIL hsr_top (not signed off): 26
passed; failed: slack, clocks, goals, record``: the misses above, with the
bubbles goal counted as a failure, since a release takes no open item.
