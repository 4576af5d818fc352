Twelfth back-end pass: the release build with the repair round, and slew after routing
======================================================================================

This pass ran ``make signoff`` from a clean checkout of commit 1d5b0da, the
first whose top flow includes the repair round on the routed database
(runs 45 and 46), found that the round left one routed slew miss alone, made
the round repair slew and capacitance as well (commit 3fea153), and tried
that on run 46's routed database (run 47). ``signoff`` was version 1.6d
throughout.

Release build: runs 45 and 46
-----------------------------

``make signoff EVAL_RUN_NUMBER=45 TOP_RUN_NUMBER=46`` ran on a clean clone
of commit 1d5b0da, with an empty build folder and an empty home, from 11:06
to 15:05 (exit 2). Nothing else ran beside it until the top's sign-off run
had started; nothing was killed.

Partition (run 45). SIGNOFF PASS, 28 passed; setup +10.7 ps at SS, hold
+6.1 ps at FF, 11.37 mW, as runs 29, 36 and 42.

Top (run 46), by stage:

* Global route: 314 hold buffers (309 endpoints under the margins, the
  macro clock pins at 53 ps of hold uncertainty), 11 buffers on 8 slew
  violations; it then read setup +22.1 ps and hold +3.8 ps.
* Detailed route: clean after 8 iterations (markers 9354 2238 1483 79 19
  16 16 0), 50 minutes.
* Repair round: the extracted route read setup +11.2 ps and hold -1.6 ps
  (five endpoints, ``u_eval_1/clr_addr[1]`` the worst); 6 hold buffers, 12
  nets routed again, no marker; 31 minutes, nearly all of it the router's
  set-up on the full top.
* Finish: setup +17.0 ps, hold +8.4 ps in the flow's own report.

Its sign-off run (every check, in the make) gave SIGNOFF FAIL, 28 passed;
failed: electrical; open: goals (the same-block bubbles). Slack passed
(setup +16.9 ps at SS from the input ``rec_valid`` into
``u_feeder.ready_q_reg``, hold +8.4 ps at FF), and so did record, DRC
(67 minutes), LVS, levels, clocks, gatesim, IR drop (1.82% on VDD, 1.73%
on VSS) and power (143 mW). The hold miss of run 43 at the partitions'
scan inputs is gone: the repair round took it.

Electrical failed on slew: 96 pins at SS and TT and 97 at FF over the
0.32 ns limit, up to 0.468 ns at SS and 0.523 ns at FF. They are the loads
of one net, ``net975``: a BUFx24 (``wire975``) that the repair at global
route had placed drives 120 NOR2 inputs, and the extracted route gives the
net 22.6 fF. The repair at global route holds slew to a 25% margin on its
estimated wires; this net passed there and missed once routed. The repair
round timed the route but repaired only setup and hold, so it left the
net as it was.

The own checks in the same command all pass, and every one fails its bad
input: reset, gating, SLVT share, scan at both levels, power (idle 3.5%,
partial load 24.7% of 141.44 mW of standard cells, estimates), both
floorplans and flat timing (setup +10.7 ps, hold +6.1 ps in both modes,
the port registers 33.0 ps from the mean, limit 50). The floorplan
checks' bad inputs are run by the CI test, not by ``make signoff``; the
others ran in the same command.

Slew in the repair round (run 47)
---------------------------------

Commit 3fea153 counts the routed slew and capacitance violations where the
round reads the extracted route, and runs the round when there are any,
with ``repair_design`` first (a 10% slew margin, since the new nets are
estimated, not extracted), as the partition's round already did.

Run 47 is run 46's build copied to a scratch clone of commit 3fea153 and
taken through ``make top-finish`` there; only the repair round and the
stages after it ran again. The round read the same route (setup +11.2 ps,
hold -1.6 ps, 97 slew or capacitance violations), inserted one buffer on
the one slew net and 7 hold buffers, routed 15 nets with no marker, and
took 30 minutes. The finished top read setup +17.0 ps and hold +8.4 ps.

Sign-off of run 47, in the scratch clone with run 45's partition sign-off
folder copied in:

* ``--only electrical,slack``: PASS, 13 of 13 and 36 of 36 items; setup
  +16.9 ps, hold +8.4 ps.
* The full run, every check: SIGNOFF OPEN, 28 passed; open: goals (the
  same-block bubbles); not applicable: lock, since the scratch clone lies
  where no lock is, besides the four that are not applicable to the top.
  Electrical, slack, record, DRC (65 minutes), LVS, levels, clocks,
  gatesim, IR drop and power all passed.

So run 47 passes every check of one sign-off run but the open goal. It is
not a clean build: its route is run 46's, and only the stages from the
repair round on ran on commit 3fea153.

The recorded figures
--------------------

Sign-off's record check holds the slack figures within 2% of the period
(20 ps) of ``runs/signoff.csv``. The top's finished setup has come out at
+30.6, +37.1, +36.8 and now +16.9 ps (runs 41, 43, 44, 46) on the same
flow, since the route moves the slack of the input-port paths: run 46's
worst path, from ``rec_valid``, goes through two long-wire buffers. Run 46
passed the record by 0.2 ps (16.9 against the 36.75 recorded from run
44). ``runs/signoff.csv`` was renewed from run
47 with ``--only slack --record`` (setup 0.016908, hold 0.008447 ns), the
figures of the flow as it now stands; runs 43 and 44 would lie just
outside 20 ps of it.

Open after this pass
--------------------

* No clean ``make signoff`` has run on commit 3fea153, whose repair round
  repairs slew too. Run 47 is that round applied to the clean build's
  routed top in a scratch clone.
* The same-block bubbles goal, after three attempts (``signoff/pending``).
* The top's finished setup moves by up to 20 ps from one route to the
  next, so the record check of a later clean build may fail on it without
  any change to the design.
* The repair round takes about 30 minutes even for a handful of nets, most
  of it the router's set-up on the whole top.
