Babahoyo-HSR specification
==========================

Babahoyo-HSR removes hidden surfaces for one 32x32-pixel tile at 4x MSAA.
The tile-list fetcher sends primitive records to a feeder, which broadcasts
each record to eight evaluator partitions. A partition owns four pixel rows.
It tests coverage and depth for one block of two pixels (eight samples) per
cycle, and keeps the depth and the winning tag of each of its samples in five
64x64 two-port macros in a central spine. At the end of a tile the top drains
the tags to the pixel scheduler and clears the depth and tag stores for the
next tile.

The sustained rate is one covered block per partition per cycle. With eight
partitions of eight lanes (``LANES = 8`` in the package) that is 64 samples
per cycle, or 64 billion samples per second at 1.0 GHz. Primitives that
follow one another on the same block cost at most one idle issue cycle.

The design is built on ASAP7 for 1.0 GHz at SS, 0.63 V, 100 C. What can be
seen at the ports and in the registers (record format, sample function, tag
beat format, AXI4-Lite registers, resets and the partition ports) is given in
*Babahoyo-HSR interface*. This page gives how the design meets it, the
floorplan and clocking, and the sizes and margins that the implementation is
held to.

Levels and instances
--------------------

``hsr_eval`` is hardened once and placed eight times. ``hsr_top`` is hardened
around the eight copies and the 40 macros. A hardened block takes no
parameter, so each copy learns its index from the input ``part_id``, which is
tied at the top.

.. list-table::
   :header-rows: 1

   * - Module
     - Instances in ``hsr_top``
     - Contents
   * - ``hsr_eval``
     - ``u_eval_0`` to ``u_eval_7``
     - one evaluator partition, rows ``4p`` to ``4p+3`` for ``part_id = p``
   * - ``hsr_store``
     - ``u_store_0`` to ``u_store_7``
     - the five macros of one partition (``u_depth_0`` to ``u_depth_2``,
       ``u_tag_0``, ``u_tag_1``) and their mask and tag fan-out
   * - ``hsr_feeder``
     - ``u_feeder``
     - record queue at the west pins, broadcast register, credit counters
   * - ``hsr_drain``
     - ``u_drain``
     - tile-end sequencer, tag reads, clear addresses, tag beat output with
       its skid buffer
   * - ``hsr_axi_regs``
     - ``u_axi_regs``
     - AXI4-Lite slave and registers in the ``aclk`` domain
   * - ``hsr_core_regs``
     - ``u_core_regs``
     - core copy of ``ENABLE``, shadows of the clear values, status counters
   * - ``hsr_reset_pipe``
     - ``u_reset_pipe``
     - pin register and two distribution stages of ``rst_n``
   * - ``hsr_sram_64x64``
     - five in each ``hsr_store``
     - wrapper around the kit macro ``fakeregfile_64x64``
   * - ``hsr_clock_gate``
     - one for each gated group
     - wrapper around the kit ICG, test enable on ``scan_en``

Clocks and modes
----------------

``clk`` (1.0 GHz) and ``aclk`` (500 MHz) come from one source with a fixed
phase, and every rising edge of ``aclk`` coincides with a rising edge of
``clk``. Paths between the two clocks are timed as ordinary synchronous
paths, and the design has no synchronizer and no asynchronous crossing. The
constraints give each of them the end of the skew window between the clocks
at the engine's pins (*Babahoyo-HSR integration notes*, Clocks) that binds
its check, as an inter-clock uncertainty. Both
resets are synchronous, because no ASAP7 scan flop has an asynchronous reset.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``aclk``
     - ``scan_en``
   * - ``func``
     - 1.0 GHz
     - 500 MHz
     - 0
   * - ``shift``
     - 100 MHz
     - 100 MHz
     - 1, every clock gate open

Evaluator partition
-------------------

Pipeline
~~~~~~~~

