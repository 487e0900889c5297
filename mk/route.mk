# ============================================================================
# route.mk  -  clock tree and global routing of the partitions
# ============================================================================

ROUTE_DIR     ?= build/route
ROUTE_THREADS ?= 4
ROUTE_LEVELS  := dtu_slice dtu_setup

cts_inputs = $(FLOW_DIR)/$(1)/place.odb $(LOAD_SCRIPTS) scripts/cts.tcl \
             scripts/route_report.tcl constraints/$(1).sdc
grt_inputs = $(ROUTE_DIR)/$(1)/cts.odb $(LOAD_SCRIPTS) scripts/global_route.tcl \
             scripts/route_report.tcl constraints/$(1).sdc

# Runs one openroad stage of a level, with its log under the level's folder.
define route_stage
	@mkdir -p $(ROUTE_DIR)/$(1)/logs
	@echo "route: $(1) $(2)"
	@LEVEL=$(1) STAGE_DIR=$(ROUTE_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(ROUTE_THREADS) \
	  DESIGN_IN=$(3) SDC=constraints/$(1).sdc MACRO_LIBS="$(LIBS_$(1))" \
	  openroad -exit -no_init -threads $(ROUTE_THREADS) scripts/$(2).tcl \
	  > $(ROUTE_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/$(1)/logs/$(2).log; exit 1; }
	@! grep -E "^(Error|\[ERROR)" $(ROUTE_DIR)/$(1)/logs/$(2).log
endef

define route_rules
$(ROUTE_DIR)/$(1)/cts.hash: $(FLOW_DIR)/$(1)/place.odb FORCE
	$$(call write_hash,$$(call cts_inputs,$(1)))

$(ROUTE_DIR)/$(1)/cts.odb: $(ROUTE_DIR)/$(1)/cts.hash
	$$(call route_stage,$(1),cts,$(FLOW_DIR)/$(1)/place.odb)

$(ROUTE_DIR)/$(1)/grt.hash: $(ROUTE_DIR)/$(1)/cts.odb FORCE
	$$(call write_hash,$$(call grt_inputs,$(1)))

$(ROUTE_DIR)/$(1)/grt.odb: $(ROUTE_DIR)/$(1)/grt.hash
	$$(call route_stage,$(1),global_route,$(ROUTE_DIR)/$(1)/cts.odb)

.PHONY: $(1)-cts $(1)-grt
$(1)-cts: $(ROUTE_DIR)/$(1)/cts.odb
$(1)-grt: $(ROUTE_DIR)/$(1)/grt.odb
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))
