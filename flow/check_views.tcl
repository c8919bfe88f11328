source flow/common.tcl

set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "ss_100C_1v60"}]
set views [expr {[info exists ::env(VIEWS_DIR)] ? $::env(VIEWS_DIR) : "build/views"}]
set model [expr {[info exists ::env(MODEL_LIB)] ? $::env(MODEL_LIB) : "$views/roslyn_eq_$corner.lib"}]
set spef $views/roslyn_eq_$corner.spef
set database $flow_dir/final.odb
set limit 0.030
foreach file [list $model $spef $database] {
    if {![file exists $file]} {
        error "$file is missing"
    }
}

# model arcs
# Setup and hold arcs are keyed by check, input, clock pin, clock edge and input edge;
# clock-to-output arcs by output, clock pin, clock edge and output edge, with their table.
set channel [open $model]
set text [read $channel]
close $channel
set arcs [dict create]
set output_capacitance [dict create]
set groups {}
set pin ""
set line_number 0
foreach line [split $text "\n"] {
    incr line_number
    set line [string trim $line]
    if {$line eq ""} {
        continue
    }
    if {[regexp {^(\w+)\s*\(\s*"?([^"]*?)"?\s*\)\s*\{$} $line -> group name]} {
        lappend groups $group
        switch $group {
            pin {
                set pin $name
            }
            timing {
                set timing [dict create related_pin "" timing_type "" tables {}]
            }
            rise_constraint - fall_constraint - cell_rise - cell_fall {
                set table [dict create group $group]
            }
        }
    } elseif {$line eq "\}"} {
        if {![llength $groups]} {
            error "$model:$line_number: closing brace outside any group"
        }
        set group [lindex $groups end]
        set groups [lrange $groups 0 end-1]
        if {$group in {rise_constraint fall_constraint cell_rise cell_fall}} {
            dict lappend timing tables $table
        } elseif {$group eq "timing"} {
            set type [dict get $timing timing_type]
            set clock [dict get $timing related_pin]
            switch -regexp -matchvar match -- $type {
                {^(setup|hold)_(rising|falling)$} {
                    set edge [dict get {rising rise falling fall} [lindex $match 2]]
                    foreach table [dict get $timing tables] {
                        set values [dict get $table values]
                        if {[llength $values] != 1} {
                            error "$model:$line_number: $type arc of $pin is not a scalar"
                        }
                        set input_edge [lindex [split [dict get $table group] _] 0]
                        dict set arcs [list [lindex $match 1] $pin $clock $edge $input_edge] [lindex $values 0]
                    }
                }
                {^(rising|falling)_edge$} {
                    set edge [dict get {rising rise falling fall} [lindex $match 1]]
                    foreach table [dict get $timing tables] {
                        set output_edge [lindex [split [dict get $table group] _] 1]
                        dict set arcs [list delay $pin $clock $edge $output_edge] \
                            [list [dict get $table index] [dict get $table values]]
                    }
                }
                {^(min|max)_clock_tree_path$} {
                }
                default {
                    error "$model:$line_number: timing type '$type' of $pin is not compared"
                }
            }
        }
    } elseif {[regexp {^(\w+)\s*:\s*"?([^";]*?)"?\s*;?$} $line -> name value]} {
        if {[lindex $groups end] eq "timing" && $name in {related_pin timing_type}} {
            dict set timing $name $value
        } elseif {[lindex $groups end] eq "pin" && $name eq "capacitance"} {
            dict set output_capacitance $pin $value
        }
    } elseif {[regexp {^(\w+)\s*\((.*)\)\s*;$} $line -> name value]} {
        if {$name in {index_1 values}} {
            set numbers [split [string map {"\"" "" " " ""} $value] ,]
            foreach number $numbers {
                if {![string is double -strict $number]} {
                    error "$model:$line_number: '$number' in $name is not a number"
                }
            }
            dict set table [dict get {index_1 index values values} $name] $numbers
        }
        if {$name eq "capacitive_load_unit" && $value ne "1,pF"} {
            error "$model:$line_number: capacitance unit $value, not pF"
        }
    } else {
        error "$model:$line_number: unparsed line: $line"
    }
}
if {[llength $groups]} {
    error "$model: [llength $groups] groups left open at the end"
}
if {![regexp -line {^\s*time_unit\s*:\s*"1ns"\s*;} $text]} {
    error "$model: the time unit is not 1ns"
}

# delay at a load, interpolated in a one-axis table and extrapolated past its ends
proc table_delay {table load} {
    lassign $table index values
    set last [expr {[llength $index] - 1}]
    if {$last < 1 || [llength $values] != [llength $index]} {
        error "table of [llength $index] loads and [llength $values] values"
    }
    set low 0
    while {$low < $last - 1 && $load > [lindex $index [expr {$low + 1}]]} {
        incr low
    }
    lassign [lrange $index $low [expr {$low + 1}]] x0 x1
    lassign [lrange $values $low [expr {$low + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# flat timing
# The block alone at the corner, on the same parasitics and the same undriven SDC as the
# model. Derates are removed, because write_timing_model sets them aside as well.
read_libraries $corner
read_db $database
set ::clock_tree_built 1
read_spef $spef
set undriven [file join [file dirname $model] check_undriven_$corner.sdc]
write_undriven_sdc func $undriven
read_constraints func $corner $undriven
file delete $undriven
unset_timing_derate
# core_clk and ant_clk have no common period, which every search would repeat
suppress_message STA 1010

# block pin and edges of each clock
# A generated clock inside the block takes the pin of the one clock at the inputs of the
# cell that makes it, each edge matched to that clock's edge at the same time, because
# the model times the generated clock's registers from that pin through the cell.
set clock_pin [dict create]
set clock_edges [dict create]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set source [lindex [$clock sources] 0]
    dict set clock_pin $name ""
    if {[$source is_top_level_port]} {
        dict set clock_pin $name [get_full_name $source]
        dict set clock_edges $name {rise rise fall fall}
        continue
    }
    if {![$clock is_generated]} {
        continue
    }
    set masters [dict create]
    foreach pin [get_pins -of_objects [$source instance] -filter "direction == input"] {
        foreach master [get_property $pin clocks] {
            dict set masters [get_name $master] $master
        }
    }
    if {[dict size $masters] != 1} {
        continue
    }
    set master [lindex [dict values $masters] 0]
    set master_source [lindex [$master sources] 0]
    if {![$master_source is_top_level_port]} {
        continue
    }
    set edges [dict create]
    foreach edge {rise fall} {
        set time [expr {fmod([$clock time $edge], [$master period])}]
        foreach master_edge {rise fall} {
            if {abs($time - [$master time $master_edge]) < 1e-12} {
                dict set edges $edge $master_edge
            }
        }
    }
    if {[dict size $edges] == 2} {
        dict set clock_pin $name [get_full_name $master_source]
        dict set clock_edges $name $edges
    }
}

# ports to registers, the worst margin of each input edge over the endpoints
# A setup margin is the data delay from the port less the capture clock's latency plus the
# setup time; a hold margin is the latency less the data delay plus the hold time.
set flat [dict create]
set timed_by [dict create]
set unmodelled [dict create]
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {[dict exists $clock_pin $name] || $name in [dict values $clock_pin]} {
        continue
    }
    foreach edge {rise fall} {
        foreach end [find_timing_paths -${edge}_from $port -path_delay min_max \
            -group_path_count 100000 -endpoint_path_count 1] {
            if {[$end is_output_delay] || [$end is_unconstrained] || [$end target_clk_edge] eq "NULL"} {
                continue
            }
            set path [$end path]
            set delay [expr {1e9 * ([$end data_arrival_time] - [[$path start_path] arrival])}]
            set latency [expr {1e9 * [$end target_clk_delay]}]
            set margin [expr {1e9 * [$end margin]}]
            if {[$end min_max] eq "max"} {
                set check setup
                set value [expr {$delay - $latency + $margin}]
            } else {
                set check hold
                set value [expr {$latency - $delay + $margin}]
            }
            set capture [$end target_clk_edge]
            set clock [get_name [$capture clock]]
            if {[dict get $clock_pin $clock] eq ""} {
                dict set unmodelled $clock $name 1
                continue
            }
            set capture_edge [dict get $clock_edges $clock [dict get {^ rise v fall} [$capture transition]]]
            set key [list $check $name [dict get $clock_pin $clock] $capture_edge $edge]
            if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
                dict set flat $key $value
                dict set timed_by $key $clock
            }
        }
    }
}

# registers to ports, the latest arrival of each clock edge less the edge's time
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach vertex [[sta::get_port_pin $port] vertices] {
        foreach edge {rise fall} {
            set paths [$vertex path_iterator $edge max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\d+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock mark]} {
                    if {[regexp {^\d+ \S+ [\^v]max unclocked( |$)} [$path tag]]} {
                        continue
                    }
                    error "$name: path tag not understood: [$path tag]"
                }
                if {[dict get $clock_pin $clock] eq ""} {
                    dict set unmodelled $clock $name 1
                    continue
                }
                set launch [dict get {^ rise v fall} $mark]
                set value [expr {1e9 * ([$path arrival] - [[sta::find_clock $clock] time $launch])}]
                set key [list delay $name [dict get $clock_pin $clock] [dict get $clock_edges $clock $launch] $edge]
                if {![dict exists $flat $key] || $value > [dict get $flat $key]} {
                    dict set flat $key $value
                    dict set timed_by $key $clock
                }
            }
            $paths finish
        }
    }
}

