Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap
======================================================================

This pass closed the partition's hold by a third, different attempt that
needs no routing, tried twice to remove its last slew pins, and routed the
top on run 18's final partition views with the route capped at 20
iterations. The build folder of the previous pass was kept, so run 18's
routed partition and run 21's top up to global route were read as they
stood. The partition runs were made in folders of their own under
``/var/cache/hsr-runs``, so that the top's stages kept reading run 18's
views.

Run 22: the swap with RVT hold cells and SLVT slew drivers
----------------------------------------------------------

Cause. Run 18's last hold misses (-0.4 ps at 4 endpoints) sat behind LVT
hold buffers, the slowest flavour the flow read, and its slew pins are on
long scan hops between clock leaves driven by ``SDFHx1`` flops. Both can be
changed in place: the kit's RVT and SLVT layouts have the outline and pins of
the LVT ones, so a swap keeps every wire as routed.

Fix (commit 985f6da, ``flow/eval/11_swap.tcl``). After its setup and
leaf-buffer rounds the swap stage now

* swaps the LVT driver of each net with a pin over the slew limit to SLVT,
  undone where it adds a slew violation or takes setup or hold below its
  margin;
* swaps each LVT logic cell or buffer on the data path of an endpoint under
  the 6 ps hold margin to RVT, kept only where that endpoint's hold slack
  rises, worst setup stays above its margin, worst hold does not fall and no
  slew violation is added. Registers and clock gates are left as they are;
* holds the scan inputs 15 ps earlier than their functional budget, as the
  ECO round did. The cause of the gap is now known: sign-off takes the port
  budget's reference register from the clock arrivals it measures, and for
  run 18 that was ``u_queue.g_slot[1].data[121]_reg/CLK`` at 281.5 ps at SS,
  against 291.5 ps for the one that the flow's session picked, in both
  modes.

The views, the stream, the hand-off's SDC writer, flat timing and the power
check read the RVT flavour as well.

On run 18's ``10_route.odb`` (``11_swap.log``)::

    swap: before, setup -20.1 ps at SS, hold -14.4 ps at FF
    swap: setup round 1, 64 cells to SLVT, setup 5.2 ps, hold -14.4 ps
    swap: hold round 2, 2 leaf buffers to SLVT, setup 5.2 ps, hold -8.8 ps
    swap: slew, 3 drivers to SLVT, slew violations 7 before and 2 after
    swap: hold round 1, 75 data cells to RVT, setup 5.2 ps, hold 2.7 ps

The worst hold of 2.7 ps is ``scan_in[7]`` with the 15 ps earlier arrival.
The leaf round now took 18 leaf buffers to SLVT against 8 in run 18, since
it keeps a swap that does not lower the worst hold slack, and the worst was
the earlier scan input; this is a weakness of the leaf round's test, which
judges the design's worst slack and not the endpoints that the leaf clocks.
The RVT round covered what it moved.

Sign-off (``signoff run`` with every check, on a copy of the configuration
that names run 22's files, version 1.6d):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 18
     - Run 22
   * - setup, ``func``, SS
     - +5.2 ps
     - +5.2 ps
   * - hold, FF
     - -0.4 ps, 3 endpoints
     - +6.0 ps (``u_walk.walk_depth_row[70]`` to ``u_setup.s1_record[7]/SI``)
   * - hold, SS
     - -0.4 ps, ``scan_in[7]``
     - +17.2 ps, ``scan_in[7]``
   * - slew, SS
     - 7 pins, worst 400.0 ps
     - 2 pins, ``setup_edge_row[104]_reg/SI`` 357.6 ps and
       ``u_depth.oldest_word[81]_reg/SI`` 333.5 ps
   * - cells
     - 5,228 SLVT
     - 5,313 SLVT (8.9%), 75 RVT
   * - DRC, LVS, IR, gate-level simulation, mutants
     - pass
     - pass; IR 0.26% on VDD, 0.28% on VSS; mutants 27 of 30 and 19 of 20
   * - verdict
     - FAIL: slack, electrical
     - FAIL: slack only on the pending hold row, which nothing fails under
       any more; electrical open on the 2 slew pins

Run 23: slew repair at global route (stopped)
---------------------------------------------

Both remaining slew pins stood over the limit already at run 18's global
route (368.7 ps and 347.7 ps), so the fix at the cause is a repair on
global-route parasitics ahead of the detailed route. Commit 985f6da added a
``repair_design`` with a 15% margin there, the clock tree held in place
during legalization, and an incremental global route::

    grt: 6 slew and 0 capacitance violations before repair_design
    [INFO RSZ-0038] Inserted 38 buffers in 21 nets.
    grt: 8 slew and 0 capacitance violations after repair_design

.. list-table::
   :header-rows: 1

   * - At global route
     - Run 18
     - Run 23
   * - setup, SS
     - -3.0 ps, -7.1 ps in all
     - -28.3 ps, -304.0 ps in all
   * - hold
     - +3.6 ps
     - -12.8 ps
   * - slew pins
     - 6, worst 368.7 ps
     - 8, worst 413.8 ps at ``u_queue.g_edge[1].c[4]_reg/SI``

The incremental route moved other long nets over the limit and cost 25 ps of
setup and 16 ps of hold; which nets it rerouted was not read. The run was
stopped in its detailed route, and commit b213679 took the repair out again.

Run 24: a routed round for slew alone
-------------------------------------

The partition's ECO round was cut down to slew, with a 5% margin, since the
swap now closes hold (commit 1bbc8d7, ``eco_repair_and_route -hold 0``). On
run 18's ``10_route.odb``::

    eco: setup -20.1 ps, hold -1.6 ps, 7 slew or capacitance violations
    [INFO RSZ-0038] Inserted 4 buffers in 5 nets.
    eco: restored 47019 fill cells, left out 5 under changed cells
    eco: 8 nets to route, 4 of them had wires
    [ERROR DRT-1231] Pin u_depth.g_lane_depth\[7\].depth\[17\]_reg/SE does not have access point

That is the pin that stopped run 20's first attempt, with 65 new cells
there and 4 here. Both that flop and ``u_lanes.g_lane[1].base[11]_reg``,
whose ``SI`` stopped run 20's second attempt, are LVT ``SDFHx1`` in R0 in
row 182 (y = 50.22 um), at x = 35.69 and 56.43 um, with fill and kept cells
beside them and no new cell near. After the stage took the wires off that
flop's 5 nets, the router's first iteration of the second attempt stood at
295 markers when it had covered 80% of the die, for 13 changed nets. The
markers therefore do not come from the round's cells; they come with the
router's second look at the kept routing (its pin access is computed again
for every cell, 770 patterns). That was not taken further, and the run was
stopped. The round stays off by default.

