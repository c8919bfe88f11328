source flow/common.tcl
source flow/extraction.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/cts.odb"}]
read_libraries ss_100C_1v60
read_db $database
set block [ord::get_db_block]

# Before the clock tree is built the clock port drives the registers itself.
set port_net [[$block findBTerm core_clk] getNet]
if {[llength [$port_net getITerms]] > 64} {
    error "$database holds no clock tree: core_clk drives [llength [$port_net getITerms]] pins"
}

set ::clock_tree_built 1
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl

# parasitics
# A routed database is extracted with the platform's rules, a placed one estimated.
if {[$port_net getWire] ne "NULL"} {
    set rules [file join [file dirname $rc_tcl] rcx_patterns.rules]
    annotate_extraction $rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# gated branch of a clock net
# The net is traced up through buffers and inverters to the clock gate or port that feeds it.
set branch_of [dict create]
proc branch {net} {
    global branch_of
    set name [$net getName]
    if {[dict exists $branch_of $name]} {
        return [dict get $branch_of $name]
    }
    if {[llength [$net getBTerms]]} {
        set result ungated
    } else {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "clock net $name has no driver"
        }
        if {[regexp {__s?dlclkp_} [[$driver getMaster] getName]]} {
            set result [regsub {(/u_gate)?/u_gate_cell$} [string map {\\ ""} [$driver getName]] ""]
        } else {
            set input [$driver findITerm A]
            if {$input eq "NULL" || [$input getNet] eq "NULL"} {
                error "clock net $name is driven by [$driver getName], which is neither a buffer nor a clock gate"
            }
            set result [branch [$input getNet]]
        }
    }
    dict set branch_of $name $result
    return $result
}

# arrivals
# Late arrival of the rising edge at every register clock pin and SRAM clock pin, so that
# one delay model serves every figure. report_clock_skew is not used, because it also
# counts the clock pins of the gates and so reads far more than the spread at the sinks.
set arrival [dict create]
set clock_of [dict create]
set kind_of [dict create]
set net_of [dict create]
set limit [dict create]
set missing 0
foreach name {core_clk ant_clk axi_clk} {
    set clock [get_clocks -quiet $name]
    if {$clock eq ""} {
        error "clock $name is not defined"
    }
    # The setup uncertainty, 3% of the period, is the margin that placement leaves for the
    # clock tree, so no group of sinks may spread wider.
    dict set limit $name [expr {0.03 * [get_property $clock period]}]
    set sinks [all_registers -clock $clock -clock_pins]
    if {![llength $sinks]} {
        error "clock $name reaches no register"
    }
    foreach pin $sinks {
        set full_name [get_full_name $pin]
        set clocks [lmap found [get_property $pin clocks] {get_name $found}]
        if {$name ni $clocks} {
            if {![llength $clocks] && [sta::pin_sim_logic_value $pin] ni {0 1}} {
                puts "FAIL $full_name is on $name's registers but carries no clock"
                incr missing
            }
            continue
        }
        set value [get_property $pin arrival_max_rise]
        if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
            puts "FAIL $full_name has no arrival of $name"
            incr missing
            continue
        }
        dict set arrival $full_name [expr {1000.0 * $value}]
        dict set clock_of $full_name $name
        dict set kind_of $full_name [expr {[string match "sky130_sram_*" [get_property [$pin instance] ref_name]] ? "srams" : "registers"}]
        dict set net_of $full_name [[sta::sta_to_db_pin $pin] getNet]
    }
}

proc is_sram {pin} {
    global kind_of
    return [expr {[dict get $kind_of $pin] eq "srams"}]
}

# groups of sinks
set groups {}
foreach name {core_clk ant_clk axi_clk} {
    dict set groups "$name registers" {}
    dict set groups "$name srams" {}
    dict set groups "$name all" {}
}
# Paths between core_clk and axi_clk are timed as synchronous, so their registers are
# held together to the core_clk limit.
dict set groups "core_clk and axi_clk" {}
set branches [dict create]
dict for {pin name} $clock_of {
    set kind [dict get $kind_of $pin]
    dict lappend groups "$name $kind" $pin
    dict lappend groups "$name all" $pin
    if {$name in {core_clk axi_clk}} {
        dict lappend groups "core_clk and axi_clk" $pin
    }
    dict lappend branches "$name [branch [dict get $net_of $pin]]" $pin
}
if {![llength [dict get $groups "core_clk srams"]]} {
    error "no SRAM clock pin is clocked by core_clk"
}

