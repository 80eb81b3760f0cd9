source flow/common/openroad.tcl
source flow/vmm/setup.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/place_timing.txt
file delete $report

read_db $out/floorplan.odb
suppress_message STA 1212
foreach lib [concat [liberty_files SS $vts] [macro_liberty $sram] $block_liberty] {
  read_liberty $lib
}
read_constraints $sdc_files
set_dont_use $dont_use
report_stage floorplan $report

# no logic beside the tiles: they leave no horizontal layer below M8, so logic there cannot reach across them
# the blockages are soft, since the taps stand in them
set block [ord::get_db_block]
set tiles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane} {
    lappend tiles [list [[$inst getBBox] xMin] [$inst getBBox]]
  }
}
set tiles [lmap entry [lsort -integer -index 0 $tiles] { lindex $entry 1 }]
set core [$block getCoreArea]
set west [$core xMin]
foreach box [concat $tiles [list ""]] {
  set east [expr {$box eq "" ? [$core xMax] : [$box xMin]}]
  set bottom [[lindex $tiles 0] yMin]
  set top [[lindex $tiles 0] yMax]
  [odb::dbBlockage_create $block $west $bottom $east $top] setSoft
  if {$box ne ""} {
    set west [$box xMax]
  }
}

# no cells along the srams' top edges and beside the top of their side edges, where the router left its last
# violations on three tops: the middle cluster's wires turn round the sram corners there and reach its pins
# soft, like the tiles' blockages, since the taps stand in them
set dbu [$block getDbUnitsPerMicron]
set margin [expr {int(4.32 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram} continue
  set box [$inst getBBox]
  set top [$box yMax]
  foreach {west bottom east north} [list [expr {[$box xMin] - $margin}] $top [expr {[$box xMax] + $margin}] \
    [expr {$top + $margin}] [expr {[$box xMin] - $margin}] [expr {$top - 2 * $margin}] [$box xMin] $top \
    [$box xMax] [expr {$top - 2 * $margin}] [expr {[$box xMax] + $margin}] $top] {
    [odb::dbBlockage_create $block $west $bottom $east $north] setSoft
  }
}

# a site of padding each side keeps room for the clock tree's and hold repair's buffers among the registers
set_placement_padding -global -left 1 -right 1
global_placement -density $place_density -timing_driven -routability_driven

# synthesis maps every constant to one tie cell of each kind, which then drove pins across the whole die (lanes 0
# to 6's bcast_fold at 1 ns of slew), so each load gets a tie beside it
foreach {cell port} {TIELOx1 L TIEHIx1 H} {
  set name [cell_name $cell [lindex $vts 0]]
  set library [get_name [get_property [lindex [get_lib_cells $name] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$name/$port
}
estimate_parasitics -placement
report_stage global_place $report

buffer_ports
repair_design
report_stage repair $report

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
estimate_parasitics -placement
report_stage detail_place $report

report_checks -path_delay max -group_path_count 5 > $out/place_paths.txt
report_design_area
write_db $out/place.odb
