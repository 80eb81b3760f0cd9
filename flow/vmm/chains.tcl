proc lane_tiles {} {
  global lane
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $lane} {
      dict set found [plain_name [$inst getName]] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc scan_flops_of {clock} {
  set flops {}
  foreach cell [all_registers -clock $clock -edge_triggered] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc first_stage {inst} {
  return [regexp {sync_stage\[0\]_reg$} [plain_name [$inst getName]]]
}

# the net behind a port's input buffers
proc buffered_net {net} {
  while 1 {
    set sinks [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $sinks] != 1} break
    set inst [[lindex $sinks 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
  }
  return $net
}

# the buffer in front of a scan output takes the chain in place of the placeholder tie
proc connect_scan_output {scan_out net} {
  set block [ord::get_db_block]
  set driver [[[$block findBTerm $scan_out] getNet] getFirstOutput]
  while {1} {
    if {$driver eq "NULL"} {
      error "scan: $scan_out has no tie behind it"
    }
    set input [[$driver getInst] findITerm A]
    set upstream [[$input getNet] getFirstOutput]
    if {$upstream ne "NULL" && [string match TIE* [[[$upstream getInst] getMaster] getName]]} break
    set driver $upstream
  }
  set tie_net [$input getNet]
  $input disconnect
  $input connect $net
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy [$upstream getInst]
    odb::dbNet_destroy $tie_net
  }
}

# the last flop that is no synchronizer's first stage moves to the end of the chain
proc end_off_first_stage {order} {
  for {set index [expr {[llength $order] - 1}]} {$index >= 0} {incr index -1} {
    if {![first_stage [lindex $order $index]]} {
      return [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    }
  }
  error "scan: a band of only first stages"
}

proc tile_chain {} {
  lassign [read_scan_chain build/lane/scan_chain.txt] header
  return [list [dict get $header length] [dict get $header inverted]]
}

# chains 0 to 7: the tile's own chain from its scan_in port, as the RTL connects it, then a band of the clk flops
# by x, snaked down from the tile to the scan_out port
# chain 8: the ring_clk flops, never ending on a synchronizer's first stage
proc stitch_top_chains {} {
  set block [ord::get_db_block]
  set core [scan_flops_of clk]
  set ring [scan_flops_of ring_clk]
  set count 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr count
    }
  }
  if {[llength $core] + [llength $ring] != $count || [llength [lsort -unique [concat $core $ring]]] != $count} {
    error "scan: [llength $core] clk and [llength $ring] ring_clk flops of $count, not one domain each"
  }

  set by_x [lsort -integer -index 0 [lmap inst $core { list [lindex [inst_centre $inst] 0] $inst }]]
  set chains {}
  set start 0
  foreach tile [lane_tiles] index {0 1 2 3 4 5 6 7} {
    set end [expr {($index + 1) * [llength $by_x] / 8}]
    set band [lmap entry [lrange $by_x $start [expr {$end - 1}]] { lindex $entry 1 }]
    set start $end
    set order [end_off_first_stage [snake $band 0]]
    set tile_in [[$tile findITerm scan_in] getNet]
    if {$tile_in eq "NULL" || [buffered_net [$block findNet "scan_in\[$index\]"]] ne $tile_in} {
      error "scan: tile [plain_name [$tile getName]] does not take scan_in\[$index\]"
    }
    set previous [output_net $tile scan_out]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
    connect_scan_output "scan_out\[$index\]" $previous
    lappend chains [list "scan_in\[$index\]" "scan_out\[$index\]" [concat [list $tile] $order]]
  }

  set order [snake $ring 1]
  set guard 0
  while {[first_stage [lindex $order end]]} {
    set order [linsert [lrange $order 0 end-1] 0 [lindex $order end]]
    if {[incr guard] > [llength $order]} {
      error "scan: ring chain has only first stages"
    }
  }
  set previous [buffered_net [$block findNet "scan_in\[8\]"]]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }
  connect_scan_output "scan_out\[8\]" $previous
  lappend chains [list "scan_in\[8\]" "scan_out\[8\]" $order]
  return $chains
}

