=========================================
r08: placement density and routing demand
=========================================

Run r08 tests the fix that run r07 called for: spread the centre units out
of the centre, so that global routing converges. Three outlines were placed
from the synthesised and scan-replaced netlist of commit 1add61d (RTL of
commit 87bbbe9), each through ``make cts`` in a scratch copy of the flow
that changed only ``flow/floorplan_budget.tcl``. Global routing used
``flow/grt.tcl`` (layer adjustments 0.5, 0.35, 0.2 and 0.15 on met1 to
met4) or a short diagnostic run of three congestion iterations with
``-allow_congestion``, which prints the router's final congestion report.
Nothing in the committed flow was changed by this run.

.. list-table::
   :header-rows: 1

   * - trial
     - starting utilisation
     - placement density
     - core (um)
     - placed WNS / TNS (ns)
     - after the tree WNS / TNS / hold (ns)
     - centre and core after placement
   * - a
     - 45%
     - 0.55
     - 2,628.0 x 1,751.7
     - -0.39 / -11.84
     - -3.50 / -446.4 / -2.83
     - 70.6%, 61.9%
   * - b
     - 40%
     - 0.50
     - 2,699.7 x 1,800.6
     - -0.51 / -9.89
     - -4.65 / -466.0 / -1.97
     - 63.6%, 55.2%
   * - c
     - 25%
     - 0.40
     - 3,056.7 x 2,037.3
     - -0.20 / -3.56
     - -3.08 / -366.4 / -2.71
     - 51.3%, 35.6%
   * - d
     - 25%
     - 0.30
     - 3,056.7 x 2,037.3
     - -0.86 / -25.19
     - -5.27 / -718.0 / -2.70
     - 41.3%, 36.4%

Utilisation by region is from ``make check-regions`` on each placed
database. The committed flow (run r07) places at 0.65 and left the centre at
83.1% after the tree.

What the tools printed
======================

Trials a and b ran the flow's global routing. Neither ended: trial a ran
344 extra iterations against overflow in about 2 hours 10 minutes, trial b
146, and both were stopped. The router prints no overflow until it ends. The
diagnostic run on trial b's tree gave:

::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            345772        343664           99.39%            15 /  2 / 65381
    met2            410159        385517           93.99%             4 / 30 / 59025
    met3            383808        338821           88.28%            19 /  2 / 44883
    met4            254054        186414           73.38%             2 /  9 / 20722
    Total          1393793       1254416           90.00%            40 / 43 / 190011
    [INFO GRT-0018] Total wirelength: 11921537 um
    [INFO GRT-0014] Routed nets: 123226

``r08_congestion.png`` draws the congested edges of that report (trial b),
20 um a pixel, yellow to red with the overflow. The report holds its first
20,000 edges only (52,262 of the 190,011 tracks of overflow), read by
``flow/congestion_map.py``:

::

    congestion_map: 20000 congested edges, total overflow 52262
      top level                         191159
      u_lane_array                      129418
      u_cg                               76977
      u_cbuf                             66618
      u_despread                         28259

The unit figures count each congested edge once for every net on it; "top
level" is the nets that repair and buffering created, which carry no unit
name.

The map was drawn with ``python3 flow/congestion_map.py CONGESTION.rpt
r08_congestion.png --width 2720 --height 1822.4 --bin 20``, where the report
is the ``-congestion_report_file`` of the diagnostic run. ``r08_cts.png`` is
trial b's placement after the tree, drawn by ``flow/picture.py`` in the colours
of the README's picture.

Diagnosis
=========

The overflow is not local. With the centre at 63.6% in trial b the
congested edges cover every region that holds cells, and the demand is 90%
of all the derated tracks of met1 to met4 (99% on met1). Spreading the cells
moved the congestion but did not reduce it, so the outline of run r07 cannot
be routed by placement settings alone. The cause is the design's size: 107,246
cells synthesised against about 40,000 planned, with 11.9 m of global wire
on four signal layers.

Spreading also costs the clock tree. The spread placements have longer
clock branches, and setup after the tree fell from -1.21 ns (run r06) to
-3.1 to -4.7 ns. The worst path in trial b runs from the tap receiver's
energy register to the sequencer's sort key, with the launch clock 1.7 ns
after the capture clock: the gated tap-receiver branch sits behind seven
delay buffers that the tree builder inserted for balancing.

Trial c places the same netlist at 25% starting utilisation, on a core 1.35
times the area of run r07's (die 3,076.9 x 2,059.0 um). The diagnostic route
took 22 minutes and ended with:

::

    met1            555043        377150           67.95%            12 /  1 / 23982
    met2            638206        386973           60.63%             2 / 11 / 21812
    met3            595239        356546           59.90%            13 /  1 / 15212
    met4            395813        166609           42.09%             1 /  6 / 5503
    Total          2184301       1287278           58.93%            28 / 19 / 66509
    [INFO GRT-0018] Total wirelength: 11953663 um

The total wire is the same as trial b's, and the demand falls to 59% of the
tracks, but 66,509 tracks still overflow. ``r08_congestion_c.png`` shows them
where the placer packed cells to its 0.40 density: the lane array and lanes
north-east of the user-state memory, and the CG solver in the west vertical
channel and the lower channel. The first 20,000 edges of the report give
the lane array 98,454, the nets without a unit name 83,973, the chip buffer
52,952 and the CG solver 31,093. Those units need more tracks per unit of cell
area than met1 to met4 give at 40% local density.

The same database routed with layer adjustments of 0.3, 0.2, 0.1 and 0.1
(trial c2) took 5 minutes and left 9,934 tracks of overflow, 46% of the
tracks demanded:

::

    met1            763287        421900           55.27%             5 /  1 / 3242
    met2            796825        376611           47.26%             1 /  5 / 3510
    met3            674691        316557           46.92%             6 /  1 / 2676
    met4            431615        122003           28.27%             1 /  3 / 506
    Total          2666418       1237071           46.39%            13 / 10 / 9934

``r08_congestion_c2.png`` shows what is left: the lane array north-east of
the user-state memory, the CG solver south-west of it, a band along the
east edge, and the south pin mouth. Lower adjustments leave the detailed
router less room at the pins, so this trial judges the global demand only.

Trial d spreads the cells further (density 0.30) on trial c's outline.
With the flow's adjustments its diagnostic route (13 minutes) left 53,977
tracks of overflow, 67% of the tracks demanded, against trial c's 66,509.
Routed with the low adjustments (trial d2, 8 minutes), it left 5,412
tracks of overflow with 13.2 m of wire, 10% more than trial c:

::

    met1            762267        513465           67.36%             5 /  1 / 1270
    met2            796825        472028           59.24%             1 /  7 / 2825
    met3            674691        333279           49.40%             5 /  1 / 998
    met4            431615        125451           29.07%             1 /  3 / 319
    Total          2665398       1444223           54.18%            12 / 12 / 5412

``r08_congestion_d2.png`` shows the rest in the west vertical channel, on
met4 over the two middle-row banks, and along the lane array's edge. Setup
after the tree fell to -5.27 ns, since the spread adds wire to every path
and clock branch.

Next
====

- The design must shrink toward its planned size before it is routed at the
  specified 45% starting utilisation. The reductions known so far are listed
  in the README.
- Until then, the outline for the first routed pass must come from routing
  demand, not from the 45% target, and that is a deviation from the
  specification that the README states. Trial c shows that a larger core
  alone is not enough: the local density of the lane array and CG solver
  must also stay under 0.40.
- The clock tree needs the designed structure of run r06's record before any
  timing repair.
- The RTL is not frozen, because the size reduction is an RTL change that
  this run calls for.
