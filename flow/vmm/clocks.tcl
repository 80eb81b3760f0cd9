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
    if {$driver eq "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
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

# corners of a branch from the root to a pin: up from the root and along the south strip just above the srams,
# and for a pin above the tile row up the nearest channel, since no buffer can stand over a tile
# the branches ran along the core's bottom row once, where their buffers, clustered at like distances from the root
# and far from both rails' bumps, set the block's worst drop
proc branch_corners {root_x root_y x y} {
  global sram
  set tiles [lmap inst [lane_tiles] { $inst getBBox }]
  set row_top [tcl::mathfunc::max {*}[lmap box $tiles { $box yMax }]]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set spine [expr {[tcl::mathfunc::max {*}[lmap inst [instances_of $sram] { [$inst getBBox] yMax }]] + 6 * $dbu}]
  if {$y <= $row_top} {
    return [list [list $root_x $root_y] [list $root_x $spine] [list $x $spine] [list $x $y]]
  }
  set core [[ord::get_db_block] getCoreArea]
  set edges [list [$core xMin]]
  foreach box $tiles {
    lappend edges [$box xMin] [$box xMax]
  }
  lappend edges [$core xMax]
  set best ""
  foreach {west east} $edges {
    set middle [expr {($west + $east) / 2}]
    if {$best eq "" || abs($middle - $x) < abs($best - $x)} {
      set best $middle
    }
  }
  return [list [list $root_x $root_y] [list $root_x $spine] [list $best $spine] [list $best $y] [list $x $y]]
}

# a point at a given distance along a path of corners
proc along_path {corners distance} {
  foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
    lassign $from x0 y0
    lassign $to x1 y1
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $length || $to eq [lindex $corners end]} {
      set share [expr {$length > 0 ? min(1.0, $distance / double($length)) : 0.0}]
      return [list [expr {int($x0 + $share * ($x1 - $x0))}] [expr {int($y0 + $share * ($y1 - $y0))}]]
    }
    set distance [expr {$distance - $length}]
  }
}

# each pin gets its own branch from a buffer beside the clk port, with a repeater every 60 um or less,
# so that the branches load the root alike and the tree below it stays as built
proc branch_from_root {pins} {
  global clock_buffers
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set clock [$block findNet clk]
  set port [lindex [[$block findBTerm clk] getBPins] 0]
  set root_x [expr {([[$port getBBox] xMin] + [[$port getBBox] xMax]) / 2}]
  set root_y [expr {[[$port getBBox] yMax] + 2 * $dbu}]
  set root [odb::dbInst_create $block $master clkbuf_branch]
  $root setLocation $root_x $root_y
  $root setPlacementStatus PLACED
  [$root findITerm A] connect $clock
  set source [odb::dbNet_create $block clk_branch]
  $source setSigType CLOCK
  [$root findITerm Y] connect $source
  set step [expr {60 * $dbu}]
  foreach iterm $pins {
    lassign [$iterm getAvgXY] found x y
    set name [regsub -all {\W} [plain_name [[$iterm getInst] getName]] _]
    set corners [branch_corners $root_x $root_y $x $y]
    set length 0
    foreach from [lrange $corners 0 end-1] to [lrange $corners 1 end] {
      set length [expr {$length + abs([lindex $to 0] - [lindex $from 0]) + abs([lindex $to 1] - [lindex $from 1])}]
    }
    set count [expr {max(1, int(ceil($length / double($step))))}]
    set places {}
    for {set index 0} {$index < $count} {incr index} {
      lappend places [expr {$length * $index / double($count)}]
    }
    # and a last buffer just short of the pin, since from the last even step the sram pins saw a 100 ps edge
    lappend places [expr {max(0, $length - 8 * $dbu)}]
    incr count
    set net $source
    for {set index 0} {$index < $count} {incr index} {
      lassign [along_path $corners [lindex $places $index]] place_x place_y
      set buffer [odb::dbInst_create $block $master clkbuf_branch_${name}_$index]
      $buffer setLocation $place_x $place_y
      $buffer setPlacementStatus PLACED
      [$buffer findITerm A] connect $net
      set net [odb::dbNet_create $block clk_branch_${name}_$index]
      $net setSigType CLOCK
      [$buffer findITerm Y] connect $net
    }
    $iterm connect $net
    puts [format "cts: %s on a branch of %d buffers over %.1f um" [plain_name [[$iterm getInst] getName]] $count \
      [expr {$length / double($dbu)}]]
  }
}

