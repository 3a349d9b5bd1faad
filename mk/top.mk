.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final-db top-final top-gds \
  top-check top-image top-route-image top-clock-check top-clock-check-grt top-clock-check-test

# TOP
TOP := $(BUILD)/dpx_top
TOP_SDC := constraints/dpx_top.sdc
TOP_RTL := rtl/dpx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/top/*.sv))
TOP_SRAM := fakeram7_256x32
TOP_SRAM_LIB := $(KIT_PLATFORM)/lib/NLDM/$(TOP_SRAM).lib
TOP_SRAM_LEF := $(KIT_PLATFORM)/lef/$(TOP_SRAM).lef

# SLICE VIEWS
# The top reads the slice as a hard macro from SLICE_VIEWS. While the slice is
# being rebuilt, a copy of its views can stand in, with the slice stages left
# out of the chain:
#   make top-route SLICE_VIEWS=build/dpx_top_views TOP_SLICE_PREREQ=
SLICE_VIEWS ?= $(SLICE)
TOP_SLICE_PREREQ ?= slice-abstract
TOP_SLICE_VIEWS := $(SLICE_VIEWS)/dpx_slice.lef $(foreach corner,slow typical fast,$(SLICE_VIEWS)/dpx_slice_$(corner).lib)
TOP_SLICE_GDS := $(SLICE_VIEWS)/6_final.gds

TOP_ENV := DESIGN_NAME=dpx_top FLOW_RESULTS=$(TOP) FLOW_REPORTS=$(TOP)/reports FLOW_KIT=$(KIT) \
  FLOW_SDC=$(TOP_SDC) NUM_CORES=$(THREADS) \
  FLOW_SLOW_LIBS="$(KIT_SLOW_LIBS) $(TOP_SRAM_LIB) $(SLICE_VIEWS)/dpx_slice_slow.lib" \
  FLOW_TYPICAL_LIBS="$(KIT_TYPICAL_LIBS) $(TOP_SRAM_LIB) $(SLICE_VIEWS)/dpx_slice_typical.lib" \
  FLOW_FAST_LIBS="$(KIT_FAST_LIBS) $(TOP_SRAM_LIB) $(SLICE_VIEWS)/dpx_slice_fast.lib"

# STAGE SCRIPTS
# One script of flow/dpx_top per stage after synthesis. Each stage hashes only
# the scripts that it runs, so a change to a later stage keeps the earlier
# databases.
TOP_COMMON_SCRIPTS := flow/scripts/load.tcl flow/scripts/checks.tcl flow/dpx_top/settings.tcl
TOP_FLOORPLAN_SCRIPTS := $(TOP_COMMON_SCRIPTS) $(addprefix flow/scripts/,floorplan.tcl scan_swap.tcl scan_enable_tree.tcl pin_rows.tcl) \
  $(addprefix flow/dpx_top/,macros.tcl pdn.tcl pins.tcl)
TOP_PLACE_SCRIPTS := $(TOP_COMMON_SCRIPTS) flow/scripts/report.tcl \
  $(addprefix flow/dpx_top/,place.tcl stitch.tcl sections.tcl layer_report.tcl regions.tcl)
TOP_BACKEND_SCRIPTS := $(TOP_COMMON_SCRIPTS) flow/scripts/stage_report.tcl flow/dpx_top/backend.tcl
TOP_CTS_SCRIPTS := $(TOP_BACKEND_SCRIPTS) flow/dpx_top/cts.tcl flow/dpx_top/clock_balance.tcl
TOP_GRT_SCRIPTS := $(TOP_BACKEND_SCRIPTS) flow/dpx_top/grt.tcl flow/scripts/grt_checks.tcl flow/dpx_top/layer_report.tcl
TOP_ROUTE_SCRIPTS := $(TOP_BACKEND_SCRIPTS) flow/dpx_top/route.tcl
TOP_FINAL_SCRIPTS := $(TOP_BACKEND_SCRIPTS) flow/dpx_top/final.tcl flow/scripts/fill.tcl

top-synth: kit $(TOP_SLICE_PREREQ)
	@$(STAGE) $(TOP)/1_synth.stamp --log $(TOP)/logs/1_synth.log \
	  --inputs $(TOP_RTL) $(TOP_SDC) flow/dpx_top/config.mk $(SYNTH_SCRIPTS) $(KIT) $(TOP_SLICE_VIEWS) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/1_synth.odb $(TOP)/1_synth.v \
	  -- env NUM_CORES=$(THREADS) SLICE_VIEWS=$(abspath $(SLICE_VIEWS)) flow/scripts/synth.sh dpx_top $(TOP)

top-floorplan: top-synth
	@$(STAGE) $(TOP)/2_floorplan.stamp --log $(TOP)/logs/2_floorplan.log \
	  --inputs $(TOP)/1_synth.stamp $(TOP_FLOORPLAN_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/2_floorplan.odb \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/scripts/floorplan.tcl

top-place: top-floorplan
	@$(STAGE) $(TOP)/3_place.stamp --log $(TOP)/logs/3_place.log \
	  --inputs $(TOP)/2_floorplan.stamp $(TOP_PLACE_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/3_place.odb $(TOP)/3_place.def \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/dpx_top/place.tcl

top-cts: top-place
	@$(STAGE) $(TOP)/4_cts.stamp --log $(TOP)/logs/4_cts.log \
	  --inputs $(TOP)/3_place.stamp $(TOP_CTS_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/4_cts.odb \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/dpx_top/cts.tcl

# TOP_GRT_ALLOW_OVERFLOW=1 lets a congested global route through to detailed
# routing, and TOP_DROUTE_END_ITER ends detailed routing early (empty: the
# setting's 64); TOP_GRT_ITERATIONS bounds the congestion iterations (empty:
# the setting's 30). All are in the stamps, so every later make must repeat them.
TOP_GRT_ALLOW_OVERFLOW ?=
TOP_GRT_ITERATIONS ?=
TOP_DROUTE_END_ITER ?=

top-grt: top-cts
	@$(STAGE) $(TOP)/5_1_grt.stamp --log $(TOP)/logs/5_1_grt.log \
	  --inputs $(TOP)/4_cts.stamp $(TOP_GRT_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS) allow overflow $(TOP_GRT_ALLOW_OVERFLOW) iterations $(TOP_GRT_ITERATIONS)" --outputs $(TOP)/5_1_grt.odb \
	  -- env $(TOP_ENV) FLOW_GRT_ALLOW_OVERFLOW=$(TOP_GRT_ALLOW_OVERFLOW) FLOW_GRT_ITERATIONS=$(TOP_GRT_ITERATIONS) $(OPENROAD_RUN) flow/dpx_top/grt.tcl

top-route: top-grt
	@$(STAGE) $(TOP)/5_route.stamp --log $(TOP)/logs/5_route.log \
	  --inputs $(TOP)/5_1_grt.stamp $(TOP_ROUTE_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS) end iteration $(TOP_DROUTE_END_ITER)" --outputs $(TOP)/5_route.odb \
	  -- env $(TOP_ENV) FLOW_DROUTE_END_ITER=$(TOP_DROUTE_END_ITER) $(OPENROAD_RUN) flow/dpx_top/route.tcl

top-final-db: top-route
	@$(STAGE) $(TOP)/6_final.stamp --log $(TOP)/logs/6_final.log \
	  --inputs $(TOP)/5_route.stamp $(TOP_FINAL_SCRIPTS) $(TOP_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(TOP)/6_final.odb $(TOP)/6_final.def $(TOP)/6_final.spef $(TOP)/6_final.v \
	  -- env $(TOP_ENV) $(OPENROAD_RUN) flow/dpx_top/final.tcl

# LAYOUT
# The slice's own layout is merged into the top's GDS. Without it the top
# would stream an empty dpx_slice cell, so the step stops first. The fakeram
# macros have no layout in the kit and stay empty cells, as in a stock ORFS
# block. The layer file sits beside the DEF, because KLayout reads its LEF
# paths from the DEF's folder.
TOP_GDS_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(TOP_SRAM_LEF) $(SLICE_VIEWS)/dpx_slice.lef
TOP_GDS_CELLS := $(foreach vt,L R SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

top-gds: top-final-db
	@test -f $(TOP_SLICE_GDS) || { echo "top-gds: no slice layout at $(TOP_SLICE_GDS), so the top's GDS cannot be complete"; exit 1; }
	@$(STAGE) $(TOP)/6_gds.stamp --log $(TOP)/logs/6_gds.log \
	  --inputs $(TOP)/6_final.stamp flow/scripts/gds_vias.py $(TOP_SLICE_GDS) $(TOP_GDS_LEFS) \
	  --text "$(TOOL_VERSIONS) $(TOP_GDS_CELLS)" --outputs $(TOP)/6_final.gds \
	  -- $(SHELL) -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT_PLATFORM)/KLayout/asap7.lyt --output $(TOP)/klayout.lyt \
	    --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=dpx_top -rd in_def=$(TOP)/6_final.def \
	    -rd in_files="$(TOP_GDS_CELLS) $(TOP_SLICE_GDS)" -rd seal_file= -rd out_file=$(TOP)/6_final.gds \
	    -rd tech_file=$(TOP)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	    $(PYTHON_EXE) flow/scripts/gds_vias.py $(TOP)/6_final.gds dpx_top'

top-final: top-gds

# CHECKS AND PICTURES
top-check: top-place
	env DESIGN_NAME=dpx_top FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DB=$(TOP)/2_floorplan.odb \
	  $(OPENROAD_RUN) $(CHECK)
	env DESIGN_NAME=dpx_top FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=place FLOW_CHECK_DB=$(TOP)/3_place.odb \
	  $(OPENROAD_RUN) $(CHECK)

top-clock-check-grt: top-grt
	@$(SHELL) -c '$(call CLOCK_CHECK_RUNS,$(TOP_ENV),$(TOP),CLOCK_CHECK_DB=5_1_grt.odb)'

top-clock-check: top-final-db
	@$(SHELL) -c '$(call CLOCK_CHECK_RUNS,$(TOP_ENV),$(TOP),CLOCK_CHECK_DB=6_final.odb CLOCK_CHECK_SPEF=$(TOP)/6_final.spef)'

top-clock-check-test: top-grt
	@$(call CLOCK_CHECK_TEST,$(TOP_ENV),$(TOP))

top-image: top-place
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/3_place.def $(TOP)/dpx_top_place.png \
	  --platform $(KIT_PLATFORM) --lef $(TOP_SRAM_LEF) $(SLICE_VIEWS)/dpx_slice.lef

top-route-image: top-final-db
	$(PYTHON_EXE) flow/scripts/layout_image.py $(TOP)/6_final.def $(TOP)/dpx_top_route.png \
	  --platform $(KIT_PLATFORM) --lef $(TOP_SRAM_LEF) $(SLICE_VIEWS)/dpx_slice.lef
