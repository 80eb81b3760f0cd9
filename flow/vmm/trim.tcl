# Clock trim on the routed top: the threshold voltage of clock buffers that serve only one gate's or one leaf's
# registers is changed, which moves those registers' clock by a few ps without moving a cell or a wire, since the
# three flavours of a cell share one layout. It runs on the extracted parasitics, where global routing's estimate
# put the write-back registers at the ends of the long collect branches 36 to 50 ps later than extraction does and
# the middle cluster's row-buffer registers 9 to 18 ps earlier.

# flavours from the slowest to the fastest
set trim_vts {R L SL}

proc trim_vt_of {inst} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> tag]} {
    return $tag
  }
  return ""
}

proc trim_swap {inst tag} {
  set name [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(SL|L|R)$} $name "_ASAP7_75t_$tag" other
  set master [[ord::get_db] findMaster $other]
  if {$master eq "NULL"} {
    error "trim: no master $other"
  }
  $inst swapMaster $master
}

# the clock tree below the clk port: each buffer's loads, and the sinks (flip-flop, SRAM and tile clock pins)
# under each buffer
proc trim_tree {} {
  global trim_children trim_sinks trim_parent
  array unset trim_children
  array unset trim_sinks
  array unset trim_parent
  set block [ord::get_db_block]
  set port [$block findBTerm clk]
  set front [list [$port getNet]]
  set order {}
  while {[llength $front]} {
    set next {}
    foreach net $front {
      set driver [$net getFirstOutput]
      set from [expr {$driver eq "NULL" ? "" : [[$driver getInst] getName]}]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB|ICG)} $master]} {
          set out [$inst findITerm [expr {[string match ICG* $master] ? "GCLK" : "Y"}]]
          if {[$out getNet] eq "NULL"} continue
          set trim_parent([$inst getName]) $from
          lappend trim_children($from) $inst
          lappend order $inst
          lappend next [$out getNet]
        } else {
          lappend trim_sinks($from) $iterm
        }
      }
    }
    set front $next
  }
  # sinks of each buffer, leaves first
  foreach inst [lreverse $order] {
    set name [$inst getName]
    set all [expr {[info exists trim_sinks($name)] ? $trim_sinks($name) : {}}]
    if {[info exists trim_children($name)]} {
      foreach child $trim_children($name) {
        lappend all {*}$trim_sinks([$child getName])
      }
    }
    set trim_sinks($name) $all
  }
  # every sink under the port
  set all [expr {[info exists trim_sinks()] ? $trim_sinks() : {}}]
  if {[info exists trim_children()]} {
    foreach child $trim_children() {
      lappend all {*}$trim_sinks([$child getName])
    }
  }
  set trim_sinks(*) $all
  return $order
}

proc trim_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

proc trim_is_flop {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match *DFF* $master] || [string match SDF* $master]}]
}

proc trim_pin {iterm} {
  return [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# how far a register lies outside its bounds: port registers against the windows at SS and FF, every other
# flip-flop against the latest arrival at SS; FF counts ff_weight times, since a step moves FF by about a third
# of SS
proc trim_violation {iterm} {
  global trim_bounds trim_ports
  lassign $trim_bounds lo hi flo fhi flop_hi ff_weight
  set pin [trim_pin $iterm]
  set ss [get_property $pin arrival_max_rise]
  if {![dict exists $trim_ports [trim_name [$iterm getInst]]]} {
    return [list [expr {max(0.0, $ss - $flop_hi)}] faster]
  }
  set ff [get_property $pin arrival_min_rise]
  set early [expr {max(0.0, $lo - $ss) + $ff_weight * max(0.0, $flo - $ff)}]
  set late [expr {max(0.0, $ss - $hi) + $ff_weight * max(0.0, $ff - $fhi)}]
  if {$early > 0 && $late > 0} {
    return [list [expr {$early + $late}] both]
  }
  return [list [expr {$early + $late}] [expr {$early > 0 ? "slower" : "faster"}]]
}

proc trim_cone_violation {sinks} {
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex [trim_violation $sink] 0]}]
  }
  return $total
}

