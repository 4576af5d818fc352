Eleventh back-end pass: hold at the macro inputs, and the release build
=======================================================================

This pass traced the top's last hold miss (the tag macros' read enables,
runs 37 and 38) to the macro clock branch's wiring, gave the macro inputs a
wider hold margin at global route (commit d2297b6), tried it on a top run
(run 41) and ran ``make signoff`` from a clean checkout of that commit
(runs 42 and 43). ``signoff`` was version 1.6d throughout.

Where the macro inputs lost their hold
--------------------------------------

Run 38 repaired hold at global route with a margin of 15 ps and missed it
by 9.7 ps at FF after detailed routing, at the read enables of
``u_store_1.u_tag_1`` and ``u_store_5.u_tag_1``. A session on run 38's
global-route database (global-route parasitics) and one on its routed
database (the extracted SPEF at each corner) gave the hold slack of each of
the 5,680 macro data inputs at FF:

.. list-table::
   :header-rows: 1

   * - Macro input
     - Pins
     - Global route, worst
     - Extracted route, worst
     - Change, mean / worst
   * - ``ren_in``
     - 40
     - +36.0 ps
     - -9.7 ps
     - -14.2 / -46.4 ps
   * - ``raddr_in``
     - 240
     - +37.8 ps
     - -5.1 ps
     - -10.1 / -64.3 ps
   * - ``wen_in``
     - 40
     - +70.2 ps
     - +68.0 ps
     - -2.7 / -12.1 ps
   * - ``waddr_in``
     - 240
     - +68.3 ps
     - +64.4 ps
     - -2.1 / -14.2 ps
   * - ``wdata_in``
     - 2,560
     - +45.9 ps
     - +45.2 ps
     - -3.4 / -13.1 ps
   * - ``wmask_in``
     - 2,560
     - +42.0 ps
     - +41.9 ps
     - -4.9 / -21.1 ps

The failing pins had 36 ps of hold at global route, more than the repair's
margin, so the repair never touched them. The full hold path into
``u_store_1.u_tag_1.u_macro/ren_in`` at FF, read at both stages, splits the
46 ps:

.. list-table::
   :header-rows: 1

   * - Point
     - Global route
     - Extracted route
   * - launch clock at ``u_store_1.trd_en_reg/CLK``
     - 347.8 ps
     - 343.6 ps
   * - data at ``ren_in``
     - 445.0 ps
     - 438.1 ps
   * - capture clock at the macro's ``rclk``
     - 350.3 ps
     - 389.8 ps
   * - load on ``clock_macro_root``, each trunk repeater, ``clock_macro_north``, ``clock_macro_u_store_1``
     - 16.6, 7.6 to 7.8, 20.2, 23.4 fF
     - 25.3, 12.3 to 12.8, 31.7, 34.1 fF
   * - slack
     - +36.7 ps
     - -9.7 ps

The data path and the register tree changed by a few picoseconds (the
register leaf's load went from 12.9 to 11.2 fF). The macro clock branch's
nets carried 50 to 66% more capacitance once routed than global route had
estimated, each of its eight stages came 1 to 8 ps later, and the macro's
clock arrived 39.5 ps later. The branch is the top's own trunk of 50 um
repeater segments (``clock_macro_*``), so the estimate's shortfall grows
with its length: the macros of the north stores, behind one more
repeater, came 28 to 38 ps later at ``rclk``, the south ones 22 to 29 ps.
The read-side inputs (``ren_in``, ``raddr_in``) bind: they lost the most
and started with the least slack, while every write-side input had at
least 42 ps at global route.

The fix (commit d2297b6)
------------------------

``repair_hold_macro_allowance`` in ``flow/top/backend.tcl``, called by the
global-route stage in place of its plain hold repair, sets a hold
uncertainty on the 80 macro clock pins (``rclk`` and ``wclk``) of the
constraints' 8 ps plus an allowance of 45 ps while the repair runs, and
removes it after. A clock uncertainty on a pin replaces the clock's own at
the registers behind it: on run 38's global-route database, setting 58 ps
there took ``ren_in`` from +36.7 to -13.3 ps, and removing it brought
+36.7 ps back. The macro inputs are then repaired to 60 ps of hold, every
other endpoint to 15 ps, and the stage's reports and later stages time the
constraints as written. The stage stops with an error if it finds no macro
or not two clock pins on each, or if the constraints give no hold
uncertainty for all clocks.

The cause itself, the global-route estimate of the trunk's wires, is left:
it also slows the partition branch (``clock_partition_slot_*`` 21 to 34 ps
later routed) and the register tree (11 ps), and the partitions' pins met
hold in runs 37, 38 and 41.

Run 41: the fix on run 38's tree
--------------------------------

Run 41 restarted run 38's top (commit 9d7bc05, derated views of run 29's
partition) from its repaired tree with commit d2297b6's global-route stage,
then routed and finished it, outside the makefile.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 38
     - Run 41
   * - global route, setup / hold after repair
     - +16.5 / +6.2 ps
     - +16.4 / +6.2 ps
   * - hold buffers inserted at global route
     - 12 (11 endpoints under the margin)
     - 317 (314 endpoints under the margin)
   * - detailed route, markers by iteration
     - 9461 2297 1462 84 20 19 19 11 0
     - 9047 2270 1420 93 55 36 7 7 0
   * - finished, setup at SS
     - +21.4 ps
     - +30.6 ps
   * - finished, hold at FF
     - -9.7 ps (``ren_in``, four endpoints)
     - +0.8 ps (``scan_in[44]`` into ``u_eval_2``)
   * - worst macro input hold at FF
     - -9.7 ps
     - +14.0 ps (``u_store_1.u_tag_1`` ``raddr_in[3]``); ``ren_in`` +28.1 ps
   * - ``u_store_1.u_tag_1`` ``rclk`` at FF, global route / extracted
     - 331.0 / 368.8 ps
     - 331.0 / 368.6 ps

