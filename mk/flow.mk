# PHYSICAL FLOW
# A stage runs again only when the hash of its inputs differs from its stamp,
# so a fresh checkout keeps the databases under build/.
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
KIT := $(BUILD)/kit
STAGE := $(PYTHON) flow/run_stage.py
OPENROAD_RUN := openroad -no_init -exit
TOOL_VERSIONS := $(shell openroad -version 2>/dev/null | head -1) $(shell yosys -V 2>/dev/null)

-include $(KIT)/kit.mk
$(KIT)/kit.mk: scripts/grade.py
	$(PYTHON) scripts/grade.py $(KIT)

ORFS_SYNTH := $(sort $(wildcard $(FLOW_HOME)/scripts/synth*)) $(FLOW_HOME)/platforms/asap7/config.mk
SYNTH_SCRIPTS := flow/scripts/synth.sh $(ORFS_SYNTH)
FLOORPLAN_SCRIPTS := $(addprefix flow/scripts/,load.tcl checks.tcl floorplan.tcl scan_swap.tcl scan_enable_tree.tcl pin_rows.tcl)
PLACE_SCRIPTS := $(addprefix flow/scripts/,load.tcl checks.tcl place.tcl stitch.tcl report.tcl)
ABSTRACT_SCRIPTS := $(addprefix flow/scripts/,load.tcl checks.tcl abstract.tcl)
CHECK := flow/check_floorplan.tcl

.PHONY: flow-ci flow-check-test flow-grt-test

include mk/slice.mk
include mk/top.mk

# CI
# The flow through placement of the slice, with the floorplan check, and the
# check seen to fail on a database broken on purpose.
flow-ci: slice-check flow-check-test flow-grt-test

flow-check-test: slice-place
	@mkdir -p $(SLICE)/check_test
	env FLOW_CHECK_SOURCE=$(SLICE)/3_place.odb FLOW_CHECK_DB=$(SLICE)/check_test/broken.odb \
	  $(OPENROAD_RUN) tests/cases/floorplan/broken_slice.tcl > $(SLICE)/check_test/break.log 2>&1
	@if env DESIGN_NAME=dpx_slice FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=place FLOW_CHECK_DB=$(SLICE)/check_test/broken.odb \
	    $(OPENROAD_RUN) $(CHECK) > $(SLICE)/check_test/check.log 2>&1; then \
	  echo "check_floorplan passed the broken database"; exit 1; fi
	@for item in "macro orientation" "pin sides" "keep-outs" "scan chains"; do \
	  grep -q "^FAIL $$item" $(SLICE)/check_test/check.log || { echo "check_floorplan missed: $$item"; exit 1; }; done
	@grep "^FAIL" $(SLICE)/check_test/check.log
	@echo "check_floorplan failed on the broken database, as it must"

# The global-route stages' overflow reader, seen to fail on a damaged table.
flow-grt-test:
	@$(OPENROAD_RUN) tests/cases/grt/router_overflow.tcl > $(BUILD)/grt_overflow_test.log 2>&1; rc=$$?; cat $(BUILD)/grt_overflow_test.log; \
	  if [ $$rc -ne 1 ] || ! grep -q "^FLOW FAIL global_route" $(BUILD)/grt_overflow_test.log; then \
	    echo "router_overflow did not fail on the damaged table"; exit 1; fi
	@echo "router_overflow failed on the damaged table, as it must"