# a gate that the tree builder does not see gets a buffer beside it and one leaf buffer for every 16 registers
proc fan_out_gate {inst} {
  global clock_buffers
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster [lindex $clock_buffers 0]]
  set gclk [[$inst findITerm GCLK] getNet]
  set sinks {}
  foreach iterm [$gclk getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    lappend sinks [list $iterm $x $y]
  }
  set sinks [lsort -integer -index 1 $sinks]
  set name [regsub -all {\W} [plain_name [$inst getName]] _]
  set trunk [odb::dbInst_create $block $master clkbuf_gate_$name]
  lassign [$inst getLocation] x y
  $trunk setLocation $x $y
  $trunk setPlacementStatus PLACED
  [$trunk findITerm A] connect $gclk
  set trunk_net [odb::dbNet_create $block clk_gate_$name]
  $trunk_net setSigType CLOCK
  [$trunk findITerm Y] connect $trunk_net
  set part 0
  for {set first 0} {$first < [llength $sinks]} {incr first 16} {
    set group [lrange $sinks $first [expr {$first + 15}]]
    set middle [lindex $group [expr {[llength $group] / 2}]]
    set leaf [odb::dbInst_create $block $master clkbuf_gate_${name}_leaf$part]
    $leaf setLocation [lindex $middle 1] [lindex $middle 2]
    $leaf setPlacementStatus PLACED
    [$leaf findITerm A] connect $trunk_net
    set net [odb::dbNet_create $block clk_gate_${name}_leaf$part]
    $net setSigType CLOCK
    [$leaf findITerm Y] connect $net
    foreach entry $group {
      set iterm [lindex $entry 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr part
  }
}

# gates whose registers all sit above the tile row, which would pull the tree's middle over the tiles
proc gates_above_tiles {} {
  set row_top [tcl::mathfunc::max {*}[lmap inst [lane_tiles] { [$inst getBBox] yMax }]]
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set above 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      if {$y <= $row_top} {
        set above 0
        break
      }
    }
    if {$above} {
      lappend gates $inst
    }
  }
  return $gates
}

# a gate whose registers spread along the block gets a copy for each stretch of them, placed amid its share
proc split_clock_gates {span_limit stretch} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gates {}
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      lappend gates $inst
    }
  }
  foreach inst $gates {
    set net [[$inst findITerm GCLK] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    set sinks [lsort -integer -index 1 $sinks]
    set span [expr {([lindex $sinks end 1] - [lindex $sinks 0 1]) / double($dbu)}]
    if {$span <= $span_limit} continue
    set count [expr {int(ceil($span / $stretch))}]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]
    for {set part 0} {$part < $count} {incr part} {
      set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {$group eq {}} break
      set middle [lindex $group [expr {[llength $group] / 2}]]
      if {$part == 0} {
        set gate $inst
        $gate setPlacementStatus PLACED
      } else {
        set gate [odb::dbInst_create $block [$inst getMaster] [$inst getName]_$part]
        foreach term {CLK ENA SE} {
          [$gate findITerm $term] connect [[$inst findITerm $term] getNet]
        }
        set gclk [odb::dbNet_create $block [$net getName]_$part]
        $gclk setSigType CLOCK
        [$gate findITerm GCLK] connect $gclk
        foreach entry $group {
          set iterm [lindex $entry 0]
          $iterm disconnect
          $iterm connect $gclk
        }
      }
      $gate setLocation [lindex $middle 1] [lindex $middle 2]
      $gate setPlacementStatus PLACED
    }
    puts [format "cts: %s split in %d for %d registers over %.1f um" [plain_name [$inst getName]] $count [llength $sinks] $span]
  }
}

