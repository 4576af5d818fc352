Release 1.1: the skew window
============================

Release 1.1 is the build of the skew window between ``clk`` and ``aclk``
(record *Skew window between clk and aclk*, runs 52 and 53) with one stage
added to the top's flow after the repair round: the clear stage, which
routed away the M6 spacing miss that failed run 53's sign-off. This record
is the release build, the partition of run 52 and the top of run 55, at
commit 228e640. ``signoff`` was version 1.6d.

The miss
--------

Run 53's route left one marker between ``VDD`` and ``net2390``, the record
net from the buffer ``load_slew2390`` in the centre strip to ``u_eval_0``'s
``prim_data[172]``. The net ran east to west on M6 at y = 525.904 um, across
the M6 pad of the supply's via stack from the M8 strap down to the M5
stripe at the east edge of tag macro ``u_store_0.u_tag_1`` (pad 102.509 to
102.563 by 525.935 to 526.457 um), 15 nm below the pad's lower end.

* The router holds a shape wider than 33 nm on M6 to 72 nm of spacing (the
  layer's spacing table), so the 54 nm wide pad keeps eleven M6 tracks: the
  eight it covers, the one below and two above. The marker rounds of run 53
  also reported the 71 nm between the pad's upper end and a ``net2390``
  shape at y = 526.528 um, which the deck's 32 nm passes and the router's
  72 nm does not.
* Over the macro column M6 is the only horizontal signal layer
  (*Babahoyo-HSR specification*, Spine crossing), and every other M6 track
  that crosses x = 102.5 um between y = 525.3 and 527.1 um carried a wire
  in run 53's final DEF. The global route had put the net in that gcell
  row, and the detailed route, the changed-net attempt and three marker
  rounds kept it there.

The clear stage
---------------

``flow/top/11_clear.tcl`` (commit 228e640) runs between the repair round
and the finish, in two sessions:

* *guides*: reads the router's last report on the round's database
  (``11_eco_attempt1_markers_3.rpt``, 4 markers); grows the supply's shape
  at each marker that names a supply net by the spacing that the layer's
  rules ask of it plus half a wire width (72 + 16 = 88 nm here); takes every
  signal net's wires and guides off; and routes the design globally with the
  global route's layer adjustments and no M6 capacity in the gcells of the
  grown box. Only the marker nets' new guides are kept, in a file. 64 s.
* *route*: reads the round's database again, gives ``net2390`` its 13 new
  guides (M6 in the gcell row from 527.82 to 528.39 um, clear of the stack),
  takes its wires off and routes it around every kept wire with the round's
  route procedure. Iteration 0 over the die reported 112 markers, as the
  round's own first route had reported 138; the next seven iterations gave
  77, 78, 20, 16, 15, 15 and 0. 43 min.

Two things were tried first and left out. The router's checker run alone
on the round's database (``drt::check_drc`` over the whole die) reported
453 markers in 2 minutes, against 1 in the router's last report, and took
31 GB, so the stage reads the router's report instead, the newest of the
route's and the round's (the round's recipe now deletes its earlier
reports). An incremental global route of a database read from disk, with a
net's pin taken off and put back, rerouted no net and counted no demand on
any layer, and a full global route with the wires kept returned in 5 s with
the net's old guides; hence the session that takes every wire off.

The build
---------

A clean clone with an empty home held run 53's databases (commit 344a217
for the round). It was moved to commit f2143c7 and given the stage's
files, whose content is commit 228e640's (the stage's input hash matched);
after the stage its checkout was reset to 228e640 with no file changed.
Every stage before the clear stage, at both levels, found its input hash
unchanged at 228e640 and did not run again. A clean build of 228e640 was
not run; run 54 showed that a rebuild need not repeat a route exactly.

* ``make top-clear`` (21:23 to 22:07) and ``make top-finish`` (22:08 to
  22:10): the clear stage, then the finish, GDS and views. The finish read
  setup +21.3 ps and hold +13.4 ps, as run 53's.
* ``make top-signoff SIGNOFF_JOBS=8`` (22:13 to 22:52), without
  ``--record``, so the record check compared run 55 with run 53's figures.
* ``signoff run signoff/hsr_eval.toml --release`` (from 22:12, 25 minutes)
  at commit 228e640, the partition's databases being run 52's.
* ``make top-crossings``, ``make handoff EVAL_RUN_NUMBER=52
  TOP_RUN_NUMBER=55`` (99 s) and ``make -k checks checks-bad eval-check
  top-check``, from 22:41.
* ``signoff run signoff/hsr_top.toml --release -j 8`` (22:54 to 23:40).

Partition (run 52)
------------------

``--release`` at commit 228e640: SIGNOFF PASS, 28 passed, with the lock;
setup +10.7 ps at SS, hold +6.1 ps, 11.37 mW, cell area 7842.7 um2, as in
runs 50 and 52.

