proc clock_tree_latency {lib type} {
  set handle [open $lib r]
  set text [read $handle]
  close $handle
  foreach {match kind value} [regexp -all -inline {timing_type : (\w+)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-\d.]+)"\)} $text] {
    if {$kind eq $type} {
      return $value
    }
  }
  error "no $type clock tree path in $lib"
}

# the net that a clock buffer's tree starts from
proc tree_root {inst} {
  while {1} {
    set net [[$inst findITerm A] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]]} {
      return [$net getName]
    }
    set inst [$driver getInst]
  }
}

proc instances_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      dict set found [plain_name [$inst getName]] $inst
    }
  }
  return [lmap name [lsort -dictionary [dict keys $found]] { dict get $found $name }]
}

proc clock_sink_groups {} {
  global sram lane
  return [list \
    flops [lmap inst [scan_flops_of clk] { sta::find_pin [$inst getName]/CLK }] \
    srams [lmap inst [instances_of $sram] { sta::find_pin [$inst getName]/clk }] \
    tiles [lmap inst [instances_of $lane] { sta::find_pin [$inst getName]/clk }]]
}

# late arrivals stand for SS and early ones for FF; a tile's pin takes its internal latency from its Liberty
proc report_sink_groups {groups internal report} {
  set handle [open $report a]
  set worst 0.0
  foreach corner {SS FF} property {arrival_max_rise arrival_min_rise} {
    foreach {name pins} $groups {
      set values {}
      foreach pin $pins {
        set value [get_property $pin $property]
        if {$name eq "tiles"} {
          set value [expr {$value + [dict get $internal $corner]}]
        }
        lappend values $value
      }
      set values [lsort -real $values]
      set line [format "  %s %-6s %4d sinks: insertion %6.1f to %6.1f ps, skew %5.1f ps" $corner $name [llength $values] \
        [lindex $values 0] [lindex $values end] [expr {[lindex $values end] - [lindex $values 0]}]]
      puts $line
      puts $handle $line
      if {$corner eq "SS" && [lindex $values end] > $worst} {
        set worst [lindex $values end]
      }
    }
  }
  set line [format "  latest flop at SS %.1f ps against the limit of 595 ps" $worst]
  puts $line
  puts $handle $line
  close $handle
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

# each pin goes on the buffer of its own net's tree whose arrival at SS, with the wire counted at 0.4 ps a micron,
# is nearest the target; arrivals are taken before any pin is hung
# a pin more than 30 um from that buffer gets a buffer of its own beside it, counted at 25 ps
proc hang_at_arrival {pins target} {
  global clock_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set roots [dict create]
  foreach {iterm root} $pins {
    dict set roots $root {}
  }
  set buffers {}
  foreach inst [$block getInsts] {
    if {![regexp {^BUF} [[$inst getMaster] getName]] || [[$inst findITerm Y] getNet] eq "NULL"} continue
    set root [tree_root $inst]
    if {[dict exists $roots $root]} {
      dict lappend buffers $root [list $inst [get_property [sta::find_pin [$inst getName]/Y] arrival_max_rise]]
    }
  }
  foreach {iterm root} $pins {
    lassign [$iterm getAvgXY] found x y
    set best ""
    foreach entry [dict get $buffers $root] {
      lassign $entry inst arrival
      lassign [inst_centre $inst] inst_x inst_y
      set distance [expr {(abs($inst_x - $x) + abs($inst_y - $y)) / double($dbu)}]
      set miss [expr {abs($arrival + 0.4 * $distance + ($distance > 30 ? 25 : 0) - $target)}]
      if {$best eq "" || $miss < $best_miss} {
        lassign [list $inst $miss $arrival $distance] best best_miss best_arrival best_distance
      }
    }
    set name [plain_name [[$iterm getInst] getName]]
    set net [[$best findITerm Y] getNet]
    if {$best_distance > 30} {
      set buffer [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clkbuf_hang_[regsub -all {\W} $name _]]
      $buffer setLocation [expr {int($x)}] [expr {int($y)}]
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clk_hang_[regsub -all {\W} $name _]]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "cts: %s on %s, arrival %.1f ps for %.1f ps, %.1f um away" $name \
      [plain_name [$best getName]] $best_arrival $target $best_distance]
  }
}

