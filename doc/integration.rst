Babahoyo-HSR integration notes
==============================

Babahoyo-HSR is one tile hidden-surface removal engine, hardened as
``hsr_top`` with eight copies of the evaluator partition ``hsr_eval`` and 40
``fakeregfile_64x64`` macros inside it. The GPU carries four engines, one
per shader cluster. This page tells you what the engine expects from the
blocks around it, how to place, clock, reset, test and supply it, and what
you get from the build. The ports, record and beat formats, registers and
reset behaviour are given in *Babahoyo-HSR interface*, and the design in
*Babahoyo-HSR specification*.

Neighbours
----------

.. list-table::
   :header-rows: 1

   * - Neighbour
     - Ports
     - What the engine expects
   * - tile-list fetcher
     - ``rec_*``
     - Placed next to the west edge. Sends 256-bit records on a valid/ready
       handshake in tile order, each tile closed by a ``tile_end`` record.
       It is reset together with the engine's ``rst_n``.
   * - pixel scheduler
     - ``tag_*``
     - Across the cluster from the east edge. Takes 256 beats a tile and may
       hold ``tag_ready`` low for any time. It is reset together with the
       engine's ``rst_n``.
   * - AXI4-Lite master
     - ``s_axi_*``
     - On ``aclk``. Writes ``CLEAR_DEPTH`` and ``CLEAR_TAG``, then sets
       ``CTRL.ENABLE``, and polls ``STATUS``.
   * - clock source
     - ``clk``, ``aclk``
     - One source for both clocks, as described under Clocks.
   * - reset controller
     - ``rst_n``, ``aresetn``
     - Both synchronous and active low, each held for at least its minimum
       length, as described under Resets.

After ``rst_n`` the engine clears its stores as soon as ``CTRL.ENABLE`` is
set, and raises ``rec_ready`` when that clear has ended. Write the clear
values before you set ``ENABLE``, because the clear copies them when it
begins.

Outline and pins
----------------

Both levels are rectangles with their origin at the lower left corner. You
place ``hsr_top`` in the cluster with its west edge towards the fetcher and
its east edge towards the scheduler. The partition is placed only inside
``hsr_top``, and its views are handed off for flat timing and checks.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline (um)
     - Signal pins
     - Supply pins
     - Routing layers used
   * - ``hsr_top``
     - 220.860 x 623.430
     - 996, on M6 at the west and east edges and on M7 at the north and
       south edges
     - ``VDD`` and ``VSS`` straps, 1.6 um wide, on M8 and M9
     - M1 to M7 for signals, M8 and M9 for the supply mesh
   * - ``hsr_eval``
     - 76.194 x 149.580
     - 795, on M4 at the east edge
     - ``VDD`` and ``VSS`` straps on M5
     - M1 to M5

The top's pins stand near the middle of each edge. The positions below are
those of run 51's abstract, unchanged since run 12.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Span along the edge (um)
   * - ``clk``, ``rst_n``, ``rec_valid``, ``rec_ready``, ``rec_data``
     - west
     - M6
     - y from 295.1 to 328.2
   * - ``tag_valid``, ``tag_last``, ``tag_ready``, ``tag_data``
     - east
     - M6
     - y from 295.2 to 328.2
   * - ``aclk``, ``aresetn``, ``s_axi_*`` (106 pins)
     - north
     - M7
     - x from 103.6 to 117.3
   * - ``scan_en``, ``scan_in``, ``scan_out`` (369 pins)
     - south
     - M7
     - x from 86.8 to 133.9

The engine uses every routing layer up to M9 over its whole outline, M6
and M7 for its own signals and M8 and M9 for its supply mesh, so route no
signal of yours across it.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - ``func``
     - ``shift``
     - Relation
   * - core clock
     - ``clk``
     - 1.0 GHz
     - 100 MHz
     - from one source with ``aclk``
   * - AXI4-Lite clock
     - ``aclk``
     - 500 MHz
     - 100 MHz
     - every rising edge coincides with a rising edge of ``clk``

The engine has no synchronizer between the two clocks. Paths between them
are timed as synchronous paths, so the two clocks must keep their phase at
the engine's pins. ``aclk`` may reach its pin from **50 ps before to 100 ps
after** ``clk`` reaches its pin, at every corner and in both modes, and
sign-off times every path between the clocks at both ends of that window
(the design as a whole is not signed off; see Open items). A divide-by-two
register on the core clock meets it: the kit's ``DFFHQNx1_ASAP7_75t_L``
takes 43 ps at FF and 84 ps at SS from its clock to its output into 5.5 fF,
which leaves 57 ps at FF and 16 ps at SS for the mismatch of the two trees.

