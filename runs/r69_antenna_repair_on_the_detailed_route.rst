=============================================
Run r69: antenna repair on the detailed route
=============================================

Run r69 moves the antenna repair from the global routes to the detailed
route. It ran ``make gds`` with the RTL of commit 17257c5 and the flow of
commit ec6284e, with the antenna stage at commit 29604eb, in the build
folder of run r68: the stages up to the global route had the same input
hashes and were not run again, and the repair on the global routes, the
detailed route and every later stage ran anew.

Why the repair moved
====================

Run r68 repaired antennas on the global routes, with diodes and jumpers at
a 30% ratio margin. Its first round took 2,090 nets over the rule to 1
with 4,799 diodes and 1,156 jumpers (4,811 and 1,165 with the round after
hold), and its detailed route then stood 56% to 107% above run r67's in
every round (195,403 against 125,510 violations after round 0, 80,157
against 38,765 after round 4) and took 231 minutes for five rounds.

A probe on the same global routes, after the setup session and before any
antenna round, repaired with jumpers alone (``-jumper_only``, the same
margin): the jumpers took the 2,090 nets to 1,395 (938 jumpers on 818
nets), so jumpers alone leave two thirds of the nets, and the detailed
route on those routes stood at 143,527 violations after round 0 (on 3
threads, without the hold sessions), against 139,014 for run r69 without
any antenna round and 195,403 for run r68 with diodes and jumpers. The
diodes, not the jumpers, cost run r68's route. A probe with diodes alone
was not run.

Commit ec6284e takes the two antenna sessions out of the repair stage on
the global routes, whose sequence is again run r67's, and adds a stage
after the detailed route (``flow/antenna.tcl``, ``make antenna``):

1. ``check_antennas`` on the routed wires;
2. the decaps and fills out, so that diodes find free sites beside the
   gates;
3. one pass of ``repair_antennas -iterations 1 -ratio_margin 30`` on the
   routed wires (the command warns against more passes there, GRT-0121),
   then the diodes legalized once more with every other cell locked, so
   that the padding beside ``and2_0`` and tie cells holds (commit 29604eb:
   the repair had put six diodes in such sites);
4. an incremental detailed route, rounds 0 to 2 of the router's schedule,
   which keeps the wires it has and routes the diodes' connections and the
   places it still marks;
5. the decaps and fills again (``flow/fill.tcl``, the repair stage's own
   code, with the ``fill_1`` left of every ``and2_0``), and
   ``check_antennas`` once more.

That the router keeps its wires when it reads a routed database with new
diodes was first tried on the example design (gcd) of the installed
OpenROAD flow scripts: two diodes inserted on its routed database, read in
a new session; the detailed route after them took 4 s for its first round
against 18 s for the whole route, with the wire length within 0.1% of the
route before. The stage's repair and fill, without the route, were tried
on the jumper probe's database after round 0, with five repair passes
(before commit c88568a): 1,067 nets over the rule, 4,642 diodes placed
with no failure, the fill with 95 ``and2_0`` edges
mended.

Repair on the global routes and detailed route
==============================================

The repair on the global routes (1,705 s, beside other runs) reads as run
r67's: setup -1.558 ns at the slow corner (668 endpoints, TNS -181.4 ns),
hold +0.050 ns or more at every corner in both modes, 154 slew and
2 capacitance misses at the slow corner.

The detailed route on 12 threads (258 minutes, rounds 0 to 2 beside the
probes and a CI run):

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
   * - r69
     - 139,014
     - 97,264
     - 91,673
     - 54,536
     - 38,765
     - 31,654
     - 28,717
     - 26,670
     - 24,163
   * - r67
     - 125,510
     - 97,255
     - 91,662
     - 54,536
     - 38,765
     - 31,642
     - 28,717
     - 26,666
     - 24,163
   * - minutes
     - 30
     - 25
     - 24
     - 41
     - 28
     - 21
     - 16
     - 17
     - 47

From round 3 on the route gives run r67's counts within a few markers,
and it ends at the same 24,163; round 0 reads 139,014 against run r67's
125,510 on a repair sequence that gives the same timing figures. The
cause of the round-0 difference was not traced. ``check_antennas`` on the
routed wires finds 1,400 nets over the rule (1,613 pins), as on run r67.

Antenna stage
=============

The stage (37 minutes on 12 threads) found 1,400 nets over the rule on the
routed wires, and 2,142 with the 30% margin. One pass of the repair placed
5,621 diodes, with no placement failure; the second legalization moved the
six that sat in padded sites, 13.3 um in all. The incremental route:

.. list-table::
   :header-rows: 1

   * - incremental round
     - 0
     - 1
     - 2
   * - violations
     - 90,418
     - 54,783
     - 52,128
   * - minutes
     - 13.5
     - 8.5
     - 6.9

