Babahoyo-HSR interface
======================

Babahoyo-HSR takes primitive records for one 32x32-pixel tile at 4x MSAA,
keeps the nearest depth and the winning tag of every sample, and at the end
of the tile sends the tags to the pixel scheduler. This page gives what can be
seen at the ports of ``hsr_top`` and ``hsr_eval`` and in the AXI4-Lite
registers. You can verify the design from this page and the reference model
in ``model/``.

Both clocks come from one source. ``aclk`` runs at half the rate of ``clk``,
and every rising edge of ``aclk`` coincides with a rising edge of ``clk``.
All ports are sampled and driven on rising edges.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - core reset, synchronous, active low
   * - ``rec_valid``
     - in
     - 1
     - ``clk``
     - record valid
   * - ``rec_data``
     - in
     - 256
     - ``clk``
     - record, format below
   * - ``rec_ready``
     - out
     - 1
     - ``clk``
     - the engine takes the record in this cycle
   * - ``tag_valid``
     - out
     - 1
     - ``clk``
     - tag beat valid
   * - ``tag_last``
     - out
     - 1
     - ``clk``
     - last beat of a tile
   * - ``tag_data``
     - out
     - 256
     - ``clk``
     - tag beat, format below
   * - ``tag_ready``
     - in
     - 1
     - ``clk``
     - the scheduler takes the beat in this cycle
   * - ``aclk``
     - in
     - 1
     -
     - AXI4-Lite clock, 500 MHz
   * - ``aresetn``
     - in
     - 1
     - ``aclk``
     - AXI reset, synchronous, active low
   * - ``s_axi_awaddr``, ``s_axi_awvalid``, ``s_axi_awready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - write address
   * - ``s_axi_wdata``, ``s_axi_wstrb``, ``s_axi_wvalid``, ``s_axi_wready``
     - in, in, in, out
     - 32, 4, 1, 1
     - ``aclk``
     - write data
   * - ``s_axi_bresp``, ``s_axi_bvalid``, ``s_axi_bready``
     - out, out, in
     - 2, 1, 1
     - ``aclk``
     - write response
   * - ``s_axi_araddr``, ``s_axi_arvalid``, ``s_axi_arready``
     - in, in, out
     - 12, 1, 1
     - ``aclk``
     - read address
   * - ``s_axi_rdata``, ``s_axi_rresp``, ``s_axi_rvalid``, ``s_axi_rready``
     - out, out, out, in
     - 32, 2, 1, 1
     - ``aclk``
     - read data
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable, 0 in functional use
   * - ``scan_in``, ``scan_out``
     - in, out
     - 184, 184
     -
     - scan chains (22 for each partition, then 8 of the top)

``rec_*`` and ``tag_*`` use valid/ready handshakes. A transfer happens on a
rising edge of ``clk`` where valid and ready are both high. Once
``tag_valid`` is high, it stays high and ``tag_data`` and ``tag_last`` stay
unchanged until the beat is taken. ``rec_ready`` may fall without a
transfer. ``rec_valid`` may also fall, and ``rec_data`` change, without a
transfer. In functional use ``scan_en`` is held at 0 and ``scan_out`` is
not defined.

Record format
-------------

A record is 256 bits. Signed fields are two's complement.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 13:0, 65:52, 117:104
     - ``a0``, ``a1``, ``a2``
     - signed x slope of edges 0, 1 and 2
   * - 27:14, 79:66, 131:118
     - ``b0``, ``b1``, ``b2``
     - signed y slope of edges 0, 1 and 2
   * - 51:28, 103:80, 155:132
     - ``c0``, ``c1``, ``c2``
     - signed edge value at the tile origin
   * - 188:156
     - ``z0``
     - signed depth mantissa at the tile origin
   * - 191:189
     - ``zexp``
     - unsigned depth exponent, 0 to 7
   * - 212:192
     - ``zx``
     - signed depth slope mantissa in x
   * - 233:213
     - ``zy``
     - signed depth slope mantissa in y
   * - 249:234
     - ``tag``
     - primitive tag
   * - 252:250
     - ``func``
     - compare function
   * - 253
     - ``depth_write``
     - write depth of passing samples
   * - 254
     - ``tag_write``
     - write the tag of passing samples
   * - 255
     - ``tile_end``
     - end of the tile; all other bits are ignored

