source flow/common.tcl
source flow/cut_resistance.tcl
set start [clock seconds]

set routed_db [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$flow_dir/final.odb"}]
set out [expr {[info exists ::env(RCFIT_DIR)] ? $::env(RCFIT_DIR) : "build/rcfit"}]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"}]
set python [expr {[info exists ::env(PYTHON)] ? $::env(PYTHON) : "python3"}]
set path_count 500
file mkdir $out

# values under test: the fitted file once the flow has one, the platform's before
if {[info exists ::env(RC_FILE)]} {
    set rc_file $::env(RC_FILE)
} elseif {[file exists flow/layer_rc.tcl]} {
    set rc_file flow/layer_rc.tcl
} else {
    set rc_file $rc_tcl
}
foreach file [list $routed_db $rules $rc_file] {
    if {![file exists $file]} {
        error "fit_rc: $file is missing"
    }
}
puts "fit_rc: $routed_db, rules $rules, values under test $rc_file"

read_libraries ss_100C_1v60
read_db $routed_db
set ::clock_tree_built 1
read_constraints func ss_100C_1v60
set tech [ord::get_db_tech]
set block [ord::get_db_block]

# cut resistance from the technology LEF
set_cut_resistance

# extraction
set step [clock seconds]
define_process_corner -ext_model_index 0 max
extract_parasitics -ext_model_file $rules
write_spef $out/routed.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/routed.spef] 1]
read_spef $out/routed.spef
sta::set_path_divider /
stage_time extraction $step

# routed nets: length per layer against extracted resistance and capacitance
set step [clock seconds]
set scene [sta::cmd_scene]
set routed 0
set file [open $out/nets.csv w]
puts -nonewline $file "net,type,res_kohm,cap_pf"
foreach layer [$tech getLayers] {
    if {[$layer getType] in {ROUTING CUT}} {
        puts -nonewline $file ",[$layer getName]:[string tolower [$layer getType]]"
    }
}
puts $file ""
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        continue
    }
    set lengths [drt::route_layer_lengths [$net getWire]]
    set res [sta::resistance_sta_ui [rsz::sum_parasitic_network_resist $sta_net]]
    set cap [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]]
    puts -nonewline $file [format "%s,%s,%.6g,%.6g" [$net getName] [string tolower $type] $res $cap]
    foreach layer [$tech getLayers] {
        set value [lindex $lengths [$layer getNumber]]
        if {[$layer getType] eq "ROUTING"} {
            puts -nonewline $file ",[format %.3f [ord::dbu_to_microns $value]]"
        } elseif {[$layer getType] eq "CUT"} {
            puts -nonewline $file ",$value"
        }
    }
    puts $file ""
    incr routed
}
close $file
puts "fit_rc: $routed routed nets written"
stage_time "routed nets" $step

# worst setup endpoints after extraction
# Endpoints are ranked by slack and each keeps its worst path, so the same start and end
# can be timed again with estimated wires.
proc data_delay {path} {
    set points [get_property $path points]
    return [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
}

# A path over a net without wires fails, unless RCFIT_PARTIAL is set for a database routed
# only in part, where such paths are passed over.
proc unrouted_net {path} {
    foreach point [get_property $path points] {
        set net [get_nets -quiet -of_objects [get_property $point pin]]
        if {$net ne ""} {
            set db_net [sta::sta_to_db_net $net]
            if {$db_net ne "NULL" && [$db_net getWire] eq "NULL"} {
                return [$db_net getName]
            }
        }
    }
    return ""
}

set step [clock seconds]
set ranked {}
foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < 1e20} {
        lappend ranked [list $pin $slack]
    }
}
set partial [expr {[info exists ::env(RCFIT_PARTIAL)] && $::env(RCFIT_PARTIAL)}]
set worst {}
set passed_over 0
foreach entry [lsort -real -index 1 $ranked] {
    set endpoint [lindex $entry 0]
    set path [lindex [find_timing_paths -to $endpoint -path_delay max -group_path_count 1] 0]
    set unrouted [unrouted_net $path]
    if {$unrouted ne "" && $partial} {
        incr passed_over
        continue
    } elseif {$unrouted ne ""} {
        error "fit_rc: net $unrouted on the path to [get_full_name $endpoint] has no wires"
    }
    lappend worst [list $endpoint [get_property $path startpoint] [get_property $path slack] [data_delay $path]]
    if {[llength $worst] == $path_count} {
        break
    }
}
if {$partial} {
    puts "fit_rc: partial routing, $passed_over paths over unrouted nets passed over"
}
stage_time "extracted paths" $step

# the same paths with estimated wires
set step [clock seconds]
source $rc_file
estimate_parasitics -placement
set unit_cap(SIGNAL) [sta::capacitance_sta_ui [expr {[est::wire_signal_capacitance $scene] * 1e-6}]]
set unit_cap(CLOCK) [sta::capacitance_sta_ui [expr {[est::wire_clk_capacitance $scene] * 1e-6}]]
set file [open $out/estimated_nets.csv w]
puts $file "net,type,cap_pf,steiner_um"
foreach net [$block getNets] {
    set type [$net getSigType]
    if {$type ni {SIGNAL CLOCK} || [$net getWire] eq "NULL"} {
        continue
    }
    set sta_net [sta::find_net [$net getName]]
    if {$sta_net eq "NULL"} {
        continue
    }
    set cap [sta::capacitance_sta_ui [$sta_net wire_capacitance $scene max]]
    puts $file [format "%s,%s,%.6g,%.3f" [$net getName] [string tolower $type] $cap [expr {$cap / $unit_cap($type)}]]
}
close $file

set file [open $out/paths.csv w]
puts $file "endpoint,startpoint,extracted_slack_ns,extracted_ns,estimated_ns"
foreach entry $worst {
    lassign $entry endpoint from slack extracted
    set path [lindex [find_timing_paths -from $from -to $endpoint -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "fit_rc: no estimated path from [get_full_name $from] to [get_full_name $endpoint]"
    }
    puts $file [format "%s,%s,%.4f,%.4f,%.4f" [get_full_name $endpoint] [get_full_name $from] $slack $extracted [data_delay $path]]
}
close $file
stage_time "estimated paths" $step

# fit and limits
set status [catch {exec $python flow/fit_rc.py --nets $out/nets.csv --estimated $out/estimated_nets.csv \
    --paths $out/paths.csv --under-test $rc_file --platform $rc_tcl --rules $rules --database $routed_db \
    --output $out/layer_rc.tcl --report $out/fit_rc.txt 2>@1} said]
puts $said
stage_time fit_rc $start
if {$status} {
    error "fit_rc: limits broken or fit failed, see $out/fit_rc.txt"
}
