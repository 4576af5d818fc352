Release 1.0: the release build
===============================

Release 1.0 is the frozen design of runs 48 and 49 with three changes to
the flow and the bench: the top's timing views carry derated check arcs,
the top's repair round repairs hold up to its margin on every route, and
the corner scene holds the triangles of finding R25. This record is the
build of the release, runs 50 and 51. ``signoff`` was version 1.6d.

The build
---------

A clean clone of commit 2e4e83a, with an empty build folder and an empty
home, ran ``make signoff EVAL_RUN_NUMBER=50 TOP_RUN_NUMBER=51`` from 02:10.
The partition was finished at 03:42 and the top at 06:05.

The partition's sign-off run in that command failed its record check
alone: ``bench_same_block_bubbles: 3, recorded as 2``. The corner scene's
new groups raise the figure, and ``runs/signoff.csv`` had not been renewed
for it. ``make signoff`` therefore finished the top and stopped at 06:05
with exit 2, without the top's sign-off or the own checks. The figure was
renewed with ``signoff run --only bench --record`` at both levels (commit
79e80b9, which also holds commit cda4379's change to the hand-off
read-back and the specification), the clone was moved to 79e80b9, and the
rest of the recipe ran on the same build folder:

* ``make eval-signoff`` (04:38 to 05:09). Every stage was up to date by its
  input hashes, so only the sign-off run ran.
* ``make top-signoff`` beside ``make -k checks checks-bad eval-check
  top-check``, as ``make signoff`` runs them (06:06 to 07:36).