# the next delay cell number whose names are free, since a later session starts counting again
proc next_delay_index {} {
  global clock_delay_count
  set block [ord::get_db_block]
  while {1} {
    incr clock_delay_count
    set index $clock_delay_count
    if {[$block findInst clkdelay_$index] eq "NULL" && [$block findNet clkdelay_net_$index] eq "NULL" &&
        [$block findNet clkdelay_split_$index] eq "NULL"} {
      return $index
    }
  }
}

# a chain of delay cells ahead of an instance's clock input, or ahead of every load of a net
proc delay_chain {net cells} {
  global clock_delay_count
  set block [ord::get_db_block]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [inst_centre [$driver getInst]] x y
  } else {
    lassign [[lindex $loads 0] getAvgXY] found x y
  }
  foreach master $cells {
    set index [next_delay_index]
    set cell [odb::dbInst_create $block [[ord::get_db] findMaster $master] clkdelay_$index]
    $cell setLocation [expr {int($x)}] [expr {int($y)}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $net
    set net [odb::dbNet_create $block clkdelay_net_$index]
    $net setSigType CLOCK
    [$cell findITerm Y] connect $net
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
}

proc delay_input {inst term cells} {
  global clock_delay_count
  set block [ord::get_db_block]
  set iterm [$inst findITerm $term]
  set index [next_delay_index]
  set net [odb::dbNet_create $block clkdelay_split_$index]
  $net setSigType CLOCK
  set source [$iterm getNet]
  $iterm disconnect
  $iterm connect $net
  # the split net takes the chain's place on the source
  set first [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $cells 0]] clkdelay_$index]
  lassign [inst_centre $inst] x y
  $first setLocation [expr {int($x)}] [expr {int($y)}]
  $first setPlacementStatus PLACED
  [$first findITerm A] connect $source
  [$first findITerm Y] connect $net
  if {[llength $cells] > 1} {
    delay_chain $net [lrange $cells 1 end]
  }
}

proc line_cells {delay} {
  return [lrepeat [expr {max(0, int(round($delay / 25.0)))}] BUFx12_ASAP7_75t_L]
}

# delay cells are small buffers, which keep their ratio to the tree's buffers between corners,
# where hold buffers were relatively slower at FF and spread the fast corner by 80 ps
proc delay_cells {delay} {
  return [lrepeat [expr {max(0, int(round($delay / 23.0)))}] BUFx2_ASAP7_75t_L]
}

# clock sinks by the buffer or gate that drives them, each pin's arrival at SS raised by its offset
proc leaf_groups {sinks} {
  set groups [dict create]
  foreach {iterm offset} $sinks {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set driver [$net getFirstOutput]
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    dict lappend groups [[$driver getInst] getName] [expr {[get_property $pin arrival_max_rise] + $offset}]
  }
  set means [dict create]
  dict for {name values} $groups {
    set total 0.0
    foreach value $values {
      set total [expr {$total + $value}]
    }
    dict set means $name [expr {$total / [llength $values]}]
  }
  return $means
}

proc clock_input {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
}

proc report_leaf_groups {sinks} {
  set histogram [dict create]
  dict for {name mean} [leaf_groups $sinks] {
    dict incr histogram [expr {int(floor($mean / 10)) * 10}]
  }
  foreach bin [lsort -integer [dict keys $histogram]] {
    puts [format "cts: leaf groups from %d ps: %d" $bin [dict get $histogram $bin]]
  }
}

# the gate or register-tree root above a sink's buffers, or a hung pin's own buffer
proc clock_domain {iterm} {
  set inst [[[$iterm getNet] getFirstOutput] getInst]
  if {[string match clkbuf_branch_* [$inst getName]]} {
    return $inst
  }
  while {![string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm A] getNet]
    if {[$net getName] eq "clk_regs"} {
      return $inst
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
  }
  return $inst
}

