# the lane alone, unless the flat session has sourced this file
if {![info exists tiles]} {
  source flow/common/platform.tcl
  source flow/lane/setup.tcl
  sta::set_thread_count $threads

  set corner $::env(CORNER)
  set out $::env(OUT)
  set margin [expr {[info exists ::env(CHECK_MARGIN)] ? $::env(CHECK_MARGIN) : 0.0}]
  set report $out/lane_$corner.rpt
  set status 0
  file mkdir $out
  file delete $report

  proc note {line} {
    global report
    puts $line
    set handle [open $report a]
    puts $handle $line
    close $handle
  }

  proc verdict {check problems line} {
    global status
    if {[llength $problems]} {
      note "FAIL $check: $line; [join $problems {; }]"
      set status 1
    } else {
      note "PASS $check: $line"
    }
  }

  proc stop {check line} {
    note "FAIL $check: $line"
    exit 1
  }

  set check "lane_insertion alone $corner"
  if {$corner ne "SS"} {
    stop $check "the lane's limit holds at SS, so CORNER must be SS"
  }
  if {![string is double -strict $margin] || $margin < 0} {
    stop $check "CHECK_MARGIN only tightens the limits, so it must be a number of ps, 0 or more"
  }
  set netlist $::env(LANE_NETLIST)
  set spef $::env(LANE_SPEF)
  set liberty [liberty_files $corner $vts]
  foreach file [concat $liberty [list $netlist $spef constraints/lane_func.sdc]] {
    if {![file readable $file] || [file size $file] == 0} {
      stop $check "missing input $file"
    }
  }
  note "$check: $netlist with $spef"

  define_corners $corner
  foreach file $liberty {
    read_liberty $file
  }
  if {[catch {
    read_verilog $netlist
    link_design -no_black_boxes $design
  } message]} {
    stop $check "netlist: $message"
  }
  sta::redirect_string_begin
  set failed [catch { read_spef $spef } message]
  set text [sta::redirect_string_end]
  if {$failed || [regexp {Warning[^\n]*} $text message]} {
    stop $check "parasitics: $message"
  }

  # every driver with a load on its net must be annotated
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if {![regexp {^Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n} $text -> \
    count listed partial]} {
    stop $check "can't parse the parasitic annotation report"
  }
  set listed [regexp -all -inline {\S+} $listed]
  set loaded {}
  foreach name $listed {
    if {[llength [get_pins -of_objects [get_nets -of_objects [get_pins $name]]]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $listed] != $count || [llength $loaded] || $partial} {
    stop $check "[llength $loaded] drivers without parasitics and $partial partially annotated ([string map {\\ {}} [lrange $loaded 0 9]])"
  }

  set ::clock_tree_built 1
  sta::redirect_string_begin
  set failed [catch { read_sdc constraints/lane_func.sdc } message]
  set text [sta::redirect_string_end]
  if {$failed || [regexp {Warning[^\n]*(?:not found|no valid objects)[^\n]*} $text message]} {
    stop $check "constraints: $message"
  }
  set_propagated_clock [all_clocks]
}

# rising clock arrival, late at SS and early at FF like the flow's sink group report
set property [dict get {SS arrival_max_rise FF arrival_min_rise} $corner]
set lane_limit [expr {350.0 - $margin}]
set block_limit [expr {595.0 - $margin}]

proc spread {values} {
  set values [lsort -real $values]
  set first [lindex $values 0]
  set last [lindex $values end]
  return [list $first $last [expr {$last - $first}]]
}

proc arrival {pin} {
  global property
  set value [get_property $pin $property]
  if {![string is double -strict $value] || abs($value) > 1e9} {
    error "no clock arrival at [get_full_name $pin]"
  }
  return $value
}

set registers [all_registers -clock clk -clock_pins]
if {![llength $registers]} {
  stop "clock_insertion $corner" "no register on clk"
}

if {![info exists tiles]} {
  set values [lmap pin $registers { arrival $pin }]
  lassign [spread $values] first last skew
  set line [format "%d flops from the clk port %.1f to %.1f ps, skew %.1f ps, limit %.1f ps" \
    [llength $values] $first $last $skew $lane_limit]
  set problems {}
  if {$last > $lane_limit} {
    lappend problems "over the limit"
  }
  verdict $check $problems $line
  exit $status
}

# sink groups
set check "clock_insertion $corner"
set groups [dict create]
foreach pin $registers {
  set name [get_full_name $pin]
  set group flops
  if {[get_property [get_cells -of_objects $pin] ref_name] eq $sram} {
    set group srams
  } else {
    foreach tile $tiles {
      if {[string first $tile/ $name] == 0} {
        set group $tile
        break
      }
    }
  }
  dict lappend groups $group [list $name [arrival $pin]]
}
foreach group [concat flops srams $tiles] {
  if {![dict exists $groups $group]} {
    stop $check "no clk sink in the group $group"
  }
}

# a tile's insertion counts from the top buffer that drives its clk pin and includes the top wire to that pin
foreach tile $tiles {
  set net [get_nets -of_objects [get_pins [bracketed $tile]/clk]]
  set drivers {}
  foreach pin [get_pins -of_objects $net -filter "direction == output"] {
    if {![get_property $pin is_hierarchical]} {
      lappend drivers $pin
    }
  }
  if {[llength $drivers] != 1} {
    stop $check "the clk pin of $tile has [llength $drivers] drivers"
  }
  set root($tile) [arrival [lindex $drivers 0]]
}

note "\n$check: rising clk arrival at the sinks ([dict get {SS late FF early} $corner], derated)"
note [format "  %-18s %6s %9s %9s %9s %9s %9s %9s" group sinks first last mean skew "pin first" "pin last"]
set all_flops {}
set tile_values {}
set latest_flop {0 {}}
set latest_tile {0 {}}
foreach group [concat flops srams $tiles] {
  set entries [dict get $groups $group]
  set values [lmap entry $entries { lindex $entry 1 }]
  lassign [spread $values] first last skew
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  if {$group in $tiles} {
    lassign [spread [lmap value $values { expr {$value - $root($group)} }]] pin_first pin_last
    note [format "  %-18s %6d %9.1f %9.1f %9.1f %9.1f %9.1f %9.1f" $group [llength $values] $first $last $mean $skew $pin_first $pin_last]
    lappend tile_values {*}$values
    if {$pin_last > [lindex $latest_tile 0]} {
      set latest_tile [list $pin_last $group]
    }
  } else {
    note [format "  %-18s %6d %9.1f %9.1f %9.1f %9.1f" [dict get {flops "top flops" srams "SRAM clocks"} $group] [llength $values] $first $last $mean $skew]
  }
  if {$group ne "srams"} {
    foreach entry $entries {
      if {[lindex $entry 1] > [lindex $latest_flop 0]} {
        set latest_flop [list [lindex $entry 1] [lindex $entry 0]]
      }
    }
    lappend all_flops {*}$values
  }
}
set tile_mean [expr {[tcl::mathop::+ {*}$tile_values] / [llength $tile_values]}]
note [format "  mean over the tiles' flops %.1f ps, over all flops %.1f ps" $tile_mean [expr {[tcl::mathop::+ {*}$all_flops] / [llength $all_flops]}]]

# insertion limits hold at SS
if {$corner eq "SS"} {
  lassign $latest_tile value tile
  set problems {}
  if {$value > $lane_limit} {
    lappend problems "over the limit"
  }
  verdict "lane_insertion flat SS" $problems [format "latest flop %.1f ps after the clk pin of %s, limit %.1f ps" $value $tile $lane_limit]
  lassign $latest_flop value name
  set problems {}
  if {$value > $block_limit} {
    lappend problems "over the limit"
  }
  verdict "block_insertion SS" $problems [format "latest flop %.1f ps at %s, limit %.1f ps" $value $name $block_limit]
}

# port registers
# found through the timing graph with the case analysis applied: the clk flip-flops that capture an issue, operand
# or write-back input, or launch one of those outputs
set check "port_registers $corner"
set inputs [get_ports -filter "direction == input" {issue_* opnd_* wb_*}]
set outputs [get_ports -filter "direction == output" {issue_* opnd_* wb_*}]
if {![llength $inputs] || ![llength $outputs]} {
  stop $check "no issue, operand or write-back ports"
}
set clocked [dict create]
foreach pin $registers {
  dict set clocked [get_full_name [get_cells -of_objects $pin]] $pin
}
set found [dict create]
set others {}
foreach pin [concat [get_fanout -from $inputs -flat -endpoints_only -trace_arcs enabled] \
  [get_fanin -to $outputs -flat -startpoints_only -trace_arcs enabled]] {
  if {[get_property $pin is_port]} continue
  set cell [get_full_name [get_cells -of_objects $pin]]
  if {[dict exists $clocked $cell]} {
    dict set found $cell [dict get $clocked $cell]
  } else {
    lappend others [get_full_name $pin]
  }
}
if {![dict size $found]} {
  stop $check "no register found on the port paths"
}
if {$corner eq "SS"} {
  set low [expr {565.0 + $margin}]
  set high [expr {595.0 - $margin}]
} else {
  set low [expr {$tile_mean - 30.0 + $margin}]
  set high [expr {$tile_mean - $margin}]
}
if {$low > $high} {
  stop $check "CHECK_MARGIN $margin ps leaves no window"
}
set handle [open $report a]
puts $handle "\n$check: window [format {%.1f to %.1f ps} $low $high]"
foreach name $others {
  puts $handle "  $name is on a port path but no clk register"
}
set values {}
set outside 0
foreach cell [lsort -dictionary [dict keys $found]] {
  set value [arrival [dict get $found $cell]]
  lappend values $value
  set mark [expr {$value < $low || $value > $high ? "outside" : ""}]
  if {$mark ne ""} {
    incr outside
  }
  puts $handle [format "  %-48s %8.1f %s" $cell $value $mark]
}
close $handle
lassign [spread $values] first last
set line [format "%d registers (and %d other endpoints), arrival %.1f to %.1f ps, window %.1f to %.1f ps" \
  [llength $values] [llength $others] $first $last $low $high]
set problems {}
if {$outside} {
  lappend problems "$outside outside the window"
}
verdict $check $problems $line
