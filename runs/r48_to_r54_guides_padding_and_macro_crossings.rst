===================================================================
Runs r48 to r54: guide capacity, pin padding and routes over macros
===================================================================

Run r46 (RTL a252e65, the flow of commit 329a698) is the flow's present
state: detailed routing stood at 26,751 violations after round 4. These
runs test two ideas against it at the detailed route and then read where
the global route itself breaks the macros' obstructions.

Run r48: tighter guides on met2 to met4
=======================================

The flow reserves 60% of met1's tracks in the global route, and 20%, 10%
and 10% of met2, met3 and met4. Run r41 had shown that a tighter met1
(40% of its tracks left against 70%) gave the detailed router more room
and fewer violations, though the global route then reported more
overflow. Run r48 tightened the other layers as well, to 0.45, 0.2 and
0.15, on r46's tree database.

The global route used 73.6% of the tracks and overflowed by 53,836
(r46: 64.4% and 16,605); WNS -2.58 ns there. The detailed route (scratch
copy of ``flow/drt.tcl``, 7 threads):

.. list-table::
   :header-rows: 1

   * - round
     - r46
     - r48
     - r49
   * - 0
     - 145,852
     - 151,995
     - 174,394
   * - 1
     - 82,116
     - 94,507
     - 110,607
   * - 2
     - 75,103
     - 84,843
     - 96,335
   * - 3
     - 39,918
     - 55,046
     - stopped
   * - 4
     - 26,751
     - stopped
     - stopped

Each round stood further above r46 (4%, 15%, 13%, 38%), so the run was
stopped after round 3. Guides narrower than the router needs on met2 to
met4 push more wires into the same tiles. The flow keeps 0.2, 0.1 and 0.1.

Run r49: padding by pin density
===============================

On r46's routed database after round 4 the markers were counted in 20 um
bins against the signal pins of the cells in each bin (filler and taps
left out). Bins with 50 to 100 pins had 1.07 markers each, bins with 100
to 150 pins 6.19 and bins with more 35.5. The 1,019 bins with 100 pins or
more carried 43% of the markers; 72% of their pins belong to the lane
array and the CG solver, and 56% to the five smallest gates (``nand2_1``,
``nor2_1``, ``o21ai_0``, ``a21oi_1``, ``o22ai_1``). Their cell density
(56%) is the same as the rest.

Run r49 padded every cell type with 0.6 signal pins per um2 or more (30
types) by one site on the right in every legalization, and, since global
placement takes only one padding for all cells (``-pad_right``; its
``set_placement_padding`` is read by legalization alone, as the placer's
unchanged 998,160 um2 of movable area showed), every cell by one site in
global placement. Placed timing improved (WNS -1.57 ns, TNS -23 ns
against -1.44 and -202), but the global route overflowed by 61,731
tracks with r48's adjustments, and the detailed route stood 20% to 35%
above r46 in each round; it was stopped after round 2. The padding
spreads the cells and lengthens the wires more than it relieves the pins.

Routes over the macros
======================

Run r46's global route guides were read against the macros' outlines.
820 guide boxes of 178 nets lie more than 10 um inside a macro, 559 of
them on met1 and 229 on met2, where the SRAMs' obstructions cover the
whole macro but a 0.62 um rim:

.. list-table::
   :header-rows: 1

   * - macro
     - guide boxes inside
     - nets
     - where
   * - bank 5 (south row, middle)
     - 340
     - 61
     - north and east edges, up to 50 um deep: the top east corner
   * - bank 7 (west)
     - 227
     - 46
     - south and east edges: the bottom east corner
   * - bank 3 (east)
     - 161
     - 33
     - south and west edges: the bottom west corner
   * - bank 4, bank 6, bank 1
     - 31, 22, 15
     - 10, 8, 6
     - edges facing the core
   * - user-state memory
     - 24
     - 14
     - straight across, north to south

These are the three corners where the detailed route's markers gather
(runs r43 to r46), and the user-state memory, where run r50's sign-off
found 4,924 wires touching the macro's inner met1. The tiles inside a
macro have no met1 or met2 capacity, so each such guide is overflow that
the global router kept when it stopped after its eight rounds of rip-up
and reroute; a detour around a macro's corner runs through tiles that
are full as well. The detailed router must then follow a guide through
an obstruction, and cannot finish it legally.

