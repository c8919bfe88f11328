yosys -import

source build/tech/setup.tcl
source flow/tech/cell_lists.tcl

set rtl_dir [expr {[info exists ::env(RTL_DIR)] ? $::env(RTL_DIR) : "rtl"}]
set lanes [expr {[info exists ::env(N_LANES)] ? $::env(N_LANES) : 6}]
set out [expr {[info exists ::env(FLOW_DIR)] ? $::env(FLOW_DIR) : "build/flow"}]
set lib $cell_lib(ss_100C_1v60)
file mkdir $out

# kit cells and macros as black boxes
read_liberty -lib $lib
foreach view $sram_libs {
    read_liberty -lib $view
}

# rtl, package first
set sources [lsort [glob $rtl_dir/*.sv]]
set packages [lsearch -all -inline $sources *_pkg.sv]
set modules [lsearch -all -inline -not $sources *_pkg.sv]
read_slang --threads 4 --keep-hierarchy --top roslyn_eq -G N_LANES=$lanes {*}$packages {*}$modules
hierarchy -check -top roslyn_eq

# Register arrays become flip-flops word by word before synth's memory passes can join all
# words of an array into one wide word (qv[0][100] for qv[4][4]), so that every flip-flop
# keeps the RTL's name, array[word][bit], and sign-off pairs it with its RTL register.
yosys proc
memory_collect
memory_map
opt_clean

# generic synthesis, hierarchy kept so that every lane keeps its own name and registers
synth -top roslyn_eq -booth -noabc
opt_clean -purge

# map to the set-up's cells
set excluded {}
foreach cell [concat $dont_use_cells $hold_only_cells $clock_only_cells] {
    lappend excluded -dont_use $cell
}
# no enable flops: their scan twin (sedfxtp) costs twice the delay of a mux ahead of sdfxtp
dfflibmap -liberty $lib {*}$excluded -dont_use sky130_fd_sc_hd__edfxtp_1 -dont_use sky130_fd_sc_hd__edfxbp_1

# Yosys's default ABC script (&nf) maps the prefix adders from techmap back into ripple
# carry chains, 13 ns for 32 bits at ss. The classic mapper with a delay target keeps them
# at about 3 ns for 5% more area. Its delay model has no wires and reads about 1.5 ns
# fast on a lane, so the target is 60% of the period.
set abc_target [expr {int(0.6 * 12500)}]
set script $out/abc.script
set file [open $script w]
puts $file "strash\ndch\nmap -D $abc_target\ntopo\nstime -c\nbuffer -c\nupsize -c -D $abc_target\ndnsize -c -D $abc_target"
close $file
set constr $out/abc.constr
set file [open $constr w]
puts $file "set_driving_cell sky130_fd_sc_hd__inv_2"
puts $file "set_load 0.005"
close $file
abc -liberty $lib -constr $constr -script $script {*}$excluded
opt_clean -purge

# registers named after the signals they drive
yosys rename -wire -suffix _reg t:sky130_fd_sc_hd__df*

# ties and netlist clean-up for the placer
hilomap -singleton -hicell sky130_fd_sc_hd__conb_1 HI -locell sky130_fd_sc_hd__conb_1 LO
setundef -zero
splitnets
insbuf -buf sky130_fd_sc_hd__buf_4 A X
opt_clean -purge
check -assert -mapped

tee -q -o $out/synth_cells.txt stat -liberty $lib -top roslyn_eq -hierarchy
write_verilog -noexpr -noattr -nohex -nodec $out/synth.v

# cell count by unit, submodules included
set file [open $out/synth_cells.txt]
set text [read $file]
close $file
set hierarchy [string range $text [string first "=== design hierarchy ===" $text] end]
set counts {}
foreach line [split $hierarchy "\n"] {
    if {[regexp {^\s+(\d+)\s+\S+\s+\d+\s+[0-9.E+]+\s+(roslyn\S+)\s*$} $line -> count module]} {
        dict lappend counts [lindex [split $module "\$"] 0] $count
    }
}
set top [string range $text [string first "=== roslyn_eq ===" $text] [string first "=== design hierarchy ===" $text]]
set macros 0
foreach {match count} [regexp -all -inline -line {^\s+(\d+)\s.*sky130_sram_\S+\s*$} $top] {
    incr macros $count
}
set file [open $out/synth_units.txt w]
puts $file [format "%-22s %9s %9s %9s" unit instances cells each]
foreach unit [dict keys $counts] {
    set values [dict get $counts $unit]
    set total [tcl::mathop::+ {*}$values]
    puts $file [format "%-22s %9d %9d %9d" $unit [llength $values] $total [expr {$total / [llength $values]}]]
}
puts $file "N_LANES $lanes; the counts include $macros SRAM macros"
close $file
