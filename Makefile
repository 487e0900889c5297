# ============================================================================
# Makefile  -  build, test and sign-off of Lakebed-DTU
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
LEVELS        := dtu_slice dtu_setup dtu_top
SIGNOFF_CORES ?= 6

include mk/flow.mk
include mk/model.mk
include mk/route.mk
include mk/sim.mk
include mk/checks.mk
include mk/formal.mk

# ============================================================================
# Implementation
# ============================================================================
# Every level to GDS, with the hand-off views: GDS, LEF abstract, Liberty at
# SS, TT and FF, netlist, SPEF and SDC (build/route/<level>/).
.PHONY: all
all: route-gds route-views flow-check-floorplan

# ============================================================================
# Function checks on the sources
# ============================================================================
# The partitions are tested where they stand, by the top-level testbench.
.PHONY: bench $(foreach level,$(LEVELS),bench-$(level))
bench: $(foreach level,$(LEVELS),bench-$(level))

define bench_rules
bench-$(1):
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff-bench/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call bench_rules,$(level))))

define mutants_rules
mutants-$(1):
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call mutants_rules,$(level))))

.PHONY: mutants $(foreach level,$(LEVELS),mutants-$(level))
mutants: $(foreach level,$(LEVELS),mutants-$(level))

# Line and branch coverage over all runs, at least 90% each.
define coverage_rules
coverage-$(1):
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --only coverage --out build/signoff-coverage/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call coverage_rules,$(level))))

.PHONY: coverage $(foreach level,$(LEVELS),coverage-$(level))
coverage: $(foreach level,$(LEVELS),coverage-$(level))

# PLANE_CACHE_ENTRIES outside 8 to 16 must stop elaboration.
CACHE_SIZES_GOOD := 8 12 16
CACHE_SIZES_BAD  := 4 7 17
SLICE_LINT = verilator --lint-only -Wno-fatal -Wno-lint -Wno-style --top-module dtu_slice \
             rtl/dtu_pkg.sv rtl/dtu_sram_256x128.sv views/fakeram_256x128.sv \
             $(sort $(wildcard rtl/dtu_slice*.sv))

.PHONY: cache-range
cache-range:
	@for size in $(CACHE_SIZES_GOOD); do \
	  $(SLICE_LINT) -GPLANE_CACHE_ENTRIES=$$size > /dev/null 2>&1 \
	    || { echo "cache-range: $$size entries refused"; exit 1; }; \
	done
	@for size in $(CACHE_SIZES_BAD); do \
	  if $(SLICE_LINT) -GPLANE_CACHE_ENTRIES=$$size > build/cache_range.log 2>&1; then \
	    echo "cache-range: $$size entries accepted"; exit 1; fi; \
	  grep -q plane_cache_entries_out_of_range build/cache_range.log \
	    || { echo "cache-range: $$size entries failed for another reason"; exit 1; }; \
	done
	@echo "cache-range: $(CACHE_SIZES_GOOD) accepted, $(CACHE_SIZES_BAD) refused"

# ============================================================================
# Continuous integration
# ============================================================================
# Two streams run side by side: the function checks on signoff's cores and
# the flow checks on the flow's threads. Each step leaves its log in
# build/ci, and the summary line counts the steps.
CI_FUNCTION := bench-dtu_top bench-dtu_setup bench-dtu_slice \
               coverage-dtu_top coverage-dtu_setup coverage-dtu_slice \
               mutants-dtu_top mutants-dtu_setup mutants-dtu_slice cache-range \
               reset-four-state test-sim-reset formal test-formal gate-idle test-gate-idle \
               bench-cases test-bench
CI_FLOW     := ci-flow early test-flow

