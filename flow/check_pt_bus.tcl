source flow/common.tcl
source flow/extraction.tcl
source flow/floorplan_budget.tcl

set database [expr {[info exists ::env(CHECK_DB)] ? $::env(CHECK_DB) : "$flow_dir/placed.odb"}]
read_libraries ss_100C_1v60
read_db $database
set block [ord::get_db_block]
set faults 0

# structure
# Each bit is traced back from pt_out[i] through buffers, inverters and flip-flops (by their
# D input) until it reaches a port, which must be pt_in[i]. Any other cell on the way is
# logic that the bus must not contain.
proc trace {bit} {
    global block
    set net [[$block findBTerm "pt_out\[$bit\]"] getNet]
    set registers {}
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {$net eq "NULL"} {
            return [list error "reaches an open input" $registers $inversions]
        }
        foreach term [$net getBTerms] {
            if {[$term getIoType] eq "INPUT"} {
                if {[$term getName] ne "pt_in\[$bit\]"} {
                    return [list error "reaches [$term getName]" $registers $inversions]
                }
                return [list ok "" [lreverse $registers] $inversions]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return [list error "net [$net getName] has no driver" $registers $inversions]
        }
        set master [[$driver getMaster] getName]
        if {[regexp {__(s|se)?df[a-z]*_} $master]} {
            lappend registers $driver
            set net [[$driver findITerm D] getNet]
        } elseif {[regexp {__(clk)?(buf|inv|dlygate|dlymetal|clkdlybuf)} $master]} {
            if {[string match *inv* $master]} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        } else {
            return [list error "passes [$driver getName] ($master)" $registers $inversions]
        }
    }
    return [list error "has no port within 64 cells" $registers $inversions]
}

set pass_bits [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {pt_in\[*}]]
if {$pass_bits == 0} {
    error "$database has no pt_in port"
}
set stages {}
set counts {}
for {set bit 0} {$bit < $pass_bits} {incr bit} {
    if {[$block findBTerm "pt_out\[$bit\]"] eq "NULL" || [$block findBTerm "pt_in\[$bit\]"] eq "NULL"} {
        error "pt_in\[$bit\] or pt_out\[$bit\] is missing from $database"
    }
    lassign [trace $bit] status reason registers inversions
    if {$status ne "ok"} {
        puts "FAIL pt_out\[$bit\] $reason"
        incr faults
        continue
    }
    dict incr counts [llength $registers]
    if {[llength $registers] != 2} {
        puts "FAIL bit $bit passes [llength $registers] registers, not 2"
        incr faults
    }
    if {$inversions % 2} {
        puts "FAIL bit $bit is inverted"
        incr faults
    }
    dict set stages $bit [lmap inst $registers {string map {\\ ""} [$inst getName]}]
}
if {[dict size $stages] != $pass_bits} {
    puts "FAIL [expr {$pass_bits - [dict size $stages]}] of $pass_bits bits could not be traced"
}

# timing
# Propagated clocks once a tree is built, and extracted parasitics once the bus is routed.
set port_net [[$block findBTerm core_clk] getNet]
set ::clock_tree_built [expr {[llength [$port_net getITerms]] <= 64}]
read_constraints func ss_100C_1v60
source flow/layer_rc.tcl
if {[[[$block findBTerm "pt_out\[0\]"] getNet] getWire] ne "NULL"} {
    set rules [file join [file dirname $rc_tcl] rcx_patterns.rules]
    annotate_extraction $rules
    set parasitics extracted
} else {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# Every register of the bus must be clocked by core_clk.
dict for {bit registers} $stages {
    foreach register $registers {
        set clocks [lmap clock [get_property [sta::find_pin $register/CLK] clocks] {get_name $clock}]
        if {$clocks ne "core_clk"} {
            puts "FAIL $register is clocked by [expr {[llength $clocks] ? $clocks : "no clock"}], not core_clk"
            incr faults
        }
    }
}

proc segment {from to delay} {
    set paths [find_timing_paths -from $from -to $to -path_delay $delay]
    if {![llength $paths]} {
        return ""
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [$path data_arrival_time]]
}

set names {"pt_in to stage 0" "stage 0 to stage 1" "stage 1 to pt_out"}
set results [dict create]
dict for {bit registers} $stages {
    if {[llength $registers] != 2} {
        continue
    }
    lassign $registers first second
    set ends [list \
        [get_ports "pt_in\[$bit\]"] [sta::find_pin $first/D] \
        [sta::find_pin $first/CLK] [sta::find_pin $second/D] \
        [sta::find_pin $second/CLK] [get_ports "pt_out\[$bit\]"]]
    foreach name $names {from to} $ends {
        set late [segment $from $to max]
        set early [segment $from $to min]
        if {$late eq "" || $early eq ""} {
            puts "FAIL bit $bit has no timed path in the segment $name"
            incr faults
            continue
        }
        dict lappend results $name [list $bit {*}$late [lindex $early 0]]
    }
}

# report
puts "check_pt_bus: $database, ss_100C_1v60, [expr {$::clock_tree_built ? "propagated" : "ideal"} ] clocks, parasitics $parasitics"
puts "limit: 2 registers and 3 cycles pin to pin for every bit, slack reported only"
puts [format "%9s %5s %7s" registers bits cycles]
foreach count [lsort -integer [dict keys $counts]] {
    puts [format "%9d %5d %7d" $count [dict get $counts $count] [expr {$count + 1}]]
}
puts ""
puts [format "%-20s %5s %12s %5s %12s %5s %12s %12s %10s" segment bits "setup ns" bit "hold ns" bit "min arrival" "max arrival" "spread ps"]
foreach name $names {
    if {![dict exists $results $name]} {
        continue
    }
    set rows [dict get $results $name]
    set setup [lindex [lsort -real -index 1 $rows] 0]
    set hold [lindex [lsort -real -index 3 $rows] 0]
    set arrivals [lmap row $rows {lindex $row 2}]
    set low [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%-20s %5d %12.3f %5d %12.3f %5d %12.3f %12.3f %10.0f" $name [llength $rows] \
        [lindex $setup 1] [lindex $setup 0] [lindex $hold 3] [lindex $hold 0] \
        [expr {1e9 * $low}] [expr {1e9 * $high}] [expr {1e12 * ($high - $low)}]]
}

if {$faults} {
    puts "check_pt_bus: $faults faults"
    exit 1
}
puts "check_pt_bus: every bit passes 2 registers, 3 cycles pin to pin"
