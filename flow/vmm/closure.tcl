# Closure on the extracted wires of the ECO's database, in phases of their own processes, driven by
# flow/vmm/closure.sh. The ECO repairs slew on global-route estimates before its route, and on the sixth top 25
# pins then read over their limit at SS on the extracted wires: most behind BUFx2 buffers that that repair had
# laid on nets of 80 to 155 um, which the router took round the crowded middle of the south strip. Five
# register clock pins read over the clock-path limit at TT on one leaf whose driver stood 45 um from its sinks,
# and flat timing read hold 3.5 ps worse than the top's timing through the tile's view on a scan input of a tile.
#   CLOSURE_PHASE=repair  reads the ECO's database and its parasitics, repairs the three classes on them, places
#                         and globally routes the changes, and writes build/vmm/eco_to_route.odb
#   (flow/vmm/eco_route.tcl routes that database in a new process and writes build/vmm/eco_routed.odb)
#   CLOSURE_PHASE=finish  reads the routed result, hands the nets that violations name to the router again,
#                         extracts, and either writes build/vmm/closed.odb or lays another round of repairs
# A phase that wants a route writes build/vmm/eco_next.txt and exits with status 4.
source flow/common/openroad.tcl
source flow/common/corners.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
source flow/vmm/clocks.tcl
source flow/vmm/trim.tcl
source flow/vmm/violations.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/closure_timing.txt
set phase [expr {[info exists ::env(CLOSURE_PHASE)] ? $::env(CLOSURE_PHASE) : "repair"}]

# the repairs' targets: data pins 10% inside their limit at SS, register clock pins 3 ps inside the SDC's
# clock-path limit at the slowest corner (the sign-off reads them at TT), and hold at the tiles' inputs 10 ps above
# zero through the tile's view at FF. On the sixth top, flat timing read the path from scan_in[7] into lane 7's
# first scan flip-flop at -1.4 ps, the sign-off's timing through the view at 4.6 ps and this stage's, with three
# corners loaded, at 6.9 ps; no other tile input read under 12 ps here
set slew_share 0.9
set clock_margin 3.0
set tile_hold_margin 10.0
# repair rounds after the first route, each on newly extracted wires
set max_rounds 1

if {$phase eq "repair"} {
  file delete $report
  foreach name {eco_to_route.odb eco_routed.odb eco_next.txt eco_route_result.txt eco_noaccess.txt eco_blockages.txt} {
    file delete $out/$name
  }
  read_db $out/final.odb
} elseif {$phase eq "finish"} {
  # the route has taken in the fences, if any (flow/vmm/violations.tcl)
  file delete $out/eco_blockages.txt
  read_db $out/eco_routed.odb
} else {
  error "closure: unknown phase $phase"
}
set corners {SS TT FF}
set tile_views {SS build/lane/vmm_lane_slow.lib TT build/lane/vmm_lane_typical.lib FF build/lane/vmm_lane_fast.lib}
read_corner_views $corners $vts
foreach corner $corners {
  read_liberty -corner $corner [macro_liberty $sram]
  read_liberty -corner $corner [dict get $tile_views $corner]
}
set ::clock_tree_built 1
read_constraints $sdc_files
set_propagated_clock [all_clocks]
set_dont_use $dont_use
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set handle [open constraints/vmm_common.sdc]
set sdc_text [read $handle]
close $handle
if {![regexp -line {^set_max_transition -clock_path (\S+) \[all_clocks\]$} $sdc_text -> clock_limit]} {
  error "closure: no clock-path transition limit in constraints/vmm_common.sdc"
}

set fill_cells {}
foreach vt $vts {
  foreach base {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend fill_cells [cell_name $base $vt]
  }
}

proc report_line {line} {
  global report
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
}

# a cell that only changed flavour keeps its place and its wires, since the three flavours share one layout
proc footprint {inst} {
  regsub {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] {} base
  return [list $base [$inst getLocation]]
}

proc remember_footprints {} {
  global before
  set before [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set before [$inst getName] [footprint $inst]
  }
}

