set design vmm_lane
set vts {LVT RVT SLVT}
set threads $::env(THREADS)

# synthesis
set clock_period 1111
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}

# floorplan
set utilization 0.58
set aspect 2.0
set core_margin 1.08
set tap_distance 25
set block_liberty {}

# placement
set place_density 0.70
set sdc_files {constraints/lane_func.sdc}
