========================================================================
Runs r58 to r65: strap pitch, synthesis target and repair on global routes
========================================================================

Run r55 (``r55_clean_checkout_signoff.rst``) left sign-off with misses in
two groups: the detailed route's violations, with the DRC, LVS and antenna
misses that follow from them, and the timing and electrical misses (setup
-2.09 ns, hold -0.21 ns, 1,453 slew misses at the slow corner), which no
repair after the clock tree and hold stages saw. These runs test one cause
of each group against run r55's databases and then carry both fixes
through the flow in run r61.

Runs r58 and r60: met4 strap pitch
==================================

Every met4 strap of the grid takes a via stack down to each rail that it
crosses, and each stack takes met2 and met3 tracks. Runs r58 and r60 build
the flow of run r55 (commit ef43bd7) with the straps at 108.56 um and
217.12 um in place of 54.28 um, from the grid stage on; the placement, the
tree and the hold repair came out the same as run r55's (WNS -1.44 ns
placed, -1.66 ns after the tree).

.. list-table::
   :header-rows: 1

   * - figure at the global route
     - r55 (54.28 um)
     - r58 (108.56 um)
     - r60 (217.12 um)
   * - met2 / met3 / met4 tracks available
     - 652,337 / 528,398 / 354,293
     - 681,867 / 536,593 / 369,998
     - 697,159 / 540,736 / 378,017
   * - overflow, met1 / met2 / met3 / met4
     - 6,579 / 2,721 / 7,410 / 619
     - 5,218 / 1,931 / 5,718 / 531
     - 4,647 / 1,834 / 4,700 / 436
   * - overflow in all
     - 17,329
     - 13,398
     - 11,617
   * - tracks used
     - 63.8%
     - 62.3%
     - 61.6%
   * - wire length
     - 10,895,589 um
     - 10,918,346 um
     - 10,928,240 um
   * - WNS, TNS at the slow corner
     - -2.46 ns, -1,127 ns
     - -2.54 ns, -1,155 ns
     - -2.89 ns, -1,204 ns

At 217.12 um the overflow falls by a third. It stays in the same places,
at lower density: the band beside the lane array, the lower west pocket,
the south bank's top east corner and beside the east bank
(``r61_congestion.png``, run r61's global route with the same straps,
drawn by ``flow/congestion_map.py`` in 20 um bins, north up; against
``r55_congestion.png``). The grid
check of the grid stage finds every shape on both nets connected, so every
rail segment between the macros still meets a strap; a rail then carries
its current at most 109 um, against a static drop of 0.057% of the rail at
54.28 um (run r55). The flow takes 217.12 um (commit 72a3da6).

Run r59: synthesis at 90% of the period
=======================================

The specification allows each stage a margin of at most 10% of the period;
synthesis maps at 60% (a margin of 40%). Run r59 is run r55's flow with the
mapper's delay target at 11.25 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - r55 (7.5 ns target)
     - r59 (11.25 ns target)
   * - cells and area after synthesis
     - 107,796, 812,016 um2
     - 108,030, 808,494 um2
   * - placed WNS, TNS
     - -1.44 ns, -173 ns (-0.84 ns at registers)
     - -1.74 ns, -340 ns
   * - worst register path placed
     - ``feed_used[1]`` to ``win[13][12]``, -0.84 ns
     - ``feed_used[1]`` to ``win[10][15]``, -1.74 ns; then the CG
       solver's ``tail_valid`` to ``sig_re[23]``, -1.58 ns
   * - tree WNS, TNS
     - -1.66 ns, -163 ns
     - -2.33 ns, -353 ns
   * - global route overflow, WNS
     - 17,329 tracks, -2.46 ns
     - 24,133 tracks, -5.50 ns

The wider target saves 0.4% of the area and costs 0.3 ns placed, 0.7 ns
after the tree and 3 ns at the global route, where repair has grown the
cells. The lane array's staging-slot logic (``feed_used`` through
``write_slot`` into the window registers) and the CG solver's tail need
pipelining before the synthesis margin can come down; the flow keeps 60%,
and the stage-margin miss stays listed.

Repair on run r55's global routes
=================================

