source flow/common.tcl
source flow/extraction.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/final.odb"}]
set modes {func shift}
set roles {slow typical fast}

# limits
# The flow's copies of the SRAM views carry the limit on exactly the listed pins, as a
# max_transition on the bus or pin group; the library default is not a limit of the pin.
set limit [dict create]
foreach lib $sram_libs {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    if {![regexp {time_unit\s*:\s*"1ns"} $text]} {
        error "$lib does not give time in ns"
    }
    set cell ""
    set group ""
    foreach line [split $text "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?(\w+)"?\s*\)} $line -> cell]} {
            set group ""
        } elseif {[regexp {^\s*(?:bus|pin)\s*\(\s*"?(\w+)} $line -> group]} {
        } elseif {$cell ne "" && $group ne "" && [regexp {^\s*max_transition\s*:\s*([0-9.eE+-]+)\s*;} $line -> value]} {
            dict set limit $cell/$group $value
        }
    }
}

# listed pins
set listed [dict create]
set channel [open flow/tech/sram_slew_pins.txt]
foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    if {![regexp {^(\w+)/(\w+)\[(\d+)\]$} $line -> master bus bit]} {
        error "flow/tech/sram_slew_pins.txt: cannot read the line '$line'"
    }
    if {![dict exists $limit $master/$bus]} {
        error "$master/$bus\[$bit\] has no max_transition in the flow's views"
    }
    dict lappend listed $master "$bus\[$bit\]"
}
close $channel
if {![dict size $listed]} {
    error "flow/tech/sram_slew_pins.txt lists no pin"
}

# libraries and database
foreach role $roles {
    read_liberty $cell_lib($corner_of($role))
}
foreach lib $sram_libs {
    read_liberty $lib
}
read_db $database
set block [ord::get_db_block]

# scenes, one a mode and corner
foreach mode $modes {
    set_mode $mode
    foreach role $roles {
        define_scene ${mode}_$role -mode $mode -liberty [concat $cell_lib($corner_of($role)) $sram_libs]
    }
}

# constraints
# set_scene in this build calls a command that it lacks, so sta::set_cmd_scene chooses the
# mode that read_sdc and the constant values follow. The slow corner's SRAM derates serve
# every corner; they move delays, not slews.
# The SDCs are read with ideal clocks: with a clock tree, the port budgets that an SDC
# measures on it fail in the second mode, on the first mode's clock paths.
set ::clock_tree_built 0
foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    read_constraints $mode $corner_of(slow)
}

# clocks
set clocks ideal
if {[llength [[[$block findBTerm core_clk] getNet] getITerms]] <= 64} {
    foreach mode $modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        set_propagated_clock [all_clocks]
    }
    set clocks propagated
}

# macro pins
set pins {}
set tied {}
set net_of [dict create]
set macros 0
foreach master [dict keys $listed] {
    foreach cell [get_cells -hierarchical -filter "ref_name == $master" *] {
        incr macros
        foreach name [dict get $listed $master] {
            set full_name [get_full_name $cell]/$name
            set pin [sta::find_pin $full_name]
            if {$pin eq "NULL" || $pin eq ""} {
                error "$full_name is missing from $database"
            }
            set net [[sta::sta_to_db_pin $pin] getNet]
            if {$net eq "NULL"} {
                error "$full_name is open"
            }
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [[$iterm getInst] getMaster]
                }
            }
            foreach term [$net getBTerms] {
                if {[$term getIoType] eq "INPUT"} {
                    set driver port
                }
            }
            if {$driver eq ""} {
                error "$full_name: net [$net getName] has no driver"
            }
            dict set limit $full_name [dict get $limit $master/[regsub {\[\d+\]$} $name ""]]
            if {[$net getSigType] in {POWER GROUND} || ($driver ne "port" && [$driver getName] eq $tie_master)} {
                lappend tied $full_name
            } else {
                lappend pins $full_name
                dict set net_of $full_name $net
            }
        }
    }
}
if {!$macros} {
    error "$database holds no instance of [join [dict keys $listed] " or "]"
}
if {![llength $pins]} {
    error "no listed pin of the $macros macros is live"
}

# parasitics
# The check runs on the routed database with extracted parasitics. Estimates from
# placement are for trials of the check on a placed database alone.
set parasitics [expr {[info exists ::env(SRAM_SLEW_PARASITICS)] ? $::env(SRAM_SLEW_PARASITICS) : "extracted"}]
if {$parasitics eq "extracted"} {
    dict for {full_name net} $net_of {
        if {[$net getWire] eq "NULL"} {
            error "$database is not routed: the net to $full_name has no wire"
        }
    }
    annotate_extraction [file join [file dirname $rc_tcl] rcx_patterns.rules]
} elseif {$parasitics eq "placement"} {
    source flow/layer_rc.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    error "SRAM_SLEW_PARASITICS is $parasitics, not extracted or placement"
}

