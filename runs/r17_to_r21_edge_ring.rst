=====================================
Runs r17 to r21: edge-ring floorplan
=====================================

The bank grid of runs r10 to r16b overflowed over the user-state memory and
bank 3, where no layer has capacity, because logic sat on both sides of
those macros. The floorplan was replaced by the edge ring of the
specification's floorplan section: every bank flush with the core edge, the
memory 40 um below the north edge, soft blockages over the four 40 um pin
channels, and the outline derived from 45% of the placeable core. All four
runs use the RTL of commit 8a9b56b.

.. list-table::
   :header-rows: 1

   * - item
     - r16b (grid, 25%)
     - r18 (edge ring, 45%)
   * - die
     - 3,076.0 x 2,059.0 um, 6.33 mm2
     - 2,679.5 x 1,776.2 um, 4.76 mm2 (aspect 1.51)
   * - starting utilization of the placeable core
     - 25.0%
     - 44.9%
   * - signal pins of each macro on tracks
     - 2 to 16 of 121
     - 40 of 121 (39 of 119 on the memory)
   * - global route of the unrepaired placement
     - not run
     - 787 tracks of overflow, 7.38 m of wire
   * - placed WNS / TNS (ss, estimated wires)
     - -2.66 / -1,059 ns
     - -4.70 / -219 ns
   * - after the clock tree
     - -3.08 / -1,458 ns
     - -12.49 / -1,657 ns
   * - global route overflow
     - 5,569 tracks
     - 210,393 tracks, 11.84 m of wire, 80% of the met1 to met4 tracks used

Global placement
================

Every global placement on the ring stops with a divergence and reverts to
its best snapshot::

    [WARNING GPL-0324] Divergence detected between reported values. Overflow change: 0.0639521, HPWL increase: 33.943%.
    [WARNING GPL-0999] Revert to iter:  449 overflow: 0.182 HPWL: 3564865983

It happens at bin densities of 0.55 and 0.65, with and without timing
weights, and with the pin-channel blockages removed (scratch runs on r18's
power-grid database), so none of those is the cause. Legalization of the
reverted placement moves cells 1.8 um on average. The cause is not found.

Run r17 (bin density 0.55) was stopped in timing repair once the divergence
was seen. Run r18 raised the density to 0.65 to rule the density out.

Run r18
=======

A global route of r18's global placement, before any repair, overflowed by
787 tracks in small spots of the lane array and the CG solver
(``r18_gpl_congestion.png``), against 5,569 over the macros in run r16b.
No overflow lies over a macro.

The repaired placement fails at the clock tree. Repair grows the cells by a
quarter, and at a bin density of 0.65 the placer had packed the centre,
which reaches 75.1% of its placeable area after repair against the plan's
65% (``make check-regions``). The pockets stay at 35 to 46% and the south
opening at 36%. After the tree, hold repair inserted 2,553 buffers on scan
hops, and their legalization in the full centre moved setup-critical cells::

    setup repair      final | ... | WNS -5.307 | ...
    [INFO RSZ-0032] Inserted 2553 hold buffers.
    wns max -12.494

One such path, ``i_b_im[6]_reg`` to ``m_keep_im[24]_reg`` in the CG unit,
had -0.27 ns after placement and -12.49 ns after the tree, its gates driving
0.07 pF with 2 ns slews. The global route then carried 11.84 m of wire
against 7.38 m after global placement and overflowed everywhere that holds
logic, most in the CG solver and the despreader (``r18_congestion.png``).

The placed worst paths (``r18_worst_paths.txt``) are the CG unit's tail,
38 gates from ``tail_valid_reg`` to ``sig_im``, which is logic depth, not
wire.

Fix for the next run: the bin density goes back to 0.55, so that the
pockets and the opening take more logic and the centre keeps room for the
tree's buffers.

Run r19: synthesis at 90% of the period
=======================================

