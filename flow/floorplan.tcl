source flow/common.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl
set start [clock seconds]

read_db $flow_dir/scan.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# standard-cell area of the netlist after scan replacement
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    }
}
lassign [ring_macros $block] banks memory
set bank_master [[lindex $banks 0] getMaster]
set bank_w [expr {double([$bank_master getWidth]) / $micron}]
set bank_h [expr {double([$bank_master getHeight]) / $micron}]
set memory_master [$memory getMaster]
set memory_w [expr {double([$memory_master getWidth]) / $micron}]
set memory_h [expr {double([$memory_master getHeight]) / $micron}]

foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site]] ne "NULL"} {
        set site_width [expr {double([$found getWidth]) / $micron}]
        set row_height [expr {double([$found getHeight]) / $micron}]
    }
}
proc snap_up {value step} {
    return [expr {ceil($value / $step - 1e-9) * $step}]
}

# global routing tiles
# The global router cuts the die into square tiles of 15 met2 pitches from its origin. A
# tile that a macro edge cuts part way keeps only part of its tracks for the pins and wires
# of a whole tile: SRAM edges 2.5 and 3.6 um into a tile overflowed where one 0.8 um in
# routed. Margins, gaps, width and height are therefore whole tiles or chosen by tile, so
# that every macro edge that faces the logic lies near a tile boundary.
set met2_pitch [expr {double([[[[ord::get_db] getTech] findLayer met2] getPitch]) / $micron}]
set tile [expr {15 * $met2_pitch}]
if {abs($tile / $site_width - round($tile / $site_width)) > 1e-6} {
    error "the routing tile of $tile um is not a whole number of sites"
}

# outline
# The width is the north row: three banks, the memory and three gaps. The macros, their
# keep-outs and the pin channels take an area that does not depend on the height; the
# blocked upper pockets grow with it. The height that gives the target utilization of the
# placeable core is found by iteration, which converges because the pockets take less than
# the core's width.
set gap [snap_up $gap_width $tile]
set core_width [snap_up [expr {3 * $bank_w + $memory_w + 3 * $gap}] $tile]
proc blocked_area {height} {
    global core_width bank_w bank_h memory_w memory_h gap memory_drop row_height halo_x halo_y
    global pocket_keepout pocket_edge_strip pocket_slice_strip
    set plan [ring_plan 0 0 $core_width $height $bank_w $bank_h $memory_w $memory_h $gap $memory_drop $row_height]
    set boxes [ring_boxes $plan $bank_w $bank_h $memory_w $memory_h]
    set gaps [ring_gaps $boxes 0 0 $core_width $height $halo_x]
    if {$pocket_keepout} {
        lappend gaps {*}[ring_pockets $boxes 0 $core_width $halo_x $halo_y $pocket_edge_strip $pocket_slice_strip]
    }
    return [ring_blocked $boxes $gaps 0 0 $core_width $height $halo_x $halo_y]
}
set core_height [expr {3 * $bank_h + 100.0}]
for {set round 0} {$round < 30} {incr round} {
    set core_height [expr {($cell_area / $target_utilization + [blocked_area $core_height]) / $core_width}]
}
set core_height [snap_up $core_height $row_height]

# die margins on whole tiles in x and whole rows in y; the south margin and the height
# are taken, within four rows, where the south row's top edges and the north row's bottom
# edges cut their tiles least
set margin_x [snap_up $pin_margin $tile]
set margin_y [snap_up $pin_margin $row_height]
set lowest $margin_y
foreach extra {0 1 2 3 4} {
    set candidate [expr {$lowest + $extra * $row_height}]
    set cut [tile_cut [expr {$candidate + $bank_h}] -1 $tile]
    if {$extra == 0 || $cut < $best_cut - 1e-6} {
        lassign [list $candidate $cut] margin_y best_cut
    }
}
set lowest $core_height
foreach extra {0 1 2 3 4} {
    set candidate [expr {$lowest + $extra * $row_height}]
    set cut [tile_cut [expr {$margin_y + $candidate - $bank_h}] 1 $tile]
    if {$extra == 0 || $cut < $best_cut - 1e-6} {
        lassign [list $candidate $cut] core_height best_cut
    }
}

# memory drop within one tile of the budget's, by the cut of its bottom edge (toward the
# core) first and its top edge (toward the write registers' channel) second
set top [expr {$margin_y + $core_height}]
set budget_drop $memory_drop
for {set drop [expr {$budget_drop - $tile / 2}]} {$drop <= $budget_drop + $tile / 2} {set drop [expr {$drop + 0.05}]} {
    set cut [expr {[tile_cut [expr {$top - $drop - $memory_h}] 1 $tile] + 0.25 * [tile_cut [expr {$top - $drop}] -1 $tile]}]
    if {$drop == $budget_drop - $tile / 2 || $cut < $best_cut - 1e-6} {
        lassign [list [expr {round($drop * 100) / 100.0}] $cut] memory_drop best_cut
    }
}

# the west and east banks leave pockets above and below them that must hold rows with taps
set pocket [expr {($core_height - 3 * $bank_h) / 2 - $halo_y}]
if {$pocket < 14.0} {
    error "the pockets beside the west and east banks are only $pocket um tall"
}

# die with the pin margins
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_tcl

# blocked area at the final height
set blocked [blocked_area $core_height]
set placeable [expr {$core_width * $core_height - $blocked}]

foreach {name value} [list gap $gap memory_drop $memory_drop tile $tile halo_x $halo_x halo_y $halo_y \
        cell_area $cell_area placeable_area $placeable blocked_area $blocked] {
    odb::dbDoubleProperty_create $block "floorplan_$name" $value
}

set lines [list \
    [format "core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um = %.0f um2 (aspect %.3f)" \
        $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]] \
    [format "standard cells %.0f um2 after scan replacement" $cell_area] \
    [format "macros, keep-outs, pin channels and blocked pockets %.0f um2, placeable core %.0f um2, starting utilization %.3f" \
        $blocked $placeable [expr {$cell_area / $placeable}]] \
    [format "gaps %.2f um, memory %.1f um below the north edge, pin margin %.2f / %.2f um" \
        $gap $memory_drop $margin_x $margin_y] \
    [format "central region %.1f um tall; pockets beside the west and east banks %.1f um" \
        [expr {$core_height - 2 * $bank_h}] [expr {($core_height - 3 * $bank_h) / 2}]] \
    [format "south opening %.1f um wide" [expr {$core_width - 3 * $bank_w - $gap}]]]
set report [open $flow_dir/floorplan.txt w]
foreach line $lines {
    puts $report $line
    puts "floorplan: $line"
}
close $report

write_db $flow_dir/floorplan.odb
stage_time floorplan $start
