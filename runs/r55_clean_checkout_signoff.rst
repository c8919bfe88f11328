=================================================
Run r55: make signoff from a clean checkout
=================================================

Run r55 is ``make signoff`` on a fresh clone of commit 1a3201b, with an
empty build folder: synthesis, scan replacement, floorplan, grid,
placement, scan stitching, clock tree, hold repair, global and detailed
routing (eight rounds on 8 threads), fill, GDS, the hand-off views, the full
sign-off in both modes and the own checks. Its RTL is that of commit
a252e65, and its flow is the flow of runs r46 and r53 with the and2_0
padding.

When the detailed route had ended, the make was stopped and started again
in the same clone at commit dd8406c, which changes only the views' SDC, the
views check and records. Every stage up to the detailed route found its
inputs unchanged by their hashes and was not run again; fill, GDS, views
and sign-off ran at dd8406c. Sign-off ended in SIGNOFF FAIL, and the
Makefile then stopped before the own checks, which commit 83179cc mends;
the own checks ran afterwards in the same clone at 83179cc, on the same
build.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, scan replacement
     - 166 s, 13 s
     - 107,796 cells, 920,220 um2 after scan replacement, 17,285 scan flops
   * - floorplan, macros, pins, grid
     - 21 s
     - die 2,760.00 x 1,952.96 um, 5,390,170 um2, starting utilization 41.8%
   * - global placement, placement with repair
     - 52 s, 507 s
     - WNS -1.44 ns, TNS -173 ns at the slow corner
   * - clock tree with setup repair
     - 451 s
     - WNS -1.66 ns, TNS -163 ns
   * - hold repair at the fast corner, func and shift
     - 79 s
     - 1,409 and 7 hold buffers, +0.050 ns in both modes
   * - global route
     - 255 s
     - 17,329 tracks of overflow (met1 6,579, met2 2,721, met3 7,410,
       met4 619), WNS -2.46 ns, TNS -1,127 ns
   * - detailed route, eight rounds on 8 threads
     - 9,140 s
     - 14,123 violations
   * - fill, GDS, views
     - 21 s, 14 s, 7.5 min
     -
   * - sign-off, both modes
     - 55 min
     - SIGNOFF FAIL
   * - own checks
     - 24 min
     - fit-rc and check-margins fail, the rest pass

From the clone to the end of sign-off the run took 4 hours and 2 minutes.
``make check-regions`` on the tree database gives the centre 57.5%, the
upper pockets 45.1% and 46.4%, the lower pockets 58.1% and 52.0%, the south
opening 54.6% and the core 56.8%, each within 65%.

Detailed route
==============

The rounds repeat run r53's to round 4 exactly, as the router's result is
fixed at a fixed thread count. Rounds 5 to 8 ran for the first time on this
flow and end below run r44a's 17,704.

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
   * - violations
     - 148,278
     - 82,548
     - 75,007
     - 41,422
     - 27,056
     - 20,991
     - 17,664
     - 15,691
     - 14,123
   * - minutes
     - 17
     - 19
     - 18
     - 22
     - 19
     - 14
     - 12
     - 11
     - 16

Sign-off counts 13,618 router violations on the routed database: 5,428
met1, 2,770 met2, 1,813 met3 and 997 met4 shorts, 1,451 met1 and 601 met2
spacing faults, and 2,593 shorts between two nets. The markers
(``r55_drt_markers.png``, north up) gather at the top east corner of the
south row's middle bank, below the west bank, beside the east bank, in the
centre beside the lane array and across the user-state memory, where the
global route left its overflow (``r55_congestion.png``).

Sign-off
========

