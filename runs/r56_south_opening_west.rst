=====================================
Run r56: the south opening moved west
=====================================

Run r55 (the flow of commit 1a3201b) places the despreader and the register
file in the lower west pocket, while their pins lie in the south opening
between the middle and east banks of the south row. Their nets turn around
the top east corner of the middle south bank, where the global route left
297 guide boxes more than 10 um inside bank 5 and the detailed route its
densest markers (runs r44a and r46). Run r56 moves the opening next to the
lower west pocket instead: the south row reads, west to east, bank 6, the
opening, bank 5 and bank 4, with the 62.1 um pin channel between banks 5
and 4. The south pins follow the opening, the turning-corner blockage moves
to bank 5's top west corner, and the floorplan, region and pin checks follow
the new boxes. The RTL, the outline (5,390,170 um2), the bank order and the
orientations are those of run r55.

The run went from synthesis to the global route in a scratch worktree
(commit 1a3201b with the change, not kept), with the same thread counts as
the flow. ``flow/check_placed.tcl`` passed on its placed database and
``flow/check_regions.tcl`` on its tree database.

Results
=======

The placement follows the new opening: the despreader fills it, the
correlation unit lies beside it, and the lanes that run r55 put in the old
opening move into the lower east pocket (``r56_placed.png``). Placed timing
improves by half. The global route does not: the overflow moves to the band
above bank 5, between the lanes in the east and the correlation unit and
lane array in the middle, and grows by a fifth (``r56_congestion.png``
against ``r55_congestion.png``; north is up).

.. list-table::
   :header-rows: 1

   * - figure
     - r55 (opening east of bank 5)
     - r56 (opening west of bank 5)
   * - placed WNS, TNS
     - -1.44 ns, -173 ns
     - -0.66 ns, -78 ns
   * - tree WNS, TNS
     - -1.66 ns, -163 ns
     - -1.13 ns, -159 ns
   * - hold buffers, func and shift
     - 1,409 and 7
     - 1,792 and 11
   * - global overflow, met1 / met2 / met3 / met4
     - 17,329 (6,579 / 2,721 / 7,410 / 619)
     - 20,749 (9,518 / 1,877 / 8,810 / 544)
   * - tracks used
     - 63.8%
     - 62.4%
   * - wire length
     - 10,895,589 um
     - 10,682,966 um
   * - global route WNS, TNS
     - -2.46 ns, -1,127 ns
     - -4.17 ns, -1,853 ns
   * - guide boxes more than 10 um inside a macro (nets, counted per macro)
     - 820 (185)
     - 629 (148)
   * - of them in bank 5, bank 7, bank 6
     - 297, 202, 38
     - 217, 126, 94
   * - overflow by unit, lane array, correlation, CG solver, despreader
     - 49,427, 13,913, 28,351, 14,765
     - 66,867, 26,221, 16,440, 4,837

::

   r56  met1  303326  226592  74.70%  5 / 1 / 9518
   r56  met3  528401  385708  73.00%  6 / 1 / 8810
   r56  Total 1838051 1147152 62.41% 14 / 11 / 20749

Decision
========

The change is not kept, and run r56 was not routed in detail, since its
global route overflows by 3,420 tracks more than run r55's and its timing
there is 1.7 ns worse. The despreader's and register file's crossings of
bank 5 fell, but the lanes, pushed east, now reach the lane array and the
correlation unit across a narrower band above bank 5. The lanes' wiring,
not the opening's place, sets the overflow.

Not checked: the detailed route, timing after the tree at other corners,
and the fault runs of the floorplan checks with the new boxes.
