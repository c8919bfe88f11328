===================================================
Run r67: the antenna FIFO under overlapping resets
===================================================

Run r67 lays out the block once with the antenna FIFO mended for
overlapping resets, and signs it off again. The flow ran from an empty
build folder in a worktree at commit 17257c5, the RTL change with the flow
of run r66 (commit ebc0a62), through ``make views``; sign-off and the own checks ran there at commit f981587,
whose flow inputs are the same, so make kept every stage by its input hash.

The fault
=========

Two cases in which the resets overlap failed on the RTL of run r66
(commit 8957d20, unchanged to 6ac8b6e):

* Both resets released together, with a chip at every ``ant_clk`` edge. The
  write side took chips from the third edge, while the read side waited
  nine ``core_clk`` cycles after its own reset. Eight entries, with the read
  pointer crossing back through three flip-flops, did not cover that wait,
  so the chip of the 11th edge was dropped (the 12th as well at some
  phases). It carried the only sos, so no slot began until the next one.
* The antenna reset released first. The antenna side's synchroniser of the
  core state came out of its own reset as up, so the write side opened at
  its first edge while the core was still in reset, took the chip of the
  third edge, and emptied it without counting it when the core's reset
  arrived (FIFO_DROPS 0 where 1 is due).

Both came from the write side opening on its own view of the core, which
did not say whether the read side could drain the FIFO.

The mend
========

The antenna side's synchroniser of the core state has no reset, so it
follows the core through the antenna reset (``rtl/roslyn_sync.sv`` gains
``HAS_RESET``). The core side is up only once, after its own reset, it has
seen the write side held through a new two-flop synchroniser
(``u_write_in_core``), since a held write side has a zero write pointer,
and two ``core_clk`` edges more, by when that pointer has crossed its three
flip-flops. The read side goes live with it, and the write side opens three
``ant_clk`` edges after it. The fixed nine-cycle read wait is gone. The
Specification's section Resets gives the first accepting edge once for
overlapping resets: the later of the third ``ant_clk`` edge after
``rst_ant_n`` rises and the third after the core side is up, the sixth to
tenth edge after a common release.

.. list-table::
   :header-rows: 1

   * - test
     - RTL of 6ac8b6e
     - RTL of 17257c5
   * - bench run reset, both resets released together at four phases
     - fails: STATUS 0x00000004 and SLOT_NUM 0 after the sos of the 11th
       edge, FIFO_DROPS 1 or 2
     - passes: the slot begins at the sos, FIFO_DROPS 4 or 5 (chips of
       edges 3 to 6 or 7)
   * - bench run reset, antenna reset released first, twelve phases
     - fails: FIFO_DROPS 0 at every phase
     - passes: FIFO_DROPS 1 at every phase
   * - bench runs reset and overrun, core reset alone
     - fail on the new bound (8 drops against 9 to 13, 9 against 11 to 14)
     - pass (10 drops)
   * - sign-off's crossing check, with the held state in the reset entry
     - not run
     - passes, 7 of 7 items, on run r67's floorplan database

The bench passes 12 of 12 runs (16 of 16 items, slot 45,925 cycles), with
mutants 27 of 30 and 19 of 20 and coverage 98.9% of lines and 98.3% of
branches. CI passed on a fresh clone of f981587 in 1,522 s, beside this
run's detailed route.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, scan replacement
     - 159 s, 22 s
     - 107,965 cells (108,240 for run r66), 922,697 um2 after scan
       replacement (922,853), 17,318 scan flops (17,319)
   * - floorplan, macros, pins, grid
     - 14 s
     - die 2,760.00 x 1,952.96 um as run r66, starting utilization 41.9%
   * - global placement, placement with repair
     - 48 s, 524 s
     - WNS -0.74 ns, TNS -6.96 ns at the slow corner (run r66: -0.90 and
       -7.24 ns)
   * - stitching, clock tree with setup repair
     - 6 s, 716 s
     - 16 chains of 17,318 flops, every ``scan_in`` port buffered; WNS
       -0.977 ns, TNS -84.6 ns
   * - hold repair at the fast corner, func and shift
     - 91 s
     - 1,136 and 8 hold buffers, +0.049 and +0.050 ns
   * - global route
     - 355 s
     - 17,945 tracks of overflow (met1 7,711, met2 3,104, met3 6,521,
       met4 609), WNS -4.51 ns, TNS -1,620 ns
   * - repair on the global routes
     - 1,304 s
     - setup -1.56 ns (668 endpoints, TNS -181 ns), hold +0.050 ns or more
       at every corner in both modes, 154 slew and 2 capacitance misses at
       the slow corner (2,159 and 466 before)
   * - detailed route, rounds 0 to 8 on 12 threads
     - 173 min
     - 24,163 violations after round 8 (table below)