Slopes are per 1/16 pixel. A sample position (x, y) is in 1/16 pixel from the
tile origin. The pixel at column ``px`` and row ``py`` (0 to 31, y downward)
has its samples at (16 ``px`` + ox, 16 ``py`` + oy), with (ox, oy) equal to
(6, 2), (14, 6), (2, 10) and (10, 14) for samples 0 to 3.

Sample function
---------------

For each edge i the edge value is ``E = a*x + b*y + c``, computed exactly.
A sample is covered when, for all three edges, ``E > 0``, or ``E == 0`` and
the edge is a top or left edge. An edge is a left edge when ``a > 0`` and a
top edge when ``a == 0`` and ``b > 0``.

The sample depth is ``Z = (z0 + zx*x + zy*y) * 2^zexp``, computed exactly
with 8 fraction bits. It is rounded to nearest with ties up,
``floor((Z + 128) / 256)``, and clamped to the range 0 to 2^24 - 1. The
result ``D`` is compared with the stored depth ``S`` of the sample.

The exponent scales the whole plane, so the fetcher should send the smallest
``zexp`` for which ``z0``, ``zx`` and ``zy`` fit their fields. At ``zexp`` 0
the slopes resolve 1/256 of a depth unit per 1/16 pixel. At ``zexp`` 7 they
reach 2^19 depth units per 1/16 pixel, so a plane can cross the whole 24-bit
range within two pixels.

.. list-table::
   :header-rows: 1

   * - ``func``
     - Name
     - Passes when
   * - 0
     - never
     - never
   * - 1
     - less
     - ``D < S``
   * - 2
     - equal
     - ``D == S``
   * - 3
     - less-equal
     - ``D <= S``
   * - 4
     - greater
     - ``D > S``
   * - 5
     - not-equal
     - ``D != S``
   * - 6
     - greater-equal
     - ``D >= S``
   * - 7
     - always
     - always

A sample that is covered and passes takes ``D`` as its stored depth when
``depth_write`` is set, and the record's ``tag`` as its stored tag when
``tag_write`` is set. Records take effect in the order in which they were
accepted, so a later record compares against the depth that earlier records
left. Stored depth and tags of every sample start a tile at the clear values
of ``CLEAR_DEPTH`` and ``CLEAR_TAG``.

Throughput
----------

Each partition evaluates at most one block a cycle, in row-major order. It
walks only the blocks that pass the sample test: for each edge on its own,
the largest ``a*x + b*y + c`` over the block's eight sample positions is at
least 0 for a top or left edge and above 0 for any other edge. While records
wait in its queue, a partition takes exactly one cycle for each block of a
record that passes the sample test, and at most one cycle for a queued
record with no such block. Blocks that pass the sample test but cover no
sample take their cycle and are not counted in ``BLOCK_COUNT``. With
``rec_valid`` held high and no tile end, the engine takes a record every
cycle while no record waits in a partition queue, so a stream of records that
each pass the sample test in one block of one partition runs at one block a
cycle. A partition holds the primitive that it walks and three more in setup
before it queues a record. Each record that waits in a queue holds one of the
six credits of its partition that every broadcast needs (*Babahoyo-HSR
specification*, Feeder and credits), so it slows the intake of the whole
engine.

Tiles and tag beats
-------------------

A ``tile_end`` record ends the tile. After every earlier record has taken
effect, the engine sends the 256 tag beats of the tile and clears the stored
depth and tags for the next tile. Records after a ``tile_end`` are accepted
but take effect only on the cleared store. Back-to-back ``tile_end`` records
each give a full tile of 256 beats, the second one all clear tags.

