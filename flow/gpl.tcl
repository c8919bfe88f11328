source flow/common.tcl
source flow/padding.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/pdn.odb
read_constraints func ss_100C_1v60
check_constraints

source flow/layer_rc.tcl
set_routing_layers -signal met1-met4 -clock met3-met4
restrict_cells
set_cell_padding

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
lassign [ring_macros $block] banks memory
set boxes {}
foreach inst [concat $banks [list $memory]] {
    set box [$inst getBBox]
    dict set boxes [ring_role $inst] [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $micron}}]
}
set x0 [expr {double([$core xMin]) / $micron}]
set width [expr {double([$core dx]) / $micron}]

# pocket edge strips
# They hold the pass-through stages and their port buffers, which are put there after
# global placement, so they are blocked while it runs. Left open, the east strip took
# 776 cells of the CG solver's normalizer beside the east stage (run r43).
set strips {}
foreach pocket [ring_pockets $boxes $x0 $width $halo_x $halo_y $pocket_edge_strip $pocket_slice_strip] {
    lassign [lindex $pocket 1] x1 y1 x2 y2
    if {[lindex $pocket 0] eq "west"} {
        set box [list $x0 $y1 $x1 $y2]
    } else {
        set box [list $x2 $y1 [expr {$x0 + $width}] $y2]
    }
    set strip [odb::dbBlockage_create $block {*}[lmap v $box {expr {round($v * $micron)}}]]
    $strip setSoft
    lappend strips $strip
    puts [format "gpl: %s pocket edge strip %.2f x %.2f um blocked" [lindex $pocket 0] \
        [expr {[lindex $box 2] - [lindex $box 0]}] [expr {[lindex $box 3] - [lindex $box 1]}]]
}

# global placement
# Wirelength-driven, with the pins left out (-skip_io, which also turns the timing-driven
# and routability-driven modes off); setup is repaired in the next stage. With the pins,
# the lane array spread across the lower middle band and the global route overflowed by
# 12,513 tracks against 708 (runs r40 and r39). A fixed load at each symbol and AXI pin
# alone drew the despreader and the register file into the south opening, and the route
# then overflowed at its east side, by 29,825 tracks against 18,857 (runs r44b and r44a).
# The timing-driven mode also kept 8.7% of
# buffer area and took 53 minutes (run r36). The router's congestion model inflated cells
# by half, packed them to a density of 0.77 and overflowed by 10,488 tracks (run r37).
# The placer's own bin grid, 512 by 512 bins of 5.2 by 3.4 um on this core, holds about
# two cells a bin; every run on it diverged near 18% overflow (GPL-0324) and reverted.
# Bins of 10.3 by 6.8 um converge to 10%.
set step [clock seconds]
global_placement -density $place_density -skip_io -bin_grid_count 256
stage_time "global placement" $step

foreach strip $strips {
    odb::dbBlockage_destroy $strip
}

# pass-through stages
# Each stage's flops are moved in bit order to their edge of the upper pocket, at the
# height of their own pins and two to a row. Detailed placement legalizes them.
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach {stage prefix} {u_pt_stage0 pt_in u_pt_stage1 pt_out} {
    set moved 0
    foreach cell [all_registers -edge_triggered -cells] {
        set name [get_full_name $cell]
        if {![string match $stage/* $name]} {
            continue
        }
        if {![regexp {\[(\d+)\][^\[]*$} $name -> bit]} {
            error "$name carries no bit index"
        }
        set pin [lindex [[$block findBTerm "$prefix\[$bit\]"] getBPins] 0]
        set pin_y [expr {([[$pin getBBox] yMin] + [[$pin getBBox] yMax]) / 2}]
        set inst [sta::sta_to_db_inst $cell]
        set width [[$inst getMaster] getWidth]
        set y [expr {[$core yMin] + ($pin_y - [$core yMin]) / $row_height * $row_height}]
        set x [expr {$prefix eq "pt_in" ? [$core xMin] + ($bit % 2) * $width : [$core xMax] - ($bit % 2 + 1) * $width}]
        $inst setLocation $x $y
        incr moved
    }
    puts "gpl: $moved flops of $stage moved to the $prefix edge"
}

# ports and ties
set step [clock seconds]
estimate_parasitics -placement
buffer_ports -inputs -outputs -buffer_cell sky130_fd_sc_hd__buf_4
# buffer_ports leaves out inputs under case analysis; the test controls switch in shift mode.
foreach name {test_mode scan_en} {
    set net [[sta::sta_to_db_port [get_ports $name]] getNet]
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] -buffer_name ${name}_input
}
repair_tie_fanout -separation 5 $tie_master/LO
repair_tie_fanout -separation 5 $tie_master/HI
detailed_placement
check_placement -verbose
stage_time "ports and ties" $step

write_db $flow_dir/gplaced.odb
stage_time "global placement stage" $start
