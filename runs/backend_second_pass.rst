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

Partition ECO
-------------

The ECO stage reads the routed database with the route stage's extraction
at SS and FF, repairs slew, setup and hold, legalizes only new and resized
cells and routes the nets that changed.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Changes
     - Flow's timing after repair
     - Route
   * - 1
     - 489 new or resized cells, 1,114 nets
     - setup -73.3 to +0.05 ps, hold +12.0 ps (177 hold buffers)
     - 4,949 then 455 markers, then stopped on DRT-1231 at
       ``u_queue.g_slot[1].data[212]_reg/SE`` and
       ``setup_edge_row[112]_reg/SI``
   * - 2
     - 1,193 cells, with the shift-mode input hold repair (703 more hold
       buffers)
     - not read
     - 31,873 then 15,634 markers; stopped by hand
   * - 3
     - 490 cells and one clock buffer for ``in_record[234]``
     - not read
     - stopped on the same two pins; the second route, with the wires of
       those cells' nets taken off, ended after 64 iterations at 394
       markers (281 metal spacing, mostly signal wires on M3 beside the
       rails' vias, 61 shorts)

So no ECO database exists yet, and run 8 finished the partition from the
routed database as it was (``make eval-final EVAL_ECO=0``). The next
attempt should route the ECO's changes on a database whose unchanged wires
are kept but whose new cells are padded away from the flops' pins, or route
every net again from the kept guides, which a note from the sign-off
command's guide puts at about 20 minutes.

Partition sign-off
------------------

Run 8 is ``signoff run signoff/hsr_eval.toml --record`` on the partition
finished from run 6. Equivalence, LVS, DRC (0 violations outside the rules
that stock blocks break), crossings, gate-level simulation, the grid, power
(10.8 mW at TT over the bench's workload) and static IR drop (0.48% against
1%) passed. The misses are those of the table above, less ``structure``:

::

    setup/func/SS    -73.3 ps  u_depth.test_match[2] to dwr_data[26]
    hold/shift/SS    -39.5 ps  drd_data[169] to u_depth.test_stored[169]
    port_skew        52.5 ps   u_queue.in_record[234] (limit 50 ps)
    slew             245 pins at SS, worst 765 ps at output602/A

Top on the placement views
--------------------------

Run 7 built the top on the partition's placement views with its new repair
step, which adds delay ahead of the clk, aclk and partition branches until
the macro clock lead reaches 60 ps at FF. Three buffers a port were
needed::

    8_repair   macro clock lead 139.2 ps at SS, 68.6 ps at FF
    9_grt      overflow 0; setup -16.5 ps, hold -27.9 ps before repair
    10_route   0 markers after 64 minutes at 4 threads
    11_eco     routed setup -19.4 ps, hold -18.2 ps; repair_timing
               crashed (signal 11) during setup repair

Two faults of the flow showed first: the tree builder now adds its own
delay buffers on the clock port net, so the top puts a head buffer ahead of
them, and timing repair with incremental global routing stopped with
GRT-0228, so the top repairs timing only in its ECO. The top's ECO crash is
not yet understood.

Top on the routed partition
---------------------------

Run 9 rebuilt the top from synthesis on the views of run 8, each written
in a session with one corner. The partition's view gives its registers 234
to 332 ps behind its clock pin, 283 ps at the middle::

    7_cts      clk registers 549 ps, aclk registers 567 ps,
               partition clock pins 258 ps (registers about 541 ps),
               macro clock pins 495 ps: lead 46 ps at SS
    8_repair   two lead buffers on each clock port: lead 136.2 ps at SS,
               73.5 ps at FF; setup -36.1 ps, hold -3.8 ps,
               worst hold at the macro inputs +5.7 ps at FF
    9_grt      overflow 0; setup -64.6 ps (tag_ready to the tag_data
               registers, 256 loads), hold -35.3 ps, before any repair

Its detailed route was still running when this record was written, so the
top's ECO, GDS, views and sign-off run on the routed partition are not
measured.

Stage times
-----------

At 8 threads, the partition took 56 s to synthesize, 156 s to place, 28 s
for the tree, 424 s to repair, 416 s to route globally and 2,422 s to route
in detail. Each ECO attempt took 25 to 50 minutes, most of it routing.