# bounds: the port registers' window at SS (lo hi) and at FF (flo fhi), the latest arrival of any other
# flip-flop at SS, and the weight of FF; each step is kept only if it lowers the sum of the violations under the buffer
proc trim_clock {port_registers bounds report {rounds 600}} {
  global trim_sinks trim_parent trim_vts trim_bounds trim_ports
  set trim_bounds $bounds
  trim_tree
  set trim_ports [dict create]
  foreach name $port_registers {
    dict set trim_ports $name 1
  }
  # each flip-flop's violation, kept up to date under the parent of each changed buffer, whose net is the only
  # other one that a change of flavour touches
  set flops {}
  set state [dict create]
  foreach iterm $trim_sinks(*) {
    if {[trim_is_flop [$iterm getInst]]} {
      lappend flops $iterm
      dict set state $iterm [trim_violation $iterm]
    }
  }
  set swaps 0
  set stuck [dict create]
  set before [trim_cone_violation $flops]
  for {set round 0} {$round < $rounds} {incr round} {
    set worst ""
    set worst_by 0.0
    dict for {iterm entry} $state {
      lassign $entry by way
      if {$by > $worst_by && ![dict exists $stuck $iterm]} {
        set worst_by $by
        set worst [list $iterm $way]
      }
    }
    if {$worst eq ""} break
    lassign $worst iterm way
    if {$way eq "both"} {
      dict set stuck $iterm 1
      continue
    }
    # the path from the register's driver up to the port; the buffer nearest the port whose sinks are all
    # flip-flops is tried first, since a tile's or an SRAM's clock pin below a buffer keeps it fixed
    set path {}
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    while {$driver ne ""} {
      lappend path $driver
      set up $trim_parent([$driver getName])
      set driver [expr {$up eq "" ? "" : [[ord::get_db_block] findInst $up]}]
    }
    set chosen ""
    foreach inst [lreverse $path] {
      if {[string match ICG* [[$inst getMaster] getName]]} continue
      set tag [trim_vt_of $inst]
      set index [lsearch $trim_vts $tag]
      if {$index < 0 || ($way eq "slower" && $index == 0) || ($way eq "faster" && $index == [llength $trim_vts] - 1)} continue
      set sinks $trim_sinks([$inst getName])
      set all_flops 1
      foreach sink $sinks {
        if {![trim_is_flop [$sink getInst]]} {
          set all_flops 0
          break
        }
      }
      if {!$all_flops} continue
      set old [trim_cone_violation $sinks]
      trim_swap $inst [lindex $trim_vts [expr {$way eq "slower" ? $index - 1 : $index + 1}]]
      # setup is not looked at here, since slack needs a full update of required times at every step; the ECO's
      # setup repair follows
      if {[trim_cone_violation $sinks] < $old - 0.5} {
        set chosen $inst
        break
      }
      trim_swap $inst $tag
    }
    if {$chosen eq ""} {
      dict set stuck $iterm 1
      continue
    }
    incr swaps
    set parent $trim_parent([$chosen getName])
    set touched [expr {$parent eq "" ? $trim_sinks(*) : $trim_sinks($parent)}]
    foreach sink $touched {
      if {[dict exists $state $sink]} {
        dict set state $sink [trim_violation $sink]
      }
    }
  }
  sta::delays_invalid
  set after [trim_cone_violation $flops]
  set outside_ss 0
  set outside_ff 0
  set late 0
  lassign $bounds lo hi flo fhi flop_hi
  foreach iterm $flops {
    set pin [trim_pin $iterm]
    set ss [get_property $pin arrival_max_rise]
    if {[dict exists $trim_ports [trim_name [$iterm getInst]]]} {
      set ff [get_property $pin arrival_min_rise]
      if {$ss < $lo || $ss > $hi} {
        incr outside_ss
      }
      if {$ff < $flo || $ff > $fhi} {
        incr outside_ff
      }
    } elseif {$ss > $flop_hi} {
      incr late
    }
  }
  set handle [open $report a]
  set line [format "trim: %d clock buffers changed flavour in %d rounds; violation %.0f ps before, %.0f ps after; port registers outside %.1f to %.1f ps at SS %d, outside %.1f to %.1f ps at FF %d; other flip-flops over %.1f ps %d" \
    $swaps $round $before $after $lo $hi $outside_ss $flo $fhi $outside_ff $flop_hi $late]
  puts $line
  puts $handle $line
  close $handle
  return $swaps
}

# Hold repair by flavour: on each path that misses hold at FF by less than the margin, the cell with the most
# setup slack at SS takes the next slower flavour, so that short paths slow down without a new cell or wire.
# What it leaves is for hold buffers.
proc trim_hold {margin setup_margin report {rounds 30}} {
  global trim_vts
  set block [ord::get_db_block]
  # a path's pins run back through the clock tree to the port; the tree's cells keep their flavour here
  set tree [dict create]
  foreach inst [trim_tree] {
    dict set tree [trim_name $inst] 1
  }
  set swaps 0
  set start [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]]
  for {set round 0} {$round < $rounds} {incr round} {
    set ends [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
      -slack_max $margin]
    if {![llength $ends]} break
    # the paths' output pins by name, since a swap rebuilds the timing graph's edges under the path objects
    set paths {}
    foreach end $ends {
      set outputs {}
      foreach pin [[$end path] pins] {
        if {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
          lappend outputs [get_full_name $pin]
        }
      }
      lappend paths $outputs
    }
    # every choice of the round is made on the timing from before it, and the swaps follow together
    set chosen [dict create]
    foreach outputs $paths {
      set best ""
      set best_slack $setup_margin
      # a cell on several failing paths slows once a round
      foreach pin_name $outputs {
        set pin [get_pins $pin_name]
        set cell [get_cells -of_objects $pin]
        set name [get_full_name $cell]
        if {[dict exists $tree $name]} continue
        set inst [sta::sta_to_db_inst $cell]
        if {$inst eq "NULL" || $inst eq ""} continue
        set master [[$inst getMaster] getName]
        if {[regexp {^(DFF|SDF|ICG|TIE|DHL|DLL)} $master] || [trim_vt_of $inst] ni {L SL}} continue
        set slack [get_property $pin slack_max]
        if {$slack > $best_slack} {
          set best_slack $slack
          set best $inst
        }
      }
      if {$best ne ""} {
        dict set chosen [trim_name $best] $best
      }
    }
    dict for {name inst} $chosen {
      set tag [trim_vt_of $inst]
      trim_swap $inst [lindex $trim_vts [expr {[lsearch $trim_vts $tag] - 1}]]
    }
    # the next queries time the whole design again: after many swaps the incremental update kept a stale worst
    # slack and once crashed
    sta::delays_invalid
    incr swaps [dict size $chosen]
    if {![dict size $chosen]} break
  }
  set left [llength [find_timing_paths -path_delay min -group_path_count 5000 -endpoint_path_count 1 \
    -slack_max $margin]]
  set line [format "trim: hold by flavour, %d cells slower in %d rounds; hold at FF %.1f ps before, %.1f ps after; %d endpoints under %.1f ps" \
    $swaps $round $start [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene FF] min]] $left $margin]
  puts $line
  set handle [open $report a]
  puts $handle $line
  close $handle
  return $swaps
}
