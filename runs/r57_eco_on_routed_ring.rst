========================================
Run r57: the ECO on a routed ring
========================================

The ECO stage (``flow/eco.tcl``, ``make eco``) repairs the routed database
on extracted parasitics and routes the changed nets again. It is not in the
chain yet: the finish stage reads ``routed.odb``. Run r57 tried it on run
r44a's routed database (round 8, 17,704 violations), in a scratch worktree,
at the flow of commit 0fc708f (repair) and with the route on 7 threads.

Corners
=======

A first trial, at commit 1a3201b, loaded the slow and fast corners in one
session and read the constraints once for the slow corner. Its hold repair
saw 1,221 failing endpoints, worst -2.757 ns at
``u_despread/slot_code[284]_reg/D``, and inserted 1,913 hold buffers, while
sign-off on the same database finds misses of 0.29 ns at most. With both
corners in one session, the fast corner takes the slow corner's latency of
``axi_clk`` up to its gate and the SRAMs' slow derate, as the flow's hold
stage had found before the tree (``flow/hold.tcl``). The ECO now repairs one
mode at one corner in each session, with that corner's libraries,
constraints and extraction (maximum RC at the slow corner, nominal at the
typical one, minimum at the fast one), in seven sessions: electrical and
setup in func at the slow corner, hold in func at the fast, typical and
slow corners, setup again at the slow corner, and hold in shift at the
three corners. Scan enable is left free in func for hold repair.

Repair
======

Every session's first reading agrees with sign-off's run r50 on the same
database within 20 ps.

.. list-table::
   :header-rows: 1

   * - view
     - sign-off (r50)
     - ECO before repair
     - ECO after repair
   * - func, slow, setup
     - -4.52 ns, 385 endpoints, TNS -169 ns
     - -4.518 ns, 386, TNS -170.2 ns
     - -2.019 ns, 211, TNS -102.2 ns
   * - func, slow, slew and capacitance
     - 1,320 and 270
     - 1,320 and 270
     - 363 and 49
   * - func, slow, hold
     - -0.28 ns
     - -0.283 ns, 69 endpoints (the CG solver's scan data inputs)
     - +0.025 ns
   * - func, typical, hold
     - -0.29 ns
     - -0.291 ns, 102
     - +0.019 ns
   * - func, fast, hold
     - -0.27 ns, and -0.037 ns on 133 ``pt_`` outputs
     - -0.272 ns, 293, 133 of them ``pt_`` outputs
     - +0.020 ns
   * - shift, slow / typical / fast, hold
     - -0.28 to -0.29 ns
     - -0.283 / -0.291 / -0.272 ns
     - +0.025 / +0.021 / +0.020 ns

The repair added 387 hold buffers (against 1,913 in the first trial) and 37
buffers for slew and capacitance, resized about 500 cells and cloned 17. Its
antenna round added 5,203 diodes. The repair took 17 minutes: about a
minute for each extraction and 1.5 to 3 minutes for each session.

The figures after repair are estimates. Within a session the changed nets
are estimated on the incremental global route, but each later session
reads the extraction of the routed database again, so changed nets keep
their old parasitics and new nets have none: session 1 ended at a TNS of
-17 ns and session 4 read -124 ns on the same netlist. The slow corner's
setup stays at -2.02 ns, worst at lane 2's clock gate enable.

Route
=====

The incremental route did not finish its first round. Each try stopped with
DRT-1231, a pin without an access point, on pins the ECO had not touched
(clock buffers, gates, a cell beside a hold buffer), and each retry starts
pin access (5 to 6 minutes) and round 0 again.

.. list-table::
   :header-rows: 1

   * - try
     - wires cleared first
     - round 0 reached
     - violations reported then
     - stop
   * - 1
     - none
     - 20% after 9 minutes
     - 0
     - DRT-1231 on 6 pins
   * - 2
     - 138 around those pins
     - about 45% after 20 minutes
     - 213,483
     - DRT-1231 on 3 pins
   * - 3
     - 89
     - 70% after 33.5 minutes
     - 419,384
     - DRT-1231 on 3 more pins
   * - 4
     - 93
     - pin access
     -
     - stopped by hand

The antenna round drives most of it: its diodes sit on 2,096 nets that it
judged on their global routes, and removing the wires around them takes
32,110 of the about 50,500 wires that the ECO removes. A round 0 over that
many nets on a route that still holds 17,704 violations is slower and
higher than the full route's own round 0 (152,984 in 20 minutes on 8
threads, run r44a).

What follows
============

The hold, slew and capacitance repair works on the routed ring and agrees
with sign-off, one corner a session. The route after it does not, while
the route itself is unfinished. The ECO stays out of the chain. The
repairs that need no routed wires (antenna diodes, hold with margin at
every corner, slew) belong before the detailed route, so that it runs
once; the ECO then keeps only the residual setup and hold.

Not checked: the ECO's antenna figures after repair, its setup at the
typical and fast corners after the slow corner's setup repair, and any
route of the repaired database.
