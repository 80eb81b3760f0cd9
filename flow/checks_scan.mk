.PHONY: vmm-scan-shift

# the shift runs on the routed top, or with VMM_SCAN_STAGE=cts on the top after its clock tree
VMM_SCAN_STAGE ?= route
VMM_SCAN_DB_route := build/vmm/trimmed.odb
VMM_SCAN_DB_cts := build/vmm/cts.odb

vmm-scan-shift: vmm-$(VMM_SCAN_STAGE)
	@$(if $(VMM_SCAN_DB_$(VMM_SCAN_STAGE)),,$(error VMM_SCAN_STAGE must be route or cts))
	@env SCAN_TOP_DB=$(VMM_SCAN_DB_$(VMM_SCAN_STAGE)) bash tests/scan_top/run.sh