The table gives each register stage of ``hsr_eval`` and the edge of ``clk``
at which it is loaded, counted from the edge that registers the record at the
partition pins, for a record that finds the queue and setup empty. From the
walker on, the blocks of one primitive follow one another a cycle apart, and
the walker moves to the next primitive without an idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 8 80

   * - Stage
     - Edge
     - Work
   * - accept
     - 0
     - Registers ``prim_valid`` and ``prim_data``.
   * - row test
     - 1
     - Moves the edge and depth values to the partition origin, folds the
       tie rule into ``c``, forms for each edge a two-bit code from the signs
       of ``2a + b`` and ``2b - a`` (the sample corner for setup), and
       registers
       the largest value of ``a*x + b*y`` over the samples of the four rows.
       A record is queued when each edge on its own can reach zero or above
       there. A record that fails is not queued, and its credit is returned.
       A ``tile_end`` record always passes. ``stat_prim`` pulses for each
       queued record other than a ``tile_end``.
   * - queue
     - 2
     - Six entries (``QUEUE_DEPTH``). An empty queue passes the record
       straight to setup on the same edge. A credit is returned when a
       record leaves the queue.
   * - setup
     - 2, 3, 4
     - Three stages. The first forms, for each edge and row, the value at
       the sample position that gives the largest value. On the way into
       the second, the depth plane is scaled by ``2^zexp`` and the rounding
       half is added. The second and third search the 16 block columns two
       bits at a time for the first and last column whose samples can reach
       the inside of each edge. The spans of the three edges are then intersected in each row.
       The row start values and the lane offsets (``a*ox + b*oy`` and the
       depth offsets) are formed by shift and add. One record a cycle.
   * - walk
     - 5
     - Holds the primitive, steps the block column inside each open row's
       span in row-major order, and issues one block a cycle.
   * - block
     - 6
     - Registers the block address and the edge and depth values at the
       origins of the block's two pixels.
   * - edge
     -
     - Eight lanes add their offsets to the origin values and test coverage
       with a sign test. A block with no covered sample is dropped here.
   * - issue
     - 7
     - Registers the depth read (``drd_en``, ``drd_addr``) at the pins.
   * - read
     - 8
     - The macro reads. Each covered lane registers its depth operands,
       then adds, rounds and clamps.
   * - compare
     - 9
     - Registers ``drd_data`` and the sample depths. Compares each covered
       sample against the stored or forwarded depth and merges the passing
       depths into the stored word.
   * - write
     - 10
     - Registers the depth and tag write (``dwr_*``, ``twr_*``) at the pins.
       The macro writes on edge 11.

A record thus reaches the macro 11 edges after it enters the partition, and
its credit leaves on edge 2.

Edge values need 25 bits. With 14-bit slopes and positions below 512,
``|a*x + b*y|`` stays below 2^23, and with the 24-bit ``c`` the sum stays
below 2^24. An edge that is neither top nor left gets ``c - 1``, so a sample
is covered when all three values are zero or above.

The depth plane is scaled by ``2^zexp`` once, in setup, and then carried in
42 bits with 8 fraction bits. ``|z0| * 2^7`` stays below 2^39 and each slope
term below 2^36, so the sum is exact. Setup adds the rounding half after the
scaling, so a lane rounds by dropping the fraction before it clamps to 24
bits.

The block skip tests each edge on its own against the block's real samples.
An edge function is linear, so its largest value over the eight samples lies
at a corner of their convex hull, (6,2), (22,2), (30,6), (26,14), (10,14) or
(2,10) inside the block. The signs of ``2a + b`` and ``2b - a`` pick the
corner up to the pixel, and the sign of ``a`` picks the pixel. Setup finds, in each row, the blocks for which that value can be
zero or above for all three edges, and the walker issues only those. A block
in which each edge reaches some sample, but no sample is inside all three,
still passes. The edge stage drops it, and it costs an issue cycle.

Depth loop
~~~~~~~~~~

From the edge that registers a block's depth read at the pins to the edge at
which the macro writes its depth takes 4 cycles, against a limit of 8 in the
requirements. The loop has no register in the spine, because column A stands
within 10 um of the partition pins.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event for a block issued at edge n
   * - n
     - ``drd_en`` and ``drd_addr`` registered at the pins
   * - n+1
     - macro read
   * - n+2
     - ``drd_data`` registered at the pins
   * - n+3
     - ``dwr_*`` and ``twr_*`` registered at the pins
   * - n+4
     - macro write

The loop is fixed inside ``hsr_eval``. The forwarding window below is sized
for it, and a hardened partition cannot be changed from the top. A register
added in the spine would lengthen the loop beyond the window without the
partition knowing, and a block would then read a depth that an in-flight write
has already replaced.

Forwarding window
~~~~~~~~~~~~~~~~~

A block B issued at edge n reads the macro at edge n+1. The table counts, edge
by edge, where the four blocks issued before it stand. W1 is the block issued
one edge earlier, W2 two edges earlier, and so on.

