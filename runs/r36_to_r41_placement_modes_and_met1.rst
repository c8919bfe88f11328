=============================================================
Runs r36 to r41: placement modes, the read stage and met1
=============================================================

Global placement had always run with ``-skip_io``. That option leaves the
pins out of the placement and also turns the timing-driven and
routability-driven modes off, so the ``-timing_driven`` flag beside it did
nothing and the script's comment was wrong. Runs r36 to r40 measure what
the other modes give on the ring floorplan of run r35, with the RTL of
commit fe5936f (r36, r37) and with the read stage of commits daf74df and
a252e65 (r38 to r40). Every run uses the 42% outline and the 54.28 um met4
straps of r35, and is judged at global route.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - global placement
     - its time
     - placed WNS / TNS (ns)
     - tree WNS / TNS (ns)
     - hold buffers, func and shift
     - global overflow (tracks used)
     - global route WNS / TNS (ns)
     - wire (m)
   * - r35
     - fe5936f
     - wirelength, pins left out
     - about 1 minute
     - -1.62 / -72
     - -1.85 / -109
     - 1,380 and 9
     - 1,078 (52.7%)
     - -2.40 / -560
     - not kept
   * - r36
     - fe5936f
     - timing-driven, with pins
     - 53 minutes
     - -1.65 / -760
     - -1.79 / -867
     - 2,326 and 10
     - 7,863 (55.8%)
     - -6.63 / -2,902
     - 10.79
   * - r37
     - fe5936f
     - timing- and routability-driven, with pins
     - 62 minutes
     - -1.37 / -1,188
     - -2.02 / -616
     - 2,415 and 15
     - 10,488 (61.5%)
     - -8.42 / -2,939
     - 11.90
   * - r38
     - a252e65
     - timing-driven, with pins
     - 49 minutes
     - -2.00 / -638
     - -1.46 / -260
     - 1,999 and 11
     - 8,844 (54.9%)
     - -3.60 / -1,700
     - 10.61
   * - r39
     - a252e65
     - wirelength, pins left out
     - 48 seconds
     - -1.75 / -133
     - -1.40 / -204
     - 1,150 and 9
     - 708 (52.0%)
     - -2.25 / -643
     - 10.04
   * - r40
     - a252e65
     - wirelength, with pins
     - 58 seconds
     - -0.99 / -165
     - -1.58 / -503
     - 2,157 and 10
     - 12,513 (54.8%)
     - -3.61 / -2,161
     - 10.52

Hold is +0.04 to +0.05 ns in both modes at the fast corner alone after
repair in every run.

Placement with the pins
=======================

With the pins in the placement, the lane array leaves the middle of the
core and spreads across the lower half of the middle band into the west
pocket, beside the chip buffer's slices there (``r40_placed.png``, against
``r39_placed.png``). Its wide buses to the lanes and the chip buffer then
cross the gap beside the west bank, where the global route of r36 piles up
(x 450 to 770 um). This happens with the pins alone (r40) and with the
pins and the timing-driven mode (r36, r38), so the pins cause it. Placed
timing looks better with the pins (r40, -0.99 ns), but the tree and the
global route undo that, since the long buses come back as overflow and as
slew misses of up to 8.8 ns on the global routes (r36).

The timing-driven mode keeps the buffers of its own repair (GPL-0107, 6.5%
and then 2.1% of the area in r36), raising the placer's target density
from 0.45 to 0.51, and takes 50 to 60 minutes, against about one minute
without it. The routability-driven mode (r37) inflated cells by 49%
(GPL-1012), could not reach its congestion target (GPL-0089) and packed
the cells to a target density of 0.77. Its overflow was the worst of all.

None of these modes is kept. Commit 04856f3 places by wirelength with the
pins left out, as up to r35, and its comment now says what the command
does. CI is back to a one-minute global placement; with the timing-driven
mode a CI run took 3,860 s.

The read stage
==============