.PHONY: ci ci-stream
ci:
	@rm -rf build/ci
	@mkdir -p build/ci
	@$(MAKE) --no-print-directory ci-stream CI_STEPS="$(CI_FUNCTION)" & \
	 $(MAKE) --no-print-directory ci-stream CI_STEPS="$(CI_FLOW)" & \
	 wait
	@cat build/ci/*.result
	@passed=$$(grep -c " passed$$" build/ci/*.result | awk -F: '{s += $$2} END {print s}'); \
	 failed=$$(grep -c " failed$$" build/ci/*.result | awk -F: '{s += $$2} END {print s}'); \
	 echo "ci: $$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_FUNCTION) $(CI_FLOW)) ]

ci-stream:
	@for step in $(CI_STEPS); do \
	  echo "ci: $$step started"; \
	  if $(MAKE) --no-print-directory $$step > build/ci/$$step.log 2>&1; then \
	    echo "$$step passed" > build/ci/$$step.result; \
	  else \
	    echo "$$step failed" > build/ci/$$step.result; \
	    tail -n 30 build/ci/$$step.log; \
	  fi; \
	  echo "ci: $$(cat build/ci/$$step.result)"; \
	done

# ============================================================================
# Sign-off
# ============================================================================
# The project's own checks follow: flat timing, SLVT share, idle power,
# sensor IR and skew on the sign-off outputs, and the simulations.
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
signoff: $(foreach level,$(LEVELS),signoff-$(level))
	$(MAKE) --no-print-directory checks scan-shift reset-four-state

define signoff_rules
signoff-$(1): all
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))

# ============================================================================
# Layout pictures for the run record
# ============================================================================
ASAP7_LEF    := $(FLOW_HOME)/platforms/asap7/lef
PICTURE_LEFS := $(ASAP7_LEF)/asap7_tech_1x_201209.lef \
                $(foreach vt,L R SL,$(ASAP7_LEF)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                $(ASAP7_LEF)/fakeram_256x128.lef $(ASAP7_LEF)/fakeram7_128x64.lef \
                views/thermal_droop_sensor.lef \
                build/flow/dtu_slice/abstract/dtu_slice.lef build/flow/dtu_setup/abstract/dtu_setup.lef
# The pictures leave out power, fill, decap and tap cells: partitions in blue,
# macros in orange with their names, the sensor halo in red, standard cell
# outlines in green and signal routing up to M7 in grey.
PICTURE_SIZE_dtu_slice := 500 500
PICTURE_SIZE_dtu_setup := 330 540
PICTURE_SIZE_dtu_top   := 300 690

.PHONY: pictures
pictures: $(foreach level,$(LEVELS),runs/$(level)_placed.png runs/$(level)_routed.png)

runs/%_placed.png: build/flow/%/place.odb scripts/layout_picture.tcl scripts/layout_picture.py flow-abstract
	@mkdir -p build/picture
	DESIGN_IN=$< DEF_OUT=build/picture/$*.def openroad -exit -no_init -threads 2 scripts/layout_picture.tcl \
	  > build/picture/$*.log 2>&1
	klayout -zz -r scripts/layout_picture.py -rd def_file=build/picture/$*.def -rd lef_files="$(PICTURE_LEFS)" \
	  -rd png_file=$@ -rd width=$(word 1,$(PICTURE_SIZE_$*)) -rd height=$(word 2,$(PICTURE_SIZE_$*)) \
	  >> build/picture/$*.log 2>&1

ROUTED_LEFS := $(filter-out build/flow/%,$(PICTURE_LEFS)) \
               build/route/dtu_slice/views/dtu_slice.lef build/route/dtu_setup/views/dtu_setup.lef

runs/%_routed.png: build/route/%/final.def scripts/layout_picture.py
	@mkdir -p build/picture
	klayout -zz -r scripts/layout_picture.py -rd def_file=$< -rd lef_files="$(ROUTED_LEFS)" \
	  -rd png_file=$@ -rd width=$(word 1,$(PICTURE_SIZE_$*)) -rd height=$(word 2,$(PICTURE_SIZE_$*)) \
	  > build/picture/$*_routed.log 2>&1