The paths between the clocks run from ``CTRL.ENABLE``, ``CLEAR_DEPTH`` and
``CLEAR_TAG`` to their core copies, and from the four counters and
``STATUS`` through the read select into ``s_axi_rdata``. The constraints
carry 30 ps of setup and 8 ps of hold uncertainty on both clocks, and on
the paths between them the end of the window that binds each check, as an
inter-clock uncertainty: 130 ps of setup and 58 ps of hold from ``aclk`` to
``clk``, 80 ps of setup and 108 ps of hold from ``clk`` to ``aclk``. The
constraints handed off with release 1.1 (runs 52 and 55) carry the same
values, and the hand-off read-back checks them; those of release 1.0
predate the window and do not. These register-to-register paths are in no
timing view of ``hsr_top``, which holds port arcs only. In release 1.1
(run 55) every path between the clocks meets its check at both ends of the
window at SS and FF, in the flow's extraction (``make top-crossings``): the
worst hold is +22.2 ps at the early end and +38.9 ps at the late end, both
at FF, and the worst setup +140.4 ps at the early end at SS. In ``shift``
both clocks run from one waveform.

Every input, the clock ports too, is left undriven in the timing views,
because your clock tree and your drivers drive them, and a driver in the
view would be counted into its arcs. The engine's own tree, from each clock pin to its
registers, is inside the views. The macro clock pins are taken off that tree
about 60 ps ahead of the partition registers, so that the macro inputs meet
their hold without delay cells. Each branch carries repeaters from the clock
port to its macros. In release 1.0's build (run 51) the tree stage leaves a
lead of 41.3 ps at SS, and the repair that follows it leaves 96.9 ps at SS
and 68.7 ps at FF, the same as after the repair of run 53, whose tree
release 1.1 keeps. The detailed route moves the macro clock pins later
than global route estimates them (by 15, 25 and 29 ps in runs 33, 37 and
38), so global route repairs the macro inputs' hold with a 45 ps allowance
for it, and every macro input meets hold in the sign-off of runs 51 and
55. The
partition's budgets for the macros' read data take the lead as one window
at every corner: the data arrives 70.5 to 172.8 ps after the partition's
mean clock arrival. You see the lead only as part of the
engine's timing.

Port budgets
------------

A budget is the delay outside the engine, counted from the mean clock
arrival at the port registers. In the handed-off constraints each port
delay names its reference register, which is the register nearest that
mean. Every minimum delay is 0 ps. Every input is modelled as driven by
``BUFx4_ASAP7_75t_L``, and every transition is held to at most 320 ps.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
     - Load
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - ``clk``
     - 450 ps
     - 5,000 ps
     - 5 fF
   * - ``tag_valid``, ``tag_last``, ``tag_data``, ``tag_ready``
     - ``clk``
     - 550 ps
     - 5,000 ps
     - 10 fF
   * - ``s_axi_*``
     - ``aclk``
     - 800 ps
     - 5,000 ps
     - 5 fF
   * - ``rst_n``, ``scan_en``
     - ``clk``
     - 500 ps
     - 5,000 ps
     -
   * - ``aresetn``
     - ``aclk``
     - 1,000 ps
     - 5,000 ps
     -
   * - ``scan_in[182:0]``, ``scan_out[182:0]``
     - ``clk``
     - hold only
     - 5,000 ps
     - 5 fF
   * - ``scan_in[183]``, ``scan_out[183]``
     - ``aclk``
     - hold only
     - 5,000 ps
     - 5 fF

The ready of each interface takes the budget of its data. Every output of
the top comes from a register, and the handshake outputs pass one AND gate
with the registered reset, so the time inside the engine is a
clock-to-output, that gate and a buffered route to the edge. In ``func``
the scan data reaches only unselected scan inputs, so its setup is not
timed and its hold is.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Clears
   * - ``rst_n``
     - ``clk``
     - 8 ``clk`` cycles
     - the feeder, the partitions, the drain, the counters and the core's
       copies of the clear values
   * - ``aresetn``
     - ``aclk``
     - 4 ``aclk`` cycles
     - the AXI4-Lite slave and its registers

Both resets are synchronous and active low, and each is registered at its
pin. Each may be asserted alone or together with the other. A reset of one
domain alone leaves the other domain running, as *Babahoyo-HSR interface*,
section Resets, describes. Reset the fetcher and the scheduler with
``rst_n``, because records and beats in flight are lost.

Scan
----

