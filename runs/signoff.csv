name,figure,value
roslyn_eq,bench_slot_cycles,45614
roslyn_eq,cell_area_um2,1.38863e+06
roslyn_eq,core_area_um2,6.22735e+06
roslyn_eq,die_area_um2,6.33554e+06
roslyn_eq,excepted_endpoints,5953
roslyn_eq,exceptions,17
roslyn_eq,hold_slack_ns,-2.63083
roslyn_eq,max_delays_ns,98.776
roslyn_eq,period_ns,12.5
roslyn_eq,power_mw,181.546
roslyn_eq,setup_slack_ns,-2.36512
roslyn_eq,synth_cells,107237
roslyn_eq,timed_endpoints,75060
roslyn_eq,wire_length_um,1.00235e+07
