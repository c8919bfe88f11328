# outline
# Standard cells fill 25% of the free core (core less macros and keep-outs) at the floorplan,
# not the 45% of the specification. At 45% and at 40% the global router demanded 90% of the
# met1 to met4 tracks, with overflow over every region that holds cells (runs r07 and r08),
# because the design is over twice its planned size. Taps, repair buffers and the clock
# tree add 7 to 10 points before routing.
set target_utilization 0.25
set target_aspect 1.5

# ring of banks
# Three columns of banks with two vertical channels, three rows with two horizontal
# channels. The centre position of the middle row is left to the user-state memory and
# the lane array. The outline sets the channels: the width fixes the vertical ones and the
# height the horizontal ones, so the centre region grows with the cells it must hold.
set bank_columns 3
set bank_rows 3

# outer edge channel
# It holds the tie cells of each bank's unused port 1. After the keep-out its rows are
# still over 14 um long, so they get tap cells.
set edge_channel 20.0

# keep-out around every macro: 12 sites and 2 rows
set halo_x 5.52
set halo_y 5.44

# narrowest channel between macros; below this the bank pins do not route
set minimum_channel 60.0

# pass-through bus
# The 136 bits cross the die on met3 in the upper horizontal channel. At 0.68 um pitch,
# with 80% of the met3 tracks left after the router's layer adjustment, they need 115.6 um,
# so that channel is made this much taller than the lower one.
set pass_bits 136
set met3_pitch 0.68
set met3_usable 0.8
set pass_extra [expr {$pass_bits * $met3_pitch / $met3_usable}]

# pass-through stages
# Each stage is placed at its edge of the upper channel, at the height of its pins, well
# within the 700 um that lets the segment between pin and register close in the 5.6 ns
# that the 6.5 ns port budget and the uncertainty leave of the period.
set pass_stage_reach 700.0

# regions
# Cell areas below are the planned unit sizes at about 10 um2 a cell after scan replacement.
# The floorplan prints the figures of the netlist it reads.
#   centre (beside the user-state memory, 0.19 mm2): lanes, lane array, correlation, CG
#     solver, sequencer and the read mux, 28,000 cells, 0.28 mm2, so 0.51 mm2 at 55%
#   upper channel: slices of the three north banks, both pass-through stages, antenna
#     FIFO, 2,500 cells, 0.025 mm2, besides the 136 met3 tracks of the bus
#   lower channel: slices of the three south banks and the two middle-row banks, 2,000
#     cells, 0.02 mm2
#   channel mouths: tap receiver (north-east), despreader and symbol queue (south-west),
#     register file (south-east), 8,000 cells, 0.08 mm2
# The channels hold far more than their units need at 45%, so repair buffers and lanes that
# do not fit the centre go there.
set centre_density 0.55
set centre_units {*lane* *cg* *corr* *seq*}

# global placement density
# The placer sees about 30% density on average (25% of the free core, tap cells and the
# soft blockages over the pin columns). Its bins are held to 30%, which spreads the lane
# array and the CG solver, the densest logic in wires per area (run r08, trial d).
set place_density 0.30