.. list-table::
   :header-rows: 1

   * - Edge
     - B
     - W1
     - W2
     - W3
     - W4
   * - n
     - read registered
     - macro read
     - data registered
     - write registered
     - macro write
   * - n+1
     - macro read
     - data registered
     - write registered
     - macro write
     -
   * - n+2
     - data registered
     - write registered
     - macro write
     -
     -

W4 has reached the macro before B reads, so the macro word holds it. W3 is
written on the same edge as B's read, and W2 and W1 after it. B therefore
compares during the cycle after edge n+2 against three older writes: W1 in
the write register (``dwr_data``), W2 and W3 in two forwarding entries behind
it. B takes the word of the youngest of the three whose address matches its
own, and the macro word only when none matches. The address compares are made
one cycle early, while B is in the read stage, and registered with B, so the
compare cycle holds only the word select, the 24-bit compare and the merge.

Each in-flight write holds the whole merged 192-bit word, with the new depth
where its mask is set and the compared old value elsewhere. A write that changes
only samples 0 to 3 of a block still makes the macro's read of that address
on the same edge undefined for all eight samples, so forwarding per sample
would take samples 4 to 7 from an undefined word. The merged word is the
complete content of the address after the write, so the youngest match is
always a complete and correct word. The design never relies on a read and a
write to one address on the same edge.

A clear write uses the same write register and forwarding entries as a block,
so a block read just after the clear of its address sees the clear values.

Clock gating
~~~~~~~~~~~~

Gates are placed per partition, per pipeline stage and per lane. Enables are
computed from registered state of the stage before, never from the compare
result of the same cycle, because the forward path already fills that cycle.
In ``shift`` mode ``scan_en`` opens every gate.

.. list-table::
   :header-rows: 1

   * - Gate
     - Covers
     - On while
   * - root
     - the whole partition
     - a stage holds a record, block, credit or status pulse, or
       ``prim_valid``, ``clr_en`` or the reset is asserted at the pins
   * - stage
     - the data registers of one stage or queue entry
     - the stage before holds a valid record or block (the write stage also
       during ``clr_en`` and reset, the issue stage also during reset)
   * - lane
     - the depth operands of one lane in the read and compare stages
     - the lane's sample is covered

``prim_valid``, ``clr_en`` and the reset come from top registers, so they
can open the root gate in time for the first record after idle, the first
clear and the reset to see a clock edge. Every gate over flops with a reset
is on while the reset is asserted. A lane whose sample is not covered holds
its operands, so its adder and comparator do not toggle.

Feeder and credits
------------------

``hsr_feeder`` takes records at the west pins into a two-entry queue, whose
entries are the input registers. ``rec_ready`` comes from a register and is
high while ``ENABLE`` and ``READY`` are set and the queue will have room. The
feeder holds one 3-bit credit counter for each partition, loaded with
``QUEUE_DEPTH`` at reset, and broadcasts the record at the head of its queue
when every partition holds a credit. The broadcast register drives all eight
partition inputs through buffers in the centre strip, about 190 um to the
farthest pin.

A partition returns a credit with a one-cycle pulse on ``prim_credit`` when a
record leaves its queue, or when the row test rejects a record. A reject and
a dequeue in the same cycle send their credits on two successive cycles. The
feeder registers the credit pulses before it counts them.

The queue must hold every record that the feeder can send before the credit
for the first one is back, or one-block primitives leave idle issue cycles.
The table counts the round trip for a record that finds every queue empty.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - the feeder spends a credit and loads the broadcast register
   * - 1
     - the partition registers the record (accept)
   * - 2
     - the row test register is loaded
   * - 3
     - the record leaves the queue into setup, and ``prim_credit`` is
       registered
   * - 4
     - the feeder registers the credit
   * - 5
     - the credit counter counts it
   * - 6
     - the credit can be spent again

A credit comes back for reuse 6 cycles after it is spent, so six records are
in flight when the feeder sends one every cycle, and ``QUEUE_DEPTH = 6``. The
queue holds at most six records, because a record takes a credit for as long
as it is in the queue or ahead of it. A second broadcast stage, if timing
needs one, adds one cycle to the loop and one entry to the queue.

Tile end
--------

A ``tile_end`` record is broadcast in order with the others and queued by
every partition. It follows the last block of the tile through the pipeline
and leaves the partition as a one-cycle ``done`` pulse, registered on the
edge at which the macro writes that block.

