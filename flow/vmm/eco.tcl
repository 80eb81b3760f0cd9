# Post-route ECO of the top, in phases of their own processes, driven by flow/vmm/eco.sh:
#   ECO_PHASE=repair  reads the routed database, trims the clock and hold by flavour, repairs on the extracted
#                     parasitics, places and globally routes the changes, and writes build/vmm/eco_to_route.odb
#   (flow/vmm/eco_route.tcl routes that database in a new process and writes build/vmm/eco_routed.odb)
#   ECO_PHASE=finish  reads the routed result and, if violations are left, hands it to the router once more (and
#                     after that, on the first route, every signal wire); otherwise it extracts, and either writes
#                     the final database or lays a repair round for the next route
# A phase that wants another route writes build/vmm/eco_next.txt and exits with status 4. Each detailed route
# runs in a new process, since the router keeps its state between calls in one session: on the sixth top, a
# route that had stopped with DRT-1231 left its markers and its half-done round behind, and the next call in the
# same session began from them and stalled at 2,798 violations.
source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
source flow/vmm/holds.tcl
source flow/vmm/trim.tcl
source flow/vmm/violations.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/eco_timing.txt
set phase [expr {[info exists ::env(ECO_PHASE)] ? $::env(ECO_PHASE) : "repair"}]
if {$phase eq "repair"} {
  file delete $report
  foreach name {eco_to_route.odb eco_routed.odb eco_next.txt eco_route_result.txt eco_noaccess.txt eco_blockages.txt} {
    file delete $out/$name
  }
  read_db $out/routed.odb
} elseif {$phase eq "finish"} {
  # the route has taken in the fences, if any (flow/vmm/violations.tcl)
  file delete $out/eco_blockages.txt
  read_db $out/eco_routed.odb
} else {
  error "eco: unknown phase $phase"
}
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

set block [ord::get_db_block]
set fill_cells {}
foreach vt $vts {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [cell_name $base $vt]
  }
}
# a cell that only changed flavour keeps its place and its wires, since the three flavours share one layout
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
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

# the nets of every cell that is new, resized or moved since the footprints in before
proc changed_nets {} {
  global before
  set nets [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [footprint $inst]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set nets [$net getName] $net
      }
    }
  }
  return $nets
}

proc report_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# the database for the next route, and what that route is; the phase then ends with status 4
proc hand_to_router {kind iterations round nets} {
  global out fill_cells
  global_route -end_incremental -resistance_aware
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $out/eco_to_route.odb
  file delete $out/eco_noaccess.txt
  set handle [open $out/eco_next.txt w]
  puts $handle [list kind $kind iterations $iterations round $round nets $nets]
  close $handle
  exit 4
}

# every signal wire but the clock tree's is laid again from the global route's guides, as the route stage lays
# them, and the clock keeps the wires that the trim was measured on
proc clear_signal_wires {} {
  set block [ord::get_db_block]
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
}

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
# the worst setup and hold paths, found afresh; each slack is read before the next search, which frees the path
# ends of the one before
proc worst_slacks {} {
  set setup_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [sta::time_sta_ui [$setup_end slack]] [get_full_name [$setup_end pin]]]
  set hold_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [sta::time_sta_ui [$hold_end slack]] [get_full_name [$hold_end pin]]]
  return [list {*}$setup {*}$hold]
}


if {$phase eq "repair"} {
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
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [footprint $inst]
}

set_routing_layers -signal M2-M7 -clock M4-M7
remove_fillers
# every route here is resistance-aware, as at global route, so that a clock net laid again keeps to the upper layers
global_route -start_incremental -resistance_aware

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
set nets [changed_nets]
dict for {name net} $nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
report_line "eco: [dict size $nets] nets routed again"
# the incremental route first, which also takes up what the route stage left; the fourth top's stalled at 2,597
# violations round 722 nets and 362 new cells, so for more than 600 nets every signal wire is laid again
if {[dict size $nets] <= 600} {
  hand_to_router incremental 12 0 [dict size $nets]
}
clear_signal_wires
hand_to_router full 10 0 [dict size $nets]
}

