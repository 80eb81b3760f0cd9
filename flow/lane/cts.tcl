source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/lane/setup.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/cts_timing.txt
file delete $report

read_db $out/scan.odb
set corners {SS FF}
read_corner_views $corners $vts
read_constraints $sdc_files
set_dont_use $dont_use
estimate_parasitics -placement
report_corners scan $report

# clock tree
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -sink_clustering_enable -balance_levels -dont_use_dummy_load
repair_clock_nets
detailed_placement

# the port budgets follow the tree once the SDC is read again
set_propagated_clock [all_clocks]
set ::clock_tree_built 1
read_constraints $sdc_files
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_corners clock_tree $report
report_insertion clk $corners $report

# timing repair, with the scan enable free and the shift budget at the scan input so that shift paths get hold repair too
set setup_margin 10
set hold_margin 10
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_case_analysis 0 [get_ports scan_en]
set_input_delay {*}$outside -min 60 [get_ports scan_in]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_scan_chain $out/scan_chain.txt
estimate_parasitics -placement
report_corners repair $report
report_insertion clk $corners $report
report_register_slack [read_slice_map flow/lane/slice_map.tsv] $report
report_checks -path_delay max -group_path_count 5 > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/cts_paths.txt
report_clock_skew -setup -scenes SS > $out/cts_skew.txt
report_clock_skew -hold -scenes FF >> $out/cts_skew.txt
report_design_area
write_db $out/cts.odb
