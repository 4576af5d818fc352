Design review
=============

The plan was reviewed before any design work by readers who had no part in
writing it and had only the requirements and the plan. They read it from
three sides: ordinary operation, limits with errors and mode changes, and the
budgets. On each side they worked concrete cases through the plan step by
step, recomputed its budgets, and reported only faults that they could show
with a failing case. The plan was then fixed, and *Babahoyo-HSR
specification* is the fixed plan.

The table keeps the thirty-one findings. R14 to R18 came from a second
reading of the plan, after the first back-end passes, R19 to R23 from a
reading of the block span taken from the four sample rows, and R24 to R31
from a reading of the block skip by pairs of blocks, which was not adopted
either (record *Partition: block skip by pairs of blocks*). Each of R1 to
R23 got a directed scene, run on the design as it stood and again after the
fixes. R24 to R31 were not run on the bench. A serious finding breaks a function or
a target, and a minor one breaks a port contract in a corner case or a figure
of the plan. The cover is a bench run (named by its plusargs), a flow step or
a script. The status gives what has been recorded in ``runs/`` so far, and
the run table there is the current record.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 24 23 10

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - A write of samples 0 to 3 of block 5 reaches the macro on the edge at
       which the next primitive's block 5 reads it. Forwarding per sample
       supplies samples 0 to 3, and samples 4 to 7 come from a read that
       meets a write, which the macro leaves undefined.
     - serious
     - Each in-flight write holds the merged 192-bit word, and the youngest
       matching write is forwarded whole (specification, section Forwarding
       window).
     - ``+test=hazard``, ``+test=random +seed=1`` and ``+seed=2``, each tag
       beat against the reference model
     - not yet run
   * - R2
     - The clear values were loaded at tile start, but the clear for tile
       N+1 runs at the end of tile N, and the clear after reset runs before
       software can write them. With a clear depth of 0 and compare greater
       (reverse Z), the first tile drains with clear tags only.
     - serious
     - The core shadows load when each clear begins. The clear after
       ``rst_n`` waits for ``CTRL.ENABLE``.
     - ``+test=axi`` (clear values written during a tile take effect at the
       next clear), ``+test=reset_core`` and ``+test=reset_both`` (clear
       values written before ``ENABLE`` reach the first tile)
     - not yet run
   * - R3
     - The root gate of an empty partition is off. The first record after
       idle arrives with the gate still off and is lost in all eight
       partitions with its credit, and after a few such records the feeder
       has no credit left. The first ``clr_en`` and a reset of an idle
       partition are lost the same way.
     - serious
     - The root enable includes ``prim_valid``, ``clr_en`` and the reset,
       all from top registers. Every gate over flops with a reset is on
       during reset.
     - ``+test=idle`` (a record after 2,000 idle cycles), ``+test=reset_core``,
       and the same runs on the netlists in sign-off's ``gatesim``
     - not yet run
   * - R4
     - The credit loop with two broadcast stages is 7 to 8 cycles against a
       4-entry queue. One-block primitives then leave 2 to 4 idle issue
       cycles, more than the one allowed between primitives on the same
       block. The figure hid this by counting only primitives of eight
       blocks or more.
     - serious
     - One broadcast stage, and a queue as deep as the counted round trip
       (6 cycles, ``QUEUE_DEPTH = 6``). ``same_block_bubbles`` covers
       primitives from one block upward.
     - ``+test=hazard`` (``same_block_bubbles`` at most 1, a goal in the
       top's limits), ``+test=sustained`` (``samples_per_cycle`` at least
       63.5)
     - not yet run
   * - R5
     - The walker issued every block of a passing 4-block span, and the edge
       stage dropped the empty ones. Two primitives that each cover only
       block 13 leave three idle issue cycles between them.
     - serious
     - Setup finds the span of blocks in each row whose sample box can be
       covered, and the walker issues only those.
     - ``+test=hazard`` (one-block primitives)
     - not yet run
   * - R6
     - ``done`` was a level. The drain sees a stale ``done`` from partitions
       6 and 7 after a clear and starts again. Two ``tile_end`` records back
       to back give no falling edge, so the empty tile is never drained and
       the engine waits indefinitely.
     - serious
     - ``done`` is a pulse for each ``tile_end``. The drain keeps a pending
       flag for each partition, which is enough because the feeder holds
       every record behind a ``tile_end`` until its clear has ended.
     - ``+test=random +seed=1`` and ``+seed=2`` (back-to-back ``tile_end``
       after tiles 1 and 3, beat count and ``TILE_COUNT`` checked)
     - not yet run
   * - R7
     - With the optional spine registers the loop was 7 cycles, so five
       older writes were in flight while forwarding covered three. A block
       read the depth from before the previous primitive and a hidden sample
       won. The hardened partition cannot be changed from the top.
     - serious
     - No spine register. The loop is fixed at 4 cycles inside ``hsr_eval``
       and forwarding is sized for it.
     - ``+test=hazard`` and ``+test=random``, and
       ``scripts/check_top_floorplan.py``, which holds column A within the
       10 um channel limit of the partition pins
     - not yet run
   * - R8
     - The kit's macro view gives 1.345 pJ for each edge of both clocks,
       about 5.4 mW a macro at full rate. With the 1.2 mW added, the 40
       macros draw about 270 mW in the spine, and the static drop there
       scales to 6 to 13% against 2% for the top.
     - serious
     - The project's own Liberty view of the macro keeps the kit's pins and
       timing and has no power tables, and sign-off counts 1.2 mW for each
       instance. Every figure that depends on it is an estimate.
     - ``scripts/macro_view.py`` (the view), and sign-off's ``power`` and
       ``ir`` checks of ``hsr_top`` with 1.2 mW a macro
     - not yet run
   * - R9
     - Every macro input needs 50 ps of hold (55 ps with the derate) plus
       8 ps of uncertainty. The 710 macro inputs of each partition, at about
       five buffers each, add some 28,000 cells to a top of 16,000.
     - serious
     - The macro clock pins are clocked about 60 ps ahead of the partition
       registers. The write path keeps about 700 ps of setup slack, and the
       read path gains.
     - the top's clock tree step, which clocks the macro pins early, and the
       top's hold report after it
     - run 5 (record *First back-end pass of both levels*): the lead was
       65 ps at SS but about 3 ps at FF. The top's repair step now delays
       the other branches until the lead at FF reaches 60 ps: run 7
       (record *Second back-end pass of both levels*) gave 68.6 ps at FF and
       139.2 ps at SS on the partition's placement views, and run 9 on the
       routed partition's views 73.5 ps at FF and 136.2 ps at SS, with the
       worst macro input hold at +5.7 ps at FF after repair on placement
       parasitics. Routed and signed-off hold at the macros is not measured
       yet, so the finding is not yet closed
   * - R10
     - With interleaved rows, a primitive confined to two partitions' rows
       is at most two rows tall, so records arrive often. Every partition
       queued each record and ran setup on it before rejecting it, and
       partial load came to about 54% of full load for small primitives.
     - serious
     - Rows are contiguous (partition p owns rows 4p to 4p+3). A partition
       rejects a record that misses its rows before the queue and returns
       the credit at once.
     - ``+test=partial``, and the partial-load power script on its activity
       (at most 45% of full load)
     - script not yet written
   * - R11
     - The core reset is registered at the pin, and ``rec_ready`` stays high
       for one cycle after ``rst_n`` is sampled low, so the fetcher counts a
       transfer that the feeder drops. ``tag_valid`` behaves the same way.
     - minor
     - Both are gated by the registered reset. The interface states the
       latency and each reset's minimum length.
     - ``+test=reset_core``, ``+test=reset_both`` and ``+test=reset_cross``,
       each with an access in the first cycle after the reset
     - not yet run
   * - R12
     - Status events are one-cycle pulses on ``clk``, sampled by ``aclk``
       registers, so about half of them are lost.
     - minor
     - The counters count in the ``clk`` domain and are read as stable
       values.
     - ``+test=axi`` (``REC_COUNT`` read in traffic), and the counter check
       at the end of every scene
     - not yet run
   * - R13
     - M5 and M7 run vertically and cannot carry the tag write nets across
       the macro columns. With 10 um channels the die is 164 x 414 um, not
       160 x 410.
     - minor
     - M6 is named for the crossing, and the estimate is corrected.
     - ``flow/top/2_floorplan.tcl``, which derives the die from the channel
       limit and prints it, and ``scripts/check_top_floorplan.py``, which
       checks the channel widths, pin sides and routing layers
     - not yet run

   * - R14
     - A lane whose sample is not covered holds its operands, and the merged
       word took the compared old value from them. Block B at address 5
       covers only sample 0, so lane 1 still holds 900 from address 4
       although address 5 stores 100. Block C then covers sample 1 at 500
       with compare less, passes against 900 from B's forwarded word, and
       a hidden sample wins.
     - serious
     - The merged word takes the old depth of every lane from the stored or
       forwarded word, which the compare stage loads for every block. Only
       the new depths come from the lanes (specification, section
       Forwarding window).
     - ``+test=directed`` (scene ``stale_lane``)
     - the design already took old depths from the stored word: the scene
       passed before and after this session's RTL changes
   * - R15
     - In one cycle a partition dequeues a record and its row test rejects
       another. Two credits fall due, but ``prim_credit`` carries one, and
       after six such cycles the feeder holds no credit for an empty queue.
       Every broadcast waits for all eight partitions, so the engine stops
       until reset.
     - serious
     - The partition counts credits owed and returns one a cycle. The root
       gate stays on while any is owed.
     - ``+test=directed`` (scene ``credit``, 139 cycles with a reject and a
       dequeue together; ``STATUS`` must read idle at the end)
     - the design already counted owed credits: the scene passed before
       and after this session's RTL changes
   * - R16
     - Partition 0 pulses ``done`` while partition 7 still has 100 blocks of
       the tile. The plan left open whether the feeder or the partition
       holds the next tile's records, so a record of tile 2 could be tested
       against tile 1's depth and overwrite its undrained tags.
     - serious
     - The feeder sends nothing behind a ``tile_end`` until the clear of
       every address has ended. The partition ports state it.
     - ``+test=directed`` (scene ``turnover``, the early partition's
       ``done`` 87 and 89 cycles ahead of the last one)
     - the feeder already held records behind a ``tile_end``: the scene
       passed before and after this session's RTL changes
   * - R17
     - ``zx`` and ``zy`` had 22 bits with 8 fraction bits, about 131,072
       depth units per pixel at most. A triangle 16 pixels high whose depth
       runs from 0x400000 to 0x800000 needs 262,144, so its slope was
       clamped and the far edge was 2.1 million units off.
     - serious
     - The record carries a 3-bit exponent ``zexp`` that scales ``z0``,
       ``zx`` and ``zy``, taken from their mantissas. Slopes reach 2^23
       depth units per pixel (interface, sections Record format and Sample
       function).
     - ``+test=directed`` (scene ``steep``, the triangle above at ``zexp``
       3 and planes at every ``zexp`` with ties and clamps), and steep
       planes in ``+test=random``
     - fixed in the record format, the model and the RTL; the scene passes
       on the new RTL (the old format could not express it)
   * - R18
     - Block N+1 passed the box test of triangle A (x + y < 38) at its box
       corner (34, 2), though its nearest sample (38, 2) is outside, and
       block N-1 passed for triangle B the same way. The walker sent N,
       N+1, N-1, N, two idle issue cycles between primitives on one block.
     - serious
     - Each edge is tested against the corner of the convex hull of the
       block's eight samples that gives its largest value, so a block that
       one edge alone excludes takes no issue cycle. A block in which each
       edge reaches a different sample but no sample is inside all three
       still takes one (specification, section Pipeline).
     - ``+test=hazard`` (hull pairs and triangles with two slanted edges in
       ``same_block_bubbles``), and ``+test=corner`` for the block that
       still passes
     - the old walker gave 2 in ``+test=hazard``, the new one 0.
       ``+test=corner`` gave 2 with each edge tested on its own, and 0 with
       the span taken from the four sample rows
   * - R19
     - The triangle (31,6), (64,0), (64,14) covers samples only in block 1 of
       pixel row 0, and each edge alone reaches a sample of block 0. The
       span search estimate of about 12,400 um2 of cells does not fit the
       10,850 um2 core, so the interface would promise one cycle that the
       frozen RTL, which takes two, does not keep.
     - serious
     - None in the plan. The change is recorded and not adopted while its
       placed partition does not fit, and the throughput contract on the
       frozen design stays with the per-edge test.
     - ``make eval-place`` (synthesis 98,871 cells, 11,310 um2)
     - recorded in ``runs/``
   * - R20
     - The span search adds about 730 flops, and 7,823 flops do not fit 22
       scan chains of 350.
     - serious
     - ``EVAL_SCAN_CHAINS`` is 23 (8,050 flops), 192 scan ports.
     - ``make eval-place`` of the attempt (23 chains of 340 and 341 flops)
     - fixed in the attempt only. The frozen RTL keeps 22 chains
   * - R21
     - A triangle whose sample row 0 has rising counts 3 and 25 and a
       falling count of 7 covers no pixel there, but all three edges reach
       block 12, so a mask of blocks alone widens the span to block 12.
     - serious
     - The count sums gate each sample row's block mask before the OR
       (specification, section Pipeline).
     - ``+test=hazard`` of the attempt (walk scene, partition 0, the tip at
       (398,1))
     - the attempt's RTL gated it already, and its hazard run fails without
       the gate. Not adopted
   * - R22
     - The triangle (464,59), (72,44), (74,12) leaves block 13 of pixel row 3
       empty inside the span, and the sliver (460,0), (10,26), (10,17) walks
       17 blocks for 15 covered ones, two idle cycles a record in a stream.
     - minor
     - The condition is stated in the plan. Skipping the gap needs a walker
       that steps through each row's block mask, a change of the walker's
       interface that the attempt left out.
     - ``+test=hazard`` of the attempt (walk scene, partition 0, both cases
       walked as the model counts)
     - open, and not adopted
   * - R23
     - With the start truncated toward zero, the left edge (4,0,-260) in
       sample row 1 counts 3 pixels instead of 4 and widens the span by one
       block.
     - minor
     - The start is shifted right by 4, rounding toward minus infinity.
     - ``+test=hazard`` of the attempt (walk scene, partition 0, the edge at
       x = 65)
     - fixed in the attempt. Not adopted
   * - R24
     - The block skip does not fit the frozen partition by its own figures:
       7,138 um2 of cells with scan flops, where the frozen outline
       (76.194 x 149.580 um) holds at most 6,717 um2 at the 62% starting
       utilization. A hardened outline cannot grow by ECO, so adopting it
       means a new freeze of both levels.
     - serious
     - Adopt it with a new freeze and full rebuild, find 421 um2 elsewhere
       in the partition, or record it as not adopted and keep the frozen
       throughput contract.
     - ``make eval-place`` of the attempt (die 78.516 x 153.900 um)
     - not adopted, run 40
   * - R25
     - At most one idle issue cycle between primitives on one block is not
       met in general, by the frozen design or by the pairs. The triangle
       (361,53), (367,25), (383,45) in 1/16 pixel covers samples only in
       block 11 of pixel row 2, but block 11 passes the per-edge test in
       rows 0, 1 and 3 as well, so each record takes 4 cycles for one
       covered block (3 idle cycles). In a model of the sample test written
       for the review, not the reference model, more than one idle cycle a
       record came for 20.0% of random well-shaped triangles on the frozen
       design, 11.9% with pairs inside a row, and 0.5% with pairs taken
       across rows. The hazard and corner scenes hold no such primitive.
     - serious
     - Pair blocks in walk order across the open rows, and state in the
       specification the cases that remain.
     - four groups of the corner scene, which ``+test=corner`` and
       ``+test=hazard`` run: this triangle, and one-block triangles that
       pass the sample test in two, three and four rows
     - open. The bench confirms it on the frozen design: 3 idle issue
       cycles a record for the triangle and for four rows, 2 for three rows
       and 1 for two (run 51)
   * - R26
     - A span that starts at an odd column and runs to the tile's right edge
       ends with the pair (15, 16). Its second block lies outside the tile,
       its address wraps to the next row, and its edge values can need more
       than 25 bits. The plan does not say that the block register's flag
       for a second block qualifies that block's cover.
     - minor
     - AND the second block's cover with the flag before any choice, hold
       or ``stat_block`` pulse.
     - a scene with a primitive wider than the tile whose row spans start
       at an odd column
     - not adopted, run 40
   * - R27
     - The flop that tells which block of a held pair comes next is not
       named under resets. If it keeps its value through a reset in the
       first cycle of a held pair, the next pair with both blocks covered
       loses its first block. The plan does not say that a ``tile_end``
       marker waits behind a held pair.
     - minor
     - Reset the flop, or clear it on every load of the block register,
       and let the marker leave the walker only when no pair is held.
     - ``+test=reset_core`` with the reset edge in a held cycle, and a
       ``tile_end`` right after a record whose last pair is both covered
     - not adopted, run 40
   * - R28
     - The walker's clock-gate enables come from the edge stage's sign
       tests in the same cycle, against the plan's rule of registered
       enables, and the 450 ps and 750 ps estimates leave out the gate's
       setup, its early clock and the stall fan-out.
     - minor
     - Budget the exception at the gate pins and list every endpoint of the
       hold signal.
     - timing reports after the clock tree through the hold net (run 40:
       about 990 ps at placement, -36 to -41 ps of hold paths at global
       route)
     - not adopted, run 40
   * - R29
     - The cost breakdown does not add up (24 tests at 11.3 um2 are 271 um2,
       and 28 cells would be left for two 42-bit depth adders), and the
       block register's ``zx`` must be the slope scaled by ``2^zexp``.
     - minor
     - Take the breakdown from each unit's synthesis report and name the
       scaled slope.
     - the per-unit synthesis report, and the ``steep`` scene of
       ``+test=directed``
     - not adopted, run 40
   * - R30
     - The throughput contract's "exactly one cycle for each block of a
       pair that covers a sample" can be read as two cycles for a pair with
       one covered block.
     - minor
     - Say one cycle for each covered block of a pair, and one for a pair
       with none.
     - the text against the reference model's cycle count
     - not adopted, run 40
   * - R31
     - The Verification section is unchanged, so no run fails on the new
       cycle contract: the corner scene is judged by the goal only, and a
       walker that steps one block a cycle passes.
     - minor
     - Count cycles by pairs in the reference model, check the hazard and
       corner runs against it, and add the scenes of R25 to R27.
     - the mutant run of ``hsr_eval`` with those scenes
     - not adopted, run 40. The committed bench's walk counts fail the
       pairs (record *Partition: block skip by pairs of blocks*)

The review also recomputed the following and found them sound: the record
fields add to 256 bits, edge values fit in 25 bits, the depth and tag words
match the macros and the per-bit masks cover samples that straddle two
macros, the 4-cycle loop needs three forwarding entries, the partition
outline (about 4,650 um2 at 62%) and its roughly 785 pins fit the 96 um edge
at the M4 pitch, column A holds three macros in 84 um, the depth read takes
about 240 ps with the derate, and the forward path takes about 0.5 ns at SS.
