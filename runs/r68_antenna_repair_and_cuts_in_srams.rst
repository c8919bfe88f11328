===========================================================
Run r68: antenna repair on the global routes, cuts in SRAMs
===========================================================

Run r68 lays out the block once more with the antenna repair back in the
flow, and traces the cuts of the route that land on the SRAMs' own cuts.
It ran ``make gds`` from an empty build folder with the RTL of commit
17257c5 and the flow of commit 4e7864b. Every stage up to the global route
gives run r67's figures (WNS -0.74 ns placed, -0.98 ns after the tree,
17,945 tracks of overflow). The detailed route was stopped in round 5,
after 3 hours 51 minutes of routing, when round 4 had ended at 80,157
violations, so run r68 has no routed database, no GDS and no sign-off.

Two faults of the layout
========================

A layout of commit 4bd7ee1 (the flow of run r67) was reported with two
kinds of fault that sign-off does not show:

* Via cuts that merge into shapes that are not rectangles, against the
  kit's rules via.1a (via) and via3.1 (via3), at (241.322, 931.460),
  (1712.347, 1587.355) and (2245.500, 992.365) um for via and
  (1987.640, 1498.400) um for via3, found by the kit's
  ``sky130A_mr.drc`` on cut-out areas of the GDS.
* A net over the antenna rule measured on the GDS with the metal and gates
  inside the cells and macros: the clock net
  ``clknet_leaf_33_u_engine/u_corr/store_clk`` at a side-area ratio of
  615 on met1 at ``u_engine/u_corr/store_im[29][16]_reg/CLK``, against
  400.

Cuts inside the SRAMs
---------------------

Every one of the four places lies inside an SRAM's outline:

.. list-table::
   :header-rows: 1

   * - place (um)
     - rule
     - SRAM
     - in its own coordinates (um)
   * - (241.322, 931.460)
     - via.1a
     - bank 7 (``g_bank[7]``, at 21.51, 765.11, mirrored)
     - (463.29, 166.35) of 683.10 x 416.54
   * - (2245.500, 992.365)
     - via.1a
     - bank 3 (``g_bank[3]``, at 2055.39, 765.11)
     - (190.11, 227.26)
   * - (1712.347, 1587.355)
     - via.1a
     - user-state memory (at 1509.39, 1496.87, flipped)
     - (202.96, 307.02) of 479.78 x 397.50
   * - (1987.640, 1498.400)
     - via3.1
     - user-state memory
     - (478.25, 395.97), 1.5 um inside a corner

The SRAMs' LEFs block met1 and met2 over all but a 0.62 um band at their
edges, and they state no cut layer. The global route nonetheless sends
signal nets through the SRAMs on met1 and met2, over those obstructions,
as part of its overflow: on run r68's global routes (the same as run
r67's) 343 met1 and 193 met2 guide boxes of 81 and 107 nets lie more than
30 um inside an outline (556 and 293 more than 10 um inside), most of them
in banks 7 and 3 (241 and 173 boxes) and 27 in the user-state memory. One
of them, net ``_011_``, runs on met2 from y = 1,518 to 1,897.5 um straight
through the user-state memory. The detailed router follows the guides and
leaves shorts with the obstructions inside the outlines (after round 1:
737 of the 20,451 markers in its report, 400 of them more than 5 um
inside). It does not know the SRAMs' cuts, since the LEFs state none, so
where a cut of its wiring lands on one of them it sees no fault; the GDS
then holds one merged cut that is not a rectangle. Sign-off's LVS check
reports wiring of the same kind as wires that touch the SRAMs' inner met1
(run r67: 9,139 points on the banks and 2,541 on the user-state memory).

Sign-off's DRC builds the layout that the kit's deck reads with each kit
SRAM as a black box: it keeps the SRAM's metal near the block's wires, so
that spacing and shorts to it are checked, but none of its cuts. A cut of
the route over an SRAM's cut is therefore checked alone, as a rectangle,
and passes. This is a limit of the sign-off command, not something the
project can set; ``make check-cuts`` (``flow/check_cuts.py``) stands in.
It reads the whole GDS flat with the SRAMs' layouts, merges each cut
layer (mcon, via, via2, via3, via4), takes away the SRAMs' module area
(areaid.mt) as the kit's rules do, and lists every merged shape that is
not a rectangle with the SRAM that holds it. On a GDS of run r68's grid
stage (the nine SRAMs, 35,520 tap cells and the grid's vias, 11.1 million
cuts) it finds none, so the SRAMs' own layouts pass it; its fault run adds
a block cut over one of bank 1's via cuts, 0.06 um off in x and y, and the
check rejects it at that place, (1197.455, 1571.430) um.