With this, three different attempts at the last two slew pins have not
closed them: SLVT drivers in place (run 22, 7 pins to 2), a repair at
global route (run 23) and a routed round (run 24). The pins stay in
``signoff/pending`` with run 22's figures. What would remove them at the
cause is scan stitching that keeps each hop inside its clock leaf's
neighbourhood, or buffers on long hops at placement, both of which rebuild
the partition.

Run 25: the top routed on run 18's views, finished on run 22's
--------------------------------------------------------------

Commit 5e2361e's top flow, on run 21's global route (run 18's final
partition views), with the detailed route capped at 20 iterations and 8
threads. Markers after each iteration::

    12323 3593 2861 302 135 85 77 58 54 54 52 52 5 5 2 2 2 2 2 2 2

The route took 2 hours 50 minutes, shared with the partition runs above,
and wrote its database with 2 markers, both M6 spacing to the supply
straps at x = 118.5 to 118.8 um, y = 208.2 and 210.4 um (``net2589`` to
``VSS``, ``u_store_6.u_tag_1.read_data[63]`` to ``VDD``).

By then the partition in ``build/hsr_eval`` was run 22, whose views have
the same pins and timing arcs at the ports. The ECO stage (commit 1bbc8d7)
timed the routed top against them: setup +2.2 ps and hold -26.4 ps at FF,
at the macro read enables. Its hold repair brought the estimate to
+10.0 ps and changed 422 nets; their route stood at 596 markers after its
first iteration, the same pattern as the partition's rounds, and it was
stopped to keep the session's memory (47 GB, 42 GB in use) and time. The top
was then finished without the round (``TOP_ECO=0``) in a folder of its own.

Cause of the hold miss, from the finished top's report at FF: the launching
register ``u_store_1.trd_en_reg`` is clocked at 322.7 ps and the tag macro's
``rclk`` at 385.0 ps, so the macro's clock comes 62 ps after the register
that drives it, not ahead of it, and its 50 ps hold time needs 120 ps of
path where the path has 94 ps. The hold repair at global route saw +14.8 ps
(run 21); the 41 ps lost from there to the routed extraction was not traced
further. One pointer for it: the global route stage's own arrival report
(``9_grt_clock_arrivals.txt``) gives a mean macro clock arrival of 285.7 ps
at FF, and the finished top's hold path clocks the tag macro at 385.0 ps
at FF, about 100 ps later; whether the branch slowed with its routed wires
or the two reports time it differently was not read.

