Second back-end pass of both levels
===================================

These runs rebuilt the partition from synthesis on a new machine, at 8
threads, and took it through detailed route, ECO, GDS and views for the
first time. The top was then rebuilt on the routed partition's views.

Scan order and hold buffers
---------------------------

Run 4 stitched the partition's chains in placement order, so nearly every
shift crossed from one leaf of the clock tree to another, and hold repair put
7,018 buffers on scan inputs. The chains are now stitched again after the
tree, each chain's flops grouped by the leaf net at their clock pins::

    7_cts      leaf crossings 5,992 before, 1,771 after; 16 idle buffers removed
    8_repair   614 hold endpoints before repair; 2,449 hold buffers
               (run 4: 7,018), 52,260 cells, 69% utilization (run 4: 72%)
               setup WNS -11.3 ps TNS -141 ps, hold +10.3 ps
    9_grt      overflow 0 (M2 57%, M3 61%, M4 52%, M5 42%)
               setup WNS -55.1 ps, hold +3.5 ps

``make check-scan`` on the routed database shifted every chain through:
20 chains of 340 flops, each repeating its pattern after exactly its length.
Detailed routing still started with 11,548 markers and took 40 minutes to
reach none, so the hold buffers were not what made it slow.

Routed partition
----------------

Routed timing, extracted by the flow, was -73.3 ps of setup and +3.9 ps of
hold. The worst paths start at ``u_depth.test_match`` and end at
``dwr_data``: the match select fans out to 192 bits of the word select ahead
of each lane's 24-bit compare, and those write registers are clocked 40 ps
before the compare registers. Half of the failing endpoints were paths from
``scan_en``, which every mode holds constant; the ECO now leaves them out.

A sign-off run on a copy finished from the routed database without the ECO
found, besides that setup miss:

.. list-table::
   :header-rows: 1

   * - Check
     - Miss
     - Cause and fix
   * - ``slack`` hold, ``shift``
     - -39.5 ps at SS, ``drd_data`` to ``u_depth.test_stored``
     - The shift mode lets every input change at the clock, where ``func``
       gives the macro read data 130 ps. A second hold repair with the
       inputs' minimum delay at 0 put 703 buffers beside the east pins, and
       the ECO's route went from 31,873 markers to 15,634 in two iterations,
       against 11,548 to 1,660 for the whole first route. That ECO was
       stopped and the miss is left open.
   * - ``clocks`` port skew
     - 52.5 ps against 50, ``u_queue.in_record[234]_reg`` 261 ps against a
       mean of 313.5 ps
     - The ECO gives each port register more than 40 ps ahead of the mean a
       clock buffer of its own (261 to 281 ps in a trial session).
   * - ``electrical``
     - 245 pins over the 320 ps slew limit at SS, worst at the output
       buffers' inputs
     - The ECO's ``repair_design`` on extracted parasitics.
   * - ``structure``
     - ``prim_data[156]`` unread
     - The lowest fraction bit of ``z0`` never reaches a depth, since every
       sample offset is even in 1/16 pixel. Listed under ``[[allow]]``.

Equivalence, LVS, DRC, crossings, gate-level simulation, power and the grid
passed in that run.

The ECO on the first routed database also showed two hazards of the
router: OpenSTA's fanout count crashed with no fanout limit set, and the
incremental route stopped on DRT-1231 at pins of untouched flops beside new
cells. The ECO now counts slew and capacitance only, and routes again after
taking the wires off the nets of such cells.

A depth compare that starts from all four candidate words and selects the
results was tried for the ``test_match`` paths. It added 2,517 cells
(48,414 after synthesis) and grew the outline to 75.3 x 147.4 um, for
-49.7 ps at global route against -55.1 ps. The ECO alone closed setup on
the old RTL in the flow's own timing (-73.3 ps to +0.05 ps with 262 resized
cells), so the RTL was left as it was.
