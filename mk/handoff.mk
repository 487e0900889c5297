# ============================================================================
# handoff.mk  -  hand-off views collected by level and kind
# ============================================================================

# HANDOFF_FROM may name the route folder of another build, which is then only
# read, since no rule of this build names its files.
HANDOFF_DIR     ?= build/handoff
HANDOFF_FROM    ?= $(ROUTE_DIR)
MODE_SDC_DIR    ?= build/modes
HANDOFF_THREADS ?= 2
HANDOFF_LEVELS  := dtu_top dtu_setup dtu_slice
HANDOFF_MODES   := func shift
HANDOFF_CORNERS := SS TT FF
HANDOFF_COMMIT   = $(shell git describe --always --dirty 2> /dev/null)

# ============================================================================
# Constraints by mode
# ============================================================================
# The level's SDC is read in each sign-off mode on the routed database with
# its parasitics at every corner, and written out with its clocks and port
# budgets resolved, so that it needs neither DTU_MODE nor the sign-off
# command's own Tcl procedures. One openroad run a mode.
$(foreach c,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_dtu_slice_$(c) := $(LIBS_dtu_slice)))
$(foreach c,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_dtu_setup_$(c) := $(LIBS_dtu_setup)))
$(foreach c,$(HANDOFF_CORNERS),$(eval HANDOFF_LIBS_dtu_top_$(c) := $(SENSOR_LIB_$(c)) \
  $(HANDOFF_FROM)/dtu_setup/views/dtu_setup_$(c).lib $(HANDOFF_FROM)/dtu_slice/views/dtu_slice_$(c).lib))

handoff_libs = $(sort $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_LIBS_$(1)_$(c))))

# The top's session reads the partitions as views, without their memories,
# whose derates the top's files then carry for a flat run.
HANDOFF_MEMORIES_dtu_top := $(CHECK_MEMORIES)

# A constraint that matches nothing fails the run. The kit's corners
# differ in a few arcs (STA-1111), which is no fault of the constraints.
# $(1) level, $(2) mode
define mode_sdc_rules
$(MODE_SDC_DIR)/$(1)/$(1)_$(2).sdc: $(HANDOFF_FROM)/$(1)/final.odb $(HANDOFF_FROM)/$(1)/final.spef \
  constraints/$(1).sdc $(LOAD_SCRIPTS) scripts/mode_sdc.tcl scripts/checks/check_common.tcl $(call handoff_libs,$(1))
	@mkdir -p $$(@D)
	@echo "handoff: $(1) $(2) constraints"
	@LEVEL=$(1) STAGE_DIR=$(MODE_SDC_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(HANDOFF_THREADS) \
	  DESIGN_IN=$(HANDOFF_FROM)/$(1)/final.odb SPEF=$(HANDOFF_FROM)/$(1)/final.spef \
	  SDC=constraints/$(1).sdc DTU_MODE=$(2) CORNERS="$(HANDOFF_CORNERS)" MACRO_LIBS="$(HANDOFF_LIBS_$(1)_SS)" \
	  $(foreach c,$(HANDOFF_CORNERS),MACRO_LIBS_$(c)="$(HANDOFF_LIBS_$(1)_$(c))") SDC_OUT=$$@.new \
	  MEMORIES="$(HANDOFF_MEMORIES_$(1))" \
	  openroad -exit -no_init -threads $(HANDOFF_THREADS) scripts/mode_sdc.tcl \
	  > $(MODE_SDC_DIR)/$(1)/$(2).log 2>&1 \
	  || { tail -20 $(MODE_SDC_DIR)/$(1)/$(2).log; rm -f $$@.new; exit 1; }
	@! grep -E "^(Error|\[ERROR)|$(STA_NO_MATCH)" $(MODE_SDC_DIR)/$(1)/$(2).log | grep -v "STA-1111"
	@mv $$@.new $$@
endef

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES),$(eval $(call mode_sdc_rules,$(level),$(mode)))))

# ============================================================================
# Checks of the top's constraints
# ============================================================================
# Each mode's file is read on the top's routed netlist with the partitions'
# views at SS. It must carry the memories' 10% derates, and leave no
# register behind a root gate without a clock. The files are read as built,
# so the check fails on a missing one rather than building it.
HANDOFF_SDC_CHECK = python3 $(CHECK_SCRIPTS)/handoff_sdc.py --top dtu_top --netlist $(HANDOFF_FROM)/dtu_top/final.v \
                    $(foreach lib,$(HANDOFF_LIBS_dtu_top_SS),--macro-lib $(lib)) --corner SS \
                    $(foreach memory,$(CHECK_MEMORIES),--memory $(memory)) --threads $(HANDOFF_THREADS)
