# ============================================================================
# formal.mk  -  proofs of the timing exceptions within clk and hclk
# ============================================================================

FORMAL_DIR    := build/formal
FORMAL_SBY    := sby -j 1 -f
FORMAL_PROOFS := sensor_handshake bus_reset

# Every proof runs its proof task (abc pdr, unbounded) and its reach task
# (covers that show the assumptions leave the protocol room to work). Only
# PASS counts, so an undecided or timed-out proof fails the target.
.PHONY: formal
formal:
	@mkdir -p $(FORMAL_DIR)
	@failed=0; \
	 for proof in $(FORMAL_PROOFS); do \
	   for task in proof reach; do \
	     log=$(FORMAL_DIR)/$${proof}_$$task.log; \
	     status=0; \
	     $(FORMAL_SBY) -d $(FORMAL_DIR)/$${proof}_$$task formal/$$proof.sby $$task > $$log 2>&1 || status=$$?; \
	     result=$$(head -c 4 $(FORMAL_DIR)/$${proof}_$$task/status 2> /dev/null); \
	     if [ $$status -eq 0 ] && [ "$$result" = "PASS" ]; then \
	       echo "$$proof $$task: PASS"; \
	     else \
	       echo "$$proof $$task: FAIL (sby status $$status, $${result:-no result})"; \
	       grep -E "failed assertion|unreached cover|ERROR" $$log | head -5; \
	       failed=$$((failed + 1)); \
	     fi; \
	   done; \
	 done; \
	 [ $$failed -eq 0 ] || { echo "formal: $$failed runs failed"; exit 1; }; \
	 echo "formal: every proof passed"

# ============================================================================
# Bad inputs
# ============================================================================
# Each case changes one line of a copy of the RTL and must give a
# counterexample of its proof, at the named assertion where one is given. A
# case whose change does not apply, or whose run ends in an error instead of
# that failed assertion, fails.
#   capture_after_ack     capture no longer waits for ack to be low
#   capture_at_ack_edge   capture still enabled in the cycle that raises ack
#   ack_at_capture_edge   ack raised at the capture edge, the old race
#   ack_low_in_reset      ack dropped during core reset (the old handshake)
#   error_kept_in_reset   the first ERROR cycle survives hresetn
#   ready_not_forced      ahb_hreadyout loses its path from hresetn
FORMAL_BAD := capture_after_ack capture_at_ack_edge ack_at_capture_edge ack_low_in_reset error_kept_in_reset ready_not_forced

formal_proof_capture_after_ack    := sensor_handshake
formal_file_capture_after_ack     := dtu_top_sensor.sv
formal_change_capture_after_ack   := s/assign capture = req_sync & !captured & !sensor_ack;/assign capture = req_sync;/
formal_expect_capture_after_ack   := ack_masks_capture

formal_proof_capture_at_ack_edge  := sensor_handshake
formal_file_capture_at_ack_edge   := dtu_top_sensor.sv
formal_change_capture_at_ack_edge := s/assign capture = req_sync & !captured & !sensor_ack;/assign capture = req_sync \& !sensor_ack;/
formal_expect_capture_at_ack_edge := ack_edge_masks_capture

formal_proof_ack_at_capture_edge  := sensor_handshake
formal_file_ack_at_capture_edge   := dtu_top_sensor.sv
formal_change_ack_at_capture_edge := s/sensor_ack <= captured;/sensor_ack <= req_sync;/
formal_expect_ack_at_capture_edge := ack_edge_masks_capture

formal_proof_ack_low_in_reset     := sensor_handshake
formal_file_ack_low_in_reset      := dtu_top_sensor.sv
formal_change_ack_low_in_reset    := s/sensor_ack <= captured;/sensor_ack <= captured \& rst_core_n;/
formal_expect_ack_low_in_reset    := ack_after_capture

formal_proof_error_kept_in_reset  := bus_reset
formal_file_error_kept_in_reset   := dtu_top_ahb.sv
formal_change_error_kept_in_reset := /error_first  <= 1'b0;/d

formal_proof_ready_not_forced     := bus_reset
formal_file_ready_not_forced      := dtu_top_ahb.sv
formal_change_ready_not_forced    := s/assign ahb_hreadyout = !hresetn | !error_first;/assign ahb_hreadyout = !error_first;/

# $(1) case. The bad task of a proof reads its copy from $(FORMAL_DIR)/bad,
# so the cases run one after another.
formal_bad_case = \
  log=$(FORMAL_DIR)/bad_$(1).log; \
  status=0; \
  sed -e "$(formal_change_$(1))" rtl/$(formal_file_$(1)) > $(FORMAL_DIR)/bad/$(formal_file_$(1)); \
  if cmp -s rtl/$(formal_file_$(1)) $(FORMAL_DIR)/bad/$(formal_file_$(1)); then \
    echo "change did not apply to rtl/$(formal_file_$(1))" > $$log; status=-1; \
  fi; \
  if [ $$status -eq 0 ]; then \
    $(FORMAL_SBY) -d $(FORMAL_DIR)/bad_$(1) formal/$(formal_proof_$(1)).sby bad > $$log 2>&1 || status=$$?; \
  fi; \
  result=$$(head -c 4 $(FORMAL_DIR)/bad_$(1)/status 2> /dev/null); \
  if [ $$status -eq 2 ] && [ "$$result" = "FAIL" ] && grep -q "failed assertion .*$(formal_expect_$(1))" $$log; then \
    echo "$(1): counterexample as expected, $$(grep -m 1 -o 'failed assertion .*$(formal_expect_$(1)).*' $$log | sed -e 's/failed assertion [^ ]*_witness_[^ ]* at //' -e 's/failed assertion [^ ]*\.//')"; \
  else \
    echo "$(1): no counterexample (sby status $$status, $${result:-no result})"; \
    tail -n 3 $$log; \
    failed=$$((failed + 1)); \
  fi;

.PHONY: test-formal
test-formal:
	@mkdir -p $(FORMAL_DIR)/bad
	@failed=0; \
	 $(foreach case,$(FORMAL_BAD),$(call formal_bad_case,$(case))) \
	 [ $$failed -eq 0 ] || { echo "test-formal: $$failed cases gave no counterexample"; exit 1; }; \
	 echo "test-formal: every bad input failed its proof"
