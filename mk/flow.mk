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

.PHONY: slice-synth slice-floorplan slice-place slice-abstract slice-check slice-image
.PHONY: top-synth top-floorplan top-place top-check top-image flow-ci flow-check-test

# SLICE
SLICE := $(BUILD)/dpx_slice
SLICE_SDC := constraints/dpx_slice.sdc
SLICE_RTL := rtl/dpx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
SLICE_SRAMS := fakeram_256x128 fakeram7_64x256
SLICE_SRAM_LIBS := $(foreach sram,$(SLICE_SRAMS),$(KIT_PLATFORM)/lib/NLDM/$(sram).lib)
SLICE_ENV := DESIGN_NAME=dpx_slice FLOW_RESULTS=$(SLICE) FLOW_REPORTS=$(SLICE)/reports FLOW_KIT=$(KIT) \
  FLOW_SDC=$(SLICE_SDC) NUM_CORES=$(THREADS) \
  FLOW_SLOW_LIBS="$(KIT_SLOW_LIBS) $(SLICE_SRAM_LIBS)" \
  FLOW_TYPICAL_LIBS="$(KIT_TYPICAL_LIBS) $(SLICE_SRAM_LIBS)" \
  FLOW_FAST_LIBS="$(KIT_FAST_LIBS) $(SLICE_SRAM_LIBS)"

slice-synth: kit
	@$(STAGE) $(SLICE)/1_synth.stamp --log $(SLICE)/logs/1_synth.log \
	  --inputs $(SLICE_RTL) $(SLICE_SDC) flow/dpx_slice/config.mk $(SYNTH_SCRIPTS) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/1_synth.odb $(SLICE)/1_synth.v \
	  -- env NUM_CORES=$(THREADS) flow/scripts/synth.sh dpx_slice $(SLICE)

slice-floorplan: slice-synth
	@$(STAGE) $(SLICE)/2_floorplan.stamp --log $(SLICE)/logs/2_floorplan.log \
	  --inputs $(SLICE)/1_synth.stamp $(FLOORPLAN_SCRIPTS) flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/2_floorplan.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/floorplan.tcl

slice-place: slice-floorplan
	@$(STAGE) $(SLICE)/3_place.stamp --log $(SLICE)/logs/3_place.log \
	  --inputs $(SLICE)/2_floorplan.stamp $(PLACE_SCRIPTS) flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/3_place.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/place.tcl

# One session a corner, so that each view keeps its own clock-to-output.
slice-abstract: slice-place
	@$(STAGE) $(SLICE)/abstract.stamp --log $(SLICE)/logs/abstract.log \
	  --inputs $(SLICE)/3_place.stamp $(ABSTRACT_SCRIPTS) flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" \
	  --outputs $(SLICE)/dpx_slice.lef $(foreach c,slow typical fast,$(SLICE)/dpx_slice_$(c).lib) \
	  -- $(SHELL) -c 'for corner in slow typical fast; do \
	    env $(SLICE_ENV) FLOW_CORNERS=$$corner SIGNOFF_ROLE=$$corner SDC_FOR_VIEWS=1 \
	    $(OPENROAD_RUN) flow/scripts/abstract.tcl || exit 1; done'

slice-check: slice-place
	env DESIGN_NAME=dpx_slice FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DB=$(SLICE)/2_floorplan.odb \
	  $(OPENROAD_RUN) $(CHECK)
	env DESIGN_NAME=dpx_slice FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=place FLOW_CHECK_DB=$(SLICE)/3_place.odb \
	  $(OPENROAD_RUN) $(CHECK)

slice-image: slice-place
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/3_place.def $(SLICE)/dpx_slice_place.png \
	  --platform $(KIT_PLATFORM) --lef $(foreach sram,$(SLICE_SRAMS),$(KIT_PLATFORM)/lef/$(sram).lef)

# TOP
TOP := $(BUILD)/dpx_top
TOP_SDC := constraints/dpx_top.sdc
TOP_RTL := rtl/dpx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) rtl/slice/dpx_slice.sv $(sort $(wildcard rtl/top/*.sv))
TOP_SRAM_LIB := $(KIT_PLATFORM)/lib/NLDM/fakeram7_256x32.lib
TOP_ENV := DESIGN_NAME=dpx_top FLOW_RESULTS=$(TOP) FLOW_REPORTS=$(TOP)/reports FLOW_KIT=$(KIT) \
  FLOW_SDC=$(TOP_SDC) NUM_CORES=$(THREADS) \
  FLOW_SLOW_LIBS="$(KIT_SLOW_LIBS) $(TOP_SRAM_LIB) $(SLICE)/dpx_slice_slow.lib" \
  FLOW_TYPICAL_LIBS="$(KIT_TYPICAL_LIBS) $(TOP_SRAM_LIB) $(SLICE)/dpx_slice_typical.lib" \
  FLOW_FAST_LIBS="$(KIT_FAST_LIBS) $(TOP_SRAM_LIB) $(SLICE)/dpx_slice_fast.lib"

top-synth: slice-abstract
	@$(STAGE) $(TOP)/1_synth.stamp --log $(TOP)/logs/1_synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) flow/dpx_top/config.mk $(SYNTH_SCRIPTS) $(KIT) $(SLICE)/abstract.stamp \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/1_synth.odb $(TOP)/1_synth.v \
	  -- env NUM_CORES=$(THREADS) flow/scripts/synth.sh dpx_top $(TOP)

top-floorplan: top-synth
	@$(STAGE) $(TOP)/2_floorplan.stamp --log $(TOP)/logs/2_floorplan.log \
	  --inputs $(TOP)/1_synth.stamp $(FLOORPLAN_SCRIPTS) flow/dpx_top $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/2_floorplan.odb \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/scripts/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) $(TOP)/3_place.stamp --log $(TOP)/logs/3_place.log \
	  --inputs $(TOP)/2_floorplan.stamp $(PLACE_SCRIPTS) flow/dpx_top $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/3_place.odb \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/scripts/place.tcl

top-check: top-place
	env DESIGN_NAME=dpx_top FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DB=$(TOP)/2_floorplan.odb \
	  $(OPENROAD_RUN) $(CHECK)
	env DESIGN_NAME=dpx_top FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=place FLOW_CHECK_DB=$(TOP)/3_place.odb \
	  $(OPENROAD_RUN) $(CHECK)

top-image: top-place
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/3_place.def $(TOP)/dpx_top_place.png \
	  --platform $(KIT_PLATFORM) --lef $(KIT_PLATFORM)/lef/fakeram7_256x32.lef $(SLICE)/dpx_slice.lef

# CI
# The flow through placement of the slice, with the floorplan check, and the
# check seen to fail on a database broken on purpose.
flow-ci: slice-check flow-check-test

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
