# ============================================================================
# sim.mk  -  scan shift and four-state reset simulations
# ============================================================================

SIM_DIR       ?= build/sim
SIM_THREADS   ?= 3
SIM_FLOW_DIR  ?= build/flow
SIM_ROUTE_DIR ?= build/route
SIM_LEVELS    := dtu_slice dtu_setup dtu_top
SIM_PLATFORM  := $(FLOW_HOME)/platforms/asap7

# SIM_STAGE=route takes the routed netlists. SIM_STAGE=place, cts or grt
# takes netlists written here from that stage's databases, which already
# hold the stitched chains.
SIM_STAGE ?= route

sim_database_place = $(SIM_FLOW_DIR)/$(1)/place.odb
sim_database_cts   = $(SIM_ROUTE_DIR)/$(1)/cts.odb
sim_database_grt   = $(SIM_ROUTE_DIR)/$(1)/grt.odb
sim_netlist        = $(if $(filter route,$(SIM_STAGE)),$(SIM_ROUTE_DIR)/$(1)/final.v,$(SIM_DIR)/netlist/$(1)_$(SIM_STAGE).v)

SCAN_NETLISTS_dtu_slice := $(call sim_netlist,dtu_slice)
SCAN_NETLISTS_dtu_setup := $(call sim_netlist,dtu_setup)
SCAN_NETLISTS_dtu_top   := $(foreach level,dtu_top dtu_slice dtu_setup,$(call sim_netlist,$(level)))

SIM_ENV = SIM_THREADS=$(SIM_THREADS) SIM_CELLS=$(SIM_CELLS) SIM_GATES=$(SIM_GATES) \
          SIM_REPORTS=$(SIM_FLOW_DIR)