# as the lane's record, one section a chain; a tile's line gives its last flop's index and the parity at its scan_out
proc write_top_chains {chains path} {
  global lane
  lassign [tile_chain] tile_length tile_inverted
  set handle [open $path w]
  foreach chain $chains {
    lassign $chain scan_in scan_out order
    set lines {}
    set index 0
    set parity 0
    foreach inst $order {
      if {[[$inst getMaster] getName] eq $lane} {
        incr index $tile_length
        set parity [expr {$parity ^ $tile_inverted}]
        lappend lines "$index $parity [plain_name [$inst getName]] tile $tile_length"
      } else {
        incr index
        set parity [expr {!$parity}]
        lappend lines "$index $parity [plain_name [$inst getName]]"
      }
    }
    puts $handle "chain $scan_in $scan_out"
    puts $handle "length $index"
    puts $handle "inverted $parity"
    puts $handle [join $lines \n]
  }
  close $handle
}

proc read_top_chains {path} {
  set handle [open $path r]
  set chains {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^chain (\S+) (\S+)$} $line -> scan_in scan_out]} {
      lappend chains [dict create scan_in $scan_in scan_out $scan_out entries {}]
    } elseif {[regexp {^(length|inverted) (\d+)$} $line -> key value]} {
      lset chains end [dict replace [lindex $chains end] $key $value]
    } elseif {[regexp {^(\d+) ([01]) (\S+)( tile \d+)?$} $line -> index parity name]} {
      set chain [lindex $chains end]
      dict lappend chain entries [list $index $parity $name]
      lset chains end $chain
    } else {
      error "scan: unreadable line in $path: $line"
    }
  }
  close $handle
  return $chains
}

proc next_in_top_chain {net scan_out tile_inverted} {
  global lane
  set found {}
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net parity
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $scan_out} {
        lappend found [list "" $parity]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $term eq "SI"} {
        lappend found [list $inst [expr {!$parity}]]
      } elseif {$master eq $lane && $term eq "scan_in"} {
        lappend found [list $inst [expr {$parity ^ $tile_inverted}]]
      } elseif {[regexp {^(BUF|HB)} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] $parity]
      } elseif {[regexp {^INV} $master] && [[$inst findITerm Y] getNet] ne "NULL"} {
        lappend queue [list [[$inst findITerm Y] getNet] [expr {!$parity}]]
      }
    }
  }
  if {[llength $found] != 1} {
    error "scan: net [$net getName] leads to [llength $found] scan inputs or outputs"
  }
  return [lindex $found 0]
}

# each traced chain must be the recorded one, flop by flop and tile by tile, with the same inversion
proc check_top_chains {path} {
  global lane
  lassign [tile_chain] tile_length tile_inverted
  set block [ord::get_db_block]
  set chains [read_top_chains $path]
  if {[llength $chains] != 9} {
    error "scan: $path holds [llength $chains] chains, not 9"
  }
  foreach chain $chains {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    set net [$block findNet $scan_in]
    set index 0
    set parity 0
    set traced {}
    set seen [dict create]
    while {1} {
      lassign [next_in_top_chain $net $scan_out $tile_inverted] inst step
      set parity [expr {$parity ^ $step}]
      if {$inst eq ""} break
      if {[dict exists $seen [$inst getName]]} {
        error "scan: chain $scan_in loops at [plain_name [$inst getName]]"
      }
      dict set seen [$inst getName] 1
      set last $inst
      if {[[$inst getMaster] getName] eq $lane} {
        incr index $tile_length
        set net [[$inst findITerm scan_out] getNet]
      } else {
        incr index
        set net [[$inst findITerm QN] getNet]
      }
      lappend traced [list $index $parity [plain_name [$inst getName]]]
      if {$net eq "NULL"} {
        error "scan: chain $scan_in ends at [plain_name [$inst getName]]"
      }
    }
    set recorded [dict get $chain entries]
    if {$traced ne $recorded} {
      set first 0
      while {[lindex $traced $first] eq [lindex $recorded $first]} {
        incr first
      }
      error "scan: chain $scan_in differs from $path at entry [expr {$first + 1}]: [lindex $traced $first] against [lindex $recorded $first]"
    }
    if {$index != [dict get $chain length] || $parity != [dict get $chain inverted]} {
      error "scan: chain $scan_in has $index flops inverting $parity times, recorded [dict get $chain length] and [dict get $chain inverted]"
    }
    if {[first_stage $last]} {
      error "scan: chain $scan_in ends on a synchronizer's first stage"
    }
    puts "scan: $scan_in to $scan_out, $index flops, inverted $parity, as recorded"
  }
}

