=========================================================
Run r50: full sign-off of the ring's best routed database
=========================================================

Every sign-off figure of DRC, LVS, antennas, IR drop and extracted timing
in this repository came from runs r10 and r10b on the former bank grid.
Run r50 is the first full ``signoff run`` on the edge ring. It reads run
r44a's routed database, the route with the fewest violations so far
(17,704 after round 8 of the detailed route, RTL a252e65, flow of commit
962862b with a scratch copy of ``flow/drt.tcl`` ending at round 8). The
database was filled by ``flow/finish.tcl`` and streamed by
``flow/stream.py`` with the arguments of the ``gds`` target, both from
commit 23ac50b, and ``signoff run signoff/roslyn_eq.toml`` ran on it in
both modes with the sign-off configuration of that commit. The run took
55 minutes beside two detailed routes. Nothing was repaired after
routing: no ECO ran. The verdict is SIGNOFF FAIL, from the ``record``
check alone (``runs/signoff.csv`` held run r10's figures); every other
miss stands in ``signoff/pending``.

What passes
===========

``design``, ``size``, ``bench``, ``coverage``, ``mutants``, ``gatesim``
(24 runs of the bench on the synthesised and the final netlist),
``equiv``, ``rtl`` (212 of 212 outputs and 17,240 of 17,483 registers'
next states proved equal to the RTL, 243 of 52,800 compare points resting
on 64 random runs of 20,000 cycles), ``structure``, ``crossings``,
``placement``, ``macros``, ``grid``, ``parasitics``, ``corners``,
``power`` (172.5 mW on the bench's workload, 65.9 mW of it in the
macros), ``ir``, ``sdc``, ``constrained`` and ``exceptions``.

The static IR drop is 0.050% on VPWR and 0.059% on VGND (0.94 mV, at a
clock buffer in the centre) against 3%, with the supplies taken as ideal
on the 70 met5 pin shapes of each net, which is how the block's supply
pins are defined. The drop from the chip's bumps to those pins is the
chip's.

What fails
==========

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - routing
     - 3,778 shorts between nets; rule markers: met1 shorts 6,328, met2
       3,751, met3 2,679, met4 1,548, met1 spacing 1,257, met2 751, met3
       419, met4 468, and 34 cut markers
     - the detailed router's unresolved violations after round 8
   * - lvs
     - the GDS holds every shape and cell of the database; wires touch the
       SRAMs' inner met1 at 7,887 points on the banks and 4,924 on the
       user-state memory, and 253 shorts join nets
     - wires that the router left over the macros where it found no legal
       path, at the bank corners and the user-state memory's pins
   * - drc
     - 4,832 markers in 20 rules: m1.2 2,117, m2.2 1,745, m3.2 321, m1.7
       275, m4.2 190, m2.7 111, npc.2 14, ct.2 12, m3.7 11, m1.1 7, m2.1
       6, via2.2 5, via2.1a_b 4, via.2 3, and six rules with one or two
     - the router's violations, except npc.2: all 14 lie at the left edge
       of an ``and2_0`` cell whose neighbour abuts it (six decap cells,
       the rest logic); the flow pads only the tie cell
   * - antenna
     - 1,517 nets, worst ratio 1,304 against 400 (``cb_wr_addr[10]`` on
       met3 at a gain buffer's input)
     - the flow repairs antennas on the global routes only when the route
       leaves no overflow, and no repair runs after routing
   * - slack
     - setup -4.52 ns at the slow corner in func (385 of 34,936
       endpoints, 169 ns in all), from the scrambler's ``ready_reg`` to
       the despreader's ``chip_ready_reg`` through decision store 2;
       ``axi_phase`` output -1.05 ns; hold -0.28, -0.29 and -0.27 ns at
       the slow, typical and fast corners on scan-data inputs of the CG
       solver's registers (69, 96 and 160 endpoints); pass-through outputs
       -0.037 ns hold at the fast corner (133 of 202 outputs). The typical
       and fast corners meet setup (+0.31 and +0.90 ns), and shift meets
       setup at every corner.
     - decision store 2 placed 400 um from the other stores (slew 5.9 ns
       on its output); hold repaired on the tree's estimate only, before
       routing
   * - electrical
     - 1,320 pins over the slew limit and 270 over their capacitance
       limit at the slow corner (worst ``u_despread/_10705_/A1`` at
       6.09 ns against 1.5, and the clock buffer ``clkbuf_1_1_0_core_clk``
       at 1,398 fF against 1,017); 132 and 23 at the typical corner, 27 and
       14 at the fast one
     - no repair after routing
   * - clocks
     - core_clk's port registers spread 0.63 ns around their mean at the
       slow corner against 0.5 (262 of 386, the pass-through stage's
       ``q[17]`` earliest at 5.95 ns against a mean of 6.58 ns); 90 of
       17,285 clock pins over the typical corner's 150 ps slew limit,
       worst 195 ps at the CG solver's ``rv`` registers
     - the pass-through stages sit at the core's west and east edges,
       far from the tree's centre
   * - goals
     - die 5,390,170 um2 against 4,900,000
     - the 42% outline, a listed miss
   * - record
     - ten figures differ from ``runs/signoff.csv``
     - the file held run r10's figures, from the former grid; a second
       run on the same database, ``--only
       placement,exceptions,slack,power,routing,goals,record --record``,
       wrote run r50's figures into it

Figures of the run: 122,530 placed cells, 1,214,149 um2 of cell area,
8.29 m of wire (met1 2.13 m, met2 2.76 m, met3 2.53 m, met4 0.87 m),
1,117,217 vias, 17,236 router violations as sign-off counts them, clock
arrival 6.58 ns at the slow corner, 75,566 timed endpoints.

What follows
============

Apart from the route itself, the misses that an ECO after routing
repairs are slew, capacitance, hold and antennas. The ``npc.2`` markers
need the ``and2_0`` cell padded like the tie cell. The setup miss and the
worst slew share one cause, the placement of decision store 2.

Own correlation checks on the same database
===========================================

``make fit-rc`` and ``make check-margins`` ran on the same final
database, with run r44a's placed and tree databases for the margins.

- ``fit-rc``: OpenRCX at the maximum corner over 100,549 routed nets
  (8.23 m of wire). The flow's layer values lie within 5% of the fit on
  every layer (met1 R -0.3%, C +1.4%; met2 R -0.1%, C -5.0%; met3 +0.5%,
  +1.7%; met4 +0.4%, -0.3%). Of the 500 worst setup paths, 174 differ from
  extraction by more than 5%, worst -31.7% on the despreader's
  ``chip_ready`` path, whose 5.9 ns slew the estimate does not follow;
  mean magnitude 5.3%. The check fails.
- ``check-margins``: synthesis 40% of the period (fails), placement 0%,
  tree 2%. WNS -1.76 ns placed, -1.47 ns after the tree, -4.52 ns routed;
  153 endpoints that met the tree's margin fail after routing (run r10:
  817), most in lanes 2 and 3 and the lanes' clock gates, worst -1.34 ns
  at lane 3's clock gate. The check fails.
