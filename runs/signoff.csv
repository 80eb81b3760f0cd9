name,figure,value
lane,bench_digit_bits,52
lane,bench_mm2048_cycles,647
lane,bench_workload_from_ns,84.2
lane,bench_workload_to_ns,6658.4
lane,cell_area_um2,2214.51
lane,core_area_um2,3904.22
lane,die_area_um2,4203.71
lane,excepted_endpoints,0
lane,exceptions,1
lane,hold_slack_ns,0.007997
lane,period_ns,1.111
lane,power_mw,6.52106
lane,setup_slack_ns,0.003737
lane,synth_cells,17779
lane,timed_endpoints,3670
lane,wire_length_um,100555
