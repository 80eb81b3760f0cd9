source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/cts_timing.txt
file delete $report

read_db $out/scan.odb
set corners {SS FF}
set tile_views {SS build/lane/vmm_lane_slow.lib FF build/lane/vmm_lane_fast.lib}
read_corner_views $corners $vts
foreach corner $corners {
  read_liberty -corner $corner [macro_liberty $sram]
  read_liberty -corner $corner [dict get $tile_views $corner]
}
read_constraints $sdc_files
set_dont_use $dont_use
estimate_parasitics -placement
report_corners scan $report

# sinks by group
set groups [clock_sink_groups]
set internal [dict create SS [clock_tree_latency [dict get $tile_views SS] max] FF [clock_tree_latency [dict get $tile_views FF] min]]

# the tree builder puts the tiles and the clock gates on one macro tree, which clocked the gated registers up to 155 ps
# apart, so the tiles and srams leave it and join the register tree once it is built
set sram_pins {}
foreach inst [instances_of $sram] {
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}
set tile_pins {}
foreach inst [lane_tiles] {
  set iterm [$inst findITerm clk]
  lappend tile_pins $iterm [[$iterm getNet] getName]
  $iterm disconnect
}

# clock tree
# sink clustering is left off: with it, one leaf net of the collect registers spanned 400 um of the north strip, 130 ps late
set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -balance_levels -dont_use_dummy_load
repair_clock_nets
detailed_placement

# srams level with the registers, tiles early by their internal latency
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set register_arrival [mean_arrival [dict get $groups flops]]
set tile_latency [expr {([clock_tree_latency [dict get $tile_views SS] min] + [dict get $internal SS]) / 2}]
hang_at_arrival $sram_pins $register_arrival
hang_at_arrival $tile_pins [expr {$register_arrival - $tile_latency}]
detailed_placement

# the port budgets follow the tree once the SDC is read again
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_corners clock_tree $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report

# timing repair, with the scan enable free so that shift paths get hold repair too
set setup_margin 10
set hold_margin 10
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin
# each sram input needs about five buffers for its 50 ps of hold, which is more than the default share of new buffers
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_top_chains $out/scan_chains.txt
estimate_parasitics -placement
report_corners repair $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report
report_checks -path_delay max -group_path_count 5 > $out/cts_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/cts_paths.txt
report_clock_skew -setup -scenes SS > $out/cts_skew.txt
report_clock_skew -hold -scenes FF >> $out/cts_skew.txt
report_design_area
write_db $out/cts.odb
