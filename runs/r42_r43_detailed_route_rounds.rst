=======================================================
Runs r42 and r43: detailed routing past the third round
=======================================================

Every detailed route since run r22 was stopped after its third round,
because the violations had fallen little between the second and the third
(runs r27, r31, r35, r39 and r41). The routes of runs r10 and r16b, on the
former bank grid, had gone on to eight rounds and fallen from 145,451 and
106,470 violations to 5,379 and 10,938. Runs r42 and r43 route run r41's
global route (r39's tree database, met1 at 40% of its tracks, commit
cbc358e) past the third round to see whether the ring's route converges.

Run r42
=======

Run r42 is ``flow/drt.tcl`` with the search-and-repair rounds raised from 8
to the router's limit of 64, at 12 threads, on r41's ``grt.odb``. Its first
three rounds repeat r41's exactly. From the fourth round on the violations
fall again:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - met1 shorts
     - met2 shorts
     - met3 shorts
     - met4 shorts
     - met1 spacing
     - time (min)
   * - 0
     - 163,399
     - 42,083
     - 26,586
     - 44,629
     - 4,626
     - 11,988
     - 16
   * - 1
     - 94,051
     - 41,392
     - 15,020
     - 15,584
     - 2,527
     - 10,743
     - 14
   * - 2
     - 81,230
     - 40,307
     - 13,720
     - 7,902
     - 1,965
     - 9,928
     - 16
   * - 3
     - 45,637
     - 22,047
     - 7,761
     - 3,852
     - 1,608
     - 6,526
     - 26
   * - 4
     - 31,707
     - 14,330
     - 5,880
     - 3,372
     - 1,390
     - 4,020
     - 18
   * - 5
     - 26,181
     - 11,548
     - 5,058
     - 3,168
     - 1,316
     - 2,812
     - 14
   * - 6
     - 23,588
     - 10,228
     - 4,633
     - 3,002
     - 1,290
     - 2,313
     - 13
   * - 7
     - 21,127
     - 8,932
     - 4,350
     - 2,727
     - 1,274
     - 1,855
     - 13

The earlier runs were therefore judged too soon: the route converges, but
slowly. From the fifth round on each round takes 13 minutes and removes 10%
to 17% of what is left, so the router's 64 rounds would not end within a
working day, and the database is written only at their end. Run r42 was
stopped in its ninth round, and commit 36bb55d keeps the limit of 64 in the
flow with the reason.

The report of round 7 holds 13,844 markers. Met1 shorts between two signal
nets are still the largest class (4,124), but 2,335 are shorts between a
signal wire and an SRAM's obstruction, spread across the whole area of the
west bank (bank 7, 775 markers), the middle bank of the south row (bank 5,
841) and the user-state memory (443), on every layer from met1 to met4. The
router is running wires across those macros because the logic beside them
is full: these are the spots of r39's congestion map, beside the west bank
where the read mux, the sequencer and the lane array meet, and at the
middle of the south row's top edge. Met3 and met4 shorts hardly change
after round 5.

Run r43
=======

The detailed router accepts a database that is already routed: it checks
the wires it reads (81,154 violations on r41's ``routed.odb``), and its
first two rounds then change nothing and take a minute each, and the third
halves the violations as in r42. Run r43 resumes r41's routed database so,
with the rounds ending at round 9, in a scratch script at 12 threads, to
obtain a routed database to read:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time (min)
   * - check of the wires read
     - 81,154
     - 1
   * - 1 and 2
     - 81,186 and 81,190
     - 1 each
   * - 3
     - 45,900
     - 23
   * - 4
     - 32,301
     - 19
   * - 5
     - 25,862
     - 13
   * - 6
     - 22,454
     - 14
   * - 7
     - 20,086
     - 13
   * - 8
     - 18,885
     - 13
   * - 9
     - 17,303
     - 25

The rounds follow r42's within 3% (45,900 against 45,637 after round 3,
20,086 against 21,127 after round 7). The database after round 9 holds
7,280 met1 shorts, 3,733 met2, 2,245 met3 and 1,136 met4 shorts and 1,448
met1 spacing violations, with 8.40 m of wire (met1 2.16 m, met2 2.81 m,
met3 2.54 m, met4 0.88 m). The whole run took 128 minutes.

The violations are not spread over the die. Of the 12,909 markers in the
last round's report, ten squares of 100 um hold 59%
(``r43_drt_markers.png``, markers per 20 um bin, darker for more, drawn by
``flow/congestion_map.py`` from the report):

.. list-table::
   :header-rows: 1

   * - square (lower left, um)
     - markers
     - units of the nets involved
   * - 1,400, 400
     - 2,434
     - top-level repair buffers, correlation, lane array
   * - 2,600, 1,300
     - 1,474
     - CG solver, beside the east pass-through stage
   * - 600, 700
     - 737
     - chip buffer, top level, register file
   * - 1,400, 300
     - 644
     - top level, despreader, register file
   * - 700, 700
     - 507
     - top level, chip buffer, register file
   * - 600, 800
     - 384
     - chip buffer
   * - 2,700, 1,300
     - 382
     - CG solver
   * - 1,600, 500
     - 355
     - correlation
   * - 500, 700
     - 326
     - chip buffer
   * - 1,000, 1,300
     - 310
     - CG solver

The largest lies at the top edge of bank 5, the middle of the south row,
where the correlation unit, the lane array's outputs and the repair buffers
of the nets to the south pins cross. The second is the CG solver's cells in
the upper east pocket, against the east pass-through stage's column of
flops at the core edge. The third group lies at the east side of the west
bank (bank 7), where the chip buffer's read mux leaves toward the lane
array. The report holds 2,795 shorts and 198 spacing violations against an
SRAM's obstruction, 1,217 of them on bank 7 and 1,116 on bank 5, beside
these spots, where the router runs wires across the macro because the logic
beside it is full. The rest of the die, the lanes included, is nearly
clean. This points to a local cure, more room or another arrangement at
these three places, ahead of a smaller design as a whole.

Setup after routing
===================

The routed database of r43 was extracted with the kit's maximum RC rules
(OpenRCX, the cut resistances of the technology LEF) and timed at
ss_100C_1v60 in the functional mode, in a scratch session. No repair has
run after routing, and the 17,303 violations are still in the wires::

    wns max -4.157
    tns max -538.145

This is better than the global route's estimate of the same database (-6.79
and -1,502 ns, run r41, with 19,406 tracks of overflow), but worse than r39's global route with
met1 at 70% (-2.25 and -643 ns). The worst endpoints are the carry-save
registers of lane 3, all from one operand bit (``b_im_ext[6]``), at -4.16
to -2.76 ns, and the despreader's ``chip_ready`` (-4.12 ns). 1,571 pins
are over the slew limit of 1.5 ns (the worst 5.22 ns in the despreader and
3.99 ns on lane 2's and lane 3's gain buffers) and 298 over their
capacitance limit. These are the misses that the ECO stage's electrical
and setup repair is for; it was not run on r43.

Not done
========

- The route is not clean, so no antenna repair, ECO, fill, DRC, LVS, IR
  drop or sign-off ran on these databases, and hold was not timed.
- Round 8 of r42 and the rounds after it were not run. Run r43 is a
  scratch script that resumes a database; ``make drt`` runs the rounds in
  one session from the global route, as r42 did.
- Timing at the fast corner and in the shift mode was not run.
