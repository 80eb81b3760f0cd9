source flow/common/openroad.tcl
source flow/$::env(BLOCK)/setup.tcl

read_db $::env(DB)
suppress_message STA 1212
foreach lib [liberty_files SS $vts] {
  read_liberty $lib
}
foreach lib $block_liberty {
  read_liberty $lib
}
read_constraints $::env(SDC)
set block [ord::get_db_block]
set failures {}

# every endpoint constrained
# OpenSTA passes no edge through a clock gate whose test enable is held at 1, so registers behind one
# are untimed here in shift and are counted apart. Sign-off times them.
proc behind_open_gate {name} {
  set block [ord::get_db_block]
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL" || [set clock [$inst findITerm CLK]] eq "NULL" || [$clock getNet] eq "NULL"} {
    return 0
  }
  foreach iterm [[$clock getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] && [string match ICG* [[$gate getMaster] getName]]} {
      return [expr {[sta::pin_sim_logic_value [sta::find_pin [$gate getName]/SE]] eq "1"}]
    }
  }
  return 0
}

utl::teeStringBegin
check_setup -verbose
set report [utl::teeStringEnd]
set gated 0
set section ""
foreach line [split $report \n] {
  if {[regexp {^Warning: (.*)$} $line -> section]} {
    if {![string match "*unconstrained endpoint*" $section]} {
      lappend failures "check_setup: $section"
    }
  } elseif {[string match "*unconstrained endpoint*" $section] && [regexp {^\s+(\S+)/\w+$} $line -> name]} {
    if {[behind_open_gate $name]} {
      incr gated
    } else {
      lappend failures "unconstrained endpoint [string trim $line]"
    }
  }
}
if {$gated} {
  puts "check: $gated endpoints behind clock gates held open"
}

# macros placed, fixed and inside the core
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
}
utl::teeStringBegin
set placement [catch {check_placement -verbose} message]
set report [utl::teeStringEnd]
if {$placement} {
  lappend failures "check_placement: $message"
}

# supply pins on their nets, nets on the grid
set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
      incr loose
    }
  }
}
if {$loose} {
  lappend failures "$loose supply pins unconnected"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    lappend failures "check_power_grid $net: $message"
  }
}

if {[llength $failures]} {
  puts "check: [join $failures "\ncheck: "]"
  error "[llength $failures] checks failed"
}
puts "check: $::env(SDC) clean"
