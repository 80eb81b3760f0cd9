source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
source flow/vmm/holds.tcl
source flow/vmm/trim.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/eco_timing.txt
file delete $report

read_db $out/routed.odb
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
foreach corner $corners {
  read_spef -corner $corner $out/routed.spef
}
report_corners route $report

# the port registers, found through the timing graph with the case analysis applied: the clk flip-flops that
# capture an issue, operand or write-back input, or launch one of those outputs
proc port_registers {} {
  set clocked [dict create]
  foreach pin [all_registers -clock clk -clock_pins] {
    dict set clocked [get_full_name [get_cells -of_objects $pin]] 1
  }
  set inputs [get_ports -filter "direction == input" {issue_* opnd_* wb_*}]
  set outputs [get_ports -filter "direction == output" {issue_* opnd_* wb_*}]
  set found [dict create]
  foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
    [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]] {
    if {[get_property $pin is_port]} continue
    set cell [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $clocked $cell]} {
      dict set found $cell 1
    }
  }
  if {![dict size $found]} {
    error "eco: no port register found"
  }
  return [dict keys $found]
}
set port_regs [port_registers]

# first the clock, by flavour only: the port registers into 566 to 594 ps at SS and 262.5 to 290.5 ps at FF (the
# window that scripts/sta_checks sets from the tiles' mean, 1 ps inside each side), every other flip-flop at
# 592 ps at most
set trim_bounds {566 594 262.5 290.5 592 3.0}
trim_clock $port_regs $trim_bounds $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report
# then hold by flavour, keeping 25 ps of setup slack through each cell that slows
trim_hold 3.0 25.0 $report
report_corners trimmed $report

# repair on the extracted timing, with the scan enable free as at the clock tree
set block [ord::get_db_block]
# a cell that only changed flavour keeps its place and its wires, since the three flavours share one layout
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}
# only new and resized cells move, since legalizing around them moved so many neighbours on the previous top that
# 2,355 nets lost their wires and the router started again from 8,810 violations
proc place_new_cells {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [footprint $inst] 0] &&
        [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
global_route -start_incremental

# the clock stays as routed: balancing it here changed about 300 cells and the reroute stalled at 889 violations
set clock_rewired_nets {}
unset_case_analysis [get_ports scan_en]
# margins, since the wires that the router lays again come out longer than their estimate: on the fourth top,
# scan-enable pins that repair had left just inside 0.32 ns read 0.34 to 0.43 ns at sign-off
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0
repair_timing -hold -hold_margin 2
set_case_analysis 0 [get_ports scan_en]
report_hold_classes $report
place_new_cells

# the wires of every net whose cells are new, resized or moved are routed again
set nets {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] $net
    }
  }
}
foreach name $clock_rewired_nets {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set nets $name $net
  }
}
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco: [dict size $nets] nets routed again"
global_route -end_incremental

set fill_cells {}
foreach vt $vts {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [cell_name $base $vt]
  }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# eight threads whatever THREADS says, as in the routing stage
# the router stops with DRT-1231 on a pin of an unchanged cell whose net it routes again, since it finds access
# points only for changed cells; that cell's nets lose their wires too, and the router runs again
set_thread_count 8
set log [expr {[info exists ::env(ECO_LOG)] ? $::env(ECO_LOG) : "$out/eco.log"}]
proc eco_detailed_route {iterations} {
  global out log block
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {detailed_route -output_drc $out/eco_drc.rpt -verbose 1 -droute_end_iter $iterations} message]} break
    set handle [open $log r]
    set text [read $handle]
    close $handle
    set cells {}
    foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
      set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
      if {$inst ne "NULL" && $inst ni $cells} {
        lappend cells $inst
      }
    }
    if {$attempt > 5 || ![llength $cells]} {
      error "eco: detailed routing failed: $message"
    }
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
          odb::dbWire_destroy [$net getWire]
        }
      }
    }
    puts "eco: routing again without the wires of [llength $cells] cells' nets"
  }
  set handle [open $out/eco_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
  return $violations
}
# the incremental route first, which also takes up what the route stage left; the fourth top's stalled at 2,597
# violations round 722 nets and 362 new cells, so for more than 600 nets, or if any violation is left, every
# signal wire but the clock tree's is laid again from the global route's guides, as the route stage lays them,
# and the clock keeps the wires that the trim was measured on
set violations -1
if {[dict size $nets] <= 600} {
  set violations [eco_detailed_route 12]
  set line "eco: $violations violations after the incremental route"
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}
if {$violations != 0} {
  set clock_nets [dict create [[[$block findBTerm clk] getNet] getName] 1]
  foreach inst [trim_tree] {
    set out_term [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]]
    dict set clock_nets [[$out_term getNet] getName] 1
  }
  set cleared 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [dict exists $clock_nets [$net getName]] || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
    incr cleared
  }
  puts "eco: the wires of $cleared nets laid again"
  set violations [eco_detailed_route 10]
}
set_thread_count $threads
set line "eco: $violations violations"
puts $line
set handle [open $report a]
puts $handle $line
close $handle