# ============================================================================
# Cell models
# ============================================================================
# Models are written from the kit's typical Liberty views of all three
# threshold flavours, so the netlists' L, R and SL cells all resolve.
SIM_CELLS     := $(SIM_DIR)/cells/asap7_cells.v
SIM_GATES     := $(SIM_DIR)/cells/icg_models.v
SIM_CELL_LIBS := $(sort $(foreach vt,LVT RVT SLVT,$(wildcard $(SIM_PLATFORM)/lib/NLDM/asap7sc7p5t_*_$(vt)_TT_*)))
SIM_CELL_LEFS := $(foreach vt,L R SL,$(SIM_PLATFORM)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

$(SIM_CELLS): sim/liberty_models.py $(SIM_CELL_LIBS) $(SIM_CELL_LEFS)
	@mkdir -p $(@D)
	@python3 sim/liberty_models.py --out $@ $(addprefix --lef ,$(SIM_CELL_LEFS)) $(SIM_CELL_LIBS)

SIM_SEQ_LIBS := $(foreach lib,$(SIM_CELL_LIBS),$(if $(findstring _SEQ_,$(lib)),$(lib)))

# CI streams may build the gate models side by side, so each writes its own
# file and renames it into place.
$(SIM_GATES): sim/liberty_models.py $(SIM_SEQ_LIBS)
	@mkdir -p $(@D)
	@python3 sim/liberty_models.py --cells 'ICG.*' --out $@.$$$$ $(SIM_SEQ_LIBS) && mv $@.$$$$ $@

# ============================================================================
# Netlists of earlier stages
# ============================================================================
# The databases are not prerequisites, so a simulation never starts a flow
# stage. A netlist is written again whenever its database is newer.
.PHONY: sim-netlist-check
sim-netlist-check:

define sim_netlist_rules
$(SIM_DIR)/netlist/%_$(1).v: sim-netlist-check
	@mkdir -p $$(@D)
	@odb=$$(call sim_database_$(1),$$*); \
	 [ -f $$$$odb ] || { echo "sim: $$$$odb is missing"; exit 1; }; \
	 if [ ! -f $$@ ] || [ $$$$odb -nt $$@ ]; then \
	   echo "sim: writing $$@"; \
	   DESIGN_IN=$$$$odb NETLIST_OUT=$$@ openroad -exit -no_init -threads 1 sim/write_netlist.tcl \
	     > $$(@:.v=.log) 2>&1 || { tail -5 $$(@:.v=.log); exit 1; }; \
	 fi
endef
$(foreach stage,place cts grt,$(eval $(call sim_netlist_rules,$(stage))))

sim_netlist_inputs = $(if $(filter route,$(SIM_STAGE)),,$(SCAN_NETLISTS_$(1)))

# ============================================================================
# Scan shift
# ============================================================================
scan_shift = $(SIM_ENV) sim/scan_shift.sh $(1) $(SIM_DIR)/scan/$(1)-$(SIM_STAGE) $(SCAN_NETLISTS_$(1))

define scan_rules
.PHONY: scan-shift-$(1)
scan-shift-$(1): $(SIM_CELLS) $(call sim_netlist_inputs,$(1))
	@$(call scan_shift,$(1))
endef
$(foreach level,$(SIM_LEVELS),$(eval $(call scan_rules,$(level))))

# The levels run one after another to stay within SIM_THREADS, and every
# level runs even when an earlier one fails.
.PHONY: scan-shift
scan-shift: $(SIM_CELLS) $(call sim_netlist_inputs,dtu_top)
	@status=0; \
	 $(foreach level,$(SIM_LEVELS),$(call scan_shift,$(level)) || status=1;) \
	 exit $$status

# ============================================================================
# Four-state reset
# ============================================================================
.PHONY: reset-four-state
reset-four-state: $(SIM_GATES)
	@$(SIM_ENV) sim/reset_check.sh rtl $(SIM_DIR)/reset/rtl

# ============================================================================
# Bad inputs
# ============================================================================
# Each check must fail on its bad input, so these targets pass only when the
# failure is seen.
.PHONY: test-sim test-sim-scan test-sim-reset
test-sim: test-sim-scan test-sim-reset

test-sim-scan: $(SIM_CELLS) $(call sim_netlist_inputs,dtu_setup)
	@$(SIM_ENV) SIM_DIR=$(SIM_DIR) tests/sim/scan_bad.sh $(SCAN_NETLISTS_dtu_setup)

test-sim-reset: $(SIM_GATES)
	@$(SIM_ENV) SIM_DIR=$(SIM_DIR) tests/sim/reset_bad.sh

# ============================================================================
# Gated clocks in quiet windows
# ============================================================================
# Every bench run, with a monitor bound in that counts the gated clocks'
# edges once the bench has drained.
GATE_IDLE_DIR ?= build/gate-idle

.PHONY: gate-idle test-gate-idle
gate-idle: $(SIM_GATES)
	@$(SIM_ENV) sim/gate_idle.sh rtl $(GATE_IDLE_DIR)/design

# Three clock gate mutants, each a sed on a copy of rtl/, must fail it.
test-gate-idle: $(SIM_GATES)
	@$(SIM_ENV) sim/gate_idle_mutants.sh $(GATE_IDLE_DIR)/test

# ============================================================================
# Bench cases outside the sign-off runs
# ============================================================================
# The sign-off bench holds at most twelve runs, so further cases of the top
# bench run here. bus_reset drops hresetn inside ERROR responses.
# clear_empty_bins and clear_late_bin_end apply a new clear depth while bin 0
# is open, with empty bins behind it. bin_end_order and bin_end_random hold
# cov_ready low around a bin end. rast_far_ahead and rast_far_ahead_128 end
# that many empty bins on the rasterizer port before the primitive stream
# starts, and take about 300,000 cycles each. test-bench runs the sign-off
# case ahb_reset on a copy of the RTL that shows ERROR in reset.
BENCH_CASES     := bus_reset clear_empty_bins clear_late_bin_end bin_end_order bin_end_random \
                   rast_far_ahead rast_far_ahead_128
BENCH_CASES_DIR ?= build/bench-cases

.PHONY: bench-cases test-bench
bench-cases: $(SIM_GATES)
	@$(SIM_ENV) sim/bench_cases.sh rtl $(BENCH_CASES_DIR)/design $(BENCH_CASES)

test-bench: $(SIM_GATES)
	@$(SIM_ENV) SIM_DIR=$(SIM_DIR) tests/sim/bench_bad.sh
