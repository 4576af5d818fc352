Skew window between clk and aclk
================================

This build is release 1.0 with one change to the top's constraints: a skew
window between ``clk`` and ``aclk`` at the engine's pins, inside which
every path between the two clocks is timed (*Babahoyo-HSR integration
notes*, Clocks). The RTL and the partition are those of release 1.0; the
top's repair round changed during the build (below). This record is the build, runs 52 and 53, which is not a release
because the top fails sign-off on one routing miss, and the
figures of the crossing paths before and after the change. ``signoff`` was
version 1.6d.

The window
----------

``aclk`` may reach its pin from 50 ps before to 100 ps after ``clk``, at
every corner and in both modes. A divide-by-two register on the core clock
meets it: ``DFFHQNx1_ASAP7_75t_L`` took 43 ps at FF and 84 ps at SS from its
clock to its output into 5.5 fF in a one-cell OpenSTA session (clock slew
13 ps at SS), which leaves 57 ps at FF and 16 ps at SS for the mismatch of
the two trees.

The constraints carry the window as an inter-clock uncertainty, which
replaces the clocks' own 30 ps of setup and 8 ps of hold on the paths
between the clocks only, each check taking the end of the window that binds
it: 130 ps of setup and 58 ps of hold from ``aclk`` to ``clk``, 80 ps of
setup and 108 ps of hold from ``clk`` to ``aclk``. A source latency on
``aclk`` with an early value of -50 ps and a late one of +100 ps times the
same ends, and a one-design OpenSTA session showed it: a path from one
``aclk`` register to another kept its slack, since the common clock path
takes the difference back, but a port with a delay against an ``aclk``
reference register lost all 150 ps in setup and hold, because OpenSTA takes
no pessimism back between a reference pin and the capturing register. Every
AXI4-Lite port would have needed 150 ps of hold delay for a window that is
not theirs, so the uncertainty was chosen. An early run of ``signoff`` on
the synthesized top passed ``sdc``, ``constrained`` and ``exceptions`` with
the new constraints, and the flow read them without a warning.

The build
---------

A clean clone of commit 20ce768, with an empty home, took the partition's
stage databases from a build of the same partition inputs in an empty
build folder of the working checkout at commit 6191546 (14:06 to 15:14; the
stage hashes matched, so nothing was rebuilt) and ran ``make signoff EVAL_RUN_NUMBER=52 TOP_RUN_NUMBER=53
SIGNOFF_RECORD=--record`` from 15:14. The top's repair round failed at
17:50 (below), and ``make signoff`` stopped after the partition's sign-off.
Commit 344a217 changed the round; the clone was moved to it, which changes
only the inputs of the top's round, and the rest ran on the same build
folder:

* ``make top-finish`` (18:08 to 19:45): the round again, then the
  finishing stages.
* ``make top-signoff SIGNOFF_RECORD=--record SIGNOFF_JOBS=8`` (19:45 to
  20:18) beside ``make top-crossings``, ``make handoff EVAL_RUN_NUMBER=52
  TOP_RUN_NUMBER=53`` (84 s) and then ``make -k checks checks-bad
  eval-check top-check``. ``signoff run --release`` at the top was not run,
  since the top's sign-off already fails.
* ``signoff run --release`` at the partition (15:46 to 16:08).

A rebuild of release 1.0 (commit 6191546) from the same partition
databases ran beside it at low priority for the figures before the change.
Its first detailed route was stopped by the kernel for memory at 15:54 and
ran again from global route; it finished at 17:55. Its flow figures are
not run 51's (setup +17.7 ps and hold +9.2 ps at finish, against +24.2
and +7.4 ps), so the route of this machine differs from run 51's, and the
figures before the change below are those of this rebuild, not of run 51.

Partition (run 52)
------------------

The partition's inputs are release 1.0's, and its sign-off figures equal
run 50's to the last digit: SIGNOFF PASS, 26 passed, setup +10.7 ps at
SS, hold +6.1 ps, 11.37 mW, cell area 7842.7 um2. Lock and record were not
applicable in that run, since the clone had no lock beside it yet and the
run recorded its figures; ``--release``, with the lock, gave SIGNOFF PASS,
28 passed.

Top (run 53)
------------

* The tree stage and its repair: 4,801 hold buffers in the repair after the
  tree, against 3,968 in the rebuild of release 1.0; the window's hold
  ends need 108 ps on the paths from ``clk`` to ``aclk`` and 58 ps on those
  from ``aclk`` to ``clk`` at FF.
* Global route (9 minutes): setup +22.6 ps and hold +5.9 ps after its
  repair (release 1.0 rebuilt: +19.9 and +4.5 ps).
