# Floorplan budget: the edge ring of the specification's floorplan section.
#
# Every SRAM blocks met1 to met4 over its whole area, so a macro away from the core edge
# is an island that every crossing net must route around. All eight banks are therefore
# flush with the core edge, and the logic is one connected region:
#   north row, west to east: bank (MY), bank (R0), user-state memory (MX), bank (R0)
#   south row, west to east: bank (R180), bank (MX), opening for the south pins, bank (MX)
#   middle of the west edge: bank (MY); middle of the east edge: bank (R0)
# Each orientation turns the bank's port 0 data (bottom edge in R0) and port 0 controls
# (left edge in R0) toward the core or a gap, never toward the core edge.

# outline
# The standard cells after scan replacement fill this share of the placeable core: the
# core less the macros, their keep-outs, the soft-blocked pin channels between adjacent
# macros and the blocked inner parts of the upper pockets. The core width is the north
# row (three banks, the memory and three gaps); the height follows from the area.
# The specification asks for 45%. At 45% the global route after the clock tree overflowed
# in every attempt: by 210,393, 62,375 and 49,724 tracks (runs r18, r20, r21), by 30,215
# with the slew, gap and hold fixes of this flow (run r26), and by 19,137 with the macros
# on the router's tiles and the upper pockets blocked (run r33); fewer cells from another
# mapping, a fence for the CG solver and the placer's routability mode did not help (runs
# r22, r25). 42% is a listed miss. The outline's aspect of at least 1.4 bounds the height
# and with it the lowest share, 41.5% on the RTL of commit fe5936f; at about that share
# the global route overflowed by 1,081 tracks (run r31), and 42% leaves room for the cell
# area to grow.
set target_utilization 0.42

# gap between adjacent macros: a routing channel for the macros' side pins, the north
# pins and the memory's write nets, about 70 signal nets and the supply straps
# At 40 um the mouths of the two western north gaps, where both banks' port 0 controls and
# the north pins meet the logic, were the worst spots of the congestion map (runs r21 and
# r24); at 60 um the repaired placement's global route overflowed by 18,225 tracks against
# 22,096 with every other setting the same (runs r26 and r23). The floorplan rounds it up
# to whole routing tiles.
set gap_width 60.0

# the user-state memory sits this far below the north core edge; the channel above it
# holds the registers that drive its write port (bottom edge in R0, top in MX)
set memory_drop 40.0

# pin margin between the core and the die edge: the tie nets of the banks' unused port 1
# pins that face the core edge route here, from tie cells in the nearest rows
set pin_margin 15.0

# keep-out around every macro on the sides that face the core: 12 sites and 2 rows
set halo_x 5.52
set halo_y 5.44

# pass-through bus
# It enters on the west edge and leaves on the east edge at one height, in the upper
# pockets between the corner banks and the west and east banks, and crosses on met3 (the
# horizontal layer) at twice the met3 pitch.
set pass_pitch 1.36

# pass-through stages
# Each stage is placed at its edge of the upper pocket, at the height of its own pins,
# well within the 700 um that lets the segment between pin and register close in the
# 5.6 ns that the 6.5 ns port budget and the uncertainty leave of the period.
set pass_stage_reach 700.0

# upper pockets
# Their inner parts are soft-blocked, leaving strips at the core edge for the pass-through
# stages and below the corner banks for their slices. Unblocked, the CG solver and the
# sequencer spread into the west pocket, whose one mouth they then share with the
# pass-through bus. In one outline (5,427,706 um2) the global route overflowed by 2,851
# tracks with the pockets open and by 1,081 with them blocked (runs r30 and r31).
set pocket_keepout 1
set pocket_edge_strip 40.0
set pocket_slice_strip 30.0

# macro corners where the ring's wires turn
# Nets from the lower west to the south opening turn at the south bank's top east corner,
# and the read nets of the west bank at its bottom east corner. With cells up to those
# corners, 20 um squares there held 864 detailed-routing markers (run r45). A soft
# blockage keeps global placement this far from each.
set corner_keepout 40.0
set turning_corners {south {x2 y2} west {x2 y1}}

# global placement density
# Repair adds about a quarter to the cell area. At a bin density of 0.65 the placer packed
# the centre, which then reached 75% after repair, and the clock tree stage's legalisation
# of its buffers there tore setup paths apart (run r18). The bin density keeps about five
# points of headroom over the starting utilization.
set place_density 0.45

# region budgets, against which the region check judges the placed design
# centre: the region between the north and south rows and the west and east banks,
#   holding the lane array, CG solver, correlation and sequencer under the memory
# pockets: above and below the west and east banks, holding bank slices
# opening: the south opening, holding the despreader, the output queue and the registers
# north channel: above the user-state memory, holding its write registers
set centre_density 0.55
set centre_units {*lane* *cg* *corr* *seq*}
