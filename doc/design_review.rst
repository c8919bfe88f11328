=======================
Roslyn-EQ Design Review
=======================

The architecture plan was reviewed against the requirements before design
work began, by reading only. Each finding is a concrete case worked through
the plan, and the plan, now the Roslyn-EQ Specification, was changed as the
table states. Rows R1 to R8 and L1 to L4 come from that review, and rows S1
to S3 from a second reading of the plan, also without running anything.
Rows F1 to F5 come from a reading of the revised floorplan (the edge ring)
against the kit's macro abstracts, after the routed runs r10 to r16b had
shown that the first floorplan could not close.

Covering runs are the testbench runs (workload, backpressure, offsets,
codes, tap_cut, tap_unused, reset, axi, overrun, overrun_solve, ties and
range) and the flow runs r01 to r04, the synthesis and placement runs
of the full design recorded in the runs folder. A check whose run is not
built yet is named as such.

.. list-table::
   :header-rows: 1
   :widths: 5 33 11 33 18

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covering test or run
   * - R1
     - A pass of 512 chips on six lanes takes ceil(512 / 6) = 86 blocks, not
       85.3, and a correlation pass reads 519 chips. The slot then came to
       46,302 to 46,362 cycles, over the 46,000 limit, and the budget had no
       margin.
     - blocks a target
     - Budget recounted with 86 blocks a pass, windows preloaded and pass
       changes of at most 8 cycles, which gives 45,597 cycles and a margin
       of 403. As built, a pass is 171 rounds of 8 cycles (1,368 cycles).
     - workload, second slot (SLOT_CYCLES 45,904 against 46,000)
   * - R2
     - One CG iteration for three users needed 128 port-1 reads per user
       plus a first-residual pass, at least 2,112 cycles against the 1,440
       in the budget.
     - blocks a target
     - The current user's search direction is held in a 16-element register
       beside the lanes, and the x, r and p updates run in the CG datapath
       on both memory ports, overlapped with the next user's matrix pass.
       The solve takes 950 cycles for 5 iterations with the first residual.
       As built it takes 1,331 cycles for three users and 5 iterations.
     - workload (cycle count, and soft values that depend bit for bit on
       the 5-iteration result)
   * - R3
     - Users at offsets 0 and 256 (or 700). The weaker user's segment reads
       chips that the stronger user has not yet cancelled. Power order held
       only for equal offsets.
     - causes rework
     - A pass waits until every stronger user has reconvolved each segment
       that overlaps the chips it reads. No wait across a slot boundary, and
       the loss this leaves is stated.
     - offsets (users at 0, 256 and 1,023 chips)
   * - R4
     - A tap message with 8 or 10 words written when the solve starts is
       overwritten by the solve and completed after it. The next taps are
       then partly an old search direction, or the link loses its framing.
     - causes rework
     - Header word and 16 tap words. No solve starts during a message, and
       ``tap_ready`` falls at its end. A message stalled over 64 cycles is
       abandoned, its rest discarded, the old taps kept and a status bit set.
     - tap_cut
   * - R5
     - A category 6 user (two SF 2 and two SF 4 codes) has 768 decisions a
       segment against a 256-bit store, and one gain cannot rebuild codes of
       different gains. Category 4 does not fit either.
     - causes rework
     - DPCCH and up to four E-DPDCH codes per user, each with spreading
       factor, code, branch and gain. Chips rebuilt as the gain-weighted sum
       after scrambling, and a store for 770 decisions a segment.
     - codes (a category 6 user and a single SF 256 code)
   * - R6
     - ``rst_ant_n`` alone clears the FIFO write pointer (Gray 1011 to 0000)
       while the read pointer stays. The core sees 3 to 11 phantom words and
       can start a slot on a stale sos. ``rst_core_n`` alone shows 13 words
       in an 8-entry FIFO.
     - causes rework
     - Each half of the FIFO is cleared by its own domain's reset and held
       at its own clock edges by the other domain's synchronised state, the
       write side opens only once the core side is up and can read, and the
       core waits for the first sos written after the reset.
     - reset
   * - R7
     - After reset the first solve reads x, and a user without taps uses h,
       from words never written. Simulation shows X, and silicon takes random
       taps that can rank the user first.
     - causes rework
     - A flag per user that marks taps in use, set when a solve takes a
       complete message and cleared by reset. A user without it is neither
       filtered nor cancelled, and the first solve after reset starts from
       x = 0.
     - tap_unused, and the four-state simulation ``make four-state``, in which
       every control output is known from the first cycle after reset.
   * - R8
     - The centre position of the ring is 284,500 um2, of which the user-state
       memory takes 190,700. The lane array alone needs 330,000 to 400,000 um2
       at 45%, and the longest bank-to-lane route is about 1.6 mm, not 1.2.
     - causes rework
     - Floorplan built from an area budget per region. The centre region has
       about 0.5 mm2 besides the memory at no more than 55%, so the channels
       around it are about 150 um. Lanes that do not fit go in the adjacent
       horizontal channels.
     - run r01 (utilisation by region at the floorplan, layout picture).
       The centre units of the synthesised design need 134% of the centre
       at 55%, and the lane array spills into the horizontal channels. The
       congestion map is not built yet, because nothing is routed.
   * - L1
     - The plan did not say where the three-cycle pass-through latency is
       counted from, so the two stages could not be checked against it.
     - minor
     - Counted from the launch before the block to the capture after it. A
       value sampled at edge k + 1 leaves after edge k + 2.
     - every testbench run (``pt_out`` checked against ``pt_in`` in all
       cycles)
   * - L2
     - A core reset during an AXI transfer leaves the master waiting for a
       response that never comes.
     - minor
     - The AXI master must be reset with the core, as the integration notes
       state.
     - reset (ready low in reset, a read in the first cycle after it)
   * - L3
     - With six lanes and four enabled users with taps, the plan did not say
       which user is left out.
     - minor
     - The strongest users up to the capacity take part, and the others are
       skipped and counted in SKIPPED.
     - tap_unused (SKIPPED count), reset (four users with taps, the
       weakest skipped and counted, the other three compared word for word)
   * - L4
     - An ``ant_sos`` in the first cycles after ``rst_ant_n`` ends can fall
       inside the reset synchronisation and be missed, losing a slot without
       notice.
     - minor
     - The specification names the first ``ant_clk`` edge whose sample is
       accepted, and so the first sos honoured.
     - reset (sos in the first cycle after the antenna reset's release)
   * - S1
     - A core reset in the middle of a tap message. The channel estimator is
       not reset and continues the message, and the receiver takes a tap word
       as a header.
     - causes rework
     - Headers are marked by the ``tap_first`` port. After reset the receiver
       discards words until a marked header.
     - reset (continues the interrupted message after the core reset)
   * - S2
     - A 10% derate on typical-only SRAM models does not cover the slow
       corner, where the kit's standard cells are slower than typical by far
       more than 10%.
     - blocks a target
     - Slow and fast derates of the macros are derived from the kit's
       standard-cell delay ratios between the typical corner and each
       sign-off corner, and applied to access, setup and hold. Figures that
       rest on them are estimates.
     - the functional constraints (1.709 at the slow corner, 0.654 at the
       fast corner), used in the timing of runs r01 to r04; the bank read
       path keeps 2.06 ns of slack in run r04
   * - S3
     - A user without a new tap message at a solve would exchange its regions
       anyway and take its old search direction as taps.
     - causes rework
     - A new-taps bit per user, set by a complete message and cleared by a
       new header or an exchange. Regions are exchanged only where it is set.
     - tap_cut (slot 2)
   * - F1
     - The banks' port 0 controls (``clk0``, ``csb0``, ``web0`` and
       ``addr0[2:8]``) are met3 pins on the left edge in R0, 40 to 185 um
       up. West corner banks in R0 and MX would put them on the core edge,
       reachable only through the pin margin.
     - blocks a target
     - North-west bank in MY and south-west bank in R180, so the controls
       face the first gap.
     - ``make check-placed`` (orientation by ring role, no port 0 pin on
       the core edge), seen to reject the north-west bank in R0
       (``check-placed-fault-port0``); runs r18 and r20 hold it. No
       overflow lies at those pins in the global route of r18's global
       placement.
   * - F2
     - The user-state memory has pins on all four edges. Flush with the
       north edge in MX, 42 live inputs would sit on the core edge.
     - blocks a target
     - Memory 40 um below the north edge in MX, read port toward the core,
       its write registers in the channel above it.
     - ``make check-placed`` (memory 40 um down, rows in the channel),
       seen to fail on a raised memory and on a channel without rows. The
       read-capture path and the congestion of the north gaps are read in
       runs r18 and r20; the channel holds 572 um2 of cells after repair in
       r18, so global placement does not put the write registers there.
   * - F3
     - With every gap soft-blocked, the south row's 600 um of gaps would
       not be placeable and the true starting utilization would be 50.8%.
     - causes rework
     - Utilization counted over the placeable core; the pin channels are
       blocked, and the south row leaves one open opening (560 um in run
       r18, 607 um since the channels were widened). Since run r31 the
       inner parts of the upper pockets are blocked as well, and the
       placeable core excludes them.
     - ``make check-placed`` and ``make check-regions``: 44.9% of the
       placeable core at the floorplan, die 4.76 mm2 (run r18); 45.0% and
       4.79 mm2 with 60 um channels (run r26); the flow's 39.9% and
       5.05 mm2 (run r27); 41.7% and 5.39 mm2 with the pockets blocked
       (run r35), and 41.8% on the RTL with the read stage (run r39),
       whose regions all pass after the tree and hold repair
   * - F4
     - 42 of the 88 tie pins of the banks' unused port 1 face the core
       edge, and blocked gaps keep tie cells out.
     - causes rework
     - Tie nets routed in a pin margin of 15 um from tie cells in the
       nearest rows.
     - ``make check-placed`` (every port 1 input on a tie net), seen to
       fail on an open ``csb1``. Sign-off of run r55: LVS compares 331,344
       instances and 123,423 nets with no open and no port fault, and fails
       on 290 shorts and 9,585 wires touching the SRAMs' inner met1, on a
       route that still has 13,618 violations; the ring does not route
       clean yet.
   * - F5
     - Met4 is vertical, so the west-to-east bus cannot use it. 136 bits on
       met3 plus the north-west slice's nets use 63% of the upper pocket's
       met3 tracks.
     - causes rework
     - Bus on met3, pins spread over 185 um at twice the met3 pitch in the
       upper pockets.
     - ``make check-placed`` (pins at one height, stages in the upper
       pockets) and ``make check-pt-bus`` in CI. The global route of r18's
       global placement leaves 7 and 4 tracks of overflow in the west and
       east upper pockets; after repair and the tree, 205 and 9,595 (the
       east pocket holds the CG solver's edge). With the pockets' inner
       parts blocked, 3 and 27 tracks of overflow are left in the
       west and east upper pockets after the tree (run r35)
