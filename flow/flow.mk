# Stage rules of the flow. A stage runs again when the content of one of its
# inputs changes: each stage depends on a stamp that holds the sha256 of its
# inputs, and the stamp is rewritten only when a hash differs.

SHELL := bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

THREADS ?= 4
DESIGN_JSON ?= design.json
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

FLOW_DIR := flow
BLOCK_DIR := blocks/$(BLOCK)
BUILD := build/$(BLOCK)
KIT := build/kit
STAMPS := $(BUILD)/stamps
LOGS := $(BUILD)/logs
STAMP := $(PYTHON) $(FLOW_DIR)/stamp.py

export FLOW_DIR BLOCK_DIR DESIGN_JSON
export KIT_DIR := $(KIT)
export BUILD_DIR := $(BUILD)
# Thread counts. Every OpenROAD step but detailed routing runs at
# FLOW_THREADS whatever THREADS is, since results can depend on the count:
# on one placement the tree stage gave other hold buffers and macro clock
# buffers at 4 threads than at 10. Detailed routing runs at THREADS, given
# to its sessions as ROUTE_THREADS.
FLOW_THREADS := 4
export FLOW_THREADS
export ROUTE_THREADS := $(THREADS)
export TMPDIR := /tmp

RTL_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(DESIGN_JSON))
CONSTRAINTS := $(wildcard $(BLOCK_DIR)/constraints/*.sdc)
BLOCK_SETUP := $(BLOCK_DIR)/setup.tcl
KIT_FILES := $(KIT)/kit.json $(KIT)/kit.tcl $(KIT)/layer_rc.tcl
OPENROAD_COMMON := $(FLOW_DIR)/common.tcl $(BLOCK_SETUP) $(CONSTRAINTS) $(KIT_FILES)

# One stage: the command, its log, its run time; the output goes on failure.
define run_stage
	@mkdir -p $(LOGS)
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(LOGS)/$(1).log 2>&1; then \
	  grep -E "ERROR|Error|FLOW-ERROR" $(LOGS)/$(1).log | head -20; tail -5 $(LOGS)/$(1).log; \
	  echo "$(1) failed, see $(LOGS)/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(LOGS)/times.txt
endef

OPENROAD_RUN = $(OPENROAD) -no_init -no_splash -threads $(FLOW_THREADS) -exit

.PHONY: FORCE kit synth floorplan scan global_place place ci-flow check-floorplan cts grt droute route eco final gds views
FORCE:

# Kit
$(STAMPS)/kit.sha256: FORCE
	@$(STAMP) $@ $(FLOW_DIR)/kit/generate_kit.py $(BLOCK_DIR)/layer_rc.csv $(FLOW_HOME)/platforms/asap7/config.mk --text "$(FLOW_HOME) $(MACROS)"
$(KIT)/kit.json: $(STAMPS)/kit.sha256
	$(call run_stage,kit,$(PYTHON) $(FLOW_DIR)/kit/generate_kit.py --rc-table $(BLOCK_DIR)/layer_rc.csv --macros $(MACROS) --out $(KIT))
$(KIT)/kit.tcl $(KIT)/layer_rc.tcl: $(KIT)/kit.json
kit: $(KIT)/kit.json

# Synthesis
$(STAMPS)/synth.sha256: $(KIT_FILES) FORCE
	@$(STAMP) $@ $(DESIGN_JSON) $(RTL_FILES) $(FLOW_DIR)/synth.tcl $(BLOCK_SETUP) $(KIT_FILES)
$(BUILD)/synth.v: $(STAMPS)/synth.sha256
	$(call run_stage,synth,$(YOSYS) -c $(FLOW_DIR)/synth.tcl)
synth: $(BUILD)/synth.v

# Floorplan: outline, rows, macros, pins, taps, power grid
$(STAMPS)/floorplan.sha256: $(BUILD)/synth.v FORCE
	@$(STAMP) $@ $(BUILD)/synth.v $(FLOW_DIR)/floorplan.tcl $(OPENROAD_COMMON) $(BLOCK_DIR)/floorplan.tcl $(BLOCK_DIR)/pdn.tcl
$(BUILD)/floorplan.odb: $(STAMPS)/floorplan.sha256
	$(call run_stage,floorplan,$(OPENROAD_RUN) $(FLOW_DIR)/floorplan.tcl)
floorplan: $(BUILD)/floorplan.odb

# Scan twins
$(STAMPS)/scan.sha256: $(BUILD)/floorplan.odb FORCE
	@$(STAMP) $@ $(BUILD)/floorplan.odb $(FLOW_DIR)/scan.tcl $(FLOW_DIR)/scan_common.tcl $(OPENROAD_COMMON)
$(BUILD)/scan.odb: $(STAMPS)/scan.sha256
	$(call run_stage,scan,$(OPENROAD_RUN) $(FLOW_DIR)/scan.tcl)
scan: $(BUILD)/scan.odb

# Global placement and chain stitching
$(STAMPS)/global_place.sha256: $(BUILD)/scan.odb FORCE
	@$(STAMP) $@ $(BUILD)/scan.odb $(FLOW_DIR)/global_place.tcl $(FLOW_DIR)/scan_stitch.tcl $(FLOW_DIR)/scan_common.tcl $(OPENROAD_COMMON)
$(BUILD)/global_place.odb: $(STAMPS)/global_place.sha256
	$(call run_stage,global_place,$(OPENROAD_RUN) $(FLOW_DIR)/global_place.tcl)
global_place: $(BUILD)/global_place.odb

# Repair and detailed placement, with reports and a picture
$(STAMPS)/place.sha256: $(BUILD)/global_place.odb FORCE
	@$(STAMP) $@ $(BUILD)/global_place.odb $(FLOW_DIR)/place.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/correlation.tcl $(FLOW_DIR)/layout_picture.py $(FLOW_DIR)/defparse.py $(OPENROAD_COMMON)
$(BUILD)/placed.odb: $(STAMPS)/place.sha256
	$(call run_stage,place,$(OPENROAD_RUN) $(FLOW_DIR)/place.tcl)
	$(call run_stage,place_picture,$(PYTHON) $(FLOW_DIR)/layout_picture.py --kit $(KIT)/kit.json $(BUILD)/placed.def $(BUILD)/reports/placed.png)
place: $(BUILD)/placed.odb

# CI: synthesis through global placement, then the flow's own checks in every mode
check_mode = env CHECK_SDC=$(BLOCK_DIR)/constraints/$(1).sdc CHECK_STAGE=global_place $(OPENROAD_RUN) $(FLOW_DIR)/checks.tcl
ci-flow: $(BUILD)/global_place.odb check-floorplan-bad
	$(call run_stage,checks_flow,$(call check_mode,flow))
	$(call run_stage,checks_func,$(call check_mode,func))
	$(call run_stage,checks_shift,$(call check_mode,shift))
	$(call run_stage,check_floorplan_global,$(PYTHON) scripts/check_floorplan.py --stage global_place $(BUILD))

check-floorplan: $(BUILD)/placed.odb
	$(PYTHON) scripts/check_floorplan.py $(BUILD)

# Clock tree
$(STAMPS)/cts.sha256: $(BUILD)/placed.odb FORCE
	@$(STAMP) $@ $(BUILD)/placed.odb $(FLOW_DIR)/cts.tcl $(FLOW_DIR)/clock_trunk.tcl $(FLOW_DIR)/scan_restitch.tcl $(FLOW_DIR)/scan_common.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/correlation.tcl $(BLOCK_DIR)/clock.tcl $(OPENROAD_COMMON)
$(BUILD)/cts.odb: $(STAMPS)/cts.sha256
	$(call run_stage,cts,$(OPENROAD_RUN) $(FLOW_DIR)/cts.tcl)
cts: $(BUILD)/cts.odb

# Global routing and repair
$(STAMPS)/grt.sha256: $(BUILD)/cts.odb FORCE
	@$(STAMP) $@ $(BUILD)/cts.odb $(FLOW_DIR)/grt.tcl $(FLOW_DIR)/trunk_guides.tcl $(BLOCK_DIR)/clock.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/correlation.tcl $(OPENROAD_COMMON)
$(BUILD)/grt.odb: $(STAMPS)/grt.sha256
	$(call run_stage,grt,$(OPENROAD_RUN) $(FLOW_DIR)/grt.tcl)
grt: $(BUILD)/grt.odb

# Detailed routing: bounded passes, then the remaining markers cleared
$(STAMPS)/droute.sha256: $(BUILD)/grt.odb FORCE
	@$(STAMP) $@ $(BUILD)/grt.odb $(FLOW_DIR)/droute.tcl $(BLOCK_DIR)/route.tcl $(OPENROAD_COMMON)
$(BUILD)/droute.odb: $(STAMPS)/droute.sha256
	$(call run_stage,droute,$(OPENROAD_RUN) $(FLOW_DIR)/droute.tcl)
droute: $(BUILD)/droute.odb
$(STAMPS)/route.sha256: $(BUILD)/droute.odb FORCE
	@$(STAMP) $@ $(BUILD)/droute.odb $(FLOW_DIR)/route.tcl $(FLOW_DIR)/eco_route.tcl $(BLOCK_DIR)/route.tcl $(OPENROAD_COMMON)
$(BUILD)/routed.odb: $(STAMPS)/route.sha256
	$(call run_stage,route,$(OPENROAD_RUN) $(FLOW_DIR)/route.tcl)
route: $(BUILD)/routed.odb

# ECO on the routed database
$(STAMPS)/eco.sha256: $(BUILD)/routed.odb FORCE
	@$(STAMP) $@ $(BUILD)/routed.odb $(FLOW_DIR)/eco.tcl $(FLOW_DIR)/eco_route.tcl $(FLOW_DIR)/eco_guides.tcl $(FLOW_DIR)/eco_judge.tcl $(FLOW_DIR)/trunk_guides.tcl $(FLOW_DIR)/eco_extract.tcl $(BLOCK_DIR)/eco.tcl $(BLOCK_DIR)/route.tcl $(BLOCK_DIR)/clock.tcl $(OPENROAD_COMMON)
$(BUILD)/eco.odb: $(STAMPS)/eco.sha256
	$(call run_stage,eco,$(OPENROAD_RUN) $(FLOW_DIR)/eco.tcl)
eco: $(BUILD)/eco.odb

# The ECO stage's pin check and routing retry must reject their bad case
.PHONY: eco-route-bad
eco-route-bad: $(KIT)/kit.json
	$(call expect_reject,eco_route,env CHECKS_DIR=$(CHECKS) $(OPENROAD_RUN) tests/cases/eco_route/run.tcl)

# The ECO stage's slew report reader must stop on a line it cannot read
# The route stage's marker reader must stop on a line it cannot read
.PHONY: route-markers-bad
route-markers-bad:
	$(call expect_reject,route_markers,$(OPENROAD_RUN) tests/cases/route_markers/run.tcl)

.PHONY: eco-split-bad
eco-split-bad:
	$(call expect_reject,eco_split,$(OPENROAD_RUN) tests/cases/eco_split/run.tcl)

# The ECO stage's choice among the databases that it judged, and its reader
# of their figures, which must stop on a file it cannot read
.PHONY: eco-judge-bad
eco-judge-bad:
	$(call expect_reject,eco_judge,$(OPENROAD_RUN) tests/cases/eco_judge/run.tcl)

# Fill, final database, netlist, extraction and reports
$(STAMPS)/final.sha256: $(BUILD)/eco.odb FORCE
	@$(STAMP) $@ $(BUILD)/eco.odb $(FLOW_DIR)/final.tcl $(FLOW_DIR)/report.tcl $(FLOW_DIR)/correlation.tcl $(OPENROAD_COMMON)
$(BUILD)/final.odb: $(STAMPS)/final.sha256
	$(call run_stage,final,$(OPENROAD_RUN) $(FLOW_DIR)/final.tcl)
	$(call run_stage,final_picture,$(PYTHON) $(FLOW_DIR)/layout_picture.py --kit $(KIT)/kit.json $(BUILD)/final.def $(BUILD)/reports/final.png)
final: $(BUILD)/final.odb

# GDS: the kit's cell layouts merged under the final DEF. The fakeregfile has
# no layout in the kit, so its cells stay empty.
KLAYOUT ?= klayout
kit_value = $(shell $(PYTHON) -c 'import json,sys; v=json.load(open(sys.argv[1]))[sys.argv[2]]; print(" ".join(v) if isinstance(v,list) else v)' $(KIT)/kit.json $(1))
$(BUILD)/klayout.lyt: $(KIT)/kit.json
	$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt \
	  --output $@ --lef-files $(call kit_value,tech_lef) $(call kit_value,cell_lefs) $(call kit_value,macro_lefs) \
	  --reference-dir $(BUILD)
$(BUILD)/final.gds: $(BUILD)/final.odb $(BUILD)/klayout.lyt
	$(call run_stage,gds,env GDS_ALLOW_EMPTY='fake.*' $(KLAYOUT) -zz -rd design_name=$(BLOCK) -rd in_def=$(BUILD)/final.def \
	  -rd in_files="$(foreach vt,L R SL,$(FLOW_HOME)/platforms/asap7/gds/asap7sc7p5t_28_$(vt)_220121a.gds)" -rd seal_file= \
	  -rd out_file=$@ -rd tech_file=$(BUILD)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py)
gds: $(BUILD)/final.gds

# Hand-off views: GDS, abstract LEF, Liberty by corner, netlist, SPEF by
# corner, SDC by mode. The flow extracts once, so each corner's SPEF is a link
# to the same final.spef.
VIEWS := $(BUILD)/views
VIEW_CORNERS := slow typical fast
# Every mode SDC of the block, flow.sdc aside
VIEW_MODES := $(filter-out flow,$(basename $(notdir $(CONSTRAINTS))))
$(VIEWS)/$(BLOCK)_%.lib: $(BUILD)/final.odb $(FLOW_DIR)/views.tcl $(CONSTRAINTS)
	$(call run_stage,views_$*,env VIEW_CORNER=$* $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)
$(VIEWS)/$(BLOCK)_%.sdc: $(BUILD)/final.odb $(FLOW_DIR)/views.tcl $(CONSTRAINTS)
	$(call run_stage,views_$*,env VIEW_MODE=$* $(OPENROAD_RUN) $(FLOW_DIR)/views.tcl)
$(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v: $(VIEWS)/$(BLOCK)_func.sdc
views: $(BUILD)/final.gds $(foreach corner,$(VIEW_CORNERS),$(VIEWS)/$(BLOCK)_$(corner).lib) \
  $(foreach mode,$(VIEW_MODES),$(VIEWS)/$(BLOCK)_$(mode).sdc) $(VIEWS)/$(BLOCK).lef $(VIEWS)/$(BLOCK).v
	ln -f $(BUILD)/final.gds $(VIEWS)/$(BLOCK).gds
	$(foreach corner,$(VIEW_CORNERS),ln -f $(BUILD)/final.spef $(VIEWS)/$(BLOCK)_$(corner).spef;)
	@ls -l $(VIEWS)
