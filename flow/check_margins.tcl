source flow/common.tcl
source flow/cut_resistance.tcl

set out [expr {[info exists ::env(MARGINS_DIR)] ? $::env(MARGINS_DIR) : "build/rcfit/margins"}]
set rules [expr {[info exists ::env(RCX_RULES)] ? $::env(RCX_RULES) : "$::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre"}]
set stage_db(placed) [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$flow_dir/placed.odb"}]
set stage_db(cts) [expr {[info exists ::env(CTS_DB)] ? $::env(CTS_DB) : "$flow_dir/cts.odb"}]
set stage_db(routed) [expr {[info exists ::env(ROUTED_DB)] ? $::env(ROUTED_DB) : "$flow_dir/final.odb"}]
set script(synth) [expr {[info exists ::env(SYNTH_SCRIPT)] ? $::env(SYNTH_SCRIPT) : "flow/synth.tcl"}]
set script(placed) [expr {[info exists ::env(PLACE_SCRIPT)] ? $::env(PLACE_SCRIPT) : "flow/place.tcl"}]
set script(cts) [expr {[info exists ::env(CTS_SCRIPT)] ? $::env(CTS_SCRIPT) : "flow/cts.tcl"}]
set stages {placed cts routed}
file mkdir $out

proc read_text {name} {
    set file [open $name]
    set text [read $file]
    close $file
    return $text
}

# parasitics as the stage scripts estimate them, from the file they source
proc stage_rc {name} {
    global rc_tcl
    if {![regexp -line {^\s*source\s+(\S*rc\S*)\s*$} [read_text $name] -> file]} {
        error "check_margins: $name sources no layer RC file"
    }
    return [subst $file]
}

# one stage, in a session of its own
# Each stage is timed at the slow corner in functional mode, and the setup slack of every
# endpoint goes to a table of its own.
if {[info exists ::env(MARGINS_STAGE)]} {
    set stage $::env(MARGINS_STAGE)
    read_libraries ss_100C_1v60
    read_db $stage_db($stage)
    set ::clock_tree_built [expr {$stage ne "placed"}]
    read_constraints func ss_100C_1v60
    if {$stage eq "routed"} {
        set_cut_resistance
        define_process_corner -ext_model_index 0 max
        extract_parasitics -ext_model_file $rules
        write_spef $out/routed.spef
        sta::set_path_divider [lindex [exec grep -m1 DIVIDER $out/routed.spef] 1]
        read_spef $out/routed.spef
        sta::set_path_divider /
    } else {
        source [stage_rc $script($stage)]
        set_routing_layers -signal met1-met4 -clock met3-met4
        estimate_parasitics -placement
    }
    set file [open $out/$stage.csv w]
    puts $file "endpoint,slack_ns"
    foreach pin [sta::endpoints] {
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack] && $slack < 1e20} {
            puts $file [format "%s,%.4f" [get_full_name $pin] $slack]
        }
    }
    close $file
    report_wns
    report_tns
    exit
}

foreach stage $stages {
    if {![file exists $stage_db($stage)]} {
        error "check_margins: $stage_db($stage) is missing"
    }
}

# margins the stages repair to
# Synthesis maps with ABC against a delay target on the logic between registers alone, with
# no wires, clock-to-output or setup time. The margin is what the target leaves of the period.
read_libraries ss_100C_1v60
read_db $stage_db(placed)
read_constraints func ss_100C_1v60
set period [get_property [get_clocks core_clk] period]
set limit [expr {0.10 * $period}]

set text [read_text $script(synth)]
if {![regexp {set abc_target \[expr \{(.*?)\}\]} $text -> formula] || ![regexp {map -D \$abc_target} $text]} {
    error "check_margins: no ABC delay target found in $script(synth)"
}
set abc_target [expr "($formula) / 1000.0"]
set margin(synth) [expr {$period - $abc_target}]
set basis(synth) [format "ABC delay target %.3f ns (%.0f%% of the period)" $abc_target [expr {100.0 * $abc_target / $period}]]

