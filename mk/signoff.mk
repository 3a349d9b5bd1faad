.PHONY: signoff signoff-scripts signoff-slice signoff-top signoff-views signoff-views-estimate \
  signoff-flat signoff-flat-estimate signoff-ir signoff-ir-estimate signoff-tests clean-signoff

# FLOW AND CHECK TARGETS
# Named here so that they can follow the flow and check makefiles.
SIGNOFF_FLOW_SLICE ?= slice-final slice-gds slice-abstract
SIGNOFF_FLOW_TOP ?= top-final
SIGNOFF_FLOW_CHECKS ?= slice-check top-check slice-clock-check top-clock-check
SIGNOFF_CHECKS ?= checks-scan checks-fourstate checks-slvt
# The scan and SLVT checks judge the final databases, the netlists that are
# handed over, since the tree stage reorders the chains and the repairs and
# ECOs add and swap cells after placement.
signoff signoff-scripts: export CHECK_STAGE := 6_final

# DATABASES
SIGNOFF_SLICE_DB ?= $(BUILD)/dpx_slice/6_final.odb
SIGNOFF_TOP_DB ?= $(BUILD)/dpx_top/6_final.odb
ESTIMATE_SLICE_DB ?= $(BUILD)/dpx_slice/3_place.odb
ESTIMATE_TOP_DB ?= $(BUILD)/dpx_top/3_place.odb
SIGNOFF_RC_RULES ?= $(KIT_PLATFORM)/rcx_patterns.rules
SIGNOFF_STA := sta -no_init -no_splash -threads 2 -exit
SIGNOFF_OPENROAD := openroad -no_init -exit

# SIGN-OFF RUNS
# One run covers every mode and corner of a level. The slice's run stays at
# signoff's own folder, where the top's check of its levels looks for it.
SIGNOFF_RUNS := $(BUILD)/signoff

signoff-slice signoff-top: signoff-%:
	@mkdir -p $(SIGNOFF_RUNS)
	signoff run signoff/dpx_$*.toml -j 2 --out $(SIGNOFF_RUNS)/dpx_$* > $(SIGNOFF_RUNS)/dpx_$*.log 2>&1; \
	  tail -1 $(SIGNOFF_RUNS)/dpx_$*.log; tail -1 $(SIGNOFF_RUNS)/dpx_$*.log | grep -q "^SIGNOFF PASS"

# NETLISTS AND PARASITICS
# One folder for the routed databases and one for the placed estimate, each
# with a netlist and a SPEF per level. Where the flow has extracted a level
# itself, its SPEF is taken.
SIGNOFF_VIEWS := $(BUILD)/signoff_views
ESTIMATE_VIEWS := $(BUILD)/signoff_views_estimate
SIGNOFF_SLICE_FLOW_SPEF ?= $(BUILD)/dpx_slice/6_final.spef
SIGNOFF_TOP_FLOW_SPEF ?= $(BUILD)/dpx_top/6_final.spef
VIEWS_SCRIPT := scripts/signoff/views.tcl
VIEWS_LIBS := $(KIT_TYPICAL_LIBS) $(KIT_SRAM_LIBS)

# signoff_views folder level database parasitics flow_spef
define signoff_views
$(1)/$(2).spef: $(3) $(VIEWS_SCRIPT) $(KIT)/kit.mk
	@mkdir -p $(1)
	@env VIEWS_DB=$(3) VIEWS_NETLIST=$(1)/$(2).v VIEWS_SPEF=$(1)/$(2).spef VIEWS_PARASITICS=$(4) \
	  VIEWS_FLOW_SPEF=$(5) VIEWS_LIBS="$(VIEWS_LIBS)" VIEWS_RC_RULES=$(SIGNOFF_RC_RULES) VIEWS_KIT=$(KIT) \
	  $(SIGNOFF_OPENROAD) $(VIEWS_SCRIPT) > $(1)/$(2).log 2>&1 || { tail -20 $(1)/$(2).log; exit 1; }
	@grep "^VIEWS" $(1)/$(2).log
endef
$(eval $(call signoff_views,$(SIGNOFF_VIEWS),dpx_slice,$(SIGNOFF_SLICE_DB),extracted,$(SIGNOFF_SLICE_FLOW_SPEF)))
$(eval $(call signoff_views,$(SIGNOFF_VIEWS),dpx_top,$(SIGNOFF_TOP_DB),extracted,$(SIGNOFF_TOP_FLOW_SPEF)))
$(eval $(call signoff_views,$(ESTIMATE_VIEWS),dpx_slice,$(ESTIMATE_SLICE_DB),estimated,))
$(eval $(call signoff_views,$(ESTIMATE_VIEWS),dpx_top,$(ESTIMATE_TOP_DB),estimated,))

