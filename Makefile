SHELL := bash
.SHELLFLAGS := -eu -o pipefail -c
.DEFAULT_GOAL := ci-flow

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
THREADS ?= 4
export THREADS

STAGE := flow/common/stage
OPENROAD := openroad -no_init -exit
GUI := env QT_QPA_PLATFORM=offscreen XDG_RUNTIME_DIR=/tmp/runtime-$(USER) timeout 600 openroad -no_init

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

LANE_RTL := $(call rtl_files,designs/lane.json)
VMM_RTL := $(call rtl_files,design.json)
COMMON := flow/common/platform.tcl flow/common/openroad.tcl flow/common/slice.tcl
LANE_SDC := constraints/lane_common.sdc constraints/lane_func.sdc constraints/lane_shift.sdc
LANE_SETUP := flow/lane/setup.tcl flow/lane/slice_map.tsv
LANE_LAYOUT := $(COMMON) flow/common/corners.tcl flow/common/scan.tcl $(LANE_SETUP) $(LANE_SDC)
VMM_SDC := constraints/vmm_common.sdc constraints/vmm_func.sdc constraints/vmm_shift.sdc

.PHONY: tools lane-synth lane-floorplan lane-place lane-check lane-scan lane-cts lane-route lane-flush lane-abstract
.PHONY: vmm-synth vmm-floorplan vmm-place
.PHONY: ci-flow check-floorplan ci

tools:
	@for tool in yosys openroad sta python3 signoff; do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool" >&2; exit 1; }; \
	done
	@test -d $(FLOW_HOME)/platforms/asap7 || { echo "no asap7 platform under $(FLOW_HOME)" >&2; exit 1; }

# lane

lane-synth: tools
	@$(STAGE) lane synth "designs/lane.json $(LANE_RTL) flow/common/synth.tcl flow/common/platform.tcl $(LANE_SETUP)" \
	  "build/lane/synth.v build/lane/cells.txt" \
	  env BLOCK=lane OUT=build/lane RTL="$(LANE_RTL)" MACROS= BLACKBOXES= yosys -c flow/common/synth.tcl
	@cat build/lane/cells.txt

lane-floorplan: lane-synth
	@$(STAGE) lane floorplan "build/lane/synth.v $(COMMON) $(LANE_SETUP) $(LANE_SDC) \
	  flow/common/pins.tcl flow/lane/floorplan.tcl flow/lane/pins.tcl flow/lane/pdn.tcl" \
	  build/lane/floorplan.odb \
	  env OUT=build/lane $(OPENROAD) flow/lane/floorplan.tcl
	@$(STAGE) lane slice "build/lane/floorplan.odb $(COMMON) $(LANE_SETUP) flow/lane/slice.tcl" \
	  build/lane/slice.odb \
	  env OUT=build/lane $(OPENROAD) flow/lane/slice.tcl
	@grep -h "^tile:\|^slice:" build/lane/floorplan.log build/lane/slice.log

lane-place: lane-floorplan
	@$(STAGE) lane place "build/lane/slice.odb $(COMMON) $(LANE_SETUP) $(LANE_SDC) flow/lane/place.tcl" \
	  "build/lane/place.odb build/lane/place_timing.txt" \
	  env OUT=build/lane $(OPENROAD) flow/lane/place.tcl
	@$(STAGE) lane picture "build/lane/place.odb flow/common/picture.tcl" build/lane/place.png \
	  env DB=build/lane/place.odb PICTURE=build/lane/place.png $(GUI) flow/common/picture.tcl < /dev/null
	@mkdir -p runs
	@cp build/lane/place.png runs/lane_place.png
	@cat build/lane/place_timing.txt

lane-check: lane-place
	@for mode in func shift; do \
	  $(STAGE) lane check_$$mode "build/lane/place.odb $(COMMON) $(LANE_SETUP) $(LANE_SDC) flow/common/check.tcl" "" \
	    env BLOCK=lane DB=build/lane/place.odb SDC=constraints/lane_$$mode.sdc $(OPENROAD) flow/common/check.tcl; \
	done

lane-scan: lane-place
	@$(STAGE) lane scan "build/lane/place.odb $(LANE_LAYOUT) flow/lane/scan.tcl" \
	  "build/lane/scan.odb build/lane/scan_chain.txt build/lane/scan_timing.txt" \
	  env OUT=build/lane $(OPENROAD) flow/lane/scan.tcl
	@head -3 build/lane/scan_chain.txt
	@cat build/lane/scan_timing.txt

lane-cts: lane-scan
	@$(STAGE) lane cts "build/lane/scan.odb build/lane/scan_chain.txt $(LANE_LAYOUT) flow/lane/cts.tcl" \
	  "build/lane/cts.odb build/lane/cts_timing.txt" \
	  env OUT=build/lane $(OPENROAD) flow/lane/cts.tcl
	@cat build/lane/cts_timing.txt

