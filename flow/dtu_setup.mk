# ============================================================================
# dtu_setup.mk  -  ORFS synthesis configuration of the setup partition
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME     = dtu_setup
export DESIGN_NICKNAME = dtu_setup

export VERILOG_FILES   = $(SHARED_RTL) $(sort $(wildcard $(UNIT_DIR)/dtu_setup*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dtu_setup.sdc

export ADDITIONAL_LEFS = $(QUEUE_LEF)
export ADDITIONAL_LIBS = $(QUEUE_LIB)
