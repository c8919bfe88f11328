source build/tech/setup.tcl
source flow/tech/cell_lists.tcl
set_thread_count 4
set flow_dir [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]

proc read_tech {} {
    global tech_lef cell_lef sram_lefs
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
}

proc read_libraries {corner} {
    global cell_lib sram_libs
    read_liberty $cell_lib($corner)
    foreach lib $sram_libs {
        read_liberty $lib
    }
}

# Sign-off reads the SDC with the corner in SIGNOFF_CORNER and SIGNOFF_ROLE; the flow does the same.
# Any STA warning while reading it (an object that matches nothing) stops the run. A copy
# of the mode's SDC may be named in place of constraints/MODE.sdc.
proc read_constraints {mode corner {sdc ""}} {
    global corner_of
    if {$sdc eq ""} {
        set sdc constraints/$mode.sdc
    }
    set ::env(SIGNOFF_MODE) $mode
    set ::env(SIGNOFF_CORNER) $corner
    foreach role [array names corner_of] {
        if {$corner_of($role) eq $corner} {
            set ::env(SIGNOFF_ROLE) $role
        }
    }
    utl::redirectStringBegin
    set failed [catch {read_sdc $sdc} message]
    set said [utl::redirectStringEnd]
    puts -nonewline $said
    if {$failed} {
        error "$sdc: $message"
    }
    set warnings [regexp -all -inline -line {^\[(?:WARNING|ERROR) STA-\d+\].*$} $said]
    if {[llength $warnings]} {
        error "$sdc: [llength $warnings] warning(s) while reading, first: [lindex $warnings 0]"
    }
}

# The mode's SDC without its set_driving_cell line, written to path. OpenSTA has no
# command that removes a driving cell once set, so the line is left out of a copy.
proc write_undriven_sdc {mode path} {
    set channel [open constraints/$mode.sdc]
    set lines [split [read $channel] "\n"]
    close $channel
    set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
    set dropped [lsearch -all -inline -regexp $lines {^\s*set_driving_cell\s}]
    if {[llength $dropped] != 1 || [string index [string trimright [lindex $dropped 0]] end] eq "\\"} {
        error "constraints/$mode.sdc: expected one set_driving_cell command on a line of its own, found [llength $dropped]"
    }
    set channel [open $path w]
    puts -nonewline $channel [join $kept "\n"]
    close $channel
}

# Every endpoint and port must be constrained. Pins held constant, scan inputs that the
# chains have not reached yet, and ports bounded by set_max_delay alone are the exceptions.
proc check_constraints {} {
    utl::redirectStringBegin
    check_setup -verbose
    set said [utl::redirectStringEnd]
    set findings {}
    set kind ""
    foreach line [split $said "\n"] {
        if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> kind]} {
            dict set findings $kind {}
        } elseif {[regexp {^\s+(\S+)$} $line -> name] && $kind ne ""} {
            dict lappend findings $kind $name
        } elseif {[string trim $line] ne ""} {
            dict lappend findings other $line
        }
    }
    set faults {}
    set open_scan 0
    dict for {kind names} $findings {
        foreach name $names {
            if {$kind eq "input ports missing set_input_delay" || $kind eq "input port missing set_input_delay"} {
                set port [get_ports -quiet $name]
                set net [[sta::sta_to_db_port $port] getNet]
                if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
                    continue
                }
                if {$port ne "" && [llength [find_timing_paths -from $port -path_delay max]]} {
                    continue
                }
            } elseif {[string match "output port* missing set_output_delay" $kind]} {
                set port [get_ports -quiet $name]
                if {$port ne "" && [llength [find_timing_paths -to $port -path_delay max]]} {
                    continue
                }
            } elseif {[string match "*unconstrained endpoint*" $kind] || [string match "*unclocked register*" $kind]} {
                set pin [sta::find_pin $name]
                if {$pin ne "NULL" && [sta::pin_sim_logic_value $pin] in {0 1}} {
                    continue
                }
                if {$pin ne "NULL" && [regexp {/(SCD|SCE)$} $name] && [[sta::sta_to_db_pin $pin] getNet] eq "NULL"} {
                    incr open_scan
                    continue
                }
            }
            lappend faults "$kind: $name"
        }
    }
    if {$open_scan} {
        puts "check_setup: $open_scan scan inputs are not stitched yet"
    }
    if {[llength $faults]} {
        puts [join [lrange $faults 0 49] "\n"]
        error "check_setup: [llength $faults] unconstrained or inconsistent items"
    }
}

proc restrict_cells {} {
    global dont_use_cells hold_only_cells clock_only_cells
    set_dont_use [get_lib_cells [concat $dont_use_cells $hold_only_cells $clock_only_cells]]
}

proc stage_time {stage start} {
    set seconds [expr {[clock seconds] - $start}]
    puts [format "time: %s took %d:%02d" $stage [expr {$seconds / 60}] [expr {$seconds % 60}]]
}
