# ============================================================================
# dtu_top.mk  -  ORFS synthesis configuration of the top level
# ============================================================================

include $(dir $(lastword $(MAKEFILE_LIST)))common.mk

export DESIGN_NAME     = dtu_top
export DESIGN_NICKNAME = dtu_top
export VIEW_DIR       ?= $(PROJECT_ROOT)/views

# The partitions and the sensor stay black boxes. Their RTL is read for the
# port lists only, and the placed top takes their abstracts.
export VERILOG_FILES   = $(SHARED_RTL) \
                         $(sort $(wildcard $(UNIT_DIR)/dtu_setup*.sv)) \
                         $(sort $(wildcard $(UNIT_DIR)/dtu_slice*.sv)) \
                         $(sort $(wildcard $(UNIT_DIR)/dtu_top*.sv)) \
                         $(UNIT_DIR)/thermal_droop_sensor.sv
export SYNTH_BLACKBOXES = dtu_setup dtu_slice thermal_droop_sensor
export SDC_FILE        = $(PROJECT_ROOT)/constraints/dtu_top.sdc

# The memory views are read only so that the wrappers inside the black boxes
# elaborate.
export ADDITIONAL_LEFS = $(VIEW_DIR)/thermal_droop_sensor.lef
export ADDITIONAL_LIBS = $(VIEW_DIR)/thermal_droop_sensor_ss.lib $(BANK_LIB) $(QUEUE_LIB)
