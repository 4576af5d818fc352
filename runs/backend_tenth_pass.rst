Tenth back-end pass: partition views against flat timing, and the release build
================================================================================

This pass found why flat timing and the top's sign-off disagreed at the
partition pins, changed how the partition's timing views are written, tried
the partition's input budget at what the top delivers, and corrected the
flat check's port-register window. It also ran ``make signoff`` from a
clean checkout of commit 93a1a9a (runs 36 and 37) and the release runs of
both levels, and made a third attempt at the same-block bubbles (record
*Partition: block skip*). ``signoff`` was version 1.6d throughout.

Flat setup at the partition's root clock gate
---------------------------------------------

Flat timing of run 33 with run 29 (commit fcb0b73) missed setup by 0.7 ps at
one endpoint, from ``prim_valid_reg`` into the enable of ``u_eval_7``'s root
clock gate, while the top's sign-off met every path with 13.1 ps to spare.
The same path, timed by the top against the partition's view, ended at the
view's pin with 38.6 ps to spare::

    flat:  1041.6 ^ wire3330/Y ... v u_eval_7/input499/A (slew 119.9)
           1299.7 v u_eval_7/u_gate_root.u_cell/ENA, library setup 43.9
           -0.7 slack (VIOLATED)
    top:   1041.4 v u_eval_7/prim_valid (hsr_eval), library setup time 260.8
           38.6 slack (MET)

Inside the partition the path needs 299.8 ps after the clock pin (258.1 ps
of data through the input buffer and two OR gates, 43.9 ps of gate setup,
less 2.2 ps of clock), and the view gave 260.8 ps. A session of the
partition alone at SS, on its routed database and parasitics, split the
39 ps:

* ``write_timing_model`` leaves the SDC's derates out of its check arcs. The
  view written with and without ``set_timing_derate`` was the same to the
  digit (``prim_valid`` setup 260.76 ps), while the derated path from an
  ideal input edge needs 272.0 ps. The derates' share is 11 ps here, and it
  grows with the clock latency inside the partition, since the early derate
  on the capture clock is left out too.
* The view is measured at an ideal transition on every input, and its check
  arcs are scalar. The top delivers ``prim_valid`` to ``u_eval_7`` with
  119.9 ps of slew, which slows the ``BUFx2`` input buffer from 51.9 to
  79.5 ps. Over all partition inputs of run 33 the slew at SS reached
  210.0 ps (``u_eval_6/prim_data[50]``), 179 pins above 150 ps.

Hold has the same two gaps the other way: the view's hold arc for
``prim_valid`` at SS is 152.0 ps, the derated one 174.7 ps. This is the
"4 to 6 ps worse flat" of *signoff help closing*, which the earlier passes
met by margin.

Derated check arcs and a slew limit at the partition inputs
-----------------------------------------------------------

Fix (``derate_check_arcs`` in ``flow/common/procs.tcl``, commit 9d7bc05),
in the session of each view after ``write_timing_model``. The clock's
uncertainty is set to 0 and every data input gets an input delay of 0, so
that each input's slack gives its constraint: setup is the period less the
setup slack, measured at a 150 ps input transition, and hold is the negated
hold slack, measured at an ideal transition. Both are derated, as the
partition's SDC sets. The values replace the view's, and each data input
gets ``max_transition : 150``, which the top's repair and sign-off then
hold at the pins. Each arc is the pessimistic one for its check, whatever
the slew at the pin below the limit. On run 29's routed partition:

.. list-table::
   :header-rows: 1

   * - Change against the old view, 2,082 values
     - SS
     - TT
     - FF
   * - setup arcs
     - +33.1 to +60.2 ps
     - up to +50.3 ps
     - up to +40.2 ps
   * - hold arcs
     - +14.9 to +25.5 ps
     - up to +19.1 ps
     - +8.7 to +15.5 ps

Run 33's top timed with these views agrees with flat timing: setup -4.5 ps
at SS, at ``u_eval_7/prim_valid`` alone (flat: -0.7 ps at the gate behind
it), hold -0.3 ps at FF at ``u_eval_7/scan_in[20]`` (flat: +1.7 ps, the view
now assuming an ideal edge), and the 179 slew pins above 150 ps.

Run 38 is the top of commit 9d7bc05 built from synthesis on these views of
run 29's partition, to global route:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 33 (old views)
     - Run 38 (derated views)
   * - after repair, setup at SS
     - +23.7 ps
     - +0.8 ps (``prim_valid_reg`` into ``u_eval_7``)
   * - after repair, hold at FF
     - +16.0 ps
     - +18.5 ps
   * - cells, buffers
     - 17,726, 10,651
     - 18,655, 11,586
   * - global route before its repair, setup / hold
     - +3.4 / +11.8 ps
     - +3.0 / +11.1 ps
   * - global route after its repair, setup / hold
     - +9.2 / +14.3 ps
     - +16.5 / +6.2 ps

