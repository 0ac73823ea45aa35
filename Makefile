# Voghera-MSHR

BLOCK ?= voghera_mshr
THREADS ?= 4
DESIGN_JSON ?= design.json
MACROS := fakeregfile_64x64

.DEFAULT_GOAL := place
include flow/flow.mk

.PHONY: model test check-floorplan-bad

# Murphi models, outside CI (apt package rumur)
model:
	$(MAKE) -C model

# The README's test command
test:
	bash scripts/test.sh

# The floorplan check must reject a known bad placement for each expected
# reason, and a routed utilisation above and below the target's tolerance
BAD_CASE := tests/cases/check_floorplan
check-floorplan-bad: $(KIT)/kit.json
	$(call expect_reject,check_floorplan,$(PYTHON) scripts/check_floorplan.py --kit $(KIT)/kit.json \
	  --def $(BAD_CASE)/bad.def --settings $(BAD_CASE)/settings.json)
	$(call expect_reject,check_floorplan,$(PYTHON) scripts/check_floorplan.py --kit $(KIT)/kit.json --stage final \
	  --def $(BAD_CASE)/bad.def --settings $(BAD_CASE)/routed_high.json,routed_high_expected.txt)
	$(call expect_reject,check_floorplan,$(PYTHON) scripts/check_floorplan.py --kit $(KIT)/kit.json --stage final \
	  --def $(BAD_CASE)/bad.def --settings $(BAD_CASE)/routed_low.json,routed_low_expected.txt)

# The whole sign-off of a rebuild: every stage through the GDS (detailed
# routing at THREADS, every other OpenROAD step at FLOW_THREADS, flow/flow.mk),
# the machine's sign-off command on the final database with THREADS cores
# (its figures written to runs/signoff.csv), then every own check of the
# block. Each runs whatever the others gave, its output kept in
# build/checks/signoff/, and the target fails after the summary when any one
# failed. RELEASE=1 applies the release bars, under which an open item fails.
RELEASE ?= 0
CHECKS := build/checks
SIGNOFF_LOGS := $(CHECKS)/signoff
OWN_CHECKS := check-clock-tree-final check-scan-shift check-four-state check-cells check-cap-correlation \
  check-stage-margins check-views check-floorplan check-utilisation
.PHONY: signoff
signoff: $(BUILD)/final.gds
	@mkdir -p $(SIGNOFF_LOGS); rm -f $(SIGNOFF_LOGS)/summary.txt; \
	record() { if [ $$1 -eq 0 ]; then echo "pass  $$2"; else echo "FAIL  $$2"; fi >> $(SIGNOFF_LOGS)/summary.txt; }; \
	signoff run signoff/$(BLOCK).toml -j $(THREADS) --record $(if $(filter 1,$(RELEASE)),--release) 2>&1 \
	  | tee $(SIGNOFF_LOGS)/signoff_run.log; record $$? "signoff run"; \
	for check in $(OWN_CHECKS); do \
	  echo "== $$check"; \
	  $(MAKE) --no-print-directory $$check 2>&1 | tee $(SIGNOFF_LOGS)/$$check.log; record $$? $$check; \
	done; \
	echo "sign-off of $(BLOCK), logs in $(SIGNOFF_LOGS):"; cat $(SIGNOFF_LOGS)/summary.txt; \
	failed=$$(grep -c '^FAIL' $(SIGNOFF_LOGS)/summary.txt); passed=$$(grep -c '^pass' $(SIGNOFF_LOGS)/summary.txt); \
	echo "sign-off: $$passed passed, $$failed failed"; [ $$failed -eq 0 ] && [ $$passed -eq $(words signoff $(OWN_CHECKS)) ]

# Own checks on the routed block
.PHONY: check-scan-shift check-four-state check-cells check-correlation check-cap-correlation check-stage-margins \
  fit-layer-rc checks-bad own-checks check-clock-tree check-clock-tree-grt check-clock-tree-final check-utilisation \
  hold-buffers-bad

# Scan shift through every chain of the routed netlist (Icarus)
check-scan-shift: $(BUILD)/final.odb
	$(PYTHON) scripts/scan_shift.py --netlist $(BUILD)/final.v --chains $(BUILD)/reports/scan_chains.txt \
	  --kit $(KIT)/kit.json --out $(CHECKS)/scan_shift

# No control output unknown after reset (Icarus, four-state, on the RTL)
check-four-state:
	$(PYTHON) scripts/four_state.py --out $(CHECKS)/four_state