lane-route: lane-cts
	@$(STAGE) lane route "build/lane/cts.odb build/lane/scan_chain.txt $(LANE_LAYOUT) flow/lane/route.tcl" \
	  "build/lane/final.odb build/lane/final.def build/lane/final.spef build/lane/route_timing.txt" \
	  env OUT=build/lane $(OPENROAD) flow/lane/route.tcl
	@$(STAGE) lane gds "build/lane/final.def flow/common/gds.sh" build/lane/final.gds \
	  env DESIGN=vmm_lane DEF=build/lane/final.def GDS=build/lane/final.gds flow/common/gds.sh
	@$(STAGE) lane route_picture "build/lane/final.odb flow/common/picture.tcl" build/lane/route.png \
	  env DB=build/lane/final.odb PICTURE=build/lane/route.png $(GUI) flow/common/picture.tcl < /dev/null
	@cp build/lane/route.png runs/lane_route.png
	@grep -h "GRT-0096\|^Total  " build/lane/route.log
	@cat build/lane/route_timing.txt

lane-flush: lane-route
	@bash tests/scan/run.sh

# top

vmm-synth: tools
	@$(STAGE) vmm synth "design.json $(VMM_RTL) flow/common/synth.tcl flow/common/platform.tcl flow/vmm/setup.tcl" \
	  "build/vmm/synth.v build/vmm/cells.txt" \
	  env BLOCK=vmm OUT=build/vmm RTL="$(VMM_RTL)" MACROS=fakeram_256x64 BLACKBOXES=vmm_lane yosys -c flow/common/synth.tcl
	@cat build/vmm/cells.txt

# the top's views of the lane come from the routed tile, or with LANE_VIEWS=place from the placed one,
# which serves the top's floorplan and placement checks in CI
LANE_VIEWS ?= route
LANE_VIEW_INPUTS_route := build/lane/final.odb build/lane/final.spef
LANE_VIEW_INPUTS_place := build/lane/place.odb

lane-abstract: lane-$(LANE_VIEWS)
	@for corner in slow typical fast; do \
	  views=build/lane/vmm_lane_$$corner.lib; \
	  if [[ $$corner == slow ]]; then views+=" build/lane/vmm_lane.lef"; fi; \
	  $(STAGE) lane abstract_$$corner "$(LANE_VIEW_INPUTS_$(LANE_VIEWS)) $(COMMON) $(LANE_SETUP) flow/lane/abstract.tcl" "$$views" \
	    env OUT=build/lane CORNER=$$corner VIEWS=$(LANE_VIEWS) $(OPENROAD) flow/lane/abstract.tcl; \
	done

vmm-floorplan: vmm-synth lane-abstract
	@$(STAGE) vmm floorplan "build/vmm/synth.v build/lane/vmm_lane.lef build/lane/vmm_lane_slow.lib $(COMMON) \
	  flow/common/pins.tcl flow/vmm/setup.tcl $(VMM_SDC) flow/vmm/floorplan.tcl flow/vmm/pins.tcl flow/vmm/pdn.tcl" \
	  build/vmm/floorplan.odb \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/floorplan.tcl
	@grep -h "^top:" build/vmm/floorplan.log

vmm-place: vmm-floorplan
	@$(STAGE) vmm place "build/vmm/floorplan.odb build/lane/vmm_lane_slow.lib $(COMMON) flow/vmm/setup.tcl $(VMM_SDC) \
	  flow/vmm/place.tcl" \
	  "build/vmm/place.odb build/vmm/place_timing.txt" \
	  env OUT=build/vmm $(OPENROAD) flow/vmm/place.tcl
	@$(STAGE) vmm picture "build/vmm/place.odb flow/common/picture.tcl" build/vmm/place.png \
	  env DB=build/vmm/place.odb PICTURE=build/vmm/place.png $(GUI) flow/common/picture.tcl < /dev/null
	@cat build/vmm/place_timing.txt

ci-flow: lane-check

check-floorplan: lane-place vmm-place
	@env LEVEL=lane DB=build/lane/place.odb NETLIST=build/lane/synth.v $(OPENROAD) scripts/check_floorplan 2>&1 \
	  | grep "check_floorplan\|Error"
	@env LEVEL=vmm DB=build/vmm/place.odb $(OPENROAD) scripts/check_floorplan 2>&1 \
	  | grep "check_floorplan\|Error"

ci: tools
	@step() { local start=$$SECONDS; echo "== $$*"; "$$@"; echo "== $$((SECONDS - start)) s: $$*"; }; \
	step signoff lock; \
	step signoff run signoff/lane.toml --only lock,design,bench,mutants,coverage --out build/signoff/lane.ci; \
	step signoff run signoff/vmm.toml --only lock,design,bench,mutants,coverage --out build/signoff/vmm.ci; \
	step python3 -m pytest -q tests/test_model.py; \
	step bash tests/lane/run.sh; \
	step sh tests/ring/run.sh; \
	step bash tests/seq/run.sh; \
	step sh tests/xcheck/run.sh; \
	step $(MAKE) --no-print-directory ci-flow; \
	step signoff run signoff/lane.toml --early build/lane/place.odb; \
	step $(MAKE) --no-print-directory vmm-synth; \
	step signoff run signoff/vmm.toml --early build/vmm/synth.v; \
	step $(MAKE) --no-print-directory check-floorplan LANE_VIEWS=place

include flow/vmm/route.mk
include flow/checks_layout.mk
include flow/checks_sta.mk
include flow/checks_scan.mk
include flow/handoff.mk
