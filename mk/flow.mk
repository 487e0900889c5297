# ============================================================================
# flow.mk  -  synthesis, floorplan and placement of every level
# ============================================================================

FLOW_DIR      ?= build/flow
FLOW_THREADS  ?= 6
UNIT_DIR      ?= $(CURDIR)/rtl
VIEW_DIR      ?= $(CURDIR)/views
FLOW_LEVELS   := dtu_slice dtu_setup dtu_top
PLATFORM_DIR  := $(FLOW_HOME)/platforms/asap7

# DFFHQx4 has no scan twin, so it is barred here. The platform overwrites
# DONT_USE_CELLS unless it comes from the command line.
ORFS_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# ============================================================================
# Views by level
# ============================================================================
SHARED_RTL := rtl/dtu_pkg.sv rtl/dtu_sram_256x128.sv rtl/dtu_sram_128x64.sv \
              rtl/dtu_clock_gate.sv rtl/dtu_sync.sv rtl/dtu_reset_sync.sv

RTL_dtu_slice := $(SHARED_RTL) $(wildcard $(UNIT_DIR)/dtu_slice*.sv)
RTL_dtu_setup := $(SHARED_RTL) $(wildcard $(UNIT_DIR)/dtu_setup*.sv)
RTL_dtu_top   := $(SHARED_RTL) $(wildcard $(UNIT_DIR)/dtu_slice*.sv $(UNIT_DIR)/dtu_setup*.sv \
                 $(UNIT_DIR)/dtu_top*.sv) $(UNIT_DIR)/thermal_droop_sensor.sv

LEFS_dtu_slice := $(PLATFORM_DIR)/lef/fakeram_256x128.lef
LIBS_dtu_slice := $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib
LEFS_dtu_setup := $(PLATFORM_DIR)/lef/fakeram7_128x64.lef
LIBS_dtu_setup := $(PLATFORM_DIR)/lib/NLDM/fakeram7_128x64.lib

# The top is placed on the routed partitions' views, so that its layout and
# sign-off read the same abstracts.
ROUTE_DIR             ?= build/route
FINAL_VIEWS_dtu_slice := $(ROUTE_DIR)/dtu_slice/views
FINAL_VIEWS_dtu_setup := $(ROUTE_DIR)/dtu_setup/views
ABSTRACT_dtu_slice := $(FLOW_DIR)/dtu_slice/abstract
ABSTRACT_dtu_setup := $(FLOW_DIR)/dtu_setup/abstract
LEFS_dtu_top := $(VIEW_DIR)/thermal_droop_sensor.lef \
                $(FINAL_VIEWS_dtu_setup)/dtu_setup.lef $(FINAL_VIEWS_dtu_slice)/dtu_slice.lef
LIBS_dtu_top := $(VIEW_DIR)/thermal_droop_sensor_ss.lib \
                $(FINAL_VIEWS_dtu_setup)/dtu_setup_SS.lib $(FINAL_VIEWS_dtu_slice)/dtu_slice_SS.lib

BLACK_BOXES_dtu_top := dtu_setup dtu_slice thermal_droop_sensor

PDN_dtu_slice := scripts/partition_pdn.tcl
PDN_dtu_setup := scripts/partition_pdn.tcl
PDN_dtu_top   := scripts/top_pdn.tcl

# ============================================================================
# Stage inputs
# ============================================================================
LOAD_SCRIPTS := scripts/load.tcl

synth_inputs     = $(RTL_$(1)) flow/common.mk flow/$(1).mk scripts/strip_parameters.py
floorplan_inputs = $(FLOW_DIR)/$(1)/synth.v $(LOAD_SCRIPTS) scripts/floorplan.tcl \
                   scripts/$(1)_outline.tcl scripts/$(1)_pins.tcl scripts/pins.tcl $(wildcard scripts/$(1)_anchors.tcl) \
                   scripts/scan_swap.tcl $(PDN_$(1)) $(wildcard scripts/$(1)_keepouts.tcl) \
                   constraints/$(1).sdc $(LEFS_$(1)) $(LIBS_$(1))
