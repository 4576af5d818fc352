Runs
====

Each row is one run of the flow. Slack is at SS with 5% OCV in func, hold
at the corner named. Area is the placed standard-cell area. The commit holds
the RTL and flow that the run used. Runs 1 to 14 were made from the working
tree before it was committed, so for them it is the first commit that holds
that state. A record of each run that decided something is beside this
table.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
     - Commit
     - Record
   * - 1
     - ``hsr_eval``
     - scan (stopped: 425 flops a chain with 16 chains)
     -
     -
     -
     -
     -
     -
     - 710b0e0
     - *Partition: first synthesis and placement*
   * - 2
     - ``hsr_eval``
     - placement, 20 chains
     - -15.3
     - -0.573
     - +40.3 (SS, ideal clock)
     - not run
     - not run
     - 6,535
     - 710b0e0
     - *Partition: first synthesis and placement*
   * - 3
     - ``hsr_top``
     - placement on the partition's placed views
     - -420.0
     - -32.3
     - -260.7 (SS, ideal clock)
     - not run
     - not run
     - 2,833
     - 5cee6be
     - *Top: first placement on the placed partition*
   * - 4
     - ``hsr_eval``
     - global route (detailed route unfinished)
     - -53.0
     - -8.99
     - +2.8 (FF)
     - 0
     - 1,278 at the session's end
     - not read
     - a147f71
     - *First back-end pass of both levels*
   * - 5
     - ``hsr_top``
     - detailed route on the partition's placed views
     - -62.3
     - -0.147
     - -4.1 (FF)
     - 0
     - 0
     - not read
     - a147f71
     - *First back-end pass of both levels*
   * - 6
     - ``hsr_eval``
     - detailed route from synthesis, chains stitched by leaf; ECO tried
     - -73.3
     - -7.69
     - +3.9 (FF)
     - 0
     - 0
     - 6,985
     - e2ba11b
     - *Second back-end pass of both levels*
   * - 7
     - ``hsr_top``
     - detailed route on the partition's placement views, macro lead at FF
     - -19.4
     - not read
     - -18.2 (FF)
     - 0
     - 0
     - not read
     - e2ba11b
     - *Second back-end pass of both levels*
   * - 8
     - ``hsr_eval``
     - full sign-off run, finished from run 6 without ECO
     - -73.3
     - -7.0
     - -39.5 (shift, SS)
     - 0
     - 0
     - 6,985
     - 3cb818d
     - *Second back-end pass of both levels*
   * - 9
     - ``hsr_top``
     - global route on the routed partition's views (run 8), detailed route
       not finished in the session
     - -64.6
     - -9.36
     - -35.3 (FF, before ECO)
     - 0
     - not run
     - not read
     - 6fa4e81
     - *Second back-end pass of both levels*
   * - 10
     - ``hsr_eval``
     - repair after the tree, on the RTL with the depth exponent; stopped
       at global route
     - -107.0
     - -17.0
     - +7.3 (FF, placement parasitics)
     - not run
     - not run
     - not read
     - f724a44
     - *Third back-end pass: depth exponent and sample test*
   * - 11
     - ``hsr_eval``
     - detailed route with the register copies, finished without ECO
     - -51.6
     - -3.73
     - -6.1 (FF)
     - 0
     - 0
     - 7,443
     - aedd934
     - *Third back-end pass: depth exponent and sample test*
   * - 12
     - ``hsr_top``
     - full sign-off run on run 11, finished without ECO
     - -72.6
     - -8.46
     - -13.7 (SS)
     - 0
     - 2,517 (M6.W.2, V7.M7.EN.1)
     - not read
     - aedd934
     - *Third back-end pass: depth exponent and sample test*
   * - 13
     - ``hsr_eval``
     - detailed route with repair margins, finished without ECO; sign-off's
       timing groups only
     - -12.5
     - -0.145
     - +1.1 (FF)
     - 0
     - 0 (router)
     - 7,926
     - 9dba049
     - *Fourth back-end pass: margins, tag load and via stacks*
   * - 14
     - ``hsr_top``
     - global route on run 11's views with the grouped tag load,
       resistance-aware; its detailed route was stopped
     - +15.1
     - 0
     - -49.7 (SS)
     - 0
     - not run
     - 104,165 (with the blocks)
     - 9dba049
     - *Fourth back-end pass: margins, tag load and via stacks*
   * - 15
     - ``hsr_eval``
     - block span from the sample rows, 23 chains, global route in a die
       of 19,916 um2 (not adopted)
     - -52.4
     - -31.3
     - -2.4 (SS)
     - 0
     - not run
     - 13,729
     - 79c50db (branch ``setup-span``)
     - *Partition: block span from the sample rows*
   * - 16
     - ``hsr_top``
     - global route on run 13's views with the clock tree held during
       repair; detailed route cut off at iteration 49 with 1 marker, lost
       with its machine
     - +32.6
     - 0
     - +13.7 (SS)
     - 0
     - not run
     - not read
     - 314e343
     - *Fifth back-end pass: bounded ECO, clock lead budgets and the top's hold*
   * - 17
     - ``hsr_eval``
     - detailed route, clean; the ECO's route did not converge, finished
       without it; sign-off run cut off, lost with its machine
     - -20.1
     - not read
     - -1.6 (corner not kept)
     - 0
     - 0 (router)
     - not read
     - 009fe1a
     - *Fifth back-end pass: bounded ECO, clock lead budgets and the top's hold*
   * - 18
     - ``hsr_eval``
     - from an empty build folder to a full sign-off run; routed ECO
       stopped, threshold-voltage swap on the routed database
     - +5.2 (-20.1 before the swap)
     - 0 (-0.251 before)
     - -0.4 (FF and SS)
     - 0
     - 0
     - 7,874
     - 11def42
     - *Fifth back-end pass: bounded ECO, clock lead budgets and the top's hold*
   * - 19
     - ``hsr_top``
     - on run 18's views from before the swap: global route, then
       detailed route at 12 markers after iteration 7 when this pass ended
     - +28.4 (global route)
     - 0
     - +15.0 (SS, global route)
     - 0
     - not run
     - not read
     - 11def42
     - *Fifth back-end pass: bounded ECO, clock lead budgets and the top's hold*
   * - 20
     - ``hsr_eval``
     - routed ECO round on run 18's route (slew and hold only, 65 new
       cells, 129 nets): stopped, the route held 271 markers and stopped
       twice on kept scan pins without access
     - -20.1 (before the round)
     - -0.251 (before the round)
     - +5.0 (FF, repair estimate before the route)
     - 0
     - 271 (router, iteration 1)
     - not read
     - 3770c1f
     - *Sixth back-end pass: a small routed ECO, and the top on the final views*
   * - 21
     - ``hsr_top``
     - on run 18's final views: global route, then detailed route at 1
       marker after iteration 47 when this pass ended (not written)
     - +28.0 (global route)
     - 0
     - +14.8 (SS, global route)
     - 0
     - 1 (router, iteration 47)
     - not read
     - af34d1f
     - *Sixth back-end pass: a small routed ECO, and the top on the final views*
   * - 22
     - ``hsr_eval``
     - threshold-voltage swap on run 18's route with SLVT slew drivers and
       RVT hold cells, finished, full sign-off run: FAIL on 2 slew pins only
     - +5.2 (sign-off)
     - 0
     - +6.0 (FF, sign-off)
     - 0
     - 0 (sign-off deck)
     - 7874
     - 985f6da
     - *Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*
   * - 23
     - ``hsr_eval``
     - slew repair at global route on run 18's placement: 8 slew pins after
       it against 6 before; stopped in the detailed route
     - -28.3 (global route)
     - -0.304 (global route)
     - -12.8 (global route)
     - 0
     - not run
     - not read
     - 985f6da
     - *Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*
   * - 24
     - ``hsr_eval``
     - routed ECO round for slew alone on run 18's route (4 buffers, 8
       nets): stopped on a kept pin without access, then 295 markers
     - -20.1 (before the round)
     - -0.251 (before the round)
     - -1.6 (FF, before the round)
     - 0
     - 295 (router, attempt 2)
     - not read
     - 1bbc8d7
     - *Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*
   * - 25
     - ``hsr_top``
     - on run 18's views: detailed route (20 iterations, 2 markers); ECO
       round stopped at 596 markers; finished without it on run 22's
       partition views, full sign-off run
     - +5.2 (flat, SS)
     - 0
     - -26.4 (FF)
     - 0
     - 2 (router), 2 (deck, 290 of 1,449 windows)
     - 104128 (global route)
     - 1bbc8d7
     - *Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*
   * - 26
     - ``hsr_top``
     - on run 22's final partition views, from synthesis to global route;
       not routed in this pass
     - +33.0 (global route)
     - 0
     - +14.9 (global route)
     - 0
     - not run
     - 104128 (global route)
     - 1bbc8d7
     - *Seventh back-end pass: RVT hold cells and SLVT slew drivers in the swap*
   * - 27
     - ``hsr_eval``
     - from an empty build folder: scan flops on slow nets sized up after
       the tree, routed, swap; 2 slew pins on port nets, not signed off
     - +6.3 (flow, after the swap)
     - 0
     - +2.9 (flow)
     - 0
     - 0 (router)
     - 7890 (repair)
     - 3a732bd without its global-route step
     - *Eighth back-end pass: stronger drivers for slow nets and repeaters on the clock branches*
   * - 28
     - ``hsr_top``
     - on run 27's views, with repeaters on the clock branches, from
       synthesis; route clean after 8 iterations, full sign-off run with
       run 29's partition
     - +3.3
     - 0
     - +5.5
     - 0
     - 0 (router and deck)
     - 104138
     - d6cb444
     - *Eighth back-end pass: stronger drivers for slow nets and repeaters on the clock branches*
   * - 29
     - ``hsr_eval``
     - run 27's repaired placement with drivers sized at global route,
       routed, swap, full sign-off run: SIGNOFF PASS
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 3a732bd
     - *Eighth back-end pass: stronger drivers for slow nets and repeaters on the clock branches*
   * - 30
     - ``hsr_top``
     - on run 29's views, with far registers given leaves of their own,
       from synthesis; detailed route at 10 markers after 9 iterations
       when the pass ended
     - +26.4 (global route)
     - 0
     - +15.3 (global route)
     - 0
     - not run
     - not read
     - f6e687f
     - *Eighth back-end pass: stronger drivers for slow nets and repeaters on the clock branches*
   * - 31
     - ``hsr_top``
     - on run 29's views, repeaters from the clock ports to the branch
       roots, from synthesis; routed clean, finished (no sign-off run)
     - +3.3
     - 0
     - -8.6 (finish)
     - 0
     - 0 (router)
     - 104133
     - 7da586e (its repeater stage; without the clock-gate move)
     - *Ninth back-end pass: flat hold at the partition inputs, and a clean build*
   * - 32
     - ``hsr_top``
     - run 31 with clock gates on a near leaf and repeaters on the tree
       trunks too; stopped at global route
     - -16.1 (global route)
     - -1.059
     - +15.1 (global route)
     - 0
     - not run
     - 104111
     - not committed (trunk repeaters taken out again in 7da586e)
     - *Ninth back-end pass: flat hold at the partition inputs, and a clean build*
   * - 33
     - ``hsr_top``
     - run 32 from the repair stage with repeaters on the port and lead
       nets only; routed clean, full sign-off run: every check passes but
       a stale pending row (since removed) and the open bubbles goal
     - +13.1
     - 0
     - +2.3
     - 0
     - 0 (router and deck)
     - 104089
     - 7da586e
     - *Ninth back-end pass: flat hold at the partition inputs, and a clean build*
   * - 34
     - ``hsr_eval``
     - clean-checkout ``make signoff``; same netlist and LEF as run 29;
       SIGNOFF PASS, and SIGNOFF PASS with ``--release``
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 638b3ad
     - *Ninth back-end pass: flat hold at the partition inputs, and a clean build*
   * - 35
     - ``hsr_top``
     - clean-checkout ``make signoff`` (run 30's flow); routed clean after
       14 iterations; SIGNOFF FAIL: slack, record; open: goals;
       with ``--release`` FAIL: slack, clocks, goals, record
     - -1.6
     - -0.002
     - -5.3
     - 0
     - 0 (router and deck)
     - 104144
     - 638b3ad
     - *Ninth back-end pass: flat hold at the partition inputs, and a clean build*
   * - 36
     - ``hsr_eval``
     - clean-checkout ``make signoff``, identical to run 29; SIGNOFF PASS,
       and PASS with ``--release``
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 93a1a9a
     - *Tenth back-end pass: partition views against flat timing, and the release build*
   * - 37
     - ``hsr_top``
     - clean-checkout ``make signoff`` (run 33's flow); routed clean after 8
       iterations; SIGNOFF FAIL: slack (hold); open: goals; with
       ``--release`` FAIL: slack, goals
     - +16.4
     - 0
     - -9.6 (FF)
     - 0
     - 0 (router and deck)
     - 104089
     - 93a1a9a
     - *Tenth back-end pass: partition views against flat timing, and the release build*
   * - 38
     - ``hsr_top``
     - finish on run 29's partition with derated views, routed clean after
       9 iterations (no sign-off run)
     - +21.4
     - 0
     - -9.7 (FF)
     - 0
     - 0 (router)
     - 104169
     - 9d7bc05
     - *Tenth back-end pass: partition views against flat timing, and the release build*
   * - 39
     - ``hsr_eval``
     - input budget 400 ps, global route; detailed route killed for memory
       (not kept)
     - -33.0
     - -1.988
     - +4.7
     - 0
     - not run
     - 7892
     - 9d7bc05 with the budget changed (not committed)
     - *Tenth back-end pass: partition views against flat timing, and the release build*
   * - 40
     - ``hsr_eval``
     - block skip by pairs of blocks, global route in a die of 12,084 um2
       (not adopted)
     - -95.9
     - -7.97
     - -10.0 (FF)
     - 0
     - not run
     - 8312
     - 519c9ae (branch ``block-skip``)
     - *Partition: block skip by pairs of blocks*
   * - 41
     - ``hsr_top``
     - run 38's tree with the macro hold allowance at global route, routed
       clean after 8 iterations and finished (no sign-off run)
     - +30.6
     - 0
     - +0.8 (FF)
     - 0
     - 0 (router)
     - 104191
     - 9d7bc05 with the global-route stage of d2297b6
     - *Eleventh back-end pass: hold at the macro inputs, and the release build*
   * - 42
     - ``hsr_eval``
     - clean-checkout ``make signoff``, identical to run 29; SIGNOFF PASS
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - d2297b6
     - *Eleventh back-end pass: hold at the macro inputs, and the release build*
   * - 43
     - ``hsr_top``
     - clean-checkout ``make signoff``; SIGNOFF FAIL (slack: hold at the
       partitions' scan inputs; record), open on the bubbles goal
     - +37.1
     - 0
     - -8.4 (FF)
     - 0
     - 0 (router and deck)
     - 104190
     - d2297b6
     - *Eleventh back-end pass: hold at the macro inputs, and the release build*
   * - 44
     - ``hsr_top``
     - run 43 through the routed-database repair round (96 hold buffers,
       routed clean) and finished; sign-off passes every check but the
       open bubbles goal over three runs (record)
     - +36.8
     - 0
     - +6.4 (FF)
     - 0
     - 0 (router and deck)
     - 104197
     - d2297b6, with the round that 5b45e65 makes the default
     - *Eleventh back-end pass: hold at the macro inputs, and the release build*
   * - 45
     - ``hsr_eval``
     - clean-checkout ``make signoff``, as run 42; SIGNOFF PASS
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 1d5b0da
     - *Twelfth back-end pass: the release build with the repair round, and slew after routing*
   * - 46
     - ``hsr_top``
     - clean-checkout ``make signoff`` with the repair round (6 hold
       buffers); SIGNOFF FAIL (electrical: one routed net over the slew
       limit), open on the bubbles goal; every own check passes
     - +16.9
     - 0
     - +8.4 (FF)
     - 0
     - 0 (router and deck)
     - 104190
     - 1d5b0da
     - *Twelfth back-end pass: the release build with the repair round, and slew after routing*
   * - 47
     - ``hsr_top``
     - run 46's route through the repair round with slew repair (1 slew
       and 7 hold buffers, routed clean) and finished, in a scratch clone;
       SIGNOFF OPEN on the bubbles goal alone (lock not applicable there)
     - +16.9
     - 0
     - +8.4 (FF)
     - 0
     - 0 (router and deck)
     - 104190
     - 3fea153
     - *Twelfth back-end pass: the release build with the repair round, and slew after routing*
   * - 48
     - ``hsr_eval``
     - clean-checkout ``make signoff``, as run 45; SIGNOFF PASS
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - ba2be92
     - *Thirteenth back-end pass: the release build with slew repair in the repair round*
   * - 49
     - ``hsr_top``
     - clean-checkout ``make signoff`` with the repair round repairing
       slew (1 slew and 32 hold buffers); SIGNOFF OPEN on the bubbles goal
       alone; every own check passes
     - +29.2
     - 0
     - +12.7 (FF)
     - 0
     - 0 (router and deck)
     - 104193
     - ba2be92
     - *Thirteenth back-end pass: the release build with slew repair in the repair round*
   * - 50
     - ``hsr_eval``
     - release 1.0: clean-checkout ``make signoff`` (its first sign-off
       run failed the record on the bubbles figure, renewed in 79e80b9);
       SIGNOFF PASS, also with ``--release``
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 2e4e83a built, 79e80b9 signed off
     - *Release 1.0: the release build*
   * - 51
     - ``hsr_top``
     - release 1.0: the same build with derated views and the round's
       hold margin (1 slew and 9 hold buffers); SIGNOFF OPEN on the
       bubbles goal alone, ``--release`` FAIL on it; every own check and
       the hand-off read-back pass
     - +24.1
     - 0
     - +7.3 (SS), +10.0 (FF)
     - 0
     - 0 (router and deck)
     - 104192
     - 2e4e83a built, 79e80b9 signed off
     - *Release 1.0: the release build*
   * - 52
     - ``hsr_eval``
     - skew-window build (not a release): clean-checkout ``make signoff``,
       the partition of release 1.0 again; SIGNOFF PASS, also with ``--release``
     - +10.7
     - 0
     - +6.1
     - 0
     - 0 (router and deck)
     - 7842.7
     - 20ce768
     - *Skew window between clk and aclk*
   * - 53
     - ``hsr_top``
     - skew-window build (not a release): the skew window between ``clk``
       and ``aclk`` in the constraints; the first repair round failed on a route marker that
       a full route kept, the second (344a217) left 4 router markers to
       sign-off; SIGNOFF FAIL on routing and DRC (one M6 spacing miss) with
       the bubbles goal open
     - +21.3
     - 0
     - +21.4 (SS), +13.4 (FF)
     - 0
     - 1 (router and deck, M6 at 102.54, 525.93)
     - 104251
     - 20ce768 built, 344a217 round and sign-off
     - *Skew window between clk and aclk*
   * - 54
     - ``hsr_top``
     - release 1.0 (6191546) rebuilt on this machine beside run 53, for
       the crossing figures before the window; finished, not signed off
       (flow: setup +17.7 ps, hold +9.2 ps)
     - +17.7 (flow)
     - 0
     - +9.2 (flow)
     - 0
     - 0 (router)
     -
     - 6191546
     - *Skew window between clk and aclk*
   * - 55
     - ``hsr_top``
     - release 1.1: run 53's databases through the repair round, then the
       clear stage, which routed ``net2390`` off the via stack's M6 pad
       with no marker left, and the finish; SIGNOFF OPEN on the bubbles
       goal alone, ``--release`` FAIL on it alone; every own check and the
       hand-off read-back pass. The partition of run 52 passed
       ``--release`` again at 228e640
     - +21.3
     - 0
     - +21.5 (SS), +13.0 (FF)
     - 0
     - 0 (router and deck)
     - 104251
     - 228e640
     - *Release 1.1: the skew window*