The drain registers the ``done`` pulses and keeps a pending flag for each
partition. It starts when all eight flags are set and loads the core shadows
of the clear values on the same edge. A flag is enough, because the feeder
broadcasts nothing behind a ``tile_end`` until that tile's clear has ended,
so a partition never has two tile ends pending. Back-to-back ``tile_end``
records therefore each give a drain of their own.

The drain reads partitions k and k+4 at one address, which is one spine
slot, and sends one 256-bit beat a cycle (two blocks, 16 samples of 16 bits).
It works slot by slot and address by address, 256 beats a tile, with
``tag_last`` on the last. The beat order and bit positions are given in
*Babahoyo-HSR interface*, section Tiles and tag beats. A tag read is
registered at the macro pins, the macro reads on the next edge, and the beat
is loaded into the output register or a three-entry queue on the edge after
that. The drain issues a read only when the output register and queue have
room for its beat, so when ``tag_ready`` is low the reads stop and no beat is
lost. The first beat is valid 6 edges after the last ``done`` pulse.

Behind each read the drain clears that address in both partitions of the slot
over ``clr_en`` and ``clr_addr``, one edge after the read enable, so the
clear reaches the macro two edges after the tag read of that address. The
clears stop with the reads. The drain pulses ``clear_end`` with the last
clear, and the feeder broadcasts the first record of the next tile two edges
later at the earliest. Until then those records wait in the feeder queue,
and ``rec_ready`` falls once it is full.

After ``rst_n`` the drain runs the same clear once without reads or beats, as
soon as ``ENABLE`` is set and the partitions are out of reset. It clears one
address of all eight partitions a cycle, 64 cycles in all, then sets ``READY``
(``STATUS.READY``), and ``rec_ready`` rises.

AXI domain and core shadows
---------------------------

``hsr_axi_regs`` runs on ``aclk`` and holds ``CTRL``, ``CLEAR_DEPTH`` and
``CLEAR_TAG``. ``hsr_core_regs`` copies ``ENABLE`` into the ``clk`` domain
through one register, so clearing it closes ``rec_ready`` two ``clk`` edges
after the write is taken. The status counters count in the ``clk`` domain
from the partitions' ``stat_*`` pulses and the top's own events. The slave
registers the value of a counter on an ``aclk`` edge, which is also a
``clk`` edge, so it reads a value that the counter held for a whole ``clk``
cycle. A one-cycle pulse on ``clk`` would be missed on every other cycle if
``aclk`` registers counted it.

The clear values reach the partitions through core-domain shadow registers,
which are loaded from ``CLEAR_DEPTH`` and ``CLEAR_TAG`` when each clear
begins and held until the next one. The clear for tile N+1 runs at the end of
tile N, so a shadow loaded at tile start would clear with stale values. The
shadows also make the tile in flight independent of the AXI registers. An
AXI reset alone returns ``CLEAR_DEPTH`` and ``CLEAR_TAG`` to their reset
values, but the drain and clear of the current tile still use the values
copied when that clear began.

Resets
------

``rst_n`` is registered at the pin, and that register resets the feeder, the
drain and ``hsr_core_regs`` on the next edge. Two more register stages carry
it to the partitions, so a partition takes the reset on the third edge after
the pin samples ``rst_n`` low and leaves it two edges after the top logic.
``rec_ready`` and ``tag_valid`` are gated by the pin register, so no transfer
is accepted from the cycle after the first edge that samples ``rst_n`` low.
``aresetn`` is registered at its pin on ``aclk``. That register resets the
slave and its registers on the next ``aclk`` edge and gates every AXI
handshake at once.

The minimum lengths, 8 ``clk`` cycles for ``rst_n`` and 4 ``aclk`` cycles
for ``aresetn``, are given in *Babahoyo-HSR interface*, section Resets. They
are long enough for the following reasons.

* A partition can drive a ``prim_credit``, ``done`` or ``stat_*`` pulse from
  its state before the reset until the reset reaches it. The last such pulse
  is registered in the top on the third edge, so the top registers that take
  these pulses must still be in reset on that edge, or the feeder would count
  a credit above its reset value, or the drain or a counter would take a
  stale pulse. That needs ``rst_n`` low for 3 cycles: the pin register and
  the two distribution stages.
* The partition pipeline clears on the first edge at which the reset reaches
  it, because every clock gate over flops with a reset is on while the reset
  is asserted. Data registers have no reset and are not read until a valid
  bit is set again.
* On the way out, the drain starts the post-reset clear only after the
  partition reset has been released, and the feeder broadcasts nothing before
  that clear has ended. No handshake therefore needs more length on release.