No GDS of run r68's route exists, so ``make check-cuts`` has not run on a
routed layout, and the count of such cuts in a routed layout of the
present flow is not known.

The cause, the route through the SRAMs, is part of the global route's
overflow, which is not closed (``signoff/pending``, routing). Nothing in
this run keeps the global route off the SRAMs.

Antennas
========

The SRAMs' input pins carry a gate area of 0.06 um2 in run-time copies
of their LEFs, as they have since the flow's first routing stages
(``flow/tech/setup.py``); sign-off
reads the same copies, and the global routing stage gives the pins the
same gate area in the database. Of the cell library's 1,311 input pins
(1,242 signal and 69 clock pins), every one has a gate area in the kit's
LEF, so no other copy is needed. Run r67's flow checked antennas and did
not repair them.

Commit 4e7864b puts the repair on the global routes back into the flow:
``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``, with
diodes and jumpers, once after the slow corner's setup session and once
after the hold sessions, before the fill.

.. list-table::
   :header-rows: 1

   * - round
     - nets over the rule (30% margin) at each pass
     - diodes
     - jumpers
     - time
   * - after setup
     - 2,090, 1,408, 253, 107, 23, 8, 4, 1, 1, 1
     - 4,799 (4,405, 361, 29, 2, 2)
     - 1,156 (915, 216, 20, 5)
     - 3 min 18 s
   * - after hold
     - 7, 2, 2, 1, 1, 1, 1, 1, 1, 1
     - 12
     - 9 (5, 4)
     - 2 min 55 s

One net is left over the rule after each round ("unable to repair
antennas on net with diodes", GRT-0243). The repair costs no timing: the
slow corner stays at setup -1.558 ns (641 endpoints) after it, as after
the setup session, and hold ends at +0.050 ns or more at every corner in
both modes (the stage's six closing checks). The slow corner's slew and
capacitance misses read 78 and 4 (run r67: 154 and 2).

Detailed route
==============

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
   * - r68, with the antenna repair
     - 195,403
     - 158,913
     - 151,120
     - 100,404
     - 80,157
     - stopped
     - not run
     - not run
     - not run
   * - r67, without it
     - 125,510
     - 97,255
     - 91,662
     - 54,536
     - 38,765
     - 31,642
     - 28,717
     - 26,666
     - 24,163

Rounds 0 to 4 took 33, 30, 31, 74 and 63 minutes on 12 threads (rounds 0
and 4 partly beside a CI run), 231 minutes in all, where run r67 took 173
minutes for all nine rounds. The route stands 56% to 107% above run r67's
in every round: the diodes and jumpers cost 70,000 violations in round 0
and about 46,000 in round 3, where run r61's antenna round cost 55,195 on
its own global routes (178,996 against 123,801 after round 0, runs r61 and
r65). At this pace the nine rounds would take well over five hours. The
route was stopped during round 5 for lack of time, so no routed database
was written. Of the markers that the router writes in its report after
rounds 1, 2 and 3 (20,451, 20,404 and 20,240), 737, 267 and 560 lie inside
an SRAM's outline, 400, 115 and 279 of them more than 5 um inside; in
round 1 those inside were led by shorts on met3 (162) and met4 (130) and
metal spacing on met4 (189), with 60 shorts on met2 and 32 on met1. The
round figures above are the router's own counts.

Not run
=======

- The detailed route's rounds 5 to 8, the antenna check after it, the
  fill, the GDS and the views of run r68.
- Sign-off and every own check on a routed database of the present flow,
  ``make check-cuts`` on a routed GDS among them.
- The kit's deck on cut-out areas of a GDS, as the report did; the places
  above were taken from the report and located against the database's SRAM
  placements, which run r68 shares with run r67.
- An antenna measurement on the GDS that counts the metal and gates inside
  the cells and SRAMs. The report's net,
  ``clknet_leaf_33_u_engine/u_corr/store_clk``, was not looked up on a
  routed database, since run r68 has none.
- Any change that keeps the global route off the SRAMs, and any antenna
  repair after routing.
