# PROJECT CHECKS
.PHONY: checks checks-test checks-scan checks-scan-slice checks-scan-top checks-scan-test \
        checks-fourstate checks-fourstate-slice checks-fourstate-top checks-fourstate-test \
        checks-slvt checks-slvt-slice checks-slvt-top checks-slvt-test

# make signoff runs them on the final databases (CHECK_STAGE=6_final), and
# the tests on the placed ones.
CHECKS := $(BUILD)/checks
CHECK_STAGE ?= 3_place
CHECK_SLICE_DB ?= $(BUILD)/dpx_slice/$(CHECK_STAGE).odb
CHECK_TOP_DB ?= $(BUILD)/dpx_top/$(CHECK_STAGE).odb
CHECK_THREADS ?= 3
CHECK_OPENROAD := openroad -no_init -exit
CHECK_PYTHON := python3

checks: checks-scan checks-fourstate checks-slvt

checks-test: checks-scan-test checks-fourstate-test checks-slvt-test

# SCAN SHIFT
SCAN := $(CHECKS)/scan/$(CHECK_STAGE)
CELL_MODELS := $(CHECKS)/cells/asap7_cells.v
SCAN_MODELS := $(CELL_MODELS) scripts/checks/icg_model.v $(MODEL_FILES)
SCAN_VERILATOR := verilator --cc --exe --build -j $(CHECK_THREADS) --prefix Vscan -O3 -CFLAGS -O1 \
  -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN -Wno-UNOPTFLAT
SCAN_SHIFT := $(CHECK_PYTHON) scripts/checks/scan_shift.py

checks-scan: checks-scan-slice checks-scan-top

# The Liberty import leaves out the clock gate, whose model is written by hand.
$(CELL_MODELS): $(KIT)/kit.mk
	@test -n "$(KIT_TYPICAL_LIBS)" || { echo "no typical Liberty in $(KIT)/kit.mk"; exit 1; }
	@mkdir -p $(@D)
	yosys -q -l $(@D)/yosys.log -p "$(foreach lib,$(KIT_TYPICAL_LIBS),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $@"

$(SCAN)/dpx_slice/netlist.v $(SCAN)/dpx_slice/chains.txt &: $(CHECK_SLICE_DB) scripts/checks/scan_netlist.tcl
	@mkdir -p $(SCAN)/dpx_slice
	env CHECK_DB=$(CHECK_SLICE_DB) CHECK_OUT=$(SCAN)/dpx_slice \
	  $(CHECK_OPENROAD) scripts/checks/scan_netlist.tcl > $(SCAN)/dpx_slice/netlist.log 2>&1

$(SCAN)/dpx_top/netlist.v $(SCAN)/dpx_top/chains.txt &: $(CHECK_TOP_DB) $(SCAN)/dpx_slice/chains.txt scripts/checks/scan_netlist.tcl
	@mkdir -p $(SCAN)/dpx_top
	env CHECK_DB=$(CHECK_TOP_DB) CHECK_OUT=$(SCAN)/dpx_top CHECK_BLOCK_CHAINS="dpx_slice $(SCAN)/dpx_slice/chains.txt" \
	  $(CHECK_OPENROAD) scripts/checks/scan_netlist.tcl > $(SCAN)/dpx_top/netlist.log 2>&1

$(SCAN)/dpx_slice/obj/scan_sim: $(SCAN)/dpx_slice/netlist.v $(SCAN_MODELS) scripts/checks/scan_harness.cpp
	rm -rf $(@D)
	$(SCAN_VERILATOR) --top-module dpx_slice --Mdir $(@D) -o scan_sim $(SCAN_MODELS) $< \
	  scripts/checks/scan_harness.cpp > $(SCAN)/dpx_slice/verilator.log 2>&1

