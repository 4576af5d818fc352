Sixth back-end pass: a small routed ECO, and the top on the final views
=======================================================================

This pass made a fourth attempt at a routed ECO of the partition, found
two faults in the ECO stage's fill handling, and built the top again on
run 18's final (swapped) partition views. The build folder of the previous
pass was kept, so run 18's routed partition was read as it stood.

Run 20: a small ECO round on run 18's route
-------------------------------------------

The round was cut down to what the swap can't do: slew and hold only, no
setup repair (the swap closes setup without routing), a hold margin of
5 ps in place of 12 and a slew margin of 10%. The scan inputs were held
15 ps earlier than their functional budget, since sign-off's shift mode
measures their budget from a later mean clock arrival (run 18's
``scan_in[7]``: +9.6 ps at SS against the functional reference, -0.4 ps
against the shift one). OpenSTA can't measure the shift reference in the
flow's session: a clock gate whose test enable is held at 1 passes no
rising edge in it, and every register of the partition sits behind one.
The first try took the shift reference from such a session, got the bare
clock edge (-281.9 ps of input hold) and was stopped before its repair.

On ``build/hsr_eval/10_route.odb`` of run 18::

    eco: setup -20.1 ps, hold -14.4 ps, 7 slew or capacitance violations
    [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
    [INFO RSZ-0032] Inserted 51 hold buffers.
    eco: restored 46940 fill cells, left out 84 under changed cells

against 373 nets in run 18's round.

Two faults in the fill handling
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The first attempt then printed ``[INFO DPL-0001] Placed 108434 filler
instances`` after restoring 46,940, in a partition whose route stage had
placed 47,024 in all. A session on run 18's ``10_route.odb`` that repeated
the round's steps showed both causes:

.. list-table::
   :header-rows: 1

   * - Steps
     - Fill cells
     - Orientation
     - check_placement
   * - route as written
     - 47,024
     - 23,479 R0, 23,545 MX
     -
   * - remove_fillers, restore
     - 47,024
     - 47,024 R0
     -
   * - remove_fillers, detailed_placement, restore, filler_placement
     - 155,591
     - 101,161 R0, 54,430 MX
     - DPL-0005, 107,195 overlaps
   * - the same with a second detailed_placement, every cell locked, ahead of filler_placement
     - 47,024
     - as routed (after the fix)
     - clean

The restore created each fill cell in R0, so half of them stood mirrored in
their rows; and ``filler_placement`` filled the rows as the last
``detailed_placement`` had read them, before the restore, so a second set
of fill lay on the first. Run 18's ECO log holds the same line (``Placed
108188 filler instances``). The stage now restores the orientation, has
the placer read the rows again with every cell locked, fills, and checks
the placement before routing: the second attempt placed 311 fillers.

The route still did not converge
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

::

    eco: 129 nets to route, 64 of them had wires
    attempt 1: DRT-1231 Pin u_depth.g_lane_depth[7].depth[17]_reg/SE does not have access point
    attempt 2: 739 markers after iteration 0, 271 after iteration 1,
               then DRT-1231 Pin u_lanes.g_lane[1].base[11]_reg/SI in iteration 2
    attempt 3: stopped after 88 minutes in all, to leave the cores to the top's route

.. list-table::
   :header-rows: 1

   * - Markers, attempt 2
     - M1
     - M2
     - M3
     - M4
     - M5
     - V2 to V4
   * - after iteration 0
     - 80 spacing
     - 173 spacing, 80 short, 54 end-of-line keep-out, 9 end-of-line, 12 recheck
     - 131
     - 170
     - 7
     - 23
   * - after iteration 1
     - 80 spacing
     - 157 spacing, 14 short, 3 keep-out
     - 9
     - 4
     - 0
     - 4

