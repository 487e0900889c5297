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
include mk/handoff.mk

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
# Each step leaves its log in build/ci, and the summary line counts the steps.
CI_FUNCTION := bench-dtu_top bench-dtu_setup bench-dtu_slice \
               coverage-dtu_top coverage-dtu_setup coverage-dtu_slice \
               mutants-dtu_top mutants-dtu_setup mutants-dtu_slice cache-range \
               reset-four-state test-sim-reset formal test-formal gate-idle test-gate-idle \
               bench-cases test-bench
CI_FLOW     := ci-flow early test-flow

# Four streams run side by side on the 15 cores, each its steps in turn,
# with its cores as SIGNOFF_CORES, FLOW_THREADS and SIM_THREADS. The flow
# steps share the slice's databases, so they keep one stream; it is the
# longest, about eight minutes of mostly single-threaded stages. early comes
# first and runs its levels side by side, so that the setup and top
# synthesis overlap the slice's placement. mutants-dtu_top, some 31
# core-minutes of proofs and runs, has a stream of its own.
CI_STREAMS           := flow mutants levels simulations
CI_STEPS_flow        := early ci-flow test-flow
CI_CORES_flow        := 3
CI_STEPS_mutants     := mutants-dtu_top
CI_CORES_mutants     := 7
CI_STEPS_levels      := mutants-dtu_slice mutants-dtu_setup coverage-dtu_slice coverage-dtu_setup \
                        coverage-dtu_top
CI_CORES_levels      := 3
CI_STEPS_simulations := test-gate-idle bench-dtu_slice bench-dtu_top bench-dtu_setup test-bench gate-idle \
                        bench-cases formal test-formal test-sim-reset reset-four-state cache-range
CI_CORES_simulations := 2
CI_FLAGS_early       := -j 3

CI_STEPS     := $(foreach stream,$(CI_STREAMS),$(CI_STEPS_$(stream)))
CI_SCHEDULED := $(sort $(CI_STEPS)) $(words $(CI_STEPS))
CI_LISTED    := $(sort $(CI_FUNCTION) $(CI_FLOW)) $(words $(CI_FUNCTION) $(CI_FLOW))

.PHONY: ci ci-stream
ci:
	@[ "$(CI_SCHEDULED)" = "$(CI_LISTED)" ] \
	  || { echo "ci: the streams must hold every step of CI_FUNCTION and CI_FLOW once"; exit 1; }
	@rm -rf build/ci
	@mkdir -p build/ci
	@$(foreach stream,$(CI_STREAMS),\
	  $(MAKE) --no-print-directory ci-stream CI_STREAM=$(stream) &) \
	 wait
	@cat build/ci/*.result
	@passed=$$(grep -c " passed$$" build/ci/*.result | awk -F: '{s += $$2} END {print s}'); \
	 failed=$$(grep -c " failed$$" build/ci/*.result | awk -F: '{s += $$2} END {print s}'); \
	 echo "ci: $$passed passed, $$failed failed"; \
	 [ $$failed -eq 0 ] && [ $$passed -eq $(words $(CI_FUNCTION) $(CI_FLOW)) ]

# $(1) step, run with its stream's cores
ci_step = \
  echo "ci: $(1) started"; \
  if $(MAKE) --no-print-directory $(1) $(CI_FLAGS_$(1)) SIGNOFF_CORES=$(CI_CORES_$(CI_STREAM)) \
       FLOW_THREADS=$(CI_CORES_$(CI_STREAM)) SIM_THREADS=$(CI_CORES_$(CI_STREAM)) > build/ci/$(1).log 2>&1; then \
    echo "$(1) passed" > build/ci/$(1).result; \
  else \
    echo "$(1) failed" > build/ci/$(1).result; \
    tail -n 30 build/ci/$(1).log; \
  fi; \
  echo "ci: $$(cat build/ci/$(1).result)";

ci-stream:
	@$(foreach step,$(CI_STEPS_$(CI_STREAM)),$(call ci_step,$(step)))

# ============================================================================
# Sign-off
# ============================================================================
# The project's own checks follow: flat timing, SLVT share, idle power,
# sensor IR, flat IR and sensor skew on the sign-off outputs, and the
# simulations.
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
signoff: $(foreach level,$(LEVELS),signoff-$(level))
	$(MAKE) --no-print-directory checks scan-shift reset-four-state

# SIGNOFF_FLAGS=--release applies the release bars, where nothing may be
# open. The top's run reads the partitions' runs (their verdict on the same
# GDS, and their power), so it starts once they have ended: run side by
# side (make -j3, tenth pass), the top's found the partitions' folders
# emptied and failed levels and record (power 16.5 mW for 144.6 mW).
# SIGNOFF_CORES_<level> gives one level's run its own core count: the top's
# runs alone, after the partitions', and can take the cores they used.
define signoff_rules
signoff-$(1): all $(if $(filter dtu_top,$(1)),signoff-dtu_slice signoff-dtu_setup)
	signoff run signoff/$(1).toml -j $(or $(SIGNOFF_CORES_$(1)),$(SIGNOFF_CORES)) $(SIGNOFF_FLAGS) --out build/signoff/$(1)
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