# only new and resized cells move; every other cell is locked while they are legalized
proc place_new_cells {} {
  global before
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [lindex [footprint $inst] 0] &&
        [lindex [dict get $before $name] 1] eq [$inst getLocation] && [$inst getPlacementStatus] eq "PLACED"} {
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

proc hand_to_router {kind iterations round nets {tries 0}} {
  global out fill_cells
  global_route -end_incremental -resistance_aware
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  write_db $out/eco_to_route.odb
  file delete $out/eco_noaccess.txt
  set handle [open $out/eco_next.txt w]
  puts $handle [list kind $kind iterations $iterations round $round nets $nets tries $tries]
  close $handle
  exit 4
}

# extraction from a copy of the database in a child process, as in the ECO: extract_parasitics drops the
# detailed router's patches from the database that it reads
proc extract_copy {} {
  global out corners
  write_db $out/closure_extract.odb
  exec env ODB=$out/closure_extract.odb SPEF=$out/closed.spef openroad -no_init -exit flow/vmm/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $out/closure_extract.odb
  foreach corner $corners {
    read_spef -corner $corner $out/closed.spef
  }
}

proc worst_slacks {} {
  set setup_end [lindex [find_timing_paths -path_delay max -sort_by_slack -group_path_count 1] 0]
  set setup [list [sta::time_sta_ui [$setup_end slack]] [get_full_name [$setup_end pin]]]
  set hold_end [lindex [find_timing_paths -path_delay min -sort_by_slack -group_path_count 1] 0]
  set hold [list [sta::time_sta_ui [$hold_end slack]] [get_full_name [$hold_end pin]]]
  return [list {*}$setup {*}$hold]
}

# get_property gives times in the SDC's unit, ps
proc slew_of {pin} {
  return [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
}

# the pins over their transition limit, read from report_check_types: a table line that does not parse stops
# the stage
proc slew_violators {} {
  global out
  set path $out/closure_slew.rpt
  report_check_types -max_slew -violators > $path
  set handle [open $path]
  set text [read $handle]
  close $handle
  set found [dict create]
  set in_table 0
  foreach line [split $text "\n"] {
    if {[string match "-----*" $line]} {
      set in_table 1
      continue
    }
    if {[string trim $line] eq "" || [string match "max slew*" $line]} {
      set in_table 0
      continue
    }
    if {!$in_table} continue
    if {![regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+\(VIOLATED\)$} $line -> pin limit slew slack]} {
      error "closure: unparsed line in $path: $line"
    }
    dict set found $pin [list $limit $slew]
  }
  return $found
}

proc count_classes {label} {
  global clock_limit clock_margin
  set slews [slew_violators]
  report_line [format "closure %s: %d pins over their transition limit, %d register clock pins over %.0f ps and %d over %.0f ps at the slowest corner" \
    $label [dict size $slews] [llength [clock_pins_over $clock_limit]] $clock_limit \
    [llength [clock_pins_over [expr {$clock_limit - $clock_margin}]]] [expr {$clock_limit - $clock_margin}]]
  lassign [worst_slacks] setup setup_pin hold hold_pin
  report_line [format "closure %s: setup %.1f ps into %s, hold %.1f ps into %s" $label $setup $setup_pin $hold $hold_pin]
  return [dict size $slews]
}

# register clock pins whose slew, at the corner where it is worst, exceeds a limit
proc clock_pins_over {limit} {
  set over {}
  foreach pin [all_registers -clock_pins] {
    set slew [slew_of $pin]
    if {$slew > $limit} {
      lappend over [list [get_full_name $pin] $slew]
    }
  }
  return $over
}

# a name for a new cell or net that the database does not hold yet: insert_buffer crashed choosing one itself
proc closure_name {kind} {
  set block [ord::get_db_block]
  for {set index 0} {1} {incr index} {
    set name closure_${kind}_$index
    if {[$block findInst $name] eq "NULL" && [$block findNet $name] eq "NULL"} {
      return $name
    }
  }
}

# a larger cell of the same function and flavour: the names differ only in the drive after x, and the platform's
# barred cells stay out
proc larger_master {inst} {
  global dont_use
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)x(\d+)(f?)_ASAP7_75t_(SL|L|R)$} $name -> base drive suffix vt]} {
    return ""
  }
  set area [expr {[[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
  set best ""
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set other [$master getName]
      if {![regexp "^[string map {. \\.} $base]x(\\d+)(f?)_ASAP7_75t_${vt}\$" $other]} continue
      set barred 0
      foreach pattern $dont_use {
        if {[string match $pattern $other]} {
          set barred 1
        }
      }
      if {$barred} continue
      set other_area [expr {[$master getWidth] * [$master getHeight]}]
      if {$other_area <= $area} continue
      if {$best eq "" || $other_area < [lindex $best 0]} {
        set best [list $other_area $master]
      }
    }
  }
  return [expr {$best eq "" ? "" : [lindex $best 1]}]
}

# slew: the nets with a pin over 90% of its limit at SS, read on the extracted wires. Where the driver's own
# output is slow (over 60% of the target), the driver takes the next larger cell of its function, kept only if
# its own inputs stay within the target; where the wire is what is slow, or the driver is at its largest or its
# inputs cannot take a larger one, a buffer at the middle of the way from the driver to the slow loads drives
# those loads, since the wire's own delay falls with the square of its length. On the sixth top a buffer beside a
# large driver made the scan enable's tree slower, and larger drivers alone left the 133 um net of a BUFx5 at
# 368 ps after routing.
proc repair_slews {} {
  global slew_share dbu
  set block [ord::get_db_block]
  set target [expr {$slew_share * 320}]
  set_max_transition $target [current_design]
  set resized 0
  set buffered 0
  set left {}
  set tried [dict create]
  for {set round 0} {$round < 6} {incr round} {
    set nets [dict create]
    dict for {pin_name values} [slew_violators] {
      set pin [get_pins $pin_name]
      set net [get_nets -of_objects $pin]
      set driver [get_pins -of_objects $net -filter "direction == output"]
      if {[llength $driver] != 1} {
        lappend left $pin_name
        continue
      }
      dict lappend nets [get_full_name $driver] $pin_name
    }
    if {![dict size $nets]} break
    set changed 0
    dict for {driver_name loads} $nets {
      set driver [get_pins $driver_name]
      set cell [get_cells -of_objects $driver]
      set inst [sta::sta_to_db_inst $cell]
      set net [get_nets -of_objects $driver]
      if {[dict exists $tried $driver_name] && [dict get $tried $driver_name] >= 3} continue
      dict incr tried $driver_name
      set master [larger_master $inst]
      if {[slew_of $driver] > 0.6 * $target && $master ne ""} {
        set old [$inst getMaster]
        set inputs [get_pins -of_objects $cell -filter "direction == input"]
        $inst swapMaster $master
        set worst_input 0.0
        foreach input $inputs {
          set worst_input [expr {max($worst_input, [slew_of $input])}]
        }
        if {$worst_input <= $target} {
          incr resized
          incr changed
          continue
        }
        $inst swapMaster $old
      }
      # a buffer half way to the slow loads
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found driver_x driver_y
      set sum_x 0.0
      set sum_y 0.0
      set load_pins {}
      foreach load_name $loads {
        set load [get_pins $load_name]
        if {[get_property $load direction] eq "output"} continue
        lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        lappend load_pins $load
      }
      if {![llength $load_pins]} {
        # the driver's own output is over: its loads all slow it, so all go behind the buffer
        foreach load [get_pins -of_objects $net -filter "direction == input"] {
          lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          lappend load_pins $load
        }
      }
      set x [expr {($driver_x + 0.5 * ($sum_x / [llength $load_pins] - $driver_x)) / $dbu}]
      set y [expr {($driver_y + 0.5 * ($sum_y / [llength $load_pins] - $driver_y)) / $dbu}]
      insert_buffer -buffer_cell [cell_name BUFx6f LVT] -net $net -load_pins $load_pins -location [list $x $y] \
        -buffer_name [closure_name slew] -net_name [closure_name slew_net]
      incr buffered
      incr changed
    }
    if {!$changed} break
  }
  set left [dict keys [slew_violators]]
  set_max_transition 320 [current_design]
  report_line "closure: slew repair resized $resized drivers and buffered $buffered nets in $round rounds;\
    [llength $left] pins left over $target ps[expr {[llength $left] ? ": [join [lrange $left 0 9] {, }]" : ""}]"
}

# clock leaves: a tree buffer with register sinks over the target at the slowest corner moves to where its input wire and
# its longest output wire are about equal, as the tree stage places long drivers
proc repair_clock_leaves {} {
  global clock_limit clock_margin dbu
  set block [ord::get_db_block]
  set target [expr {$clock_limit - $clock_margin}]
  set drivers [dict create]
  foreach entry [clock_pins_over $target] {
    set pin [get_pins [lindex $entry 0]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    dict set drivers [get_full_name $driver] $driver
  }
  set moved 0
  dict for {name driver} $drivers {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      report_line "closure: clock pins over $target ps behind $name, which is no buffer, left as they are"
      continue
    }
    set net [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    lassign [[$input getFirstOutput] getAvgXY] found source_x source_y
    set sum_x 0
    set sum_y 0
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found load_x load_y
      lappend loads [list $load_x $load_y]
      incr sum_x $load_x
      incr sum_y $load_y
    }
    set centre_x [expr {$sum_x / [llength $loads]}]
    set centre_y [expr {$sum_y / [llength $loads]}]
    lassign [[$inst findITerm Y] getAvgXY] found x y
    set best ""
    for {set step 0} {$step <= 20} {incr step} {
      set share [expr {$step / 20.0}]
      set try_x [expr {$source_x + $share * ($centre_x - $source_x)}]
      set try_y [expr {$source_y + $share * ($centre_y - $source_y)}]
      set longest [expr {abs($try_x - $source_x) + abs($try_y - $source_y)}]
      foreach load $loads {
        lassign $load load_x load_y
        set longest [expr {max($longest, abs($load_x - $try_x) + abs($load_y - $try_y))}]
      }
      if {$best eq "" || $longest < [lindex $best 0]} {
        set best [list $longest $try_x $try_y]
      }
    }
    lassign $best longest new_x new_y
    set now [expr {abs($x - $source_x) + abs($y - $source_y)}]
    foreach load $loads {
      lassign $load load_x load_y
      set now [expr {max($now, abs($load_x - $x) + abs($load_y - $y))}]
    }
    if {$longest > $now - 5 * $dbu} {
      report_line [format "closure: clock pins over %.0f ps behind %s, whose longest wire (%.1f um) no move shortens" \
        $target $name [expr {$now / double($dbu)}]]
      continue
    }
    lassign [$inst getLocation] left bottom
    $inst setLocation [expr {int($left + $new_x - $x)}] [expr {int($bottom + $new_y - $y)}]
    $inst setPlacementStatus PLACED
    report_line [format "closure: %s moved %.1f um towards its loads, longest wire %.1f um to %.1f um" $name \
      [expr {(abs($new_x - $x) + abs($new_y - $y)) / $dbu}] [expr {$now / double($dbu)}] [expr {$longest / $dbu}]]
    incr moved
  }
  return $moved
}

# the tiles' input pins, by name
proc tile_input_pins {} {
  global lane
  set pins {}
  foreach inst [lane_tiles] {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      if {[[$iterm getNet] getSigType] in {POWER GROUND CLOCK}} continue
      lappend pins [trim_pin $iterm]
    }
  }
  return $pins
}

