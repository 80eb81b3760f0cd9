set design vmm
set vts {LVT RVT SLVT}
set threads $::env(THREADS)

# synthesis
set clock_period 1111
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
# the issue decode sees issue_op 610 ps into the cycle, so it is mapped for
# the least delay that ABC reaches, well under the period
set delay_modules {vmm_issue_decode}
set delay_target 100

# floorplan
set utilization 0.52
set core_margin 2.16
set side_strip 10.8
set north_strip 10.8
set channel_limit 12.0
set macro_halo 1.08
set tap_distance 25
set sram fakeram_256x64
set lane vmm_lane
set block_liberty {build/lane/vmm_lane_slow.lib}
set block_lef {build/lane/vmm_lane.lef}

# placement
set place_density 0.40
set sdc_files {constraints/vmm_func.sdc}
