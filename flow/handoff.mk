.PHONY: lane-netlist vmm-netlist vmm-abstract handoff signoff vmm-bumps

lane-netlist: lane-route
	@$(STAGE) lane netlist "build/lane/final.odb flow/common/netlist.tcl" build/lane/final.v \
	  env DB=build/lane/final.odb NETLIST=build/lane/final.v $(OPENROAD) flow/common/netlist.tcl

vmm-netlist: vmm-route
	@$(STAGE) vmm netlist "build/vmm/trimmed.odb flow/common/netlist.tcl" build/vmm/final.v \
	  env DB=build/vmm/trimmed.odb NETLIST=build/vmm/final.v $(OPENROAD) flow/common/netlist.tcl

# one corner a session, since with several corners loaded the fast view takes the slow clock to output
vmm-abstract: vmm-route lane-abstract
	@for corner in slow typical fast; do \
	  views=build/vmm/vmm_$$corner.lib; \
	  if [[ $$corner == slow ]]; then views+=" build/vmm/vmm.lef"; fi; \
	  $(STAGE) vmm abstract_$$corner "build/vmm/trimmed.odb build/vmm/closed.spef build/lane/vmm_lane_$$corner.lib \
	    $(COMMON) flow/vmm/setup.tcl flow/vmm/abstract.tcl" "$$views" \
	    env OUT=build/vmm CORNER=$$corner $(OPENROAD) flow/vmm/abstract.tcl; \
	done

# hand-off views of both levels
# handoff-views collects them from the builds as they stand; LANE_BUILD, VMM_BUILD, HANDOFF and HANDOFF_WORK
# point it elsewhere, HANDOFF_WORK being a folder under build/ for the stages' stamps, logs and reports
LANE_BUILD ?= build/lane
VMM_BUILD ?= build/vmm
HANDOFF ?= build/handoff
HANDOFF_WORK ?= handoff_work
WORK := build/$(HANDOFF_WORK)
CORNERS := SS TT FF

.PHONY: handoff-views handoff-selftest

handoff: lane-abstract lane-netlist vmm-netlist vmm-abstract
	@$(MAKE) --no-print-directory handoff-views

