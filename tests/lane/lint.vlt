`verilator_config

lint_off -rule UNUSEDPARAM -file "*rtl/vmm_pkg.sv"
lint_off -rule UNUSEDSIGNAL -file "*rtl/vmm_lane.sv" -match "*: 'scan_in'"
lint_off -rule DECLFILENAME -file "*tests/models/icg_model.sv"
lint_off -file "*/asap7sc7p5t_SEQ_*.v"
lint_off -rule SPECIFYIGN -file "*/asap7sc7p5t_SEQ_*.v"