* Detailed route (59 minutes): markers 10546 2498 1824 167 6 3 3 2 2 2 2 1
  and then 1 to the 20th iteration. The one left is a metal spacing
  marker on M6 between ``VDD`` and ``net2390``, the net from the record
  buffer ``load_slew2390`` in the centre strip to ``u_eval_0``'s
  ``prim_data[172]``, at (102.51, 526.46) over the inner macro column.
* Repair round, first try (16:32 to 17:50): the extracted route read setup
  +20.9 ps, hold +5.4 ps and no slew or capacitance violation;
  ``repair_timing`` inserted 5 hold buffers. The changed-net attempt routed
  its 10 nets and left the route's marker, which none of them holds; the
  round then routed every net again, and the full route kept the same
  marker to its end, so the stage failed with it.
* Repair round, second try (commit 344a217): the route's last-marker nets
  go with the changed nets, and a few markers left go through the marker
  rounds, whatever stays being left to sign-off's DRC as after a route with
  nothing to repair. The changed-net attempt
  routed its 11 nets, ``net2390`` among them, and left the same marker;
  the three marker rounds left 2, 3 and 4 markers, all between ``VDD`` and
  ``net2390`` on M6 at x = 102.51 to 102.56 um, where the via stack from
  the M8 strap down to the M5 stripe at the east edge of the tag macro
  ``u_store_0.u_tag_1`` has its M6 pad (102.509 to 102.563 by 525.935 to
  526.457 um). ``net2390`` runs on M6 along that pad's lower end. The stage
  left the markers to sign-off (18:08 to 19:38).
* Finish: setup +21.3 ps, hold +13.4 ps in the flow's own report.

The top's sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   FAIL  routing      5 of 6 items passed
           fail rules/Metal_Spacing/M6: 1 ... VDD and net2390 at 102.536 525.928 um
   FAIL  drc          3 of 4 items passed, 1944 s
           fail rule/M6.S.1: 2 of 'Min. vertical spacing between M6 : 32nm'
             at (102.54, 525.93) in hsr_top, (102.54, 525.92) in hsr_top
   OPEN  goals        2 of 3 items passed
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL hsr_top (not signed off): 26 passed; failed: routing, drc;
     open: goals; not applicable: frozen, antenna, rebuilt, faults, record

* Slack: setup +21.3 ps at SS, from ``prim_valid_reg`` into
  ``u_eval_7/prim_valid``. Hold +21.4 ps at SS, from a macro's read data
  into ``u_eval_2/drd_data[92]``, and +13.4 ps at FF, from
  ``clr_addr[1]_reg`` into ``u_eval_1/clr_addr[1]``. The worst paths are
  not crossings; each crossing is timed at the end of the window that binds
  it (the effective constraints of the run hold the 16 inter-clock values).
* Electrical: no pin over a limit; the worst slew is 0.310 ns at SS.
* IR drop: 1.80% on VDD, 1.73% on VSS (at most 2).
* Cell area 3385.1 um2 against 3272 recorded from run 49, power 143.0 mW:
  the window's hold buffers. The run renewed the top's figures in
  ``runs/signoff.csv``.
* The routing and DRC misses are the marker of the route and the round at
  the M6 pad of the via stack; the deck ran on 290 of the die's 1,449
  windows.

``make handoff`` passed its read-back in 84 s, with the manifest at commit
344a217: 18 views. The new check found the window's 16 inter-clock values
in the handed-off SDC of ``func`` and of ``shift``. Own checks: reset,
gating, SLVT share, scan at both levels and power passed (idle 3.5%,
partial load 24.8% of 141.47 mW of standard cells, estimates), and so did
flat timing across the hierarchy (setup +10.7 ps, hold +6.1 ps in
``func`` and ``shift``, the partition's port registers 33.0 ps from the
mean, limit 50), both floorplan checks and every bad input in
``checks-bad``, each failing as it must.

Crossing paths before and after
-------------------------------