Top (run 55)
------------

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 2331 s
   OPEN  goals        2 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN hsr_top (not signed off): 29 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, faults

* Slack: setup +21.3 ps at SS (``prim_valid_reg`` into
  ``u_eval_7/prim_valid``); hold +21.5 ps at SS (a macro's read data into
  ``u_eval_2/drd_data[92]``) and +13.0 ps at FF (``scan_in[51]`` into
  ``u_eval_2/scan_in[7]``), in ``func`` and ``shift``.
* Routing: no router marker, no open, no short. DRC: no marker in the
  290 of the die's 1,449 windows that the deck ran on; 140,124 markers in
  15 rules that stock blocks break too are not judged.
* IR drop 1.80% on VDD and 1.73% on VSS; worst slew 0.310 ns at SS; cell
  area 3385.1 um2; power 143.0 mW. The record check passed all 23 figures
  against run 53's.
* Goals: ``bench_same_block_bubbles`` 3 against at most 1, as in release
  1.0; the die area and the sample rate pass.
* Mutants passed; the two survivors of this draw, the walker's tile-end
  marker reset and the depth write clock gate held open, are two of the
  six that the specification (Verification) lists.

The layout picture of run 55 is the same file as run 53's at its 220-pixel
width: one net moved.

Crossing paths
--------------

``make top-crossings`` on run 55, the flow's extraction, worst slack in ps
(*none*: the clocks in phase; *early* and *late*: the window's ends):

.. list-table::
   :header-rows: 1

   * - Corner
     - Paths
     - Check
     - none
     - early
     - late
   * - SS
     - clk to aclk
     - setup
     - 190.4
     - 140.4
     - 290.4
   * - SS
     - clk to aclk
     - hold
     - 290.4
     - 340.4
     - 190.4
   * - SS
     - aclk to clk
     - setup
     - 507.8
     - 557.8
     - 407.8
   * - SS
     - aclk to clk
     - hold
     - 142.3
     - 92.3
     - 242.3
   * - FF
     - clk to aclk
     - setup
     - 572.7
     - 522.7
     - 672.7
   * - FF
     - clk to aclk
     - hold
     - 138.9
     - 188.9
     - 38.9
   * - FF
     - aclk to clk
     - setup
     - 719.1
     - 769.1
     - 619.1
   * - FF
     - aclk to clk
     - hold
     - 72.2
     - 22.2
     - 172.2

Every path meets its check at both ends at both corners: worst hold
+22.2 ps at FF at the early end (``clear_tag[9]_reg`` into
``cfg_clear_tag[9]_reg``) and +38.9 ps at FF at the late end
(``tile_count[31]_reg`` into ``s_axi_rdata[31]_reg``), worst setup
+140.4 ps at SS at the early end. Run 53 read 0.1 to 0.4 ps more on the
hold rows; the clear stage moved only ``net2390``, and the finish
extracted the whole die again. Sign-off's parasitics of run 55 (one file
for each of SS, TT and FF) differ from the flow's only in their date line,
and ``scripts/crossing_slack.tcl`` read with sign-off's SS and FF files
gave the same figures. The report reads ``func`` only; ``shift``, which
sign-off times, was not read.

Hand-off and own checks
-----------------------

``make handoff`` passed its read-back in 99 s with the manifest at commit
228e640 (partition run 52, top run 55), and found the window's
inter-clock values in the handed-off SDC of ``func`` and ``shift``.

``make -k checks checks-bad eval-check top-check`` passed (22:43 to
23:42): reset, gating (92.5% at the top, 99.7% over the design), SLVT
share (7.3% over the design), scan at both levels (184 chains shift, the
longest 326 flops) and power (idle 3.5%, partial load 24.8% of 141.47 mW of
standard cells, estimates), flat timing across the hierarchy (setup
+10.7 ps at SS, hold +6.1 ps at FF in ``func`` and ``shift``, the
partition's port registers 33.0 ps from the mean, limit 50) and both
floorplan checks. Each of the seven bad inputs in ``checks-bad`` failed its
check, as it must.

What is open
------------

* The same-block bubbles goal, 3 against at most 1, as in release 1.0:
  the top is SIGNOFF OPEN and ``--release`` fails on it alone (29 passed,
  routing and DRC among them; the deck took 2235 s).
* The DRC deck ran on 290 of 1,449 windows; the windows that it did not
  draw were not checked.
* The clear stage ran on one marker of one build. A marker between two
  signal nets gets new guides without a held box; that case was not run.
* A clean ``make`` of commit 228e640 runs the clear stage after a route
  that may leave no marker; the stage then writes the round's database
  unchanged. That case was not run either.
* The crossing report reads ``func`` only.
