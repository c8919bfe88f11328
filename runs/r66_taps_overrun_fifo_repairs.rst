=====================================================================
Run r66: taps in use, the overrun rule, the FIFO resets, SRAM pin slew
=====================================================================

Run r66 lays out the block once with four repairs, and signs it off again.
The flow ran from an empty build folder in a worktree at commit ebc0a62
(RTL of 8957d20, the same tree), through ``make views``; sign-off and the
own checks ran there at commit 4647a1e, whose flow inputs are
those of ebc0a62, so make kept every stage by its input hash. The detailed
route runs its eight rounds on 12 threads, no longer 8 (``flow/drt.tcl``),
so its round figures do not repeat run r65's.

Repairs
=======

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - fault
     - cause and mend
     - test, before and after
   * - a user took part with taps never taken into use
     - The tap receiver set a user's tap-valid bit on the last word of a
       message, which goes into the next-taps region, while taps reach the
       taps region h only at the exchange of a solve. After a message cut
       by a later header the user was solved, filtered and cancelled from a
       region never written since reset. The bit now marks taps in use and
       is set at the exchange (``rtl/roslyn_tap_rx.sv``); the sequencer
       takes the enabled users with taps in use.
     - bench run tap_unused. RTL of 1174ba5: TAP_STATE 0x11 where 0x10 is
       expected, user 0's first soft word 0x00000000, SKIPPED 1 where 2 is
       expected, 1,286 mismatches. RTL of 8957d20: passes, 3,840 of 3,840
       words.
   * - a slot was dropped during its solve
     - The sequencer counted the slot start S as needed in every phase but
       the jobs phase. From the end of the correlation until the
       participants are chosen it now counts S plus the lowest offset of
       the enabled users with taps in use or a complete new message, and no
       chip when there is none (``rtl/roslyn_seq.sv``).
     - bench run overrun_solve, W - S about 4,430 during the solve. RTL of
       1174ba5: STATUS 0x701 with 4,124 chips sent from the sos,
       OVERRUNS 1, none of 1,920 words. RTL of 8957d20: passes, 1,920 of
       1,920 words.
   * - the antenna reset cleared the FIFO's read side asynchronously while
       the core ran
     - The read side's reset was the antenna reset passed through a
       reset synchroniser clocked by ``core_clk``, which asserts at once, and
       the chip register, the writer's take and bank and the drop count
       sampled that read side every cycle under the core reset alone. Each
       half is now cleared by its own domain's reset only, and the other
       domain's reset, exported with a late release, reaches it through a
       two-flop synchroniser that clears and holds it at its own edges. The
       pointers and the drop count cross through three flip-flops, so a
       half is held before the other's cleared pointer arrives
       (``rtl/roslyn_ant_fifo.sv``, ``rtl/roslyn_sync.sv``).
     - sign-off's crossing check with the reset entry narrowed to the other
       domain's first synchroniser stages. RTL of 1174ba5 (synthesised and
       floorplanned in a scratch worktree): fails, "4 crossings with no
       [[crossing]] entry", among them ``u_rst_ant.stage2_reg`` to
       ``u_fifo.u_ant_in_core.stage2_reg`` and ``u_rst_core.stage2_reg`` to
       ``u_fifo.u_core_in_ant.stage2_reg``. RTL of 8957d20 (run r66's
       floorplan database): passes, 7 of 7 items.
   * - SRAM address and mask pins held to 1.5 ns under an exception that
       said 0.75 ns
     - Both SDCs set 1.5 ns on the design since commit 1bd610b, and an SDC
       limit reaches only ports, clocks and the whole design. The flow's
       copies of the SRAM views now carry 0.75 ns on exactly those pins
       (``flow/tech/setup.py``), so repair holds their nets to it, and the
       exception's reason says that sign-off holds them to 1.5 ns.
     - ``make check-sram-slew`` on the routed database, and its fault run
       with 1 pF on one live ``addr0`` net (results below).

The bench passes 12 of 12 runs (16 of 16 items), with the slot at 45,925
cycles, mutants 27 of 30 and 18 of 20, and coverage 98.9% of lines and
98.3% of branches; the four-state simulation passes. The old RTL fails
tap_unused, overrun_solve and reset (TAP_STATE 0x11) and passes the other
nine runs. CI passed on a fresh clone of 4647a1e in 1,157 s, beside this
run's detailed route.

Stages
======

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - result
   * - synthesis, scan replacement
     - 131 s, 17 s
     - 108,240 cells (107,796 for run r55), 922,853 um2 after scan
       replacement (920,220), 17,319 scan flops (17,285)
   * - floorplan, macros, pins, grid
     - 12 s
     - die 2,760.00 x 1,952.96 um as run r55, starting utilization 41.9%
   * - global placement, placement with repair
     - 42 s, 530 s
     - WNS -0.90 ns, TNS -7.24 ns at the slow corner (run r55: -1.44 and
       -173 ns)
   * - stitching, clock tree with setup repair
     - 8 s, 372 s
     - 16 chains of 17,319 flops, every ``scan_in`` port buffered; WNS
       -0.855 ns, TNS -27.7 ns
   * - hold repair at the fast corner, func and shift
     - 82 s
     - 1,214 and 6 hold buffers, +0.044 and +0.050 ns
   * - global route
     - 302 s
     - 19,049 tracks of overflow (met1 7,739, met2 3,399, met3 7,212,
       met4 699), WNS -3.96 ns, TNS -1,417 ns
   * - repair on the global routes
     - 947 s
     - setup -1.45 ns (294 endpoints, TNS -77 ns), hold +0.050 ns or more
       at every corner in both modes, 212 slew and 3 capacitance misses at
       the slow corner (2,344 and 490 before)
   * - detailed route, rounds 0 to 8 on 12 threads
     - 198 min
     - 40,560 violations after round 8 (table below); 1,432 nets and 1,673 pins over the antenna rule, by the router's own count