On run r55's global routes, timed with global-route parasitics one mode and
corner at a time, hold read -0.35, -0.28 and -0.21 ns at the slow, typical
and fast corners, where the hold stage had left +0.15, +0.09 and +0.05 ns
on placement parasitics; the worst endpoints (the scan inputs of lane 0's
dump registers and the despreader's chip history) are those of run r55's
sign-off. The slow corner showed 1,625 slew and 297 capacitance misses
(sign-off: 1,453 and 286).

A scratch script ran repair sessions on that database, each reading the
previous one's result, with an incremental global route of the changed
nets in each:

.. list-table::
   :header-rows: 1

   * - session
     - before
     - after
     - cells added
     - time
   * - func, fast: hold
     - hold -0.205 ns (199 endpoints)
     - +0.050 ns
     - 305
     - 85 s
   * - func, typical: hold
     - +0.060 ns
     - unchanged
     - 0
     - 74 s
   * - func, slow: electrical, setup, hold
     - setup -2.458 ns, 1,588 endpoints, TNS -1,128 ns; 1,625 slew and
       297 capacitance misses; hold +0.091 ns
     - setup -2.127 ns, 396 endpoints, TNS -406 ns; 258 and 2; hold
       +0.082 ns
     - 683
     - 555 s
   * - shift, fast / typical / slow: hold
     - -0.109 ns (3 endpoints) / +0.052 / +0.082 ns
     - +0.050 / +0.052 / +0.082 ns
     - 16 / 0 / 0
     - about 1 minute each
   * - antenna diodes, 30% ratio margin, five rounds
     - 2,195 nets over the rule on the global routes
     - 4 before the last 16 diodes
     - 5,531 diodes, jumpers on 910 nets
     - 207 s

Each incremental route took one or two seconds. The first session of the
slow corner stopped in legalization: the electrical repair put two wire
buffers on routes over a macro, beyond the legalizer's default reach of
500 sites and 100 rows, so the reach is widened to 1,500 sites and 500
rows. The first antenna session stopped with GRT-0232 (routing congestion
too high) in its second round; with ``-allow_congestion`` it ran to the end.
The sessions became the flow's ``grt_repair`` stage (commit 523ae92),
between the global and the detailed route, with hold at each corner in
both modes, the fast corner first.

Run r62: 45% with the new straps
================================

With the overflow a third lower at the new pitch, run r62 tried the
specification's 45% once more (commit 5631010 with
``target_utilization`` 0.45). At the core width that the north row sets,
45% gives a die of 2,760.00 x 1,890.40 um (5,217,504 um2, aspect 1.460), a
starting utilization of 44.4%, still above the 4,900,000 um2 goal. Placed
WNS -1.71 ns (TNS -174 ns), tree -1.91 ns; the global route overflowed by
23,758 tracks (met1 10,157, met2 3,853, met3 9,054, met4 694), against
11,663 for run r61 at 42%, with WNS -6.17 ns. The flow stays at 42%.

Run r63: the antenna round ahead of hold
========================================

On run r61's global routes the stage of run r61 ended with hold at
-0.079 ns at the fast corner (90 endpoints) and -0.046 ns at the typical
one, since its antenna round, run after the hold sessions, added 5,555
diodes and jumpers on 762 nets. Run r63 ran the stage of commit 2cac8d6 on
the same database, with the antenna round after the slow corner's setup
session and a last antenna round after hold: the first round left no net
over the rule (5,523 diodes), the last found 5 on the hold buffers' nets
and mended them with jumpers, and every mode and corner ended at +0.050 ns
of hold or more; setup -1.928 ns (485 endpoints, TNS -402 ns), 164 slew and
5 capacitance misses at the slow corner. The stage took 21 minutes 46
seconds.

The npc.2 markers
=================

All ten npc.2 markers of run r55's sign-off lie at the left edge of an
``and2_0``, against a ``decap_12`` that abuts it: the padding keeps that
site free through every legalization, but the filler placement covers it
with a decap wherever it joins a wider gap. In run r55's final database 504
``and2_0`` cells had a decap_12 on their left in 10 places, and decap_3,
decap_4, decap_6 and decap_8 in 103 more, without a marker. Commit 0a8087f
replaces each decap at an ``and2_0``'s left edge by a ``fill_1`` there and
decaps and fills over the rest of its width. On run r63's repaired
database the fill session replaced 114 decaps, and every ``and2_0``'s left
neighbour is then a ``fill_1`` (447) or a ``fill_2`` (55). The kit's DRC
deck has not been run on that change.

The clock-arrival check on the routed database
==============================================

