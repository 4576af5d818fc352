Partition: block skip by pairs of blocks
========================================

The corner scene leaves 2 idle issue cycles a record on the frozen RTL.
Setup tests each edge on its own at one corner of a block's sample hull, so
a block in which each edge reaches some sample, but no sample lies inside all
three, is walked, takes an issue cycle and is dropped at the edge stage. The
previous attempt took the span from the sample rows in setup and did not fit
the partition (record *Partition: block span from the sample rows*).

This run leaves setup as it is and tests such blocks exactly in the edge
stage, two at a time. The walker steps through each row's span a pair of
blocks a cycle, the block register holds the origin values of the pair's
four pixels, and the edge stage runs 48 sign tests instead of 24. The issue
register takes the first covered block of the pair and holds the pair for one
more cycle when both are covered, so the rate stays at one covered block a
cycle and an empty block beside a covered one takes no issue cycle
(specification, section Pipeline). The ports, the depth loop, the forwarding
window and the credit loop are unchanged. The change was built on the branch
``block-skip`` (specification at a20d8a0, RTL at 519c9ae) and is not part of
``main``. It is run 40 in the run table.

The frozen RTL went through the same flow on the same machine beside it, and
gave run 34's figures to the tenth of a picosecond at repair and at global
route, so the two columns below compare like with like. Both ran with
``thread_count`` set to 4 in ``flow/eval/settings.tcl``, which was not
committed. The frozen column's function figures come from the same checks
on a copy of ``main`` outside the repository.

Function
--------

``signoff run signoff/hsr_eval.toml --only lock,design,bench`` and the same
for ``hsr_top`` passed every run but ``+test=hazard``, which failed its
walk-rate check::

    fail run/test=hazard: BENCH FAIL [hazard cycle 8025] walk: partition 1 took 444 cycles for 444 walked blocks, expected 447

The check expects one cycle for each block that passes the sample test,
which the interface page stated until a20d8a0 (section Throughput). The walk,
span and forward scenes carry that count for each tile as the model
generated it, so the committed bench fails on any walker that skips blocks.
The walker took exactly the cycles of the new rule. Tile 0 of the walk scene
took 458 cycles for 439 pair cycles and tile 1 took 444 for 425, a latency of
19 cycles in both. In a copy of the tree outside the repository, with only
those 24 words recomputed by the pair rule, every run of both benches
passed, and so did coverage and mutants at the partition. The testbench and
the scenes are unchanged on the branch. They need the walk counts of the
pair rule, which means a count by pairs in the model for
``generate_cases.py``, and that is the one new check this change asks for.

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen RTL
     - Block skip
   * - ``same_block_bubbles``, hazard scene
     - 0
     - 0
   * - ``same_block_bubbles``, ``+test=corner``
     - 2
     - 1
   * - ``samples_per_cycle``, ``+test=sustained``
     - 64.0
     - 64.0
   * - bench runs passed, ``hsr_eval`` and ``hsr_top``
     - 15 of 15, 16 of 16
     - 14 of 15, 15 of 16 (walk rate in ``+test=hazard``)
   * - the same with the walk counts of the pair rule
     -
     - 15 of 15, 16 of 16, ``same_block_bubbles`` 1
   * - lines and branches covered, ``hsr_eval``
     - 100%, 100%
     - 100%, 100% (copy)
   * - mutants caught, ``hsr_eval`` (all, control)
     - 93%, 95%
     - 93%, 95% (copy)

On the committed bench the hazard run stops at the walk-rate failure and
prints no figure. The hazard scene's own line reads
``hazard: 0 idle issue cycles per record at worst``, and the corner run
reads::

    hsr_tb [corner cycle 720] corner: 1 idle issue cycles per record at worst
    FIGURE same_block_bubbles 1

The first corner tile holds triangles whose span holds both neighbours. Each
walks two pairs, one of them empty, and keeps one idle issue cycle a record.
The second tile, with one neighbour in the span, keeps none. The three
surviving mutants in the copy are of kinds that the specification lists: two
busy terms of the root gate and a reset bit of ``dwr_mask``.

Size
----

The extra sign tests are the cost, as the specification derives::

    synth: total          51728
    synth: flops           7307
    Chip area for module '\hsr_eval': 6605.614800
    floorplan: 51728 cells, 7307 flops, 7138.3 um2 with scan flops
    floorplan: core 75.924 x 151.740 um, 562 rows, die 78.516 x 153.900 um

.. list-table::
   :header-rows: 1

   * - Item
     - Frozen RTL (run 34)
     - Block skip
   * - partition, synthesized
     - 47,918 cells, 7,157 flops, 6,190 um2
     - 51,728 cells, 7,307 flops, 6,606 um2
   * - with scan flops
     - 6,711 um2
     - 7,138 um2
   * - die at 62% starting utilization
     - 76.194 x 149.580 um, 11,397 um2
     - 78.516 x 153.900 um, 12,084 um2
   * - placed cells, utilization
     - 6,908 um2, 64%
     - 7,369 um2, 64%
   * - after repair
     - 59,536 cells, 7,890 um2, 73%, SLVT 7.3%
     - 63,024 cells, 8,312 um2, 72%, SLVT 10.2%

