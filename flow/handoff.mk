.PHONY: lane-netlist vmm-netlist vmm-abstract handoff signoff vmm-bumps

lane-netlist: lane-route
	@$(STAGE) lane netlist "build/lane/final.odb flow/common/netlist.tcl" build/lane/final.v \
	  env DB=build/lane/final.odb NETLIST=build/lane/final.v $(OPENROAD) flow/common/netlist.tcl

vmm-netlist: vmm-route
	@$(STAGE) vmm netlist "build/vmm/final.odb flow/common/netlist.tcl" build/vmm/final.v \
	  env DB=build/vmm/final.odb NETLIST=build/vmm/final.v $(OPENROAD) flow/common/netlist.tcl

# one corner a session, since with several corners loaded the fast view takes the slow clock to output
vmm-abstract: vmm-route lane-abstract
	@for corner in slow typical fast; do \
	  views=build/vmm/vmm_$$corner.lib; \
	  if [[ $$corner == slow ]]; then views+=" build/vmm/vmm.lef"; fi; \
	  $(STAGE) vmm abstract_$$corner "build/vmm/final.odb build/vmm/final.spef build/lane/vmm_lane_$$corner.lib \
	    $(COMMON) flow/vmm/setup.tcl flow/vmm/abstract.tcl" "$$views" \
	    env OUT=build/vmm CORNER=$$corner $(OPENROAD) flow/vmm/abstract.tcl; \
	done

# hand-off views of both levels
handoff: lane-abstract lane-netlist vmm-netlist vmm-abstract
	@rm -rf build/handoff
	@mkdir -p build/handoff/vmm_lane build/handoff/vmm
	@cp build/lane/final.gds build/handoff/vmm_lane/vmm_lane.gds
	@cp build/lane/vmm_lane.lef build/lane/vmm_lane_slow.lib build/lane/vmm_lane_typical.lib \
	  build/lane/vmm_lane_fast.lib build/handoff/vmm_lane/
	@cp build/lane/final.v build/handoff/vmm_lane/vmm_lane.v
	@cp build/lane/final.spef build/handoff/vmm_lane/vmm_lane.spef
	@cp $(LANE_SDC) build/handoff/vmm_lane/
	@cp build/vmm/final.gds build/handoff/vmm/vmm.gds
	@cp build/vmm/vmm.lef build/vmm/vmm_slow.lib build/vmm/vmm_typical.lib build/vmm/vmm_fast.lib build/handoff/vmm/
	@cp build/vmm/final.v build/handoff/vmm/vmm.v
	@cp build/vmm/final.spef build/handoff/vmm/vmm.spef
	@cp $(VMM_SDC) build/handoff/vmm/
	@cp flow/lane/slice.tcl flow/lane/slice_map.tsv flow/common/slice.tcl build/handoff/vmm_lane/
	@ls build/handoff/*

# every level from a clean checkout, the sign-off command on each and the project's own checks
# every step runs, and the target fails at the end if any of them failed; only SIGNOFF PASS passes a level
signoff: handoff
	@failed=""; \
	step() { local start=$$SECONDS; echo "== $$*"; "$$@" || failed+=" [$$*]"; echo "== $$((SECONDS - start)) s: $$*"; }; \
	verdict() { signoff run signoff/$$1.toml -j $(THREADS) --out build/signoff/$$1 | tee build/signoff/$$1.log; \
	  grep -q "^SIGNOFF PASS" build/signoff/$$1.log; }; \
	mkdir -p build/signoff; \
	step verdict lane; \
	step verdict vmm; \
	step $(MAKE) --no-print-directory check-layout-lane; \
	step $(MAKE) --no-print-directory check-layout-vmm; \
	step $(MAKE) --no-print-directory sta-checks; \
	step $(MAKE) --no-print-directory lane-flush; \
	step $(MAKE) --no-print-directory vmm-scan-shift; \
	step sh tests/xcheck/run.sh; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: every step passed"

# the bumps' feed points on the top's M9 straps, for the sign-off's drop analysis
vmm-bumps: vmm-floorplan
	@env DB=build/vmm/floorplan.odb OUT=signoff/vmm_power.toml $(OPENROAD) scripts/bump_sources.tcl > build/vmm/bumps.log 2>&1
	@git diff --quiet -- signoff/vmm_power.toml || echo "signoff/vmm_power.toml changed: commit it"
