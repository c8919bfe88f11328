================================
r07: global routing, not reached
================================

Run r07 routes the clock tree database of run r06 (trial e) globally with
``flow/grt.tcl`` on met1 to met4. Two trials were made, at 8 and 6 threads.
Neither finished, so there is no routed database, GDS, hand-off view or full
sign-off run yet.

What the tools printed
======================

::

    [WARNING GRT-0281] Net net464 has a large fanout of 17275 terminals.
    met1       Horizontal     628118        418209          33.42%
    met2       Vertical       595796        458473          23.05%
    met3       Horizontal     436532        386787          11.40%
    met4       Vertical       293810        248540          15.41%
    [INFO GRT-0101] Running extra iterations to remove overflow.
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_2_2_0_core_clk_regs

The first trial used layer adjustments of 0.5, 0.35, 0.2 and 0.15 on met1 to
met4. It ran 50 extra iterations against overflow, dropped the clock nets'
non-default rules and started a second round, and was stopped after 25
minutes. The second trial used 0.3, 0.2, 0.1 and 0.1 with
``-allow_congestion``. It ran its first 50 extra iterations in 45 minutes and
had reached iteration 35 of the second round after two hours, when it was
stopped. The router prints no overflow figure before it ends, so the
overflow is not known.

Diagnosis
=========

The centre region holds more logic than it can route. ``make check-regions``
on the clock tree database gives:

::

    core                            2029424      1280866       800321   63.1%   55.0%  FAIL
    centre                           861562       715851       497032   83.1%   55.0%  FAIL

The floorplan stage already warned of this in run r01 and every run since:
``centre: 850936 um2 free beside the memory, 632067 um2 of centre units, 135%
of it at 55% density``. The outline was set for 45% over the whole core, not
from the centre's own budget, because the units assigned to the centre (lane
array, CG solver, correlation store) are 2.3 times their planned size.

The net with 17,275 terminals is scan enable after its input buffer. The
functional mode's case value on ``scan_en`` hid its load from
``repair_design``, so placement left it unbuffered. ``flow/place.tcl`` now
lifts the case value while it repairs. A placement with that change, from the
commit that adds this record and run in a scratch folder, buffers the net to a fanout of 2 at the port
and keeps WNS -0.28 ns and TNS -2.84 ns.

Next
====

The outline must come from the centre's budget: a core wide and tall enough
that the centre units sit at 55%, or the CG solver and correlation store
moved into the horizontal channels beside the centre. Global routing is then
judged again before detailed routing starts. Both depend on the cell count,
which is the larger open item.
