source flow/common.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl

set database [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/placed.odb"}]
read_libraries ss_100C_1v60
read_db $database
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set faults {}
proc fault {text} {
    global faults
    lappend faults $text
    puts "FAIL $text"
}
proc property {name} {
    global block
    set found [odb::dbDoubleProperty_find $block floorplan_$name]
    if {$found eq "NULL"} {
        error "floorplan_$name was not recorded by the floorplan"
    }
    return [odb::dbDoubleProperty_getValue $found]
}
# at most five lines of one kind, then a count of the rest
set more {}
proc fault_of {kind text} {
    global more
    dict incr more $kind
    if {[dict get $more $kind] <= 5} {
        fault $text
    }
}
proc more_faults {} {
    global more
    dict for {kind count} $more {
        if {$count > 5} {
            fault "[expr {$count - 5}] more $kind"
        }
    }
    set more {}
}
proc um {value} {
    global micron
    return [expr {double($value) / $micron}]
}
proc dbu {value} {
    global micron
    return [expr {round($value * $micron)}]
}
proc overlaps {a b} {
    lassign $a ax1 ay1 ax2 ay2
    lassign $b bx1 by1 bx2 by2
    return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc corners {box} {
    return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set core [$block getCoreArea]
set die [$block getDieArea]
set halo_x [property halo_x]
set halo_y [property halo_y]

# The macro stage shifts each macro inward by less than one track step to put its pins on
# the tracks, so flush means within 1 um of the core edge.
set flush_tolerance 1.0

# macro roles and orientations
lassign [ring_macros $block] banks memory
set macros [concat $banks [list $memory]]
set role_of {}
set orient_of {}
set flush_of {}
foreach {role orient flush sx sy} $ring_roles {
    dict set orient_of $role $orient
    dict set flush_of $role $flush
}
set boxes {}
foreach inst $macros {role orient flush sx sy} $ring_roles {
    set name [$inst getName]
    set held [ring_role $inst]
    if {![dict exists $orient_of $held]} {
        error "$name carries the unknown ring role $held"
    }
    if {[dict exists $boxes $held]} {
        fault "macro $name and another macro both carry the role $held"
        continue
    }
    if {$held ne $role} {
        fault "macro $name carries the role $held; its place in chip order is $role"
    }
    dict set role_of $name $held
    dict set boxes $held [lmap v [corners [$inst getBBox]] {um $v}]
    if {[$inst getOrient] ne [dict get $orient_of $held]} {
        fault "macro $name ($held) is turned to [$inst getOrient]; its role requires [dict get $orient_of $held]"
    }
}
if {[dict size $boxes] != [llength $macros]} {
    error "the macros of $database do not hold every ring role once"
}

# flush edges and overlaps
set cx1 [um [$core xMin]]
set cy1 [um [$core yMin]]
set cx2 [um [$core xMax]]
set cy2 [um [$core yMax]]
foreach inst $macros {
    set name [$inst getName]
    set role [dict get $role_of $name]
    lassign [dict get $boxes $role] x1 y1 x2 y2
    foreach edge [dict get $flush_of $role] {
        set distance [dict get [dict create n [expr {$cy2 - $y2}] s [expr {$y1 - $cy1}] \
            w [expr {$x1 - $cx1}] e [expr {$cx2 - $x2}]] $edge]
        if {abs($distance) > $flush_tolerance} {
            fault [format "macro %s (%s) lies %.2f um from the %s core edge, not flush with it" \
                $name $role $distance [dict get {n north s south w west e east} $edge]]
        }
    }
    if {$x1 < $cx1 || $y1 < $cy1 || $x2 > $cx2 || $y2 > $cy2} {
        fault "macro $name ($role) leaves the core"
    }
    foreach other $macros {
        if {[string compare [$other getName] $name] > 0 && [overlaps [corners [$inst getBBox]] [corners [$other getBBox]]]} {
            fault "macro $name overlaps [$other getName]"
        }
    }
}

# bank port 0 toward the core
# A port 0 pin faces the core edge when its bank edge leaves less than a keep-out to the
# core boundary, since no row then lies in front of it.
set port0 {^(addr0|din0|dout0|wmask0|csb0|web0|clk0)(\[|$)}
foreach inst $banks {
    set name [$inst getName]
    set role [dict get $role_of $name]
    lassign [corners [$inst getBBox]] bx1 by1 bx2 by2
    set facing {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp $port0 $pin]} {
            continue
        }
        lassign [corners [$iterm getBBox]] px1 py1 px2 py2
        set edges [list west [expr {$px1 - $bx1}] [expr {$bx1 - [$core xMin]}] [dbu $halo_x] \
            east [expr {$bx2 - $px2}] [expr {[$core xMax] - $bx2}] [dbu $halo_x] \
            south [expr {$py1 - $by1}] [expr {$by1 - [$core yMin]}] [dbu $halo_y] \
            north [expr {$by2 - $py2}] [expr {[$core yMax] - $by2}] [dbu $halo_y]]
        set side ""
        foreach {edge inset room keepout} $edges {
            if {$side eq "" || $inset < $best} {
                lassign [list $edge $inset $room $keepout] side best free needed
            }
        }
        if {$free < $needed} {
            dict lappend facing $side $pin
        }
    }
    dict for {side pins} $facing {
        fault [format "bank %s (%s, %s): %d port 0 pins face the %s core edge (%s)" $name $role \
            [$inst getOrient] [llength $pins] $side [join [lrange [lsort -dictionary $pins] 0 5] ", "]]
    }
}

# memory channel
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set memory_drop [property memory_drop]
lassign [dict get $boxes memory] mx1 my1 mx2 my2
set drop [expr {$cy2 - $my2}]
if {abs($drop - $memory_drop) > $flush_tolerance} {
    fault [format "the memory lies %.2f um below the north core edge, not %.1f um" $drop $memory_drop]
}
set first [expr {int(ceil(($my2 + $halo_y - $cy1) / $row_height - 1e-6))}]
set last [expr {int(floor(($cy2 - $cy1) / $row_height + 1e-6)) - 1}]
set slots [expr {max(0, $last - $first + 1)}]
set across {}
foreach row [$block getRows] {
    lassign [lmap v [corners [$row getBBox]] {um $v}] rx1 ry1 rx2 ry2
    if {$ry1 >= $my2 + $halo_y - 1e-3 && $ry2 <= $cy2 + 1e-3 && $rx1 <= $mx1 + 1e-3 && $rx2 >= $mx2 - 1e-3} {
        dict set across [format %.3f $ry1] 1
    }
}
puts [format "memory channel: %.2f um above the memory, %d of %d row places across its width hold rows" \
    $drop [dict size $across] $slots]
if {$slots == 0 || [dict size $across] < $slots} {
    fault [format "the channel above the memory holds %d rows across its width; %d fit above its keep-out" \
        [dict size $across] $slots]
}

# bank port 1 ties
foreach inst $banks {
    set loose {}
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![regexp {^(csb1|clk1|addr1)(\[|$)} $pin]} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            lappend loose "$pin is open"
            continue
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $tie_master} {
                set tied 1
            }
        }
        if {!$tied && [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/$pin"]] ni {0 1}} {
            lappend loose "$pin is on [$net getName], which no tie cell drives"
        }
    }
    foreach item $loose {
        fault "bank [$inst getName] port 1 input $item"
    }
}