# comparison
# A clock-to-output table is read at the load an integrator's timer would see with the
# sign-off load: the SDC's load on the port plus the model pin's own capacitance.
set faults {}
set worst {0.0 ""}
set summary [dict create]
dict for {key value} $flat {
    lassign $key check port clock edge port_edge
    if {![dict exists $arcs $key]} {
        lappend faults [list inf [format "FAIL %s %s %s %s %s: no arc in the model, flat %.3f ns" {*}$key $value]]
        continue
    }
    set model_value [dict get $arcs $key]
    if {$check eq "delay"} {
        set load [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12 \
            + [sta::port_ext_wire_cap [get_ports $port] max] * 1e12 + [dict get $output_capacitance $port]}]
        set model_value [table_delay $model_value $load]
    }
    set difference [expr {$model_value - $value}]
    if {abs($difference) > abs([lindex $worst 0]) || [lindex $worst 1] eq ""} {
        set worst [list $difference $key]
    }
    dict lappend summary "[expr {$check eq "delay" ? "clock to output" : $check}] [dict get $timed_by $key]" $difference
    if {abs($difference) > $limit} {
        lappend faults [list [expr {abs($difference)}] [format "FAIL %s %s %s %s %s: model %.3f ns, flat %.3f ns, differs by %+.3f ns" \
            {*}$key $model_value $value $difference]]
    }
}
dict for {clock ports} $unmodelled {
    lappend faults [list inf "FAIL clock $clock has no pin of the block: [dict size $ports] ports timed against it have no arc, [join [lrange [dict keys $ports] 0 3] ", "] and others"]
}
set compared [llength [concat {*}[dict values $summary]]]
if {$compared == 0} {
    lappend faults {inf "FAIL no arc compared"}
}

