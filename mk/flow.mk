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

# CLOCK CHECK
# Slew at every clock tree pin, trunk layers and arrivals, for each mode and
# corner of a level: after global route, the first stage with clock wires, on
# global-route parasitics, and on the routed level from its SPEF. The
# arguments are the level's environment, its results folder and the
# database settings.
CLOCK_CHECK_RUNS = for mode in func shift; do for corner in slow fast; do \
	  env $(1) FLOW_CORNERS=$$corner SIGNOFF_ROLE=$$corner SIGNOFF_MODE=$$mode $(3) \
	  $(OPENROAD_RUN) flow/scripts/clock_check.tcl > $(2)/logs/clock_check_$${mode}_$${corner}.log 2>&1 \
	  || { grep "^FLOW FAIL" $(2)/logs/clock_check_$${mode}_$${corner}.log; status=1; }; \
	  grep -h "^FLOW PASS clock_check" $(2)/logs/clock_check_$${mode}_$${corner}.log; done; done; exit $${status:-0}

# The check must fail on limits that no tree meets, on both counts, on the
# level's global route.
CLOCK_CHECK_TEST = mkdir -p $(2)/check_test && \
	if env $(1) FLOW_CORNERS=slow SIGNOFF_ROLE=slow SIGNOFF_MODE=func CLOCK_CHECK_DB=5_1_grt.odb \
	    CLOCK_CHECK_LIMITS=tests/cases/clock/impossible_limits.tcl FLOW_REPORTS=$(2)/check_test \
	    $(OPENROAD_RUN) flow/scripts/clock_check.tcl > $(2)/check_test/clock_check.log 2>&1; then \
	  echo "clock_check passed impossible limits"; exit 1; fi && \
	{ grep -q "^FLOW FAIL clock_check.*limit 1 ps" $(2)/check_test/clock_check.log || { echo "clock_check missed the slew limit"; exit 1; }; } && \
	{ grep -q "^FLOW FAIL clock_check.*at least 101% wanted" $(2)/check_test/clock_check.log || { echo "clock_check missed the trunk share"; exit 1; }; } && \
	grep "^FLOW FAIL" $(2)/check_test/clock_check.log | head -3 && \
	echo "clock_check failed on impossible limits, as it must"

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