gpl_inputs       = $(FLOW_DIR)/$(1)/floorplan.odb $(LOAD_SCRIPTS) scripts/global_place.tcl \
                   scripts/scan_stitch.tcl scripts/scan_trace.tcl constraints/$(1).sdc \
                   $(if $(GPL_SETTINGS_$(1)),$(FLOW_DIR)/$(1)/gpl.settings)
place_inputs     = $(FLOW_DIR)/$(1)/gpl.odb $(LOAD_SCRIPTS) scripts/place.tcl \
                   scripts/report.tcl constraints/$(1).sdc $(FLOW_DIR)/$(1)/place.settings
abstract_inputs  = $(FLOW_DIR)/$(1)/place.odb $(LOAD_SCRIPTS) scripts/abstract.tcl \
                   constraints/$(1).sdc

# A stage runs again only when the content of its inputs changes: the hash
# file is rewritten only when the digest differs.
define write_hash
	@mkdir -p $(@D)
	@sha256sum $(1) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi
endef

# The top's repair at placement runs on the signal wire scaled as for its
# tree (mk/route.mk), so that its long nets are buffered for their detours
# round the partitions: the third routed top had 71 pins over the slew limit
# at SS, on nets that cross the setup partition from weak drivers.
PLACE_SETTINGS_dtu_top := SIGNAL_WIRE_SCALE=1.3

# The top's logic stays at the default density of 0.62. At 0.50 its
# registers spread along the whole west edge, the tree's leaf arrivals there
# came 75 ps after the mean at SS, and the lane to crossbar paths read -88 ps
# on 1,218 endpoints before repair (fifth pass).
GPL_SETTINGS_dtu_top :=