The branch grew as before (37.6 ps), and the allowance absorbed it. The
design's worst hold path moved to the partition scan inputs, which the
repair held at 15 ps and routing took to +0.8 ps. Run 41 had no sign-off
run.

Release build: runs 42 and 43
-----------------------------

``make signoff EVAL_RUN_NUMBER=42 TOP_RUN_NUMBER=43`` ran on a clean clone
of commit d2297b6, with an empty build folder and an empty home, from 06:00.
Run 41's route and ECO run 44 ran beside it, each with the highest OOM
score; nothing was killed. The stages took 85 minutes for the partition
and, for the top, 11 minutes of global route and 47 of detailed route.

Partition (run 42). The netlist is run 29's (and run 36's) to the byte, and
its LEF and Liberty views are those that run 38 and run 41 were built on:
setup +10.7 ps at SS, hold +6.1 ps, SIGNOFF PASS (28 passed).

Top (run 43). Global route inserted 303 hold buffers (297 endpoints under
the margins) and read +16.8 ps of setup and +5.7 ps of hold. The route was
clean after 8 iterations (markers 9799 2322 1613 122 48 7 7 0). The
finished top read setup +37.9 ps at SS and hold -8.2 ps at FF.

Its sign-off run (every check, in the make) gave SIGNOFF FAIL, failed:
slack and record; open: goals (the same-block bubbles). The 27 checks that
passed include DRC (61 minutes), LVS, levels, electrical, clocks, gatesim
and IR drop (1.80% on VDD, 1.73% on VSS). Slack: setup +37.1 ps at SS
(``tag_ready`` into ``tag_data[198]_reg``); hold -8.4 ps at FF in func and
shift, 23 endpoints, from ``scan_in[45]`` into ``u_eval_2/scan_in[1]``, and
-2.1 ps at SS and -3.4 ps at TT on the same inputs. The record check failed
on the setup figure, +37.1 ps against the 3.3 ps in ``runs/signoff.csv``,
more than 2% of the period. ``make signoff`` ended with exit 2 at 09:41,
3 h 41 min after it started.

The own checks in the same command: reset (``check-xprop``), gating, SLVT
share, scan (partition and through the hierarchy), power and both
floorplans pass; every check fails its bad input; ``check-flat`` fails
(below). Power at TT: idle 3.5% and partial load 24.7% of a full load of
141.44 mW of standard cells (estimates, as in *Babahoyo-HSR power*).

The hold miss moved from the macros to the partitions' scan inputs. Read on
run 43's global-route and routed databases as for run 38 above, over the
4,152 partition data inputs:

