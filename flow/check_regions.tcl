source flow/common.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/placed.odb"}]
read_db $database
puts "check_regions: $database"
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults 0

proc property {name} {
    global block
    set found [odb::dbDoubleProperty_find $block floorplan_$name]
    if {$found eq "NULL"} {
        error "floorplan_$name was not recorded by the floorplan"
    }
    return [odb::dbDoubleProperty_getValue $found]
}
proc um2 {value} {
    global micron
    return [expr {$value / $micron / $micron}]
}

# area of a box inside a list of rectangles, in dbu2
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

# macros, keep-outs and pin channels
set core [$block getCoreArea]
set halo_x [expr {round([property halo_x] * $micron)}]
set halo_y [expr {round([property halo_y] * $micron)}]
lassign [ring_macros $block] banks memory
set boxes {}
set keepouts {}
foreach inst [concat $banks [list $memory]] {
    set box [$inst getBBox]
    set role [ring_role $inst]
    if {[dict exists $boxes $role]} {
        error "two macros of $database carry the ring role $role"
    }
    dict set boxes $role [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
        [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
}
proc edge {role side} {
    global boxes
    return [lindex [dict get $boxes $role] [lsearch {x1 y1 x2 y2} $side]]
}
set channels {}
foreach gap [ring_gaps $boxes [$core xMin] [$core yMin] [$core dx] [$core dy] $halo_x] {
    lassign $gap name box
    dict set channels $name [lmap v $box {expr {round($v)}}]
}
if {$pocket_keepout} {
    foreach pocket [ring_pockets $boxes [$core xMin] [$core dx] $halo_x $halo_y \
            [expr {$pocket_edge_strip * $micron}] [expr {$pocket_slice_strip * $micron}]] {
        lassign $pocket name box
        dict set channels "$name pocket" [lmap v $box {expr {round($v)}}]
    }
}

# regions
set x1 [$core xMin]
set y1 [$core yMin]
set x2 [$core xMax]
set y2 [$core yMax]
set south_top [expr {max([edge south-west y2], [edge south y2], [edge south-east y2])}]
set north_bottom [expr {min([edge north-west y1], [edge north y1], [edge north-east y1])}]
set regions [dict create \
    centre [list [list [edge west x2] $south_top [edge east x1] $north_bottom]] \
    "west upper pocket" [list [list $x1 [edge west y2] [edge west x2] [edge north-west y1]]] \
    "west lower pocket" [list [list $x1 [edge south-west y2] [edge west x2] [edge west y1]]] \
    "east upper pocket" [list [list [edge east x1] [edge east y2] $x2 [edge north-east y1]]] \
    "east lower pocket" [list [list [edge east x1] [edge south-east y2] $x2 [edge east y1]]] \
    "south opening" [list [list [edge south x2] $y1 [edge south-east x1] \
        [expr {min([edge south y2], [edge south-east y2])}]]] \
    "north channel" [list [list [lindex [dict get $channels n-memory] 2] [edge memory y2] \
        [lindex [dict get $channels memory-ne] 0] $y2]]]
set whole [list [list $x1 $y1 $x2 $y2]]
set gaps [dict values $channels]

# area of a box inside a list of rectangles but outside the soft-blocked areas, in dbu2
# The blocked pockets lie inside the upper pocket regions, so their cells are counted
# with the channels, not with the region.
proc outside_blocked {box rectangles} {
    global gaps
    lassign $box x1 y1 x2 y2
    set area 0.0
    foreach rectangle $rectangles {
        lassign $rectangle rx1 ry1 rx2 ry2
        set cx1 [expr {max($x1, $rx1)}]
        set cy1 [expr {max($y1, $ry1)}]
        set cx2 [expr {min($x2, $rx2)}]
        set cy2 [expr {min($y2, $ry2)}]
        if {$cx2 > $cx1 && $cy2 > $cy1} {
            set area [expr {$area + double($cx2 - $cx1) * ($cy2 - $cy1) - [overlap $cx1 $cy1 $cx2 $cy2 $gaps]}]
        }
    }
    return $area
}

# placeable area
# Keep-outs and pin channels do not overlap one another, so each is subtracted once.
proc placeable {rectangles} {
    global keepouts gaps
    set area 0.0
    foreach rectangle $rectangles {
        set area [expr {$area + [overlap {*}$rectangle [list $rectangle]] \
            - [overlap {*}$rectangle $keepouts] - [overlap {*}$rectangle $gaps]}]
    }
    return $area
}
set names [concat [dict keys $regions] core]
set free [dict create core [placeable $whole]]
dict for {name rectangles} $regions {
    dict set free $name [placeable $rectangles]
}
set recorded [property placeable_area]
if {abs([um2 [dict get $free core]] - $recorded) > 0.01 * $recorded} {
    error [format "the placeable core of %s is %.0f um2, the floorplan recorded %.0f um2" \
        $database [um2 [dict get $free core]] $recorded]
}

# standard cells
# Tap cells are counted, because they hold sites that logic cannot use.
set cells [dict create]
foreach name [concat $names channels] {
    dict set cells $name 0.0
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
    dict set cells core [expr {[dict get $cells core] + [overlap {*}$corners $whole]}]
    dict set cells channels [expr {[dict get $cells channels] + [overlap {*}$corners $gaps]}]
    dict for {name rectangles} $regions {
        set area [outside_blocked $corners $rectangles]
        if {$area > 0} {
            dict set cells $name [expr {[dict get $cells $name] + $area}]
        }
    }
}

# cells in no region
set covered [dict get $cells channels]
dict for {name rectangles} $regions {
    set covered [expr {$covered + [dict get $cells $name]}]
}
set missing [um2 [expr {[dict get $cells core] - $covered}]]
if {$missing > 1.0} {
    puts [format "FAIL %.0f um2 of cells lie outside every region and pin channel" $missing]
    incr faults
}

# limit
# The outline of the specification's floorplan section puts the routable final placement
# utilization on met1 to met4 near 65%, and only where wires are short. Every region and
# the whole placeable core are held to it after repair.
set limit 0.65

# report
puts [format "netlist cells at the floorplan: %.1f%% of the placeable core (target %.0f%%)" \
    [expr {100 * [property cell_area] / $recorded}] [expr {100 * $target_utilization}]]
puts [format "pin channels and blocked pockets (soft-blocked, not placeable): %.0f um2 of cells" [um2 [dict get $cells channels]]]
puts [format "%-18s %14s %12s %7s %7s  %s" region "placeable um2" "cells um2" util limit result]
set over {}
foreach name $names {
    set area [um2 [dict get $free $name]]
    set used [um2 [dict get $cells $name]]
    if {$area <= 0} {
        error "region $name of $database has no placeable area"
    }
    set share [expr {$used / $area}]
    set result pass
    if {$share > $limit} {
        set result FAIL
        lappend over [format "FAIL %s at %.1f%% of its placeable area, over the %.0f%% limit" $name \
            [expr {100 * $share}] [expr {100 * $limit}]]
    }
    puts [format "%-18s %14.0f %12.0f %6.1f%% %6.1f%%  %s" $name $area $used [expr {100 * $share}] \
        [expr {100 * $limit}] $result]
}
foreach line $over {
    puts $line
    incr faults
}

if {$faults} {
    puts "check_regions: $faults findings"
    exit 1
}
puts "check_regions: every region within its limit"
