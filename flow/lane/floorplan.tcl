source flow/common/openroad.tcl
source flow/lane/setup.tcl
set out $::env(OUT)
set_thread_count $threads
file delete $out/floorplan_timing.txt

read_views SS $vts {}
read_verilog $out/synth.v
link_design $design

# scan flops
swap_scan_flops scan_en

# size from the cell area, taps counted on a first pass
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.27
set cell_area [instance_area]
set tap_area 0.0
set tap_master [cell_name TAPCELL [lindex $vts 0]]

proc fit_core {area} {
  global utilization aspect core_margin site_width row_height
  set best {}
  set sites [expr {int(sqrt($area / $utilization / $aspect) / $site_width) - 40}]
  for {set n $sites} {$n < $sites + 80} {incr n} {
    set core_width [expr {$n * $site_width}]
    set die_width [expr {$core_width + 2 * $core_margin}]
    set die_height [expr {$aspect * $die_width}]
    set rows [expr {int(($die_height - 2 * $core_margin) / $row_height + 1e-6)}]
    set fill [expr {$area / ($core_width * $rows * $row_height)}]
    if {$best eq "" || abs($fill - $utilization) < abs([lindex $best 0] - $utilization)} {
      set best [list $fill $core_width $rows $die_width $die_height]
    }
  }
  return $best
}

foreach pass {1 2} {
  lassign [fit_core [expr {$cell_area + $tap_area}]] fill core_width rows die_width die_height
  set core_height [expr {$rows * $row_height}]
  initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
  tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master
  set tap_area [expr {[instance_area] - $cell_area}]
  if {$pass == 1} {
    tapcell_ripup
  }
}
source $platform_dir/openRoad/make_tracks.tcl
puts [format "tile: die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
  $die_width $die_height $core_width $core_height $rows]
puts [format "tile: cells %.1f um2, taps %.1f um2, utilization %.2f%%" \
  $cell_area $tap_area [expr {100.0 * ($cell_area + $tap_area) / ($core_width * $core_height)}]]

source flow/lane/pins.tcl
source flow/lane/pdn.tcl

read_constraints $sdc_files
report_stage floorplan $out/floorplan_timing.txt
write_db $out/floorplan.odb