Every flop is a scan flop. ``scan_in`` and ``scan_out`` carry 184 chains:
bits 0 to 175 are the 22 chains of each partition, ``u_eval_0`` first,
bits 176 to 182 are the top's chains on ``clk``, and bit 183 is the top's
chain on ``aclk``. The package sets the counts (``EVAL_SCAN_CHAINS`` and
``TOP_SCAN_CHAINS``).

.. list-table::
   :header-rows: 1

   * - Chains
     - Bits
     - Clock
     - Flops a chain
   * - partition chains
     - 0 to 175
     - ``clk``
     - 325 or 326
   * - top chains
     - 176 to 182
     - ``clk``
     - 303
   * - top chain
     - 183
     - ``aclk``
     - 78

The lengths are those of runs 50 and 51, traced by ``make check-scan-top``,
which shifted all 184 chains through the hierarchy. A rerouted level can
change them by a few flops, because chains are stitched by placement.

To shift, hold ``scan_en`` at 1, which opens every clock gate and selects
every scan input, and run ``clk`` and ``aclk`` together from one waveform at
up to 100 MHz. Shift as many cycles as the longest chain has flops. The
ASAP7 scan flop has an inverting output only, so each flop inverts the data
that it passes on. A bit reaches the n-th flop of a chain inverted n - 1
times, and a chain of odd length returns its input inverted at ``scan_out``.
Hold ``scan_en`` at 0 in functional use.

Supply and static IR drop
-------------------------

The engine has one supply, ``VDD`` and ``VSS``. You connect it to the M9
straps of the top, and the top's mesh on M8 and M9 carries it to the
partition M5 straps and to the macros' M4 supply pins through via stacks.
Sign-off feeds the mesh from a bump array of 16 um pads on M9, each rail on
a 40 um grid, with ``VSS`` offset by 20 um in both directions. Your supply
network must deliver the supply at those points.

The specification allows 3% static drop on each rail and shares it between
the levels, because their drops add. A cell inside a partition sees the
top's drop to the partition strap plus the partition's own drop from it.

.. list-table::
   :header-rows: 1

   * - Level
     - Share
     - Counted from
     - Measured
   * - ``hsr_top``
     - 2% (14 mV at TT)
     - the bumps to the partition straps and macro pins, with 1.2 mW for
       each macro
     - 1.81% at ``VDD`` and 1.73% at ``VSS`` with the 40 um array and the
       seven-row via stacks (run 51)
   * - ``hsr_eval``
     - 1% (7 mV at TT)
     - the partition's M5 straps
     - 0.25% at ``VDD``, 0.28% at ``VSS`` (run 50)

A drop ahead of the bumps is outside this budget.

Hand-off views
--------------

``make handoff`` collects the views of both levels from the routed databases
in ``build/``, writes the constraints of each mode, reads every view back
once and writes a manifest. Name the runs of the two databases when you
call it:

.. code-block:: sh

   make handoff EVAL_RUN_NUMBER=50 TOP_RUN_NUMBER=51

The views go to ``build/handoff/hsr_eval/`` and ``build/handoff/hsr_top/``
(``HANDOFF_OUT`` moves them). ``manifest.rst`` and ``manifest.csv`` beside
them give each file's level, kind, corner or mode, run, commit, size and
SHA-256, and what was read back. The commit carries ``+uncommitted`` when the
working tree differs from it. The target never rebuilds a database. Where a
view is missing or older than its database, it runs the flow's own view
stage for it, and it fails when a view is still missing or stale, or when a
read-back fails. None of the views is committed.

