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
vmm,bench_digit_bits,52
vmm,bench_mm2048_cycles,647
vmm,bench_workload_from_ns,84.2
vmm,bench_workload_to_ns,6658.4
vmm,cell_area_um2,4218.24
vmm,core_area_um2,82421.5
vmm,die_area_um2,85227.1
vmm,excepted_endpoints,44
vmm,exceptions,9
vmm,hold_slack_ns,0.001533
vmm,max_delays_ns,11.111
vmm,mm2048_cycles_at_52,647
vmm,period_ns,1.111
vmm,power_mw,114.68
vmm,setup_slack_ns,0.008879
vmm,synth_cells,19195
vmm,timed_endpoints,26246
vmm,wire_length_um,631899