# the clock tree's cells from the root down to a flop's leaf driver
proc clock_path {inst} {
  set path {}
  set iterm [$inst findITerm CLK]
  while {1} {
    set net [$iterm getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set cell [$driver getInst]
    set path [linsert $path 0 [$cell getName]]
    set iterm [$cell findITerm [clock_input $cell]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} break
  }
  return $path
}

# flops of a band in the clock tree's depth-first order, so that each shift mostly stays under one leaf driver and
# otherwise passes to a near branch, whose short unshared path leaves little derate to pad; siblings are taken
# latest first, and each leaf's flops are walked from the nearest one
proc tree_order {flops start_x start_y} {
  set paths [dict create]
  set arrivals [dict create]
  foreach inst $flops {
    set path [clock_path $inst]
    dict set paths $inst $path
    set arrival [get_property [sta::find_pin [$inst getName]/CLK] arrival_max_rise]
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      dict lappend arrivals [lrange $path 0 [expr {$depth - 1}]] $arrival
    }
  }
  set keys {}
  foreach inst $flops {
    set key {}
    set path [dict get $paths $inst]
    for {set depth 1} {$depth <= [llength $path]} {incr depth} {
      set values [dict get $arrivals [lrange $path 0 [expr {$depth - 1}]]]
      set latest [tcl::mathfunc::max {*}$values]
      lappend key [format "%09.3f:%s" [expr {100000.0 - $latest}] [lindex $path [expr {$depth - 1}]]]
    }
    lappend keys [list [join $key /] $inst]
  }
  set order {}
  set x $start_x
  set y $start_y
  set leaves [dict create]
  foreach entry [lsort -index 0 $keys] {
    dict lappend leaves [lindex $entry 0] [lindex $entry 1]
  }
  dict for {key left} $leaves {
    while {[llength $left]} {
      set best 0
      set best_distance Inf
      set index 0
      foreach inst $left {
        lassign [inst_centre $inst] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$distance < $best_distance} {
          set best $index
          set best_distance $distance
        }
        incr index
      }
      set inst [lindex $left $best]
      lappend order $inst
      lassign [inst_centre $inst] x y
      set left [lreplace $left $best $best]
    }
  }
  return $order
}

# buffers left driving nothing once their scan input moved
proc remove_unloaded_buffers {} {
  set removed 0
  set again 1
  while {$again} {
    set again 0
    foreach inst [[ord::get_db_block] getInsts] {
      if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} continue
      set net [[$inst findITerm Y] getNet]
      if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} continue
      odb::dbInst_destroy $inst
      if {$net ne "NULL"} {
        odb::dbNet_destroy $net
      }
      incr removed
      set again 1
    }
  }
  return $removed
}

# the pin that takes the chain's last flop towards its scan output: the input of the first buffer that drives only
# the way to the port, or the port itself; a buffer whose net has other loads also carries the last flop's
# functional fanout, so it stays on that flop
proc scan_output_sink {scan_out} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $scan_out]
  set net [$bterm getNet]
  set sink $bterm
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      error "scan: $scan_out has no driver"
    }
    set loads [expr {[llength [$net getBTerms]] + \
      [llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]]}]
    if {$loads != 1} {
      return $sink
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      return $sink
    }
    set sink [$inst findITerm A]
    set net [$sink getNet]
  }
}

# chains 0 to 7 reordered once the clock is set: the tile stays first, its band follows the clock tree
proc reorder_top_chains {path} {
  set block [ord::get_db_block]
  set by_name [dict create]
  foreach inst [$block getInsts] {
    dict set by_name [plain_name [$inst getName]] $inst
  }
  set chains {}
  foreach chain [read_top_chains $path] {
    set scan_in [dict get $chain scan_in]
    set scan_out [dict get $chain scan_out]
    set members {}
    foreach entry [dict get $chain entries] {
      set name [lindex $entry 2]
      if {![dict exists $by_name $name]} {
        error "scan: $name of chain $scan_in is not in the design"
      }
      lappend members [dict get $by_name $name]
    }
    if {$scan_in eq "scan_in\[8\]"} {
      lappend chains [list $scan_in $scan_out $members]
      continue
    }
    set tile [lindex $members 0]
    set band [lrange $members 1 end]
    lassign [inst_centre $tile] x y
    set order [end_off_first_stage [tree_order $band $x $y]]

    set final [scan_output_sink $scan_out]
    set previous [output_net $tile scan_out]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [output_net $inst QN]
    }
    $final disconnect
    $final connect $previous
    lappend chains [list $scan_in $scan_out [concat [list $tile] $order]]
  }
  puts "scan: chains reordered along the clock tree, [remove_unloaded_buffers] unloaded buffers removed"
  return $chains
}