# The slice netlist stands in every slice instance of the top.
$(SCAN)/dpx_top/obj/scan_sim: $(SCAN)/dpx_top/netlist.v $(SCAN)/dpx_slice/netlist.v $(SCAN_MODELS) scripts/checks/scan_harness.cpp
	rm -rf $(@D)
	$(SCAN_VERILATOR) -CFLAGS -DHAS_AXI_CLOCK --top-module dpx_top --Mdir $(@D) -o scan_sim $(SCAN_MODELS) \
	  $(SCAN)/dpx_slice/netlist.v $< scripts/checks/scan_harness.cpp > $(SCAN)/dpx_top/verilator.log 2>&1

checks-scan-slice: $(SCAN)/dpx_slice/obj/scan_sim $(SCAN)/dpx_slice/chains.txt
	$(SCAN_SHIFT) --design dpx_slice --chains $(SCAN)/dpx_slice/chains.txt --simulator $< --work $(SCAN)/dpx_slice/run

checks-scan-top: $(SCAN)/dpx_top/obj/scan_sim $(SCAN)/dpx_top/chains.txt
	$(SCAN_SHIFT) --design dpx_top --chains $(SCAN)/dpx_top/chains.txt --simulator $< --work $(SCAN)/dpx_top/run

# Chain 1 of the slice loses one link in a copy of its database, and both
# the trace and the shift must report it.
SCAN_BROKEN := $(CHECKS)/scan_broken

checks-scan-test: $(CELL_MODELS)
	@mkdir -p $(SCAN_BROKEN)
	env CHECK_SOURCE_DB=$(CHECK_SLICE_DB) CHECK_BROKEN_DB=$(SCAN_BROKEN)/broken.odb \
	  $(CHECK_OPENROAD) tests/cases/checks/break_scan_link.tcl > $(SCAN_BROKEN)/break.log 2>&1
	env CHECK_DB=$(SCAN_BROKEN)/broken.odb CHECK_OUT=$(SCAN_BROKEN) \
	  $(CHECK_OPENROAD) scripts/checks/scan_netlist.tcl > $(SCAN_BROKEN)/netlist.log 2>&1
	rm -rf $(SCAN_BROKEN)/obj
	$(SCAN_VERILATOR) --top-module dpx_slice --Mdir $(SCAN_BROKEN)/obj -o scan_sim $(SCAN_MODELS) \
	  $(SCAN_BROKEN)/netlist.v scripts/checks/scan_harness.cpp > $(SCAN_BROKEN)/verilator.log 2>&1
	@if $(SCAN_SHIFT) --design broken --chains $(SCAN_BROKEN)/chains.txt --simulator $(SCAN_BROKEN)/obj/scan_sim \
	    --work $(SCAN_BROKEN)/run > $(SCAN_BROKEN)/result.txt 2>&1; then \
	  cat $(SCAN_BROKEN)/result.txt; echo "scan_shift passed a broken chain"; exit 1; fi
	@cat $(SCAN_BROKEN)/result.txt
	@grep -Eq '^ +1 .*broken:.*(pattern never seen|pattern after|bits differ)' $(SCAN_BROKEN)/result.txt || \
	  { echo "scan_shift did not report chain 1 in both trace and shift"; exit 1; }
	@grep -q '^FAIL scan_shift broken' $(SCAN_BROKEN)/result.txt
	@echo "scan_shift failed on the broken chain, as it must"