check_top_chains $out/scan_order.txt

# extraction from a copy of the database in a child process: extract_parasitics drops the detailed router's
# patches from the database that it reads, and the fifth top, extracted in this session and written after it,
# lost 18,633 Min_Area patches on M2 at sign-off; this database stays unextracted until it is written
proc extract_copy {} {
  global out corners
  write_db $out/eco_extract.odb
  exec env ODB=$out/eco_extract.odb SPEF=$out/final.spef openroad -no_init -exit flow/vmm/extract.tcl >@ stdout 2>@ stderr
  file delete $out/eco_extract.odb
  foreach corner $corners {
    read_spef -corner $corner $out/final.spef
  }
}
extract_copy
report_corners eco $report

# the worst setup and hold paths, found afresh; each slack is read before the next search, which frees the path
# ends of the one before
proc worst_slacks {} {
  set setup_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [sta::time_sta_ui [$setup_end slack]] [get_full_name [$setup_end pin]]]
  set hold_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [sta::time_sta_ui [$hold_end slack]] [get_full_name [$hold_end pin]]]
  return [list {*}$setup {*}$hold]
}

# repair rounds on the final wires while setup or hold misses: the router can lay a changed net far round the
# middle cluster, and on the fifth top a 40 um net of a new slew buffer came out at 55 fF, 128 ps of setup short;
# each round repairs on the extracted parasitics, places and routes only what changed, and extracts again
for {set round 1} {$round <= 2} {incr round} {
  lassign [worst_slacks] setup setup_pin hold hold_pin
  set line [format "eco: after routing, setup %.1f ps into %s, hold %.1f ps into %s" $setup $setup_pin $hold $hold_pin]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
  if {$setup >= 0 && $hold >= 0} break
  set before [dict create]
  foreach inst [$block getInsts] {
    dict set before [$inst getName] [footprint $inst]
  }
  remove_fillers
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  # sizing only for setup: rebuffering builds its trees from global routes, which after a detailed route stopped
  # with RSZ-0074 (a route to 11 of 12 pins) on the fifth top
  if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning} message]} {
    puts "eco: setup repair stopped: $message"
  }
  if {[catch {repair_timing -hold -hold_margin 2} message]} {
    puts "eco: hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
  place_new_cells
  set nets [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  set_thread_count 8
  set violations [eco_detailed_route 12]
  set_thread_count $threads
  set line "eco: repair round $round, [dict size $nets] nets routed again, $violations violations"
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
  extract_copy
  report_corners "eco_round_$round" $report
}

# last, on the final wires, hold by flavour again, which needs no wire; the clock keeps its wires, so its trim is
# not repeated where no setup repair could follow
trim_hold 3.0 25.0 $report
write_db $out/final.odb
write_def $out/final.def
report_corners final $report
report_insertion clk $corners $report
report_sink_groups $groups $internal $report
report_checks -path_delay max -group_path_count 5 > $out/eco_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/eco_paths.txt
lassign [worst_slacks] setup setup_pin hold hold_pin
set line [format "final paths: setup %.1f ps into %s, hold %.1f ps into %s" $setup $setup_pin $hold $hold_pin]
puts $line
set handle [open $report a]
puts $handle $line
close $handle
