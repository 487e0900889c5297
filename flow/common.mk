# ============================================================================
# common.mk  -  ORFS synthesis settings shared by every level
# ============================================================================

export PLATFORM        = asap7
export PROJECT_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export UNIT_DIR       ?= $(PROJECT_ROOT)/rtl

# ============================================================================
# Libraries
# ============================================================================
# The slow corner maps the logic. LVT comes first, so flops and clock buffers
# are LVT, and SLVT is offered to the mapper for the few longest paths.
export CORNER          = WC
export ASAP7_USE_VT    = LVT RVT SLVT

# ============================================================================
# Synthesis
# ============================================================================
# An empty adder map and no ABC pass inside synth keep carry chains out of
# the slow FAx1 and HAxp5 cells.
export ADDER_MAP_FILE  =
export SYNTH_ARGS      = -noabc
export SYNTH_HIERARCHICAL = 0
export SYNTH_HDL_FRONTEND = slang
export ABC_CLOCK_PERIOD_IN_PS = 909

export SHARED_RTL = $(PROJECT_ROOT)/rtl/dtu_pkg.sv \
                    $(PROJECT_ROOT)/rtl/dtu_sram_256x128.sv \
                    $(PROJECT_ROOT)/rtl/dtu_sram_128x64.sv \
                    $(PROJECT_ROOT)/rtl/dtu_clock_gate.sv \
                    $(PROJECT_ROOT)/rtl/dtu_sync.sv \
                    $(PROJECT_ROOT)/rtl/dtu_reset_sync.sv

# ============================================================================
# Memories
# ============================================================================
export RAM_DIR  = $(FLOW_HOME)/platforms/asap7
export BANK_LEF = $(RAM_DIR)/lef/fakeram_256x128.lef
export BANK_LIB = $(RAM_DIR)/lib/NLDM/fakeram_256x128.lib
export QUEUE_LEF = $(RAM_DIR)/lef/fakeram7_128x64.lef
export QUEUE_LIB = $(RAM_DIR)/lib/NLDM/fakeram7_128x64.lib