# whole domains padded first, one chain ahead of each gate, register-tree root or branch, by as much as their
# latest sink allows, so that the leaf groups below share it
proc pad_domains {sinks target tolerance} {
  set latest [dict create]
  foreach {iterm offset} $sinks {
    set domain [clock_domain $iterm]
    if {$domain eq ""} continue
    set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set value [expr {[get_property $pin arrival_max_rise] + $offset}]
    if {![dict exists $latest $domain] || $value > [dict get $latest $domain]} {
      dict set latest $domain $value
    }
  }
  set padded 0
  set cells 0
  dict for {domain value} $latest {
    set delay [expr {$target - $value}]
    if {$delay < $tolerance} continue
    set chain [delay_cells $delay]
    if {$chain eq {}} continue
    delay_input $domain [clock_input $domain] $chain
    incr padded
    incr cells [llength $chain]
  }
  puts "cts: $padded domains padded with $cells delay cells towards $target ps"
}

# leaf groups that arrive early get delay cells ahead of their driver, a share of the shortfall a round,
# since a delay cell ahead of a large buffer takes longer than its nominal delay
proc pad_leaf_groups {sinks target tolerance share} {
  set block [ord::get_db_block]
  set padded 0
  set cells 0
  dict for {name mean} [leaf_groups $sinks] {
    set delay [expr {$target - $mean}]
    if {$delay < $tolerance} continue
    set chain [delay_cells [expr {$share * $delay}]]
    if {$chain eq {}} continue
    set driver [$block findInst $name]
    delay_input $driver [clock_input $driver] $chain
    incr padded
    incr cells [llength $chain]
  }
  puts "cts: $padded leaf groups padded with $cells delay cells towards $target ps"
  return $padded
}

# the srams are aimed early by their lead, which their write pins' hold check takes instead of buffers
proc clock_sinks {internal {sram_lead 0.0}} {
  global sram
  set sinks {}
  foreach inst [scan_flops_of clk] {
    lappend sinks [$inst findITerm CLK] 0.0
  }
  foreach inst [instances_of $sram] {
    lappend sinks [$inst findITerm clk] $sram_lead
  }
  foreach inst [lane_tiles] {
    lappend sinks [$inst findITerm clk] $internal
  }
  return $sinks
}

# the delay cells directly ahead of an instance's clock input, nearest first; the nearest may also feed the
# driver copies of a split leaf net
proc delay_cells_ahead {inst} {
  set cells {}
  set term [clock_input $inst]
  while {1} {
    set net [[$inst findITerm $term] getNet]
    if {$net eq "NULL" || ([llength $cells] && [llength [$net getITerms]] != 2)} break
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match clkdelay_* [[$driver getInst] getName]]} break
    set inst [$driver getInst]
    lappend cells $inst
    set term A
  }
  return $cells
}

# a delay cell leaves its chain, its loads going to its input net
proc remove_delay_cell {inst} {
  global clock_rewired_nets
  set source [[$inst findITerm A] getNet]
  lappend clock_rewired_nets [$source getName]
  set net [[$inst findITerm Y] getNet]
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      lappend loads $iterm
    }
  }
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $source
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# the buffers of the delay line between the clk port and the tree, if any
proc root_line {} {
  set cells {}
  set net [[ord::get_db_block] findNet clk]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isOutputSignal] && [string match clkdelay_* [$inst getName]]} {
        set next $inst
      }
    }
    if {$next eq ""} break
    lappend cells $next
    set net [[$next findITerm Y] getNet]
  }
  return $cells
}