.. list-table::
   :header-rows: 1

   * - Partition input
     - Pins
     - Global route, worst
     - Extracted route, worst
     - Change, mean / worst
   * - ``scan_in``
     - 176
     - +7.6 ps
     - -9.3 ps
     - -22.6 / -89.4 ps
   * - ``prim_data``
     - 2,048
     - +33.1 ps
     - +6.7 ps
     - +7.5 / -46.8 ps
   * - ``drd_data``
     - 1,536
     - +25.4 ps
     - +12.0 ps
     - -10.5 / -16.2 ps
   * - ``clr_addr``
     - 48
     - +45.8 ps
     - -1.7 ps
     - -16.0 / -47.5 ps
   * - the rest (``cfg_clear_*``, ``clr_en``, ``prim_valid``, ``rst_n``)
     - 344
     - +60.0 ps
     - +25.5 ps
     - -12.9 to -19.3 / -75.5 ps

The partition branch of the tree also came later once routed (its slot
buffers 21 to 34 ps in run 38), and the scan inputs are short paths from
the top's ports, held at global route to about the repair's margin (the
worst at +7.6 ps, under the margin after legalization and the incremental
route). The changes spread from -89 to +80 ps, so no single allowance at
global route fits them as the macro allowance did.
At the macros the allowance held in the clean build too: the worst macro
input read +10.8 ps at FF (``u_store_1.u_tag_1`` ``raddr_in[5]``), against
-9.6 ps in run 37 and -9.7 ps in run 38.

The repair round on the routed database (run 44)
------------------------------------------------

Run 44 is run 43's routed database put through the top's ECO stage
(``flow/top/11_eco.tcl``, shared procedures in ``flow/common/eco.tcl``)
and finished, outside the makefile, in a folder of its own. The stage
timed the route on its extracted parasitics (setup +36.0 ps, hold -9.3 ps),
repaired hold to its 10 ps margin with 96 buffers at 70 endpoints,
legalized only the new cells with the rest locked, restored the fill and
routed the 192 touched nets again: 224, 138, 138, 1, 0 markers, 26 minutes
for the route and 34 for the stage. The finished database read setup
+37.9 ps at SS and hold +6.6 ps at FF. Its GDS was streamed as the
makefile does.

Sign-off of run 44 ran in a scratch clone of commit d2297b6
whose ``build`` linked run 42's partition files and run 44's top:

* ``--only slack``: PASS, 36 of 36 items, setup +36.8 ps at SS and hold
  +6.4 ps at FF. ``runs/signoff.csv`` was renewed from it with
  ``--record``.
* The full run, every check: SIGNOFF FAIL, 26 passed, among them slack,
  DRC (58 minutes), LVS, IR drop, electrical, clocks, gatesim and mutants;
  open: goals (the same-block bubbles); failed: levels ("no run of its own
  has judged this GDS") and record (``power_mw`` 52.0 against 142.74),
  both because the scratch clone held no sign-off run of the partition,
  whose 11.37 mW each partition counts with.
* With run 42's sign-off folder linked in, ``--only levels,power,record``
  passed all three (power 142.99 mW).

So every check of run 44 passed in one of these runs but the open goal.
This is not one sign-off run, and run 44 is not a clean build.

From commit 5b45e65 the round is part of the top's flow by default
(``TOP_ECO ?= 1``). The earlier rounds did not converge (run 25: 422
changed nets, 596 markers after the first iteration); this one changed
192 nets of short scan-input paths. No clean ``make signoff`` has run on
commit 5b45e65 yet.

Flat timing
-----------

``make check-flat`` (commit 9d7bc05's count of the top's port registers)
on run 43 with run 42 failed on hold, -5.7 ps at FF in func and shift at 12
endpoints, the partitions' first scan flops behind the top's scan inputs,
the inputs that sign-off failed; setup was met (+10.7 ps, inside the
partition) and the port-register window too (33.0 ps from the mean, limit
50). On run 44 with run 42, run in a scratch clone that linked both
levels' files, it passes: setup +10.7 ps, hold +6.1 ps in both modes, the
window 33.0 ps.

Open after this pass
--------------------

* No clean ``make signoff`` has run on commit 5b45e65, whose top flow
  includes the repair round. Run 44 is the round applied by hand to the
  clean build's routed top; the next clean build is the test of the flow
  as committed, and it adds the round's 30 to 40 minutes to the top.
* The same-block bubbles goal, after three attempts (``signoff/pending``).
* The global-route estimate of the top's clock trunks is short of the
  routed wires' capacitance. The macro allowance covers its effect at the
  macros, and the repair round what reaches the partitions' inputs; the
  estimate itself was not corrected.
* Hold at the partitions' inputs moves between global route and the
  extracted route by -89 to +80 ps (run 43), so the round on the routed
  database, not the margin at global route, is what closes it.
* The top's own Liberty views are written as before: ``derate_check_arcs``
  handles one clock, and the top has two.