# hold at the tiles' inputs: a pin under the margin at FF (scan enable free, so both modes) gets a hold buffer
# beside it, where the path's setup slack at SS allows one
proc repair_tile_input_hold {} {
  global tile_hold_margin dbu
  set short {}
  foreach pin [tile_input_pins] {
    set slack [get_property $pin slack_min]
    if {$slack < $tile_hold_margin} {
      lappend short [list [get_full_name $pin] $slack [get_property $pin slack_max]]
    }
  }
  set added 0
  set refused 0
  foreach entry $short {
    lassign $entry name hold setup
    if {$setup < 40} {
      report_line [format "closure: tile input %s hold %.1f ps, setup %.1f ps: no room for a hold buffer" $name $hold $setup]
      incr refused
      continue
    }
    set pin [get_pins $name]
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    set iterm [sta::sta_to_db_pin $pin]
    lassign [$iterm getAvgXY] found pin_x pin_y
    if {[get_property $driver is_port]} {
      set source [sta::sta_to_db_bterm $driver]
      set box [lindex [[lindex [$source getBPins] 0] getBoxes] 0]
      set source_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set source_y [expr {([$box yMin] + [$box yMax]) / 2}]
    } else {
      lassign [[sta::sta_to_db_pin $driver] getAvgXY] found source_x source_y
    }
    # most of the way from the driver, outside the tile
    set x [expr {($source_x + 0.9 * ($pin_x - $source_x)) / double($dbu)}]
    set y [expr {($source_y + 0.9 * ($pin_y - $source_y)) / double($dbu)}]
    insert_buffer -buffer_cell [cell_name BUFx2 RVT] -net $net -load_pins [list $pin] \
      -location [list $x $y] -buffer_name [closure_name hold] -net_name [closure_name hold_net]
    report_line [format "closure: tile input %s hold %.1f ps, setup %.1f ps: a hold buffer ahead of it" $name $hold $setup]
    incr added
  }
  report_line "closure: [llength $short] tile inputs under $tile_hold_margin ps of hold at FF, $added hold buffers, $refused without room"
}