Repair after the tree reported that it could not reach its margin on
``prim_valid`` and ``rst_n`` into the far partitions (``u_eval_7``: +0.8 and
+12.3 ps): the broadcast is wire-bound, six buffers over the spine. The next
paths stood at +19 ps (``tag_ready``). The repair at global route then
brought the worst path to +16.5 ps (``eval_rst_n_reg`` into ``u_eval_4``),
and hold to +6.2 ps, 8 ps less than run 33 with the longer hold arcs.

Run 38 was then routed beside the release build (04:12 to 05:12): clean
after 9 iterations (markers 9461 2297 1462 84 20 19 19 11 0). Its finish
read setup +21.4 ps at SS, now on ``prim_valid_reg`` into ``u_eval_7`` as
the derated views time it, and hold -9.7 ps at FF, on the same tag macro
read enables as run 37 (four endpoints, -9.7 to -5.0 ps). Its macro branch
grew 29 ps from global route to the extracted route at FF (322.2 to
351.5 ps), against 11 ps for the drain's registers. No partition pin missed
hold. Run 38 got no sign-off run and no flat timing.

The partition's input budget (run 39, not kept)
-----------------------------------------------

The partition's SDC gives the inputs from the top's registers 250 ps after
its mean clock, from the plan's estimate of four buffers over 190 um. In run
33 the broadcast reached ``u_eval_7`` 382 ps after ``prim_valid_reg``'s clock
pin (80 ps of clock-to-output, an inverter and six buffers of 35 to 40 ps
with their wire). The paths that bind are those into the root clock gate's
enable (``prim_valid``, ``clr_en`` and ``rst_n``), which the partition met
with 137 ps to spare against the old budget, so its repair never shortened
them. Run 39 built the partition with a budget of 400 ps on the derated
views' flow:

.. list-table::
   :header-rows: 1

   * - Partition
     - Run 36 (budget 250)
     - Run 39 (budget 400)
   * - after repair, setup / hold
     - +3.0 / +13.7 ps
     - +3.1 / +13.7 ps
   * - cells
     - 59,536
     - 59,538
   * - global route, setup (TNS) / hold
     - -30.7 ps (-0.830 ns) / +0.4 ps
     - -33.0 ps (-1.988 ns) / +4.7 ps

Its detailed route was killed by the kernel for memory after 56 minutes
(it had been given the lowest priority and the highest OOM score beside the
release build). The worst paths at global route were the partition's usual
ones (the forward select, the walker's origin sums), and the TNS more than
doubled. Since run 38 met the far partitions' root-gate paths at global
route with the old budget (+16.5 ps), the budget stays at 250 ps, and the
change was not committed. The top would gain margin on these paths from it,
once a routed partition shows that it costs nothing elsewhere.

The flat check's port-register window
-------------------------------------

The flat check measured the top's port registers against the mean of the
top's own registers, as sign-off does, but it collected them by connection
from the top's ports. The scan ports reach the first and last flops of every
partition chain directly, so 352 partition flops stood among the top's port
registers, the latest at 698.6 ps, 60.4 ps from the top's mean at SS (limit
50 ps). Those flops are judged with their partition's port registers, as each
level's sign-off judges them. On run 33 with run 29 (commit 9d7bc05):

.. list-table::
   :header-rows: 1

   * - Top's port registers, func at SS
     - Before
     - After
     - Sign-off (``port_skew/func/SS/clk``)
   * - registers
     - 1,166
     - 814
     - 806
   * - latest from the mean
     - 60.4 ps (FAIL)
     - 42.0 ps (PASS)
     - 19.9 ps (PASS)

The 8 registers that the flat check counts beyond sign-off's in ``func`` are
reached from the ports only through scan paths, which the SDC's case
analysis disables there; sign-off counts them in ``shift`` (814). The latest
of them, ``prim_count[31]_reg`` at 680.2 ps, sets the flat figure.
``check-flat-bad`` still fails its bad input. Setup stays at -0.7 ps on run
33, the view's cause above.

Release build: runs 36 and 37
-----------------------------

``make signoff EVAL_RUN_NUMBER=36 TOP_RUN_NUMBER=37`` ran on a clean clone
of commit 93a1a9a with an empty build folder and an empty home, from
23:56. Run 39's detailed route ran beside it, and at 02:00 the kernel's OOM
killer stopped the top's detailed route after 1,723 s (``exit 137``) to free
memory. The same command was started again in the same clone at 02:04. Its
stamps kept every finished stage, so the partition and the top up to global
route are those of the first start; the partition's sign-off ran a second
time, and the top's detailed route started again from its global route.
Run 39 was then given the highest OOM score, and the kernel stopped it
instead, later.