The global route of run r60, with run r55's placement and the same straps,
overflowed by 11,617 tracks; this placement overflows by 19,049. Its
congestion (``r66_congestion.png``) gathers along the lane array and the CG
solver in the centre, beside the west bank and at the south opening, as in
run r61 (``r61_congestion.png``), but the centre's band is denser. By unit,
the overflowing boxes' nets belong to the lane array (75,439 box-nets), the
top level (38,557), the CG solver (31,542), the chip buffer (21,317) and
the despreader (18,292). The cause of the difference was not traced.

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
     - 157,675
     - 111,191
     - 103,594
     - 68,388
     - 54,728
     - 48,641
     - 44,653
     - 42,347
     - 40,560
   * - run r55 (8 threads)
     - 148,278
     - 82,548
     - 75,007
     - 41,422
     - 27,056
     - 20,991
     - 17,664
     - 15,691
     - 14,123


Sign-off
========

Sign-off ran at commit 4647a1e with ``--record``, which wrote
``runs/signoff.csv``, and ``make -k own-checks`` ran beside it (its 42
minutes and the own checks' 26 overlapped)::

   SIGNOFF OPEN roslyn_eq (not signed off): 20 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical, goals; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - check
     - r66
     - r55
   * - slack
     - setup -0.70 ns at the slow corner in func (22 of 35,007 endpoints,
       8.9 ns in all), ``u_tap_rx/new_taps[0]_reg/Q`` to
       ``u_engine/u_seq/overrun_seen_reg/D``; ``axi_phase`` output
       -0.81 ns; hold -0.066 ns at the fast corner in both modes
       (5 endpoints, ``u_pt_stage1/q[1]`` to bank 3's ``rdata[22]`` scan
       input), ``pt_out`` hold -0.029 ns (132 of 202)
     - setup -2.09 ns (620 endpoints), ``axi_phase`` -0.92 ns, hold
       -0.21 ns
   * - electrical
     - 353 slew and 35 capacitance misses at the slow corner, 37 and 23
       slew misses at the typical and fast ones
     - 1,453 and 286 at the slow corner
   * - clocks
     - port registers 0.582 ns around their mean (219 of 386), 70 clock
       pins over 150 ps at the typical corner (164 ps)
     - 0.507 ns (22 of 386), 34 pins
   * - routing
     - 19,530 router violations, 7,728 met1 shorts, 12,187 shorts between
       nets
     - 13,618
   * - antenna
     - 1,432 nets
     - 1,564
   * - drc
     - 7,395 markers in 14 rules, none npc.2
     - 4,426 in 16 rules, 10 npc.2
   * - lvs
     - 251 shorts, 6,793 and 4,297 wires touching the banks' and the
       user-state memory's inner met1
     - 290 shorts, 6,837 and 2,748
   * - ir
     - 0.21% (3.3 mV), met4 straps at 217.12 um
     - 0.06% at 54.28 um
   * - power
     - 170 mW
     - 172 mW
   * - goals
     - die 5,390,170 um2 against 4,900,000 (listed)
     - the same

The worst setup path is new: the mend of the overrun rule forms the users
with taps from ``new_taps`` and ``taps_in_use``, takes their lowest
offset and compares it with W - S into ``overrun_seen`` in one cycle, and
the tap receiver's flops sit far from the sequencer. Registering the lowest
offset would take the path apart at the cost of one more cycle before a
drop; that is an RTL change and needs another layout.

Own checks:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``four-state``, ``scan-sim`` and their fault runs
     - pass (16 chains, 17,319 flops, 7,177 bits compared); the faults
       rejected
   * - ``check-regions`` and fault
     - pass (centre 52.7%, core 52.0%); the crowded pocket rejected
   * - ``check-clock`` (tree) and fault
     - pass, 358 ps against 375; the fault rejected
   * - ``check-clock-routed``
     - FAIL, 947 ps (5.95 to 6.89 ns), the ungated branch 470 ps
   * - ``check-pt-bus``, fault, routed
     - pass; the fault rejected
   * - ``fit-rc``
     - FAIL, layers within 5% (met2 capacitance -4.5%), 15 of 500 paths
       over 5%, worst -8.04%
   * - ``check-margins``
     - FAIL, synthesis 40%; one endpoint that met the tree's margin fails
       after routing (``op_a_re[3]`` of lane 2, -0.074 ns)
   * - ``check-views`` and fault
     - pass, within 3 ps at every corner
   * - ``check-sram-slew`` and fault
     - pass, 88 live and 108 tied pins, worst
       ``u_cbuf/g_bank[2].u_bank/u_sram/u_macro/addr0[4]`` at 0.520, 0.327
       and 0.246 ns (slow, typical, fast) in both modes; the fault run's
       1 pF net rejected at 19.373 ns


Not done
========

- The layout was run once, as asked, so the new setup path and the
  placement's higher overflow stay as they are. The cause of the overflow
  (19,049 against 11,617 tracks) was not traced beyond the map.
- No repair ran after routing, and the route was not resumed.
- The crossing check before the mend ran on a floorplan database of the
  old RTL, not on a routed one.
- The lock check is not applicable in the worktree where sign-off ran,
  as in run r55.