# Runs one openroad stage of a level, with its log under the level's folder:
# $(1) level, $(2) script, $(3) database in, $(4) more settings.
define run_stage
	@mkdir -p $(FLOW_DIR)/$(1)/logs
	@echo "flow: $(1) $(2)"
	@LEVEL=$(1) STAGE_DIR=$(FLOW_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(FLOW_THREADS) \
	  DESIGN_IN=$(3) SDC=constraints/$(1).sdc MACRO_LEFS="$(LEFS_$(1))" MACRO_LIBS="$(LIBS_$(1))" $(4) \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/$(2).tcl \
	  > $(FLOW_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(FLOW_DIR)/$(1)/logs/$(2).log; exit 1; }
	@! grep -E "^(Error|\[ERROR)" $(FLOW_DIR)/$(1)/logs/$(2).log
endef

# ============================================================================
# Stages by level
# ============================================================================
define level_rules
$(FLOW_DIR)/$(1)/synth.hash: FORCE
	$$(call write_hash,$$(call synth_inputs,$(1)))

$(FLOW_DIR)/$(1)/synth.v: $(FLOW_DIR)/$(1)/synth.hash
	@mkdir -p $(FLOW_DIR)/$(1)/logs $(FLOW_DIR)/$(1)/reports
	@echo "flow: $(1) synth"
	@rm -rf $(FLOW_DIR)/$(1)/orfs
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/$(1).mk \
	  WORK_HOME=$(CURDIR)/$(FLOW_DIR)/$(1)/orfs UNIT_DIR=$(UNIT_DIR) VIEW_DIR=$(VIEW_DIR) \
	  "DONT_USE_CELLS=$(ORFS_DONT_USE)" NUM_CORES=$(FLOW_THREADS) \
	  $(CURDIR)/$(FLOW_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v \
	  > $(FLOW_DIR)/$(1)/logs/synth.log 2>&1 || { tail -20 $(FLOW_DIR)/$(1)/logs/synth.log; exit 1; }
	@cp $(FLOW_DIR)/$(1)/orfs/results/asap7/$(1)/base/1_2_yosys.v $$@
	@$(if $(BLACK_BOXES_$(1)),python3 scripts/strip_parameters.py $$@ $(BLACK_BOXES_$(1)))
	@cp $(FLOW_DIR)/$(1)/orfs/reports/asap7/$(1)/base/synth_stat.txt $(FLOW_DIR)/$(1)/reports/

$(FLOW_DIR)/$(1)/floorplan.hash: $(FLOW_DIR)/$(1)/synth.v FORCE
	$$(call write_hash,$$(call floorplan_inputs,$(1)))

$(FLOW_DIR)/$(1)/floorplan.odb: $(FLOW_DIR)/$(1)/floorplan.hash
	$$(call run_stage,$(1),floorplan,$(FLOW_DIR)/$(1)/synth.v)

$(FLOW_DIR)/$(1)/gpl.hash: $(FLOW_DIR)/$(1)/floorplan.odb FORCE
	$$(if $(GPL_SETTINGS_$(1)),$$(call write_settings,$(FLOW_DIR)/$(1)/gpl.settings,$(GPL_SETTINGS_$(1))))
	$$(call write_hash,$$(call gpl_inputs,$(1)))

$(FLOW_DIR)/$(1)/gpl.odb: $(FLOW_DIR)/$(1)/gpl.hash
	$$(call run_stage,$(1),global_place,$(FLOW_DIR)/$(1)/floorplan.odb,$(GPL_SETTINGS_$(1)))

$(FLOW_DIR)/$(1)/place.hash: $(FLOW_DIR)/$(1)/gpl.odb FORCE
	$$(call write_settings,$(FLOW_DIR)/$(1)/place.settings,$(PLACE_SETTINGS_$(1)))
	$$(call write_hash,$$(call place_inputs,$(1)))

$(FLOW_DIR)/$(1)/place.odb: $(FLOW_DIR)/$(1)/place.hash
	$$(call run_stage,$(1),place,$(FLOW_DIR)/$(1)/gpl.odb,$(PLACE_SETTINGS_$(1)))

.PHONY: $(1)-synth $(1)-floorplan $(1)-gpl $(1)-place $(1)-check-floorplan
$(1)-synth:     $(FLOW_DIR)/$(1)/synth.v
$(1)-floorplan: $(FLOW_DIR)/$(1)/floorplan.odb
$(1)-gpl:       $(FLOW_DIR)/$(1)/gpl.odb
$(1)-place:     $(FLOW_DIR)/$(1)/place.odb

$(1)-check-floorplan: $(FLOW_DIR)/$(1)/place.odb
	$$(call run_stage,$(1),check_floorplan,$(FLOW_DIR)/$(1)/place.odb)
	@tail -n 3 $(FLOW_DIR)/$(1)/logs/check_floorplan.log
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call level_rules,$(level))))

# ============================================================================
# Partition abstracts
# ============================================================================
# Each corner's Liberty view is written in its own session, because with
# several corners loaded every view gets the slow clock-to-output.
define abstract_rules
$(FLOW_DIR)/$(1)/abstract.hash: $(FLOW_DIR)/$(1)/place.odb FORCE
	$$(call write_hash,$$(call abstract_inputs,$(1)))

$(ABSTRACT_$(1))/$(1).lef $(ABSTRACT_$(1))/$(1)_SS.lib &: $(FLOW_DIR)/$(1)/abstract.hash
	@mkdir -p $(ABSTRACT_$(1)) $(FLOW_DIR)/$(1)/logs
	@for corner in SS TT FF; do \
	  echo "flow: $(1) abstract $$$$corner"; \
	  LEVEL=$(1) STAGE_DIR=$(FLOW_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(FLOW_THREADS) CORNER=$$$$corner \
	    DESIGN_IN=$(FLOW_DIR)/$(1)/place.odb SDC=constraints/$(1).sdc DTU_MODE=view \
	    MACRO_LIBS="$(LIBS_$(1))" ABSTRACT_DIR=$(ABSTRACT_$(1)) \
	    openroad -exit -no_init -threads $(FLOW_THREADS) scripts/abstract.tcl \
	    > $(FLOW_DIR)/$(1)/logs/abstract_$$$$corner.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/$(1)/logs/abstract_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1)-abstract