# Arcs that flat timing does not time (the hold of a port that has no input delay) are
# counted but not held against the model.
set extra [dict create]
dict for {key value} $arcs {
    if {![dict exists $flat $key]} {
        dict lappend extra "[lindex $key 0] [regsub {\[\d+\]$} [lindex $key 1] {[*]}]" $key
    }
}

# report
set lines [list "model $model" "flat $database with $spef at $corner, derates off, ports undriven" \
    "limit $limit ns on every compared arc" "" [format "%-25s %6s %10s %10s" arcs count "worst ns" "mean ns"]]
foreach kind [lsort [dict keys $summary]] {
    set differences [dict get $summary $kind]
    set extreme 0.0
    foreach difference $differences {
        if {abs($difference) > abs($extreme)} {
            set extreme $difference
        }
    }
    lappend lines [format "%-25s %6d %+10.3f %+10.3f" $kind [llength $differences] $extreme \
        [expr {[tcl::mathop::+ {*}$differences] / [llength $differences]}]]
}
lappend lines ""
dict for {group keys} $extra {
    lappend lines "not compared: $group, [llength $keys] model arcs with no flat timing"
}
set ranked {}
foreach fault [lsort -real -decreasing -index 0 $faults] {
    lappend ranked [lindex $fault 1]
}
set verdict [format "check_views %s: %d arcs compared, worst %+.3f ns at %s, limit %.3f ns, %d faults: %s" \
    $corner $compared [lindex $worst 0] [join [lindex $worst 1]] $limit [llength $faults] [expr {[llength $faults] ? "FAIL" : "pass"}]]

# The table file keeps the 20 largest faults, the log all of them.
set shown [lrange $ranked 0 19]
if {[llength $ranked] > 20} {
    lappend shown "... [expr {[llength $ranked] - 20}] more faults in the log"
}
set channel [open [file join [file dirname $model] check_views_$corner.txt] w]
puts $channel [join [concat $lines $shown [list $verdict]] "\n"]
close $channel
foreach line [concat [lrange $lines 4 end] $ranked [list $verdict]] {
    puts $line
}
flush stdout
if {[llength $faults]} {
    exit 1
}
