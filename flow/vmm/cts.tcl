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
# a tile's latest flip-flop at SS and its earliest at FF, from its views with the 5% derates
set internal [dict create SS [expr {1.05 * [clock_tree_latency [dict get $tile_views SS] max]}] \
  FF [expr {0.95 * [clock_tree_latency [dict get $tile_views FF] min]}]]

# the tree builder puts the tiles and the clock gates on one macro tree, which clocked the gated registers up to 155 ps
# apart, so the tiles and srams leave it and join the register tree once it is built
set sram_pins {}
foreach inst [instances_of $sram] {
  set iterm [$inst findITerm clk]
  lappend sram_pins $iterm
  $iterm disconnect
}
set tile_pins {}
foreach inst [lane_tiles] {
  set iterm [$inst findITerm clk]
  lappend tile_pins $iterm
  $iterm disconnect
}

# gates whose registers spread along the block, like the write-back and operand rows, get one copy a stretch,
# since one gate's subtree over 450 um arrived 350 ps after the gate
split_clock_gates 200 60
detailed_placement

# the copies share their gate's enable net, which its one small driver cannot carry along the block
estimate_parasitics -placement
repair_design
detailed_placement

set clock_layer M5
set clock_buffers {BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# gates of the north strip leave the tree too and get branches up the channels, since with them the builder put
# its root and first branches over the tiles, where no horizontal layer is free
set north_pins {}
foreach inst [gates_above_tiles] {
  set iterm [$inst findITerm CLK]
  lappend north_pins $iterm
  $iterm disconnect
  fan_out_gate $inst
}
puts "cts: [llength $north_pins] gates above the tile row"

# clock tree
# sink clustering is left off: with it, one leaf net of the collect registers spanned 400 um of the north strip, 130 ps late
set_wire_rc -clock -layer $clock_layer
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers 0] -balance_levels -dont_use_dummy_load
set_propagated_clock [all_clocks]
estimate_parasitics -placement
# leaf nets over 60 um get a driver copy for each stretch, since a repeater half-way down one put its registers
# 100 ps after their neighbours
split_slow_leaves 1e9 60
detailed_placement
estimate_parasitics -placement
repair_clock_nets
detailed_placement
centre_long_drivers 60 1
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# srams and tiles on branches of their own from the root
branch_from_root [concat $sram_pins $tile_pins $north_pins]
detailed_placement
estimate_parasitics -placement

# delay line at the root
# the flip-flops are aimed at 575 ps, so that the port registers sit in the 565 to 595 ps window of the register file
# on the same spine, and the line is made of tree buffers, so that it scales with the tree between corners
set target 575
set sram_lead 150
set sinks [clock_sinks [dict get $internal SS] $sram_lead]
set means [leaf_groups $sinks]
lassign [lsort -stride 2 -index 1 -real -decreasing $means] latest natural
set line [line_cells [expr {$target - $natural}]]
if {$line ne {}} {
  delay_chain [[ord::get_db_block] findNet clk] $line
  detailed_placement
  estimate_parasitics -placement
}
puts [format "cts: latest leaf group %s at %.1f ps, %d buffers in the delay line" [plain_name $latest] $natural [llength $line]]
set target [expr {max($target, [tcl::mathfunc::max {*}[dict values [leaf_groups $sinks]]])}]

# domains padded as a whole, then every leaf group up to the target, most of the way first
pad_domains $sinks $target 23
detailed_placement
estimate_parasitics -placement
foreach share {0.7 0.9 1.0} {
  if {[pad_leaf_groups $sinks $target 12 $share] == 0} break
  detailed_placement
  estimate_parasitics -placement
}
# groups that padding took past the target, such as those behind a repeater on a long leaf wire, give cells back
foreach round {1 2} {
  if {![rebalance_leaf_groups $sinks $target 8]} break
  detailed_placement
  estimate_parasitics -placement
}
report_leaf_groups $sinks

# the port budgets follow the tree once the SDC is read again
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_layer
estimate_parasitics -placement
report_corners clock_tree $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report

# setup repair, with the scan enable free so that shift paths are seen too
# hold waits for global routing, where the chains are reordered by the clock's arrival
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_timing -setup -setup_margin 10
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
