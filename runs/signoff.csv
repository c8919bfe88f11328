name,figure,value
roslyn_eq,bench_slot_cycles,45925
roslyn_eq,cell_area_um2,1.22578e+06
roslyn_eq,core_area_um2,5.20579e+06
roslyn_eq,die_area_um2,5.39017e+06
roslyn_eq,die_aspect,1.41324
roslyn_eq,excepted_endpoints,6201
roslyn_eq,exceptions,21
roslyn_eq,hold_slack_ns,-0.018576
roslyn_eq,max_delays_ns,98.776
roslyn_eq,period_ns,12.5
roslyn_eq,power_mw,170.938
roslyn_eq,setup_slack_ns,-0.884562
roslyn_eq,synth_cells,107956
roslyn_eq,timed_endpoints,75768
roslyn_eq,wire_length_um,8.09128e+06
