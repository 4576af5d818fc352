First back-end pass of both levels
==================================

These runs took both levels past placement: the partition's clock tree,
repair and global route with ``make eval-cts eval-repair eval-grt``, and the
top's scan, clock tree, repair, global and detailed route with
``make top-scan top-cts top-route``, all at 4 threads. The top ran on the
partition's views from placement, because the routed partition did not
exist yet, so its figures are provisional.

Partition
---------

The first clock tree used the tree builder's stock leaf clusters, which
gave leaf nets of about 54 x 51 um. At global route the register latency
spread from 291 to 400 ps, setup was at -148 ps and hold at -67 ps, and
repair with incremental rerouting at 75% utilization ran for 50 minutes and
congested, so the run was stopped. The second run clusters leaves of 12
registers within 10 um and leaves repair at global route to the ECO stage on
extracted parasitics::

    7_cts      register latency 278-346 ps, mean 319 ps
    8_repair   setup WNS -12.2 ps TNS -158 ps, hold +9.0 ps
               353 scan_en buffers, 7,018 hold buffers, 56,731 cells
    9_grt      overflow 0 (M2 59%, M3 60%, M4 44%, M5 41%)
               setup WNS -53.0 ps, hold +2.8 ps

Most hold buffers sit on scan inputs, where one flop's output feeds the next
flop's scan input with almost no wire. Detailed routing started with 11,450
markers in its first iteration and was still converging at 1,278 when the
session ended.

Top
---

Scan put 2,105 ``clk`` flops on seven chains of 300 or 301 and the 78
``aclk`` flops on a chain of their own. The tree builder's own branch to the
macros gave 1.4 ns of slew, because each macro clock pin loads 25 fF, so the
flow builds that branch itself with one BUFx6f for each macro. The first
global route overflowed 733 gcells on M6 over the macro columns, where the
via stacks from M5 to the M8 mesh cut most tracks; M6 and M7 then took no
adjustment, and the route had no overflow::

    7_cts      clk registers 428 ps, partition clk pins 427 ps,
               macro clock pins 362 ps (65 ps lead at SS)
    8_repair   setup WNS -19.0 ps, hold +8.2 ps, 2,140 hold buffers
    9_grt      overflow 0, setup WNS -50.8 ps TNS -134.5 ps, hold +9.2 ps
    10_route   markers 7,355 -> 1,561 -> 1,081 -> 49 -> 11 -> 0

Timing on the routed top, extracted in a session of the flow and not by the
sign-off command, was -62.3 ps of setup and -4.1 ps of hold. The setup
misses all end at the drain's clock-gate enables, which ``tag_ready`` reaches
in the same cycle. A gate is clocked about 175 ps ahead of the registers'
mean arrival, from which the 550 ps port budget counts, so those enables
need a register in the drain. The hold misses are at the depth macros' data
inputs: the macro clock lead is 65 ps at SS but about 3 ps at FF, because
the partition branch's delay buffers speed up with the corner while the
macro branch is mostly wire.

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup WNS (ps)
     - Hold (ps)
     - Overflow
     - Markers
   * - ``hsr_eval``
     - global route
     - -53.0
     - +2.8
     - 0
     - not routed
   * - ``hsr_top``
     - detailed route
     - -62.3
     - -4.1
     - 0
     - 0

Not run: the ECO stages, the final databases, GDS, hand-off views and the
full sign-off runs at both levels.
