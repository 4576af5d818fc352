Babahoyo-HSR integration notes
==============================

Babahoyo-HSR is one tile hidden-surface removal engine, hardened as
``hsr_top`` with eight copies of the evaluator partition ``hsr_eval`` inside
it. The GPU carries four engines, one per shader cluster. This page tells you
what the engine expects from the blocks around it and what you get from the
build. The ports, record and beat formats, registers and reset behaviour are
given in *Babahoyo-HSR interface*, and the design in *Babahoyo-HSR
specification*.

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
     - One source. ``clk`` at 1.0 GHz, and ``aclk`` a synchronous half-rate
       clock whose every rising edge coincides with a rising edge of ``clk``.
       The engine has no synchronizer between them, so the two clocks must
       keep their phase, and their skew at the engine pins enters the
       crossing paths.
   * - reset controller
     - ``rst_n``, ``aresetn``
     - Both synchronous and active low, ``rst_n`` to ``clk`` and ``aresetn``
       to ``aclk``, each held for at least its minimum length (interface,
       section Resets).

After ``rst_n`` the engine clears its stores as soon as ``CTRL.ENABLE`` is
set, and raises ``rec_ready`` when that clear has ended. Write the clear
values before you set ``ENABLE``, because the clear copies them when it
begins.

Port sides and budgets
----------------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Budget in ``func``, both ways
     - Load
   * - ``rec_valid``, ``rec_data``, ``rec_ready``
     - west, middle
     - 450 ps on ``clk``
     - 5 fF
   * - ``tag_valid``, ``tag_last``, ``tag_data``, ``tag_ready``
     - east, middle
     - 550 ps on ``clk``
     - 10 fF
   * - ``s_axi_*``
     - north
     - 800 ps on ``aclk``
     - 5 fF
   * - ``rst_n``
     - west, middle
     - 50% of the ``clk`` period
     - 5 fF
   * - ``aresetn``
     - north
     - 50% of the ``aclk`` period
     - 5 fF
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south
     - 50% of the 10 ns period in ``shift``
     - 5 fF
   * - ``clk``
     - west, middle
     -
     -
   * - ``aclk``
     - north
     -
     -

A budget is the delay outside the engine, counted from the mean clock
arrival at the port registers. The ready of each interface takes the budget
of its data. Every input is modelled as driven by ``BUFx4_ASAP7_75t_L``.
Every output of the top comes from a register, and the handshake outputs
pass one AND gate with the registered reset, so the time inside the engine is
a clock-to-output, that gate and a buffered route to the edge.

Hand-off views
--------------

``make`` builds each view from the checkout and the installed tools for both
hardened levels. None of them is committed.

.. list-table::
   :header-rows: 1

   * - View
     - ``hsr_eval``
     - ``hsr_top``
   * - GDS
     - yes
     - yes, with the partition layout merged and each macro as an empty
       cell of its LEF size
   * - LEF abstract
     - yes
     - yes
   * - Liberty timing model, one a corner (SS, TT, FF)
     - yes
     - yes
   * - gate-level netlist
     - yes
     - yes
   * - SPEF, one a corner
     - yes
     - yes
   * - SDC, ``func`` and ``shift``
     - yes
     - yes

The kit has no layout for ``fakeregfile_64x64``, so the GDS holds nothing
inside the macro outlines. The macro's views in this build are the kit's
LEF, the project's Liberty view (written by ``scripts/macro_view.py`` from
the kit's) and the project's simulation model in ``macros/``.

Each Liberty view is written in a session with one corner loaded and from an
SDC without a driving cell on the clock port. Several corners in one session
give the fast view the slow clock-to-output, which hides hold at the next
level up. The macro timing inside the views comes from the project's own
view of ``fakeregfile_64x64``, so every figure that rests on it is an
estimate.

Power
-----

Sign-off counts 1.2 mW for each of the 40 macros (48 mW). The kit's macro
view has placeholder energy tables and is not used for power. The static IR
drop limit of 3% a rail is shared as 2% for the top, from the bumps to the
partition straps and macro pins, and 1% inside each partition. The top's
share is counted from the bump array that is given to sign-off as the power
sources, so a drop ahead of the bumps is outside this budget. Standard-cell power is given for the
sustained, partial-load and idle workloads at TT, in the runs records.

Scan
----

Every flop is a scan flop, and ``scan_en`` at 1 opens every clock gate.
Shift runs at 100 MHz on both clocks. Chains hold at most 350 flops, and
the ``aclk`` flops have chains of their own. The chain counts are set in the
package (``EVAL_SCAN_CHAINS`` for each partition and ``TOP_SCAN_CHAINS``).
``scan_in`` and ``scan_out`` carry the chains of ``u_eval_0`` to
``u_eval_7`` in that order, then those of the top. Hold
``scan_en`` at 0 in functional use.

Sign-off status
---------------

The README holds the table of targets against measured results and says
whether each level is signed off. ``runs/`` keeps the table of runs and a
record of each run that decided something. Until the README says that both
levels sign off, treat every view as preliminary. Figures that rest on the
macro view or on a typical-only model are estimates in both places.