So ``rst_n`` needs 3 cycles and 8 leave 5 cycles of margin. ``aresetn`` needs
the pin register and one edge of reset, 2 ``aclk`` cycles, to drop a transfer
in progress, and 4 leave 2 cycles of margin.

A reset of one domain alone acts as follows.

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - The feeder, partitions, drain, counters and shadows are cleared.
       Records and beats in flight are lost, so the fetcher and scheduler
       are reset with the engine. The AXI registers keep their values, and
       with ``ENABLE`` still set the post-reset clear starts at once.
   * - ``aresetn`` alone
     - The slave and its registers return to their reset values. ``ENABLE``
       falls and the intake stops, but records already taken are processed
       and their tile is drained with the clear values in the shadows.
   * - both
     - The engine starts as after power-up. The macro contents are
       undefined until the post-reset clear has run.

Macros
------

Each partition has five ``fakeregfile_64x64`` macros behind
``hsr_sram_64x64``, three for depth and two for tags. The 6-bit block address selects one
64-bit word in each macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Holds
     - Written by
     - Read by
   * - depth k (k = 0 to 2)
     - bits ``64k+63:64k`` of the 192-bit depth word
     - ``dwr_*``, one mask bit a sample fanned to its 24 bits
     - ``drd_*``
   * - tag k (k = 0 and 1)
     - samples ``4k`` to ``4k+3``, 16 bits each
     - ``twr_*``, the tag fanned to all eight samples
     - the drain

Samples 2 and 5 straddle two depth macros. The macros have a write mask for
each bit, so each half is written under its own mask bits.

Both clock pins of every macro (``rclk``, ``wclk``) are clocked about 60 ps
ahead of the partition registers. The macro inputs need 50 ps of hold, 55 ps
with the derate, plus 8 ps of uncertainty. With the early clock the
partition's clock-to-output covers that, so the macro inputs need no hold
buffers, and the read path gains the same 60 ps. With the partition and macro
clocks aligned, each of the 710 macro inputs of a partition (142 a macro)
would need about five delay buffers, some 28,000 cells over the die.

The kit's Liberty view of the macro has timing at one typical point and
placeholder energy tables, which give 1.345 pJ for each edge of both clocks,
or about 5.4 mW a macro at 1.0 GHz. The requirements count 1.2 mW a macro.
The project therefore uses its own view of ``fakeregfile_64x64``, generated
from the kit's view with the same pins and timing figures and no power
tables, and sign-off adds 1.2 mW to each of the 40 instances (48 mW in all).
The macro timing carries a 10% derate because it has a typical view only.
Every figure that depends on the macros (read path, macro power, static IR
drop in the spine) is an estimate.

Floorplan
---------

The die is tall. Two columns of four partitions stand on either side of a
vertical SRAM spine. ``u_eval_0`` to ``u_eval_3`` stand in the west column
from north to south and ``u_eval_4`` to ``u_eval_7`` in the east column, so
partitions k and k+4 share spine slot k and the drain reads them together.

Each slot of the spine holds two macro columns on each side of a centre
strip. Column A stands next to the partition and holds the three depth
macros with their pins facing the partition. Column B holds the two tag
macros with their pins facing the centre strip, where the drain reads them.
The kit macro has all its pins on its west edge.

.. list-table::
   :header-rows: 1

   * - Object
     - West half
     - East half
   * - partition
     - R0, pins east
     - MY, pins west
   * - column A (depth macros)
     - R0, pins west
     - MY, pins east
   * - column B (tag macros)
     - MY, pins east
     - R0, pins west

The centre strip is about 15 um wide. It holds the feeder and the drain at
mid-height, the broadcast buffers beside each partition pair, the tag data
and mask fan-out beside each column B, and the AXI registers at the north
end. Channels between partitions, and between a partition and the spine, are
at most 10 um wide and hold only wires and buffers.

.. list-table::
   :header-rows: 1

   * - Ports
     - Die edge
   * - ``rec_*``, ``clk``, ``rst_n``
     - west, middle
   * - ``tag_*``
     - east, middle
   * - ``s_axi_*``, ``aclk``, ``aresetn``
     - north
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - south

Every partition pin is on M4 on the long edge that faces the spine.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
   * - M1 to M5
     - partition routing, with M5 straps as the partition supply pins
   * - M4
     - partition and macro pins
   * - M6
     - top signals running east and west, across macro columns A and B and
       over the partitions
   * - M7
     - top signals running north and south, over the partitions and the
       spine
   * - M8, M9
     - top power mesh

