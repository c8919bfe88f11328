=====================================================
Runs r34 and r35: retimed RTL, met4 straps at 54 um
=====================================================

Run r34 is the flow of commit 133ebdf (macro edges on the router's tiles,
blocked upper pockets, 42% of the placeable core) on the retimed RTL of
commit fe5936f. Its budget file differed from that commit's in comment lines
only. Run r35 is the same with the met4 straps at twice the pitch, as commit
c13be6f has it. The power grid is built before placement but does not
change it: both runs have the same placement, so the difference after the
tree is the grid's alone.

Detailed routing of r31
=======================

Run r31's global route (1,081 tracks of overflow) went into detailed
routing at 12 threads. It did not converge::

    [INFO DRT-0199]   Number of violations = 164225.
    [INFO DRT-0199]   Number of violations = 125787.

and the third round stood at 122,525 violations when it was stopped. Met1
shorts did not move between the first and second rounds (82,881 and
81,456), while met2 shorts fell from 19,374 to 13,597 and met3 shorts from
17,433 to 4,560. A second run of the first two rounds at 8 threads wrote the
report of every violation: 20,397 markers, 8,586 of them met1 shorts, most
0.14 by 0.14 um, the size of a via landing on met1. They lie in the CG
solver's block under the north row and where the lane array meets the chip
buffer's read mux and the sequencer, 750 to 1,500 um from the west edge;
east of 1,750 um, over the lanes, there are almost none. The met1 shorts
sit where the densest logic needs pin access from met1 between the rails,
and where the via stacks of the power grid take part of it.

Met4 straps at twice the pitch
==============================

Every met4 strap takes a via stack down to each met1 rail that it crosses,
one every 27.14 um along about 1 m of rails at the kit's usual pitch, about 37,000 stacks. Each
blocks met2 and met3 tracks and the pin access of the cells under it. The
grid of r31's tree database was rebuilt with met4 straps at 54.28 um, and
its global route found 9.6% more met2 capacity and overflowed by 452 tracks
against 1,081. A rail then carries its current at most 27 um to a strap of
its net. The static IR drop is not analysed yet on this grid.

.. list-table:: Same placement, two grids
   :header-rows: 1

   * - figure
     - r34 (met4 at 27.14 um)
     - r35 (met4 at 54.28 um)
   * - placed WNS / TNS (ns)
     - -1.62 / -72
     - -1.62 / -72
   * - tree WNS / TNS (ns)
     - -2.04 / -240
     - -1.85 / -109
   * - hold buffers, func and shift (fast corner alone)
     - 1,367 and 10
     - 1,380 and 9
   * - met2 capacity (tracks)
     - 607,033
     - 652,337
   * - global overflow (tracks)
     - 1,514
     - 1,078
   * - tracks used
     - 54.6%
     - 52.7%
   * - WNS / TNS at global route (ns)
     - -2.59 / -1,094
     - -2.40 / -560

Both modes read +0.05 ns of hold at the fast corner after repair. The
retimed RTL took placed TNS from -1,056 ns (r31) to -72 ns. The worst paths
at global route are now the lane array's chip request counters
(``feed_req``, ``corr_req_pass``, -2.31 ns), fed by the chip buffer's
``chip_issued`` from across the die, and the CG solver's vector update
adders (``u_x/w_im``, -2.40 ns) and ``sig`` registers. In r35 the overflow
left lies beside the west bank, where the chip buffer's read mux and the
sequencer meet the lane array (x 500 to 750 um), and along the south row's
top edges under the despreader and the register file
(``r35_congestion.png``).

Detailed routing of r35
=======================

The detailed route of r35 ran at 12 threads with a violation report after
every round. It read 148,795 violations after the first round, 112,967 after
the second and 107,739 after the third, with the same spatial pattern as r31:
met1 shorts at via landings between x 750 and 1,750 um (the CG solver's block,
and where the lane array meets the chip buffer and the sequencer) and the
lanes' columns in the east nearly clean. The session ended during the fourth
round; the machine was replaced and the run's folder went with it, so these
figures stand as read from the log during the run, and no routed database
exists. A route that falls by under 5% a round from 100,000 violations does
not converge; the cure lies before detailed routing (placement and the RTL
structure named above), not in more rounds.
