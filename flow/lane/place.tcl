source flow/common/openroad.tcl
source flow/common/slice.tcl
source flow/lane/setup.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/place_timing.txt
file delete $report

read_db $out/slice.odb
suppress_message STA 1212
foreach lib [liberty_files SS $vts] {
  read_liberty $lib
}
read_constraints $sdc_files
set_dont_use $dont_use
report_stage slice $report

global_placement -density $place_density -timing_driven -routability_driven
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

report_register_slack [read_slice_map flow/lane/slice_map.tsv] $report
report_checks -path_delay max -group_path_count 5 > $out/place_paths.txt
report_design_area
write_db $out/place.odb