``flow/check_clock.tcl`` had read run r55's routed database at a core_clk
mean of 3.0 ns where sign-off reads 6.19 ns. The extraction it ran was not
reaching the timer: with the extraction annotated directly, the clock nets
kept their pin loads alone (0.02 pF on ``clkbuf_0_core_clk_regs`` against
0.35 pF in sign-off's SPEF), and a lane array register's clock arrived at
3.69 ns against 6.52 ns in sign-off's SPEF. Written to a SPEF and read back,
as ``flow/check_margins.tcl`` does, the same extraction gives 6.33 ns. With
that fix (commit 475eb44) the check reads run r55's routed tree at a mean
of 6.29 ns, and the core_clk registers spread over 918 ps against the
375 ps limit, where the tree stage's database spread 374 ps: the routed
tree fails. The check and the pass-through-bus check now run on the routed
database in ``make signoff`` as well (``check-clock-routed``,
``check-pt-bus-routed``); on run r55's routed database the bus check
passes, with a setup slack of -0.16 ns at bit 52 between ``pt_in`` and the
first stage, which it reports and does not judge.

Run r61
=======

Run r61 is ``make signoff`` at commit db08b9b (commit 72a3da6 with the
repair stage's fix of commit 5631010): the port buffers on the scan inputs,
the ``grt_repair`` stage with its antenna round after hold, and the straps
at 217.12 um. It ran in a worktree whose build folder held run r60's
databases: the stages up to the placement found their inputs unchanged by
their hashes, and every stage from the scan stitching on ran.

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - stitching
     - 6 s
     - 16 chains, 16 scan_in port buffers
   * - clock tree, hold
     - about 7 and 2 minutes
     - WNS -1.66 ns, TNS -163 ns; 1,409 and 7 hold buffers, as run r55
   * - global route
     - 326 s
     - 11,663 tracks of overflow (met1 4,911, met2 1,878, met3 4,588,
       met4 286), WNS -2.59 ns, TNS -1,293 ns
   * - repair on the global routes
     - 995 s
     - slow corner: setup -2.585 to -1.945 ns (1,655 to 396 endpoints,
       TNS -1,293 to -386 ns), slew and capacitance misses 1,868 and 351
       to 261 and 2 (728 cells added, 1,762 resized); hold at the fast
       corner -0.208 ns (220 endpoints) to +0.050 ns (324 buffers); then
       5,555 antenna diodes and jumpers on 762 nets
   * - detailed route, rounds 0 to 3 on 8 threads
     - 20, 22, 23 and 38 minutes
     - 178,996, 134,368, 125,929 and 75,866 violations; stopped

After the antenna round the six closing checks of the stage read hold at
-0.079 ns at the fast corner (90 endpoints) and -0.046 ns at the typical
one, which run r63 then mended by the order of the rounds. The detailed
route stood far above run r55 in every round (148,278, 82,548, 75,007 and
41,422), and round 3 took 38 minutes, so the run was stopped after round 3;
no routed database and no sign-off exist for it.

Runs r64 and r65: which change slowed the route
================================================

Two detailed routes on 7 threads side by side, each from a database that
differs from run r61's in one respect, read where the extra violations came
from:

.. list-table::
   :header-rows: 1

   * - round
     - r55: 54.28 um straps, no repair on the global routes (8 threads)
     - r64: run r60's global routes, 217.12 um straps, no repair
     - r65: run r61's global routes, repaired without the antenna round
     - r61: repaired with the antenna round (8 threads)
   * - 0
     - 148,278
     - 115,672
     - 123,801
     - 178,996
   * - 1
     - 82,548
     - 68,141
     - 79,734
     - 134,368
   * - 2
     - 75,007
     - 62,935
     - 72,788
     - 125,929
   * - 3
     - 41,422
     - 31,162
     - 38,174
     - 75,866
   * - 4
     - 27,056
     - 19,168
     - 23,619
     - not run

The straps at 217.12 um take a sixth to a fifth off the first three
rounds, a quarter off round 3 and 29% off round 4 (run r64 ended after
round 4, as its script asked); the
timing and hold repairs (about 1,050 cells added and 1,762 resized) cost
about 10,000 violations a round against the straps alone; the antenna
round's diodes and jumpers cost about 55,000 in each of rounds 0 to 2 and
38,000 in round 3. With the repairs the route stands 8% below run r55's in
round 3 (38,174 against 41,422) and 13% below in round 4 (23,619 against
27,056). Run r65's database holds hold at +0.050 ns or more at
every corner in both modes and setup at -1.945 ns at the slow corner (the
stage's closing checks). Commit 16780cf takes the antenna round out of the
stage; the antennas stay unrepaired, a listed miss.

Both ran their four rounds; their routed databases break the antenna rule
on 1,501 nets (run r64) and 1,463 nets (run r65), against 1,564 for run
r55. Whether either would end below run r55's 14,123 after round 8 is not
known.

Not run: sign-off on any database of these runs, the grid's IR analysis at
the new pitch, the DRC deck on the fill change, and the detailed route of
the flow as it now stands (commit 16780cf, run r65's stage) beyond round 4.
