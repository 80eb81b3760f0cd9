# Violations left by a detailed route of the top: the nets that the markers name lose their wires, and a marker
# between a net and a macro (an SRAM or a tile) also fences its spot on that layer for the next route.
# On the top with the issue decode, a scan net crossing SRAM 3 ended every route with the same M4 spacing
# violation against the SRAM's edge: the router put the net's via stack 0.13 um from the edge, and its M4
# minimum-area patch reached within 71 nm of the SRAM's obstruction. Laid again alone, the net took the same
# path, twice. The fence, a routing obstruction round the marker, makes the router place that via elsewhere;
# flow/vmm/eco_route.tcl adds the fences from build/vmm/eco_blockages.txt before the route and takes them out
# again before it writes the routed database, so no later stage, the GDS or the sign-off sees them.

# margin of a fence round its marker, in um
set violation_fence_margin 0.25

# clear_violation_nets BLOCK REPORT FENCES: returns the names of the nets whose wires it destroyed; writes the
# fences (layer and box in database units, one a line) to the file FENCES, or deletes it where there are none
proc clear_violation_nets {block report fences} {
  set handle [open $report]
  set text [read $handle]
  close $handle
  set cleared [dict create]
  set boxes {}
  set names {}
  set macro 0
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set margin [expr {round($::violation_fence_margin * $dbu)}]
  foreach line [split $text "\n"] {
    if {[string match "*violation type:*" $line]} {
      set names {}
      set macro 0
    } elseif {[string match "*srcs:*" $line]} {
      foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
          set net [$block findNet [string map {\\ {}} $name]]
        }
        if {$net eq "NULL"} {
          error "violations: a marker names net $name, which is not in the database"
        }
        lappend names [$net getName]
        if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        dict set cleared [$net getName] 1
      }
      foreach {match name} [regexp -all -inline {inst:(\S+)} $line] {
        set inst [$block findInst [string map {\\ {}} $name]]
        if {$inst eq "NULL"} {
          set inst [$block findInst $name]
        }
        if {$inst eq "NULL"} {
          error "violations: a marker names cell $name, which is not in the database"
        }
        if {[[$inst getMaster] isBlock]} {
          set macro 1
        }
      }
    } elseif {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                 -> x1 y1 x2 y2 layer]} {
      if {$macro && [llength $names]} {
        lappend boxes [list $layer [expr {round($x1 * $dbu) - $margin}] [expr {round($y1 * $dbu) - $margin}] \
          [expr {round($x2 * $dbu) + $margin}] [expr {round($y2 * $dbu) + $margin}]]
      }
    } elseif {[string match "*bbox*" $line]} {
      error "violations: unread marker line: $line"
    }
  }
  file delete $fences
  if {[llength $boxes]} {
    set handle [open $fences w]
    foreach box $boxes {
      puts $handle $box
    }
    close $handle
  }
  return [dict keys $cleared]
}

# add_fences BLOCK FENCES: the obstructions that the file lists, returned so that remove_fences can take them out
proc add_fences {block fences} {
  set made {}
  if {![file exists $fences]} {
    return $made
  }
  set tech [$block getTech]
  set handle [open $fences]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line name x1 y1 x2 y2
    set layer [$tech findLayer $name]
    if {$layer eq "NULL" || ![string is integer -strict $x2] || ![string is integer -strict $y2]} {
      error "violations: unread fence $line"
    }
    lappend made [odb::dbObstruction_create $block $layer $x1 $y1 $x2 $y2]
  }
  close $handle
  return $made
}

proc remove_fences {made} {
  foreach obstruction $made {
    odb::dbObstruction_destroy $obstruction
  }
}