Partitions route no signal above M5, so the top can carry records from the
west pins and tags to the east pins across them on M6 and M7.

Clocking and power grid
~~~~~~~~~~~~~~~~~~~~~~~

``clk`` enters on the west edge at mid-height, runs to the spine centre and
is distributed north and south along the spine to the partition pins, the top
registers and the macro clock pins, which are taken off ahead of the others
as described under Macros. ``aclk`` serves only the AXI registers at the
north end. Skew between the two clocks at the crossing registers is closed by
timing, with the skew window at the pins in the constraints.

The top carries its mesh on M8 and M9 and joins it to the partition M5
straps and to the macros' M4 supply pins by via stacks and short straps. The
supply enters at a bump array, which is given to sign-off as the power
sources.

Sizes and margins
-----------------

The requirements estimated about 24,000 cells a partition and 16,000 in the
top. The first synthesis (run record *Partition: first synthesis and
placement*) gave 45,893 cells and 6,798 flops for the partition, and the top
synthesis gave 6,265 cells with 2,182 flops, so the planned partition size
is corrected to the synthesized count. The lane count and the function are
unchanged. With the depth exponent, the sample test and the register copies
on the forward and walk paths, the partition synthesizes to 47,918 cells and
7,157 flops (run 11).

Partition outline
~~~~~~~~~~~~~~~~~

The synthesized partition, with its scan flops and taps, takes about
6,710 um2 of cells. At 62% utilization the core needs about 10,820 um2, and
at a height of about twice the width, ``2w^2 = 10,820 um2`` gives
``w = 73.6 um``. The floorplan script repeats this arithmetic from the
synthesized cell area, rounds to the row and track grid, and adds the
margin around the core, which gives a die of 76.194 x 149.580 um (core
73.602 x 147.420 um, 62.3% at the floorplan, 64% after placement, run 11).

Die outline
~~~~~~~~~~~

The macro is 8.36 um wide and 28 um tall.

* Width: two partitions (2 x 76.194 um), two channels (2 x 9.990 um), four
  macro columns (4 x 8.36 um) and the centre strip (15.052 um) give
  220.860 um.
* Height: four partitions (4 x 149.580 um), three channels (3 x 8.10 um) and
  one row at each end (0.81 um) give 623.430 um. Partitions sit on a
  2.16 um grid, on which rows and M4 tracks line up, so the channel between
  partitions is 8.10 um, the largest step under 10 um.

The die is therefore 220.860 x 623.430 um (137,691 um2, run 12), against the
first estimate of about 164 x 414 um from the planned cell count. Column A
(3 x 28 = 84 um) stands beside a 149.58 um partition with room to align
each depth macro with the partition pins that serve it. Blocks keep a halo
of 1.0 um at their sides and two rows (0.54 um) above and below, so that the
rows in an 8.10 um channel span more than one period of the M8 mesh and
meet a strap of each supply.
``flow/top/2_floorplan.tcl`` derives the die from the partition's LEF, the
macro size, the channel limit and the top's cell area, and prints each
term. The top's cells fill about 16% of the centre strip after placement,
which leaves room for the broadcast buffers and the tag fan-out.

Spine crossing
~~~~~~~~~~~~~~

The macros block M1 to M4, and M5 and M7 run vertically, so M6 is the only
horizontal signal layer that can cross columns A and B. Every net between a
partition and the centre strip crosses there. For one partition that is the
record (257), the tag write (31), the clear and its values (47), scan (45
with 22 chains), ``prim_credit``, ``done``, two ``stat_*`` pulses and the
reset, 385 nets. Over the 84 um of column A, M6 at a 0.064 um pitch has
1,312 tracks, so the crossing uses 29% of them, and fewer over the taller
slot of the synthesized outline. The depth nets (406) run
from the partition pins to column A inside the channel.

Partition pins
~~~~~~~~~~~~~~