.. list-table::
   :header-rows: 1

   * - View
     - How it is made
   * - GDS
     - Streamed by KLayout from the final DEF of each level. The top's stream
       merges the kit's cell layouts and the partition's GDS. The kit has no
       layout for ``fakeregfile_64x64``, so its 40 cells are empty. Each kit
       cell under the top carries its shapes twice, once from the kit and
       once from the partition's stream, and the two copies coincide. The
       partition's stream holds the kit's RVT and SLVT layouts besides the
       LVT ones, since its last stage swaps cells between the flavours in
       place.
   * - LEF abstract
     - Written by OpenROAD (``write_abstract_lef``) from the final database.
   * - Liberty timing model at SS, TT and FF
     - Written by OpenSTA (``write_timing_model``) in a session with only its
       own corner loaded, from the routed database with its extracted
       parasitics, propagated clocks and no driving cell on the clock ports.
       Several corners in one session would give the fast view the slow
       clock-to-output, which hides hold at the next level up. Each view
       also lists ``VDD`` and ``VSS`` as plain input pins without load.
       The setup and hold arcs are scalar. ``write_timing_model`` measures
       them at an ideal transition on each input and leaves the SDC's 5%
       derates out of them, so the view stage measures every check arc
       again from the input's derated slack, setup at the input transition
       that the level allows and hold at an ideal one, and gives each data
       input that ``max_transition``: 150 ps in the partition's views and
       320 ps in the top's, whose inputs are checked against ``clk`` or
       ``aclk`` as their arcs name. In run 51's SS view this lengthens the
       setup arc of ``tag_ready`` (``clk``) by 63.3 ps and of
       ``s_axi_araddr[11]`` (``aclk``) by 96.9 ps, and their hold arcs by
       37.2 and 49.6 ps (record *Release 1.0: the release build*). Your
       drivers must hold the transition at each input.
   * - gate-level netlist
     - Written by OpenROAD from the final database, without fill and tap
       cells. The macros and, in the top, the partitions are instances of
       their own cells.
   * - SPEF
     - Extracted by OpenRCX from the routed wires. The kit's extraction
       rules hold a single corner, so each level has one SPEF. The
       partition's view stages write one a corner, and they carry the same
       parasitics.
   * - SDC, ``func`` and ``shift``
     - Written by OpenSTA (``write_sdc``) from the project's constraints, on
       the routed database at SS with its SPEF, clocks propagated and the
       clock ports undriven, so each port delay names its reference
       register.

The read-back checks each view once:

* The LEF is read by OpenROAD over the kit's technology LEF, and its macro,
  class, size, signal pins and their layers are listed.
* Each Liberty view is read by OpenSTA and must hold the cell with the LEF's
  signal pins. Its nominal voltage and temperature must be the kit's for its
  corner, and the mean of its delay tables must fall from SS through TT to
  FF. Every input with a setup or hold arc must carry the level's
  ``max_transition``, inputs of each clock must be among them, and the
  read-back fails a view whose arcs were left as ``write_timing_model``
  wrote them.
* The GDS is read by KLayout. Its one top cell must carry the level's name
  and the LEF's outline, and no cell may be empty except the macro. In the
  top, the partition must be placed 8 times and the macro 40 times, and the
  merged partition must have the shapes and placements of the partition's
  own GDS.
* The netlist is read and linked by OpenSTA. Its ports must be the LEF's
  signal pins. Its SPEF is read onto it, and every driver with a load must
  be annotated.
* Each mode's SDC is read by OpenSTA onto the linked netlist without a
  warning, and must define its clocks and time a path.

Not checked there are whether the top's timing views were written against
the partition views handed off beside them, and the layout against DRC and
LVS, which sign-off judges. The macro timing inside the views comes from the
project's own view of ``fakeregfile_64x64``, which has a typical point only,
so every figure that rests on it is an estimate. The macro's views in this
build are the kit's LEF, the project's Liberty view (written by
``scripts/macro_view.py`` from the kit's) and the project's simulation model
in ``macros/``.

Power
-----

Standard-cell power of the sustained, partial-load and idle workloads at TT
is given in *Babahoyo-HSR power*, for one partition, the top's own cells
and the whole engine. Sign-off counts 1.2 mW for each of the 40 macros
(48 mW), because the kit's macro view has placeholder energy tables.

Open items
----------

The views of release 1.1 come from runs 52 and 55, the release build of
commit 228e640 (record *Release 1.1: the skew window*). The partition is
signed off, also with ``--release``. The design as a whole is not: the miss
below stands in the sign-off pending list, and ``--release`` fails the top
on it. Release 1.1 differs from release 1.0 in the skew window, whose hold
ends brought more hold buffers, and so in the top's layout from its clock
tree on; its partition is release 1.0's.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Run
   * - same-block bubbles in the corner scene
     - 3 against at most 1. A one-block triangle that passes the sample
       test in several block rows takes one idle issue cycle a row beyond
       the first (*Design review*, R25), and a corner that reaches a
       neighbouring block between its samples takes up to 2. Three attempts
       have not closed it.
     - 51, and 40 for the last attempt

The top's figures vary from route to route. Over the clean builds with the
repair round, its sign-off setup came out between +15.0 ps (a clean build
of commit d62e649) and +29.2 ps (run 49), and its hold between +0.5 ps (the
same build) and +12.7 ps (run 49). The round now repairs every route to
10 ps of hold, and run 51 reads setup +24.1 ps and hold +7.3 ps at SS
(+10.0 ps at FF); run 55 (release 1.1), with the skew window, reads setup
+21.3 ps and hold +21.5 ps at SS (+13.0 ps at FF). Flat timing across the
hierarchy passes on run 55 with run 52 (setup +10.7 ps, hold +6.1 ps).