top_mode_sdc      = $(MODE_SDC_DIR)/dtu_top/dtu_top_$(1).sdc

.PHONY: handoff-sdc test-handoff-sdc
handoff-sdc:
	$(HANDOFF_SDC_CHECK) $(foreach mode,$(HANDOFF_MODES),--sdc $(mode)=$(call top_mode_sdc,$(mode))) \
	  --out $(CHECKS_DIR)/handoff_sdc

# Bad inputs: the func file without the memories' derates, and the shift
# file without the root gates' SE cases, as the writer left them before.
NO_MEMORY_DERATE := memory derates missing [1-9][0-9]* of
UNCLOCKED_GATES  := memory derates missing 0 of [0-9]+; registers behind the root gates without a clock [1-9][0-9]* of

test-handoff-sdc:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) drop $(foreach memory,$(CHECK_MEMORIES),--pattern $(memory)) $(call top_mode_sdc,func) \
	  $(CHECK_TESTS)/top_func_no_derate.sdc
	@$(HANDOFF_SDC_CHECK) --sdc func=$(CHECK_TESTS)/top_func_no_derate.sdc --out $(CHECK_TESTS)/handoff_sdc_derate \
	  > $(CHECK_TESTS)/handoff_sdc_derate.log 2>&1 || true
	$(call expect_failure,handoff-sdc,$(CHECK_TESTS)/handoff_sdc_derate.log,the func SDC without the memory derates,$(NO_MEMORY_DERATE))
	@$(BAD_INPUTS) drop --pattern '^set_case_analysis 0 .*/SE\b' $(call top_mode_sdc,shift) \
	  $(CHECK_TESTS)/top_shift_no_enables.sdc
	@$(HANDOFF_SDC_CHECK) --sdc shift=$(CHECK_TESTS)/top_shift_no_enables.sdc --out $(CHECK_TESTS)/handoff_sdc_enables \
	  > $(CHECK_TESTS)/handoff_sdc_enables.log 2>&1 || true
	$(call expect_failure,handoff-sdc,$(CHECK_TESTS)/handoff_sdc_enables.log,the shift SDC without the SE cases,$(UNCLOCKED_GATES))

# ============================================================================
# Files by level and kind
# ============================================================================
# $(1) file built or committed, $(2) its path under the hand-off folder
HANDOFF_FILES :=

define handoff_copy
$(HANDOFF_DIR)/$(2): $(1)
	@mkdir -p $$(@D)
	@cp $$< $$@
HANDOFF_FILES += $(2)
endef

handoff_add = $(eval $(call handoff_copy,$(1),$(2)))

$(foreach level,$(HANDOFF_LEVELS),\
  $(call handoff_add,$(HANDOFF_FROM)/$(level)/final.gds,$(level)/gds/$(level).gds)\
  $(call handoff_add,$(HANDOFF_FROM)/$(level)/final.v,$(level)/netlist/$(level).v)\
  $(call handoff_add,$(HANDOFF_FROM)/$(level)/final.spef,$(level)/spef/$(level).spef)\
  $(foreach mode,$(HANDOFF_MODES),\
    $(call handoff_add,$(MODE_SDC_DIR)/$(level)/$(level)_$(mode).sdc,$(level)/sdc/$(level)_$(mode).sdc)))

$(foreach level,dtu_setup dtu_slice,\
  $(call handoff_add,$(HANDOFF_FROM)/$(level)/views/$(level).lef,$(level)/lef/$(level).lef)\
  $(foreach c,$(HANDOFF_CORNERS),\
    $(call handoff_add,$(HANDOFF_FROM)/$(level)/views/$(level)_$(c).lib,$(level)/lib/$(level)_$(c).lib)))

$(call handoff_add,views/thermal_droop_sensor.lef,thermal_droop_sensor/lef/thermal_droop_sensor.lef)
$(foreach c,ss tt ff,\
  $(call handoff_add,views/thermal_droop_sensor_$(c).lib,thermal_droop_sensor/lib/thermal_droop_sensor_$(c).lib))
$(call handoff_add,tb/thermal_droop_sensor.sv,thermal_droop_sensor/model/thermal_droop_sensor.sv)
$(call handoff_add,tb/dtu_tb_pkg.sv,thermal_droop_sensor/model/dtu_tb_pkg.sv)

# ============================================================================
# Manifest
# ============================================================================
# The manifest fails on a file missing from the folder and on one that is
# not among the hand-off files.
.PHONY: handoff
handoff: $(addprefix $(HANDOFF_DIR)/,$(HANDOFF_FILES)) scripts/handoff_manifest.py
	@python3 scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --commit "$(HANDOFF_COMMIT)" \
	  --source $(abspath $(HANDOFF_FROM)) $(HANDOFF_FILES)
