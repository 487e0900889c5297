# ============================================================================
# dtu_slice.mk  -  ORFS synthesis configuration of the depth slice
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME     = dtu_slice
export DESIGN_NICKNAME = dtu_slice

export VERILOG_FILES   = $(SHARED_RTL) $(sort $(wildcard $(UNIT_DIR)/dtu_slice*.sv))
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dtu_slice.sdc

export ADDITIONAL_LEFS = $(BANK_LEF)
export ADDITIONAL_LIBS = $(BANK_LIB)