One net shows it plainly. ``engine_mem_write_data[12]`` runs from a cell
at y 1,483 um below the user-state memory to a cell at y 1,912 um in the
39 um strip between the memory and the north edge; its guide runs on met2
straight through the memory at x 1,700 um, and after round 4 the net
carried 91 markers. 74 cells stand in that strip (20 of the CG solver,
8 of the tap receiver, 4 of the memory's wrapper), and 56 of their nets
reach below the memory.

Runs r51 and r52: more rounds of rip-up and reroute
===================================================

If those guides are overflow that the global router keeps when it stops,
more rounds should move them out. Runs r51 and r52 repeated r46's global
route with 30 and 100 rounds in place of 8 (``-congestion_iterations``),
on r46's tree database. The two ran identically; round 19 had not ended
after an hour on one thread in either, and both were stopped. The
rounds take longer as the overflow concentrates, so more rounds cannot
serve the flow at this congestion.

Run r54: the CUGR global router
===============================

OpenROAD's second global router (``global_route -use_cugr``) is built to
give guides for the detailed router rather than low overflow. On r46's
tree database it finished in 22 seconds, reporting 96,546 nets with
overflow in its own measure. Its guides put 264 boxes inside the macros
(186 nets) against FastRoute's 820, but the wire grew to 11.93 m against
11.09 m, and setup at the global route fell to WNS -11.36 ns, TNS
-4,936 ns (r46: -2.64 ns, -1,013 ns). The flow's stage skips antenna
repair when the route leaves overflow; it did not see CUGR's overflow and
repaired 63 nets. The detailed route's first round stood at 191,113
violations at 70% after 38 minutes (r46's whole first round: 145,852 in
about 20 minutes), and it was stopped.

Run r53: the flow as it stands, and run r47 routed
==================================================

Run r53 is the flow of commit a42006e (r46's flow with ``and2_0`` padded
by one site on its left, for the npc.2 markers of run r50) from synthesis,
with the RTL of commit a252e65: placed WNS -1.44 ns, TNS -173 ns; after
the tree -1.66 ns, -163 ns; 1,409 and 7 hold buffers; global overflow
17,329 tracks (r46: 16,605), WNS -2.46 ns at the global route. Run r47
(r46 with a third corner blockage at the east bank's bottom west corner,
built earlier, whose first detailed route was stopped in round 0) had its
detailed route started again from
its global route. Both ran side by side on 7 threads each:

.. list-table::
   :header-rows: 1

   * - round
     - r46
     - r53
     - r47
   * - 0
     - 145,852
     - 148,278
     - 147,245
   * - 1
     - 82,116
     - 82,548
     - 81,009
   * - 2
     - 75,103
     - 75,007
     - 72,823
   * - 3
     - 39,918
     - 41,422
     - 39,885
   * - 4
     - 26,751
     - 27,056
     - 26,827

Markers of round 4 within 100 um of the three turning corners (south
bank top east, west bank bottom east, east bank bottom west): r46 1,473,
671 and 880; r53 1,994, 510 and 1,533; r47 1,440, 881 and 285. The third
corner blockage clears its own corner, but the markers move elsewhere and
the total is unchanged; it is not taken into the flow. The padding of
``and2_0`` changes the route by about 1%. Both routes were stopped after
round 4's report; the figures above are those of their round reports.

Where this leaves the route
===========================

Five different attempts in these runs (tighter guides, pin-density
padding, more rip-up rounds, another global router, a third corner
blockage) left the route where run r46 had it or made it worse. The
nets behind the corners belong to units placed away from the pins or
macros they serve. Of the 61 nets whose guides in r46 run more than 10 um
inside the south bank, 16 are the despreader's and 16 the register
file's: both units sit in the lower west pocket, while their pins are in
the south opening, where the specification's floorplan places them. Of
the 46 inside the west bank, 27 are the chip buffer's and 13 the register
file's.