$(1)-abstract: $(ABSTRACT_$(1))/$(1).lef
endef

$(foreach level,dtu_slice dtu_setup,$(eval $(call abstract_rules,$(level))))

$(FLOW_DIR)/dtu_top/floorplan.hash: $(FINAL_VIEWS_dtu_slice)/dtu_slice.lef $(FINAL_VIEWS_dtu_setup)/dtu_setup.lef

# ============================================================================
# Bump feed points
# ============================================================================
# The points follow the top floorplan, and are pasted into the top's [power]
# table when the outline moves.
.PHONY: dtu_top-sources
dtu_top-sources: $(FLOW_DIR)/dtu_top/floorplan.odb
	@SOURCES_OUT=$(FLOW_DIR)/dtu_top/reports/power_sources.toml DESIGN_IN=$< \
	  openroad -exit -no_init -threads 1 scripts/bump_sources.tcl > $(FLOW_DIR)/dtu_top/logs/sources.log 2>&1
	@echo "flow: bump points in $(FLOW_DIR)/dtu_top/reports/power_sources.toml"

# ============================================================================
# Level groups
# ============================================================================
.PHONY: flow-synth flow-abstract flow-place flow-check-floorplan
flow-synth:           $(foreach level,$(FLOW_LEVELS),$(level)-synth)
flow-abstract:        dtu_slice-abstract dtu_setup-abstract
flow-place:           $(foreach level,$(FLOW_LEVELS),$(level)-place)
flow-check-floorplan: $(foreach level,$(FLOW_LEVELS),$(level)-check-floorplan)

# ============================================================================
# Run record excerpts
# ============================================================================
.PHONY: flow-excerpts
flow-excerpts:
	@mkdir -p $(FLOW_DIR)/excerpts
	@for level in $(FLOW_LEVELS); do \
	  reports=$(FLOW_DIR)/$$level/reports; \
	  [ -f $$reports/place_summary.txt ] || continue; \
	  { grep -E "cells$$" $$reports/synth_stat.txt | tail -n 1; \
	    cat $$reports/place_summary.txt; \
	    grep -E "^(Startpoint|Endpoint)|slack \(" $$reports/place_setup_paths.txt | head -n 15; \
	  } > $(FLOW_DIR)/excerpts/$$level.txt; \
	done
	@ls $(FLOW_DIR)/excerpts

# ============================================================================
# CI checks
# ============================================================================
# The slice is run through global placement. check_flow fails on an
# unconstrained endpoint, an illegal macro or an unconnected supply, and the
# log search on a constraint that matches nothing.
STA_NO_MATCH := \[WARNING STA-[0-9]+\] .*(not found|matched no|matches no)

