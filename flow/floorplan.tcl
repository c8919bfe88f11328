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

# outline
# The width is the north row: three banks, the memory and three gaps. The macros, their
# keep-outs and the pin channels take an area that does not depend on the height, so the
# height that gives the target utilization of the placeable core follows directly.
set gap [snap_up $gap_width $site_width]
set core_width [snap_up [expr {3 * $bank_w + $memory_w + 3 * $gap}] $site_width]
set trial_height [expr {3 * $bank_h + 100.0}]
set plan [ring_plan 0 0 $core_width $trial_height $bank_w $bank_h $memory_w $memory_h $gap $memory_drop $row_height]
set boxes [ring_boxes $plan $bank_w $bank_h $memory_w $memory_h]
set gaps [ring_gaps $boxes 0 0 $core_width $trial_height $halo_x]
set blocked [ring_blocked $boxes $gaps 0 0 $core_width $trial_height $halo_x $halo_y]
set core_height [snap_up [expr {($cell_area / $target_utilization + $blocked) / $core_width}] $row_height]

# the west and east banks leave pockets above and below them that must hold rows with taps
set pocket [expr {($core_height - 3 * $bank_h) / 2 - $halo_y}]
if {$pocket < 14.0} {
    error "the pockets beside the west and east banks are only $pocket um tall"
}

# die with the pin margin, on whole sites and rows
set margin_x [snap_up $pin_margin $site_width]
set margin_y [snap_up $pin_margin $row_height]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin_x $margin_y [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
source $tracks_tcl

# the blocked area again for the final height (it must not change)
set plan [ring_plan 0 0 $core_width $core_height $bank_w $bank_h $memory_w $memory_h $gap $memory_drop $row_height]
set boxes [ring_boxes $plan $bank_w $bank_h $memory_w $memory_h]
set gaps [ring_gaps $boxes 0 0 $core_width $core_height $halo_x]
set final_blocked [ring_blocked $boxes $gaps 0 0 $core_width $core_height $halo_x $halo_y]
if {abs($final_blocked - $blocked) > 1.0} {
    error "blocked area changed with the height: $blocked and $final_blocked um2"
}
set placeable [expr {$core_width * $core_height - $blocked}]

foreach {name value} [list gap $gap memory_drop $memory_drop halo_x $halo_x halo_y $halo_y \
        cell_area $cell_area placeable_area $placeable blocked_area $blocked] {
    odb::dbDoubleProperty_create $block "floorplan_$name" $value
}

set lines [list \
    [format "core %.2f x %.2f um (aspect %.3f), die %.2f x %.2f um = %.0f um2 (aspect %.3f)" \
        $core_width $core_height [expr {$core_width / $core_height}] $die_width $die_height \
        [expr {$die_width * $die_height}] [expr {$die_width / $die_height}]] \
    [format "standard cells %.0f um2 after scan replacement" $cell_area] \
    [format "macros, keep-outs and pin channels %.0f um2, placeable core %.0f um2, starting utilization %.3f" \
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
