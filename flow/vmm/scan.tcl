source flow/common/openroad.tcl
source flow/common/slice.tcl
source flow/common/scan.tcl
source flow/vmm/setup.tcl
source flow/vmm/chains.tcl
set out $::env(OUT)
set_thread_count $threads
set report $out/scan_timing.txt
file delete $report

read_db $out/place.odb
suppress_message STA 1212
foreach lib [concat [liberty_files SS $vts] [macro_liberty $sram] $block_liberty] {
  read_liberty $lib
}
read_constraints $sdc_files
set_dont_use $dont_use

# stitch by placement
set chains [stitch_top_chains]
write_top_chains $chains $out/scan_chains.txt
puts "scan: [llength $chains] chains stitched"

# scan enable tree
# buffer_ports skips inputs under case analysis, so the enable is freed while its tree is built
unset_case_analysis [get_ports scan_en]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_buffer -net_name scan_en_buffered
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]

detailed_placement
optimize_mirroring
global_connect
check_placement -verbose
check_top_chains $out/scan_chains.txt
estimate_parasitics -placement
report_stage scan $report
report_design_area
write_db $out/scan.odb