Sign-off (``signoff run`` with every check on a copy of the configuration
that names the finished top's files, version 1.6d, with run 22's partition
views and GDS):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 12 (last routed top)
     - Run 25
   * - setup, ``func``, SS
     - -72.6 ps from ``tag_ready``, 245 endpoints
     - +5.8 ps, ``tag_ready`` to ``tag_data[236]_reg``
   * - hold
     - -13.7 ps at SS, -10.8 ps at FF
     - -26.4 ps at FF, 47 endpoints at the tag macros' ``ren_in``; -0.4 ps
       at TT, ``scan_in[80]`` to ``u_eval_3/scan_in[14]``
   * - slew
     - 57 pins at SS, worst 426 ps
     - none at SS; 16 pins at TT and 32 at FF, worst ``_08634_/A1`` at
       352.3 ps at FF
   * - clock slew at TT
     - met
     - 77.6 ps at ``u_feeder.read_select_q[1]_reg/CLK``, 2 pins
   * - IR drop
     - 2.04% on VDD (50 um bumps)
     - 1.82% on VDD, 1.49% on VSS (40 um bumps, seven-row via stacks)
   * - router's rules
     - not checked
     - 2 M6 spacing markers, those the route left
   * - DRC deck
     - 2,517 markers on M6 and V7
     - 2 markers of M6.S.1 at (118.75, 210.41) um, at the route's marker
       beside ``VDD``, on the 290 of 1,449 windows that the deck ran (6,734 s);
       none of M6.W.2 or V7.M7.EN.1 with the seven-row via stacks
   * - macros
     - pass
     - the partition LEF differs from the one the top was built with by
       its RVTN and RVTP obstructions
   * - LVS, equivalence, bench, coverage, gate-level simulation, power
     - pass
     - pass
   * - levels
     - open
     - open: no run of the partition's own has judged the partition GDS in
       ``build/hsr_eval``, which was streamed again from run 22's database
       after run 22's sign-off run (that run judged its copy in its own
       folder)
   * - record
     - pass
     - FAIL: ``runs/signoff.csv`` still holds run 12's top figures; this run
       was not made with ``--record``
   * - verdict
     - FAIL
     - FAIL: macros, routing, slack, clocks, record; open: DRC, electrical,
       levels, goals (same-block bubbles); IR failed only on its pending
       row, which is removed

Own checks on run 25 with run 22's partition:

* ``make check-flat``: FAIL. Setup met in ``func`` at SS (+5.2 ps) and in
  ``shift``; hold -26.4 ps at FF in ``func`` (66 endpoints) and -41.4 ps in
  ``shift`` (78 endpoints). Port registers of every partition stand 18.9 ps
  from the level's mean at FF (limit 50 ps).
* ``make check-power``: PASS, idle 3.5% and partial load 25.1% of the
  138.3 mW of standard cells at full load (estimates), 74.5% of the top's
  pins annotated from the gate-level simulation; table in
  *Babahoyo-HSR power*.
* ``make check-vt``, ``make check-gating``, ``make check-scan`` on run 22
  with run 21's placed top: PASS (SLVT 8.9% in the partition, 8.6% in the
  design; 100% of the partition's flops gated; 22 chains, longest 326,
  all shifting).
* ``make check-scan-top``: PASS, 184 chains shift through the hierarchy,
  the top's 7 ``clk`` chains of 303 flops and its ``aclk`` chain of 78.
* ``make handoff EVAL_RUN_NUMBER=22 TOP_RUN_NUMBER=25``: PASS, every view
  read back, manifest with 19 files.

The README's picture is now the routed top (``make pictures``), and the
partition's picture is run 22's.

Surviving mutants
-----------------

Both sign-off runs passed their mutant bars, and these mutants survived.
No better test was written for them in this pass:

* partition (run 22): ``u_queue.busy`` with the queue's term stuck at 1
  (``rtl/hsr_eval_queue.sv`` line 264) and with ``count != '0`` inverted
  (control set); ``u_walk.block_edge_offset[140]`` bit 0 stuck at 0
  (``rtl/hsr_eval_walk.sv`` line 228); bit 2 of the reset value of
  ``u_depth.dwr_mask`` inverted (``rtl/hsr_eval_depth.sv`` line 203);
* top (run 25): ``u_eval_0.u_depth.rst_n`` stuck at 1 in the logic of
  ``u_eval_1.u_walk.block_marker`` (``rtl/hsr_eval_walk.sv`` line 219);
  ``u_eval_1.u_depth.write_load`` stuck at 1 in the write clock gate's
  enable (``rtl/hsr_eval_depth.sv`` line 181, control set).

Which bench runs these changes reach, and why no compared output differs,
was not read in this pass.

What is open after this pass
----------------------------

* The 6 surviving mutants above.

* Partition: the 2 slew pins (run 22), after three attempts.
* Top: hold at the tag macros' read enables (-26.4 ps at FF), where the
  macro clock branch reaches the macros later than the store registers;
  the fix belongs in the clock tree (the lead buffers of the macro branch
  against the store registers, not only against the partition registers)
  or in hold repair ahead of the route with routed-like parasitics. Slew
  at TT and FF, the feeder's clock slew, the 2 routing markers and the
  deck DRC.
* The top was built on run 18's partition LEF; a top built from the start
  on run 22's views (run 26 reached global route, +33.0 ps setup and
  +14.9 ps hold after repair, not routed) removes the LEF difference.
* The same-block bubbles (2, pending).
* One ``make signoff`` from an empty build folder, at both levels.
