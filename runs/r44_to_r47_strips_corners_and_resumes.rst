===============================================================
Runs r44 to r47: pocket strips, south pins, corners and resumes
===============================================================

Run r43's violation report put 59% of its markers in ten squares of
100 um. These runs read the cells and nets behind the three largest
places, try a fix for each in global placement, and judge them at global
route. Every run uses the RTL of commit a252e65 (unchanged on main), the
42% outline and the global route with met1 at 40% of its tracks, as r41.

What the markers stand on
=========================

The cell area, the signal pins per um2 and the units in each square were
counted on r43's routed database, filler and tap cells left out. The
markers do not follow the cell density. The lane array's squares hold up
to 0.26 signal pins per um2 at 50% utilization and are nearly clean, while
the three places hold 0.07 to 0.17:

.. list-table::
   :header-rows: 1

   * - place (squares, um)
     - markers
     - what is there
   * - east pocket (2,600 to 2,800, 1,300)
     - 1,856
     - 776 cells of the CG solver's normalizer (``u_cg/u_x/u_norm_im``)
       in a strip 54 um wide at the east core edge, beside the east
       pass-through stage; 1,471 of the markers are met1 shorts and
       spacing, and the nets named most often are the normalizer's
   * - top corner of the south bank (1,400, 300 to 500)
     - 3,078
     - correlation unit cells, and two-pin nets from the region above the
       south bank (x 1,100 to 1,300) into the south opening: the register
       file's AXI nets, port buffers, the despreader's symbol queue and
       scan inputs
   * - below the west bank (500 to 800, 700 to 900)
     - 1,954
     - the register file among the chip buffer's read nets, which run
       from the west bank's data pins to the read register near x 1,100;
       the register file and the despreader beside it stand at 67% to 78%
       utilization (squares 400 to 500, 600 to 700), the highest of the
       die

The east strip is the 40 um strip that the floorplan leaves between the
blocked inner pocket and the core edge for the pass-through stage. Global
placement keeps out of soft blockages, so it filled that strip to its
target density with whatever lay nearest, here the normalizer, and its
wires then had to leave through the stage's column and the bus.

The register file and the despreader sit in the lower west pocket,
although their pins are in the south opening, because global placement
leaves the pins out (runs r39 and r40). The register file's 85 AXI nets
then cross the die to the opening, around the top corner of the south
bank.

Run r44: resuming r43
=====================

Run r44 resumed r43's routed database as r43 had resumed r41's. It
stopped 20 seconds into its first round::

    [ERROR DRT-1231] Pin u_user_mem/u_macro/dout1[20] does not have access point

Run r45 (below) removes the wires around such pins and tries again.

Run r44a: pocket edge strips blocked in global placement
========================================================

``flow/gpl.tcl`` puts a soft blockage over each pocket's edge strip for
global placement only and removes it after, so the pass-through stages
and their port buffers are still placed there afterwards. The placer's
free area falls by 23,580 um2, and it raises its target density from 0.45
to 0.47 (GPL-0302).

Run r44b: south pins as fixed loads in global placement
=======================================================

To draw the register file and the despreader to their pins, the
specification's floorplan places them in the south opening. The placer's
regions could not serve: their own density counts every soft blockage of
the core as fixed area inside the region (495,963 um2 of fixed area in a
region of 412,913 um2), and placement diverged (GPL-0307). Run r44b
instead connects a buffer's input, fixed at the pin, to each of the 141
symbol and AXI nets for global placement only, on top of r44a.

The despreader and the register file moved into the opening and above the
south-east bank, the lane array moved to the lower west pocket in their
place (``r44b_placed.png``), and the global route overflowed at the
opening's east side.

