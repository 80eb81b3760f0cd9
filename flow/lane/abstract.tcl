source flow/common/openroad.tcl
source flow/lane/setup.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count $threads

set views $::env(VIEWS)
read_db $out/[dict get {route final.odb place place.odb} $views]
suppress_message STA 1212
foreach lib [liberty_files [dict get {slow SS typical TT fast FF} $corner] $vts] {
  read_liberty $lib
}
source $platform_dir/setRC.tcl

# bare clock and func case: the top adds its own drivers and derates, so the view carries neither
create_clock -name clk -period $clock_period [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
if {$views eq "route"} {
  set_propagated_clock [all_clocks]
  read_spef $out/final.spef
} else {
  estimate_parasitics -placement
}

write_timing_model -library_name vmm_lane_$corner -cell_name vmm_lane $out/vmm_lane_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vmm_lane.lef
}
