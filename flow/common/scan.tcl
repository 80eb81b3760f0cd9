proc inst_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# rows of a band in snake order, upward or downward
proc snake {flops upward} {
  set rows [dict create]
  foreach inst $flops {
    lassign [inst_centre $inst] x y
    dict lappend rows $y [list $x $inst]
  }
  set order {}
  set reverse 0
  foreach y [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [dict keys $rows]] {
    set row [lsort -integer -index 0 [dict get $rows $y]]
    if {$reverse} {
      set row [lreverse $row]
    }
    foreach entry $row {
      lappend order [lindex $entry 1]
    }
    set reverse [expr {!$reverse}]
  }
  return $order
}

proc output_net {inst term} {
  set iterm [$inst findITerm $term]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] [$inst getName]_$term]
    $iterm connect $net
  }
  return $net
}

# one chain through every SDFH flop: up the half of the die that holds the scan input, down the other half
proc stitch_scan_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set flops {}
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  if {![llength $flops]} {
    error "scan: no scan flops"
  }
  set middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
  set start [[[$block findBTerm $scan_in] getBBox] xMin]
  set near {}
  set far {}
  foreach inst $flops {
    if {([lindex [inst_centre $inst] 0] < $middle) == ($start < $middle)} {
      lappend near $inst
    } else {
      lappend far $inst
    }
  }
  set order [concat [snake $near 1] [snake $far 0]]

  set previous [$block findNet $scan_in]
  foreach inst $order {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [output_net $inst QN]
  }

  # the placeholder tie behind the scan output gives way to the last flop
  set out_net [$block findNet $scan_out]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: $scan_out has no driver"
  }
  set gate [$driver getInst]
  if {[string match TIE* [[$gate getMaster] getName]]} {
    [$block findBTerm $scan_out] disconnect
    [$block findBTerm $scan_out] connect $previous
  } else {
    foreach iterm [$gate getITerms] {
      if {[$iterm isInputSignal]} {
        set input $iterm
      }
    }
    set tie_net [$input getNet]
    $input disconnect
    $input connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
      set tie [[lindex [$tie_net getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $tie_net
      }
    }
  }
  return $order
}

# SDFH has QN only, so every flop inverts what it shifts: flop k (from 1) shows scan_in inverted k times at QN
proc write_scan_chain {order scan_in scan_out path} {
  set handle [open $path w]
  set length [llength $order]
  puts $handle "chain $scan_in $scan_out"
  puts $handle "length $length"
  puts $handle "inverted [expr {$length % 2}]"
  set index 0
  foreach inst $order {
    incr index
    puts $handle "$index [expr {$index % 2}] [plain_name [$inst getName]]"
  }
  close $handle
}

proc read_scan_chain {path} {
  set handle [open $path r]
  set chain {}
  while {[gets $handle line] >= 0} {
    if {[regexp {^(\d+) ([01]) (\S+)$} $line -> index parity name]} {
      lappend chain [list $name $parity]
    } elseif {[regexp {^(\w+) (.*)$} $line -> key value]} {
      dict set header $key $value
    }
  }
  close $handle
  return [list $header $chain]
}

# the chain as wired: from the scan input through buffers, inverters and flops to the scan output
proc next_in_chain {net scan_out} {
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
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list $inst [expr {!$parity}]]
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

proc trace_scan_chain {scan_in scan_out} {
  set block [ord::get_db_block]
  set net [$block findNet $scan_in]
  set parity 0
  set chain {}
  set seen [dict create]
  while {1} {
    lassign [next_in_chain $net $scan_out] inst step
    set parity [expr {$parity ^ $step}]
    if {$inst eq ""} {
      break
    }
    if {[dict exists $seen [$inst getName]]} {
      error "scan: chain loops at [plain_name [$inst getName]]"
    }
    dict set seen [$inst getName] 1
    lappend chain [list [plain_name [$inst getName]] $parity]
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      error "scan: chain ends at [plain_name [$inst getName]] after [llength $chain] flops"
    }
  }
  return [list $chain $parity]
}

# the traced chain must be the recorded one, flop by flop and with the same inversion
proc check_scan_chain {path} {
  lassign [read_scan_chain $path] header recorded
  lassign [dict get $header chain] scan_in scan_out
  lassign [trace_scan_chain $scan_in $scan_out] traced parity
  if {$traced ne $recorded} {
    set first 0
    while {[lindex $traced $first] eq [lindex $recorded $first]} {
      incr first
    }
    error "scan: chain differs from $path at flop [expr {$first + 1}]: [lindex $traced $first] against [lindex $recorded $first]"
  }
  if {$parity != [dict get $header inverted]} {
    error "scan: chain inverts $parity times mod 2, recorded [dict get $header inverted]"
  }
  puts "scan: $scan_in to $scan_out, [llength $traced] flops, inverted $parity, as recorded"
}
