source flow/common/pins.tcl
source flow/common/slice.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {[[$block getDieArea] xMax] / double($dbu)}]
set core_y [expr {[[$block getCoreArea] yMin] / double($dbu)}]

# south: sram data west of the clock, broadcast, reset and scan east of it
set memory {}
foreach read [port_bits mem_rdata*] write [port_bits mem_wdata*] {
  lappend memory $read $write
}
set control [concat [port_bits bcast_limb*] [port_bits bcast_mac] [port_bits bcast_last] \
  [port_bits bcast_fold] [port_bits bcast_op*] [port_bits bcast_word*] [port_bits rst] \
  [port_bits scan_*]]
set centre [on_track [expr {$die_width / 2}] 0.012 0.048]
place_pin -pin_name clk -layer M5 -location [list $centre 0] -pin_size {0.024 0.24} -force_to_die_boundary
spread_pins $memory south 1.0 [expr {$centre - 0.5}] M5 0.012 0.048
spread_pins $control south [expr {$centre + 0.5}] [expr {$die_width - 1.0}] M5 0.012 0.048

# north: read data to the write-back register
spread_pins [port_bits res_out*] north 1.0 [expr {$die_width - 1.0}] M5 0.012 0.048

# west and east: chain bits at the rows of their accumulator bits
set accumulator [slice_entry [read_slice_map flow/lane/slice_map.tsv] accumulator]
foreach {pattern edge} {chain_in* west chain_out* east} {
  foreach name [port_bits $pattern] {
    set y [expr {$core_y + ([slice_row $accumulator [bit_of $name]] + 0.5) * 0.27}]
    spread_pins [list $name] $edge [expr {$y - 0.024}] [expr {$y + 0.024}] M4 0.012 0.048
  }
}

if {![all_pins_placed]} {
  error "lane pins left unplaced"
}