# Cell lists, clock cells and the SLVT share of the routed block
check-cells: $(BUILD)/final.odb
	$(PYTHON) scripts/check_cells.py --def $(BUILD)/final.def --kit $(KIT)/kit.json

# Layer RC and stage margins against an extraction: the flow's own by default,
# sign-off's with SIGNOFF_SPEF=build/signoff/NAME/parasitics/SS.spef
SIGNOFF_SPEF ?= $(BUILD)/final.spef
RUN_LABEL ?=
check-correlation: check-cap-correlation check-stage-margins
check-cap-correlation: $(BUILD)/final.odb
	$(PYTHON) scripts/check_cap_correlation.py --estimate $(BUILD)/reports/grt_net_caps.tsv --spef $(SIGNOFF_SPEF) \
	  --routed $(BUILD)/reports/final_net_layers.tsv --picture $(BUILD)/reports/cap_correlation.png --label "$(RUN_LABEL)"
check-stage-margins: $(BUILD)/final.odb
	env ENDPOINT_SPEF=$(SIGNOFF_SPEF) $(OPENROAD_RUN) $(FLOW_DIR)/signoff_endpoints.tcl
	$(PYTHON) scripts/check_stage_margins.py --reports $(BUILD)/reports --setup $(BLOCK_SETUP) \
	  --table $(BUILD)/reports/stage_losses.tsv --picture $(BUILD)/reports/stage_margins.png --label "$(RUN_LABEL)"

# Refit the layer RC table to the block's own extraction and the global-routing
# estimate of the same run; the table is committed
fit-layer-rc: $(BUILD)/final.odb
	$(PYTHON) flow/kit/fit_layer_rc.py --table $(BLOCK_DIR)/layer_rc.csv --spef $(SIGNOFF_SPEF) --layers $(BUILD)/reports/final_net_layers.tsv \
	  --estimate $(BUILD)/reports/grt_net_caps.tsv --run "$(RUN_LABEL)"

# Clock tree targets at SS, TT and FF: on the tree stage's database with
# placement estimates, and on the final one with its extraction
check-clock-tree: $(BUILD)/cts.odb
	$(PYTHON) scripts/check_clock_tree.py --odb $(BUILD)/cts.odb --out $(CHECKS)/clock_tree_cts --threads $(THREADS)
check-clock-tree-grt: $(BUILD)/grt.odb
	$(PYTHON) scripts/check_clock_tree.py --odb $(BUILD)/grt.odb --global-routes --out $(CHECKS)/clock_tree_grt \
	  --threads $(THREADS)
check-clock-tree-final: $(BUILD)/final.odb
	$(PYTHON) scripts/check_clock_tree.py --odb $(BUILD)/final.odb --spef $(BUILD)/final.spef \
	  --out $(CHECKS)/clock_tree_final --threads $(THREADS)