# the top's setup trim changes flavours only, after the closure's extraction, so its views read the trimmed
# database, which the netlist and GDS come from, with the closure's parasitics
handoff-views: tools
	@$(STAGE) $(HANDOFF_WORK) workload "$(LANE_BUILD)/final.v $(VMM_BUILD)/final.v design.json tb/vmm_tb.sv \
	  tests/models/icg_model.sv tests/models/fakeram_256x64.sv flow/handoff/workload.sh flow/handoff/toggles.py" \
	  "$(WORK)/workload/vmm.toggles $(WORK)/workload/vmm_lane.toggles" \
	  env OUT=$(WORK)/workload LANE_NETLIST=$(LANE_BUILD)/final.v TOP_NETLIST=$(VMM_BUILD)/final.v flow/handoff/workload.sh
	@for level in lane vmm; do \
	  if [[ $$level == lane ]]; then build=$(LANE_BUILD) design=vmm_lane db=final spef=final; \
	  else build=$(VMM_BUILD) design=vmm db=trimmed spef=closed; fi; \
	  for corner in $(CORNERS); do \
	    view=$$(sed 's/SS/slow/; s/TT/typical/; s/FF/fast/' <<< $$corner); \
	    tile=""; [[ $$level == vmm ]] && tile=$(LANE_BUILD)/vmm_lane_$$view.lib; \
	    for mode in func shift; do \
	      name=$${design}_$${mode}_$$corner; \
	      inputs="$$build/$$db.odb $$build/$$spef.spef $$tile $(COMMON) flow/$$level/setup.tcl constraints/$${level}_*.sdc \
	        flow/handoff/read_final.tcl"; \
	      $(STAGE) $(HANDOFF_WORK) sdc_$$name "$$inputs flow/handoff/sdc.tcl" "$(WORK)/sdc/$$name.sdc $(WORK)/sdc/$$name.slacks" \
	        env LEVEL=$$level MODE=$$mode CORNER=$$corner DB=$$build/$$db.odb SPEF=$$build/$$spef.spef TILE_LIB=$$tile \
	        SDC_OUT=$(WORK)/sdc/$$name.sdc SLACKS=$(WORK)/sdc/$$name.slacks $(OPENROAD) flow/handoff/sdc.tcl; \
	      $(STAGE) $(HANDOFF_WORK) sdc_check_$$name "$(WORK)/sdc/$$name.sdc $(WORK)/sdc/$$name.slacks $$build/final.v \
	        $$build/$$spef.spef $$tile flow/common/platform.tcl flow/$$level/setup.tcl flow/handoff/sdc_check.tcl" "" \
	        env LEVEL=$$level CORNER=$$corner NETLIST=$$build/final.v SPEF=$$build/$$spef.spef TILE_LIB=$$tile \
	        SDC=$(WORK)/sdc/$$name.sdc SLACKS=$(WORK)/sdc/$$name.slacks sta -no_init -exit flow/handoff/sdc_check.tcl; \
	      grep -h "^sdc check:" $(WORK)/sdc_check_$$name.log; \
	      [[ $$corner == TT ]] && continue; \
	      $(STAGE) $(HANDOFF_WORK) timing_$$name "$$inputs flow/handoff/timing.tcl" $(WORK)/timing/$$name.rpt \
	        env LEVEL=$$level MODE=$$mode CORNER=$$corner DB=$$build/$$db.odb SPEF=$$build/$$spef.spef TILE_LIB=$$tile \
	        REPORT=$(WORK)/timing/$$name.rpt $(OPENROAD) flow/handoff/timing.tcl; \
	    done; \
	    [[ $$corner == TT ]] && continue; \
	    sources=""; tile_power=""; \
	    if [[ $$level == vmm ]]; then sources=signoff/vmm_power.toml; tile_power=$(WORK)/ir/vmm_lane_$$corner.power; fi; \
	    $(STAGE) $(HANDOFF_WORK) ir_$${design}_$$corner "$$build/$$db.odb $$build/$$spef.spef $$tile $$sources $$tile_power \
	      $(WORK)/workload/$$design.toggles $(COMMON) flow/$$level/setup.tcl constraints/$${level}_*.sdc flow/handoff/read_final.tcl \
	      signoff/$$level.limits.toml flow/handoff/ir.tcl" "$(WORK)/ir/$${design}_$$corner.rpt $(WORK)/ir/$${design}_$$corner.power" \
	      env LEVEL=$$level CORNER=$$corner DB=$$build/$$db.odb SPEF=$$build/$$spef.spef TILE_LIB=$$tile SOURCES=$$sources \
	      TILE_POWER=$$( [[ -n $$tile_power ]] && cat $$tile_power || true ) ACTIVITY=$(WORK)/workload/$$design.toggles \
	      WORK=$(WORK)/ir/$${design}_$$corner REPORT=$(WORK)/ir/$${design}_$$corner.rpt \
	      POWER=$(WORK)/ir/$${design}_$$corner.power $(OPENROAD) flow/handoff/ir.tcl; \
	    grep -h "drop .* limit" $(WORK)/ir/$${design}_$$corner.rpt; \
	  done; \
	done
	@$(STAGE) $(HANDOFF_WORK) slices "$(LANE_BUILD)/floorplan.odb $(LANE_BUILD)/slice.odb flow/lane/slice_map.tsv \
	  flow/common/slice.tcl flow/common/place_slices.tcl flow/handoff/slices_check.tcl" $(WORK)/slices.odb \
	  bash -c "env DB=$(LANE_BUILD)/floorplan.odb MAP=flow/lane/slice_map.tsv OUT=$(WORK)/slices.odb \
	    $(OPENROAD) flow/common/place_slices.tcl && env OUT=$(WORK)/slices.odb REFERENCE=$(LANE_BUILD)/slice.odb \
	    MAP=flow/lane/slice_map.tsv $(OPENROAD) flow/handoff/slices_check.tcl"
	@grep -h "^slices check:" $(WORK)/slices.log
	@env LANE_BUILD=$(LANE_BUILD) VMM_BUILD=$(VMM_BUILD) WORK=$(WORK) OUT=$(HANDOFF) flow/handoff/collect.sh