* ``make handoff EVAL_RUN_NUMBER=50 TOP_RUN_NUMBER=51`` (06:05 to 06:08).
* ``signoff run --release`` at the partition (05:09 to 05:42) and at the
  top (06:06 to 07:36, beside the top's sign-off run).

Commits 2e4e83a and 79e80b9 differ in ``runs/signoff.csv``, the hand-off
script and two documents, none of which is an input of a flow stage. A
first ``--release`` run of the partition, started at 04:14 on the old
record, was stopped at 04:32, since it would have failed the same check.

Partition (run 50)
------------------

The routed partition read setup -9.3 ps before the threshold-voltage swap
and +10.7 ps after it, as in runs 45 and 48. Its sign-off figures equal
run 48's to the last digit: SIGNOFF PASS, 28 passed, setup +10.7 ps at SS,
hold +6.1 ps at FF, 11.37 mW, cell area 7842.7 um2. ``--release`` gave
SIGNOFF PASS as well.

Top (run 51)
------------

* Global route (12 minutes): setup +19.8 ps and hold +3.6 ps after its
  repair (run 49: +21.9 and +4.8 ps).
* Detailed route (70 minutes): markers 9531 2152 1515 118 58 28 20 2 0,
  none left, no antenna violation.
* Repair round (43 minutes): the extracted route read setup +20.0 ps, hold
  +2.1 ps and 81 slew or capacitance violations. ``repair_design``
  inserted 1 buffer on 2 nets and ``repair_timing`` 9 hold buffers for the
  8 endpoints under the 10 ps margin. The 20 touched nets were routed with
  no marker in the first attempt.
* Finish: setup +24.2 ps, hold +7.4 ps in the flow's own report.

The top's sign-off run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed, 5393 s
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 3 items passed
           fail bench_same_block_bubbles: 3 (at most 1) [open: ...]
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN hsr_top (not signed off): 29 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, faults

* Slack: setup +24.1 ps at SS, from ``rec_valid`` into
  ``u_feeder.ready_q_reg/D``. Hold +7.3 ps at SS, from ``scan_in[179]``
  into ``u_drain.entry_q[562]_reg/SI``, and +10.0 ps at FF, from
  ``scan_in[133]`` into ``u_eval_6/scan_in[1]``.
* Electrical: no pin over a limit. The worst slew is 0.304 ns at FF and
  0.301 ns at SS, against 0.32.
* IR drop: 1.81% on VDD, 1.73% on VSS (at most 2).
* LVS, lock, levels, clocks, gatesim, mutants, coverage, bench and power
  passed. The record passed against run 49's slack figures.

``signoff run --release`` on the top gave ``SIGNOFF FAIL hsr_top (not
signed off): 29 passed; failed: goals``, since a release takes no open
item. Every other check passed again, DRC among them.

The own checks all passed: reset, gating, SLVT share, scan at both levels
(184 chains shifted through the hierarchy, partition chains of 325 to 326
flops), both floorplans, power (idle 3.5%, partial load 24.7% of
141.45 mW of standard cells, estimates) and flat timing (setup +10.7 ps,
hold +6.1 ps in ``func`` and ``shift``, the top's port registers 24.3 ps
and the partition's 33.0 ps from the mean, limit 50). The seven checks
with a bad input in ``checks-bad`` failed it, each as it must. The
floorplan checks' bad inputs and the new hand-off arcs check's bad input
run in CI, not here.

``make handoff`` passed its read-back in 142 s: 19 views with the manifest
at commit 79e80b9, each read back once. Each of the six Liberty views
passed the new arcs check: 522 inputs with check arcs on ``clk`` in the
partition's views, each limited to 150 ps, and 496 in the top's (442 on
``clk``, 54 on ``aclk``), each limited to 320 ps.

The bench on R25
----------------

The corner scene now holds four more groups of 120 one-block triangles in
partition 0, generated by the reference model: the triangle (361,53),
(367,25), (383,45), which covers block 11 of pixel row 2 and walks block 11
in rows 0 to 3 as the review found, and random triangles that walk one
block in each of two, three and four rows. The bench reads, per group, in
both sign-off runs:

.. list-table::
   :header-rows: 1

   * - Group
     - Rows walked
     - Idle issue cycles a record
   * - corner reaching both neighbours
     - 1
     - 2.000
   * - corner reaching one neighbour
     - 1
     - 1.000
   * - the triangle of R25
     - 4
     - 3.000
   * - random, two rows
     - 2
     - 0.967
   * - random, three rows
     - 3
     - 2.000
   * - random, four rows
     - 4
     - 3.000

Each row beyond the first costs one idle issue cycle; 0.967 is one within
the window's rounding. ``bench_same_block_bubbles`` is therefore 3 at both
levels, the hazard scene still 0, and the pending row says so. The review's
estimate of how often this happens on random triangles comes from its own
model and was not measured here.

The top's timing views
----------------------

``write_timing_model`` writes the check arcs at an ideal input transition
and without the 5% derates. From this release the top's view stage measures
each arc again from the input's derated slack, as the partition's views do,
against the clock that the arc names: setup at 320 ps, the transition that
the top's constraints allow, and hold at an ideal transition. Each data
input then carries a ``max_transition`` of 320 ps.

``scripts/compare_view_arcs.tcl`` wrote run 51's view both ways in one
session and split the change of three inputs. The *no derate* column
measures the arc from the slack without derates at an ideal transition and
equals the uncorrected view, which shows that both measure the same path.
Rising data, ps, at SS:

.. code-block:: text

   port              clock arc      view  no derate  + derate  + slew  derated  change
   tag_ready         clk   setup  -334.3     -334.3      43.1    20.2   -271.0    63.3
   tag_ready         clk   hold    494.5      494.5      37.2     0.0    531.8    37.2
   rec_data[0]       clk   setup  -360.0     -360.0      42.1    36.6   -281.3    78.7
   rec_data[0]       clk   hold    399.1      399.1      42.8     0.0    441.9    42.8
   s_axi_araddr[11]  aclk  setup   -56.4      -56.4      59.6    37.3     40.5    96.9
   s_axi_araddr[11]  aclk  hold    311.6      311.6      49.6     0.0    361.2    49.6

At FF the changes are 35.7, 42.8 and 53.2 ps of setup and 22.3, 26.8 and
30.4 ps of hold. The derate accounts for about 5% of each path's delay and
the 320 ps transition for the rest of the setup change. The handed-off SS
view carries the *derated* values. The view stage changed 1,616 check
values in each view, setup by up to 112.4 ps at SS, 92.0 ps at TT and
76.8 ps at FF. It also writes the limit into three bus groups of the
Liberty file, where it repeats their pins' value.

Compared with runs 48 and 49
----------------------------

.. list-table::
   :header-rows: 1

   * - Item
     - Runs 48 and 49 (commit ba2be92)
     - Runs 50 and 51 (release 1.0)
   * - Partition
     - SIGNOFF PASS, +10.7 / +6.1 ps
     - the same, also with ``--release``
   * - Top global route, setup / hold
     - +21.9 / +4.8 ps
     - +19.8 / +3.6 ps
   * - Top routed, before the round
     - +29.8 / -1.7 ps, 89 slew or capacitance violations
     - +20.0 / +2.1 ps, 81
   * - Repair round
     - 1 slew and 32 hold buffers, 66 nets, 37 min
     - 1 slew and 9 hold buffers, 20 nets, 43 min
   * - Top setup / hold in sign-off
     - +29.2 / +12.7 ps
     - +24.1 / +7.3 ps
   * - Worst slew
     - 0.278 ns
     - 0.304 ns
   * - IR drop VDD / VSS
     - 1.80% / 1.73%
     - 1.81% / 1.73%
   * - Same-block bubbles
     - 2
     - 3 (the R25 groups)
   * - Top views
     - check arcs as written
     - derated, 320 ps input limit
   * - Top verdict
     - SIGNOFF OPEN on the bubbles
     - SIGNOFF OPEN on the bubbles; ``--release`` FAIL on it

Over the clean builds with the repair round, the top's sign-off setup has
come out between +15.0 ps (a clean build of commit d62e649, whose round
found nothing to repair) and +29.2 ps (run 49), and hold between +0.5 ps
(the same build of d62e649) and +12.7 ps (run 49). Run 51 lies inside both
ranges. The build of d62e649 was made outside this run table, and its
figures are those reported with it.

What failed and what was not run
--------------------------------

* The partition's first sign-off run, on the record, as above. The build
  is one build folder from a clean checkout, but its sign-off steps ran at
  commit 79e80b9 and not inside the first ``make signoff``.
* The hold margin of the round is met at FF (+10.0 ps) but not at SS, where
  sign-off read +7.3 ps on a scan input, 2.7 ps under the round's figure.
* Not run: the layout of the macro clock branch against the lead per macro
  kind after extraction, and a second route of the same commit to measure
  the spread of the new round.

Open after this release
-----------------------

* The same-block bubbles goal, 3 against at most 1, stays in
  ``signoff/pending``, so the top is SIGNOFF OPEN and the design is not
  signed off.
* The spread of the top's setup between routes (+15.0 to +29.2 ps) is not
  fixed at its cause.