# Insertion delay stage by stage at SS, on the saved tree by default
STAGES_ODB ?= $(BUILD)/clock_tree.odb
STAGES_OUT ?= $(CHECKS)/clock_stages
.PHONY: clock-stages
clock-stages:
	@test -f $(STAGES_ODB) || { echo "$(STAGES_ODB) is missing"; exit 1; }
	@mkdir -p $(STAGES_OUT)
	env CLOCK_STAGES_DB=$(STAGES_ODB) CLOCK_STAGES_CORNER=slow CLOCK_STAGES_SDC=$(BLOCK_DIR)/constraints/func.sdc \
	  CLOCK_STAGES_OUT=$(STAGES_OUT) $(OPENROAD_RUN) $(FLOW_DIR)/clock_stages.tcl > $(STAGES_OUT)/session.log 2>&1 \
	  || { tail -20 $(STAGES_OUT)/session.log; exit 1; }
	@for table in $(STAGES_OUT)/*.tsv; do grep '^#' $$table; grep -v '^#' $$table | column -t -s $$'\t'; echo; done

# Mutants that no port can see, each proved by an equivalence of the block with and
# without it (Yosys miter, ABC from a start of zeros); the cases and the units and
# registers that each cuts out are in tests/cases/mutant_proofs/mutants.json
MUTANT_PROOFS := drain_reset
.PHONY: prove-mutants
prove-mutants:
	@status=0; for case in $(MUTANT_PROOFS); do \
	  $(PYTHON) scripts/prove_mutant.py --case $$case --out $(CHECKS)/mutant_proofs/$$case || status=1; \
	done; exit $$status

# The RTL at one commit against an earlier one at every port, by the same
# method; the cases and the commits are in tests/cases/rtl_equivalence/cases.json
EQUIVALENCE_CASES := tests/cases/rtl_equivalence/cases.json
EQUIVALENCE_PROOFS := key_copies store_valids rx_head
.PHONY: prove-equivalence
prove-equivalence:
	@status=0; for case in $(EQUIVALENCE_PROOFS); do \
	  $(PYTHON) scripts/prove_mutant.py --cases $(EQUIVALENCE_CASES) --case $$case --out $(CHECKS)/rtl_equivalence/$$case || status=1; \
	done; exit $$status

# The proof must reject the RTL with one select flag of a wrong next state
.PHONY: prove-equivalence-bad
prove-equivalence-bad:
	$(call expect_reject,rtl_equivalence,$(PYTHON) scripts/prove_mutant.py --cases $(EQUIVALENCE_CASES) \
	  --case replay_next --out $(CHECKS)/rtl_equivalence_bad)

own-checks: $(OWN_CHECKS)

# Routed utilisation of the final database against the block's target
check-utilisation: $(BUILD)/final.odb
	$(PYTHON) scripts/check_floorplan.py --stage final $(BUILD)

# Hold repair must keep to the hold buffers with the delay cells freed
# before it, and its cell check must reject a delay cell
hold-buffers-bad: $(KIT)/kit.json
	$(call expect_reject,hold_buffers,$(OPENROAD_RUN) tests/cases/hold_buffers/run.tcl)

# Each own check must reject its bad case, for every expected reason
define expect_reject
	@mkdir -p $(CHECKS); $(2) > $(CHECKS)/$(1)_bad.txt 2>&1; status=$$?; cat $(CHECKS)/$(1)_bad.txt; \
	if [ $$status -ne 1 ]; then echo "$(1) exited $$status on its bad case, expected 1"; exit 1; fi; \
	while read -r expected; do \
	  grep -qF -- "$$expected" $(CHECKS)/$(1)_bad.txt || { echo "missing failure: $$expected"; exit 1; }; \
	done < tests/cases/$(1)/$(or $(3),expected.txt); \
	echo "$(1) rejected its bad case for every expected reason"
endef

# The request pipeline's free-entry assertions must fire on bad entry events,
# one case a run, and stay quiet on the case that breaks no rule
PICK_CASE := tests/cases/pick_assert
PICK_SOURCES := rtl/mshr_pkg.sv rtl/mshr_alloc.sv rtl/mshr_pick.sv rtl/mshr_encode.sv rtl/mshr_fifo.sv \
  rtl/mshr_clock_gate.sv tb/models/ICGx1_ASAP7_75t_R.sv $(PICK_CASE)/bad_events.sv
.PHONY: pick-assert-bad
pick-assert-bad:
	@mkdir -p $(CHECKS)/pick_assert
	@verilator --binary -j 1 -Wno-fatal -Irtl --top-module bad_events_tb --Mdir $(CHECKS)/pick_assert/obj \
	  -o bad_events $(PICK_SOURCES) > $(CHECKS)/pick_assert/build.log 2>&1 \
	  || { tail -20 $(CHECKS)/pick_assert/build.log; echo "bad_events_tb did not build"; exit 1; }
	@while read -r name expected; do \
	  $(CHECKS)/pick_assert/obj/bad_events +case=$$name > $(CHECKS)/pick_assert/$$name.txt 2>&1; \
	  cat $(CHECKS)/pick_assert/$$name.txt; \
	  grep -qF -- "$$expected" $(CHECKS)/pick_assert/$$name.txt || { echo "case $$name, missing: $$expected"; exit 1; }; \
	done < $(PICK_CASE)/expected.txt
	@echo "the free-entry assertions fired on every bad case"

checks-bad: $(KIT)/kit.json eco-route-bad eco-split-bad eco-judge-bad route-markers-bad hold-buffers-bad pick-assert-bad prove-equivalence-bad
	$(call expect_reject,scan_shift,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift/broken_chain.v \
	  --top scan_case --chains tests/cases/scan_shift/scan_chains.txt --kit $(KIT)/kit.json --out $(CHECKS)/scan_shift_bad)
	$(call expect_reject,scan_shift,$(PYTHON) scripts/scan_shift.py --netlist tests/cases/scan_shift/broken_chain_statetable.v \
	  --top scan_case --chains tests/cases/scan_shift/scan_chains.txt --kit $(KIT)/kit.json --out $(CHECKS)/scan_shift_bad_statetable)
	$(call expect_reject,four_state,$(PYTHON) scripts/four_state.py --top stuck_valid \
	  --sources tests/cases/four_state/stuck_valid.sv --models "" --out $(CHECKS)/four_state_bad)
	$(call expect_reject,check_cells,$(PYTHON) scripts/check_cells.py --def tests/cases/check_cells/bad_cells.def --kit $(KIT)/kit.json)
	$(call expect_reject,cap_correlation,$(PYTHON) scripts/check_cap_correlation.py \
	  --estimate tests/cases/cap_correlation/estimate.tsv --spef tests/cases/cap_correlation/extracted.spef \
	  --routed tests/cases/cap_correlation/routed_layers.tsv --picture $(CHECKS)/cap_correlation_bad.png)
	$(call expect_reject,cap_correlation,$(PYTHON) scripts/check_cap_correlation.py \
	  --estimate tests/cases/cap_correlation/estimate.tsv --spef tests/cases/cap_correlation/unparsed.spef \
	  --routed tests/cases/cap_correlation/routed_layers.tsv,unparsed_expected.txt)
	$(call expect_reject,cap_correlation,$(PYTHON) scripts/check_cap_correlation.py \
	  --estimate tests/cases/cap_correlation/estimate.tsv --spef tests/cases/cap_correlation/extracted.spef \
	  --routed tests/cases/cap_correlation/estimate.tsv,no_layers_expected.txt)
	$(call expect_reject,stage_margins,$(PYTHON) scripts/check_stage_margins.py --reports tests/cases/stage_margins \
	  --setup tests/cases/stage_margins/setup.tcl --count 4 --picture $(CHECKS)/stage_margins_bad.png)
	$(call expect_reject,fit_layer_rc,$(PYTHON) flow/kit/fit_layer_rc.py --table $(BLOCK_DIR)/layer_rc.csv --spef tests/cases/fit_layer_rc/collinear.spef \
	  --layers tests/cases/fit_layer_rc/collinear_layers.tsv --estimate tests/cases/fit_layer_rc/collinear_estimate.tsv \
	  --out $(CHECKS)/fit_layer_rc_bad.csv)
	$(call expect_reject,fit_layer_rc,$(PYTHON) flow/kit/fit_layer_rc.py --table $(BLOCK_DIR)/layer_rc.csv --spef tests/cases/fit_layer_rc/collinear.spef \
	  --layers tests/cases/fit_layer_rc/collinear_layers.tsv --estimate tests/cases/fit_layer_rc/no_layers_estimate.tsv \
	  --out $(CHECKS)/fit_layer_rc_bad.csv,no_layers_expected.txt)
	$(call expect_reject,flow_generic,$(PYTHON) scripts/check_flow_generic.py --flow tests/cases/flow_generic/flow \
	  --design tests/cases/flow_generic/design.json --runs tests/cases/flow_generic/runs.rst)
	$(call expect_reject,views,$(PYTHON) scripts/check_views.py --views tests/cases/views --corners slow \
	  --measured slow=tests/cases/views/slow.tsv --out $(CHECKS)/views_bad)
	$(call expect_reject,views,$(PYTHON) scripts/check_views.py --views tests/cases/views/unreadable --corners slow \
	  --measured slow=tests/cases/views/slow.tsv --out $(CHECKS)/views_bad,unreadable_expected.txt)
	$(call expect_reject,clock_tree,$(PYTHON) scripts/check_clock_tree.py --reports tests/cases/clock_tree/bad)
	$(call expect_reject,clock_tree,$(PYTHON) scripts/check_clock_tree.py --reports tests/cases/clock_tree/unparsed,unparsed_expected.txt)
	$(call expect_reject,mutant_proofs,$(PYTHON) scripts/prove_mutant.py --case reset_sync_one_stage \
	  --out $(CHECKS)/mutant_proofs_bad)
	$(call expect_reject,mutant_proofs,$(PYTHON) scripts/prove_mutant.py --case drain_load_plus_one \
	  --out $(CHECKS)/mutant_proofs_plus_one,plus_one_expected.txt)
	$(call expect_reject,power_activity,$(PYTHON) scripts/register_activity.py --activity tests/cases/power_activity/block.saif \
	  --scope voghera_mshr_tb/dut --registers tests/cases/power_activity/registers.txt --period 1250 \
	  --min-share $(MIN_SHARE) --out $(CHECKS)/power_activity_bad.tsv)
	$(call expect_reject,power_activity,$(PYTHON) scripts/register_activity.py --activity tests/cases/power_activity/block.saif \
	  --scope tb/dut --registers tests/cases/power_activity/registers.txt --period 1250 \
	  --min-share $(MIN_SHARE) --out $(CHECKS)/power_activity_bad.tsv,scope_expected.txt)
	$(call expect_reject,power_activity,$(PYTHON) scripts/workload_activity.py --vcd tests/cases/power_activity/open_window.vcd \
	  --scope voghera_mshr_tb.dut --window voghera_mshr_tb.activity_window --out $(CHECKS)/power_activity_bad.saif,window_expected.txt)

# Hand-off views against the block's own timing at SS and FF, one fresh
# session a corner, within 5 ps
.PHONY: check-views check-flow-generic power-report
check-views: views
	$(PYTHON) scripts/check_views.py --views $(BUILD)/views --cell $(BLOCK) --out $(CHECKS)/views --threads 2

# The flow library holds nothing of the block
check-flow-generic:
	$(PYTHON) scripts/check_flow_generic.py --flow flow --design $(DESIGN_JSON)

# Activity of the workload run for the power report: the bench built with its
# dump, window A of +test=workload as a VCD, and from it a SAIF of the block
# over that window alone. Verilator's gate optimization is off because with it
# Verilator 5.046 stops on the traced bench with an internal error in
# V3Localize, at the bench's forked clock generator.
ACTIVITY_DIR := build/activity
BENCH_FILES = $(shell $(PYTHON) -c 'import json,sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(DESIGN_JSON))
.PHONY: workload-activity
workload-activity: $(ACTIVITY_DIR)/workload.saif
$(ACTIVITY_DIR)/obj/bench: $(RTL_FILES) $(BENCH_FILES) $(DESIGN_JSON)
	@mkdir -p $(ACTIVITY_DIR)
	verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
	  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DWORKLOAD_ACTIVITY --trace-vcd -fno-gate \
	  --x-initial unique --x-assign unique -j $(THREADS) --build-jobs $(THREADS) --Mdir $(ACTIVITY_DIR)/obj \
	  --prefix Vbench --top-module voghera_mshr_tb -o bench -Itb -Irtl $(RTL_FILES) $(BENCH_FILES) \
	  > $(ACTIVITY_DIR)/build.log 2>&1 || { grep %Error $(ACTIVITY_DIR)/build.log | head -20; exit 1; }
$(ACTIVITY_DIR)/workload.saif: $(ACTIVITY_DIR)/obj/bench scripts/workload_activity.py
	$(ACTIVITY_DIR)/obj/bench +verilator+seed+1 +test=workload +period_ns=1.25 +activity=$(ACTIVITY_DIR)/workload.vcd \
	  > $(ACTIVITY_DIR)/workload.log 2>&1 || { tail -20 $(ACTIVITY_DIR)/workload.log; exit 1; }
	@grep -q "^BENCH PASS" $(ACTIVITY_DIR)/workload.log || { tail -20 $(ACTIVITY_DIR)/workload.log; echo "the workload run failed"; exit 1; }
	$(PYTHON) scripts/workload_activity.py --vcd $(ACTIVITY_DIR)/workload.vcd --scope voghera_mshr_tb.dut \
	  --window voghera_mshr_tb.activity_window --out $@

# Power of the final database at TT. ACTIVITY= names a VCD or SAIF of the
# workload run (SCOPE= its instance of the block); without one the default
# activity is used, and the report says which. With one, the report fails
# when fewer than MIN_SHARE of the netlist's flops find their RTL bit in it.
# Each macro counts at the given 2 mW, and the processor carries 96 copies
# of the block.
MACRO_MW ?= 2.0
PROCESSOR_COPIES ?= 96
MIN_SHARE ?= 0.95
POWER_OUT ?= $(CHECKS)/power.txt
power-report: $(BUILD)/final.odb
	@mkdir -p $(dir $(POWER_OUT))
	env POWER_OUT=$(POWER_OUT) POWER_MACRO_MW=$(MACRO_MW) POWER_COPIES=$(PROCESSOR_COPIES) \
	  POWER_ACTIVITY=$(ACTIVITY) POWER_SCOPE=$(SCOPE) POWER_PYTHON=$(PYTHON) POWER_MIN_SHARE=$(MIN_SHARE) \
	  $(OPENROAD_RUN) scripts/power_report.tcl
	@cat $(POWER_OUT)
