Thirteenth back-end pass: the release build with slew repair in the repair round
================================================================================

This pass ran ``make signoff`` from a clean checkout of commit ba2be92, the
first whose top flow repairs slew and capacitance in the repair round on
the routed database (commit 3fea153, tried in a scratch clone as run 47 in
*Twelfth back-end pass: the release build with the repair round, and slew
after routing*). It is runs 48 and 49. ``signoff`` was version 1.6d.

The build
---------

``make signoff EVAL_RUN_NUMBER=48 TOP_RUN_NUMBER=49`` ran on a clean clone
of commit ba2be92, with an empty build folder and an empty home, from
16:57 to 21:23, and ended with exit 0 and the line ``signoff: both levels
signed off or open, and every own check passed``. Nothing else ran beside
it but a layout picture of the finished top; nothing was killed.

Partition (run 48). The same netlist as runs 29, 36, 42 and 45: routed
setup -9.3 ps before the threshold-voltage swap and +10.7 ps after it.
SIGNOFF PASS, 28 passed; setup +10.7 ps at SS, hold +6.1 ps at FF,
11.37 mW.

Top (run 49), by stage:

* Global route (11 minutes): setup +21.9 ps and hold +4.8 ps after its
  repair (run 46: +22.1 and +3.8 ps on the same flow up to here).
* Detailed route (57 minutes): markers 9424 2378 1601 53 27 10 9 9 0, no
  marker left, antenna check passed.
* Repair round (37 minutes): the extracted route read setup +29.8 ps, hold
  -1.7 ps (27 endpoints, ``u_eval_2/scan_in[1]`` the worst) and 89 slew
  or capacitance violations. ``repair_design`` inserted one buffer on the
  one slew net, ``repair_timing`` 32 hold buffers; 66 nets were routed
  again (33 of them had wires) with no marker in the first attempt.
* Finish: setup +29.3 ps, hold +13.0 ps in the flow's own report.

The top's sign-off run, in the same command (71 minutes, most of it DRC):

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   OPEN  goals        2 of 3 items passed
   PASS  record       23 of 23 items passed
   SIGNOFF OPEN hsr_top (not signed off): 29 passed; open: goals;
     not applicable: frozen, antenna, rebuilt, faults

* Slack: setup +29.2 ps at SS, from ``tag_ready`` into
  ``tag_data[6]_reg``; hold +12.7 ps at FF, from ``scan_in[134]`` into
  ``u_eval_6/scan_in[2]``.
* Electrical: no pin over a limit; the worst slew is 0.278 ns at SS
  against 0.32.
* IR drop: 1.80% on VDD, 1.73% on VSS (at most 2).
* Lock, LVS, levels, clocks, gatesim, mutants, coverage and power passed;
  the record passed, with setup 12.3 ps and hold 4.3 ps from the recorded
  figures of run 47 (20 ps allowed).
* The one item open is the same-block bubbles goal, 2 against at most 1,
  the row in ``signoff/pending`` after three attempts.

The own checks in the same command all passed: reset (x-propagation),
gating, SLVT share, scan at both levels (183 chains, the longest 326
flops), both floorplans, power (idle 3.5%, partial load 24.7% of
141.44 mW of standard cells, estimates, as runs 45 and 46) and flat timing
(setup +10.7 ps, hold +6.1 ps in func and shift, the port registers
33.0 ps from the mean, limit 50). Each of them but the two floorplan
checks was also run on its bad input in the same command and failed it;
the floorplan checks' bad inputs run in the CI test, not in
``make signoff``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Item
     - Run 46 (commit 1d5b0da, clean)
     - Run 49 (commit ba2be92, clean)
   * - Repair round
     - 6 hold buffers, 12 nets, 31 min
     - 1 slew and 32 hold buffers, 66 nets, 37 min
   * - Top slew, worst at SS
     - 0.468 ns, 96 pins over 0.32
     - 0.278 ns, none over
   * - Top setup / hold
     - +16.9 / +8.4 ps
     - +29.2 / +12.7 ps
   * - IR drop VDD / VSS
     - 1.82% / 1.73%
     - 1.80% / 1.73%
   * - Top verdict
     - SIGNOFF FAIL (electrical), open on the bubbles
     - SIGNOFF OPEN on the bubbles alone

The recorded figures
--------------------

The top's setup after the repair round has come out at +37.1, +36.8,
+16.9 and now +29.2 ps (runs 43, 44, 46, 49) on flows that differ only in
the repair round; global route reads nearly the same each time (+22.1 and
+21.9 ps in runs 46 and 49), and the spread comes from the detailed route
of the input-port paths. ``runs/signoff.csv`` was renewed from run 49 with
``--only slack --record`` (setup 0.029194, hold 0.012718 ns); every one of
those four runs lies within 20 ps of it.

Open after this pass
--------------------

* The same-block bubbles goal (2 against at most 1), after three attempts,
  stays in ``signoff/pending``, so the top is SIGNOFF OPEN and the design
  is not signed off.
* The spread of the top's setup between routes (about 20 ps) is not fixed
  at its cause: a later route may move it by as much again.
* The repair round takes over 30 minutes even for a few dozen nets, most
  of it the router's set-up on the whole top.
