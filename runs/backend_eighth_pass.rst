Eighth back-end pass: stronger drivers for slow nets and repeaters on the clock branches
========================================================================================

This pass started from an empty build folder on a new machine, so both
levels were built again from the RTL. A first partition build with the
flow of commit 69672bc reproduced run 22 exactly: its global route had the
same two scan inputs over the slew limit, at the same figures (368.7 ps at
``setup_edge_row[104]_reg/SI`` and 347.6 ps at
``u_depth.oldest_word[81]_reg/SI``). That build is not counted as a run.

Run 27: scan flops on slow nets take the next drive strength
-------------------------------------------------------------

Cause. Every slew miss of run 22 and of the build above was the ``QN`` net
of an ``SDFHx1`` flop. Scan flops are barred from mapping (the platform's
own rule, kept so that synthesis cannot use them), so ``repair_design``
buffers their nets to its 25% margin and never sizes the flop. The two
worst nets were 57 um scan hops with two loads, which read 152.7 ps and
148.0 ps on placement parasitics and 368.7 ps and 347.6 ps at global route.
On the repaired placement, 133 ``SDFHx1`` nets stood over 180 ps. Taken to
``SDFHx2`` in a trial on the global-route database, the two worst read
243.5 ps and 219.5 ps.

Fix (commit 3a732bd, ``size_scan_drivers`` in ``flow/eval/backend.tcl``).
Ahead of ``repair_design`` after the tree, each ``SDFHx1`` flop with a load
over 120 ps on placement parasitics becomes ``SDFHx2``, which is one site
wider and has the same input capacitance on every pin::

    repair: 740 SDFHx1 flops over 120 ps at a load taken to SDFHx2

The scan hops came under the limit, but three port nets of 115 to 125 um
rose over it at global route, and setup after the tree's repair fell from
+27.2 ps to +3.0 ps (repair_timing stopped short of its 45 ps margin in
both):

.. list-table::
   :header-rows: 1

   * - Global route
     - Frozen flow (run 22 again)
     - Run 27
   * - setup, SS
     - not read
     - -30.7 ps, -830.2 ps in all
   * - hold
     - not read
     - +0.4 ps
   * - slew pins over 320 ps
     - 6, worst 368.7 ps at ``setup_edge_row[104]_reg/SI``
     - 3, ``u_queue.in_record[219]_reg/D`` 340.4 ps and
       ``u_queue.in_record[178]_reg/D`` 336.7 ps behind the port buffers
       ``input375`` and ``input329`` (``BUFx2``), ``output778/A`` 330.0 ps
   * - worst scan input
     - 368.7 ps
     - 307.9 ps (``dwr_data[39]_reg/SI``)

The route was clean after 2,743 s. The swap stage took setup from -8.7 ps
to +6.3 ps (154 cells to SLVT) and hold from -14.1 ps to +2.9 ps, and made
the five slew drivers SLVT, which left two pins over the limit on the
route's extraction: ``u_queue.in_record[219]_reg/D`` at 338.7 ps and
``output778/A`` at 338.2 ps. Run 27's views are what run 28's top was built
with. Its LEF is the same file as run 29's.

A trial with ``repair_design -max_wire_length 60`` in the same stage
(1,512 buffers in 528 nets, with the warning that lengths under 151 um add
delay) gave -31.8 ps of setup, -0.9 ps of hold and five ``u_depth.test_match``
inputs at 349 to 353 ps at global route, and was not kept.

Run 29: drivers of slow nets sized at global route
--------------------------------------------------

Cause. Placement parasitics read the long nets far too fast, and run 27's
misses were long nets whose global-route figure (340.4 ps) was within 2 ps
of the routed one (338.7 ps). Global route is therefore where the drivers
can be chosen. Run 23's repair there, with buffers and every cell free to
move, had moved other long nets over the limit.

Fix (commit 3a732bd, ``size_slow_drivers`` in ``flow/eval/9_grt.tcl``). On
global-route parasitics, the driver of each net with a pin over 280 ps takes
the smallest size of its own kind and flavour that brings the net under
280 ps. Every other cell is locked during legalization, and the sized
cells' nets are routed again incrementally. On run 27's repaired placement
(``9_grt.log``)::

    grt: input375 from BUFx2_ASAP7_75t_L to BUFx5_ASAP7_75t_L for u_queue.in_record[219]_reg/D at 340.4 ps
    grt: input329 from BUFx2_ASAP7_75t_L to BUFx4_ASAP7_75t_L for u_queue.in_record[178]_reg/D at 336.7 ps
    grt: _70595_ from INVx2_ASAP7_75t_L to INVx4_ASAP7_75t_L for output778/A at 330.0 ps
    grt: 8 drivers sized

