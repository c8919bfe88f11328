=========================================================
Runs r29 to r33: macro edges on routing tiles, open pockets
=========================================================

Run r27 left the edge ring at 40% with 13,587 tracks of global overflow
after the clock tree, in two places: the north-west, where the CG solver,
the sequencer and the pass-through bus meet the gap between banks 0 and 1,
and the centre, where the lane array meets the lanes and the correlation
unit. These runs read both places in the congestion report, net by net,
and tried two floorplan changes. Every run uses the RTL of commit 8a9b56b
and a scratch copy of the flow of commit c87b031 with the two changes
below, which commit 133ebdf then takes over.

What the congestion report names
================================

The router's report lists, for every overflowing tile edge, the nets that
cross it. On r27's global route each net was traced through the top-level
repair buffers to the units of its real endpoints. In the north-west, 400 to
800 um from the west edge and 950 to 1,550 um up, the edges count 7,204
crossings of nets inside the CG solver, 3,470 of the pass-through bus
between its two register columns, 3,021 inside the sequencer, 1,781 between
the CG solver and the sequencer, and 1,787 of the scan enable and reset
trees. The layout picture shows why: the CG solver is a band across the
whole north, and its west end and the sequencer fill the upper west pocket,
whose only mouth, between bank 0 above and bank 7 below, also carries the
bus. In the centre, 1,250 to 1,750 um from the west edge and 450 to 1,050 um
up, 12,681 crossings are nets inside the lane array and 6,592 inside the
correlation unit: the window registers' inverted outputs fanning out to the
six lanes' operand selects.

Macro edges on the router's tiles
=================================

The global router divides the die into square tiles of 15 met2 pitches
(6.9 um) from its origin. A macro edge that ends part way into a tile
leaves that tile with part of its tracks for the pins and wires of a
whole tile. In r27 the south row's top edges reached 5.17 um into their
tiles, the north row's bottom edges 3.31 um, the west and east banks 4.85
and 4.59 um; a line of overflow ran along the south row's top edges. The
floorplan now takes whole tiles for the side margin, the gaps (62.1 um) and
the core width, and chooses the bottom margin and the height, within four
rows, and the memory's drop, within one tile, so that the edges facing the
logic reach less than 1 um into a tile. The west and east banks and the
memory, which face the logic on two opposite edges, are moved within one
tile to where the worse edge cuts least (0.77 and 1.77 um for the west and
east banks, 1.71 and 1.97 um for the memory's sides). The global-route
stage stops if the router's tiles differ from the floorplan's.

At 40% this alone (run r29) took the overflow from 13,587 to 12,289 tracks.
At 35% (run r30), with the same alignment, it fell to 2,851 tracks, with
the north-west mouth still the largest spot (849 tracks in one 250 um
square).

Blocked upper pockets
=====================

Soft placement blockages over the inner parts of the upper west and east
pockets keep global placement out of them, except a 40 um strip at the core
edge, where the pass-through stages sit, and a 30 um strip below each corner
bank for its slice. The CG solver then forms one block under the north row,
as the plan has it, and the north-west spot is gone.

.. list-table:: Global route after the clock tree, hold repaired
   :header-rows: 1

   * - run
     - outline
     - pockets
     - die (um2)
     - placed WNS / TNS (ns)
     - tree WNS / TNS (ns)
     - overflow (tracks)
     - tracks used
     - WNS / TNS at global route (ns)
   * - r27
     - 40%, edges off the tiles
     - open
     - 5,053,404
     - -2.03 / -523
     - -1.79 / -473
     - 13,587
     - 62.7%
     - -2.40 / -1,467
   * - r29
     - 40%
     - open
     - 5,104,896
     - -1.28 / -82
     - -1.56 / -253
     - 12,289
     - 62.3%
     - -2.45 / -1,246
   * - r30
     - 35%
     - open
     - 5,427,706
     - -0.96 / -66
     - -1.50 / -220
     - 2,851
     - 54.3%
     - -2.61 / -1,159
   * - r31
     - 35% (40.8% outside the blocked pockets)
     - blocked
     - 5,427,706
     - -2.29 / -1,056
     - -3.31 / -1,152
     - 1,081
     - 55.3%
     - -3.83 / -2,213
   * - r32
     - 40% (46.6% outside the blocked pockets)
     - blocked
     - 5,104,896
     - -2.20 / -329
     - -2.68 / -327
     - 7,584
     - 62.0%
     - -3.75 / -1,702
   * - r33
     - 45% (52% outside the blocked pockets)
     - blocked
     - 4,857,158
     - -1.88 / -257
     - -2.44 / -306
     - 19,137
     - 69.4%
     - -4.98 / -1,670

Utilization in this table is that of the flow's budget at the time, which
counted only the pin channels as blocked. The flow now counts the blocked
pockets too, so that its starting utilization is that of the placeable
core: r31's outline is 41% on that count, and 41% is the flow's setting
(the lowest share at which the die keeps the outline's aspect of 1.4). The
specification's 45% overflowed again with both changes (r33, 19,137 tracks
against r26's 30,215).

In r31 the remaining overflow lies in the centre (``r31_congestion.png``):
418 tracks' worth on nets inside the lane array, 135 inside the correlation
unit and 201 on top-level nets, at the boundary where the lane array's
operand selects meet the lanes. Hold repair at the fast corner added 1,609
buffers in the functional mode and 11 in shift, and both modes read
+0.05 ns after it.

The blocked pockets cost setup: placed WNS fell from -0.96 to -2.29 ns
between r30 and r31, and -3.83 ns at global route, led by the sequencer's
skipped count (-3.83 ns) and the lanes' operand registers (-3.44 ns). A
max-slew miss of 5.06 ns against 1.5 ns on CG nets appears at global route,
where the route of one net runs longer than the placement's estimate that
repair worked on. Commit fe5936f retimes the sequencer's and the lanes'
paths; its effect is measured in run r34.

A global route of r31's tree database with layer adjustments of 0.45, 0.35,
0.15 and 0.1 on met1 to met4 (in place of 0.3, 0.2, 0.1 and 0.1), to move
demand off met1, overflowed by 20,970 tracks: met1's demand fell only from
346,005 to 329,773 tracks, and met3 and met4 took the rest. It is not kept.