Results at global route
=======================

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS (ns)
     - tree WNS / TNS (ns)
     - hold buffers, func and shift
     - global overflow (tracks)
     - global route WNS / TNS (ns)
   * - r41 (r39's tree)
     - -1.75 / -133
     - -1.40 / -204
     - 1,150 and 9
     - 19,406
     - -6.79 / -1,502
   * - r44a
     - -1.76 / -51
     - -1.58 / -144
     - 1,486 and 7
     - 18,857
     - -6.03 / -1,006
   * - r44b
     - -1.79 / -336
     - -2.19 / -258
     - 1,273 and 12
     - 29,825
     - -5.14 / -2,378

Global overflow by square (tracks, from each run's congestion report):

.. list-table::
   :header-rows: 1

   * - square (um)
     - r41
     - r44a
     - r44b
   * - 2,600 to 2,700, 1,200 to 1,400 (east strip)
     - 119
     - 0
     - 0
   * - 1,400, 300 and 400 (south bank corner)
     - 823
     - 739
     - 498
   * - 500 to 700, 700 (below the west bank)
     - 1,223
     - 1,216
     - 737
   * - 2,000 and 2,100, 300 to 700 (opening, east side)
     - 738
     - 732
     - 2,873

Run r44a removes the east strip's overflow and changes little elsewhere.
Run r44b relieves the two western places but moves more than it relieves
to the east side of the opening, where the register file's configuration
nets now leave for the despreader and the engine. It is not kept. The
worst endpoint of r44a's global route is the despreader's ``chip_ready``
(-6.03 ns), as in r43's routed timing, followed by lane 2's clock gate
enable and carry-save registers.

Commit 962862b keeps r44a's change. Its script gives the same global
placement as the run's, cell for cell.

Run r44a's detailed route
=========================

Run r44a's global route went into ``flow/drt.tcl`` with the rounds ending
at round 8 and 8 threads (a scratch copy; the flow runs 64 rounds at 12),
so that its routed database is written within the session:

.. list-table::
   :header-rows: 1

   * - round
     - r42
     - r44a
     - r44a time (min)
   * - 0
     - 163,399
     - 152,984
     - 20
   * - 1
     - 94,051
     - 85,079
     - 20
   * - 2
     - 81,230
     - 75,990
     - 20
   * - 3
     - 45,637
     - 41,481
     - 28
   * - 4
     - 31,707
     - 28,771
     - 16
   * - 5
     - 26,181
     - 23,410
     - 12
   * - 6
     - 23,588
     - 20,705
     - 12
   * - 7
     - 21,127
     - 19,125
     - 11
   * - 8
     - not run
     - 17,704
     - 24

Each round ends 6% to 11% below r42's. After round 8 the database holds
6,587 met1 shorts, 3,665 met2, 2,826 met3 and 1,616 met4 shorts and 1,303
met1 spacing violations, with 8.29 m of wire, and ``check_antennas``
finds 1,517 nets over the antenna rules. The east strip's markers are gone
(2,439 in r43's last report, none here), the squares below the west bank
fall from 1,954 to 1,538, and the south bank's corner stays at 3,087
(3,078). A new spot of 873 markers lies at (2,000, 700), the bottom west
corner of the east bank, the east bank's counterpart of the west bank's
corner (``r44a_drt_markers.png``). Ten squares hold 56% of the 13,010
markers.

Run r44a's routed database was extracted with the kit's maximum RC rules
(OpenRCX, the cut resistances of the technology LEF) and timed at
ss_100C_1v60 in the functional mode in a scratch session, with the route's
violations in place and no repair after routing::

    wns max -4.518
    tns max -170.187

Against r43 (-4.16 and -538 ns) the total is a third. Two endpoints lead.
The despreader's ``chip_ready`` (-4.52 ns) waits on decision store 2,
which the placer put in the lower west pocket (x 333 to 455 um), 400 um
and more west of the other stores, and whose output net has a slew of
5.88 ns. Lane 2's clock gate enable comes from the lane array's
``cur_mode`` (-3.85 ns). The rest lie
within -1.6 ns: the CG solver's ``b_exp_main`` and ``sig_im`` and lane 2's
carry-save registers. 1,320 pins are over the 1.5 ns slew limit (the worst
6.09 ns in the despreader) and 270 over their capacitance limit; the ECO
stage's electrical repair is for these, and it was not run.

Run r45: resuming r43 again
===========================

Run r45 resumes r43's routed database in a scratch loop at 6 threads. It
removes the wires of every net whose global route passes within 1 um of
the cell that the router named, and routes again. The first try, with the
wires over the user-state memory removed (255 nets), stopped on another
pin::

    [ERROR DRT-1231] Pin u_tap_rx/energy_cur\[17\]_reg/RESET_B does not have access point

With the nets around both cells removed (310), the route ran:

.. list-table::
   :header-rows: 1

   * - round
     - violations
     - time (min)
   * - 0 (the removed nets routed again)
     - 26,208
     - 4
   * - 1
     - 18,309
     - 3
   * - 2
     - 17,928
     - 1
   * - 3
     - 17,013
     - 17
   * - 4
     - 16,350
     - 16

A resumed route therefore needs the wires around such pins removed first,
and then goes on. From 17,303 (r43's end) it fell by only 5% in four
rounds, against 6% to 10% a round in r43's last rounds, and the places did
not change: the top corner of the south bank held 3,001 markers after
round 4 (3,078 in r43), the east strip 1,775 (1,856). Elsewhere the
markers move between rounds. The route at these places does not converge
by more rounds, so r45 was stopped after round 4 to free its cores for
run r46.

Within the top corner of the south bank, one square of 20 um at the
corner itself (x 1,440 to 1,460, y 420 to 440) holds 864 markers, on 97
nets: the nets from above the bank into the opening turn there, beside
the correlation unit's cells and clock leaves that the placer put against
the corner.

Run r46: corner blockages
=========================

Run r45's marker at the south bank's corner, and r44a's global route,
point at the two corners where the ring's wires turn: the top east corner
of bank 5, where the nets from the lower west enter the south opening, and
the bottom east corner of the west bank, where its read nets leave toward
the read register. Run r46 (commit 329a698) adds to r44a a soft placement
blockage of 80 um by 80 um centred on each of the two corners, so that
global placement keeps cells 40 um from them.

.. list-table::
   :header-rows: 1

   * - run
     - placed WNS / TNS (ns)
     - tree WNS / TNS (ns)
     - hold buffers, func and shift
     - global overflow (tracks)
     - global route WNS / TNS (ns)
   * - r44a
     - -1.76 / -51
     - -1.58 / -144
     - 1,486 and 7
     - 18,857
     - -6.03 / -1,006
   * - r46
     - -1.44 / -202
     - -1.66 / -203
     - 1,426 and 7
     - 16,605
     - -2.64 / -1,013

The overflow at the south bank's corner (squares 1,400, 300 and 400) falls
from 739 to 492 tracks and below the west bank (500 to 700, 700) from 1,216
to 925, while the east side of the opening rises from 732 to 1,128. The
total falls by 12%. ``make check-placed`` expects the two corner
blockages (its previous version rejected r46's database on exactly these
two), and
``make check-regions`` passes on r46's tree database: centre 57.5%, lower
pockets 58.1% and 52.0%, south opening 54.6%.

Run r46's detailed route went into a scratch copy of ``flow/drt.tcl`` at 7
threads, with the rounds ending at round 4. Its rounds, against r44a's:

.. list-table::
   :header-rows: 1

   * - round
     - r44a
     - r46
   * - 0
     - 152,984
     - 145,852
   * - 1
     - 85,079
     - 82,116
   * - 2
     - 75,990
     - 75,103
   * - 3
     - 41,481
     - 39,918
   * - 4
     - 28,771
     - 26,751

After round 3 the report holds about as many markers as r44a's (19,776
against 19,709), but at the south bank's corner 1,284 against 2,502, below
the west bank 973 against 1,102, and at the east bank's bottom west corner
465 against 864. After round 4 (118 minutes in all) the same holds: 1,214
against 2,518 at the south bank's corner, 1,245 against 1,521 below the
west bank and 587 against 1,195 at the east bank's corner, in 16,163
markers against 16,104. The routed database after round 4 is kept in the
run's folder for a resumed route.

Run r47: a third corner
=======================

Run r47 adds the east bank's bottom west corner, the spot of 873 markers
in r44a's route, to r46's two. Its global route overflows by 16,585
tracks (r46: 16,605): the east bank's corner falls from 451 to 230 and the
opening's east side from 1,128 to 697, while below the west bank it rises
from 925 to 1,012. Its timing at global route is worse, WNS -3.56 ns and
TNS -1,183 ns against -2.64 and -1,013 (the despreader's ``chip_ready``
leads again), with placed -1.51 / -137 ns and tree -1.51 / -144 ns, and
hold met after 1,363 and 10 buffers. The flow keeps two corners until
r47's detailed route, which was started at the end of this session, shows
what the third gives.

Not done
========

- No route here is clean, so antenna repair, the ECO stage, fill, DRC,
  LVS, IR drop and sign-off did not run, and hold was not timed after
  routing.
- Runs r44a, r46 and r47 route to a set round in scratch copies of
  ``flow/drt.tcl``; ``make drt`` runs 64 rounds in one session.
- Setup after routing was timed at the slow corner in the functional mode
  only, and only on r44a.
- The despreader's decision store 2, placed away from the others, and the
  lane array's clock gate enables were not changed.

