name,figure,value
roslyn_eq,bench_slot_cycles,45925
roslyn_eq,cell_area_um2,1.22082e+06
roslyn_eq,core_area_um2,5.20579e+06
roslyn_eq,die_area_um2,5.39017e+06
roslyn_eq,die_aspect,1.41324
roslyn_eq,excepted_endpoints,6203
roslyn_eq,exceptions,21
roslyn_eq,hold_slack_ns,-0.065752
roslyn_eq,max_delays_ns,98.776
roslyn_eq,period_ns,12.5
roslyn_eq,power_mw,169.717
roslyn_eq,setup_slack_ns,-0.808833
roslyn_eq,synth_cells,108231
roslyn_eq,timed_endpoints,75776
roslyn_eq,wire_length_um,8.15922e+06
