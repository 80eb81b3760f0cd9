source flow/common/pins.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

proc span {inst} {
  set box [$inst getBBox]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
}

proc slot_bits {pattern slot} {
  set names {}
  for {set bit [expr {64 * $slot}]} {$bit < 64 * $slot + 64} {incr bit} {
    lappend names "$pattern\[$bit\]"
  }
  return $names
}

# south: operand slot s in the gap west of the sram of lane 7-s, the issue port and the clock in the centre gap,
# and the scan ports of chain k at the west end of the gap east of the sram of lane k, under its tile
set srams [instances_of $sram]
set centre [on_track [expr {$die_width / 2}] 0.012 0.048]
set handshake [concat [port_bits issue_valid] [port_bits issue_ready] [port_bits issue_op*] \
  [port_bits opnd_valid] [port_bits opnd_ready]]
set west_edge 1.0
set scan_room 3.0
foreach inst $srams index {0 1 2 3 4 5 6 7} {
  lassign [span $inst] sram_west sram_east
  set from [expr {$west_edge + 1.0}]
  if {$index > 0} {
    spread_pins [list "scan_in\[[expr {$index - 1}]\]" "scan_out\[[expr {$index - 1}]\]"] south $from \
      [expr {$from + $scan_room - 1.0}] M5 0.012 0.048
    set from [expr {$from + $scan_room}]
  }
  set to [expr {$sram_west - 1.0}]
  set data [slot_bits opnd_data [expr {7 - $index}]]
  if {$index == 4} {
    place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.24} -force_to_die_boundary
    place_pin -pin_name rst_n -layer M5 -location [list [expr {$centre + 0.48}] 0] -pin_size {0.024 0.24} -force_to_die_boundary
    spread_pins $data south $from [expr {$centre - 3.0}] M5 0.012 0.048
    spread_pins $handshake south [expr {$centre + 3.0}] $to M5 0.012 0.048
  } else {
    spread_pins $data south $from $to M5 0.012 0.048
  }
  set west_edge $sram_east
}
spread_pins {scan_in[7] scan_out[7]} south [expr {$west_edge + 1.0}] [expr {$west_edge + $scan_room}] M5 0.012 0.048

# north: write-back slot s above lane 7-s, valid and ready in the centre
foreach inst [instances_of $lane] index {0 1 2 3 4 5 6 7} {
  lassign [span $inst] tile_west tile_east
  spread_pins [slot_bits wb_data [expr {7 - $index}]] north [expr {$tile_west + 1.0}] [expr {$tile_east - 1.0}] M5 0.012 0.048
}
spread_pins {wb_valid wb_ready} north [expr {$centre - 2.0}] [expr {$centre + 2.0}] M5 0.012 0.048

# west: ring, the scan enable and the ring clock's chain, low enough that their nets stay in the south strip
# rather than cross the tile row, which has no horizontal layer free
set south_strip_top [expr {[[[lindex [instances_of $lane] 0] getBBox] yMin] / double($dbu)}]
set west [concat [port_bits ring_clk] [port_bits ring_rst_n] [port_bits ring_in*] [port_bits ring_out*] \
  [port_bits scan_en] {scan_in[8] scan_out[8]}]
spread_pins $west west 5.0 [expr {$south_strip_top - 5.0}] M4 0.012 0.048

if {![all_pins_placed]} {
  error "top pins left unplaced"
}