Runs r39 and r35 differ only in the RTL: r39 has the chip buffer's second
read register at the mux tree's last merge and the sequencer's read queue.
The lane array's chip request counters (``feed_req``, ``corr_req_pass``),
which led r35's global route at -2.31 ns, are no longer among the worst
endpoints. The tree's WNS improves from -1.85 to -1.40 ns, the global
overflow falls from 1,078 to 708 tracks, and the hold repair needs 1,150
buffers against 1,380. The worst endpoints at global route are now the CG
solver's ``b_exp_main`` (-2.25 ns) and ``sig_im`` (-2.15 ns), the lanes'
carry-save accumulators (``cs_carry_re``, -2.17 ns, with slews of 4.2 ns on
lane 1's nets) and the lane array's window registers ``win[15]`` and
``win[12]`` (-2.03 ns). Placed, the worst register paths are the window
registers at -0.88 ns; the placed WNS of -1.75 ns is the ``axi_phase``
output, whose budget counts the clock latency before the tree is built.

The overflow left in r39 (``r39_congestion.png``) lies beside the west
bank, where the read mux, the sequencer and the lane array meet, at the
middle of the south row's top edge, and in a short column at the
correlation unit.

``make check-placed`` passes on r39's placed database (0.522 placed,
taps and buffers included, the die area listed), and ``make
check-regions`` on its database after the tree and hold repair gives the
centre 57.1%, the pockets 51.1 to 62.1%, the south opening 53.7% and the
whole core 57.1%, each within 65%.

Detailed routing of r39
=======================

Run r39's global route (708 tracks of overflow) went into detailed routing
at 12 threads, and was stopped after the third round, since it repeated
r35's course::

    [INFO DRT-0199]   Number of violations = 152051.
    [INFO DRT-0199]   Number of violations = 117722.
    [INFO DRT-0199]   Number of violations = 110040.

After the third round 73,515 violations are met1 shorts and 15,703 met1
spacing, against 11,492 met2 shorts and 3,272 met3 shorts. Met1 carries
2.52 m of the 7.86 m of wire after the first round, nearly as much as met2
(2.42 m), while met4 carries 0.70 m. The global route had used met1 to
58.9%, met2 to 51.7%, met3 to 60.3% and met4 to 29.3%: the horizontal
layers (met1 and met3) are full, the vertical ones are not, and the
global router counts on met1 tracks that the detailed router needs for
the cells' pin access.

The report of the third round holds 8,610 met1 short markers, nearly all
between two signal nets (68 touch a supply net). By the units of the nets
involved, the CG solver takes 25% of them, the despreader 15%, the
correlation unit 14%, the lane array outside the lanes 11%, the top-level
repair buffers 9%, the sequencer 7% and the chip buffer 7%. The six lanes,
a quarter of the cells, take 5%. Over the lanes' columns in the east the
route is nearly clean, as in r31 and r35.

Met1 in the global route (r41)
==============================

Run r41 routes r39's tree database again with met1 keeping 40% of its
tracks in the global route (an adjustment of 0.6 in place of 0.3), the
other layers unchanged, and then three rounds of detailed routing. The
global route reports far more overflow, since the horizontal demand no
longer fits::

    met1   302963   242857   80.16%   6 /  1 /  7205
    met2   652337   430716   66.03%   1 / 10 /  3426
    met3   528398   404506   76.55%   6 /  1 /  8059
    met4   354293   126307   35.65%   1 /  3 /   716

and its setup reads -6.79 ns on the detoured routes. The detailed route,
however, converges further than r39's::

    [INFO DRT-0199]   Number of violations = 163399.
    [INFO DRT-0199]   Number of violations = 94051.
    [INFO DRT-0199]   Number of violations = 81230.

Met1 shorts fall from 79,985 (r39's first round) to 42,083 in the first
round and then stay near 40,000 (40,307 after the third), while met3
shorts fall from 44,629 to 7,902 and met2 shorts from 26,586 to 13,720.
Met1 carries 2.09 m of the 8.39 m of wire against 2.52 of 7.86 m in r39.
The global route's adjustment is kept (commit cbc358e), because the
detailed route is the one that must close. The route still does not
converge: the met1 shorts that remain do not fall between rounds, and
the setup of the routed database has not been extracted. Both runs say
that the horizontal wiring of the units named above exceeds what met1
and met3 can carry at this outline.
