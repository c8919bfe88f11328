=====================================================================
r10b to r16: the finished sign-off, fitted layer values, ECO, overflow
=====================================================================

This record covers the sign-off run that first ended with a DRC verdict
(r10b), the flow change to the fitted layer values (r11), the ECO trials on
run r10's routed database, and the trials against the global overflow (r12
to r16). The databases of r10b, r11 and the ECO trials were lost with their
machine; their figures below were read from their logs and reports before
that, and the tool lines quoted are the ones kept in those notes.

r10b: sign-off on the re-streamed GDS
=====================================

The stream of run r10 found the SRAM LEFs by paths relative to the DEF's
folder. It did not find them there, so the five mirrored SRAMs lay one
outline off their places in the GDS, and LVS compared no connection. The
metal fill also went to layers that sign-off does not read as fill.
``flow/stream.py`` now gives KLayout absolute LEF paths and maps the fill of
met1 to met5 to datatype 28. It also refuses a GDS with a cell outside the
die or fill on another layer. That check was seen to fail on a DEF streamed
without the SRAM LEFs: five cells lay outside the die.

``signoff run -D flow=build/flow_r10 -j 6 --record --out build/signoff/r10b``
then ran in 50 minutes on r10's database with the new GDS, and the DRC
deck ended within it. 21 checks passed. slack, electrical, clocks, antenna,
routing and rtl gave the figures of run r10 again, and two now had figures
of their own:

- drc: 12 of the deck's 15 rule groups are broken. The counts are met1
  spacing 619, met2 spacing 461, met1 area 125, met3 spacing 45, met2 area
  23, met4 spacing 21, npc spacing 7 (beside tie cells), met2 width 4,
  via spacing 3, mcon spacing 2, met1 width 2 and met4 area 1. Most lie at
  the detailed router's unresolved shorts.
- lvs: routed wires cross the SRAMs' inner met1 and met2 at 470 points on
  the eight banks and at 2,983 on the user-state memory, and 136 shorts
  join signal and supply nets. One net, net13233, runs 430 um across the
  user-state memory on met1 and met2. The LEFs block met1 and met2 over
  the whole macro, so the detailed router did not choose these wires.
  They are global routes that went into detailed routing over blocked
  edges as overflow, and were left as violations.

The record check failed only because the pending list still held its
``record`` row. That row is removed, and ``runs/signoff.csv`` is the record
of this run.

Fitted layer values
===================

``make fit-rc`` fits each routing layer's resistance and capacitance per
micron to the OpenRCX extraction of run r10, with the via resistance of
``flow/cut_resistance.tcl``. The result is ``flow/layer_rc.tcl``, which
carries its generator's name (``flow/fit_rc.tcl`` and ``flow/fit_rc.py``).
With the fitted file, every layer lies within 5% of extraction. Of the 500
worst setup paths, 40 still differ by more than 5% (worst -11.05%, mean
magnitude 2.43%), against 469 with the platform's values. So ``fit-rc``
still fails its path limit.

r11: the flow on the fitted values
==================================

Commit 04f7008 made placement, the clock tree, global routing and the
stage reports estimate wires with ``flow/layer_rc.tcl``. It also kept the
register arrays' RTL names through synthesis (``memory_collect``,
``memory_map`` after ``hierarchy``), so a register reads ``qv[4][4]`` and
not ``qv[0][100]``. The cell count fell to 106,820 (107,237 in r10). The
shift mode now times the one chain that crosses into ant_clk against that
clock. The FIFO's crossings in shift get the func mode's 50 ns maximum
delay, and hold between core_clk and ant_clk is false there, because no
chain holds both clocks and scan enable shuts the data pins.