.PHONY: ci-flow
ci-flow: $(FLOW_DIR)/dtu_slice/gpl.odb
	$(call run_stage,dtu_slice,check_flow,$(FLOW_DIR)/dtu_slice/gpl.odb)
	@! grep -E "$(STA_NO_MATCH)" $(FLOW_DIR)/dtu_slice/logs/*.log
	@tail -n 1 $(FLOW_DIR)/dtu_slice/logs/check_flow.log
	$(call run_stage,dtu_slice,check_floorplan,$(FLOW_DIR)/dtu_slice/gpl.odb)
	@tail -n 1 $(FLOW_DIR)/dtu_slice/logs/check_floorplan.log

# Each bad input must make its check fail, so these targets pass only when
# the failure is seen.
.PHONY: test-flow test-flow-sdc test-flow-floorplan
test-flow: test-flow-sdc test-flow-floorplan

test-flow-sdc: $(FLOW_DIR)/dtu_slice/gpl.odb
	@mkdir -p $(FLOW_DIR)/tests
	@LEVEL=dtu_slice STAGE_DIR=$(FLOW_DIR)/tests SCRIPTS_DIR=scripts THREADS=$(FLOW_THREADS) \
	  DESIGN_IN=$(FLOW_DIR)/dtu_slice/gpl.odb SDC=tests/flow/unmatched.sdc \
	  MACRO_LIBS="$(LIBS_dtu_slice)" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_flow.tcl \
	  > $(FLOW_DIR)/tests/unmatched.log 2>&1 || true
	@if grep -qE "$(STA_NO_MATCH)" $(FLOW_DIR)/tests/unmatched.log \
	   && grep -q "check_flow: FAIL" $(FLOW_DIR)/tests/unmatched.log; then \
	  echo "test-flow-sdc: the unmatched constraint and the unconstrained endpoints were detected"; \
	else \
	  echo "test-flow-sdc: the bad constraint file was not detected"; exit 1; \
	fi

test-flow-floorplan: $(FLOW_DIR)/dtu_slice/place.odb
	@mkdir -p $(FLOW_DIR)/tests
	@LEVEL=dtu_slice STAGE_DIR=$(FLOW_DIR)/tests SCRIPTS_DIR=scripts THREADS=$(FLOW_THREADS) \
	  DESIGN_IN=$(FLOW_DIR)/dtu_slice/place.odb SDC=constraints/dtu_slice.sdc \
	  MACRO_LIBS="$(LIBS_dtu_slice)" BAD_ODB=$(FLOW_DIR)/tests/bad_floorplan.odb \
	  openroad -exit -no_init -threads $(FLOW_THREADS) tests/flow/bad_floorplan.tcl \
	  > $(FLOW_DIR)/tests/bad_floorplan_write.log 2>&1
	@LEVEL=dtu_slice STAGE_DIR=$(FLOW_DIR)/tests SCRIPTS_DIR=scripts THREADS=$(FLOW_THREADS) \
	  DESIGN_IN=$(FLOW_DIR)/tests/bad_floorplan.odb SDC=constraints/dtu_slice.sdc \
	  MACRO_LIBS="$(LIBS_dtu_slice)" \
	  openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl \
	  > $(FLOW_DIR)/tests/bad_floorplan.log 2>&1 \
	  && { echo "test-flow-floorplan: the bad floorplan passed"; exit 1; } || true
	@grep "check_floorplan: FAIL" $(FLOW_DIR)/tests/bad_floorplan.log
	@echo "test-flow-floorplan: the bad floorplan was detected"

# ============================================================================
# Early sign-off
# ============================================================================
# CI places only the slice, so the other levels are judged on their
# synthesized netlists unless EARLY_STAGE=place is given.
EARLY_STAGE     ?= ci
EARLY_dtu_slice := $(FLOW_DIR)/dtu_slice/$(if $(filter place,$(EARLY_STAGE)),place,gpl).odb
EARLY_dtu_setup := $(FLOW_DIR)/dtu_setup/$(if $(filter place,$(EARLY_STAGE)),place.odb,synth.v)
EARLY_dtu_top   := $(FLOW_DIR)/dtu_top/$(if $(filter place,$(EARLY_STAGE)),place.odb,synth.v)

.PHONY: early $(foreach level,$(FLOW_LEVELS),early-$(level))
early: $(foreach level,$(FLOW_LEVELS),early-$(level))

define early_rules
early-$(1): $(EARLY_$(1))
	signoff run signoff/$(1).toml -j $(FLOW_THREADS) --early $(EARLY_$(1)) --out build/signoff-early/$(1)
endef

$(foreach level,$(FLOW_LEVELS),$(eval $(call early_rules,$(level))))

.PHONY: FORCE
FORCE:
