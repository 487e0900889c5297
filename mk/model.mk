# ============================================================================
# model.mk  -  build and run the Murphi protocol models
# ============================================================================

MODEL_SRC     := model/murphi
MODEL_DIR     ?= build/model
MODEL_THREADS := 2
MODEL_LIMIT   := 300
MODEL_RUMUR   := rumur --threads $(MODEL_THREADS) --deadlock-detection stuck --pack-state off
MODEL_CC      := gcc -std=c11 -O2 -mcx16

# Variants switch one rule back to a form that fails, and must show their
# counterexample.  Each line is name, model, switch and the expected message.
MODEL_VARIANTS := \
  original_end_rule:plane_protocol:END_WAITS_FOR_PLANE:resident@window@never@larger \
  unlimited_merge:plane_protocol:MERGE_LIMIT:never@waits@beyond@the@cache@window \
  no_lane_check:plane_protocol:LANE_CHECK:lane@took@a@bin-end@result \
  no_compare_forward:slice_pipeline:C_FORWARD:did@not@see@the@latest@write \
  no_tile_check:slice_pipeline:TILE_CHECK:pass@mask@differs \
  no_read_on_buffer_hit:slice_pipeline:READ_ON_BUFFER_HIT:no@data@source \
  no_full_buffer_stall:slice_pipeline:WB_FULL_STALL:write@buffer@overflow

.PHONY: model model-plane model-plane-wide model-pipeline model-variants

model: model-plane model-plane-wide model-pipeline model-variants

# ============================================================================
# Models, which must pass
# ============================================================================

# $(1) model name, $(2) source
define model_run
	command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)
	$(MODEL_RUMUR) --output $(MODEL_DIR)/$(1).c $(2)
	$(MODEL_CC) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	status=0; start=$$(date +%s); \
	  timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).log 2>&1 || status=$$?; \
	  elapsed=$$(( $$(date +%s) - start )); \
	  if [ $$status -eq 124 ]; then echo "$(1): ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  if [ $$status -ne 0 ] || ! grep -q "No error found" $(MODEL_DIR)/$(1).log; then \
	    sed -n '/error trace for/,/^$$/p' $(MODEL_DIR)/$(1).log; echo "$(1): FAIL"; exit 1; fi; \
	  echo "$(1): PASS,$$(grep 'states,' $(MODEL_DIR)/$(1).log | tr -s ' \t' ' ') wall $$elapsed s"
endef

model-plane:
	$(call model_run,plane_protocol,$(MODEL_SRC)/plane_protocol.m)

# Second size of model 1: two top queue entries per slice and one lane
model-plane-wide:
	mkdir -p $(MODEL_DIR)
	sed -e 's/^\(  TOP_DEPTH *\): 1;/\1: 2;/' -e 's/^\(  LANES *\): 2;/\1: 1;/' \
	  $(MODEL_SRC)/plane_protocol.m > $(MODEL_DIR)/plane_protocol_wide.m
	grep -q "^  TOP_DEPTH *: 2;" $(MODEL_DIR)/plane_protocol_wide.m
	grep -q "^  LANES *: 1;" $(MODEL_DIR)/plane_protocol_wide.m
	$(call model_run,plane_protocol_wide,$(MODEL_DIR)/plane_protocol_wide.m)

model-pipeline:
	$(call model_run,slice_pipeline,$(MODEL_SRC)/slice_pipeline.m)

# ============================================================================
# Variants, which must fail with the expected message
# ============================================================================

model-variants:
	command -v rumur > /dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	mkdir -p $(MODEL_DIR)/variants
	for entry in $(MODEL_VARIANTS); do \
	  name=$$(echo $$entry | cut -d: -f1); \
	  base=$$(echo $$entry | cut -d: -f2); \
	  switch=$$(echo $$entry | cut -d: -f3); \
	  expect=$$(echo $$entry | cut -d: -f4 | tr @ ' '); \
	  out=$(MODEL_DIR)/variants/$$name; \
	  sed "s/^\(  $$switch *\): true;/\1: false;/" $(MODEL_SRC)/$$base.m > $$out.m; \
	  grep -q "^  $$switch *: false;" $$out.m || { echo "$$name: switch $$switch not found"; exit 1; }; \
	  $(MODEL_RUMUR) --output $$out.c $$out.m || exit 1; \
	  $(MODEL_CC) -o $$out $$out.c -lpthread || exit 1; \
	  status=0; timeout $(MODEL_LIMIT) $$out > $$out.log 2>&1 || status=$$?; \
	  if [ $$status -eq 124 ]; then echo "$$name: ran past $(MODEL_LIMIT) s"; exit 1; fi; \
	  if grep -q "$$expect" $$out.log; then \
	    echo "$$name: counterexample as expected,$$(grep 'states,' $$out.log | tr -s ' \t' ' ')"; \
	  else \
	    echo "$$name: expected counterexample not found"; exit 1; \
	  fi; \
	done
