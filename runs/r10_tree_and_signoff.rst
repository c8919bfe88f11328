============================================================
r10: a designed clock tree, the route and the first sign-off
============================================================

Run r10 rebuilds the clock tree stage on the stitched database of run r09
(25% outline, placement density 0.30, placed WNS -0.86 ns, TNS -25.19 ns
with ideal clocks). Every trial ran ``make cts`` in a scratch flow folder at
3 threads. Arrival spreads are from ``make check-clock`` at ss_100C_1v60
with placement parasitics. WNS, TNS and the two-corner hold figure are from
``cts_timing.txt``, which is written in a session that holds the slow and
the fast corner. Hold at each corner alone was timed in separate sessions on
the same database.

The stock tree
==============

The tree of run r09 (trial 0) spread core_clk over 2.09 ns and ant_clk over
1.46 ns::

   group                  sinks   min ps  mean ps   max ps  skew ps   limit  result
   core_clk registers     16201     5635     6564     7724     2089     375  FAIL
   ant_clk registers        350     3178     3814     4639     1461     488  FAIL
   core_clk ungated        6060     5684     6326     7078     1394     375  FAIL

Tracing every register's clock path back to its port gave three causes.

- ``repair_clock_nets -max_wire_length 400`` cut the builder's own tree
  with general buffers of 0.3 to 0.4 ns each. The earliest free register
  had one on its path and the latest had four::

     [WARNING RSZ-0065] max wire length less than 2992u increases wire delays.
     [INFO RSZ-0047] Found 39 long wires.
     [INFO RSZ-0048] Inserted 74 buffers in 39 nets.

- The builder's latency balancing padded the gated branches with chains of
  ``clkbuf_16`` (``[INFO CTS-0036] inserted 72 delay buffers``). The
  despreader's decision stores got six and its queue nine or ten, and
  arrived up to 1.4 ns after the mean free register.
- The clock gates were clustered up to 1.37 mm across (``Macro sinks will be
  clustered in groups of up to 4 and with maximum cluster diameter of
  1366.2 um``), so the gates' leaf wires were long and were cut again by
  repair buffers.

Two figures of run r09 do not come from the tree. Its worst setup path
(-5.27 ns) starts at a register whose output drives 0.405 pF with a 5.9 ns
slew: scan stitching adds such wires after placement, about 1,000 pins were
over the 0.75 ns slew limit, and nothing repaired them before this stage.
Its hold figure (-2.70 ns) is an artefact of timing both corners in one
session. The generated clock axi_clk then takes its latency up to its gate
from the other corner, so hold into the register file reads -2.7 ns at the
fast corner where the fast corner alone meets it. This is the likely cause
of the 3,827 hold violators of run r06.

The fix
=======

``flow/cts.tcl`` now builds the tree with the clock gates clustered within
250 um and no non-default rule, takes the builder's delay buffers out, and
cuts only wires over 1.5 mm. It then balances the branches on measured
arrivals. Each pass reads the late arrival at every register and SRAM clock
pin, finds for every clock net the latest arrival below it, and puts a
chain of clock buffers ahead of each subtree that is early by a stage or
more, as high in the tree as the whole subtree allows. Four passes took
under two minutes and added 629 clock buffers. The clock cells are then held
in place while slew, setup (0.25 ns margin, no buffering) and hold (delay
cells, hold into axi_clk left out for the reason above) are repaired.

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - time
     - spread, core_clk and axi_clk (ps)
     - ant_clk (ps)
     - WNS / TNS (ns)
     - hold, fast corner alone (ns)
   * - 0
     - the tree of run r09
     - 1:45
     - 2,089
     - 1,461
     - -5.273 / -718.0
     - not timed
   * - 3
     - designed tree and balancing, no repair
     - 3:36
     - 403
     - 395
     - -5.082 / -435.0
     - not timed
   * - 4
     - repair added, setup repair with buffering
     - 17:10
     - 532
     - 281
     - -1.937 / -75.0
     - -0.038, 12 violators
   * - 6, 7, 10
     - setup repair without buffering (kept)
     - 9:24
     - 355
     - 298
     - -1.130 / -70.3
     - +0.013, none
   * - 8
     - hold out of axi_clk also left out of repair
     - 9:35
     - 355
     - 298
     - -1.130 / -70.3
     - -0.011, 2 violators

In trial 4 setup repair strung 26 single-fanout ``buf_1`` into the
divider's remainder path (5 ns in all), and legalising 3,500 repair cells
pushed the pass-through stage's clock cells aside, which clocked its flops
0.2 ns late. The kept setting repairs by sizing, swaps and cloning only, and
holds the clock cells while it legalises. Trial 8 saved 1,673 hold buffers
but left two real misses on scan paths out of the register file, so it was
not kept. A trial that deleted axi_clk during hold repair stopped in the
timer with ``[ERROR ORD-2018] Pin is not ITerm or BTerm or modITerm.``

