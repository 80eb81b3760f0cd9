create_clock -name clk -period $lane_period [get_ports clk]
set_clock_uncertainty -setup 35 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# scan_en is 0 in func, which holds the scan muxes and the clock gates' test enables off, and 1 in shift
set_case_analysis $lane_scan_en [get_ports scan_en]

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_inputs]
set_load 4 [all_outputs]

set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# broadcast and reset from the top
set_input_delay {*}$outside -max 400 [get_ports {rst bcast_*}]
set_input_delay {*}$outside -min 60 [get_ports {rst bcast_*}]

# sram read data
set_input_delay {*}$outside -max 290 [get_ports mem_rdata*]
set_input_delay {*}$outside -min 190 [get_ports mem_rdata*]

# chain from the west lane
set_input_delay {*}$outside -max 180 [get_ports chain_in*]
set_input_delay {*}$outside -min 20 [get_ports chain_in*]

# chain to the east lane
set_output_delay {*}$outside -max 906 [get_ports chain_out*]
set_output_delay {*}$outside -min 0 [get_ports chain_out*]

# save data to the sram
set_output_delay {*}$outside -max 400 [get_ports mem_wdata*]
set_output_delay {*}$outside -min 0 [get_ports mem_wdata*]

# read data to the write-back register
set_output_delay {*}$outside -max 600 [get_ports res_out*]
set_output_delay {*}$outside -min 0 [get_ports res_out*]