signoff-views: $(SIGNOFF_VIEWS)/dpx_slice.spef $(SIGNOFF_VIEWS)/dpx_top.spef
signoff-views-estimate: $(ESTIMATE_VIEWS)/dpx_slice.spef $(ESTIMATE_VIEWS)/dpx_top.spef

# FLAT TIMING
# One session for each mode and corner, so that no corner's clock latency
# leaks into another's.
FLAT_SCRIPT := scripts/signoff/flat_timing.tcl
FLAT_SESSIONS := func-slow func-fast shift-slow shift-fast
SIGNOFF_FLAT := $(BUILD)/signoff_flat
ESTIMATE_FLAT := $(BUILD)/signoff_flat_estimate
FLAT_LIBS_slow := $(KIT_SLOW_LIBS) $(KIT_SRAM_LIBS)
FLAT_LIBS_fast := $(KIT_FAST_LIBS) $(KIT_SRAM_LIBS)

# flat_session folder views parasitics mode corner
flat_session = rm -rf $(1)/$(4)_$(5) && mkdir -p $(1)/$(4)_$(5) && \
  env SIGNOFF_MODE=$(4) SIGNOFF_ROLE=$(5) FLAT_PARASITICS=$(3) FLAT_REPORTS=$(1)/$(4)_$(5) \
  FLAT_LIBS="$(FLAT_LIBS_$(5))" FLAT_SDC=$(TOP_SDC) \
  FLAT_SLICE_NETLIST=$(2)/dpx_slice.v FLAT_TOP_NETLIST=$(2)/dpx_top.v \
  FLAT_SLICE_SPEF=$(2)/dpx_slice.spef FLAT_TOP_SPEF=$(2)/dpx_top.spef \
  $(SIGNOFF_STA) $(FLAT_SCRIPT) > $(1)/$(4)_$(5)/flat.log 2>&1; \
  status=$$?; grep -E "^FLAT (INFO [a-z]|PASS|FAIL)" $(1)/$(4)_$(5)/flat.log; \
  grep -q "^FLAT PASS" $(1)/$(4)_$(5)/flat.log && [ $$status -eq 0 ]

FLAT_TARGETS := $(addprefix signoff-flat-,$(FLAT_SESSIONS))
FLAT_ESTIMATE_TARGETS := $(addprefix signoff-flat-estimate-,$(FLAT_SESSIONS))
.PHONY: $(FLAT_TARGETS) $(FLAT_ESTIMATE_TARGETS)

