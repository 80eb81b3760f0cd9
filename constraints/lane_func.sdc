set lane_period 1111
set lane_scan_en 0
source constraints/lane_common.sdc

# scan ports, from and to top registers like the broadcast and the read data
set_input_delay {*}$outside -max 400 [get_ports scan_in]
set_input_delay {*}$outside -min 60 [get_ports scan_in]
set_output_delay {*}$outside -max 600 [get_ports scan_out]
set_output_delay {*}$outside -min 0 [get_ports scan_out]