``make top-crossings`` (``scripts/crossing_slack.tcl``) reads the routed
top at SS and FF with the flow's extracted parasitics and reports the worst
slack of the paths between the clocks with the clocks' own uncertainty, at
``aclk``'s phase equal to ``clk``'s (*none*), 50 ps ahead (*early*) and
100 ps behind (*late*), the window's ends. Before is the rebuild of release
1.0, read with its own constraints and the window given to the script;
after is run 53. Worst slack in ps:

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Check
     - 1.0 none
     - 1.0 early
     - 1.0 late
     - 1.1 none
     - 1.1 early
     - 1.1 late
   * - SS
     - clk to aclk
     - setup
     - 568.0
     - 518.0
     - 668.0
     - 190.4
     - 140.4
     - 290.4
   * - SS
     - clk to aclk
     - hold
     - 84.8
     - 134.8
     - -15.2
     - 290.5
     - 340.5
     - 190.5
   * - SS
     - aclk to clk
     - setup
     - 664.9
     - 714.9
     - 564.9
     - 507.8
     - 557.8
     - 407.8
   * - SS
     - aclk to clk
     - hold
     - 29.5
     - -20.5
     - 129.5
     - 142.4
     - 92.4
     - 242.4
   * - FF
     - clk to aclk
     - setup
     - 771.9
     - 721.9
     - 871.9
     - 572.7
     - 522.7
     - 672.7
   * - FF
     - clk to aclk
     - hold
     - 25.3
     - 75.3
     - -74.7
     - 139.3
     - 189.3
     - 39.3
   * - FF
     - aclk to clk
     - setup
     - 800.5
     - 850.5
     - 700.5
     - 719.1
     - 769.1
     - 619.1
   * - FF
     - aclk to clk
     - hold
     - 12.3
     - -37.7
     - 112.3
     - 72.4
     - 22.4
     - 172.4

The rebuild of release 1.0 meets every path without the window, but at
the early end the hold from ``aclk`` to ``clk`` misses by 20.5 ps at SS and
37.7 ps at FF (``clear_depth[17]_reg`` into ``cfg_clear_depth[17]_reg``),
and at the late end the hold from ``clk`` to ``aclk`` misses by 15.2 ps at
SS (``rec_count[19]_reg`` into ``s_axi_rdata[19]_reg``) and 74.7 ps at FF
(``prim_count[29]_reg`` into ``s_axi_rdata[29]_reg``). Setup has more than
500 ps at both ends in both directions.

Run 53 meets every path at both ends at both corners. Its worst hold is
+22.4 ps at FF at the early end, from ``clear_tag[9]_reg`` into
``cfg_clear_tag[9]_reg``, and +39.3 ps at FF at the late end, from
``tile_count[31]_reg`` into ``s_axi_rdata[31]_reg``; its worst setup is
+140.4 ps at SS at the early end, from ``status_busy_reg`` into
``s_axi_rdata[1]_reg``, whose path now runs through the hold buffers that
the late end needs. The report's *sdc* case, the constraints as read, gave
each check the slack of its binding end at both corners, as the window's
uncertainty is meant to.

Compared with release 1.0
-------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 51 (release 1.0)
     - Run 53 (skew window)
   * - Hold buffers after the tree
     - 3,968 (in the rebuild, run 54)
     - 4,801
   * - Top global route, setup / hold
     - +19.8 / +3.6 ps (rebuild: +19.9 / +4.5)
     - +22.6 / +5.9 ps
   * - Route markers at the 20th iteration
     - 0
     - 1
   * - Repair round
     - 1 slew and 9 hold buffers, 43 min
     - 5 hold buffers; failed once, 4 markers left on the second try
   * - Top setup / hold in sign-off
     - +24.1 / +7.3 ps
     - +21.3 / +13.4 ps
   * - Worst slew
     - 0.304 ns
     - 0.310 ns
   * - IR drop VDD / VSS
     - 1.81% / 1.73%
     - 1.80% / 1.73%
   * - Cell area (sign-off)
     - 3272 um2 recorded (run 49)
     - 3385.1 um2
   * - Crossing hold at the window's ends, worst
     - -74.7 ps (rebuild, FF, late end)
     - +22.4 ps (FF, early end)
   * - Top verdict
     - SIGNOFF OPEN on the bubbles
     - SIGNOFF FAIL on routing and DRC, the bubbles open

What failed and what was not run
--------------------------------

* The first repair round, as above; the build's sign-off steps ran outside
  the first ``make signoff``.
* The top's sign-off fails on the M6 spacing miss at (102.54, 525.93) um,
  so this build is not a release. The clear stage, added after it (commit
  228e640), gave ``net2390`` new guides clear of the via stack's M6 pad and
  routed it on this build's databases with no marker left; that build,
  run 55, is release 1.1 (record *Release 1.1: the skew window*).
* ``signoff run --release`` at the top of run 53, for the reason above.
* Not run: the crossing figures on sign-off's own extraction (the report
  reads the flow's), and the window in ``shift``, which the constraints
  carry and sign-off times, but which the report does not read.
* The divider figures come from one cell in a session of its own at an
  ideal 13 ps clock slew and 5.5 fF, not from a clock tree.