# every repair of a round, on the extracted parasitics
proc repair_round {} {
  remember_footprints
  set_routing_layers -signal M2-M7 -clock M4-M7
  remove_fillers
  # resistance-aware, as at global route, since the moved clock leaf drivers are routed again
  global_route -start_incremental -resistance_aware
  repair_clock_leaves
  repair_slews
  unset_case_analysis [get_ports scan_en]
  repair_tile_input_hold
  # setup that the moves took away, by sizing only, as in the ECO's finish phase (flow/vmm/eco.tcl): on the top
  # with the issue decode, the leaf driver that the first round moved towards its loads clocked issue_ready's port
  # register earlier, and the path from issue_op read -6.2 ps at SS once routed
  if {[catch {repair_timing -setup -setup_margin 5 -skip_buffering -skip_gate_cloning -skip_buffer_removal} message]} {
    report_line "closure: setup repair stopped: $message"
  }
  # hold that sizing took away elsewhere
  if {[catch {repair_timing -hold -hold_margin 2} message]} {
    report_line "closure: hold repair stopped: $message"
  }
  set_case_analysis 0 [get_ports scan_en]
  place_new_cells
  set nets [changed_nets]
  dict for {name net} $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  report_line "closure: [dict size $nets] nets routed again"
  return [dict size $nets]
}

