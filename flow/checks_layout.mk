CHECK_LAYOUT := timeout 900 openroad -no_init -exit scripts/check_layout

.PHONY: check-layout-lane check-layout-vmm

check-layout-lane: lane-route
	@mkdir -p build/layout_checks
	@env LEVEL=lane DB=build/lane/final.odb $(CHECK_LAYOUT) 2>&1 | tee build/layout_checks/lane.log \
	  | grep "^check_layout\|Error"

check-layout-vmm: vmm-route
	@mkdir -p build/layout_checks
	@env LEVEL=vmm DB=build/vmm/trimmed.odb $(CHECK_LAYOUT) 2>&1 | tee build/layout_checks/vmm.log \
	  | grep "^check_layout\|Error"
