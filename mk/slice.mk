.PHONY: slice-synth slice-floorplan slice-place slice-cts slice-grt slice-route slice-route-repair slice-eco slice-eco-grt slice-eco-route slice-eco-fix slice-final slice-gds \
  slice-abstract slice-views-place slice-views-grt slice-check slice-image slice-route-image slice-clock-check slice-clock-check-grt \
  slice-clock-check-test slice-gds-test

# SLICE
SLICE := $(BUILD)/dpx_slice
SLICE_SDC := constraints/dpx_slice.sdc
SLICE_RTL := rtl/dpx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
# The back-end settings are left out of the placement stages' inputs, so a
# change there restarts the flow at the clock tree.
SLICE_FRONT_SETTINGS := $(sort $(filter-out flow/dpx_slice/backend.tcl flow/dpx_slice/routing.tcl,$(wildcard flow/dpx_slice/*)))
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
	  --inputs $(SLICE)/1_synth.stamp $(FLOORPLAN_SCRIPTS) $(SLICE_FRONT_SETTINGS) $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/2_floorplan.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/floorplan.tcl

slice-place: slice-floorplan
	@$(STAGE) $(SLICE)/3_place.stamp --log $(SLICE)/logs/3_place.log \
	  --inputs $(SLICE)/2_floorplan.stamp $(PLACE_SCRIPTS) $(SLICE_FRONT_SETTINGS) $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/3_place.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/place.tcl

# CLOCK TREE TO GDS
SLICE_BACKEND_SCRIPTS := $(addprefix flow/scripts/,load.tcl checks.tcl stage_report.tcl)
SLICE_CTS_SETTINGS := $(filter-out flow/dpx_slice/routing.tcl,$(wildcard flow/dpx_slice/*))

slice-cts: slice-place
	@$(STAGE) $(SLICE)/4_cts.stamp --log $(SLICE)/logs/4_cts.log \
	  --inputs $(SLICE)/3_place.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/cts.tcl flow/scripts/scan_reorder.tcl $(sort $(SLICE_CTS_SETTINGS)) $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/4_cts.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/cts.tcl

# GRT_ALLOW_OVERFLOW=1 lets a congested global route through to detailed
# routing. It is in the stamp, so every later make must repeat it.
GRT_ALLOW_OVERFLOW ?=

slice-grt: slice-cts
	@$(STAGE) $(SLICE)/5_1_grt.stamp --log $(SLICE)/logs/5_1_grt.log \
	  --inputs $(SLICE)/4_cts.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/grt.tcl flow/scripts/grt_checks.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS) allow overflow $(GRT_ALLOW_OVERFLOW)" --outputs $(SLICE)/5_1_grt.odb \
	  -- env $(SLICE_ENV) FLOW_GRT_ALLOW_OVERFLOW=$(GRT_ALLOW_OVERFLOW) $(OPENROAD_RUN) flow/scripts/grt.tcl

# DROUTE_END_ITER ends detailed routing early (empty: the setting's 64).
DROUTE_END_ITER ?=

slice-route: slice-grt
	@$(STAGE) $(SLICE)/5_route.stamp --log $(SLICE)/logs/5_route.log \
	  --inputs $(SLICE)/5_1_grt.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/route.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS) end iteration $(DROUTE_END_ITER)" --outputs $(SLICE)/5_route.odb \
	  -- env $(SLICE_ENV) FLOW_DROUTE_END_ITER=$(DROUTE_END_ITER) $(OPENROAD_RUN) flow/scripts/route.tcl

# The repair runs the router again on the routed database, so a route ended
# early by DROUTE_END_ITER gets its last violations worked off.
slice-route-repair: slice-route
	@$(STAGE) $(SLICE)/5_route_repair.stamp --log $(SLICE)/logs/5_route_repair.log \
	  --inputs $(SLICE)/5_route.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/route_repair.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/5_route_repair.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/route_repair.tcl

# The ECO repairs timing on the routed block by Vt swaps alone, so every
# wire stays as routed.
slice-eco: slice-route-repair
	@$(STAGE) $(SLICE)/5_eco.stamp --log $(SLICE)/logs/5_eco.log \
	  --inputs $(SLICE)/5_route_repair.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/eco.tcl flow/scripts/eco_apply.tcl flow/scripts/extract.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/5_eco.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/eco.tcl

# A second ECO, not part of the flow to GDS: it adds and resizes cells on the
# extracted wires, legalizes only those and routes their nets again over the
# routed block, in a global-route, a detailed-route and a fix stage. Its
# global route detours hundreds of the new nets, so the final stage keeps
# the Vt-swap ECO.
slice-eco-grt: slice-eco
	@$(STAGE) $(SLICE)/5_eco_grt.stamp --log $(SLICE)/logs/5_eco_grt.log \
	  --inputs $(SLICE)/5_eco.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/eco_route.tcl flow/scripts/extract.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/5_eco_grt.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/eco_route.tcl

slice-eco-route: slice-eco-grt
	@$(STAGE) $(SLICE)/5_eco_route.stamp --log $(SLICE)/logs/5_eco_route.log \
	  --inputs $(SLICE)/5_eco_grt.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/eco_droute.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/5_eco_route.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/eco_droute.tcl

slice-eco-fix: slice-eco-route
	@$(STAGE) $(SLICE)/5_eco_fix.stamp --log $(SLICE)/logs/5_eco_fix.log \
	  --inputs $(SLICE)/5_eco_route.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/eco_fix.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" --outputs $(SLICE)/5_eco_fix.odb \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/eco_fix.tcl

slice-final: slice-eco
	@$(STAGE) $(SLICE)/6_final.stamp --log $(SLICE)/logs/6_final.log \
	  --inputs $(SLICE)/5_eco.stamp $(SLICE_BACKEND_SCRIPTS) flow/scripts/final.tcl flow/scripts/fill.tcl flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" \
	  --outputs $(SLICE)/6_final.odb $(SLICE)/6_final.def $(SLICE)/6_final.spef $(SLICE)/6_final.v \
	  -- env $(SLICE_ENV) $(OPENROAD_RUN) flow/scripts/final.tcl

# GDS
# The layer file sits beside the DEF, because KLayout reads its LEF paths
# from the DEF's folder. The platform has no layout for the fakeram macros,
# so they stay empty cells.
SLICE_LEFS := $(KIT_PLATFORM)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(KIT_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SLICE_SRAMS),$(KIT_PLATFORM)/lef/$(sram).lef)
SLICE_GDS_CELLS := $(foreach vt,L R SL,$(KIT_PLATFORM)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

slice-gds: slice-final
	@$(STAGE) $(SLICE)/6_gds.stamp --log $(SLICE)/logs/6_gds.log \
	  --inputs $(SLICE)/6_final.stamp flow/scripts/gds_vias.py \
	  --text "$(TOOL_VERSIONS) $(SLICE_LEFS) $(SLICE_GDS_CELLS)" --outputs $(SLICE)/6_final.gds \
	  -- $(SHELL) -c '$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	    --template $(KIT_PLATFORM)/KLayout/asap7.lyt --output $(SLICE)/klayout.lyt \
	    --lef-files $(SLICE_LEFS) --reference-dir $(SLICE) && \
	    GDS_ALLOW_EMPTY="fakeram.*" klayout -zz -rd design_name=dpx_slice -rd in_def=$(SLICE)/6_final.def \
	    -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$(SLICE)/6_final.gds \
	    -rd tech_file=$(SLICE)/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py && \
	    $(PYTHON_EXE) flow/scripts/gds_vias.py $(SLICE)/6_final.gds dpx_slice'

# The via check must fail on a GDS streamed with the layer file in another
# folder than the DEF, where KLayout finds no LEF and drops the vias.
slice-gds-test: slice-final
	@mkdir -p $(SLICE)/check_test/elsewhere
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(KIT_PLATFORM)/KLayout/asap7.lyt \
	  --output $(SLICE)/check_test/elsewhere/klayout.lyt --lef-files $(SLICE_LEFS) --reference-dir $(SLICE)/check_test/elsewhere
	@GDS_ALLOW_EMPTY=".*" klayout -zz -rd design_name=dpx_slice -rd in_def=$(SLICE)/6_final.def \
	  -rd in_files="$(SLICE_GDS_CELLS)" -rd seal_file= -rd out_file=$(SLICE)/check_test/no_vias.gds \
	  -rd tech_file=$(SLICE)/check_test/elsewhere/klayout.lyt -rd layer_map= -r $(FLOW_HOME)/util/def2stream.py \
	  > $(SLICE)/check_test/no_vias.log 2>&1 || true
	@if $(PYTHON_EXE) flow/scripts/gds_vias.py $(SLICE)/check_test/no_vias.gds dpx_slice > $(SLICE)/check_test/gds_vias.log 2>&1; then \
	  echo "gds_vias passed a GDS without vias"; exit 1; fi
	@tail -1 $(SLICE)/check_test/gds_vias.log
	@echo "gds_vias failed on the GDS streamed from the wrong folder, as it must"

# VIEWS
# One session a corner, so that each view keeps its own clock-to-output.
slice-abstract: slice-final
	@$(STAGE) $(SLICE)/abstract.stamp --log $(SLICE)/logs/abstract.log \
	  --inputs $(SLICE)/6_final.stamp $(ABSTRACT_SCRIPTS) flow/dpx_slice $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" \
	  --outputs $(SLICE)/dpx_slice.lef $(foreach c,slow typical fast,$(SLICE)/dpx_slice_$(c).lib) \
	  -- $(SHELL) -c 'for corner in slow typical fast; do \
	    env $(SLICE_ENV) FLOW_CORNERS=$$corner SIGNOFF_ROLE=$$corner SDC_FOR_VIEWS=1 \
	    $(OPENROAD_RUN) flow/scripts/abstract.tcl || exit 1; done'

# CLOCK CHECK
slice-clock-check-grt: slice-grt
	@$(SHELL) -c '$(call CLOCK_CHECK_RUNS,$(SLICE_ENV),$(SLICE),CLOCK_CHECK_DB=5_1_grt.odb)'

slice-clock-check: slice-final
	@$(SHELL) -c '$(call CLOCK_CHECK_RUNS,$(SLICE_ENV),$(SLICE),CLOCK_CHECK_DB=6_final.odb CLOCK_CHECK_SPEF=$(SLICE)/6_final.spef)'

slice-clock-check-test: slice-grt
	@$(call CLOCK_CHECK_TEST,$(SLICE_ENV),$(SLICE))

# EARLY VIEWS
# Views of the slice before it is routed: of the placed slice, so that the
# top can be synthesized and placed, and of the globally routed slice, whose
# arcs carry the slice's own clock tree, so that the top's tree stage and
# hold repair can run too:
#   make top-grt SLICE_VIEWS=build/dpx_slice/views_grt TOP_SLICE_PREREQ=slice-views-grt
# The arguments are the stage (place or grt) and its database's stamp. One
# session a corner, so that each view keeps its own clock-to-output.
SLICE_EARLY_VIEWS = $(STAGE) $(SLICE)/views_$(1)/views.stamp --log $(SLICE)/logs/views_$(1).log \
	  --inputs $(2) flow/scripts/load.tcl flow/scripts/checks.tcl flow/scripts/abstract_early.tcl \
	    $(SLICE_FRONT_SETTINGS) $(SLICE_SDC) $(KIT) \
	  --text "$(TOOL_VERSIONS)" \
	  --outputs $(SLICE)/views_$(1)/dpx_slice.lef $(foreach c,slow typical fast,$(SLICE)/views_$(1)/dpx_slice_$(c).lib) \
	  -- $(SHELL) -c 'for corner in slow typical fast; do \
	    env $(SLICE_ENV) FLOW_CORNERS=$$corner SIGNOFF_ROLE=$$corner FLOW_VIEWS=$(SLICE)/views_$(1) FLOW_VIEWS_FROM=$(1) \
	    SDC_FOR_VIEWS=1 $(OPENROAD_RUN) flow/scripts/abstract_early.tcl || exit 1; done'

slice-views-place: slice-place
	@$(call SLICE_EARLY_VIEWS,place,$(SLICE)/3_place.stamp)

slice-views-grt: slice-grt
	@$(call SLICE_EARLY_VIEWS,grt,$(SLICE)/5_1_grt.stamp)

slice-check: slice-place
	env DESIGN_NAME=dpx_slice FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=floorplan FLOW_CHECK_DB=$(SLICE)/2_floorplan.odb \
	  $(OPENROAD_RUN) $(CHECK)
	env DESIGN_NAME=dpx_slice FLOW_KIT=$(KIT) FLOW_CHECK_STAGE=place FLOW_CHECK_DB=$(SLICE)/3_place.odb \
	  $(OPENROAD_RUN) $(CHECK)

slice-route-image: slice-final
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/6_final.def $(SLICE)/dpx_slice_route.png --routed \
	  --platform $(KIT_PLATFORM) --lef $(foreach sram,$(SLICE_SRAMS),$(KIT_PLATFORM)/lef/$(sram).lef)

slice-image: slice-place
	$(PYTHON_EXE) flow/scripts/layout_image.py $(SLICE)/3_place.def $(SLICE)/dpx_slice_place.png \
	  --platform $(KIT_PLATFORM) --lef $(foreach sram,$(SLICE_SRAMS),$(KIT_PLATFORM)/lef/$(sram).lef)