proc spread {pins} {
    global arrival
    set values [lmap pin $pins {dict get $arrival $pin}]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] $low $mean $high [expr {$high - $low}]]
}

set faults $missing
proc row {label group budget} {
    global faults
    lassign [spread $group] count low mean high skew
    set result pass
    if {$skew > $budget} {
        set result FAIL
        incr faults
    }
    puts [format "%-62s %6d %8.0f %8.0f %8.0f %8.0f %7.0f  %s" $label $count $low $mean $high $skew $budget $result]
}

puts "check_clock: $database, ss_100C_1v60, propagated clocks, parasitics $parasitics"
puts "limit: arrival spread of every group within the clock's setup uncertainty (3% of its period)"
set header [format "%-62s %6s %8s %8s %8s %8s %7s  %s" group sinks "min ps" "mean ps" "max ps" "skew ps" limit result]

# clocks
puts ""
puts $header
dict for {label group} $groups {
    if {[llength $group]} {
        row $label $group [expr {1000 * [dict get $limit [lindex $label 0]]}]
    }
}

# gated branches, widest first
set widths {}
dict for {label group} $branches {
    lappend widths [list $label [lindex [spread $group] 4]]
}
set shown 12
set over 0
puts ""
puts [string map {"group " "branch"} $header]
foreach entry [lsort -real -decreasing -index 1 $widths] {
    set label [lindex $entry 0]
    set budget [expr {1000 * [dict get $limit [lindex $label 0]]}]
    if {[lindex $entry 1] > $budget} {
        incr over
    }
    if {$shown > 0 || [lindex $entry 1] > $budget} {
        row $label [dict get $branches $label] $budget
        incr shown -1
    }
}
puts "branches: [dict size $branches], $over over the limit"

# SRAM clock pins against their neighbours
# The worst figure is the largest difference between the macro's arrival and that of one
# of its registers. A bank is held to the registers of its own slice. The user-state
# memory has no slice, so it is held to the registers that the timer finds launching into
# its pins or capturing from them.
puts ""
puts [format "%-62s %6s %8s %8s %8s %8s %8s %7s  %s" "sram clock pin" registers "sram ps" "min ps" "mean ps" "max ps" "worst ps" limit result]
foreach pin [dict get $groups "core_clk srams"] {
    set macro [regsub {/[^/]+$} $pin ""]
    set neighbours {}
    if {[regexp {^(u_cbuf/g_bank\[\d+\]\.u_bank)/} $macro -> slice]} {
        dict for {other name} $clock_of {
            if {[string first "$slice/" $other] == 0 && ![is_sram $other]} {
                lappend neighbours $other
            }
        }
    } else {
        set found {}
        foreach path [find_timing_paths -from [get_cells $macro] -group_path_count 2000 -endpoint_path_count 1] {
            lappend found [get_full_name [get_property $path endpoint]]
        }
        foreach path [find_timing_paths -to [get_cells $macro] -group_path_count 2000 -endpoint_path_count 200] {
            lappend found [get_full_name [get_property $path startpoint]]
        }
        foreach other [lsort -unique $found] {
            set clock_pin [regsub {/[^/]+$} $other /CLK]
            if {[dict exists $clock_of $clock_pin] && ![is_sram $clock_pin]} {
                lappend neighbours $clock_pin
            }
        }
    }
    if {![llength $neighbours]} {
        puts "FAIL $pin has no neighbouring registers"
        incr faults
        continue
    }
    set budget [expr {1000 * [dict get $limit core_clk]}]
    lassign [spread $neighbours] count low mean high
    set own [dict get $arrival $pin]
    set worst [expr {max($own - $low, $high - $own)}]
    set result pass
    if {$worst > $budget} {
        set result FAIL
        incr faults
    }
    puts [format "%-62s %6d %8.0f %8.0f %8.0f %8.0f %8.0f %7.0f  %s" $pin $count $own $low $mean $high $worst $budget $result]
}

if {$faults} {
    puts "check_clock: $faults limits broken or figures missing"
    exit 1
}
puts "check_clock: every clock within its skew limit"