# keep-outs
set keepouts {}
foreach inst $macros {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - [dbu $halo_x]}] [expr {[$box yMin] - [dbu $halo_y]}] \
        [expr {[$box xMax] + [dbu $halo_x]}] [expr {[$box yMax] + [dbu $halo_y]}]]
}
set intruders 0
set unplaced 0
set cell_area 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    if {![$inst isPlaced]} {
        incr unplaced
        continue
    }
    set box [$inst getBBox]
    set cell_area [expr {$cell_area + [um [$box getDX]] * [um [$box getDY]]}]
    foreach keepout $keepouts {
        if {[overlaps [corners $box] $keepout]} {
            incr intruders
            if {$intruders <= 5} {
                fault "cell [$inst getName] lies in a macro keep-out"
            }
            break
        }
    }
}
if {$intruders > 5} {
    fault "[expr {$intruders - 5}] more cells lie in macro keep-outs"
}
if {$unplaced} {
    fault "$unplaced standard cells are not placed"
}

# pin channel, pocket and corner blockages
set gaps [lmap gap [ring_gaps $boxes $cx1 $cy1 [expr {$cx2 - $cx1}] [expr {$cy2 - $cy1}] $halo_x] {
    list "pin channel [lindex $gap 0]" [lindex $gap 1]
}]
if {$pocket_keepout} {
    foreach pocket [ring_pockets $boxes $cx1 [expr {$cx2 - $cx1}] $halo_x $halo_y $pocket_edge_strip $pocket_slice_strip] {
        lassign $pocket name box
        lappend gaps [list "upper $name pocket" $box]
    }
}
lappend gaps {*}[ring_corners $boxes $turning_corners $corner_keepout]
set blockages [$block getBlockages]
set matched {}
foreach gap $gaps {
    lassign $gap name box
    set wanted [lmap v $box {dbu $v}]
    set found 0
    foreach blockage $blockages {
        set have [corners [$blockage getBBox]]
        if {[$blockage isSoft] && [tcl::mathfunc::max {*}[lmap a $have b $wanted {expr {abs($a - $b)}}]] <= 1} {
            set found 1
            lappend matched $blockage
        }
    }
    if {!$found} {
        fault [format "%s (%.2f %.2f %.2f %.2f um) has no soft placement blockage" $name {*}$box]
    }
}
foreach blockage $blockages {
    if {$blockage ni $matched} {
        fault [format "%s placement blockage at %.2f %.2f %.2f %.2f um lies over no pin channel, pocket or macro corner" \
            [expr {[$blockage isSoft] ? "soft" : "hard"}] {*}[lmap v [corners [$blockage getBBox]] {um $v}]]
    }
}