Synthesis maps at 60% of the period, a 40% margin against the 10% that the
specification allows. Run r19 mapped with a delay target of 11.25 ns (90%)
and placed on r18's floorplan: 107,017 cells against 106,832, placed WNS
-4.33 ns and TNS -848 ns against r18's -4.70 and -219 ns. The worst paths
(``r19_worst_paths.txt``) are the ones that run r05 named: the CG unit's
tail into ``sig_im``, the sequencer's skipped count from the order keys,
the divider's remainder, and the lane array's operand select. They need
pipelining in the RTL before the synthesis margin can come down, so
synthesis stays at 60%.

Run r20
=======

Run r20 placed at a bin density of 0.55. The pockets now hold 55 to 58% and
the south opening 47%, and the centre 65.7% against its 65% after repair.
The clock tree stage inserted 3,090 hold buffers and setup moved only from
-2.14 to -2.58 ns, against -5.31 to -12.49 ns in r18.

.. list-table::
   :header-rows: 1

   * - stage
     - r18 (0.65)
     - r20 (0.55)
   * - placed WNS / TNS
     - -4.70 / -219 ns
     - -2.99 / -746 ns
   * - centre after repair (``make check-regions``)
     - 75.1%
     - 65.7%
   * - global route of the repaired placement (no tree)
     - not run
     - 32,838 tracks, 9.88 m of wire, 67.7% of the tracks used
   * - after the clock tree
     - -12.49 / -1,657 ns
     - -2.58 / -587 ns
   * - global route
     - 210,393 tracks, 80.1% used
     - 62,375 tracks, 73.1% used, 10.71 m of wire
   * - WNS / TNS at global route
     - -30.81 / -4,568 ns
     - -3.06 / -1,536 ns

The placed worst paths (``r20_worst_paths.txt``) run from the lane array's
``round`` register into the lanes' operand registers, as in r16b. At global
route the CG unit's x vector registers lead.

The overflow (``r20_congestion.png``) covers the west half of the core,
where the correlation unit and the sequencer sit beside the west bank, the
lane array's middle, and the band under the north row that the CG solver
fills. Of the 39,184 tracks that the report lists, 13,881 lie over macros,
most over the west bank (5,665), the north bank (2,156) and the memory
(2,026): where the logic regions are full, the router takes wires over the
macros, whose met1 to met4 are blocked. Repair adds 2.5 m of wire to the
7.4 m of the global placement, and the tree and hold buffers 0.8 m more.
Per layer, met1 is used to 82% and met4 to 48%.

Run r21: a coarser bin grid for global placement
================================================

The divergence of every global placement on the ring had one cause: the
placer chose 512 by 512 bins of 5.2 by 3.4 um, about two cells a bin. In
scratch runs on r20's grid database, removing the pin density adjustment
still diverged, while 256 by 256 bins of 10.3 by 6.8 um converged::

    [INFO GPL-1001] Global placement finished at iteration 441

at 10% overflow and 3.92 m of half-perimeter wire, against a revert at 19%
and 4.09 m. Run r21 is r20 with that bin grid.

.. list-table::
   :header-rows: 1

   * - stage
     - r20
     - r21
   * - placed WNS / TNS
     - -2.99 / -746 ns
     - -1.45 / -98 ns
   * - centre after repair
     - 65.7%
     - 66.4%
   * - after the clock tree
     - -2.58 / -587 ns
     - -3.54 / -248 ns
   * - global route
     - 62,375 tracks, 73.1% used
     - 49,724 tracks, 71.9% used, 10.74 m of wire
   * - WNS / TNS at global route
     - -3.06 / -1,536 ns
     - -4.54 / -904 ns

Placed timing is the best on record (``r21_worst_paths.txt``), now led by
the CG unit's main datapath (``i_b_re`` to ``m_keep_re``) and the divider.
The tree stage's setup repair reached -1.91 ns, and its 2,817 hold buffers
took it to -3.54 ns, so hold repair still costs setup in the centre. The
overflow (``r21_congestion.png``) has the same places as in r20, the west
side beside the west bank, the lane array's east side and the band under
the north row, and the CG solver and the lane array lead the units.

Three attempts at 45% have now run (r18, r20, r21) and global routing still
overflows. None of them changed the wiring of the units that the map
names: the CG solver, the lane array's window and select logic, the
correlation unit and the sequencer. Detailed routing has not run on the
ring.