Beat n (0 to 255) carries block address ``a = n mod 64`` of partitions
``k`` and ``k + 4``, where ``k = n div 64``. Partition p holds pixel rows 4p
to 4p + 3, and block address a holds pixel row ``4p + a div 16`` and pixel
columns ``2 (a mod 16)`` and ``2 (a mod 16) + 1``. Sample s of a block (0 to
7) is sample ``s mod 4`` of the left pixel for s below 4 and of the right
pixel otherwise.

.. list-table::
   :header-rows: 1

   * - ``tag_data`` bits
     - Content
   * - 16s+15:16s, s = 0 to 7
     - tag of sample s of the block in partition k
   * - 128+16s+15:128+16s, s = 0 to 7
     - tag of sample s of the block in partition k + 4

``tag_last`` is high on beat 255 only. While ``tag_ready`` is high, the
beats of a tile follow one a cycle. The scheduler may hold ``tag_ready``
low for any time. The engine then stops the drain and keeps every beat.
Records keep being accepted while the drain waits, up to the queue space,
but records after the ``tile_end`` wait until the clear has ended.

AXI4-Lite registers
-------------------

The slave takes a write once ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high and no write response is waiting. ``s_axi_awready`` and
``s_axi_wready`` rise together for one cycle in the next ``aclk`` cycle, and
``s_axi_bvalid`` follows the transfer in the next cycle. ``s_axi_arready`` is
high while no read data is waiting, and ``s_axi_rvalid`` follows the transfer in the next
cycle. Every response is OKAY (0). Addresses are byte addresses, and
bits 1:0 are ignored. Byte strobes apply to the writable registers. An
address that holds no register reads 0 and ignores writes, and so do the
bits of a register outside its listed fields.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x000
     - ``CTRL``
     - RW
     - 0
     - bit 0 ``ENABLE``: the engine may take records
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - bit 0 ``READY``: the core is out of reset and the store is cleared;
       bit 1 ``BUSY``: a record waits in the feeder or in a partition queue,
       a tile end is not yet drained, or a drain or a clear runs. It can
       fall while the blocks of the last records are still evaluated.
   * - 0x008
     - ``CLEAR_DEPTH``
     - RW
     - 0xFFFFFF
     - bits 23:0, depth loaded by each clear
   * - 0x00C
     - ``CLEAR_TAG``
     - RW
     - 0
     - bits 15:0, tag loaded by each clear
   * - 0x010
     - ``REC_COUNT``
     - RO
     - 0
     - records taken at ``rec_*``, modulo 2^32
   * - 0x014
     - ``TILE_COUNT``
     - RO
     - 0
     - tiles fully sent (beats with ``tag_last`` taken), modulo 2^32
   * - 0x018
     - ``BLOCK_COUNT``
     - RO
     - 0
     - covered blocks evaluated by all partitions, modulo 2^32
   * - 0x01C
     - ``PRIM_COUNT``
     - RO
     - 0
     - primitive records queued by all partitions, modulo 2^32 (see the
       row test below)

A partition p queues a primitive record when each edge on its own can
reach a covered value somewhere in the box of its sample positions, x from 2
to 510 and y from 64p + 2 to 64p + 62: the largest ``a*x + b*y + c`` over
the box is at least 0 for a top or left edge and above 0 for any other edge.
The test is conservative, so a record can be queued, and counted in
``PRIM_COUNT``, by a partition in which it covers no sample.

The clear values are copied into the core when each clear begins. The clear
of a tile begins once every record before its ``tile_end`` has taken effect,
which can be while beats of the tile before still wait for ``tag_ready``. A
write to ``CLEAR_DEPTH`` or ``CLEAR_TAG`` during a tile therefore takes effect
at the next clear. The order between such a write and a clear that begins in the
same cycle is free. Clearing ``ENABLE`` stops the intake at ``rec_ready``
within four ``clk`` cycles of the edge at which ``s_axi_bvalid`` rises; records already taken are
processed and drained. The counters count in the ``clk`` domain and read as
a value that they held during the read. ``REC_COUNT`` and ``TILE_COUNT``
include a transfer from the second ``clk`` edge after it.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - the feeder, the partitions, the drain, the counters and the core's
       copies of the clear values
   * - ``aresetn``
     - 4 ``aclk`` cycles
     - the AXI4-Lite slave and the registers ``CTRL``, ``CLEAR_DEPTH`` and
       ``CLEAR_TAG``