The partition ports add up to 795 pins with 22 scan chains, of which 406
are depth read and write. M4 has a 0.048 um pitch, so the 96 um edge holds
2,000 tracks. With a pin on every second track (the macro's own pin pitch)
there are 1,000 sites, and the pins would take 80% of them. The synthesized
outline has a 144.72 um edge with about 1,500 sites, so the pins take 53%. ``part_id`` is tied inside the channel.

Depth read and write paths
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Read path (ps)
     - Write path (ps)
   * - clock period
     - 1,000
     - 1,000
   * - setup uncertainty
     - -30
     - -30
   * - macro clock 60 ps early
     - +60
     - -60
   * - macro clock-to-output, 218 ps + 10%
     - -240
     -
   * - macro setup, 50 ps + 10%
     -
     - -55
   * - left for the register, wires and buffers
     - 790
     - 855

The read ends at the partition pin register and the write starts at the
partition pin register, so each has the 10 um channel and one buffer stage
to cross. Both have several hundred picoseconds of margin, and the write path
keeps about 700 ps once a register's clock-to-output and the mask fan-out are
counted. On the hold side the macro needs the data 63 ps after its own clock
edge, which is 3 ps after the partition's edge, and a register's
clock-to-output alone covers that.

Hold margin after routing
~~~~~~~~~~~~~~~~~~~~~~~~~

The top's repair at global route keeps 15 ps of hold margin, yet the
extracted route of the same flow has landed anywhere from -8.2 to +0.5 ps
of hold at FF (runs 43, 46 and 49, and a clean build of commit d62e649), a
spread of 8.7 ps from the detailed route alone. The repair round on the
routed database therefore repairs every route up to 10 ps of hold at FF,
the spread rounded up, and not only a route that misses. The nets that the
round routes are estimated while it repairs, and sign-off has read up to
2.7 ps less than its margin (run 51: +7.3 ps at SS, +10.0 ps at FF), so
every route keeps about 7 ps, more than the 4 to 6 ps that the partition
keeps for flat timing.

Timing views
~~~~~~~~~~~~

Each level's Liberty views measure their setup arcs at the input
transition that the level's parent must hold, and give every data input
that ``max_transition``: 150 ps for the partition, 320 ps for the top, whose
constraints hold every pin to 320 ps. Hold arcs are measured at an ideal
transition. Both carry the 5% derates of the constraints.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% of the supply on each rail. The partition draws its supply
through its M5 straps, which sit at the voltage that the top mesh delivers
there, so a cell inside a partition sees the top's drop to the strap plus
the partition's own drop from the strap. The limit is therefore shared as 2%
for the top, counted from the bumps to the partition straps and macro pins,
and 1% inside the partition, counted from its straps. At the 0.7 V of the
typical corner that is 14 mV and 7 mV. The top's share counts 1.2 mW for each
macro.

Threshold voltage mix
~~~~~~~~~~~~~~~~~~~~~

LVT is the base flavour. SLVT is used only by timing repair and must stay at
or below 28% of the cells of each level.

Scan chains
~~~~~~~~~~~

Every flop is a scan flop. A chain holds at most 350 flops, and the ``aclk``
flops have chains of their own so that no chain mixes the two clocks.
Chains are stitched by placement. In the partition, each chain is stitched
again after the clock tree with its flops grouped by leaf net, so that a
shift crosses between leaves of the tree as seldom as possible and needs
fewer hold buffers. A level needs at least its flop count
divided by 350 chains. The package sets 22 chains a partition
(``EVAL_SCAN_CHAINS``) and 8 at the top (``TOP_SCAN_CHAINS``), 184
``scan_in`` and ``scan_out`` ports in all, which hold up to 7,700 flops a
partition and 2,800 in the top.

Power targets
-------------

Standard-cell power is measured at TT on the final netlist with the activity
of three bench runs, each over the window that the run prints as figures
(``sustained_start_ns`` to ``sustained_end_ns``, and the same for
``partial`` and ``idle``). Sign-off measures full load, and the project's
power script measures the two ratios.

.. list-table::
   :header-rows: 1

   * - Workload
     - Bench run
     - Target
   * - full load
     - ``+test=sustained``
     - reference
   * - partial load, primitives in the rows of two partitions
     - ``+test=partial``
     - at most 45% of full load
   * - idle, clock running, no primitives
     - ``+test=idle``
     - at most 15% of full load

At least 92% of the flops must sit behind clock gates. Partial load depends
on the row test. A partition whose rows a record misses rejects it before the
queue, so the record clocks only its input and row-test registers and its
credit, and setup, the walker and the lanes stay gated. The 48 mW of the
macros is counted for the IR check and is not part of these ratios.

Verification
------------

The reference model in ``model/`` implements this specification and the
interface page. The generator in ``tests/cases/`` uses it to write each
scene's records and the tag beats expected for it. The self-checking top-level testbench in ``tb/`` drives
``hsr_top`` at its ports only, compares every tag beat and counter with the
expected values, and has the runs below.

.. list-table::
   :header-rows: 1

   * - Run
     - Contents
   * - ``+test=sustained``
     - full-tile primitives, measures ``samples_per_cycle``, activity for
       full load
   * - ``+test=partial``
     - primitives confined to the rows of two partitions, activity for
       partial load
   * - ``+test=idle``
     - clock running without primitives (activity for idle), then a record
       after the idle window
   * - ``+test=hazard``
     - groups of primitives on the same block, from one block upward, then
       the corner scene after both resets, measures ``same_block_bubbles``
   * - ``+test=random +seed=1``, ``+seed=2``
     - random scenes with tag backpressure, gaps in the records and
       back-to-back ``tile_end`` records
   * - ``+test=reset_core``, ``reset_axi``, ``reset_both``
     - each reset alone and both together, from a random state and in
       mid-traffic, at the minimum length, then an access in the first cycle
       after the reset ends
   * - ``+test=reset_cross``
     - each reset in each ``clk`` cycle of an AXI write or read
   * - ``+test=directed``
     - the register map and handshakes, ``ENABLE`` cleared in traffic, clear
       values written during a tile and the counters (``+test=axi`` alone),
       then, after both resets, the stale-lane forward (a block that covers only sample 0 between
       two blocks on one address), rejects that fall on the cycle of a
       dequeue, a tile end while other partitions still work, and steep
       planes at every ``zexp`` with rounding ties and clamps
   * - ``+test=corner``
     - triangle corners that reach a block between its samples, measures
       ``same_block_bubbles`` for this scene alone

Both figures are measured from the ports, by reading ``BLOCK_COUNT`` over
AXI4-Lite while the scene runs.

The top-level testbench reads ``STATUS`` only between scenes. A second bench
of ``hsr_top`` (``tb/hsr_busy_tb.sv``) reads it over AXI4-Lite all through a
scene, and requires ``BUSY`` in every read taken four or more ``clk`` cycles
after a ``tile_end`` record was taken and returned before the last beat of
that tile, since a tile end that is not yet drained holds ``BUSY`` high
(*Babahoyo-HSR interface*, AXI4-Lite registers). It also compares every beat,
and requires ``STATUS`` to read ``READY`` alone once the scene has drained.
Its two runs are the ``sustained`` scene, whose tile end follows 48
whole-tile triangles, so that the partitions still evaluate long after the
last credit has come back to the feeder, and ``random_2`` with 30% tag stalls
and 20% record gaps. The sign-off command's coverage and mutant checks run it
beside the top-level testbench (not at a release, where the top-level
testbench alone binds), and ``make check-busy`` runs it with Icarus. A
feeder whose busy term takes ``prim_valid & hold_q`` in place of each alone
passes every run of the top-level testbench and fails both runs of this
bench (``make check-busy-bad``, and the sign-off command's faults check,
which plants the same change).

Six mutants of the sign-off command's draw survive, because none of them
can change the engine's ports. One removes the reset of the walker's tile-end
marker, which the walker's own reset clears on the second reset edge, so it
shows only under a reset shorter than the minimum. One holds the depth write
clock gate open, and two keep the partition's root clock gate open while the
partition is idle, which changes power and not function. One changes the
reset value of a ``dwr_mask`` bit, which is never used, since ``dwr_en``
stays low until the mask is loaded again. One holds bit 0 of a walker edge
offset at 0, which it always is, because setup forms every lane offset from
terms shifted left by at least one bit (6a + 2b, 14a + 6b, 2a + 10b and
10a + 14b). A copy of the bench that hashed every output on every edge gave
the same trace with and without each of them in all twelve runs. A copy that
ran an unchanged and a changed design side by side found no engine output
that differed, and at the partition's pins only write addresses, data and
masks while their enable was low.

* ``samples_per_cycle`` is 8 times the blocks counted between the reads at
  which ``BLOCK_COUNT`` passed a quarter and three quarters of the scene's
  blocks, divided by the ``clk`` cycles between those reads. The target is at
  least 63.5.
* ``same_block_bubbles`` takes the block rate of each group of the hazard
  and corner scenes in the same way. For primitives of ``n`` blocks, the idle issue
  cycles per primitive are ``n / rate - n``. The figure is the largest over
  the groups, rounded up after 0.1 cycle is allowed for the ends of the
  window. The target is at most 1. The hazard run fails above 1 on its own
  scene. A corner block is judged by the target only.