.. list-table::
   :header-rows: 1

   * - stage
     - r10 (platform values)
     - r11 (fitted values)
   * - placement WNS / TNS (ns)
     - -0.86 / -25.2 (r09's placement)
     - -2.84 / -2,178
   * - clock tree WNS / TNS (ns)
     - -1.13 / -70.3
     - -2.85 / -2,330
   * - global overflow (tracks)
     - 2,337
     - 7,915 (met1 2,610, met2 3,321, met3 1,611, met4 373)
   * - global route WNS / TNS (ns)
     - -1.75 / not kept
     - -3.87 / -3,022
   * - detailed routing
     - 5,379 after nine rounds, 75 minutes
     - 10,881 after nine rounds, 115 minutes at 12 threads beside other runs
   * - sign-off setup at ss (ns)
     - -2.37, 1,459 endpoints
     - -3.15, 1,577 endpoints, TNS -2,269
   * - sign-off hold (ns)
     - func -0.16; shift -2.63 (93 endpoints)
     - func -0.10 to -0.12; shift -0.38 on one port, scan_in[4] (10 endpoints)
   * - slew over 0.75 ns at ss
     - 8,945 pins
     - 2,215 pins

The fitted values are higher than the platform's, so placement now sees
the delay that r10 found only after routing. The larger figures at
placement are that delay showing earlier, not a worse design. The
shift-mode misses on the FIFO's synchroniser hops are gone. The r11
sign-off was cut off before drc, lvs, rtl, routing and record ran. So the
effect of the register names on the rtl check was not measured in r11.

r11's overflow is more than three times r10's, and the congestion map
puts most of it over the user-state memory and bank 3. In r10's database,
85 nets had wire over the user-state memory and 19 had more than 100 um of
it. The largest group is ``engine_mem_write_data[*]``. Its drivers sit
south of the macro. The macro is mirrored in x (MX), so its port 0 (din0,
wmask0, dout0, which lie on the bottom edge in R0) faces north, and every
write-data net must cross the macro or go round it.

ECO trials on run r10
=====================

``flow/eco.tcl`` is a trial stage. It is kept out of the Makefile's chain,
and the finish stage still reads ``routed.odb``. Its steps, in order:

1. Extract at the maximum and minimum RC, one session each.
2. Read each SPEF at its corner.
3. Take hold into axi_clk out of the repair, for the reason in
   ``flow/cts.tcl``.
4. Repair slew, then setup with no margin, then hold with the delay cells.
5. Legalise the new and resized cells, with every other cell locked.
6. Remove the wires of the changed nets, and route them incrementally.

On r10's database the repair took slew misses from 8,945 to 3,737 and
setup from -2.454 to -2.000 ns. TNS went from -1,182 to -299 ns, with 704
endpoints left. It inserted 186 hold buffers, which gave hold +0.02 ns.
The figures are on extracted parasitics, with estimates on the changed
nets.

Every incremental detailed route stopped about ten minutes in with
``[ERROR DRT-1231] Pin ... does not have access point``. The pin differed
from try to try: resized buffers, gates that the ECO had not touched, and
a flop's RESET_B. Leaving the antenna round out did not change that. A
second route in the same session started from a broken state (436,839
violations in its first round), so each route now runs in a session of
its own. Removing the wires of every net whose global route crosses the
named cell also did not help. A third try, which removes every signal wire
and routes again from the global routes, was still running when the
machine stopped, so it has no result. No ECO database exists, and no
figure of this trial reached sign-off.

One side effect was found: ``global_route -end_incremental
-congestion_report_file`` wrote files with garbled names into the
directory it was started from. The ECO stage no longer passes that option.

Overflow trials: r12 to r16
===========================

All four runs below were run from synthesis in their own flow folders, with
the flow of commit 04f7008 and one change each. Placement runs at 4 threads,
the clock tree at 3, and global routing at 8. r13 repeats r11 and gives the
same figures at placement and after the tree (-2.84 ns and -2.848 ns), so a
run repeats at these thread counts. Timing is at ss_100C_1v60 on the flow's
fitted layer values. The hold figure after the tree is the two-corner
artefact described in run r10's record, so it is left out here.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - placement WNS / TNS (ns)
     - after the tree WNS / TNS (ns)
     - global overflow (tracks)
   * - r13
     - none (r11 again), antenna repair on the global routes
     - -2.84 / -2,178
     - -2.848 / -2,330
     - 7,915
   * - r12
     - user-state memory in R0 in place of MX
     - -2.68 / -860
     - -2.753 / -784
     - 30,266
   * - r15
     - every macro's top edge 0.8 um to 1.4 um above a 6.9 um routing
       cell boundary (it had been 5.0 to 6.0 um above one)
     - -2.72 / -1,650
     - -3.328 / -1,490
     - 9,557
   * - r13, 40 rounds
     - r13's tree database, 40 rip-up rounds in place of 8
     - as r13
     - as r13
     - 6,571 (40 minutes in place of 4)
   * - r16
     - carry-save registers without their constant bits (RTL change,
       see the runs table)
     - -2.66 / -1,059
     - -3.076 / -1,458
     - 5,569

The R0 memory times better, but its write port on the bottom edge puts the
read data on the top edge, away from the lane array and the lower channel.
Overflow then covers a band 500 um wide from the north row to the south
row (``r12_congestion.png``). MX stays, as the specification has it.
Moving the macro edges onto the routing grid made overflow worse, so the
placement stays as it was. More rip-up rounds took ten times as long and
removed 17% of the overflow, so the flow keeps eight.

In r16, every overflowing edge over a macro has no capacity at all on any
layer. There are 621 such edges over bank 3 and 1,418 over the user-state
memory (``r16_congestion.png``). The global router keeps routes over
those edges when a detour costs more:

- 40 nets cross bank 3 from north to south. Among them are lane 2 and
  lane 3 nets (``_3368_``, ``net11737``) and ``u_cbuf/bank_rdata[144]``.
  The placer put lanes 2 and 3 partly in the upper channel and partly in
  the lower one, on either side of the bank.
- 80 nets cross the user-state memory. Among them are
  ``engine_mem_write_data[12]``, ``[13]``, ``[15]``, ``[29]`` and ``[30]``
  and the slice nets of bank 5.

These routes are what LVS found as wires over the SRAMs' inner met1 and
met2 in r10b. The cause is placement: the cells of one net lie on both
sides of a macro. It is not the router's settings. The next change is to
keep each lane, and the memory's write-data drivers, on one side of their
macro, which needs placement regions. That change was not made in this
session.

The maps ``r12_congestion.png``, ``r13_congestion.png``,
``r15_congestion.png`` and ``r16_congestion.png`` were drawn from each
run's ``grt_congestion.rpt``. The command was ``python3
flow/congestion_map.py REPORT MAP --width 3076 --height 2059``, with bins
of 20 um and north at the top. The router's report holds its first 20,000
edges, so each map shows the whole overflow of these runs.

Antenna repair on the global routes
-----------------------------------

r13 and r16 repaired antennas after global routing with ``repair_antennas
-iterations 5 -ratio_margin 30``::

   [INFO GRT-0006] Repairing antennas, iteration 1.
   [INFO GRT-0012] Found 2353 antenna violations.
   [INFO GRT-0302] Inserted 1061 jumpers for 927 nets.
   [INFO GRT-0012] Found 1524 antenna violations.
   [WARNING GRT-0243] Unable to repair antennas on net with diodes.
   [INFO GRT-0015] Inserted 4157 diodes.
   [INFO GRT-0009] rerouting 5195 nets.

The incremental route of those 5,195 nets ran on one core. It had not
ended after 65 minutes in r13 and was stopped. r16 showed the same
(3,947 diodes, 5,134 nets) and was stopped after 24 minutes of it. The flow therefore does not repair antennas
on the global routes. r16b is r16's tree database routed without that
repair, and it is the run that goes to sign-off.

r16b: route, views and the ECO trial
====================================

r16b routed r16's tree database with the flow of the commit that records
it. Global routing left 5,569 tracks of overflow and read WNS -4.312 ns, TNS
-2,312 ns. The worst endpoints are the lanes' operand registers
(``op_a_re``, ``op_a_im``), fed from the chip buffer. Detailed routing ran
eight rounds in 75 minutes at 12 threads::

   [INFO DRT-0199]   Number of violations = 106470.
   ...
   [INFO DRT-0199]   Number of violations = 10938.
   drt: 10093 violations after detailed routing
   [INFO ANT-0002] Found 1343 net violations.

``make views`` wrote the GDS, LEF, netlist and SDC, and Liberty and SPEF at
three corners. A full ``signoff run --record`` was started on it. It had
not ended when the session closed, so ``runs/signoff.csv`` still holds
r10b's figures. Among the checks it had reported by then: lock, design,
size, bench, structure, crossings, coverage, equiv, grid and placement
pass. antenna fails with 1,343 nets, the worst at ratio 890 on an address
pin of the user-state memory.

``flow/eco.tcl`` (``make eco``) ran on r16b's routed database in a copy of
its folder. Its summary lines::

   eco before: setup wns -3.598 ns, tns -1658.6 ns, hold wns -0.469 ns
   eco before: 2883 slew and 9 capacitance violations
   eco after electrical repair: 1219 slew and 4 capacitance violations
   eco after repair, before routing: setup wns -3.021 ns, tns -821.3 ns, hold wns 0.020 ns
   eco: 4051 diodes inserted
   eco: 317 more wires removed over 13 pins without access point

Tries 1 to 4 of the incremental detailed route each stopped with DRT-1231,
naming 14, 2, 10 and 11 pins. Try 5 was stopped at the end of the session.
The stage therefore gives no database yet. Destroying every signal wire and
routing again from the guides is the step left to try.