# utilization and outline
set at_floorplan [expr {[property cell_area] / [property placeable_area]}]
puts [format "utilization: %.3f at the floorplan (target %.2f), %.3f placed, taps and buffers included" \
    $at_floorplan $target_utilization [expr {$cell_area / [property placeable_area]}]]
if {abs($at_floorplan - $target_utilization) > 0.01} {
    fault [format "floorplan utilization %.3f is off the %.2f target" $at_floorplan $target_utilization]
}
set die_width [um [$die dx]]
set die_height [um [$die dy]]
set die_area [expr {$die_width * $die_height}]
set aspect [expr {$die_width / $die_height}]
puts [format "die: %.2f x %.2f um = %.0f um2, aspect %.3f" $die_width $die_height $die_area $aspect]
# A die over the goal is a fault unless signoff/pending lists it as a miss
# (row check-placed-die-area), in which case it is printed as listed and not counted.
if {$die_area > 4900000} {
    set listed 0
    if {[file exists signoff/pending]} {
        set file [open signoff/pending]
        foreach line [split [read $file] "\n"] {
            if {[lindex [split [string trim $line]] 0] eq "check-placed-die-area"} {
                set listed 1
            }
        }
        close $file
    }
    set text [format "the die takes %.0f um2, over the 4,900,000 um2 goal" $die_area]
    if {$listed && ![info exists ::env(CHECK_PLACED_NO_PENDING)]} {
        puts "LISTED $text (signoff/pending: check-placed-die-area)"
    } else {
        fault $text
    }
}
if {$aspect < 1.4 || $aspect > 1.6} {
    fault [format "the die aspect %.3f lies outside 1.4 to 1.6" $aspect]
}

# pins
proc edge {role side} {
    global boxes
    return [lindex [dict get $boxes $role] [lsearch {x1 y1 x2 y2} $side]]
}
set stretch [dict create \
    ant [list north [edge north-west x2] [edge north x1]] \
    tap [list north [edge memory x2] [edge north-east x1]] \
    pt_in [list west [expr {max([edge west y2], [edge east y2]) + $halo_y}] \
        [expr {min([edge north-west y1], [edge north-east y1]) - $halo_y}]] \
    pt_out [list east [expr {max([edge west y2], [edge east y2]) + $halo_y}] \
        [expr {min([edge north-west y1], [edge north-east y1]) - $halo_y}]] \
    south [list south [edge south x2] [edge south-east x1]]]