# a leaf net whose farthest sink sees a slow edge, or whose sinks spread too far, is split along its longer side,
# each part with a copy of its driver
proc split_slow_leaves {limit {span_limit 1e9}} {
  set block [ord::get_db_block]
  set split 0
  set added 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {![regexp {^(BUF|ICG)} [$master getName]]} continue
    set sinks {}
    set worst 0.0
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      if {[regexp {^(BUF|ICG|INV|HB)} [[[$iterm getInst] getMaster] getName]]} {
        set leaf 0
        break
      }
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $iterm $x $y]
    }
    if {!$leaf || [llength $sinks] < 2} continue
    set xs [lmap sink $sinks { lindex $sink 1 }]
    set ys [lmap sink $sinks { lindex $sink 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set span [expr {($width + $height) / double([$block getDbUnitsPerMicron])}]
    if {$worst <= $limit && $span <= $span_limit} continue
    set axis [expr {$width >= $height ? 1 : 2}]
    set sinks [lsort -integer -index $axis $sinks]
    set count [expr {min([llength $sinks], max(int(ceil($worst / $limit)), int(ceil($span / $span_limit))))}]
    set size [expr {int(ceil([llength $sinks] / double($count)))}]

    # a buffer far from its sinks is put among the ones that it keeps, since its long output wire was what made
    # them slow
    if {$worst > $limit && [string match BUF* [$master getName]]} {
      set group [lrange $sinks 0 [expr {$size - 1}]]
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      $inst setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    }
    for {set part 1} {$part < $count} {incr part} {
      set group [lrange $sinks [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
      if {$group eq {}} break
      set sum_x 0
      set sum_y 0
      foreach entry $group {
        incr sum_x [lindex $entry 1]
        incr sum_y [lindex $entry 2]
      }
      set suffix $part
      while {[$block findInst [$inst getName]_part$suffix] ne "NULL" || [$block findNet [$net getName]_part$suffix] ne "NULL"} {
        incr suffix 10
      }
      set copy [odb::dbInst_create $block $master [$inst getName]_part$suffix]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$copy findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set part_net [odb::dbNet_create $block [$net getName]_part$suffix]
      $part_net setSigType CLOCK
      [$copy findITerm [[$driver getMTerm] getName]] connect $part_net
      foreach entry $group {
        set iterm [lindex $entry 0]
        $iterm disconnect
        $iterm connect $part_net
      }
      $copy setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
      $copy setPlacementStatus PLACED
      incr added
    }
    incr split
  }
  puts "clock: $split leaf nets split by $added driver copies for a slew over $limit ps or a span over $span_limit um"
}

# a tree buffer whose loads see a slow edge takes the next larger buffer of its flavour, up to BUFx24; on the
# routed tops the heads of delay chains read up to 72 ps behind BUFx12 drivers whose own output was already
# at 56 ps, before the wire
proc upsize_slow_drivers {limit} {
  set block [ord::get_db_block]
  set sizes {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
  set resized 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![regexp {^(BUFx\d+f?)_ASAP7_75t_(SL|L|R)$} [[$inst getMaster] getName] -> size flavour]} continue
    set index [lsearch -exact $sizes $size]
    if {$index < 0 || $index == [llength $sizes] - 1} continue
    set worst 0.0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set pin [sta::find_pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
      set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
    if {$worst <= $limit} continue
    set master [[ord::get_db] findMaster [lindex $sizes [expr {$index + 1}]]_ASAP7_75t_$flavour]
    if {$master eq "NULL"} continue
    $inst swapMaster $master
    incr resized
  }
  puts "clock: $resized tree drivers made larger for a slew over $limit ps at their loads"
  return $resized
}

# a tree buffer whose loads lie far from it is moved towards them, to where its input wire and its longest output
# wire are about as long; the builder left the west end's last buffers 150 um from their loads, next to their
# driver, and their loads saw a 150 ps edge and came 50 ps late
# the branches to the srams, tiles and gates, and the delay cells, keep their places
# with crowds set (once, as the tree is built), a buffer in the core's bottom 10 um with three or more others
# within 3 um goes most of the way towards its own loads: that band lies 40 um from the nearest ground bumps, and
# on the fifth routed top eight level-5 buffers of the register tree stood there on the bottom rows between SRAMs
# 3 and 4, and their clock current gave the worst static drop, VSS 1.518% against about 1.0% around them; moved
# to the balance point instead, they stayed one stack, and moved again at global route, they left the tree
# unbalanced (latest flop 596.5 against 589.8 ps)
proc tree_buffers_driving {block} {
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} continue
    set inst [$driver getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    lassign [$driver getAvgXY] found_xy x y
    lappend found [list $x $y]
  }
  return $found
}

proc centre_long_drivers {limit {crowds 0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set moved 0
  set crowded 0
  set core_bottom [[$block getCoreArea] yMin]
  foreach pass {1 2 3} {
    set count 0
    set places [tree_buffers_driving $block]
    foreach net [$block getNets] {
      if {[$net getSigType] ne "CLOCK"} continue
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} continue
      set inst [$driver getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      if {[regexp {^(clkdelay_|delaybuf_|clkbuf_branch|clkbuf_gate_)} [$inst getName]]} continue
      set input [[$inst findITerm A] getNet]
      if {$input eq "NULL" || [$input getFirstOutput] eq "NULL"} continue
      lassign [$driver getAvgXY] found x y
      lassign [[$input getFirstOutput] getAvgXY] found source_x source_y
      set neighbours -1
      foreach place $places {
        lassign $place other_x other_y
        if {abs($other_x - $x) + abs($other_y - $y) <= 3 * $dbu} {
          incr neighbours
        }
      }
      set crowd [expr {$crowds && $neighbours >= 3 && $y < $core_bottom + 10 * $dbu}]
      set far 0
      set sum_x 0
      set sum_y 0
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [$iterm getAvgXY] found load_x load_y
        set far [expr {max($far, abs($load_x - $x) + abs($load_y - $y))}]
        incr sum_x $load_x
        incr sum_y $load_y
        incr loads
      }
      if {$loads == 0 || ($far <= $limit * $dbu && !$crowd)} continue
      set centre_x [expr {$sum_x / $loads}]
      set centre_y [expr {$sum_y / $loads}]
      if {$crowd && $far <= $limit * $dbu} {
        # out of a crowd: buffers of one source share their balance point, so each goes most of the way to its
        # own loads instead
        set new_x [expr {int($x + 0.6 * ($centre_x - $x))}]
        set new_y [expr {int($y + 0.6 * ($centre_y - $y))}]
        if {abs($new_x - $x) + abs($new_y - $y) < 2 * $dbu} continue
        lassign [$inst getLocation] left bottom
        $inst setLocation [expr {$left + $new_x - $x}] [expr {$bottom + $new_y - $y}]
        $inst setPlacementStatus PLACED
        incr count
        incr crowded
        continue
      }
      # the point between driver and loads' centre where the wire in and the farthest wire out are about equal
      set best ""
      for {set step 0} {$step <= 20} {incr step} {
        set share [expr {$step / 20.0}]
        set try_x [expr {$source_x + $share * ($centre_x - $source_x)}]
        set try_y [expr {$source_y + $share * ($centre_y - $source_y)}]
        set longest [expr {abs($try_x - $source_x) + abs($try_y - $source_y)}]
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal]} continue
          lassign [$iterm getAvgXY] found load_x load_y
          set longest [expr {max($longest, abs($load_x - $try_x) + abs($load_y - $try_y))}]
        }
        if {$best eq "" || $longest < [lindex $best 0]} {
          set best [list $longest $try_x $try_y]
        }
      }
      lassign $best longest new_x new_y
      set new_x [expr {int($new_x)}]
      set new_y [expr {int($new_y)}]
      if {abs($new_x - $x) + abs($new_y - $y) < 10 * $dbu} continue
      lassign [$inst getLocation] left bottom
      $inst setLocation [expr {$left + $new_x - $x}] [expr {$bottom + $new_y - $y}]
      $inst setPlacementStatus PLACED
      incr count
    }
    incr moved $count
    if {$count == 0} break
  }
  puts "clock: $moved moves of tree buffers towards loads over $limit um away or out of a crowd ($crowded of them)"
  return $moved
}