In the kept setting the slow corner alone gives WNS -1.130 ns, TNS -70.3 ns,
292 setup violators and hold +0.169 ns, and the fast corner alone hold
+0.013 ns. ``make check-clock`` passes every limit: the core_clk registers
arrive between 6.48 and 6.84 ns and the SRAM clock pins within 182 ps of
their own registers. The stage adds 629 clock buffers, 178 slew buffers and
2,381 hold buffers. The worst setup path, into the divider's remainder, was
0.86 ns short at placement already, and the clock costs it 0.09 ns.

Not checked
===========

- Hold into axi_clk is not repaired in this stage, and nothing in the stage
  checks it. Each corner alone met it in trial 7, in scratch sessions.
- The two-corner report still prints hold -2.73 ns and 863 violators, all
  of the artefact's kind in trial 7.
- Not tried: flattening nested gates, moving gates nearer their registers, a
  root buffer placed near the south pin, fixed sink cluster sizes and
  ``-distance_between_buffers``.
- About 200 slew misses on output ports (``axi_rdata``, ``axi_rresp``,
  ``axi_bresp``) were in the placed database already, and ``repair_design``
  leaves them.

Route
=====

The tree's database was taken through ``make gds`` in its own flow folder
from commit a2bd037, whose detailed routing has no antenna round (run r09
showed that the round routes the whole block again). Global routing left
2,337 tracks of overflow (met1 571, met2 939, met3 611, met4 216) and
read WNS -1.749 ns on global-route parasitics. Detailed routing ran nine
rounds in 75 minutes at 12 threads, with CI and run r09 beside it for part
of the time::

   [INFO DRT-0199]   Number of violations = 145451.
   ...
   [INFO DRT-0199]   Number of violations = 5379.
   Viol/Layer        mcon   met1    via   met2   met3   met4
   Cut Spacing          2      0      3      0      0      0
   Metal Spacing        0    500      0    324     96     50
   Short                0   2516      0   1229    522    137

The first stream of the GDS failed, because ``flow/stream.py`` emptied the
DEF's fill cell along with the cell abstracts, and the platform's fill rules
also filled met5, which belongs to the chip. The finish stage now fills
met1 to met4 only, and the stream keeps the fill cell. The database holds
128,612 cells besides fill, decap and tap cells, 10.0 m of wire and
1,148,073 vias.

Sign-off
========

``signoff run signoff/roslyn_eq.toml -D flow=build/flow_r10 --record`` ran
every check in both modes, and every check but DRC reported. The own checks ran on the same databases.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - lock, design, size, bench, coverage, mutants, gatesim, equiv
     - pass (gatesim: 24 of 24 runs on both netlists)
   * - placement, macros, grid, power, ir, corners, parasitics, sdc,
       constrained, exceptions
     - pass (power and IR drop are estimates, since the SRAM power is only
       the 5 mW per macro of the specification)
   * - slack
     - setup -2.37 ns at ss in func, 1,459 of 34,708 endpoints; hold
       -0.16 ns in func (38 endpoints), -2.63 ns in shift (93 endpoints on
       the FIFO synchronisers' scan hops)
   * - electrical
     - 8,945 pins over the slew limit at ss, 34 over capacitance
   * - clocks
     - 229 of 17,171 clock pins over 150 ps of slew at tt
   * - antenna
     - 1,460 nets
   * - routing
     - 5,379 marks, 1,636 shorts
   * - lvs
     - no connection compared: the SRAM layouts lie off their positions in
       the GDS and the fill is not on the fill layers
   * - structure
     - 10 constant outputs and 12 unread inputs not listed; with the
       interface's constant and unused bits listed afterwards, ``--only
       structure`` passes on the same database
   * - crossings
     - 368 crossings of the antenna FIFO and the resets not listed; with
       five entries added afterwards, ``--only crossings`` passes (7 of 7
       items)
   * - rtl
     - 2 outputs (``axi_rdata[28]`` and ``[30]``), an SRAM address pin and
       1,135 registers not matched to the RTL, and 2,569 RTL registers
       without a partner; the cause is not found yet
   * - drc
     - not finished: the kit's deck ran for over an hour and was stopped
       at the end of the session, so the run gave no verdict and no record
   * - make check-clock (tree database)
     - pass
   * - make check-margins
     - synthesis 40% (fail), placement 0, tree 0.25 ns; 817 endpoints that
       met the tree's margin fail after routing; routed WNS -2.365 ns on the
       project's own extraction
   * - make fit-rc
     - fail: the platform's values are 32% to 47% low in R and 14% to 29%
       low in C, and 469 of the 500 worst paths differ by more than 5%

Hold, which read -2.7 ns with the stock tree, is now within 0.16 ns in the
functional mode. The setup loss after routing comes mostly from the layer
values the flow estimates with: against extraction the endpoints lost on
average 0.235 ns between the tree and routing, and the worst paths are in
the lane array's windows and the bank slices' row registers. The fitted
values of ``make fit-rc`` are the next change to the flow. The hand-off
views (``make views``: LEF, Liberty and SPEF at three corners, netlist, SDC,
GDS) were written from this database.