The placement overflows by 17,945 tracks against run r66's 19,049, with
its congestion in the same places (``r67_congestion.png``): along the lane
array and the CG solver in the centre, beside the west bank and at the south
opening. The detailed route falls faster than run r66's at every round and
ends at 24,163 violations against 40,560, still above run r55's 14,123.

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
     - 125,510
     - 97,255
     - 91,662
     - 54,536
     - 38,765
     - 31,642
     - 28,717
     - 26,666
     - 24,163
   * - run r66
     - 157,675
     - 111,191
     - 103,594
     - 68,388
     - 54,728
     - 48,641
     - 44,653
     - 42,347
     - 40,560

Sign-off
========

Sign-off ran at commit f981587 with ``--record``, which wrote
``runs/signoff.csv``, and ``make -k own-checks`` ran beside it (47 minutes
for sign-off)::

   SIGNOFF OPEN roslyn_eq (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r67
     - r66
   * - slack
     - setup -0.88 ns at the slow corner in func (128 of 35,006 endpoints,
       24.5 ns in all), ``u_engine/u_cg/tail_valid_reg/Q`` to
       ``u_engine/u_cg/sig_im[21]_reg/D``, 103 endpoints in the lane array;
       ``new_taps`` to ``overrun_seen`` -0.45 ns; ``axi_phase`` output
       -0.30 ns; hold -0.019 ns at the fast corner in both modes
       (2 endpoints, the correlation's ``store_im[11][12]`` to the
       despreader queue's scan input)
     - setup -0.70 ns (22 endpoints), led by ``new_taps`` to
       ``overrun_seen``; ``axi_phase`` -0.81 ns; hold -0.066 ns,
       ``pt_out`` hold -0.029 ns
   * - electrical
     - 341 slew and 41 capacitance misses at the slow corner, 78 and 25
       slew misses at the typical and fast ones
     - 353 and 35, 37 and 23
   * - clocks
     - port registers within 0.5 ns; 38 clock pins over 150 ps at the
       typical corner (173 ps)
     - port registers 0.582 ns (219 of 386), 70 pins (164 ps)
   * - routing
     - 17,788 router violations, 8,320 met1 shorts
     - 19,530, 7,728
   * - antenna
     - 1,400 nets
     - 1,432
   * - drc
     - 5,154 markers in 12 rules, none npc.2
     - 7,395 in 14 rules
   * - lvs
     - 266 shorts, 9,139 and 2,541 wires touching the banks' and the
       user-state memory's inner met1
     - 251 shorts, 6,793 and 4,297
   * - ir
     - 0.21% (3.3 mV)
     - 0.21%
   * - power
     - 171 mW
     - 170 mW
   * - goals
     - die 5,390,170 um2 against 4,900,000 (listed)
     - the same

The bench, coverage, mutants, equivalence, the netlist against the RTL,
crossings, gate-level simulation, the grid, placement, macros, exceptions,
the SDCs, corners and parasitics pass as in run r66. The worst setup path
moved to the CG solver's tail and the lane array; the overrun comparison's
path, an RTL matter noted with run r66, still misses by 0.45 ns.

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``, ``scan-sim`` and their fault runs
     - pass (16 chains, 17,318 flops, 7,178 bits compared); the faults
       rejected
   * - ``check-regions`` and fault
     - pass (centre 52.8%, core 52.1%); the crowded pocket rejected
   * - ``check-clock`` (tree) and fault
     - FAIL, 502 ps against 375 (6.63 to 7.13 ns; run r66: 358 ps), every
       gated branch within its limit; the fault rejected. The cause of the
       late registers was not traced.
   * - ``check-clock-routed``
     - FAIL, 959 ps (5.72 to 6.68 ns), the ungated branch 576 ps, the
       user-state memory's clock pin 379 ps from its registers
   * - ``check-pt-bus``, fault, routed
     - pass; the fault rejected
   * - ``fit-rc``
     - FAIL, layers within 5% (met2 capacitance -4.3%), 116 of 500 paths
       over 5%, worst +18.18% at ``axi_phase``
   * - ``check-margins``
     - FAIL, synthesis 40%; 59 endpoints that met the tree's margin fail
       after routing, all in the lane array, worst lane 2's clock gate
       enable at -0.519 ns
   * - ``check-views`` and fault
     - pass, within 2 ps at every corner; the late arcs rejected
   * - ``check-sram-slew`` and fault
     - pass, 88 live and 108 tied pins, worst
       ``u_cbuf/g_bank[4].u_bank/u_sram/u_macro/addr0[4]`` at 0.589, 0.371
       and 0.279 ns (slow, typical, fast) in both modes; the fault run's
       1 pF net rejected at 19.383 ns

Not checked: the bench's overlapping-reset cases place every antenna
release at least 1 ns from an ``ant_clk`` edge, count the drops of case 1
without locating them, and send one chip per phase in case 2. The
stand-alone FIFO simulation that swept release phases while the mend was
written is not part of the project.
