source flow/common.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl
set start [clock seconds]

read_db $flow_dir/floorplan.odb
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set micron [$block getDbUnitsPerMicron]
set grid [$tech getManufacturingGrid]
proc property {name} {
    global block
    return [odb::dbDoubleProperty_getValue [odb::dbDoubleProperty_find $block floorplan_$name]]
}
set gap [property gap]
set core [$block getCoreArea]
set x0 [expr {double([$core xMin]) / $micron}]
set y0 [expr {double([$core yMin]) / $micron}]
set W [expr {double([$core dx]) / $micron}]
set H [expr {double([$core dy]) / $micron}]
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $micron}]

lassign [ring_macros $block] banks memory
set bank_master [[lindex $banks 0] getMaster]
set memory_master [$memory getMaster]
set bank_w [expr {double([$bank_master getWidth]) / $micron}]
set bank_h [expr {double([$bank_master getHeight]) / $micron}]
set memory_w [expr {double([$memory_master getWidth]) / $micron}]
set memory_h [expr {double([$memory_master getHeight]) / $micron}]
set tile [property tile]
set plan [ring_plan $x0 $y0 $W $H $bank_w $bank_h $memory_w $memory_h $gap [property memory_drop] $row_height]

# The west and east banks face the logic with both their bottom and top edges, and the
# memory with both sides: each is moved, within one routing tile, to where the worse of
# the two edges cuts its tile least. The memory keeps at least the budget's gap to the
# banks beside it.
foreach role {west east} {
    lassign [dict get $plan $role] x y
    dict set plan $role [list $x [tile_fit $y $bank_h $tile [expr {$y - $tile}] [expr {$y + $tile}] 0.01]]
}
lassign [dict get $plan memory] x y
set lowest [expr {[lindex [dict get $plan north] 0] + $bank_w + $gap_width}]
set highest [expr {[lindex [dict get $plan north-east] 0] - $gap_width - $memory_w}]
dict set plan memory [list [tile_fit $x $memory_w $tile $lowest $highest 0.01] $y]

# tracks of each routing layer: origin and step of the first pattern, in dbu
proc track_pattern {layer} {
    global block
    set tech_layer [[[ord::get_db] getTech] findLayer $layer]
    set grid [$block findTrackGrid $tech_layer]
    if {[$tech_layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    return [list $origin $step [$tech_layer getWidth] [$tech_layer getDirection]]
}

# Signal pins of a placed macro that lie on a routing layer's edge across its tracks:
# for each, the coordinate across the tracks and the slack that a wire has inside the pin.
proc pin_positions {inst} {
    set vertical {}
    set horizontal {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ne "SIGNAL"} {
            continue
        }
        set shape [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set layer [[$shape getTechLayer] getName]
        set box [$iterm getBBox]
        lassign [track_pattern $layer] origin step width direction
        if {$direction eq "VERTICAL"} {
            lappend vertical [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box dx] - $width) / 2}] $origin $step]
        } else {
            lappend horizontal [list [expr {([$box yMin] + [$box yMax]) / 2}] [expr {([$box dy] - $width) / 2}] $origin $step]
        }
    }
    return [list $vertical $horizontal]
}

# number of pins whose track-wide wire fits inside the pin after a shift of the macro
proc on_track {pins shift} {
    set count 0
    foreach pin $pins {
        lassign $pin centre slack origin step
        set offset [expr {($centre + $shift - $origin) % $step}]
        if {min($offset, $step - $offset) <= $slack} {
            incr count
        }
    }
    return $count
}

# best shift, inward from the nominal place, within one track step
proc best_shift {pins direction} {
    global grid
    if {![llength $pins]} {
        return [list 0 0]
    }
    set step [lindex $pins 0 3]
    set best [list 0 [on_track $pins 0]]
    for {set shift $grid} {$shift < $step} {incr shift $grid} {
        set count [on_track $pins [expr {$direction * $shift}]]
        if {$count > [lindex $best 1]} {
            set best [list [expr {$direction * $shift}] $count]
        }
    }
    return $best
}