# groups balanced again on global-route parasitics: the root line first, by what delay cells can no longer take
# back, then each domain by its earliest leaf group, then each leaf group, a delay cell taken for 21 ps
proc rebalance_leaf_groups {sinks target tolerance} {
  set block [ord::get_db_block]
  set step 21.0
  set means [leaf_groups $sinks]
  set domain_of [dict create]
  foreach {iterm offset} $sinks {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} continue
    set name [[[$net getFirstOutput] getInst] getName]
    if {![dict exists $domain_of $name]} {
      set domain [clock_domain $iterm]
      dict set domain_of $name [expr {$domain eq "" ? "" : [$domain getName]}]
    }
  }

  # root line, shortened only when every group is late
  set shift [expr {[tcl::mathfunc::min {*}[dict values $means]] - $target}]
  set line [root_line]
  set removed 0
  if {$shift > $tolerance && [llength $line]} {
    set count [expr {min([llength $line], int(ceil($shift / 25.0)))}]
    foreach inst [lrange [lreverse $line] 0 [expr {$count - 1}]] {
      remove_delay_cell $inst
    }
    set removed [expr {$count * 25.0}]
  }

  # domains
  set earliest [dict create]
  set members [dict create]
  dict for {name mean} $means {
    set domain [dict get $domain_of $name]
    if {$domain eq ""} continue
    dict incr members $domain
    if {![dict exists $earliest $domain] || $mean < [dict get $earliest $domain]} {
      dict set earliest $domain $mean
    }
  }
  dict for {domain count} $members {
    if {$count == 1} {
      dict unset earliest $domain
    }
  }
  # a domain also sheds what its late groups cannot shed themselves
  set short [dict create]
  dict for {name mean} $means {
    set domain [dict get $domain_of $name]
    if {![dict exists $earliest $domain]} continue
    set own [expr {$name eq $domain ? 0 : [llength [delay_cells_ahead [$block findInst $name]]]}]
    set need [expr {$mean - $removed - $target - $own * $step}]
    if {![dict exists $short $domain] || $need > [dict get $short $domain]} {
      dict set short $domain $need
    }
  }
  set taken [dict create]
  set domain_cells 0
  dict for {domain mean} $earliest {
    set late [expr {$mean - $removed - $target}]
    set count [expr {int(round($late / $step))}]
    if {$late <= $tolerance} {
      set count 0
    }
    set need [dict get $short $domain]
    if {$need > $tolerance} {
      set count [expr {max($count, int(ceil($need / $step)))}]
    }
    if {$count < 1} continue
    set cells [lrange [delay_cells_ahead [$block findInst $domain]] 0 [expr {$count - 1}]]
    foreach inst $cells {
      remove_delay_cell $inst
    }
    dict set taken $domain [expr {[llength $cells] * $step}]
    incr domain_cells [llength $cells]
  }

  # leaf groups
  set leaf_removed 0
  set leaf_added 0
  dict for {name mean} $means {
    set domain [dict get $domain_of $name]
    set mean [expr {$mean - $removed - ([dict exists $taken $domain] ? [dict get $taken $domain] : 0.0)}]
    set inst [$block findInst $name]
    # a gate that clocks registers itself and heads other groups moves them all
    if {[dict exists $members $name] && [dict get $members $name] > 1} continue
    if {$mean - $target > $tolerance} {
      set count [expr {int(round(($mean - $target) / $step))}]
      set cells [delay_cells_ahead $inst]
      if {$domain ne "" && $domain ne $name && [dict get $members $domain] == 1} {
        lappend cells {*}[delay_cells_ahead [$block findInst $domain]]
      }
      foreach cell [lrange $cells 0 [expr {$count - 1}]] {
        remove_delay_cell $cell
        incr leaf_removed
      }
    } elseif {$target - $mean > $tolerance} {
      set chain [delay_cells [expr {$target - $mean}]]
      if {$chain ne {}} {
        delay_input $inst [clock_input $inst] $chain
        incr leaf_added [llength $chain]
      }
    }
  }
  puts [format "clock: root line less %.0f ps, %d cells off domains, %d off and %d onto leaf groups, towards %.0f ps" \
    $removed $domain_cells $leaf_removed $leaf_added $target]
  return [expr {$removed > 0 || $domain_cells + $leaf_removed + $leaf_added > 0}]
}
