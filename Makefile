# ============================================================================
# Makefile  -  build, test and sign-off of Lakebed-DTU
# ============================================================================

SHELL         := /bin/bash
.DEFAULT_GOAL := all
LEVELS        := dtu_slice dtu_setup dtu_top
SIGNOFF_CORES ?= 8

include mk/flow.mk
include mk/model.mk

# ============================================================================
# Implementation
# ============================================================================
.PHONY: all
all: flow-place flow-abstract flow-check-floorplan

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

.PHONY: mutants
mutants:
	signoff run signoff/dtu_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff-mutants/dtu_top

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
.PHONY: ci
ci:
	@passed=0; failed=0; \
	for step in bench-dtu_top bench-dtu_setup bench-dtu_slice mutants cache-range \
	            ci-flow early test-flow; do \
	  echo "==== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); \
	  else failed=$$((failed + 1)); echo "ci: $$step failed"; fi; \
	done; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# ============================================================================
# Sign-off
# ============================================================================
.PHONY: signoff $(foreach level,$(LEVELS),signoff-$(level))
signoff: $(foreach level,$(LEVELS),signoff-$(level))

define signoff_rules
signoff-$(1): all
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) --out build/signoff/$(1)
endef
$(foreach level,$(LEVELS),$(eval $(call signoff_rules,$(level))))
