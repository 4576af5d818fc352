Partition: first synthesis and placement
========================================

These two runs took ``hsr_eval`` from the first complete RTL through
synthesis, floorplan, pins, power grid, scan and placement with
``make eval-place`` at 4 threads.

First synthesis
---------------

Synthesis gave almost twice the planned cell count::

    total          45893
    flops           6798
    clock_gates       37
    LVT            45893
    SLVT               0

The planned 24,000 cells assumed about 3,000 flops. The RTL holds 6,798,
mostly in the six-entry record queue, the three setup stages with their
per-row column spans, and the per-lane operand registers behind lane gates.
The lane count and the function stay, so the specification's partition size
is corrected to this count instead. The locked limit of 48,000 planned cells
holds it with room.

Scan chain count
----------------

The first run stopped at the scan stage, because 16 chains held 424 or 425
flops each, over the limit of 350. The chain count was raised to 20 in the
package, which gives at most 340 flops a chain and 168 scan ports at the
top. The second run passed the stage::

    scan: chain 0 holds 339 flops
    scan: chain 2 holds 340 flops

Placement
---------

The floorplan sizes the core for 62% from the synthesized area, at a height
about twice the width. Placement then reports::

    worst slack max -15.3
    tns max -573.0
    worst slack min 40.3
    Design area 6535 um^2 64% utilization.

The worst paths end at the walker's column registers and the block
registers, from the setup registers of the span search and from the
walker's row register (31 to 37 cells deep). The forwarding path from the
match registers through the forward mux and the 24-bit compare to
``dwr_data`` had -1.6 ps in the run with 16 chains.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Run
   * - cells (synthesis)
     - 24,000
     - 45,893
   * - flops
     - about 3,000
     - 6,798
   * - die (um)
     - 48 x 96
     - 73.9 x 144.7
   * - worst setup slack at SS (ps)
     - -50 or better
     - -15.3
   * - SLVT share after repair
     - at most 28%
     - 3.9%

Not run here: clock tree, routing, hold at the fast corner, and the shift
mode, which OpenSTA leaves untimed behind gates whose test pin is held at 1.
