=================================
r09: the first route to the GDS
=================================

Run r09 takes the netlist of runs r04 to r08 (RTL of commit 87bbbe9,
107,246 synthesised cells) through every stage of the flow for the first
time, on the outline of run r08's trial d: 25% of the free core, a core of
3,056.7 by 2,037.3 um, and the placer's bins at 30%. It ran as ``make gds``
in ``build/flow`` from commit fdff1aa, whose clock tree stage is the stock
tree of run r06. Three faults of the flow were found on the way, and each
run was stopped and started again from the stage that changed.

Global routing did not end
==========================

With the flow's settings the router printed a stream of::

   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_tap_rx\/g_user\[2\].new_clk
   [INFO GRT-0102] Start extra iteration 1/8
   ...
   [INFO GRT-0102] Start extra iteration 7/8
   [INFO GRT-0102] Start extra iteration 1/8

The tree builder gives every clock net a non-default rule. On congestion
the router drops the rule of one net and starts its overflow rounds again,
so 2,445 clock nets can cost as many restarts: 14 in the first 20 minutes.
This is likely also why run r08's trial a did not end in 2 hours 10
minutes. The tree is now built with ``-apply_ndr none``, and the route then
ends in about 3 minutes.

Electrical repair on congested routes
=====================================

``grt.tcl`` repaired slew and capacitance on global-route parasitics inside
an incremental route. No net was done in 30 minutes. A stack trace of the
process showed it in ``FastRouteCore::getCongestionNets`` under
``GlobalRouter::updateDirtyRoutes``, called for each repaired net: with
overflow left, every reroute searched the congested edges. The repair now
runs on placement parasitics ahead of the route (279 slew and 17
capacitance violations, 31 seconds).

Antenna repair on congested routes
==================================

``repair_antennas -iterations 5 -ratio_margin 30`` after global routing
inserted 5,610 diodes in its first round and then rerouted 4,486 nets::

   [INFO GRT-0015] Inserted 5610 diodes.
   [INFO GRT-0009] rerouting 4486 nets.

The reroute was still in progress after 15 minutes, for the same reason as
the repair above. A copy of the stage without antenna repair finished in
4 minutes 21 seconds, and its database was kept. Antennas are now repaired
after detailed routing, with the fillers taken out and put back.

Figures
=======

.. list-table::
   :header-rows: 1

   * - stage
     - figure
   * - floorplan
     - 914,442 um2 of cells, 25.0% of the free core
   * - placement
     - WNS -0.86 ns, TNS -25.19 ns (ideal clocks), 36.4% of the free core
       with taps and repair
   * - clock tree (stock)
     - WNS -5.273 ns, TNS -718.0 ns, hold -2.697 ns (two corners in one
       session), core_clk spread 2.09 ns
   * - global route
     - 1,835 tracks of overflow (met1 515, met2 658, met3 547, met4 115),
       52.9% of the tracks used, 12.39 m of wire, 3 minutes 6 seconds;
       WNS -3.168 ns, TNS -1,531.5 ns, hold -2.629 ns on global-route
       parasitics
   * - detailed route
     - 144,583 violations after the first round, 4,378 after the ninth (met1
       2,177 shorts and 376 spacing), 9.99 m of wire, 1,135,660 vias,
       64 minutes at 12 threads
   * - antenna repair after routing
     - 6,839 diodes; the second detailed route started again from the
       whole block (183,724 violations after its first round, 93,956 after
       its second) and was stopped after 40 minutes, so that run r10 could
       have the cores

Run r09 wrote no routed database. Its antenna round showed that repair after
routing costs a second full route on this design, so the flow now leaves
antennas to the ECO (run r10). Its stock clock tree gave setup -5.27 ns
and a hold figure of -2.70 ns, which run r10 traces to the tree and to the
two-corner session.

Not checked: the antennas of the first route were not counted, and no
sign-off or own check ran on this run's databases after placement.
