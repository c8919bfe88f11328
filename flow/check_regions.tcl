source flow/common.tcl
source flow/floorplan_budget.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/placed.odb"}]
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults 0

proc property {name} {
    global block
    set found [odb::dbDoubleProperty_find $block floorplan_$name]
    if {$found eq "NULL"} {
        error "$name was not recorded by the floorplan"
    }
    return [odb::dbDoubleProperty_getValue $found]
}
proc dbu {value} {
    global micron
    return [expr {round($value * $micron)}]
}

# area of a box inside a list of rectangles
proc overlap {x1 y1 x2 y2 rectangles} {
    set area 0.0
    foreach rectangle $rectangles {
        lassign $rectangle rx1 ry1 rx2 ry2
        set dx [expr {min($x2, $rx2) - max($x1, $rx1)}]
        set dy [expr {min($y2, $ry2) - max($y1, $ry1)}]
        if {$dx > 0 && $dy > 0} {
            set area [expr {$area + double($dx) * $dy}]
        }
    }
    return $area
}

# grid of the bank ring
# Columns and rows of the ring as the floorplan laid them out: edge channel, bank, vertical
# channel and so on across, edge channel, bank, lower channel, bank, upper channel, bank,
# edge channel up.
set bank_master [[ord::get_db] findMaster [lindex $sram_masters 0]]
if {$bank_master eq "NULL"} {
    error "bank master [lindex $sram_masters 0] is not in the database"
}
set core [$block getCoreArea]
set halo_x [dbu [property halo_x]]
set halo_y [dbu [property halo_y]]
set edge_x [dbu [property edge_x]]
set edge_y [dbu [property edge_y]]
set x [list [$core xMin] [expr {[$core xMin] + $edge_x}]]
foreach step [list [$bank_master getWidth] [dbu [property vertical_channel]] [$bank_master getWidth] \
        [dbu [property vertical_channel]] [$bank_master getWidth]] {
    lappend x [expr {[lindex $x end] + $step}]
}
lappend x [$core xMax]
set y [list [$core yMin] [expr {[$core yMin] + $edge_y}]]
foreach step [list [$bank_master getHeight] [dbu [property lower_channel]] [$bank_master getHeight] \
        [dbu [property upper_channel]] [$bank_master getHeight]] {
    lappend y [expr {[lindex $y end] + $step}]
}
lappend y [$core yMax]
# The floorplan rounds the core up to whole sites and rows, which widens the east and
# north edge channels by less than one row.
if {abs([lindex $x 6] + $edge_x - [$core xMax]) > [dbu 3.0] || abs([lindex $y 6] + $edge_y - [$core yMax]) > [dbu 3.0]} {
    error "the floorplan properties do not add up to the core of $database"
}
proc cell {column row} {
    global x y
    return [list [lindex $x $column] [lindex $y $row] [lindex $x [expr {$column + 1}]] [lindex $y [expr {$row + 1}]]]
}

# regions
# Columns 1, 3 and 5 hold banks, 2 and 4 are the vertical channels; rows 1, 3 and 5 hold
# banks, 2 is the lower and 4 the upper channel. Index 0 and 6 are the edge channel.
set regions [list \
    centre [list [list [lindex $x 2] [lindex $y 2] [lindex $x 5] [lindex $y 5]]] \
    "upper channel, west end" [list [cell 1 4]] \
    "upper channel, east end" [list [cell 5 4]] \
    "lower channel, west end" [list [cell 1 2]] \
    "lower channel, east end" [list [cell 5 2]] \
    "north-west mouth" [list [cell 2 5]] \
    "north-east mouth" [list [cell 4 5]] \
    "south-west mouth" [list [cell 2 1]] \
    "south-east mouth" [list [cell 4 1]] \
    "edge channel" [list [list [lindex $x 0] [lindex $y 0] [lindex $x 7] [lindex $y 1]] \
        [list [lindex $x 0] [lindex $y 6] [lindex $x 7] [lindex $y 7]] \
        [list [lindex $x 0] [lindex $y 1] [lindex $x 1] [lindex $y 6]] \
        [list [lindex $x 6] [lindex $y 1] [lindex $x 7] [lindex $y 6]]]]
