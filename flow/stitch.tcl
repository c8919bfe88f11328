source flow/common.tcl
set start [clock seconds]

read_libraries ss_100C_1v60
read_db $flow_dir/[expr {[info exists ::env(PLACED_STAGE)] ? $::env(PLACED_STAGE) : "placed"}].odb
set block [ord::get_db_block]

# clock root of each flop
# The clock pin is traced back through clock gates and buffers to a port. Flops behind the
# axi_clk gate shift on core_clk in test mode, so they share the core chains.
proc clock_root {net} {
    for {set depth 0} {$depth < 20} {incr depth} {
        set port [lindex [$net getBTerms] 0]
        if {$port ne ""} {
            return [$port getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL" || [$input getNet] eq "NULL"} {
            error "clock net [$net getName] is driven by [$inst getName], which passes no clock"
        }
        set net [$input getNet]
    }
    error "clock net [$net getName] has no port within 20 stages"
}

set domains {}
set root_of {}
foreach inst [$block getInsts] {
    if {![string match "*__sdf*" [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {![dict exists $root_of [$net getName]]} {
        dict set root_of [$net getName] [clock_root $net]
    }
    dict lappend domains [dict get $root_of [$net getName]] $inst
}
if {[lsort [dict keys $domains]] ne {ant_clk core_clk}} {
    error "scan flops on clock roots [dict keys $domains], expected core_clk and ant_clk"
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# order of one chain
# The flops of a strip run up its west half and down its east half, row band by row band
# and alternating in x, so that the chain starts and ends at the south edge where the scan
# pins are.
proc snake {insts band} {
    set points [lmap inst $insts {list $inst {*}[center $inst]}]
    set points [lsort -integer -index 1 $points]
    set half [expr {[llength $points] / 2}]
    set west [lrange $points 0 [expr {$half - 1}]]
    set east [lrange $points $half end]
    set order {}
    foreach {side direction} [list $west increasing $east decreasing] {
        set rows {}
        foreach point $side {
            dict lappend rows [expr {[lindex $point 2] / $band}] $point
        }
        set keys [lsort -integer -$direction [dict keys $rows]]
        set flip 0
        foreach key $keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {$flip} {
                set row [lreverse $row]
            }
            set flip [expr {!$flip}]
            lappend order {*}[lmap point $row {lindex $point 0}]
        }
    }
    return $order
}

# A chain must not end on the first stage of a synchroniser, whose output the scan-out
# port would then carry as an unsynchronised crossing: the last flop that is no first
# stage moves to the end.
proc end_clear {order} {
    for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
        if {![regexp {/stage1(\\?\[\d+\\?\])?_reg$} [[lindex $order $index] getName]]} {
            break
        }
    }
    if {$index < 0} {
        error "a chain holds only synchroniser first stages"
    }
    return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
}

set micron [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set band [expr {4 * $row_height}]

# 15 chains for core_clk, cut into strips of equal flop count from west to east
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains core_clk] {list $inst {*}[center $inst]}]]
set core_chains 15
set count [llength $core_flops]
set chains {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
    set first [expr {$chain * $count / $core_chains}]
    set last [expr {($chain + 1) * $count / $core_chains - 1}]
    lappend chains [end_clear [snake [lmap point [lrange $core_flops $first $last] {lindex $point 0}] $band]]
}

# one chain for ant_clk, on the last scan ports
lappend chains [end_clear [snake [dict get $domains ant_clk] $band]]

# the core strips take the scan ports in order of their position along the south edge
proc ports_by_x {block pattern} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match $pattern [$bterm getName]]} {
            set box [$bterm getBBox]
            lappend ports [list [$bterm getName] [$box xMin]]
        }
    }
    return [lmap port [lsort -integer -index 1 $ports] {lindex $port 0}]
}
set in_ports [ports_by_x $block {scan_in\[*\]}]
set out_ports [ports_by_x $block {scan_out\[*\]}]
if {[llength $in_ports] != 16 || [llength $out_ports] != 16} {
    error "expected 16 scan_in and 16 scan_out ports"
}
set in_ports [concat [lsearch -all -inline -not -exact $in_ports {scan_in[15]}] {scan_in[15]}]
set out_ports [concat [lsearch -all -inline -not -exact $out_ports {scan_out[15]}] {scan_out[15]}]

