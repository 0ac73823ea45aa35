# Voghera-MSHR

BLOCK ?= voghera_mshr
THREADS ?= 4
DESIGN_JSON ?= design.json

.DEFAULT_GOAL := place
include flow/flow.mk

.PHONY: model test check-floorplan-bad

# Murphi models, outside CI (apt package rumur)
model:
	$(MAKE) -C model

# The README's test command
test:
	bash scripts/test.sh

# The floorplan check must reject a known bad placement, for each expected reason
BAD_CASE := tests/cases/check_floorplan
check-floorplan-bad: $(KIT)/kit.json
	@$(PYTHON) scripts/check_floorplan.py --kit $(KIT)/kit.json --def $(BAD_CASE)/bad.def \
	  --settings $(BAD_CASE)/settings.json > $(BUILD)/check_floorplan_bad.txt 2>&1; status=$$?; \
	cat $(BUILD)/check_floorplan_bad.txt; \
	if [ $$status -ne 1 ]; then echo "check_floorplan.py exited $$status on the bad case, expected 1"; exit 1; fi; \
	while read -r expected; do \
	  grep -qF -- "$$expected" $(BUILD)/check_floorplan_bad.txt || { echo "missing failure: $$expected"; exit 1; }; \
	done < $(BAD_CASE)/expected.txt
	@echo "check_floorplan.py rejected the bad case for every expected reason"
