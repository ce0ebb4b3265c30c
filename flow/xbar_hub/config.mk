# ----------------------------------------------------------------------------
# config.mk : port hub synthesis settings
# ----------------------------------------------------------------------------

PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export PLATFORM        = asap7
export DESIGN_NAME     = xbar_hub
export DESIGN_NICKNAME = xbar_hub

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

export VERILOG_FILES        = $(sort $(wildcard $(PROJECT_ROOT)/rtl/hub_*.v)) \
                              $(PROJECT_ROOT)/rtl/xbar_hub.v \
                              $(PROJECT_ROOT)/rtl/lib/regfile_64x64.v \
                              $(PROJECT_ROOT)/rtl/lib/sram_256x32.v
export VERILOG_INCLUDE_DIRS = $(PROJECT_ROOT)/rtl
export SDC_FILE             = $(PROJECT_ROOT)/constraints/xbar_hub.sdc

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

export CORNER          = WC
export CORNERS         = slow fast
export ASAP7_USE_VT    = LVT RVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
                         $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Partitions route on M1 to M6; the top keeps M7.
export MIN_ROUTING_LAYER     = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER     = M6

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# Yosys maps to the full adder and half adder cells through this file, and
# they are slower at SS than the gates that ABC picks, so it is left empty.
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1176
export ABC_AREA                = 0
export SYNTH_ARGS              = -noabc

# Every module keeps its hierarchy and its cells their module's name, so
# ABC maps each module alone and the stages find the modules by name.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
