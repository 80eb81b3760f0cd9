STA_CHECKS := scripts/sta_checks
STA_CHECKS_INPUTS := TOP_NETLIST=$(or $(TOP_NETLIST),build/vmm/final.v) TOP_SPEF=$(or $(TOP_SPEF),build/vmm/closed.spef) \
  LANE_NETLIST=$(or $(LANE_NETLIST),build/lane/final.v) LANE_SPEF=$(or $(LANE_SPEF),build/lane/final.spef) \
  OUT=$(or $(STA_CHECKS_OUT),build/sta_checks) JOBS=$(THREADS)

.PHONY: sta-checks sta-checks-flat sta-checks-lane sta-checks-estimate

sta-checks: tools
	@env $(STA_CHECKS_INPUTS) $(STA_CHECKS) all

sta-checks-flat: tools
	@env $(STA_CHECKS_INPUTS) $(STA_CHECKS) flat

sta-checks-lane: tools
	@env $(STA_CHECKS_INPUTS) $(STA_CHECKS) lane

# netlists from the routed lane and the top after its clock tree, with the top's wires estimated from placement
sta-checks-estimate: tools
	@env OUT=$(or $(STA_CHECKS_OUT),build/sta_checks) THREADS=$(THREADS) $(STA_CHECKS) estimate
