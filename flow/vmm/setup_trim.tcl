# Setup by flavour on the closed top: the last setup misses of the closure's database are mended on its final,
# extracted wires by giving cells on the failing paths a faster threshold voltage, which needs no new wire, since
# the three flavours of a cell share one layout (flow/vmm/trim.tcl). A cell is taken only where its hold slack,
# with the scan enable free, stays above a margin at every corner. On the top with the issue decode, the closure's
# last round sized the path from issue_op into issue_ready's port register to +6.4 ps on its estimate, and it read
# -0.5 ps at SS once routed and extracted.
# Reads build/vmm/closed.odb and closed.spef and writes build/vmm/trimmed.odb and trimmed.def; the wires, and so
# closed.spef, stay as they are.
source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/vmm/setup.tcl
source flow/vmm/trim.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/trim_timing.txt
file delete $report

# endpoints under this setup slack at SS are mended, in ps
set setup_margin 3.0
# a cell is taken only if every path through it keeps this much hold slack, in ps
set hold_margin 10.0
set rounds 20

read_db $out/closed.odb
set corners {SS TT FF}
set tile_views {SS build/lane/vmm_lane_slow.lib TT build/lane/vmm_lane_typical.lib FF build/lane/vmm_lane_fast.lib}
read_corner_views $corners $vts
foreach corner $corners {
  read_liberty -corner $corner [macro_liberty $sram]
  read_liberty -corner $corner [dict get $tile_views $corner]
}
# the wires come before the constraints, since the port delays count from the register nearest the clock's mean
# arrival, which is chosen as the constraints are read; chosen without wires it was a register 12 ps earlier than
# the sign-off's, and issue_op[30] to issue_ready's register read +10.2 ps here and -1.4 ps at sign-off
foreach corner $corners {
  read_spef -corner $corner $out/closed.spef
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]

proc report_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

proc worst {kind} {
  set end [lindex [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1] 0]
  return [list [sta::time_sta_ui [$end slack]] [get_full_name [$end pin]]]
}

# the hold slack of each named output pin, with the scan enable free, as shift and capture paths both count
proc hold_slacks {names} {
  unset_case_analysis [get_ports scan_en]
  set slacks [dict create]
  foreach name $names {
    dict set slacks $name [get_property [get_pins $name] slack_min]
  }
  set_case_analysis 0 [get_ports scan_en]
  return $slacks
}

report_corners closed $report
lassign [worst max] setup setup_pin
lassign [worst min] hold hold_pin
report_line [format "setup trim: before, setup %.1f ps into %s, hold %.1f ps into %s" $setup $setup_pin $hold $hold_pin]

set tree [dict create]
foreach inst [trim_tree] {
  dict set tree [trim_name $inst] 1
}
set swaps 0
for {set round 0} {$round < $rounds} {incr round} {
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max $setup_margin]
  if {![llength $ends]} break
  # each failing path's cells that may change: not in the clock tree, not a register, clock gate or tie cell, and
  # not yet at the fastest flavour
  set paths {}
  set names {}
  foreach end $ends {
    set outputs {}
    foreach pin [[$end path] pins] {
      if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
      set cell [get_cells -of_objects $pin]
      if {[dict exists $tree [get_full_name $cell]]} continue
      set inst [sta::sta_to_db_inst $cell]
      if {$inst eq "NULL" || $inst eq ""} continue
      if {[regexp {^(DFF|SDF|ICG|TIE|DHL|DLL)} [[$inst getMaster] getName]] || [trim_vt_of $inst] ni {R L}} continue
      lappend outputs [get_full_name $pin]
      lappend names [get_full_name $pin]
    }
    lappend paths $outputs
  }
  set holds [hold_slacks [lsort -unique $names]]
  # on each path the cell with the most hold slack speeds up by one flavour; every choice of the round is made on
  # the timing from before it
  set chosen [dict create]
  foreach outputs $paths {
    set best ""
    set best_slack $hold_margin
    foreach name $outputs {
      set slack [dict get $holds $name]
      if {$slack > $best_slack} {
        set best_slack $slack
        set best [sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]]
      }
    }
    if {$best ne ""} {
      dict set chosen [trim_name $best] $best
    }
  }
  if {![dict size $chosen]} break
  dict for {name inst} $chosen {
    set tag [trim_vt_of $inst]
    set faster [lindex $trim_vts [expr {[lsearch $trim_vts $tag] + 1}]]
    report_line "setup trim: round $round, $name [[$inst getMaster] getName] to $faster"
    trim_swap $inst $faster
  }
  sta::delays_invalid
  incr swaps [dict size $chosen]
}

set left [llength [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0]]
lassign [worst max] setup setup_pin
lassign [worst min] hold hold_pin
unset_case_analysis [get_ports scan_en]
lassign [worst min] hold_free hold_free_pin
set_case_analysis 0 [get_ports scan_en]
report_line [format "setup trim: %d cells faster in %d rounds; setup %.1f ps into %s, hold %.1f ps into %s, hold with scan_en free %.1f ps into %s; %d endpoints under 0 ps" \
  $swaps $round $setup $setup_pin $hold $hold_pin $hold_free $hold_free_pin $left]
report_corners trimmed $report
write_db $out/trimmed.odb
write_def $out/trimmed.def