::

   SIGNOFF FAIL roslyn_eq (not signed off): 20 passed; failed: record; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - check
     - r55
     - r50 (run r44a's database)
   * - routing
     - 13,618 router violations, 2,593 shorts
     - 17,236, 3,778
   * - drc
     - 4,426 markers in 16 rules (m1.2 2,365, m2.2 1,414, m3.2 226,
       m1.7 223, m4.2 124, npc.2 10)
     - 4,832 in 20 rules (npc.2 14)
   * - lvs
     - 290 shorts; wires touch the SRAMs' inner met1 at 6,837 points on the
       banks and 2,748 on the user-state memory
     - 253; 7,887 and 4,924
   * - antenna
     - 1,564 nets, worst ratio 9,030 against 2,956 on met4 at the
       user-state memory's ``addr0[0]``
     - 1,517 nets
   * - setup, slow corner
     - -2.09 ns, 620 endpoints, TNS -234 ns (the despreader's
       ``start_user[0]`` to ``channel_gain[0][2]``); ``axi_phase`` output
       -0.92 ns
     - -4.52 ns, 385 endpoints; -1.05 ns
   * - setup, typical and fast
     - +0.42 ns, +0.96 ns
     - +0.31 ns, +0.90 ns
   * - hold, slow / typical / fast, both modes
     - -0.21 / -0.13 / -0.13 ns on scan-data inputs (33, 64 and 188
       endpoints)
     - -0.28 / -0.29 / -0.27 ns
   * - slew and capacitance, slow corner
     - 1,453 and 286 pins; five ``scan_in`` ports meet logic without a
       port buffer
     - 1,320 and 270; the same five ports
   * - clocks
     - port skew 0.507 ns against 0.5 (22 of 386 port registers); 34
       clock pins over 150 ps at the typical corner, worst 158 ps
     - 0.63 ns; 90 pins
   * - power, IR drop
     - 172.3 mW; 0.057% (0.91 mV)
     - 172.5 mW; 0.059%
   * - goals
     - die 5,390,170 um2 against 4,900,000
     - the same
   * - record
     - setup slack -2.09 ns against -4.52 ns recorded
     - ten figures of run r10

The other 20 checks pass, among them the bench on both netlists, equiv, the
netlist against the RTL, crossings, the grid, power and IR drop. A second
run on the same database, ``--only slack,record --record``, wrote run r55's
setup and hold slack into ``runs/signoff.csv``; its other figures are run
r50's and lie within 2% of run r55's.

Own checks
==========

.. list-table::
   :header-rows: 1

   * - check
     - database
     - result
   * - ``four-state``, ``scan-sim``
     - RTL; the stitched netlist
     - pass: every control output known over 400 cycles after reset; 16
       chains shift 7,179 bits without a difference; both fault twins
       rejected
   * - ``check-regions``
     - placed
     - pass (core 51.9%); the fault twin rejected
   * - ``check-clock``
     - tree
     - pass: ``core_clk`` arrivals spread 374 ps against 375; the fault
       twin rejected
   * - ``check-pt-bus``
     - placed
     - pass: every bit passes 2 registers, 3 cycles pin to pin; the fault
       twin rejected
   * - ``fit-rc``
     - final
     - FAIL: every layer within 5% of OpenRCX (met2 capacitance -5.0%),
       but 144 of the 500 worst setup paths differ by more than 5%, worst
       -36.5% at ``u_pt_stage0/q[52]_reg/D``, mean magnitude 4.6%
   * - ``check-margins``
     - final
     - FAIL: synthesis margin 40% against 10%; 128 endpoints met the
       tree's margin and fail after routing, worst -2.09 ns at the
       despreader's ``channel_gain[0][2]``
   * - ``check-views``
     - final, views of run r55
     - pass: 1,502 arcs a corner, worst -0.027, -0.022 and -0.017 ns at
       the slow, typical and fast corners (``scan_out[12]``); the fault
       twin's two late arcs rejected

By hand, on the routed databases: ``flow/check_regions.tcl`` on
``routed.odb`` passes with the tree database's figures (core 56.8%),
``flow/check_pt_bus.tcl`` on
``final.odb`` passes, and ``flow/check_clock.tcl`` on ``final.odb`` fails:
it reads ``core_clk`` arrivals from 2.08 to 3.89 ns (mean 3.01 ns) at the
slow corner with extracted parasitics, where sign-off reads a mean of
6.19 ns at the port registers and 3.34 ns at the typical corner. The script
was written for the tree database, and its reading of a routed one was not
traced; it is not counted as a result.

Correlation
===========

``make fit-rc`` extracted the final database with OpenRCX at the slow
corner's maximum rules and fitted each layer's resistance and capacitance
per micron over 102,970 routed nets of 5 um or more (8,151 mm of wire),
against the values that the flow uses (``flow/layer_rc.tcl``).

.. list-table::
   :header-rows: 1

   * - layer
     - share of wire
     - fitted R (ohm/um)
     - flow's R, deviation
     - fitted C (pF/um)
     - flow's C, deviation
   * - met1
     - 24.7%
     - 1.6898e-03
     - 1.6830e-03, -0.4%
     - 1.9922e-04
     - 2.0066e-04, +0.7%
   * - met2
     - 33.0%
     - 1.6729e-03
     - 1.6722e-03, -0.0%
     - 2.0053e-04
     - 1.9053e-04, -5.0%
   * - met3
     - 30.9%
     - 2.3014e-04
     - 2.3127e-04, +0.5%
     - 2.4586e-04
     - 2.4944e-04, +1.5%
   * - met4
     - 11.4%
     - 2.2992e-04
     - 2.3036e-04, +0.2%
     - 2.0978e-04
     - 2.0975e-04, -0.0%

The 500 worst setup paths, estimated with the flow's values against
extraction, differ by -3.3% on average and 4.6% in magnitude; 144 differ by
more than 5%, the worst by -36.5% at ``u_pt_stage0/q[52]_reg/D``. The
worst extracted slack is -2.094 ns, as sign-off reads it.

``make check-margins`` gives the stage margins and the endpoints lost
between the tree and the route:

.. list-table::
   :header-rows: 1

   * - stage
     - margin
     - endpoints
     - WNS (ns)
     - TNS (ns)
     - failing
   * - synthesis
     - 5.000 ns, 40% (ABC target 7.5 ns), FAIL
     -
     -
     -
     -
   * - placement
     - 0.000 ns, 0%
     - 20,486
     - -1.441
     - -173.00
     - 516
   * - tree
     - 0.250 ns, 2%
     - 37,789
     - -1.583
     - -162.84
     - 376
   * - route
     -
     - 37,789
     - -2.094
     - -233.89
     - 617

Of the 37,789 endpoints compared, the mean slack changes by -0.006 ns from
the tree to the route, and 128 that met the tree's margin fail after
routing, led by the despreader's ``channel_gain[0][2]`` (1.98 ns at the
tree, -2.09 ns routed) and the operand registers and clock gates of lanes 2
to 5 (-0.6 to -1.3 ns).

The refitted layer table (``build/rcfit/layer_rc.tcl``) moves no layer by
more than 0.7% against ``flow/layer_rc.tcl`` except met2 capacitance
(-5.0%); it was not written back, so that the run stays what a clean
checkout rebuilds.

Not run
=======

- The ECO stage, which is not in the chain (run r57).
- ``signoff run --release``: the run has open items, and the release bars
  allow none.