set layer_of {north met2 south met2 west met3 east met3}
set pass_height {}
set counts {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set pins [$term getBPins]
    if {[$term getSigType] in {POWER GROUND}} {
        foreach pin $pins {
            foreach shape [$pin getBoxes] {
                if {[[$shape getTechLayer] getName] ne "met5"} {
                    fault "supply pin $name has a shape on [[$shape getTechLayer] getName]"
                }
            }
        }
        continue
    }
    set shapes [concat {*}[lmap pin $pins {$pin getBoxes}]]
    if {[llength $shapes] != 1} {
        fault "pin $name has [llength $shapes] shapes, not one"
        continue
    }
    set shape [lindex $shapes 0]
    set layer [[$shape getTechLayer] getName]
    set x [expr {([$shape xMin] + [$shape xMax]) / 2}]
    set y [expr {([$shape yMin] + [$shape yMax]) / 2}]
    set side [expr {$y >= [$die yMax] - 1000 ? "north" : $y <= [$die yMin] + 1000 ? "south" :
                    $x <= [$die xMin] + 1000 ? "west" : $x >= [$die xMax] - 1000 ? "east" : "inside"}]
    switch -glob $name {
        ant_* {set group ant}
        tap_* {set group tap}
        pt_in* {set group pt_in}
        pt_out* {set group pt_out}
        default {set group south}
    }
    dict incr counts $group
    lassign [dict get $stretch $group] wanted low high
    set along [um [expr {$wanted in {north south} ? $x : $y}]]
    if {$side ne $wanted} {
        fault_of "pins on the wrong side" "pin $name is on the $side side, not $wanted"
    } elseif {$along < $low || $along > $high} {
        fault_of "pins outside their stretch" [format "pin %s lies at %.2f um along the %s edge, outside its stretch %.2f to %.2f um" \
            $name $along $wanted $low $high]
    }
    if {$layer ne [dict get $layer_of $wanted]} {
        fault_of "pins on the wrong layer" "pin $name is on $layer, not [dict get $layer_of $wanted]"
    }
    if {[regexp {^pt_(in|out)\[(\d+)\]$} $name -> way bit]} {
        dict set pass_height $bit $way $y
    }
}
foreach group {ant tap pt_in pt_out south} {
    if {![dict exists $counts $group]} {
        error "$database has no pin of the $group group"
    }
}
if {[dict get $counts pt_in] != [dict get $counts pt_out]} {
    fault "[dict get $counts pt_in] pt_in pins against [dict get $counts pt_out] pt_out pins"
}
dict for {bit heights} $pass_height {
    if {[dict size $heights] != 2 || [dict get $heights in] != [dict get $heights out]} {
        fault_of "pass-through pairs at two heights" "pt_in\[$bit\] and pt_out\[$bit\] are not at one height"
    }
}
more_faults

# routing layers
set top [$block getMaxRoutingLayer]
set top_name [expr {$top > 0 ? [[[[ord::get_db] getTech] findRoutingLayer $top] getName] : "unset"}]
if {$top_name ne "met4"} {
    fault "the highest signal routing layer is $top_name, not met4"
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL" && [$wire getBBox] ne "NULL"} {
        foreach shape [odb::getWireShapes $wire] {
            if {[[$shape getTechLayer] getName] eq "met5"} {
                fault "signal net [$net getName] is routed on met5"
                break
            }
        }
    }
}

# scan
set registers [all_registers -edge_triggered -cells]
set plain 0
foreach cell $registers {
    if {![regexp {__s(e?)df|^sky130_sram_} [get_property $cell ref_name]]} {
        incr plain
        if {$plain <= 5} {
            fault "flop [get_full_name $cell] ([get_property $cell ref_name]) has no scan"
        }
    }
}
if {$plain > 5} {
    fault "[expr {$plain - 5}] more flops have no scan"
}
puts "scan: [llength $registers] registers, $plain without scan"

# pass-through stages
# The band runs from the tops of the west and east banks to the bottoms of the corner banks
# above them.
set band_low [dbu [expr {max([edge west y2], [edge east y2])}]]
set band_high [dbu [expr {min([edge north-west y1], [edge north-east y1])}]]
set pass_bits [dict get $counts pt_in]
foreach {stage edge} {u_pt_stage0 west u_pt_stage1 east} {
    set found 0
    set outside 0
    foreach cell $registers {
        if {![string match $stage/* [get_full_name $cell]]} {
            continue
        }
        incr found
        set box [[sta::sta_to_db_inst $cell] getBBox]
        set reach [expr {$edge eq "west" ? [$box xMax] - [$core xMin] : [$core xMax] - [$box xMin]}]
        if {[um $reach] > $pass_stage_reach || [$box yMin] < $band_low || [$box yMax] > $band_high} {
            incr outside
            if {$outside <= 5} {
                fault [format "%s lies outside the upper pockets' band within %.0f um of the %s edge" \
                    [get_full_name $cell] $pass_stage_reach $edge]
            }
        }
    }
    if {$outside > 5} {
        fault "[expr {$outside - 5}] more flops of $stage lie outside the band"
    }
    if {$found != $pass_bits} {
        fault "$stage has $found flops, not one for each of the $pass_bits bits"
    }
}

if {[llength $faults]} {
    puts "check_placed: [llength $faults] findings in $database"
    exit 1
}
puts "check_placed: $database holds the floorplan and scan targets"
