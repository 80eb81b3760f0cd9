source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/groute_timing.txt
file delete $report

read_db $out/cts.odb
set corners {SS FF}
set tile_views {SS build/lane/vmm_lane_slow.lib FF build/lane/vmm_lane_fast.lib}
read_corner_views $corners $vts
foreach corner $corners {
  read_liberty -corner $corner [macro_liberty $sram]
  read_liberty -corner $corner [dict get $tile_views $corner]
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set groups [clock_sink_groups]
set internal [dict create SS [expr {1.05 * [clock_tree_latency [dict get $tile_views SS] max]}] \
  FF [expr {0.95 * [clock_tree_latency [dict get $tile_views FF] min]}]]

# global route
# signals stay below M8, which with M9 carries only the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_iterations 30 \
  -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route $report

report_insertion clk $corners $report
report_sink_groups $groups $internal $report
report_checks -path_delay max -group_path_count 5 > $out/groute_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/groute_paths.txt
write_guides $out/route.guide
write_db $out/groute.odb