foreach stage {placed cts} {
    set margin($stage) ""
    foreach line [split [read_text $script($stage)] "\n"] {
        if {[regexp {^\s*repair_timing\s.*-setup(\s|$)} $line]} {
            set value 0.0
            regexp {\-setup_margin\s+([0-9.eE+-]+)} $line -> value
            if {$margin($stage) eq "" || $value > $margin($stage)} {
                set margin($stage) $value
            }
        }
    }
    if {$margin($stage) eq ""} {
        error "check_margins: no setup repair found in $script($stage)"
    }
    set basis($stage) "repair_timing -setup_margin in $script($stage)"
}

# stage timing
foreach stage $stages {
    set start [clock seconds]
    set log $out/$stage.log
    if {[catch {exec env MARGINS_STAGE=$stage openroad -no_init -exit flow/check_margins.tcl > $log 2>@1}]} {
        puts [exec tail -n 20 $log]
        error "check_margins: timing the $stage database failed, see $log"
    }
    stage_time "$stage timing" $start
}

proc read_slacks {name} {
    set slacks [dict create]
    foreach line [lrange [split [string trim [read_text $name]] "\n"] 1 end] {
        set fields [split $line ,]
        dict set slacks [lindex $fields 0] [lindex $fields 1]
    }
    return $slacks
}
foreach stage $stages {
    set slacks($stage) [read_slacks $out/$stage.csv]
}

# endpoint table
set file [open $out/endpoint_slack.csv w]
puts $file "endpoint,placed_ns,cts_ns,routed_ns"
foreach endpoint [lsort [dict keys $slacks(routed)]] {
    set row [list $endpoint]
    foreach stage $stages {
        lappend row [expr {[dict exists $slacks($stage) $endpoint] ? [dict get $slacks($stage) $endpoint] : ""}]
    }
    puts $file [join $row ,]
}
close $file

set faults 0
set report $out/margins.txt
set file [open $report w]
proc say {file line} {
    puts $line
    puts $file $line
}
say $file [format "core_clk period %.3f ns, stage margin limit %.3f ns (10%%)" $period $limit]
say $file ""
say $file [format "%-8s %10s %8s  %-6s %s" stage margin_ns "of period" "" basis]
foreach stage {synth placed cts} {
    set verdict [expr {$margin($stage) <= $limit + 1e-9 ? "pass" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        incr faults
    }
    say $file [format "%-8s %10.3f %7.1f%%  %-6s %s" $stage $margin($stage) [expr {100.0 * $margin($stage) / $period}] $verdict $basis($stage)]
}

say $file ""
say $file [format "%-8s %10s %10s %10s %12s" stage endpoints wns_ns tns_ns failing]
foreach stage $stages {
    set worst 1e30
    set total 0.0
    set failing 0
    dict for {endpoint slack} $slacks($stage) {
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    say $file [format "%-8s %10d %10.3f %10.2f %12d" $stage [dict size $slacks($stage)] $worst $total $failing]
}

# endpoints that met the tree's margin and fail after routing
set lost {}
set missing 0
set shift 0.0
set compared 0
dict for {endpoint slack} $slacks(cts) {
    if {![dict exists $slacks(routed) $endpoint]} {
        incr missing
        continue
    }
    set routed_slack [dict get $slacks(routed) $endpoint]
    set shift [expr {$shift + $routed_slack - $slack}]
    incr compared
    if {$slack >= $margin(cts) && $routed_slack < 0} {
        lappend lost [list $endpoint $slack $routed_slack]
    }
}
say $file ""
say $file [format "routed against tree: %d endpoints compared, mean slack change %+.3f ns, %d not found after routing" \
    $compared [expr {$compared ? $shift / $compared : 0}] $missing]
foreach entry [lsort -real -index 2 $lost] {
    lassign $entry endpoint before after
    say $file [format "FAIL: %s met the tree's margin (%.3f ns) and fails after routing (%.3f ns)" $endpoint $before $after]
}
if {[llength $lost]} {
    incr faults
}
say $file [format "check_margins: %d endpoints met the tree's margin and fail after routing" [llength $lost]]
close $file
if {$faults} {
    error "check_margins: targets broken, see $report"
}
puts "check_margins: every stage margin and endpoint within target"