After the route and the fill (172,080 fillers, 93 ``and2_0`` edges
mended), ``check_antennas`` finds 43 nets over the rule (49 pin and layer
items, 30 on met3 and 19 on met2), worst ``u_cbuf/net6965`` at
``u_cbuf/g_bank[1].u_bank/_277_/A2`` with a side-area ratio of 2,005.88 on
met3 against 400. Sign-off's antenna check, run alone on the final database
(``signoff run --only antenna,routing``, SIGNOFF PARTIAL), reports the
same 43 nets. Its routing check counts 24,744 violations on the final
database (10,072 met1, 3,484 met2, 1,722 met3 and 446 met4 shorts, 5,553
met1, 2,181 met2, 1,024 met3 and 214 met4 spacing faults, 618 shorts
between nets, no open), against 17,788 on run r67's. Its DRC check, run
alone (38 minutes), finds 7,156 markers of the kit's deck in 17 rules:
m1.2 3,760, m2.2 2,044, m3.2 634, m1.7 378, m2.7 125, m4.2 109, m1.1 35,
ct.2 21, m3.7 20, m3.1 10, m2.1 6, via.1a_b 4, via.2 3, via2.1a_b 2,
via3.1_b 2, via3.2 2 and m4.7 1, none of them npc.2 (run r67: 5,154 in
12 rules). The
repair took the antennas from 1,400 nets to 43, but
the diodes' connections cost the route: it stands at 52,128 violations
(29,041 met1 and 8,943 met2 shorts, 5,691 met1 spacing faults) where the
detailed route had ended at 24,163. The first incremental round reroutes
the clips round every diode with the schedule's first-round settings, and
the diodes lie all over the block, so it behaves like a first round over
most of it; the two rounds after it do not bring the route back. More
rounds (the schedule's rounds 3 to 8, about three hours by the detailed
route's times) were not run.

The net of the report
---------------------

The report gave ``clknet_leaf_33_u_engine/u_corr/store_clk`` at 615 on met1
at ``u_engine/u_corr/store_im[29][16]_reg/CLK``, measured on the GDS with
the metal and gates inside the cells. On run r69's routed wires, which
repeat run r67's route, ``check_antennas -net`` reads 43.28 on met1 at that
pin (side area, against 400; the highest on the net is 48.54 at
``store_im[26][16]_reg/CLK``), with the pin's gate area of 0.159 um2 from
the kit's LEF, whose CLK pin is drawn on li1 alone. The net is not among
the 1,400. The difference between 43 and 615 lies in metal that the
database does not hold; it was not traced.

Via cuts
========

``make check-cuts`` on run r69's GDS (16.4 million cuts: 12,112,155 mcon,
4,052,405 via, 190,261 via2, 80,772 via3, 1,529 via4) fails with five
merged cuts that are not rectangles, all inside SRAM outlines:

.. list-table::
   :header-rows: 1

   * - layer
     - place (um)
     - SRAM
   * - via
     - (241.195, 931.355) to (241.450, 931.565)
     - bank 7
   * - via
     - (2245.415, 992.215) to (2245.585, 992.515)
     - bank 3
   * - via
     - (2350.605, 993.430) to (2350.905, 993.725)
     - bank 3
   * - via
     - (1712.270, 1587.215) to (1712.425, 1587.495)
     - user-state memory
   * - via3
     - (1987.520, 1498.280) to (1987.760, 1498.520)
     - user-state memory

Four of them hold the places reported on a layout of run r67's flow
((241.322, 931.460), (2245.500, 992.365), (1712.347, 1587.355) and, for
via3, (1987.640, 1498.400) um); the fifth, in bank 3, was not in the
report. The check thus finds on a routed layout the faults that sign-off's
DRC cannot see, and they stand as a listed miss; the route that leaves
them is not mended.

Global route through the SRAMs
------------------------------

A probe of the global route with 50 rip-up rounds in place of the flow's 8
(run r68's tree database, 6,519 s) did not keep the route off the SRAMs:
its overflow rose from 17,945 to 49,395 tracks, and the guide boxes more
than 30 um inside an SRAM from 343 on met1 and 193 on met2 (81 and 107
nets) to 5,438 and 2,083 (310 and 330 nets). Of the 17,844 tracks of overflow in
the congestion report of the global route that runs r67 to r69 share, 4,840 lie in 4,159 tiles more than
10 um inside an SRAM, where every layer's capacity is zero. The 112 nets
whose guides run more than 30 um into an SRAM include the user-state
memory's ``din0`` nets, whose pins face north (the memory is mirrored) while
their drivers sit south of it, and nets that cut across a corner of bank 3
or bank 7 between two of their pins.

Not run
=======

- Sign-off in full, ``make views`` and the own checks other than
  ``make check-cuts`` on run r69's layout: only sign-off's antenna,
  routing and DRC checks ran, each with ``--only``.
- The schedule's later rounds in the antenna stage's incremental route.
- A probe with diodes alone on the global routes, and a flow with jumpers
  on the global routes and diodes after the detailed route.
- The kit's deck on cut-out areas of the GDS, as the report did, and an
  antenna measurement on the GDS that counts the metal inside the cells and
  SRAMs.
