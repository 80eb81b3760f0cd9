`verilator_config

lint_off -rule UNUSEDPARAM -file "*rtl/vmm_pkg.sv"
lint_off -rule DECLFILENAME -file "*tests/models/icg_model.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm_lane.sv" -match "*: 'scan_in'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm.sv" -match "*'scan_in'[8]"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm.sv" -match "*: 'lane_scan_out'"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm_sequencer.sv" -match "*function variable are not used: 'facts'*"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm_sequencer.sv" -match "*: 'current'[1]"
