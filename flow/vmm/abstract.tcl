source flow/common/openroad.tcl
source flow/vmm/setup.tcl
set out $::env(OUT)
set corner $::env(CORNER)
set_thread_count $threads

read_db $out/trimmed.odb
suppress_message STA 1212
foreach lib [liberty_files [dict get {slow SS typical TT fast FF} $corner] $vts] {
  read_liberty $lib
}
read_liberty [macro_liberty $sram]
read_liberty build/lane/vmm_lane_$corner.lib
source $platform_dir/setRC.tcl

# bare clocks and func case, without drivers or derates, which the chip adds
create_clock -name clk -period $clock_period [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_case_analysis 0 [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $out/closed.spef

write_timing_model -library_name vmm_$corner -cell_name vmm $out/vmm_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/vmm.lef
}