set whole [list [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]]

# macros and their keep-outs
set keepouts {}
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
        incr macros
    }
}
if {$macros != 9} {
    error "expected 9 macros in $database, found $macros"
}

# free area
# Keep-outs never overlap each other, because the channels are wider than two keep-outs.
proc free_area {rectangles} {
    global keepouts
    set area 0.0
    foreach rectangle $rectangles {
        set area [expr {$area + [overlap {*}$rectangle [list $rectangle]]}]
        foreach keepout $keepouts {
            set area [expr {$area - [overlap {*}$keepout [list $rectangle]]}]
        }
    }
    return $area
}
set names [concat core [dict keys $regions]]
set free [dict create core [free_area $whole]]
dict for {name rectangles} $regions {
    dict set free $name [free_area $rectangles]
}

# standard cells
# Fill and decap cells are left out and tap cells are counted, since they hold sites that
# logic cannot use.
set cells [dict create]
set centre_cells [dict create]
foreach name $names {
    dict set cells $name 0.0
    dict set centre_cells $name 0.0
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
        continue
    }
    if {![$inst isPlaced]} {
        error "[$inst getName] is not placed"
    }
    set box [$inst getBBox]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set centre_unit 0
    foreach pattern $centre_units {
        if {[string match $pattern [$inst getName]]} {
            set centre_unit 1
            break
        }
    }
    dict set cells core [expr {[dict get $cells core] + [overlap {*}$corners $whole]}]
    if {$centre_unit} {
        dict set centre_cells core [expr {[dict get $centre_cells core] + [overlap {*}$corners $whole]}]
    }
    dict for {name rectangles} $regions {
        set area [overlap {*}$corners $rectangles]
        if {$area > 0} {
            dict set cells $name [expr {[dict get $cells $name] + $area}]
            if {$centre_unit} {
                dict set centre_cells $name [expr {[dict get $centre_cells $name] + $area}]
            }
        }
    }
}

# Cells outside every region would mean that the grid is not the floorplan's.
set covered 0.0
dict for {name rectangles} $regions {
    set covered [expr {$covered + [dict get $cells $name]}]
}
set missing [expr {([dict get $cells core] - $covered) / $micron / $micron}]
if {$missing > 1.0} {
    puts [format "FAIL %.0f um2 of cells lie outside every region" $missing]
    incr faults
}

# limits
# The core and the centre are held to the plan. The core was laid out for 45% of netlist
# cells, and taps, repair buffers and the clock tree are allowed 10 more points, so 55%
# bounds it from placement on; the centre may reach 55% itself. A channel holds the
# overflow of the centre and the repair buffers and has no budget of its own, so it is
# held to the placer's bin limit.
set limit [dict create core [expr {$target_utilization + 0.10}] centre $centre_density]
foreach name [dict keys $regions] {
    if {$name ne "centre"} {
        dict set limit $name $place_density
    }
}

# report
set start [expr {[property cell_area] * $micron * $micron / [dict get $free core]}]
puts [format "check_regions: %s" $database]
puts [format "netlist cells at the floorplan: %.1f%% of the free core (start %.0f%%)" \
    [expr {100 * $start}] [expr {100 * $target_utilization}]]
puts [format "%-26s %12s %12s %12s %7s %7s  %s" region "free um2" "cells um2" "centre units" util limit result]
foreach name $names {
    set area [expr {[dict get $free $name] / $micron / $micron}]
    set used [expr {[dict get $cells $name] / $micron / $micron}]
    set share [expr {$area > 0 ? $used / $area : 0.0}]
    set result pass
    if {$share > [dict get $limit $name]} {
        set result FAIL
        incr faults
    }
    puts [format "%-26s %12.0f %12.0f %12.0f %6.1f%% %6.1f%%  %s" $name $area $used \
        [expr {[dict get $centre_cells $name] / $micron / $micron}] [expr {100 * $share}] \
        [expr {100 * [dict get $limit $name]}] $result]
}

if {$faults} {
    puts "check_regions: $faults limits broken"
    exit 1
}
puts "check_regions: every region within its limit"
