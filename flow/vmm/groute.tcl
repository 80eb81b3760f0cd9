source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
source flow/vmm/holds.tcl
set out $::env(OUT)
set_thread_count $threads

# clock pins over the SDC's clock-path limit at SS
proc report_clock_slews {limit report} {
  set count 0
  set over {}
  foreach pin [get_pins -hierarchical *] {
    if {![llength [get_property $pin clocks]]} continue
    incr count
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $limit} {
      lappend over [list $slew [get_full_name $pin]]
    }
  }
  set over [lsort -real -decreasing -index 0 $over]
  set handle [open $report a]
  set line [format "  clock pins %d, over %.0f ps at SS or FF: %d" $count $limit [llength $over]]
  puts $line
  puts $handle $line
  foreach entry [lrange $over 0 9] {
    set line [format "    %.1f ps %s" {*}$entry]
    puts $line
    puts $handle $line
  }
  close $handle
}
# clk registers on the issue, operand and write-back port paths, and how many arrive outside 565 to 595 ps at SS
proc report_port_registers {report} {
  set clocked [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
  }
  set inputs [get_ports -filter "direction == input" {issue_* opnd_* wb_*}]
  set outputs [get_ports -filter "direction == output" {issue_* opnd_* wb_*}]
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
    [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]] {
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clocked $cell]} {
      dict set found $cell [dict get $clocked $cell]
    }
  }
  set late {}
  set early {}
  foreach pin [dict values $found] {
    lappend late [get_property $pin arrival_max_rise]
    lappend early [get_property $pin arrival_min_rise]
  }
  set outside [llength [lmap value $late { expr {$value < 565 || $value > 595 ? 1 : [continue]} }]]
  set line [format "  port registers %d, at SS %.1f to %.1f ps with %d outside 565 to 595 ps, at FF %.1f to %.1f ps" \
    [dict size $found] [tcl::mathfunc::min {*}$late] [tcl::mathfunc::max {*}$late] $outside \
    [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$early]]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}
# the clock tree's cells, drivers and sinks, keep their places while repair's buffers are legalised round them, so
# that the tree balanced above keeps its wires
proc clock_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        dict set cells [$inst getName] $inst
      }
    }
  }
  return [dict values $cells]
}
proc legalise_round_clock {} {
  set locked [clock_cells]
  foreach inst $locked {
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}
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

# the tree's default rules (double spacing on its upper nets) come off, since global routing otherwise
# drops them one net a round while overflow remains
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# global route
# signals stay below M8, which with M9 carries only the supply mesh
set_routing_layers -signal M2-M7 -clock M4-M7
# 0.10 rather than the platform's 0.25: the wires across the middle of the south strip, where srams 3 and 4
# leave only M6, overflowed by 4,700 at 0.25 and by 444 at 0.15 after three rounds, and by none at 0.10
set_global_routing_layer_adjustment M2-M7 0.10

# wire capacitance fitted to the extracted routed top (scripts/fit_layer_cap), the platform's resistance kept;
# the platform's figures are 22% low on M6 and 47% low on M7, where the resistance-aware router puts the tree,
# and a tree balanced on them came out 33 ps late once extracted
set_layer_rc -layer M2 -resistance 4.62311E-02 -capacitance 0.157
set_layer_rc -layer M3 -resistance 3.63251E-02 -capacitance 0.156
set_layer_rc -layer M4 -resistance 2.03083E-02 -capacitance 0.203
set_layer_rc -layer M5 -resistance 1.93005E-02 -capacitance 0.208
set_layer_rc -layer M6 -resistance 1.18619E-02 -capacitance 0.214
set_layer_rc -layer M7 -resistance 1.25311E-02 -capacitance 0.216

# resistance-aware layer assignment, passed to every route that lays clock wires, since the plain assignment left
# the gated trees' upper nets and the nets into the delay chains on M2 to M5, where their far pins saw 100 to 145 ps
global_route -congestion_iterations 30 -resistance_aware \
  -congestion_report_file $out/route_congestion.rpt -verbose
estimate_parasitics -global_routing
report_corners global_route $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report

# clock tree again on global-route parasitics, which put the flip-flops 90 ps later than the tree's own estimate,
# since the leaf nets route on M2 and M3 whatever the clock layers say
# leaf nets with a slow edge are split first, aiming 15 ps under the typical corner's clock-pin limit of 60 ps
set sinks [clock_sinks [dict get $internal SS] 150]
global_route -start_incremental -resistance_aware
centre_long_drivers 60
split_slow_leaves 45
detailed_placement
global_route -end_incremental -resistance_aware
estimate_parasitics -global_routing

# drivers of slow nets inside the tree grow ahead of the rebalance, which then takes up their change; grown in
# the rebalance's own rounds, they moved the groups each round and the latest flip-flop stayed at 620.8 ps
foreach round {1 2} {
  global_route -start_incremental -resistance_aware
  set resized [upsize_slow_drivers 45]
  detailed_placement
  global_route -end_incremental -resistance_aware
  estimate_parasitics -global_routing
  if {!$resized} break
}

foreach round {1 2 3 4 5 6} {
  global_route -start_incremental -resistance_aware
  set changed [rebalance_leaf_groups $sinks 575 8]
  detailed_placement
  global_route -end_incremental -resistance_aware
  estimate_parasitics -global_routing
  if {!$changed} break
}
report_leaf_groups $sinks
report_corners clock_tree $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report

# chains along the clock tree
global_route -start_incremental -resistance_aware
set chains [reorder_top_chains $out/scan_chains.txt]
write_top_chains $chains $out/scan_order.txt
check_top_chains $out/scan_order.txt
global_route -end_incremental -resistance_aware

# repair, the scan enable free as at the clock tree
# after resistance-aware routes, the router's incremental routes inside repair stop with GRT-0183 (heap underflow
# in 3D maze routing), with or without the flag, so repair runs on placement parasitics with the router idle and the
# whole block is routed afresh after it; the clock edits leave the estimator a list of changed nets that only a
# placement estimate clears (EST-0104)
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
# a slew margin, since detailed routing lays the middle of the south strip 1.3 to 2 times the net's span: the fifth
# top's routed database had 155 pins over 320 ps at SS, up to 413 ps, on nets that repair had left under the limit
# on global-route parasitics, and the ECO's 124 slew buffers for them came out as the 90 worst pins at sign-off
repair_design -slew_margin 25 -cap_margin 10
legalise_round_clock
repair_timing -setup -setup_margin 10
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
legalise_round_clock
global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $out/route_congestion_repair.rpt
estimate_parasitics -global_routing
report_corners repair_placement $report

# hold again on the routed estimate, since the placement estimate puts the tree's leaves earlier; a router stop
# here leaves the first repair's buffers and a fresh route
if {[catch {repair_timing -hold -hold_margin 5 -max_buffer_percent 40} message]} {
  puts "groute: hold repair on global-route parasitics stopped: $message"
}
legalise_round_clock
global_route -congestion_iterations 30 -resistance_aware -congestion_report_file $out/route_congestion_repair.rpt
set_case_analysis 0 [get_ports scan_en]
report_hold_classes $report
check_placement -verbose
check_top_chains $out/scan_order.txt
estimate_parasitics -global_routing
report_corners repair $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report
report_clock_slews 60 $report
report_port_registers $report
report_checks -path_delay max -group_path_count 5 > $out/groute_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/groute_paths.txt
write_guides $out/route.guide
write_db $out/groute.odb