Partition (run 36). The netlist, LEF and Liberty views are identical to the
byte to run 29's, and the figures are run 34's: setup +10.7 ps at SS, hold
+6.1 ps, SIGNOFF PASS (28 passed). ``signoff run signoff/hsr_eval.toml
--release`` on it gave SIGNOFF PASS as well.

Top (run 37). Global route read the same clock arrivals as run 33 to
0.3 ps, and after repair +33.6 ps of setup and +11.6 ps of hold. The route
was clean after 8 iterations and 2,657 s (markers 9311 2340 1540 140 6 4 4
0). The finish read setup +17.1 ps at SS and hold -9.6 ps at FF, from
``u_store_1.trd_en_reg`` into the read enable of ``u_store_1.u_tag_1``
(and -7.6 ps into ``u_store_5.u_tag_1``). The extracted route clocked the
macros 10 ps later at FF than run 33's did, from global-route estimates that
matched run 33's to 0.3 ps, while the drain's registers came within 0.1 ps:

.. list-table::
   :header-rows: 1

   * - Mean clock arrival at FF
     - Run 33, global route
     - Run 33, extracted
     - Run 37, global route
     - Run 37, extracted
   * - macro clock pins
     - 322.1 ps
     - 337.0 ps
     - 322.3 ps
     - 347.2 ps
   * - partition clock pins
     - 214.7 ps
     - 232.1 ps
     - 214.7 ps
     - 236.3 ps
   * - drain entry registers
     - 375.5 ps
     - 380.3 ps
     - 375.5 ps
     - 380.4 ps

The macro branch thus grew 15 ps from the estimate in run 33 and 25 ps in
run 37. Repair at global route aims at 15 ps of hold margin on every
endpoint (it ended at +11.6 ps), which covered the first and not the
second. The hold of the macros'
inputs needs either a margin that covers the route's spread of the macro
branch, or a hold repair on the routed database; neither was made in this
pass.

Sign-off of run 37 (``build/signoff/hsr_top``): SIGNOFF FAIL, failed: slack
(hold -9.6 ps at FF in both modes, 4 endpoints); open: goals (the same-block
bubbles, 2); 28 checks passed, among them DRC (4,827 s), LVS, equivalence,
levels, record (142.81 mW), the IR drop (1.82% on VDD and 1.73% on VSS),
clocks (the port registers 23.9 ps from their mean at SS) and setup
(+16.4 ps at SS)::

    fail hold/func/FF: -0.009648 ns (at least 0), u_store_1.trd_en_reg/QN to u_store_1.u_tag_1.u_macro/ren_in; 4 of 14245 endpoints miss, by 0.01892 ns in all
    SIGNOFF FAIL hsr_top (not signed off): 28 passed; failed: slack; open: goals; not applicable: frozen, antenna, rebuilt, faults

The own checks of the same command passed for the reset, gating, SLVT
share, scan chains at both levels, power and both floorplans, and every
check failed its bad input. The flat check failed: setup met (+10.7 ps in
``func`` at SS), hold -9.6 ps in both modes at the same four endpoints as
sign-off, and the top's port registers 71.9 ps from the mean at SS by the
count of commit 93a1a9a, which commit 9d7bc05 corrects (section above).
``make signoff`` therefore ended with exit 2 at 04:11, 4 h 15 min after it
was first started.

On the same build, ``make handoff EVAL_RUN_NUMBER=36 TOP_RUN_NUMBER=37``
passed in 132 s: 19 views with their manifest, each read back once.
``signoff run --release`` gave SIGNOFF PASS on the partition and SIGNOFF
FAIL on the top, failed: slack and goals, since a release takes no open item
(DRC passed again, after 6,377 s). The power table of *Babahoyo-HSR power*, the
README's picture (``runs/hsr_top_routed.png``, drawn by ``make pictures``)
and the integration notes come from this build.

Open after this pass
--------------------

* Top: hold at the tag macros' read enables after detailed routing
  (-9.6 ps in run 37), from the spread of the macro clock branch between
  routes (the macro branch grew 15, 25 and 29 ps after routing in runs
  33, 37 and 38). A hold margin at the macro inputs that covers about
  30 ps of branch growth, or a hold repair on the routed database, is the
  next step.
* Top: the build on the derated views (run 38) routed with setup +21.4 ps
  and the same macro hold miss (-9.7 ps); it had no sign-off run.
* The same-block bubbles: 2 in the corner scene after three attempts, and
  triangles outside the bench with 3 (*Design review*, R25).
* Not run in this pass: flat timing of run 37 with the corrected window
  count, and the top's own views with derated arcs (the top's views share
  the old method).
