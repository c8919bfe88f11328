source flow/common.tcl
source flow/floorplan_budget.tcl
source flow/ring.tcl
set start [clock seconds]

read_db $flow_dir/macros.odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $micron}]
set die_height [expr {double([$die yMax]) / $micron}]

# macro boxes by ring role, in um
lassign [ring_macros $block] banks memory
foreach inst [concat $banks [list $memory]] {
    set box [$inst getBBox]
    set edges([ring_role $inst]) [lmap v [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {double($v) / $micron}}]
}
proc edge {role side} {
    global edges
    return [lindex $edges($role) [lsearch {x1 y1 x2 y2} $side]]
}

# Pins of one group go along one stretch of an edge, in name order, on the tracks of
# the edge's layer, two tracks apart where they fit.
proc spread_pins {ports edge stretch} {
    global die_width die_height
    lassign $stretch low high
    if {$edge in {north south}} {
        set layer met2
        set offset 0.23
        set pitch 0.46
        set size {0.28 1.0}
    } else {
        set layer met3
        set offset 0.34
        set pitch 0.68
        set size {1.0 0.3}
    }
    set names [lsort -dictionary [lmap port $ports {get_full_name $port}]]
    set step [expr {($high - $low) / [llength $names] >= 2 * $pitch ? 2 * $pitch : $pitch}]
    if {[llength $names] * $step > $high - $low} {
        error "[llength $names] pins do not fit on [format %.1f [expr {$high - $low}]] um of the $edge edge"
    }
    set first [expr {$offset + ceil(($low + ($high - $low - [llength $names] * $step) / 2 - $offset) / $pitch) * $pitch}]
    set along $first
    foreach name $names {
        switch $edge {
            north {set location [list $along $die_height]}
            south {set location [list $along 0]}
            west {set location [list 0 $along]}
            east {set location [list $die_width $along]}
        }
        place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
        set along [expr {$along + $step}]
    }
    puts [format "pins: %3d on the %s edge from %.2f to %.2f um, %.2f um apart" [llength $names] $edge $first [expr {$along - $step}] $step]
}

# pins are centred half their depth inside the die edge
suppress_message PPL 70

# north: antenna samples over the gap between the north-west and north banks, above the
# antenna FIFO; channel taps over the gap between the memory and the north-east bank,
# above the tap receiver, which writes into the memory. The gap between the north bank
# and the memory carries the memory's write nets.
spread_pins [get_ports ant_*] north [list [edge north-west x2] [edge north x1]]
spread_pins [get_ports tap_*] north [list [edge memory x2] [edge north-east x1]]

# pass-through bus: west and east at the same heights, in the upper pockets between the
# west (east) bank and the north-west (north-east) bank, at twice the met3 pitch
set low [expr {max([edge west y2], [edge east y2]) + $halo_y}]
set high [expr {min([edge north-west y1], [edge north-east y1]) - $halo_y}]
set bus [expr {[llength [get_ports pt_in*]] * $pass_pitch}]
if {$high - $low < $bus} {
    error [format "the upper pockets are %.1f um tall, the pass-through bus needs %.1f um" [expr {$high - $low}] $bus]
}
spread_pins [get_ports pt_in*] west [list $low $high]
spread_pins [get_ports pt_out*] east [list $low $high]

# south, in the opening between the south and south-east banks: soft symbols, clocks,
# resets and test in its west half, above the despreader and output queue; registers in
# its east half
set opening_low [edge south x2]
set opening_high [edge south-east x1]
set opening_middle [expr {($opening_low + $opening_high) / 2}]
spread_pins [get_ports {sym_* core_clk rst_core_n rst_ant_n test_mode scan_en scan_in* scan_out*}] south \
    [list $opening_low $opening_middle]
spread_pins [get_ports axi_*] south [list $opening_middle $opening_high]

set unplaced {}
foreach term [$block getBTerms] {
    if {[$term getFirstPinPlacementStatus] eq "NONE"} {
        lappend unplaced [$term getName]
    }
}
if {[llength $unplaced]} {
    error "pins without a place: $unplaced"
}

write_db $flow_dir/pins.odb
stage_time pins $start