Both pins without access are the ones that stopped run 17's ECO, on kept
scan flops, in every attempt whatever was changed around them; the 80 M1
spacing markers did not move between the iterations, and the router lays
no M1 wire here, so they lie between cells or on the router's pin
patches. With the fill fixed, the first attempt's M1 count fell from 99 to
80. Where they lie was not read: the stage writes the router's report only
at the end of an attempt. That is the next step, from a session that
repeats the round's placement and runs the router's checker before any
route. The partition stays as run 18 finished it (swap, no ECO).

Run 21: the top on run 18's final partition views
-------------------------------------------------

Commit af34d1f's top flow (unchanged since run 19), on the partition views
that run 18's finishing stage wrote after the swap and the net renaming,
from the top's synthesis on, finished without the top's ECO
(``TOP_ECO=0``). Its stages up to global route gave run 19's figures
within 0.4 ps:

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup, SS
     - Hold
     - Run 19
   * - repair after the tree
     - +24.2 ps
     - +17.0 ps
     - +24.2, +17.0
   * - global route, after repair
     - +28.0 ps
     - +14.8 ps
     - +28.4, +15.0

The macro clock lead stayed at 114.5 ps at SS and 66.9 ps at FF, and the
clock arrivals after global route at 475.8 ps (macros), 313.8 ps
(partitions) and 624.7 ps (drain entries) at SS.

The detailed route ran on 8 threads beside the partition's ECO for its
first two hours. Its markers after each iteration::

    12323 3593 2861 302 135 85 77 58 54 54 52 52 5 5 2 (x 26) 1 (x 5)

The first 12 iterations took 2 hours 40 minutes; the last two markers, on
M6 (one spacing, one short), held through 26 iterations of 25 seconds to
2.5 minutes each.

When this pass ended, the route stood in iteration 48 with one marker. The
route stage writes its database only after the router returns, so nothing
of run 21 can be read: no routed timing, slew, DRC at the seven-row via
stacks or drop with the 40 um bumps, no flat timing, power or hand-off on
it. The top's route now ends after 20 iterations, with the router's report
every 5 (``flow/top/10_route.tcl``), so that a route that holds its last
markers leaves a database for the ECO stage.

Own checks on run 18's partition
--------------------------------

With run 21's placed top (``build/hsr_top/5_place.odb``) for the top's own
cells::

    check-vt: hsr_eval: 59859 standard cells: 54559 LVT, 5300 SLVT, 0 RVT
    check-vt: hsr_eval: SLVT share 8.9% (limit at most 28%)
    check-vt: design: 8 partitions and the top, 491815 standard cells, 42400 SLVT, share 8.6%
    check-gating: hsr_eval: gated share 100.0% (limit at least 92%)
    check-gating: hsr_top: gated share 92.5% (limit at least 92%)
    check-gating: design: 8 partitions and the top, 59455 flops, 59291 gated, share 99.7%
    check-scan: longest chain 326 flops (limit 350), 7157 flops chained
    check-scan: shift simulation: 22 of 22 chains repeat their pattern after exactly their length

All three passed. The top's figures are from placement, before the tree
and repair buffers, which are LVT and ungated.

What is open after this pass
----------------------------

- Partition: hold -0.4 ps at 4 endpoints and slew on 7 scan pins (run 18).
  The routed ECO's next step is to find where its 80 M1 markers and the
  two pins without access come from. The router's checker on the round's
  placement before routing, in a box 2 um wider and 0.6 um taller than
  each of 8 new hold buffers, found no marker (a whole-die check ran out of
  memory beside the top's route: 31 GB), so the markers come with the
  route, not with the placement. The two flops whose pins lost their
  access stand in one row (y = 50.22 um, x = 35.69 and 56.43 um, R0), and
  no new cell stands within 4 um of either. Hold alone could also close by swapping
  LVT hold buffers on the failing paths to RVT, which the flow does not
  read yet (Liberty, LEF and stream of the RVT cells at both levels and in
  the own checks).
- Top: a routed database. Run 21's route took 2 hours 40 minutes to its
  twelfth iteration beside the partition's ECO and then held its last one
  or two markers on M6; alone on the cores and capped at 20 iterations it
  should leave a database for the ECO stage.