if {$phase eq "repair"} {
  foreach corner $corners {
    read_spef -corner $corner $out/final.spef
  }
  count_classes eco
  set nets [repair_round]
  hand_to_router incremental 12 0 $nets
}

# the route that the phase before asked for
set handle [open $out/eco_next.txt]
set routed [read $handle]
close $handle
set handle [open $out/eco_route_result.txt]
set violations [string trim [read $handle]]
close $handle
set round [dict get $routed round]
set tries [dict get $routed tries]
report_line "closure: round $round, $violations violations after the route (try $tries)"
# violations left: the nets that the markers name lose their wires and are routed again, twice at most; a marker
# against a macro also fences its spot for the next route (flow/vmm/violations.tcl)
if {$violations != 0 && $tries < 2} {
  set cleared [clear_violation_nets $block $out/eco_drc.rpt $out/eco_blockages.txt]
  report_line "closure: the wires of [llength $cleared] nets named by the violations laid again"
  write_db $out/eco_to_route.odb
  file delete $out/eco_noaccess.txt
  set handle [open $out/eco_next.txt w]
  puts $handle [list kind continue iterations 12 round $round nets [dict get $routed nets] tries [expr {$tries + 1}]]
  close $handle
  exit 4
}
check_top_chains $out/scan_order.txt
extract_copy
report_corners "closure_$round" $report
set left [count_classes "round $round"]
lassign [worst_slacks] setup setup_pin hold hold_pin
set tile_short 0
unset_case_analysis [get_ports scan_en]
foreach pin [tile_input_pins] {
  if {[get_property $pin slack_min] < $tile_hold_margin} {
    incr tile_short
  }
}
set_case_analysis 0 [get_ports scan_en]
# another round for what the sign-off would fail: the clock leaves are moved in the first round, and a leaf that
# no move shortens is left to the report
if {$round < $max_rounds && ($left || $tile_short || $setup < 0 || $hold < 0)} {
  set nets [repair_round]
  hand_to_router round 12 [expr {$round + 1}] $nets
}

# last, hold by flavour on the final wires, which needs no wire
trim_hold 3.0 25.0 $report
write_db $out/closed.odb
write_def $out/closed.def
report_corners closed $report
count_classes closed
report_checks -path_delay max -group_path_count 5 > $out/closure_paths.txt
report_checks -path_delay min -group_path_count 5 >> $out/closure_paths.txt