``rst_n`` is registered at the pin. From the cycle after the first edge that
samples ``rst_n`` low, ``rec_ready`` and ``tag_valid`` are low. A record or
beat transferred on that edge or later in the tile is lost, and the fetcher
and scheduler are expected to be reset with the engine. After ``rst_n``
rises, the engine clears the whole store once, without sending beats, as
soon as ``ENABLE`` is set, and ``rec_ready`` rises after that clear
(``STATUS.READY``). Once begun, the clear runs to its end whatever
``ENABLE`` does. A reset of ``rst_n`` alone leaves the AXI4-Lite
registers as they were, so with ``ENABLE`` still set the clear starts at
once.

``aresetn`` is registered at the pin, and the slave's handshake outputs are
gated by the registered reset. ``aresetn`` alone resets the slave and its
registers. ``ENABLE`` falls, so
the intake stops within four ``clk`` cycles of the first edge that samples
``aresetn`` low, but records already taken are processed and their tile is
drained. The tile in flight keeps the contents from its preceding clear, a
clear that began before the reset keeps its values, and a clear that begins
after it copies the reset values. From the cycle after the first edge that samples ``aresetn`` low until it
is sampled high again, the slave takes no transfer, and ``s_axi_bvalid`` and
``s_axi_rvalid`` are low. A read in the first ``aclk`` cycle after
``aresetn`` rises is answered with the reset values.

When both resets are applied together, the engine starts as after power-up.
The contents of the depth and tag macros are not defined before the first
clear.

Evaluator partition ports
-------------------------

``hsr_eval`` is hardened once and placed eight times. Every output is driven
by a register. Every input except ``drd_data``, ``part_id``, ``scan_en`` and
``scan_in`` is driven by a top register through buffers only.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Use
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - clock, and the core reset from the top's reset pipeline
   * - ``part_id``
     - in
     - 3
     - partition index, tied at the top
   * - ``prim_valid``, ``prim_data``
     - in
     - 1, 256
     - broadcast record; the top sends one only while the partition holds a
       credit
   * - ``prim_credit``
     - out
     - 1
     - one pulse for each queue entry freed, or each record rejected
   * - ``drd_en``, ``drd_addr``
     - out
     - 1, 6
     - depth read; the macro reads on the next edge
   * - ``drd_data``
     - in
     - 192
     - depth read data, sample s at bits 24s+23:24s, registered by the
       partition on the second edge after ``drd_en``
   * - ``dwr_en``, ``dwr_addr``, ``dwr_mask``, ``dwr_data``
     - out
     - 1, 6, 8, 192
     - depth write, one mask bit a sample; the macro writes on the next edge
   * - ``twr_en``, ``twr_addr``, ``twr_mask``, ``twr_tag``
     - out
     - 1, 6, 8, 16
     - tag write, one mask bit a sample; the top sends the tag to all eight
       samples
   * - ``clr_en``, ``clr_addr``
     - in
     - 1, 6
     - clear one block, depth and tags, with the values below
   * - ``cfg_clear_depth``, ``cfg_clear_tag``
     - in
     - 24, 16
     - clear values, unchanged while a clear runs
   * - ``done``
     - out
     - 1
     - one pulse for each ``tile_end`` record, once every earlier write has
       reached the macro
   * - ``stat_block``
     - out
     - 1
     - one pulse for each covered block evaluated
   * - ``stat_prim``
     - out
     - 1
     - one pulse for each primitive record queued (``tile_end`` records are
       not counted)
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 22, 22
     - scan

The top sends ``clr_en`` only while the partition holds no record or block.
After a ``tile_end`` record the top sends no further record until the clear
of all 64 addresses has ended, so the partition needs no hold of its own.
A clear write goes through the same write registers and forwarding entries
as a block, so a block read just after a clear of its address sees the
clear values.