# stitching
# Each scan input takes the previous flop's Q. The scan-out ports were tied low by the RTL
# through their output buffers, whose inputs now take the last flop of the chain.
proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
        $q connect $net
    }
    return $net
}

set report [open $flow_dir/scan_chains.txt w]
puts $report "# generated by flow/stitch.tcl: chain, position from scan_in, flop, clock root"
set wire 0
for {set chain 0} {$chain < 16} {incr chain} {
    set order [lindex $chains $chain]
    set in_port [lindex $in_ports $chain]
    set out_port [lindex $out_ports $chain]
    set previous [[$block findBTerm $in_port] getNet]
    set last_point ""
    set position 0
    foreach inst $order {
        set scan_input [$inst findITerm SCD]
        if {[$scan_input getNet] ne "NULL"} {
            error "[$inst getName] already has its scan input connected"
        }
        $scan_input connect $previous
        set previous [output_net $inst]
        set point [center $inst]
        if {$last_point ne ""} {
            set wire [expr {$wire + abs([lindex $point 0] - [lindex $last_point 0]) + abs([lindex $point 1] - [lindex $last_point 1])}]
        }
        set last_point $point
        puts $report "$chain $position [$inst getName] [dict get $root_of [[[$inst findITerm CLK] getNet] getName]]"
        incr position
    }

    set out_net [[$block findBTerm $out_port] getNet]
    set buffer ""
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} {
            set buffer [$iterm getInst]
        }
    }
    if {$buffer eq "" || [[$buffer getMaster] getName] ne "sky130_fd_sc_hd__buf_4"} {
        error "$out_port is not driven by its output buffer"
    }
    set buffer_input [$buffer findITerm A]
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
    if {[llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {![string match "*__conb_*" [[$tie getMaster] getName]]} {
            error "$out_port was driven from [$tie getName], not a tie cell"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
    }
    puts "stitch: chain $chain from $in_port to $out_port, [llength $order] flops, ends on [[lindex $order end] getName]"
}
close $report
puts [format "stitch: 16 chains, %d flops, %.0f um between neighbouring flops" \
    [expr {[llength $core_flops] + [llength [dict get $domains ant_clk]]}] [expr {double($wire) / $micron}]]

# no scan input left open
foreach inst [$block getInsts] {
    set scan_input [$inst findITerm SCD]
    if {$scan_input ne "NULL" && [$scan_input getNet] eq "NULL"} {
        error "[$inst getName] is on no chain"
    }
}

# port buffers on the scan inputs
# The scan_in ports have no load when the global placement stage buffers the ports, so
# stitching joins each one straight to its chain's first flop. Sign-off's port check found
# five of them meeting a flop without a buffer (run r55); the others had a hold buffer by
# chance. Each port now drives a buffer of its own, placed at the port and legalized.
set port_buffers 0
foreach in_port $in_ports {
    set net [[$block findBTerm $in_port] getNet]
    set name "[string map {[ _ ] {}} $in_port]_input"
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] -buffer_name $name
    incr port_buffers
}
source flow/padding.tcl
set_cell_padding
detailed_placement
check_placement -verbose
foreach in_port $in_ports {
    set loads {}
    foreach iterm [[[$block findBTerm $in_port] getNet] getITerms] {
        lappend loads [[$iterm getInst] getMaster]
    }
    if {[llength $loads] != 1 || [[lindex $loads 0] getName] ne "sky130_fd_sc_hd__buf_4"} {
        error "$in_port does not drive exactly one port buffer"
    }
}
puts "stitch: $port_buffers scan_in ports buffered"

write_db $flow_dir/stitched.odb
write_verilog $flow_dir/stitched.v
stage_time stitch $start