# place every macro in its ring position and orientation, then shift it inward by less than
# one track so that most of its pins lie on the tracks of their layer
set report [open $flow_dir/macros.txt w]
foreach inst [concat $banks [list $memory]] {role orient flush sx sy} $ring_roles {
    lassign [dict get $plan $role] x y
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $micron)}] [expr {round($y * $micron)}]
    lassign [pin_positions $inst] vertical horizontal
    set before [expr {[on_track $vertical 0] + [on_track $horizontal 0]}]
    lassign [best_shift $vertical $sx] shift_x count_x
    lassign [best_shift $horizontal $sy] shift_y count_y
    $inst setLocation [expr {round($x * $micron) + $shift_x}] [expr {round($y * $micron) + $shift_y}]
    $inst setPlacementStatus FIRM
    odb::dbStringProperty_create $inst ring_role $role
    set line [format "%-11s %-4s %-44s at %9.3f %9.3f, shifted %+.3f %+.3f um: %d of %d pins on track (%d before)" \
        $role $orient [$inst getName] [expr {double([[$inst getBBox] xMin]) / $micron}] \
        [expr {double([[$inst getBBox] yMin]) / $micron}] [expr {double($shift_x) / $micron}] \
        [expr {double($shift_y) / $micron}] [expr {$count_x + $count_y}] \
        [expr {[llength $vertical] + [llength $horizontal]}] $before]
    puts $report $line
    puts "macros: $line"
}

# keep-outs and taps
# Rows within the keep-out of a macro are removed, and so is any row left shorter than
# the tap distance, since it could not hold a tap cell.
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y -row_min_width 14
tapcell -distance 14 -tapcell_master $tap_master

# pin channels and upper pockets
# The gaps between adjacent macros carry the macros' side pins, the north pins and the
# memory's write nets. Each upper pocket opens to the centre through one mouth, which the
# pass-through bus also crosses, so logic deep in a pocket sends its wires through that
# mouth beside the bus. Soft blockages keep global placement out of the channels and of
# the pockets' inner parts; repair buffers may still go there.
set boxes {}
foreach inst [concat $banks [list $memory]] {
    set box [$inst getBBox]
    dict set boxes [ring_role $inst] [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $micron}}]
}
set blocked {}
foreach gap [ring_gaps $boxes $x0 $y0 $W $H $halo_x] {
    lappend blocked [list "pin channel [lindex $gap 0]" [lindex $gap 1]]
}
if {$pocket_keepout} {
    foreach pocket [ring_pockets $boxes $x0 $W $halo_x $halo_y $pocket_edge_strip $pocket_slice_strip] {
        lappend blocked [list "upper [lindex $pocket 0] pocket" [lindex $pocket 1]]
    }
}
lappend blocked {*}[ring_corners $boxes $turning_corners $corner_keepout]
foreach area $blocked {
    lassign $area name box
    lassign $box x1 y1 x2 y2
    set blockage [odb::dbBlockage_create $block [expr {round($x1 * $micron)}] [expr {round($y1 * $micron)}] \
        [expr {round($x2 * $micron)}] [expr {round($y2 * $micron)}]]
    $blockage setSoft
    set line [format "%-21s %.2f x %.2f um, soft placement blockage" $name [expr {$x2 - $x1}] [expr {$y2 - $y1}]]
    puts $report $line
    puts "macros: $line"
}
close $report

# legality
set placed {}
foreach inst [concat $banks [list $memory]] {
    set box [$inst getBBox]
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        error "[$inst getName] lies off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "[$inst getName] lies outside the core"
    }
    foreach {other corners} $placed {
        lassign $corners x1 y1 x2 y2
        if {[$box xMin] < $x2 && $x1 < [$box xMax] && [$box yMin] < $y2 && $y1 < [$box yMax]} {
            error "[$inst getName] overlaps $other"
        }
    }
    lappend placed [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

write_db $flow_dir/macros.odb
stage_time macros $start
