PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM    = asap7
export DESIGN_NAME = dpx_top

# SOURCES
# The slice is a hardened block. Its RTL is not read: the instances resolve to
# the black box that the slice's Liberty view defines, whose ports the
# elaboration checks against each connection.
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES = $(PROJECT_ROOT)/rtl/dpx_pkg.sv \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/common/*.sv)) \
                       $(sort $(wildcard $(PROJECT_ROOT)/rtl/top/*.sv))
export SDC_FILE = $(PROJECT_ROOT)/constraints/dpx_top.sdc
export ABC_CLOCK_PERIOD_IN_PS = 941

# MACROS
SLICE_VIEWS ?= $(PROJECT_ROOT)/build/dpx_slice
BAND_MACRO = fakeram7_256x32
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/$(BAND_MACRO).lef $(SLICE_VIEWS)/dpx_slice.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/$(BAND_MACRO).lib $(SLICE_VIEWS)/dpx_slice_slow.lib

# SYNTHESIS
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# CORNERS FOR LATER ORFS STAGES
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BAND_MACRO).lib $(SLICE_VIEWS)/dpx_slice_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(PLATFORM_DIR)/lib/NLDM/$(BAND_MACRO).lib $(SLICE_VIEWS)/dpx_slice_fast.lib
