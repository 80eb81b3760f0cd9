VMM_LAYOUT := $(COMMON) flow/common/corners.tcl flow/common/scan.tcl flow/vmm/setup.tcl flow/vmm/chains.tcl $(VMM_SDC) \
  build/lane/vmm_lane_slow.lib build/lane/vmm_lane_fast.lib build/lane/scan_chain.txt

.PHONY: vmm-scan vmm-cts vmm-groute vmm-route

vmm-scan: vmm-place
	@$(STAGE) vmm scan "build/vmm/place.odb $(VMM_LAYOUT) flow/vmm/scan.tcl" \
	  "build/vmm/scan.odb build/vmm/scan_chains.txt build/vmm/scan_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/scan.tcl
	@grep -h "^chain\|^length\|^inverted" build/vmm/scan_chains.txt | paste - - -
	@cat build/vmm/scan_timing.txt

vmm-cts: vmm-scan
	@$(STAGE) vmm cts "build/vmm/scan.odb build/vmm/scan_chains.txt $(VMM_LAYOUT) flow/vmm/clocks.tcl flow/vmm/cts.tcl" \
	  "build/vmm/cts.odb build/vmm/cts_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/cts.tcl
	@cat build/vmm/cts_timing.txt

vmm-groute: vmm-cts
	@$(STAGE) vmm groute "build/vmm/cts.odb build/vmm/scan_chains.txt $(VMM_LAYOUT) flow/vmm/clocks.tcl flow/vmm/holds.tcl \
	  flow/vmm/groute.tcl" \
	  "build/vmm/groute.odb build/vmm/route.guide build/vmm/scan_order.txt build/vmm/groute_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/groute.tcl
	@grep -h -A12 "GRT-0096" build/vmm/groute.log | grep "^Total"
	@cat build/vmm/groute_timing.txt

vmm-route: vmm-groute
	@$(STAGE) vmm route "build/vmm/groute.odb build/vmm/route.guide build/vmm/scan_order.txt $(VMM_LAYOUT) flow/vmm/clocks.tcl \
	  flow/vmm/droute.tcl" \
	  "build/vmm/routed.odb build/vmm/routed.spef build/vmm/route_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/droute.tcl
	@cat build/vmm/route_timing.txt
	@$(STAGE) vmm eco "build/vmm/routed.odb build/vmm/routed.spef build/vmm/scan_order.txt $(VMM_LAYOUT) flow/vmm/clocks.tcl \
	  flow/vmm/holds.tcl flow/vmm/trim.tcl flow/vmm/extract.tcl flow/vmm/eco.tcl flow/vmm/eco_route.tcl flow/vmm/violations.tcl flow/vmm/eco.sh" \
	  "build/vmm/final.odb build/vmm/final.def build/vmm/final.spef build/vmm/eco_timing.txt" \
	  env OUT=build/vmm flow/vmm/eco.sh
	@cat build/vmm/eco_timing.txt
	@$(STAGE) vmm closure "build/vmm/final.odb build/vmm/final.spef build/vmm/scan_order.txt $(VMM_LAYOUT) \
	  build/lane/vmm_lane_typical.lib flow/vmm/clocks.tcl flow/vmm/trim.tcl flow/vmm/extract.tcl flow/vmm/closure.tcl flow/vmm/violations.tcl \
	  flow/vmm/eco_route.tcl flow/vmm/closure.sh" \
	  "build/vmm/closed.odb build/vmm/closed.def build/vmm/closed.spef build/vmm/closure_timing.txt" \
	  env OUT=build/vmm flow/vmm/closure.sh
	@cat build/vmm/closure_timing.txt
	@$(STAGE) vmm setup_trim "build/vmm/closed.odb build/vmm/closed.spef $(VMM_LAYOUT) build/lane/vmm_lane_typical.lib \
	  flow/vmm/trim.tcl flow/vmm/setup_trim.tcl" \
	  "build/vmm/trimmed.odb build/vmm/trimmed.def build/vmm/trim_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/setup_trim.tcl
	@$(STAGE) vmm gds "build/vmm/trimmed.def build/lane/final.gds build/lane/vmm_lane.lef flow/vmm/gds.sh" build/vmm/final.gds \
	  env DESIGN=vmm DEF=build/vmm/trimmed.def GDS=build/vmm/final.gds flow/vmm/gds.sh
	@cat build/vmm/trim_timing.txt