# RESET STATE
RESET := $(CHECKS)/reset
RESET_STATE := $(CHECK_PYTHON) scripts/checks/reset_state.py
RESET_SLICE_FILES := rtl/dpx_pkg.sv $(sort $(wildcard rtl/common/*.sv)) $(sort $(wildcard rtl/slice/*.sv))
RESET_TOP_FILES := $(RESET_SLICE_FILES) $(sort $(wildcard rtl/top/*.sv))
RESET_MODELS := $(MODEL_FILES) scripts/checks/icg_model.v

checks-fourstate: checks-fourstate-slice checks-fourstate-top

checks-fourstate-slice:
	$(RESET_STATE) --design dpx_slice --top-file rtl/slice/dpx_slice.sv --work $(RESET)/dpx_slice \
	  $(RESET_SLICE_FILES) $(RESET_MODELS)

checks-fourstate-top:
	$(RESET_STATE) --design dpx_top --top-file rtl/top/dpx_top.sv --work $(RESET)/dpx_top \
	  $(RESET_TOP_FILES) $(RESET_MODELS)

# The cell writer's skid flag loses its reset, which must leave buf_link_valid unknown.
RESET_BROKEN_MODULE := tests/cases/checks/dpx_cell_writer.sv

checks-fourstate-test:
	@if $(RESET_STATE) --design dpx_slice --top-file rtl/slice/dpx_slice.sv --work $(CHECKS)/reset_broken \
	    $(filter-out rtl/slice/dpx_cell_writer.sv,$(RESET_SLICE_FILES)) $(RESET_BROKEN_MODULE) $(RESET_MODELS) \
	    > $(CHECKS)/reset_broken.txt 2>&1; then \
	  cat $(CHECKS)/reset_broken.txt; echo "reset_state passed a register without reset"; exit 1; fi
	@grep -v '^ \+[0-9]\+  ' $(CHECKS)/reset_broken.txt
	@grep -q '^UNKNOWN buf_link_valid' $(CHECKS)/reset_broken.txt || \
	  { echo "reset_state did not name buf_link_valid"; exit 1; }
	@echo "reset_state failed on the register without reset, as it must"

# SLVT SHARE
SLVT := $(CHECKS)/slvt/$(CHECK_STAGE)
SLVT_SHARE_MAX ?= 35
SLVT_SHARE := $(CHECK_OPENROAD) scripts/checks/vt_share.tcl

checks-slvt: checks-slvt-slice checks-slvt-top

checks-slvt-slice:
	@mkdir -p $(SLVT)
	env CHECK_DB=$(CHECK_SLICE_DB) CHECK_SLVT_MAX=$(SLVT_SHARE_MAX) CHECK_COUNTS=$(SLVT)/dpx_slice.txt \
	  $(SLVT_SHARE) 2>&1 | tee $(SLVT)/dpx_slice.log | grep -E '^(PASS|FAIL|slvt_share)'; exit $${PIPESTATUS[0]}

checks-slvt-top: checks-slvt-slice
	env CHECK_DB=$(CHECK_TOP_DB) CHECK_SLVT_MAX=$(SLVT_SHARE_MAX) CHECK_COUNTS=$(SLVT)/dpx_top.txt \
	  CHECK_BLOCK_COUNTS="dpx_slice $(SLVT)/dpx_slice.txt" \
	  $(SLVT_SHARE) 2>&1 | tee $(SLVT)/dpx_top.log | grep -E '^(PASS|FAIL|slvt_share)'; exit $${PIPESTATUS[0]}

# A lower cap must fail the slice, and a block count of SLVT cells only must fail the top.
checks-slvt-test:
	@mkdir -p $(CHECKS)/slvt_test
	@if env CHECK_DB=$(CHECK_SLICE_DB) CHECK_SLVT_MAX=20 CHECK_COUNTS=$(CHECKS)/slvt_test/low_cap.txt \
	    $(SLVT_SHARE) > $(CHECKS)/slvt_test/low_cap.log 2>&1; then \
	  echo "slvt_share passed the slice under a cap of 20%"; exit 1; fi
	@grep "^FAIL slvt_share: SLVT share of the level's own cells" $(CHECKS)/slvt_test/low_cap.log
	@if env CHECK_DB=$(CHECK_TOP_DB) CHECK_SLVT_MAX=$(SLVT_SHARE_MAX) CHECK_COUNTS=$(CHECKS)/slvt_test/doctored.txt \
	    CHECK_BLOCK_COUNTS="dpx_slice tests/cases/checks/slice_all_slvt.txt" \
	    $(SLVT_SHARE) > $(CHECKS)/slvt_test/doctored.log 2>&1; then \
	  echo "slvt_share passed the top with slices of SLVT cells only"; exit 1; fi
	@grep "^FAIL slvt_share: SLVT share with the hardened blocks' cells" $(CHECKS)/slvt_test/doctored.log
	@echo "slvt_share failed on both doctored inputs, as it must"