The floorplan script sized a die 6% larger than the outline frozen at RTL
freeze, against a goal of 11,400 um2. That outline holds at most 6,717 um2 of
cells with scan flops before the script adds a site column, and the frozen
partition takes 6,711 um2. The 24 sign tests of the second block alone take
about 275 um2, so no attempt that adds a coverage tester fits the frozen
outline without a saving of at least that size elsewhere in the partition.
The flops still fit 22 scan chains.

Timing
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Frozen RTL (run 34)
     - Block skip
   * - placement (ideal clock), setup
     - -11.4 ps, TNS -182 ps
     - -79.8 ps, TNS -8,124 ps
   * - after repair, setup and hold
     - +3.0 ps, +13.7 ps
     - -62.2 ps (TNS -2,081 ps), +3.5 ps
   * - global route, setup and hold
     - -30.7 ps (TNS -830 ps), +0.4 ps
     - -95.9 ps (TNS -7,975 ps), -10.0 ps
   * - global route overflow, M2 to M5 usage
     - 0, 48.4%
     - 0, 49.3%

Repair needed its second setup call and took 16.5 minutes against 11.5, and
ended short::

    [WARNING RSZ-0062] Unable to repair all setup violations.
    worst slack max -62.2
    tns max -2080.5
    worst slack min 3.5
    Design area 8312 um^2 72% utilization.

Global routing read::

    worst slack max -95.9
    tns max -7974.7
    worst slack min -10.0

The failing endpoints at global route fall into these groups (worst slack,
endpoints):

.. list-table::
   :header-rows: 1

   * - Path
     - Frozen RTL
     - Block skip
   * - walker position copy to the edge origins (``u_walk.edge_row`` to
       ``block_edge``)
     - -28.4 ps, 11
     - -95.9 ps, 71
   * - setup's column search into the walker's position copies
     - -14.9 ps, 12
     - -69.6 ps, 18
   * - walker position copy to the depth origins (``block_depth``)
     - -24.8 ps, 15
     - -6.1 ps, 3
   * - forward select to ``dwr_data``
     - met
     - -51.0 ps, 69
   * - hold of a pair to the second block's depth (``issue_depth``)
     -
     - -41.0 ps, 28
   * - hold of a pair through the ready terms to setup's first gate
     -
     - -36.2 ps, 1
   * - setup's column search, first to second stage
     - -30.7 ps, 13
     - -31.0 ps, 31

The worst path runs from the edge copy of the block position through seven
buffers and an inverter of its fanout tree (about 245 ps after repair) into
the origin sums of the pair's fourth pixel, ``block_edge[299]``. The copy now
selects the row start for four origin sums an edge instead of two, and
synthesis shares the row and column terms between them. A fourth position
copy for the second block's origins, which would halve that fanout, was tried
in synthesis only. Its separate sums took 6,965 um2, another 360 um2, and it
was not run further. The hold of a pair reaches the queue and setup's gates
later than the specification estimated (about 990 ps at placement, against
750 ps), and at global route those paths read -36 to -41 ps. The column
search into the position copies, the forward select and the search inside
setup are logic that the change leaves alone, and they lose up to 55 ps in
this placement of the larger die. The hold miss at global route is a scan-shift
path between two queue slots at FF, which the flow leaves to its repair after
detailed routing.

Decision
--------

The pairs meet the bubbles goal (1 in the corner scene, 0 in the hazard
scene) at 64 samples a cycle, but the change is not adopted, for three
reasons. The floorplan script sizes a die of 12,084 um2 against the frozen
outline of 11,397 um2 and the goal of 11,400 um2. The committed bench fails
the hazard run until its walk counts follow the new throughput rule. Global
route reads -95.9 ps, three times the -30.7 ps that the repair after detailed
routing closed on run 34. The frozen RTL stays.

This is the third attempt at the goal to miss. The figure on the frozen
design stays 2, and the cause is now measured: a second coverage tester
costs at least 275 um2 of cells, and the outline frozen at 62% has 6 um2 to
spare. A pair design that fits would have to give back about 420 um2
elsewhere. Testing coverage in the walk stage would free the block
register's 390 edge bits (about 140 um2 with scan flops), but it puts a sign
test behind the origin sums on the walker's path, which is already the
worst here.

The changed plan was also read by a reviewer who had only the requirements,
the plan and the change (*Design review*, R24 to R31). Besides the outline
(R24) and corner cases that the plan leaves open (R26 to R31), it found that
the goal is not met in general by either design (R25): a triangle whose
covered block passes the per-edge test in the other pixel rows of its
partition walks one pair a row, 3 idle issue cycles a record, and a model of
the sample test written for the review put more than one idle cycle on 20%
of random well-shaped triangles on the frozen design and 12% with the pairs.
No scene of the bench holds such a triangle, so the goal's figure of 2 holds
for the bench only.

Not run: detailed route and the steps after it, sign-off of the placed
partition, gate-level simulation, coverage and mutants at the top, power and
the top with this partition.
