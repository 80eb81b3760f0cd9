proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend names $name
    }
  }
  return [lsort -dictionary $names]
}

proc bit_of {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return 0
}

proc on_track {value offset pitch} {
  return [expr {$offset + round(($value - $offset) / $pitch) * $pitch}]
}

# names spread evenly from one position to another along an edge, on the layer's tracks
proc spread_pins {names edge from to layer offset pitch} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / double($count)}]
  set last -1.0
  set index 0
  foreach name $names {
    set along [on_track [expr {$from + ($index + 0.5) * $step}] $offset $pitch]
    if {$along <= $last} {
      set along [expr {$last + $pitch}]
    }
    switch $edge {
      south { set location [list $along 0]; set size {0.024 0.24} }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]]; set size {0.024 0.24} }
      west { set location [list 0 $along]; set size {0.24 0.024} }
      east { set location [list [expr {[$die xMax] / double($dbu)}] $along]; set size {0.24 0.024} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set last $along
    incr index
  }
}