With the other five (two port buffers to ``BUFx3``, two scan flops to
``SDFHx2`` and one to ``SDFHx3``), no pin stood over the limit at global
route, and setup (-30.7 ps) and hold (+0.4 ps) were as in run 27. The route
was clean after 3,050 s, shared with the top's route. The swap then gave::

    swap: before, setup -9.3 ps at SS, hold -15.0 ps at FF
    swap: setup round 1, 126 cells to SLVT, setup 10.3 ps, hold -15.0 ps
    swap: hold round 1, 12 leaf buffers to SLVT, setup 10.7 ps, hold -9.4 ps
    swap: slew, 0 drivers to SLVT, slew violations 0 before and 0 after
    swap: hold round 1, 10 data cells to RVT, setup 10.7 ps, hold 2.1 ps

SLVT is 7.5% of the partition's cells.

Sign-off (``signoff run signoff/hsr_eval.toml -j 4 --record``, version
1.6d, every check, on run 29's files in ``build/hsr_eval``) gave
``SIGNOFF PASS hsr_eval: 27 passed``. A first run of the same files from a
copy of the checkout outside this folder (so without the lock to compare)
failed only because the pending slew row then matched nothing, and the row
was removed.

.. list-table::
   :header-rows: 1

   * - Item
     - Run 22
     - Run 29
   * - setup, ``func``, SS
     - +5.2 ps
     - +10.7 ps
   * - hold
     - +6.0 ps at FF
     - +6.1 ps
   * - slew
     - 2 pins, worst 357.6 ps
     - met
   * - cell area
     - 7,874.1 um2
     - 7,842.7 um2
   * - power (sign-off's estimate)
     - 11.44 mW
     - 11.37 mW
   * - verdict
     - FAIL: electrical
     - PASS

Run 28: the top with repeaters on its clock branches
----------------------------------------------------

Cause. The top's own clock branches to the 80 macro clock pins and the 8
partition clock pins are built by the clock tree stage: a root buffer at the
die centre, a buffer for each half in the centre strip, one for each group
and, for the macros, a leaf beside each macro. Their wires cross the spine
over up to 150 um. On a trial top built on the placed partition's views
(not routed), the macro branch read 356.5 ps at SS on placement parasitics
before any delay buffer, with 40 ps and 47 ps of wire on the root and half
nets and 50 to 63 ps in each buffer behind them, whose input slew the long
wires set. A branch made mostly of wire scales with the wire estimate and
not with the corners as the register tree does. At run 25's sign-off, the
tag macros' clock came 62 ps after the store registers that drive their
read enables at FF (385.0 ps against 322.7 ps), where the plan has it
60 ps ahead, and run 25's own global route had read a mean macro arrival of
285.7 ps at FF.

Fix (commit d6cb444, ``add_branch_repeaters`` in ``flow/top/7_cts.tcl``).
Each load of a branch buffer that is farther than 50 um from it gets a chain
of repeaters of its own, spaced evenly along the route, upright first and
then across: 23 repeaters in all. Each branch net then carries 4 to 7 ps of
wire at SS. In the trial, a detailed route of the clock nets alone,
extracted with the flow's rules, clocked the macros no later than global
route had estimated (``clock_macro_leaf_5`` 181.2 ps against 194.8 ps at
FF, the ``u_store_1`` group 173.0 ps against 175.3 ps). The global route
and route stages now also write the delay of each branch stage at both
corners (``9_grt_clock_branches.txt``, ``10_route_clock_branches.txt``).

On run 27's partition views, the clock tree stage balanced the macro branch
to 550.6 ps at SS against the partition registers' 591.5 ps, a lead of
40.9 ps against the 60 ps target, since legalization added 14 ps after the
delay buffers were placed and the stage only adds delay. At global route
the macros were clocked at 304.8 ps and the drain's entry registers at
376.9 ps at FF. After repair there, setup was +2.0 ps and hold +14.0 ps.

The route was clean after 8 iterations and 3,105 s, shared with run 29's
route (markers after each iteration: 7030 2182 1677 126 35 2 2 0), so the
stage's 20-iteration cap was not reached and no ECO round ran. On the
route's own extraction, read for each corner, the macro clock pins came
11 ps later at FF than at global route (316.1 ps against 304.8 ps, mean of
the 80 pins), and the drain's entry registers 3 ps later (380.1 ps).

.. list-table::
   :header-rows: 1

   * - Mean macro clock arrival at FF
     - Global route
     - Extracted route
     - Sign-off, at the worst tag macro's read enable
   * - Run 25 (no repeaters)
     - 285.7 ps
     - not read
     - 385.0 ps, 62 ps after its store register
   * - Run 28 (repeaters)
     - 304.8 ps
     - 316.1 ps
     - hold met

Sign-off of run 28 (``signoff run signoff/hsr_top.toml -j 6 --record``,
version 1.6d, every check, with run 29's partition views and GDS; the top's
GDS was streamed again with run 29's partition GDS after its first start
failed LVS on the partition cell):

.. list-table::
   :header-rows: 1

   * - Item
     - Run 25
     - Run 28
   * - setup, SS
     - +5.8 ps
     - +3.3 ps
   * - hold
     - -26.4 ps at FF, 47 endpoints at the tag macros
     - +5.5 ps
   * - slew
     - 16 pins at TT, 32 at FF
     - met
   * - clock slew at TT
     - 77.6 ps, 2 pins
     - 100.2 ps at ``u_feeder.read_select_q[1]_reg/CLK``, 2 pins
   * - routing, DRC deck
     - 2 markers each
     - clean (deck 3,404 s)
   * - macros (partition LEF)
     - differs from the LEF the top was built with
     - same LEF
   * - IR drop, LVS, equivalence, bench, gate-level simulation, mutants
     - pass
     - pass
   * - levels
     - open
     - open: the partition's own run in ``build/signoff`` had not ended
       when this run began
   * - verdict
     - FAIL
     - FAIL only on the pending rows that no longer match a miss, and open
       on clock slew, levels and the same-block bubbles

Run 30: registers far from their clock leaf
-------------------------------------------

Cause. The two registers over the clock slew limit, ``read_select_q[0]``
and ``read_select_q[1]`` of the feeder, hung on a leaf net whose buffer and
other seven registers stand 90 um away (``clknet_4_14__leaf_clk_regs``).
The tree builder clustered them so, and global route already read 84 ps
there at TT.

Fix (commit f6e687f, ``split_far_leaves`` in ``flow/top/7_cts.tcl``). After
the tree is built, registers farther than 40 um from their leaf buffer are
grouped within 20 um, and each group gets a ``BUFx6f`` at its centre. Run 30
is the top again from synthesis on run 29's views, with 6 such leaves. At
global route, no clock pin stood over 45 ps at TT, and the two feeder
registers read 7.8 ps. After repair there, setup was +26.4 ps and hold
+15.3 ps.

Run 30's detailed route converged more slowly than run 28's. After each
iteration it had::

    11999 3622 2585 314 201 126 72 10 10

It was still routing, 70 minutes in, when this pass ended, so run 30 has
no routed database and no sign-off figures. The clock slew fix is therefore
judged at global route only, and run 28 stays the top of record.

Own checks on run 28 with run 29's partition
--------------------------------------------

* ``make check-xprop``, ``check-gating``, ``check-vt``, ``check-scan``
  (partition and top): PASS.
* ``make check-power`` (``EVAL_RUN_NUMBER=29 TOP_RUN_NUMBER=28``): PASS,
  idle 3.4% and partial load 24.8% of 140.5 mW of standard cells at full
  load (estimates); table in *Babahoyo-HSR power*.
* ``make check-flat``: FAIL. Setup met in ``func`` at SS (+5.7 ps) and in
  ``shift``; hold -3.3 ps at FF in ``func`` (8 endpoints) and -15.0 ps in
  ``shift`` (40 endpoints), all at partition flops, the five worst paths from
  ``scan_in`` ports (run 25 with run 22: -26.4 ps and -41.4 ps). The port
  registers stand 43.9 ps from the clock's mean (limit 50 ps). The partition
  keeps 6.1 ps of hold margin, and the flat session reads its scan inputs up
  to 15 ps worse than the partition's view gives them to the top; that gap
  was not traced in this pass.
* ``scripts/handoff/handoff.py`` on runs 29 and 28 (called directly, since
  ``make handoff`` would have rebuilt the top on run 29's views): PASS,
  every view read back. The top's Liberty views were written with run 27's
  partition views loaded.
* ``signoff run signoff/hsr_top.toml --only levels`` after the partition's
  own run: PASS.

Surviving mutants
-----------------

The six mutants that survived run 22's and run 25's draws were each read
against the specification and run in copies of the RTL, all twelve bench
runs each, and in a copy of the bench that ran an unchanged and a changed
design side by side and compared every output on every cycle. None changes
an output of the engine under the interface's rules, so no test can catch
them. The two on the partition's root clock gate and the one on the depth
write gate only open a clock while nothing loads. Bit 0 of a walker edge
offset is always 0, since setup forms each lane offset from terms shifted
left by at least one bit. The ``dwr_mask`` reset value shows only at the
partition's pin while ``dwr_en`` is low. The walker's tile-end marker
without reset is cleared on the second reset edge, and ``rst_n`` is held
for at least 8 cycles. That mutant gave a wrong ``done`` pulse in a scratch
run only with a single-edge reset, which the interface does not allow.
The reasoning is in *Babahoyo-HSR specification*, Verification.

What is open after this pass
----------------------------

* Top: clock slew at TT at the two feeder registers (run 28), with the fix
  in run 30 (see above).
* Top: the same-block bubbles (2 in the corner scene, pending since run 15).
* Flat timing: hold at the partition scan inputs fed from ``scan_in``
  (-15.0 ps in ``shift`` at FF).
* The macro clock lead at SS after the tree stage is 40.9 ps against the
  plan's 60 ps, because legalization adds delay after the delay buffers are
  placed and the stage only adds buffers. Sign-off met setup and hold at the
  macros with it.
* The two levels were built from an empty build folder in stages (runs 27,
  29, 28 and 30), not by one ``make signoff``, and ``signoff run
  --release`` was not run.
