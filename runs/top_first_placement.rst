Top: first placement on the placed partition
============================================

This run took ``hsr_top`` through synthesis, floorplan, pins, power grid and
placement with ``make top-place`` at 4 threads, on the partition's views
written from its placement (before its clock tree).

Synthesis and floorplan
-----------------------

The top synthesized to 6,265 cells with 2,182 flops and 15 clock gates,
under the planned 16,000. The die came to 216.324 x 605.610 um, derived
from the partition's outline of 73.926 x 144.720 um::

    die 216.324 605.610 strip 100.636 115.688
    u_eval_0   hsr_eval  R0    0.000 460.368  73.926 605.088
    u_eval_4   hsr_eval  MY  142.398 460.368 216.324 605.088
    u_store_0.u_depth_0.u_macro  fakeregfile_64x64  R0  83.916 490.608 92.276 518.608
    u_store_0.u_tag_0.u_macro    fakeregfile_64x64  MY  92.276 532.704 100.636 560.704

Placement
---------

::

    worst slack max -420.0
    tns max -32295.5
    worst slack min -260.7
    cells 23166
    strip_utilization_pct 16.1

Two causes stand behind the figures. First, the partition's views carry
clock-tree arcs of 325 to 2,484 ps on its clock pin, because they were
written before its tree was built, and OpenSTA counts them at every
partition pin. With those arcs taken out of a scratch copy of the view the
top's worst slack was -210.8 ps. Second, the worst of those paths ran from
the scan ports on the south edge to partitions up to 550 um away, in func.
In func ``scan_en`` is held at 0, so no ``scan_in`` value reaches a register
and ``scan_out`` carries nothing that the interface defines: the SDC now
makes them false paths in func, with that reason, and times them in shift.
The next worst path ran from the central reset register through an AND gate
to ``tag_valid`` (-93.8 ps); the RTL now drives ``tag_valid`` from a copy of
the beat valid beside the east pins.

.. list-table::
   :header-rows: 1

   * - Path group
     - Slack (ps, tree arcs removed)
   * - scan ports in func
     - -210.8, now false paths
   * - reset to ``tag_valid``
     - -93.8, RTL changed
   * - record broadcast to ``u_eval_7``
     - +287
   * - reset to the partitions
     - +98
   * - macro read to ``drd_data``
     - +604

Hold before the clock tree is -260.7 ps at the macro ``wdata_in`` pins,
which the clock tree must answer with the early macro clock. Not run here:
scan for the top's own flops, clock tree, routing and IR drop.