# the route that the phase before asked for
set handle [open $out/eco_next.txt]
set routed [read $handle]
close $handle
set handle [open $out/eco_route_result.txt]
set violations [string trim [read $handle]]
close $handle
set round [dict get $routed round]
set kind [dict get $routed kind]
switch $kind {
  incremental {
    report_line "eco: $violations violations after the incremental route"
  }
  full {
    report_line "eco: $violations violations after laying every signal wire again"
  }
  round {
    report_line "eco: repair round $round, [dict get $routed nets] nets routed again, $violations violations"
  }
  continue {
    report_line "eco: $violations violations after routing the routed database again"
  }
}
# violations left: the nets that the violations' markers name lose their wires, and the database goes to the
# router again in a new process, twice at most. On the sixth top the incremental route ended at 1 violation (M2
# spacing between a net and SRAM 3), which twelve more rounds on the same wires kept; laying all 27,856 signal wires
# again for it would have cost a whole detailed route, and from the same guides the route stage had ended at 61.
# A marker against a macro also fences its spot for the next route (flow/vmm/violations.tcl).
set tries [expr {[dict exists $routed tries] ? [dict get $routed tries] : 0}]
if {$violations != 0 && $kind ne "full" && $tries < 2} {
  set cleared [clear_violation_nets $block $out/eco_drc.rpt $out/eco_blockages.txt]
  report_line "eco: the wires of [llength $cleared] nets named by the violations laid again: [join $cleared {, }]"
  write_db $out/eco_to_route.odb
  file delete $out/eco_noaccess.txt
  set handle [open $out/eco_next.txt w]
  puts $handle [list kind continue iterations 12 round $round nets [dict get $routed nets] tries [expr {$tries + 1}]]
  close $handle
  exit 4
}
# still many violations after that, on the first route: every signal wire is laid again, as for the fourth top's
# stall at 2,597; a few are left for the sign-off's routing and DRC checks to judge
if {$violations > 50 && $round == 0 && $kind eq "continue"} {
  remove_fillers
  global_route -start_incremental -resistance_aware
  clear_signal_wires
  hand_to_router full 10 0 [dict get $routed nets]
}
if {$round == 0} {
  report_line "eco: $violations violations"
}
check_top_chains $out/scan_order.txt
extract_copy
report_corners [expr {$round == 0 ? "eco" : "eco_round_$round"}] $report

# repair rounds on the final wires while setup or hold misses: the router can lay a changed net far round the
# middle cluster, and on the fifth top a 40 um net of a new slew buffer came out at 55 fF, 128 ps of setup short;
# each round repairs on the extracted parasitics, places and routes only what changed, and extracts again
if {$round < 2} {
  lassign [worst_slacks] setup setup_pin hold hold_pin
  report_line [format "eco: after routing, setup %.1f ps into %s, hold %.1f ps into %s" $setup $setup_pin $hold $hold_pin]
  if {$setup < 0 || $hold < 0} {
    set before [dict create]
    foreach inst [$block getInsts] {
      dict set before [$inst getName] [footprint $inst]
    }
    remove_fillers
    global_route -start_incremental -resistance_aware
    unset_case_analysis [get_ports scan_en]
    # sizing only for setup: rebuffering builds its trees from global routes, which after a detailed route stopped
    # with RSZ-0074 (a route to 11 of 12 pins) on the fifth top, and buffer removal crashed the resizer
    # (signal 11 in stitchTrees) on the top with the issue decode
    if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal} message]} {
      puts "eco: setup repair stopped: $message"
    }
    if {[catch {repair_timing -hold -hold_margin 2} message]} {
      puts "eco: hold repair stopped: $message"
    }
    set_case_analysis 0 [get_ports scan_en]
    place_new_cells
    set nets [changed_nets]
    dict for {name net} $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    hand_to_router round 12 [expr {$round + 1}] [dict size $nets]
  }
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
