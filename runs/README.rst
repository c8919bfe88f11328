====
Runs
====

Each row is one run of the flow on the full design. Timing is at
ss_100C_1v60 with 5% OCV and the specification's uncertainty; hold is not
timed before the clock tree, and overflow and DRC counts exist only after
routing. Area is the standard-cell area as placed.

.. list-table::
   :header-rows: 1

   * - run
     - RTL and flow
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cells placed
     - area (mm2)
     - record
   * - r01
     - 75e71f6, f31de2f
     - placement
     - -15.28
     - -7,489
     - not timed
     - not routed
     - not routed
     - 121,076
     - 1.16
     - r01_first_placement.rst
   * - r02
     - 3c4a695, dfda841
     - placement
     - -4.28
     - -279.2
     - not timed
     - not routed
     - not routed
     - 119,482
     - 1.19
     - r02_pipelined_rtl.rst
   * - r03
     - 221692e (CI run)
     - placement
     - -0.79
     - -25.8
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - r04_chain_removal.rst (same flow, without the moved shifts)
   * - r04
     - 87bbbe9 (CI run)
     - placement
     - -0.29
     - -2.82
     - not timed
     - not routed
     - not routed
     - 119,137
     - 1.18
     - r04_chain_removal.rst
   * - r05
     - 826f6fb with a synthesis target of 11.25 ns (scratch copy)
     - placement
     - -2.33
     - -305.1
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - r05_synthesis_target.rst
   * - r06
     - c7937fa and later, on r04's placement
     - clock tree (trial e)
     - -1.21
     - -194.6
     - -3.00
     - not routed
     - not routed
     - not counted
     - not counted
     - r06_clock_tree.rst
   * - r07
     - 05d40d1, on r06's tree
     - global route, stopped before it ended
     - not timed
     - not timed
     - not timed
     - not reported by the router
     - not routed
     - not counted
     - not counted
     - r07_global_route.rst
   * - r08 a
     - 1add61d, placement density 0.55 (scratch copy)
     - global route, stopped after 2 h 10 min
     - -3.50 (tree)
     - -446.4 (tree)
     - -2.83 (tree)
     - not reported by the router
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r08 b
     - 1add61d, 40% starting utilisation, density 0.50 (scratch copy)
     - global route, stopped; diagnostic route with overflow
     - -4.65 (tree)
     - -466.0 (tree)
     - -1.97 (tree)
     - 190,011 tracks (90% of met1 to met4 demanded)
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r08 c
     - 1add61d, 25% starting utilisation, density 0.40 (scratch copy)
     - diagnostic global route with overflow
     - -3.08 (tree)
     - -366.4 (tree)
     - -2.71 (tree)
     - 66,509 tracks (59% of met1 to met4 demanded)
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r08 c2
     - as r08 c, layer adjustments 0.3, 0.2, 0.1, 0.1
     - diagnostic global route with overflow
     - as r08 c
     - as r08 c
     - as r08 c
     - 9,934 tracks (46% of met1 to met4 demanded)
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r08 d2
     - 1add61d, 25% starting utilisation, density 0.30, layer adjustments 0.3, 0.2, 0.1, 0.1 (scratch copy)
     - diagnostic global route with overflow
     - -5.27 (tree)
     - -718.0 (tree)
     - -2.70 (tree)
     - 5,412 tracks (54% of met1 to met4 demanded)
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r08 d
     - as r08 d2, with the flow's layer adjustments
     - diagnostic global route with overflow
     - as r08 d2
     - as r08 d2
     - as r08 d2
     - 53,977 tracks (67% of met1 to met4 demanded)
     - not routed
     - not counted
     - not counted
     - r08_routing_demand.rst
   * - r09
     - 87bbbe9, fdff1aa (25% outline, density 0.30, stock tree)
     - detailed route; the antenna round was stopped
     - -5.27 (tree), -3.17 (global route)
     - -718.0 (tree), -1,531.5 (global route)
     - -2.70 (tree, two corners)
     - 1,835 tracks
     - 4,378 after nine rounds
     - not counted
     - not counted
     - r09_first_route.rst
   * - r10
     - 87bbbe9, a2bd037 (designed tree), with the fill and stream changes of the commit after it
     - GDS, hand-off views, full sign-off
     - -2.37 (sign-off, ss)
     - -1,176 (sign-off, ss)
     - -0.16 (sign-off, func); -2.63 (shift)
     - 2,337 tracks
     - 5,379 after nine rounds
     - 128,612 besides fill, decap and taps
     - not counted
     - r10_tree_and_signoff.rst
   * - r10b
     - r10's database, GDS streamed by commit 602bbfb
     - full sign-off, DRC and LVS ended
     - -2.37 (sign-off, ss)
     - -1,176 (sign-off, ss)
     - -0.16 (func); -2.63 (shift)
     - as r10
     - 12 of 15 rule groups broken (kit's deck)
     - as r10
     - not counted
     - r11_to_r16.rst
   * - r11
     - 04f7008 (fitted layer values, register names kept)
     - GDS; sign-off cut off before drc, lvs, rtl
     - -3.15 (sign-off, ss)
     - -2,269 (sign-off, ss)
     - -0.12 (func); -0.38 (shift)
     - 7,915 tracks
     - 10,881 after nine rounds
     - not counted
     - not counted
     - r11_to_r16.rst
   * - r12, r13, r15
     - 04f7008 with one change each: memory in R0, none, macro edges on the routing grid
     - global route
     - -2.753, -2.848, -3.328 (tree)
     - -784, -2,330, -1,490 (tree)
     - not timed alone
     - 30,266; 7,915; 9,557 tracks
     - not routed
     - not counted
     - not counted
     - r11_to_r16.rst
   * - r16b
     - 8a9b56b (carry-save registers), flow of the next commit
     - GDS, hand-off views; sign-off started, not ended in the session
     - -4.31 (global route)
     - -2,312 (global route)
     - not timed alone
     - 5,569 tracks
     - 10,093 after eight rounds
     - not counted
     - not counted
     - r11_to_r16.rst
   * - r17
     - 8a9b56b, eea6a37 with bin density 0.55
     - placement, stopped in timing repair
     - not reached
     - not reached
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - r17_to_r21_edge_ring.rst
   * - r18
     - 8a9b56b, eea6a37 (edge ring, bin density 0.65)
     - global route
     - -4.70 (placed), -12.49 (tree), -30.81 (global route)
     - -219 (placed), -4,568 (global route)
     - not timed alone
     - 210,393 tracks
     - not routed
     - not counted
     - 1.21 after repair
     - r17_to_r21_edge_ring.rst
   * - r19
     - 8a9b56b, eea6a37 with synthesis at 90% of the period
     - placement
     - -4.33
     - -848
     - not timed
     - not routed
     - not routed
     - 107,017 synthesised
     - not counted
     - r17_to_r21_edge_ring.rst
   * - r20
     - 8a9b56b, 6d4e116 (bin density 0.55)
     - global route
     - -2.99 (placed), -2.58 (tree), -3.06 (global route)
     - -746 (placed), -587 (tree), -1,536 (global route)
     - not timed alone
     - 62,375 tracks
     - not routed
     - not counted
     - 1.22 after repair
     - r17_to_r21_edge_ring.rst
   * - r21
     - 8a9b56b, 10bf9ae (global placement on 256 by 256 bins)
     - global route
     - -1.45 (placed), -3.54 (tree), -4.54 (global route)
     - -98 (placed), -248 (tree), -904 (global route)
     - not timed alone
     - 49,724 tracks
     - not routed
     - not counted
     - 1.21 after repair
     - r17_to_r21_edge_ring.rst
   * - r21b
     - 8a9b56b, f960971 (r21 built again)
     - placement; global route of the repaired placement
     - -1.45
     - -98
     - not timed
     - 25,405 tracks before the tree
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r22a
     - 8a9b56b, f960971 with ABC's &nf mapper
     - placement
     - -2.37
     - -364
     - not timed
     - 25,040 tracks before the tree
     - not routed
     - 83,246 synthesised
     - 0.80 synthesised
     - r22_to_r27_routing_attempts.rst
   * - r22b
     - 8a9b56b, f960971 with &nf and no ABC buffering
     - placement
     - -2.54
     - -496
     - not timed
     - 21,395 tracks before the tree
     - not routed
     - 78,464 synthesised
     - 0.78 synthesised
     - r22_to_r27_routing_attempts.rst
   * - r23
     - 8a9b56b, f960971 with a 1.5 ns slew limit
     - placement
     - -1.01
     - -21
     - not timed
     - 22,096 tracks before the tree
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r24
     - 8a9b56b, f960971 at 40%
     - placement
     - -1.54
     - -119
     - not timed
     - 9,914 tracks before the tree
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r25
     - 8a9b56b, f960971 with a region for the CG solver
     - global placement
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r26
     - 8a9b56b, 1bd610b at 45% (r23 with 60 um gaps and hold at the fast corner)
     - global route
     - -0.98 (placed), -1.41 (tree), -5.20 (global route)
     - -138 (placed), -246 (tree), -1,138 (global route)
     - +0.03 func, +0.05 shift (fast corner alone, after repair)
     - 30,215 tracks
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r27
     - 8a9b56b, 1bd610b (r26 at 40% and bin density 0.50)
     - global route
     - -2.03 (placed), -1.79 (tree), -2.40 (global route)
     - -523 (placed), -473 (tree), -1,467 (global route)
     - +0.05 func, +0.05 shift (fast corner alone, after repair)
     - 13,587 tracks
     - 258,829 after the first round of detailed routing, 214,537 after the third (stopped)
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r28
     - 8a9b56b, 664dd4f with every cell padded by one site, bin density 0.65
     - global route
     - -2.40 (placed), -1.77 (tree), -2.76 (global route)
     - -924 (placed), -486 (tree), -1,374 (global route)
     - +0.045 func, +0.05 shift (fast corner alone, after repair)
     - 18,844 tracks (10,216 before the tree)
     - not routed
     - not counted
     - not counted
     - r22_to_r27_routing_attempts.rst
   * - r29
     - 8a9b56b, c87b031 with macro edges on the router's tiles, at 40%
     - global route
     - -1.28 (placed), -1.56 (tree), -2.45 (global route)
     - -82 (placed), -253 (tree), -1,246 (global route)
     - +0.045 func, +0.05 shift (fast corner alone, after repair)
     - 12,289 tracks
     - not routed
     - not counted
     - not counted
     - r29_to_r33_tiles_and_pockets.rst
   * - r30
     - 8a9b56b, as r29 at 35% and bin density 0.45
     - global route
     - -0.96 (placed), -1.50 (tree), -2.61 (global route)
     - -66 (placed), -220 (tree), -1,159 (global route)
     - +0.046 func, +0.05 shift (fast corner alone, after repair)
     - 2,851 tracks
     - not routed
     - not counted
     - not counted
     - r29_to_r33_tiles_and_pockets.rst
   * - r31
     - 8a9b56b, as r30 with the upper pockets blocked (41% of the placeable core)
     - global route
     - -2.29 (placed), -3.31 (tree), -3.83 (global route)
     - -1,056 (placed), -1,152 (tree), -2,213 (global route)
     - +0.049 func, +0.05 shift (fast corner alone, after repair)
     - 1,081 tracks
     - 164,225 after the first round of detailed routing, 125,787 after the second, 122,525 during the third (stopped)
     - not counted
     - not counted
     - r29_to_r33_tiles_and_pockets.rst
   * - r32
     - 8a9b56b, as r29 with the upper pockets blocked
     - global route
     - -2.20 (placed), -2.68 (tree), -3.75 (global route)
     - -329 (placed), -327 (tree), -1,702 (global route)
     - +0.043 func, +0.05 shift (fast corner alone, after repair)
     - 7,584 tracks
     - not routed
     - not counted
     - not counted
     - r29_to_r33_tiles_and_pockets.rst
   * - r33
     - 8a9b56b, as r32 at 45% and bin density 0.55
     - global route
     - -1.88 (placed), -2.44 (tree), -4.98 (global route)
     - -257 (placed), -306 (tree), -1,670 (global route)
     - +0.046 func, +0.05 shift (fast corner alone, after repair)
     - 19,137 tracks
     - not routed
     - not counted
     - not counted
     - r29_to_r33_tiles_and_pockets.rst
   * - r34
     - fe5936f, 133ebdf at 42% of the placeable core
     - global route
     - -1.62 (placed), -2.04 (tree), -2.59 (global route)
     - -72 (placed), -240 (tree), -1,094 (global route)
     - +0.049 func, +0.05 shift (fast corner alone, after repair)
     - 1,514 tracks
     - not routed
     - not counted
     - not counted
     - r34_r35_retimed_rtl_and_grid.rst
   * - r35
     - fe5936f, r34 with met4 straps at 54.28 um (c13be6f)
     - detailed route, stopped after 3 rounds
     - -1.62 (placed), -1.85 (tree), -2.40 (global route)
     - -72 (placed), -109 (tree), -560 (global route)
     - +0.047 func, +0.05 shift (fast corner alone, after repair)
     - 1,078 tracks
     - 107,739 after round 3 (stopped)
     - not counted
     - not counted
     - r34_r35_retimed_rtl_and_grid.rst
   * - r36
     - fe5936f, 273d6f4 (global placement with pins, timing-driven)
     - global route
     - -1.65 (placed), -1.79 (tree), -6.63 (global route)
     - -760 (placed), -867 (tree), -2,902 (global route)
     - +0.05 func, +0.05 shift (fast corner alone, after repair)
     - 7,863 tracks
     - not routed
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r37
     - fe5936f, r36 with the routability-driven mode
     - global route
     - -1.37 (placed), -2.02 (tree), -8.42 (global route)
     - -1,188 (placed), -616 (tree), -2,939 (global route)
     - +0.039 func, +0.047 shift (fast corner alone, after repair)
     - 10,488 tracks
     - not routed
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r38
     - a252e65, r36's flow
     - global route
     - -2.00 (placed), -1.46 (tree), -3.60 (global route)
     - -638 (placed), -260 (tree), -1,700 (global route)
     - +0.046 func, +0.05 shift (fast corner alone, after repair)
     - 8,844 tracks
     - not routed
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r39
     - a252e65, 04856f3 (r35's flow)
     - detailed route, stopped after 3 rounds
     - -1.75 (placed), -1.40 (tree), -2.25 (global route)
     - -133 (placed), -204 (tree), -643 (global route)
     - +0.048 func, +0.05 shift (fast corner alone, after repair)
     - 708 tracks
     - 110,040 after round 3 (stopped)
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r40
     - a252e65, r39 with the pins in global placement
     - global route
     - -0.99 (placed), -1.58 (tree), -3.61 (global route)
     - -165 (placed), -503 (tree), -2,161 (global route)
     - +0.049 func, +0.042 shift (fast corner alone, after repair)
     - 12,513 tracks
     - not routed
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r41
     - a252e65, r39's tree database with met1 at 40% in the global route (cbc358e)
     - detailed route, 3 rounds
     - -6.79 (global route)
     - -1,502 (global route)
     - as r39
     - 19,406 tracks
     - 81,230 after round 3
     - not counted
     - not counted
     - r36_to_r41_placement_modes_and_met1.rst
   * - r42
     - a252e65, r41's global route, detailed routing to 64 rounds (36bb55d)
     - detailed route, stopped in round 8
     - as r41
     - as r41
     - as r39
     - as r41
     - 21,127 after round 7
     - not counted
     - not counted
     - r42_r43_detailed_route_rounds.rst
   * - r43
     - a252e65, r41's routed database resumed to round 9 (scratch script)
     - detailed route, 9 rounds
     - -4.16 (extracted, no repair after routing)
     - -538 (extracted)
     - as r39
     - as r41
     - 17,303 after round 9
     - not counted
     - not counted
     - r42_r43_detailed_route_rounds.rst
   * - r44
     - a252e65, r43's routed database resumed again (scratch script)
     - stopped at once (DRT-1231)
     - as r43
     - as r43
     - as r39
     - as r41
     - not routed
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst
   * - r44a
     - a252e65, pocket edge strips blocked in global placement (962862b)
     - detailed route, to round 8
     - -1.76 (placed), -1.58 (tree), -6.03 (global route), -4.52 (extracted, no repair after routing)
     - -51 (placed), -144 (tree), -1,006 (global route), -170 (extracted)
     - +0.050 func, +0.050 shift (fast corner alone, after repair)
     - 18,857 tracks
     - 17,704 after round 8
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst
   * - r44b
     - a252e65, r44a with the symbol and AXI pins as fixed loads in global placement
     - global route
     - -1.79 (placed), -2.19 (tree), -5.14 (global route)
     - -336 (placed), -258 (tree), -2,378 (global route)
     - +0.044 func, +0.050 shift (fast corner alone, after repair)
     - 29,825 tracks
     - not routed
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst
   * - r45
     - a252e65, r43's routed database resumed after removing the wires around the pins of DRT-1231 (scratch script)
     - detailed route, 4 more rounds (stopped)
     - as r43
     - as r43
     - as r39
     - as r41
     - 16,350 after round 4
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst
   * - r46
     - a252e65, r44a with soft blockages at two macro corners (329a698)
     - detailed route, to round 4
     - -1.44 (placed), -1.66 (tree), -2.64 (global route)
     - -202 (placed), -203 (tree), -1,013 (global route)
     - +0.050 func, +0.050 shift (fast corner alone, after repair)
     - 16,605 tracks
     - 26,751 after round 4
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst
   * - r47
     - a252e65, r46 with a third corner blockage, at the east bank (scratch worktree)
     - detailed route, to round 4 (started again from its global route)
     - -1.51 (placed), -1.51 (tree), -3.56 (global route)
     - -137 (placed), -144 (tree), -1,183 (global route)
     - +0.050 func, +0.050 shift (fast corner alone, after repair)
     - 16,585 tracks
     - 26,827 after round 4
     - not counted
     - not counted
     - r44_to_r47_strips_corners_and_resumes.rst, r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r48
     - a252e65, r46's tree database with global-route adjustments of 0.45, 0.2 and 0.15 on met2 to met4 (scratch worktree)
     - detailed route, stopped after round 3
     - -2.58 (global route)
     - -817 (global route)
     - as r46
     - 53,836 tracks (73.6% of the tracks used)
     - 151,995, 94,507, 84,843 and 55,046 after rounds 0 to 3 (r46: 145,852, 82,116, 75,103, 39,918)
     - not counted
     - not counted
     - r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r49
     - a252e65, r48 with one site of padding on the right of every cell in global placement and of cells with 0.6 signal pins per um2 or more in legalization (scratch worktree)
     - detailed route, stopped after round 2
     - -1.57 (placed), -1.92 (tree), -2.35 (global route)
     - -23 (placed), -48 (tree), -770 (global route)
     - +0.049 func, +0.048 shift (fast corner alone, after 1,142 and 8 hold buffers)
     - 61,731 tracks
     - 174,394, 110,607 and 96,335 after rounds 0 to 2
     - not counted
     - not counted
     - r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r50
     - a252e65, r44a's routed database after round 8, filled and streamed by commit 23ac50b
     - full sign-off, both modes
     - -4.52 (extracted, slow corner); +0.31 typical, +0.90 fast
     - -169 (extracted)
     - -0.28 slow, -0.29 typical, -0.27 fast (func and shift)
     - as r44a
     - 3,778 shorts, 17,236 router violations; the kit's deck 4,832 markers in 20 rules
     - 122,530
     - 1.21
     - r50_ring_signoff.rst
   * - r51, r52
     - a252e65, r46's tree database with 30 and 100 rounds of rip-up and reroute in the global route (scratch worktrees)
     - global route, stopped in round 19 after an hour
     - not timed
     - not timed
     - as r46
     - not reported
     - not routed
     - not counted
     - not counted
     - r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r53
     - a252e65, a42006e (the flow as it stands: r46 with and2_0 padded)
     - detailed route, to round 4
     - -1.44 (placed), -1.66 (tree), -2.46 (global route)
     - -173 (placed), -163 (tree), -1,127 (global route)
     - +0.050 func, +0.050 shift (fast corner alone, after 1,409 and 7 hold buffers)
     - 17,329 tracks
     - 27,056 after round 4
     - not counted
     - not counted
     - r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r54
     - a252e65, r46's tree database routed globally by CUGR (``-use_cugr``, scratch worktree)
     - detailed route, stopped in round 0
     - -11.36 (global route)
     - -4,936 (global route)
     - as r46
     - 96,546 nets over capacity in CUGR's measure
     - 191,113 at 70% of round 0
     - not counted
     - not counted
     - r48_to_r54_guides_padding_and_macro_crossings.rst
   * - r56
     - a252e65, 1a3201b with the south opening moved west of bank 5 (scratch worktree, not kept)
     - global route
     - -0.66 (placed), -1.13 (tree), -4.17 (global route)
     - -78 (placed), -159 (tree), -1,853 (global route)
     - +0.047 func, +0.050 shift (fast corner alone, after 1,792 and 11 hold buffers)
     - 20,749 tracks
     - not routed
     - not counted
     - not counted
     - r56_south_opening_west.rst
   * - r57
     - a252e65, r44a's routed database repaired by the ECO of commit 0fc708f (scratch worktree)
     - ECO repair; its route stopped in round 0
     - -4.52 before, -2.02 after repair (extracted before, estimated after)
     - -170 before, -102 after
     - -0.29 before, +0.020 after, every corner and both modes
     - as r44a
     - route stopped by DRT-1231 in round 0, four tries
     - 387 hold buffers, 37 repair buffers, 5,203 diodes added
     - not counted
     - r57_eco_on_routed_ring.rst
   * - r55
     - a252e65, 1a3201b (``make signoff`` from a clean checkout; fill, GDS, views and sign-off at dd8406c, own checks at 83179cc, earlier stages unchanged by hash)
     - full sign-off, both modes, and the own checks
     - -1.44 (placed), -1.66 (tree), -2.46 (global route), -2.09 (extracted, slow corner); +0.42 typical, +0.96 fast
     - -173 (placed), -163 (tree), -1,127 (global route), -234 (extracted)
     - +0.050 func and shift before routing; -0.21 slow, -0.13 typical and fast after routing
     - 17,329 tracks
     - 14,123 after round 8; sign-off 13,618 router violations, 2,593 shorts; the kit's deck 4,426 markers in 16 rules
     - 122,094
     - 1.20
     - r55_clean_checkout_signoff.rst
   * - r58
     - a252e65, ef43bd7 with met4 straps at 108.56 um (scratch worktree)
     - global route
     - -1.44 (placed), -1.66 (tree), -2.54 (global route)
     - -173 (placed), -163 (tree), -1,155 (global route)
     - +0.050 func and shift (fast corner alone)
     - 13,398 tracks
     - not routed
     - 122,094
     - 1.20
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r59
     - a252e65, ef43bd7 with synthesis mapped at 90% of the period (scratch worktree, not kept)
     - global route
     - -1.74 (placed), -2.33 (tree), -5.50 (global route)
     - -340 (placed), -353 (tree), -1,561 (global route)
     - +0.050 func and shift (fast corner alone)
     - 24,133 tracks
     - not routed
     - not counted
     - not counted
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r60
     - a252e65, ef43bd7 with met4 straps at 217.12 um (scratch worktree)
     - global route
     - -1.44 (placed), -1.66 (tree), -2.89 (global route)
     - -173 (placed), -163 (tree), -1,204 (global route)
     - +0.050 func and shift (fast corner alone)
     - 11,617 tracks
     - not routed
     - 122,094
     - 1.20
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r62
     - a252e65, 5631010 at 45% starting utilization (scratch worktree, not kept)
     - global route
     - -1.71 (placed), -1.91 (tree), -6.17 (global route)
     - -174 (placed), -140 (tree), -1,618 (global route)
     - +0.050 func and shift (fast corner alone)
     - 23,758 tracks
     - not routed
     - not counted
     - not counted
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r63
     - a252e65, run r61's global routes repaired by the stage of commit 2cac8d6 (antenna diodes ahead of hold; scratch folder)
     - repair on the global routes
     - -1.93 (global route, slow corner)
     - -402 (global route)
     - +0.050 or more at every corner in both modes (global route)
     - as r61
     - not routed
     - not counted
     - not counted
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r61
     - a252e65, db08b9b (``make signoff`` in a worktree holding run r60's databases; every stage from the stitching on ran)
     - detailed route, stopped after round 3
     - -1.44 (placed), -1.66 (tree), -2.59 (global route), -1.95 (global route after repair)
     - -173 (placed), -163 (tree), -1,293 (global route), -386 (after repair)
     - +0.050 or more at every corner in both modes after the hold sessions; -0.079 fast, -0.046 typical after the antenna round (global route)
     - 11,663 tracks
     - 178,996, 134,368, 125,929 and 75,866 after rounds 0 to 3
     - not counted
     - not counted
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r64
     - a252e65, run r60's global routes, detailed route on 7 threads (scratch folder)
     - detailed route, four rounds
     - as r60
     - as r60
     - as r60
     - 11,617 tracks
     - 115,672, 68,141, 62,935, 31,162 and 19,168 after rounds 0 to 4
     - 122,094
     - 1.20
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r65
     - a252e65, run r61's global routes repaired without the antenna round (the stage of commit 16780cf), detailed route on 7 threads (scratch folder)
     - detailed route, four rounds
     - -1.95 (global route after repair)
     - -387 (after repair)
     - +0.050 or more at every corner in both modes (global route)
     - 11,663 tracks before repair
     - 123,801, 79,734, 72,788, 38,174 and 23,619 after rounds 0 to 4
     - not counted
     - not counted
     - r58_to_r65_strap_pitch_and_repair_on_global_routes.rst
   * - r66
     - 8957d20, ebc0a62 (``make views`` from an empty build folder in a worktree; detailed route on 12 threads)
     - sign-off, SIGNOFF OPEN (20 checks pass)
     - -0.90 (placed), -0.86 (tree), -3.96 (global route), -1.45 (global route after repair)
     - -7 (placed), -28 (tree), -1,417 (global route), -77 (after repair)
     - +0.044 func and +0.050 shift after the fast-corner stage; +0.050 or more at every corner in both modes after the repair on the global routes
     - 19,049 tracks (met1 7,739, met2 3,399, met3 7,212, met4 699)
     - 157,675, 111,191, 103,594, 68,388, 54,728, 48,641, 44,653 and 42,347 after rounds 0 to 7; 40,560 after round 8
     - 116,712 after placement
     - 1.14 (placed, taps included)
     - r66_taps_overrun_fifo_repairs.rst
   * - r67
     - 17257c5, ebc0a62 (``make views`` from an empty build folder in a worktree; detailed route on 12 threads)
     - sign-off, SIGNOFF OPEN (20 checks pass)
     - -0.74 (placed), -0.98 (tree), -4.51 (global route), -1.56 (global route after repair)
     - -7 (placed), -85 (tree), -1,620 (global route), -181 (after repair)
     - +0.049 func and +0.050 shift after the fast-corner stage; +0.050 or more at every corner in both modes after the repair on the global routes
     - 17,945 tracks (met1 7,711, met2 3,104, met3 6,521, met4 609)
     - 125,510, 97,255, 91,662, 54,536, 38,765, 31,642, 28,717 and 26,666 after rounds 0 to 7; 24,163 after round 8
     - 116,430 after placement
     - 1.14 (placed, taps included)
     - r67_overlapping_fifo_resets.rst
   * - r68
     - 17257c5, 4e7864b (``make gds`` from an empty build folder; antenna repair on the global routes; detailed route on 12 threads)
     - detailed route, stopped in round 5; no routed database
     - -0.74 (placed), -0.98 (tree), -4.51 (global route), -1.56 (global route after repair)
     - -7 (placed), -85 (tree), -1,620 (global route), -187 (after repair)
     - +0.049 func and +0.050 shift after the fast-corner stage; +0.050 or more at every corner in both modes after the repair on the global routes
     - 17,945 tracks (met1 7,711, met2 3,104, met3 6,521, met4 609)
     - 195,403, 158,913, 151,120, 100,404 and 80,157 after rounds 0 to 4 (231 minutes); stopped in round 5
     - 116,430 after placement
     - 1.14 (placed, taps included)
     - r68_antenna_repair_and_cuts_in_srams.rst
   * - r69
     - 17257c5, 29604eb (``make gds`` in run r68's build folder, the stages up to the global route unchanged; repair on the global routes and detailed route anew on 12 threads; antennas repaired on the routed wires)
     - GDS; sign-off's antenna, routing and DRC checks alone (43 nets; 24,744 violations, 618 shorts between nets; 7,156 DRC markers in 17 rules); the rest of sign-off not run
     - -0.74 (placed), -0.98 (tree), -4.51 (global route), -1.56 (global route after repair)
     - -7 (placed), -85 (tree), -1,620 (global route), -181 (after repair)
     - +0.049 func and +0.050 shift after the fast-corner stage; +0.050 or more at every corner in both modes after the repair on the global routes
     - 17,945 tracks (met1 7,711, met2 3,104, met3 6,521, met4 609)
     - 139,014, 97,264, 91,673, 54,536, 38,765, 31,654, 28,717 and 26,670 after rounds 0 to 7; 24,163 after round 8 (258 minutes); 90,418, 54,783 and 52,128 after the antenna stage's three incremental rounds
     - 116,430 after placement; 5,621 antenna diodes
     - 1.14 (placed, taps included)
     - r69_antenna_repair_on_the_detailed_route.rst

RTL freeze
==========

The RTL is frozen as it stands in commit 87bbbe9, the last change to
``rtl/``, after the first route to a GDS (run r09). From here an RTL change
needs a reason from a report, a review or a failing test, and its commit
names that reason. Two reasons stood at the freeze. The first has not been
acted on, and the second is taken up by commit fe5936f (below):

- The design synthesises to 107,246 cells against about 40,000 planned
  (run r04), which forces the 25% outline of runs r09 and r10. Bringing it
  near the budget changes the CG solver, the lane array's windows and
  selects and the despreader, which is an architecture change and needs its
  own review first.
- The divider's remainder path missed setup by 1.13 ns after the clock tree
  (run r10) and by 0.86 ns at placement.

Changes after the freeze
------------------------

- ``rtl/roslyn_lane.sv`` stores only the variable bits of the carry-save
  registers. Reason: sign-off's rtl check on run r13's stitched netlist
  (``--only rtl``) found 48 registers whose next state differs from the RTL.
  These are bits 26 and 27 of every lane's accumulators and dump registers.
  The synthesis log shows why. The tree's sum bits 31:26 are always 1, and
  its carry bits 3:0 and 31:27 are always 0. Synthesis replaced those
  registers (no reset) with tie cells. The RTL kept them, so their power-up
  value could reach the accumulator, which has no reset either. The bench
  passes unchanged (16 of 16 items, slot 45,614 cycles), and mutants and
  coverage pass. The rtl check then passes on run r16's stitched netlist
  (7 of 8 items; the eighth was the stale pending row). 255 of 52,425
  compare points rest on 20,000 random cycles, not on proof.
- ``rtl/roslyn_lane_array.sv``, ``rtl/roslyn_seq.sv`` and
  ``rtl/roslyn_divider.sv`` are retimed without a change to any cycle's
  behaviour (commit fe5936f). Reason: the worst setup paths after run r27's
  clock tree. The lanes' operand registers were reached from the round
  counter through the matrix diagonal and the correlation unit's element
  select (-1.79 ns); the diagonal, the lanes' row and column halves and the
  range gate are now registers kept with the round and step counters. The
  sequencer's skipped and participant counts went through the 41-bit power
  key compares (-1.66 ns); the number taken is now counted as the smaller
  of the candidates and the capacity, which equals the count of candidates
  ranked below the capacity, because the candidates' ranks are 0 to n - 1.
  The divider's remainder went through two chained restoring steps
  (-1.25 ns); one radix-4 digit now comes from parallel compares against d,
  2d and 3d, with 3d registered at the load. An induction proof in Yosys of
  a miter of the old and new divider, with the shared registers and the
  remainder bound in the property, passes, and a random simulation of
  100,000 divisions, restarts included, found no difference; a comparison
  of every output port and the lanes' operand registers cycle by cycle
  against the old RTL, in a bench build outside the project, found none in
  the twelve bench runs. The bench passes (16 of 16 items, slot 45,904
  cycles as before), with mutants 27 of 30 and 17 of 20 and coverage 98.9%
  of lines and 98.2% of branches. At the slow corner without wires the
  operand registers' arrival falls from 10.28 to 7.41 ns, the remainder's
  from 9.95 to 9.05 ns and the participant count's from 5.55 to 3.66 ns.
- ``rtl/roslyn_cbuf.sv``, ``rtl/roslyn_seq.sv``, ``rtl/roslyn_lane_array.sv``
  and ``rtl/roslyn_engine.sv`` take the chip buffer's read path apart at the
  lane array (commits daf74df and a252e65). Reason: the worst setup paths at
  run r35's global route, the lane array's chip request counters
  (``feed_req``, ``corr_req_pass``, -2.31 ns), which counted a read on the
  chip buffer's grant of the same cycle from across the die, and the
  register stage at the read mux's last merge that the architecture names
  for this case under "Timing plan and known risks". The lane reads pass one more register
  after the central read register, so their data and valid reach the lane
  array's window, staging counter and correlation issue from a flop, and
  return five cycles after the grant instead of four; write-back reads keep
  their four. The lane array now counts a read as it enters a queue of two
  requests in the sequencer, against a room signal from the queue's flops,
  and the chip buffer grants the queue's head, whose request and address
  are flops, so no grant reaches the lane array. The idle slot after a
  correlation pass's last read moved from the lane array's requests to the
  queue's grants, because a refusal could otherwise close it; without it
  the bench fails ten of twelve runs. Reads keep their order, so every
  chip, lane operand and write-back is as before: a comparison in a bench
  build outside the project found the chip words into the lane array, each
  lane's issued operands and the write-backs identical in order to the RTL
  before the change in eleven of the twelve runs; in the overrun run the
  slot is dropped at the same cycle, by then with three issues a lane and
  two write-backs fewer. The bench passes (16 of 16 items) and the
  workload's slot grows from 45,904 to 45,925 cycles: one cycle at the
  first round boundary of each of the fifteen filter passes and one at the
  correlation's first chip from the register, four at the correlation and
  one at a filter pass from the queue. Mutants 27 of 30 and 18 of 20,
  coverage 98.87% of lines and 98.23% of branches. Synthesis gives 107,796
  cells (107,841 before) and 812,016 um2 (810,934), 920,220 um2 after scan
  replacement (918,756), with 17,285 scan flops (17,224). Its layout
  runs are r38 to r40.
- ``rtl/roslyn_tap_rx.sv``, ``rtl/roslyn_seq.sv``, ``rtl/roslyn_engine.sv``,
  ``rtl/roslyn_eq.sv``, ``rtl/roslyn_ant_fifo.sv`` and ``rtl/roslyn_sync.sv``
  mend three faults (commit 8957d20). Reasons: the bench runs tap_unused and
  overrun_solve and the crossing check with the reset entry narrowed, each
  of which fails on the RTL of 1174ba5 (commits 523c8c1 and 7267002). A
  user took part with taps that no solve had taken into use, since its
  tap-valid bit followed the last word of a message into the next-taps
  region, so after a cut message it was solved, filtered and cancelled
  from a taps region never written since reset (its first soft word read
  0x00000000); the bit now marks taps in use and is set at the exchange.
  The overrun rule counted the slot start as needed from the end of the
  correlation until the jobs began, so a slot was dropped during its solve
  once W - S passed 4,096 (STATUS 0x701, OVERRUNS 1); in that interval the
  lowest offset of the enabled users with taps now counts. The antenna
  reset cleared the FIFO's read side asynchronously while the core ran, and
  core flip-flops that the antenna reset does not clear sampled it; each
  half is now cleared by its own reset only and held at its own edges by
  the other's synchronised reset, with the pointers and drop count through
  three flip-flops. The bench passes (16 of 16 items, slot 45,925 cycles),
  with mutants 27 of 30 and 18 of 20 and coverage 98.9% of lines and 98.3%
  of branches. Synthesis gives 108,240 cells (107,796 before), 922,853 um2
  after scan replacement (920,220), with 17,319 scan flops (17,285). Its
  layout run is r66.
- ``rtl/roslyn_ant_fifo.sv`` and ``rtl/roslyn_sync.sv`` mend the antenna
  FIFO for overlapping resets (commit 17257c5). Reasons: the reset run's
  two new cases, which fail on the RTL of 6ac8b6e (commit 6bbd646). With
  both resets released together and a chip at every edge, the write side
  took chips from the third ``ant_clk`` edge while the read side waited
  nine ``core_clk`` cycles after its own reset, so the eight entries filled
  and the chip of the 11th edge, the only sos, was dropped and no slot
  began. With the antenna reset released first, the antenna side's view of
  the core came out of reset as up, so one chip was taken while the core
  was still in reset and later emptied out without being counted
  (FIFO_DROPS 0 for 1). The antenna side's synchroniser of the core state
  now has no reset, and the core side is up only once it has seen the
  write side held and two edges more; the write side opens three
  ``ant_clk`` edges after that. The bench passes (16 of 16 items, slot
  45,925 cycles), with mutants 27 of 30 and 19 of 20 and coverage 98.9% of
  lines and 98.3% of branches; the crossing check passes with the held
  state added to the reset entry. Synthesis gives 107,965 cells (108,240
  before), 922,697 um2 after scan replacement (922,853), with 17,318 scan
  flops (17,319). Its layout run is r67.