puts "check_sram_slew: $database, $macros SRAM macros, $clocks clocks, parasitics $parasitics"
puts "limit: max_transition of each pin in flow/tech/sram_slew_pins.txt, from the flow's SRAM views"

# constants
set live [dict create]
set constant [dict create]
foreach mode $modes {
    sta::set_cmd_scene [sta::find_scene ${mode}_slow]
    dict set live $mode {}
    dict set constant $mode [llength $tied]
    foreach full_name $pins {
        if {[sta::pin_sim_logic_value [sta::find_pin $full_name]] in {0 1}} {
            dict incr constant $mode
        } else {
            dict lappend live $mode $full_name
        }
    }
}

# fault
# SRAM_SLEW_FAULT_LOAD (pF) loads the net of the first addr0 pin that is live in every
# mode, so that the check is seen to reject a slow address net.
if {[info exists ::env(SRAM_SLEW_FAULT_LOAD)]} {
    set faulty ""
    foreach full_name [lsort -dictionary [dict get $live [lindex $modes 0]]] {
        set everywhere [string match {*/addr0\[*\]} $full_name]
        foreach mode $modes {
            if {$full_name ni [dict get $live $mode]} {
                set everywhere 0
            }
        }
        if {$everywhere} {
            set faulty $full_name
            break
        }
    }
    if {$faulty eq ""} {
        error "no addr0 pin is live in every mode"
    }
    foreach mode $modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        set_load $::env(SRAM_SLEW_FAULT_LOAD) [[sta::find_pin $faulty] net]
    }
    puts "fault: $::env(SRAM_SLEW_FAULT_LOAD) pF on net [get_full_name [[sta::find_pin $faulty] net]], which drives $faulty"
}

# slews
# A net without wire capacitance in a scene has no parasitics there, and its slew would
# come from the pin loads alone.
set rows {}
set over [dict create]
set unread 0
foreach mode $modes {
    foreach role $roles {
        set scene [sta::find_scene ${mode}_$role]
        set worst_pin ""
        set worst 0.0
        foreach full_name [dict get $live $mode] {
            set pin [sta::find_pin $full_name]
            if {[[$pin net] wire_capacitance $scene max] <= 0.0} {
                puts "FAIL $full_name has no parasitics in $mode at $role"
                incr unread
                continue
            }
            foreach vertex [$pin vertices] {
                foreach edge {rise fall} {
                    set value [$vertex slew_scenes_string $edge [list $scene] max 0 6]
                    if {![string is double -strict $value] || [string match -nocase *inf* $value] || $value <= 0.0} {
                        puts "FAIL $full_name has no $edge slew in $mode at $role"
                        incr unread
                        continue
                    }
                    if {$value > $worst} {
                        set worst_pin $full_name
                        set worst $value
                    }
                    if {$value > [dict get $limit $full_name]
                        && (![dict exists $over $full_name] || $value > [lindex [dict get $over $full_name] 0])} {
                        dict set over $full_name [list $value $mode $role $edge]
                    }
                }
            }
        }
        lappend rows [list $mode $role [llength [dict get $live $mode]] [dict get $constant $mode] $worst_pin $worst]
    }
}

# report
set worst_pin ""
foreach full_name [lsort -dictionary [dict keys $over]] {
    lassign [dict get $over $full_name] value mode role edge
    puts [format "FAIL %s %s slew %.3f ns in %s at %s, limit %.3f ns" $full_name $edge $value $mode $role [dict get $limit $full_name]]
    if {$worst_pin eq "" || $value > [lindex [dict get $over $worst_pin] 0]} {
        set worst_pin $full_name
    }
}
puts ""
puts [format "%-6s %-8s %7s %8s  %-58s %8s %8s" mode corner checked constant "worst pin" "slew ns" "limit ns"]
foreach row $rows {
    lassign $row mode role count constants name value
    set pin_limit [expr {$name eq "" ? 0.0 : [dict get $limit $name]}]
    puts [format "%-6s %-8s %7d %8d  %-58s %8.3f %8.3f" $mode $role $count $constants $name $value $pin_limit]
}

# verdict
set checked [llength [lsort -unique [concat {*}[dict values $live]]]]
if {$unread} {
    puts "check_sram_slew: FAIL, $unread slews of $checked live pins could not be read"
    exit 1
}
if {$worst_pin ne ""} {
    lassign [dict get $over $worst_pin] value mode role edge
    puts [format "check_sram_slew: FAIL, %d of %d live pins over the limit, worst %s %.3f ns in %s at %s against %.3f ns" \
        [dict size $over] $checked $worst_pin $value $mode $role [dict get $limit $worst_pin]]
    exit 1
}
puts "check_sram_slew: all $checked live pins within the limit in [llength $modes] modes at [llength $roles] corners"