$(FLAT_TARGETS): signoff-flat-%: signoff-views
	@$(call flat_session,$(SIGNOFF_FLAT),$(SIGNOFF_VIEWS),extracted,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

$(FLAT_ESTIMATE_TARGETS): signoff-flat-estimate-%: signoff-views-estimate
	@$(call flat_session,$(ESTIMATE_FLAT),$(ESTIMATE_VIEWS),estimated,$(word 1,$(subst -, ,$*)),$(word 2,$(subst -, ,$*)))

# Every session runs, and the target fails after them if one failed.
signoff-flat: $(FLAT_TARGETS)
signoff-flat-estimate:
	@status=0; for target in $(FLAT_ESTIMATE_TARGETS); do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# STATIC IR DROP
# At the typical corner, in the functional mode. The top's share is 2% from
# the assumed bumps to the slice pins, each slice's 1% from its M6 pins.
IR_SCRIPT := scripts/signoff/ir_drop.tcl
IR_VOLTAGE := 0.70
IR_LIMIT_TOP ?= 2.0
IR_LIMIT_SLICE ?= 1.0
IR_LIBS := $(KIT_TYPICAL_LIBS) $(KIT_SRAM_LIBS)
IR_SLICES := u_slice0 u_slice1 u_slice2 u_slice3
# Workload activity (VCD or SAIF) and its scope for each level. Without one the
# script's default activity is used and the figures are estimates.
IR_ACTIVITY_dpx_slice ?=
IR_ACTIVITY_SCOPE_dpx_slice ?=
IR_ACTIVITY_dpx_top ?=
IR_ACTIVITY_SCOPE_dpx_top ?=
SIGNOFF_IR := $(BUILD)/signoff_ir
ESTIMATE_IR := $(BUILD)/signoff_ir_estimate
FEEDS_SCRIPTS := scripts/signoff/top_bumps.tcl scripts/signoff/slice_feeds.tcl

# The top's feed points are the assumed bumps, and each placement of the slice
# is fed where the top's vias land on its pins.
# signoff_feeds folder top_database
define signoff_feeds
$(1)/feeds/VDD.csv: $(2) $(FEEDS_SCRIPTS)
	@mkdir -p $(1)/feeds
	@env FEEDS_DIR=$(1)/feeds FEEDS_TOP_DB=$(2) FEEDS_VOLTAGE=$(IR_VOLTAGE) \
	  $(SIGNOFF_OPENROAD) scripts/signoff/slice_feeds.tcl > $(1)/feeds/slice.log 2>&1 \
	  || { tail -5 $(1)/feeds/slice.log; exit 1; }
	@env FEEDS_DIR=$(1)/feeds FEEDS_TOP_DB=$(2) FEEDS_VOLTAGE=$(IR_VOLTAGE) \
	  $(SIGNOFF_OPENROAD) scripts/signoff/top_bumps.tcl > $(1)/feeds/bumps.log 2>&1 \
	  || { tail -5 $(1)/feeds/bumps.log; exit 1; }
	@grep -h -E "^(BUMPS|FEEDS)" $(1)/feeds/bumps.log $(1)/feeds/slice.log
endef
$(eval $(call signoff_feeds,$(SIGNOFF_IR),$(SIGNOFF_TOP_DB)))
$(eval $(call signoff_feeds,$(ESTIMATE_IR),$(ESTIMATE_TOP_DB)))

# ir_run folder level database parasitics spef sdc limit sources
ir_run = rm -rf $(1)/$(2) && mkdir -p $(1)/$(2) && \
  env SIGNOFF_MODE=func SIGNOFF_ROLE=typical IR_REPORTS=$(1)/$(2) IR_DB=$(3) IR_PARASITICS=$(4) IR_SPEF=$(5) \
  IR_SDC=$(6) IR_LIMIT_PCT=$(7) IR_SOURCES="$(8)" IR_VOLTAGE=$(IR_VOLTAGE) IR_LIBS="$(IR_LIBS)" IR_KIT=$(KIT) \
  IR_ACTIVITY="$(IR_ACTIVITY_$(2))" IR_ACTIVITY_SCOPE="$(IR_ACTIVITY_SCOPE_$(2))" \
  $(if $(filter dpx_top,$(2)),IR_BLOCK_POWER="dpx_slice $(1)/dpx_slice/power.txt") \
  $(SIGNOFF_OPENROAD) $(IR_SCRIPT) > $(1)/$(2)/ir.log 2>&1; \
  status=$$?; grep -E "^IR (INFO|PASS|FAIL)" $(1)/$(2)/ir.log; \
  grep -q "^IR PASS" $(1)/$(2)/ir.log && [ $$status -eq 0 ]

slice_sources = $(foreach slice,$(IR_SLICES),$(foreach net,VDD VSS,$(net) $(1)/feeds/$(slice)_$(net).csv))
top_sources = VDD $(1)/feeds/VDD.csv VSS $(1)/feeds/VSS.csv

.PHONY: signoff-ir-slice signoff-ir-top signoff-ir-estimate-slice signoff-ir-estimate-top

signoff-ir-slice: $(SIGNOFF_IR)/feeds/VDD.csv signoff-views
	@$(call ir_run,$(SIGNOFF_IR),dpx_slice,$(SIGNOFF_SLICE_DB),extracted,$(SIGNOFF_VIEWS)/dpx_slice.spef,$(SLICE_SDC),$(IR_LIMIT_SLICE),\
	  $(call slice_sources,$(SIGNOFF_IR)))

# The top takes each slice at the power of the slice's own run.
signoff-ir-top: $(SIGNOFF_IR)/feeds/VDD.csv signoff-views
	@$(call ir_run,$(SIGNOFF_IR),dpx_top,$(SIGNOFF_TOP_DB),extracted,$(SIGNOFF_VIEWS)/dpx_top.spef,$(TOP_SDC),$(IR_LIMIT_TOP),\
	  $(call top_sources,$(SIGNOFF_IR)))

signoff-ir-estimate-slice: $(ESTIMATE_IR)/feeds/VDD.csv
	@$(call ir_run,$(ESTIMATE_IR),dpx_slice,$(ESTIMATE_SLICE_DB),estimated,,$(SLICE_SDC),$(IR_LIMIT_SLICE),\
	  $(call slice_sources,$(ESTIMATE_IR)))

signoff-ir-estimate-top: $(ESTIMATE_IR)/feeds/VDD.csv
	@$(call ir_run,$(ESTIMATE_IR),dpx_top,$(ESTIMATE_TOP_DB),estimated,,$(TOP_SDC),$(IR_LIMIT_TOP),\
	  $(call top_sources,$(ESTIMATE_IR)))

signoff-ir:
	@status=0; for target in signoff-ir-slice signoff-ir-top; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status
signoff-ir-estimate:
	@status=0; for target in signoff-ir-estimate-slice signoff-ir-estimate-top; do \
	  $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# WHOLE SIGN-OFF
# Every level is rebuilt and judged, then the project's own checks run. Each
# step has a summary line and a log, and the run fails at the end if any
# step failed.
SIGNOFF_LOGS := $(BUILD)/signoff_steps
SIGNOFF_FLOW_STEPS := $(SIGNOFF_FLOW_SLICE) $(SIGNOFF_FLOW_TOP)
SIGNOFF_SCRIPT_STEPS := $(FLAT_TARGETS) signoff-ir-slice signoff-ir-top $(SIGNOFF_FLOW_CHECKS) $(SIGNOFF_CHECKS)

signoff:
	@MAKE="$(MAKE)" scripts/signoff/steps.sh $(SIGNOFF_LOGS) "$(SIGNOFF_FLOW_STEPS)" \
	  "signoff-slice signoff-top $(SIGNOFF_SCRIPT_STEPS)"

signoff-scripts:
	@MAKE="$(MAKE)" scripts/signoff/steps.sh $(SIGNOFF_LOGS)/scripts "" "$(SIGNOFF_SCRIPT_STEPS)"

# TESTS OF THE PROJECT'S CHECKS
# Each check must fail on a bad input, on the placed databases.
SIGNOFF_TESTS := $(BUILD)/signoff_tests
SIGNOFF_CASES := tests/cases/signoff

# expect_failure log message command
expect_failure = mkdir -p $(SIGNOFF_TESTS) && \
  if ( $(3) ) > $(1) 2>&1; then echo "passed a bad input, see $(1)"; exit 1; fi && \
  { grep -q "$(2)" $(1) || { echo "failed without '$(2)', see $(1)"; tail -5 $(1); exit 1; }; } && \
  grep -h -E "^(FLAT|IR) FAIL" $(1) | tail -1

.PHONY: signoff-test-flat-spef signoff-test-ir-limit signoff-test-ir-feeds signoff-test-ir-activity

# A sign-off session with the top's netlists and SPEF but no SPEF of the slice.
signoff-test-flat-spef: signoff-views-estimate
	@rm -rf $(SIGNOFF_TESTS)/flat_spef_views && mkdir -p $(SIGNOFF_TESTS)/flat_spef_views
	@ln -sr $(ESTIMATE_VIEWS)/dpx_slice.v $(ESTIMATE_VIEWS)/dpx_top.v $(ESTIMATE_VIEWS)/dpx_top.spef \
	  $(SIGNOFF_TESTS)/flat_spef_views/
	@$(call expect_failure,$(SIGNOFF_TESTS)/flat_spef.log,missing input FLAT_SLICE_SPEF,\
	  $(call flat_session,$(SIGNOFF_TESTS),$(SIGNOFF_TESTS)/flat_spef_views,extracted,func,slow))

# A slice held to 0.001% of the supply.
signoff-test-ir-limit: $(ESTIMATE_IR)/feeds/VDD.csv
	@$(call expect_failure,$(SIGNOFF_TESTS)/ir_limit.log,over 0.001%,\
	  $(call ir_run,$(SIGNOFF_TESTS),ir_limit,$(ESTIMATE_SLICE_DB),estimated,,$(SLICE_SDC),0.001,\
	  VDD $(ESTIMATE_IR)/feeds/u_slice0_VDD.csv))

# A feed file with three values on a line.
signoff-test-ir-feeds:
	@$(call expect_failure,$(SIGNOFF_TESTS)/ir_feeds.log,Expected four values,\
	  $(call ir_run,$(SIGNOFF_TESTS),ir_feeds,$(ESTIMATE_SLICE_DB),estimated,,$(SLICE_SDC),$(IR_LIMIT_SLICE),\
	  VDD $(SIGNOFF_CASES)/three_values.csv))

# A workload file that holds only the clock and the reset.
signoff-test-ir-activity: IR_ACTIVITY_ir_activity = $(SIGNOFF_CASES)/clock_and_reset.vcd
signoff-test-ir-activity: IR_ACTIVITY_SCOPE_ir_activity = tb/dut
signoff-test-ir-activity: $(ESTIMATE_IR)/feeds/VDD.csv
	@$(call expect_failure,$(SIGNOFF_TESTS)/ir_activity.log,of the pins annotated,\
	  $(call ir_run,$(SIGNOFF_TESTS),ir_activity,$(ESTIMATE_SLICE_DB),estimated,,$(SLICE_SDC),$(IR_LIMIT_SLICE),\
	  VDD $(ESTIMATE_IR)/feeds/u_slice0_VDD.csv))

signoff-tests: signoff-test-flat-spef signoff-test-ir-limit signoff-test-ir-feeds signoff-test-ir-activity

clean-signoff:
	rm -rf $(SIGNOFF_VIEWS) $(ESTIMATE_VIEWS) $(SIGNOFF_FLAT) $(ESTIMATE_FLAT) $(SIGNOFF_IR) $(ESTIMATE_IR) \
	  $(SIGNOFF_LOGS) $(SIGNOFF_TESTS)