# the hand-off's own checks, each on a bad input that it must refuse
handoff-selftest:
	@mkdir -p $(WORK)/selftest
	@if env DB=$(LANE_BUILD)/floorplan.odb MAP=tests/cases/slice_map_bad.tsv OUT=$(WORK)/selftest/slices.odb \
	  $(OPENROAD) flow/common/place_slices.tcl > $(WORK)/selftest/slices.log 2>&1; then \
	  echo "handoff-selftest: place_slices.tcl took tests/cases/slice_map_bad.tsv" >&2; exit 1; fi
	@grep -h "the netlist has no register for" $(WORK)/selftest/slices.log
	@awk '!done && /^set_output_delay/ { $$2 = $$2 + 10; done = 1 } { print }' $(WORK)/sdc/vmm_lane_func_SS.sdc \
	  > $(WORK)/selftest/vmm_lane_func_SS.sdc
	@if env LEVEL=lane CORNER=SS NETLIST=$(LANE_BUILD)/final.v SPEF=$(LANE_BUILD)/final.spef \
	  SDC=$(WORK)/selftest/vmm_lane_func_SS.sdc SLACKS=$(WORK)/sdc/vmm_lane_func_SS.slacks \
	  sta -no_init -exit flow/handoff/sdc_check.tcl > $(WORK)/selftest/sdc.log 2>&1; then \
	  echo "handoff-selftest: sdc_check.tcl took an SDC with one output delay 10 ps longer" >&2; exit 1; fi
	@grep -h "gives other slacks" $(WORK)/selftest/sdc.log
	@if env LEVEL=lane CORNER=SS NETLIST=$(LANE_BUILD)/final.v SPEF=$(LANE_BUILD)/final.spef \
	  SDC=constraints/lane_func.sdc SLACKS=$(WORK)/sdc/vmm_lane_func_SS.slacks \
	  sta -no_init -exit flow/handoff/sdc_check.tcl > $(WORK)/selftest/project_sdc.log 2>&1; then \
	  echo "handoff-selftest: sdc_check.tcl took the project's own constraints" >&2; exit 1; fi
	@grep -h "sdc check:" $(WORK)/selftest/project_sdc.log
	@echo "handoff-selftest: every check refused its bad input"

# every level from a clean checkout, the sign-off command on each and the project's own checks
# every step runs, each as soon as its inputs are built, and the target fails at the end if any of them failed;
# only SIGNOFF PASS passes a level
SIGNOFF_JOBS ?= 3
STA_JOBS ?= 3
SIGNOFF_STEPS := verdict-vmm handoff-step sta-step scan-step verdict-lane layout-lane layout-vmm flush-step xcheck-step
STEPS := build/signoff/steps

.PHONY: signoff signoff-steps $(addprefix signoff-,$(SIGNOFF_STEPS))

signoff:
	@rm -rf $(STEPS)
	@mkdir -p $(STEPS)
	@$(MAKE) --no-print-directory -k -j $(SIGNOFF_JOBS) signoff-steps || true
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
	  result=$$(cat $(STEPS)/$$step 2>/dev/null || echo "not run"); \
	  echo "signoff: $$step $$result"; \
	  [[ $$result == pass ]] || failed+=" $$step"; \
	done; \
	if [[ -n $$failed ]]; then echo "signoff: failed:$$failed" >&2; exit 1; fi; \
	echo "signoff: every step passed"

signoff-steps: $(addprefix signoff-,$(SIGNOFF_STEPS))

# a step records pass or fail and lets the others go on
step = start=$$SECONDS; echo "== $(1) started"; \
  if $(2); then echo pass > $(STEPS)/$(1); else echo fail > $(STEPS)/$(1); fi; \
  echo "== $(1) $$(cat $(STEPS)/$(1)) after $$((SECONDS - start)) s"

verdict = signoff run signoff/$(1).toml -j $(THREADS) --out build/signoff/$(1) > build/signoff/$(1).log 2>&1; \
  grep "^SIGNOFF" build/signoff/$(1).log; grep -q "^SIGNOFF PASS" build/signoff/$(1).log

signoff-verdict-lane: lane-route
	@$(call step,verdict-lane,{ $(call verdict,lane); })

# the top's levels check and its power read the lane's own run, so that run ends first
signoff-verdict-vmm: vmm-route lane-abstract signoff-verdict-lane
	@$(call step,verdict-vmm,{ $(call verdict,vmm); })

signoff-handoff-step: handoff
	@echo pass > $(STEPS)/handoff-step

signoff-layout-lane: lane-route
	@$(call step,layout-lane,$(MAKE) --no-print-directory check-layout-lane)

signoff-layout-vmm: vmm-route
	@$(call step,layout-vmm,$(MAKE) --no-print-directory check-layout-vmm)

signoff-sta-step: lane-abstract lane-netlist vmm-netlist
	@$(call step,sta-step,$(MAKE) --no-print-directory sta-checks THREADS=$(STA_JOBS))

signoff-flush-step: lane-route
	@$(call step,flush-step,$(MAKE) --no-print-directory lane-flush)

signoff-scan-step: vmm-route
	@$(call step,scan-step,$(MAKE) --no-print-directory vmm-scan-shift)

signoff-xcheck-step:
	@$(call step,xcheck-step,sh tests/xcheck/run.sh)

# the bumps' feed points on the top's M9 straps, for the sign-off's drop analysis
vmm-bumps: vmm-floorplan
	@env DB=build/vmm/floorplan.odb OUT=signoff/vmm_power.toml $(OPENROAD) scripts/bump_sources.tcl > build/vmm/bumps.log 2>&1
	@git diff --quiet -- signoff/vmm_power.toml || echo "signoff/vmm_power.toml changed: commit it"
