set lane_period 10000
set lane_scan_en 1
source constraints/lane_common.sdc

# scan ports
set_input_delay {*}$outside -max 3000 [get_ports scan_in]
set_input_delay {*}$outside -min 0 [get_ports scan_in]
set_output_delay {*}$outside -max 3000 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
