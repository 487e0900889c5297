# ============================================================================
# checks.mk  -  post-layout checks beyond the sign-off
# ============================================================================

CHECKS_DIR      ?= build/checks
CHECKS_SIGNOFF  ?= build/signoff
CHECKS_ROUTE    ?= build/route
CHECKS_FROM     ?= signoff
CHECKS_THREADS  ?= 2
CHECK_LEVELS    := dtu_top dtu_setup dtu_slice
CHECK_SCRIPTS   := scripts/checks
CHECK_KIT       := $(FLOW_HOME)/platforms/asap7

# Modes, corners and the sensor instance, narrowed while working
CHECK_MODES          ?= func shift
CHECK_TIMING_CORNERS ?= SS TT FF
CHECK_SKEW_CORNERS   ?= SS TT FF
CHECK_SENSOR         ?= u_sensor

# ============================================================================
# Inputs by level
# ============================================================================
# CHECKS_FROM=signoff reads each level's sign-off run (netlist and one SPEF
# per corner), CHECKS_FROM=route the routed hand-off files (one SPEF for all
# corners). The sensor's voltage files exist only in the top's sign-off run.
ifeq ($(CHECKS_FROM),route)
check_netlist = $(CHECKS_ROUTE)/$(1)/final.v
check_spef    = $(CHECKS_ROUTE)/$(1)/final.spef
else
check_netlist = $(CHECKS_SIGNOFF)/$(1)/layout/final.v
check_spef    = $(CHECKS_SIGNOFF)/$(1)/parasitics/{corner}.spef
endif

# The partitions' memories, the macros of their design files, have a
# typical view only (Integration notes, section 10). Each memory's view goes
# with its name, which the flat sessions derate by 10% in place of 5%.
CHECK_MEMORIES   := fakeram_256x128 fakeram7_128x64

CHECK_NETLISTS   = $(foreach level,$(CHECK_LEVELS),--netlist $(level)=$(call check_netlist,$(level)))
CHECK_SPEFS      = $(foreach level,$(CHECK_LEVELS),--spef $(level)=$(call check_spef,$(level)))
CHECK_MACRO_LIBS = $(foreach memory,$(CHECK_MEMORIES),--macro-lib $(CHECK_KIT)/lib/NLDM/$(memory).lib \
                   --memory $(memory)) --macro-lib views/thermal_droop_sensor_{corner_lower}.lib
CHECK_FLAT       = --top dtu_top $(CHECK_NETLISTS) $(CHECK_SPEFS) $(CHECK_MACRO_LIBS) \
                   --sdc constraints/dtu_top.sdc --threads $(CHECKS_THREADS)
CHECK_CELL_LEFS  = $(foreach vt,R L SL,$(CHECK_KIT)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
CHECK_MODELS     = --model views/fakeram_256x128.sv --model views/fakeram7_128x64.sv \
                   --model tb/dtu_tb_pkg.sv --model tb/thermal_droop_sensor.sv
CHECK_IR_DIR    ?= $(CHECKS_SIGNOFF)/dtu_top/ir
CHECK_SUPPLY_LIB = $(CHECK_KIT)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz

# Voltage files by level and rail, and the partition instances of the top
check_ir_file    = $(if $(filter dtu_top,$(1)),$(CHECK_IR_DIR),$(CHECKS_SIGNOFF)/$(1)/ir)/$(2).voltage.csv
CHECK_PARTITIONS ?= u_setup=dtu_setup u_slice0=dtu_slice u_slice1=dtu_slice u_slice2=dtu_slice u_slice3=dtu_slice
CHECK_FLAT_IR    = $(foreach partition,$(CHECK_PARTITIONS),--partition $(partition)) --sensor $(CHECK_SENSOR) \
                   --liberty $(CHECK_SUPPLY_LIB) --limit-pct 2.5
check_ir_files   = $(foreach level,$(1),--vdd-file $(level)=$(call check_ir_file,$(level),VDD) \
                   --vss-file $(level)=$(call check_ir_file,$(level),VSS))

# ============================================================================
# Checks
# ============================================================================
.PHONY: flat-timing vt-share idle-power sensor-ir flat-ir sensor-skew checks

flat-timing:
	python3 $(CHECK_SCRIPTS)/flat_timing.py $(CHECK_FLAT) --sensor $(CHECK_SENSOR) --memory-derate-pct 10 \
	  --modes $(CHECK_MODES) --corners $(CHECK_TIMING_CORNERS) --out $(CHECKS_DIR)/flat_timing

vt-share:
	python3 $(CHECK_SCRIPTS)/vt_share.py $(CHECK_NETLISTS) --lef $(CHECK_CELL_LEFS) --limit-pct 32 \
	  --out $(CHECKS_DIR)/vt_share

idle-power:
	python3 $(CHECK_SCRIPTS)/idle_power.py $(CHECK_FLAT) $(CHECK_MODELS) --corner TT --limit-pct 15 \
	  --out $(CHECKS_DIR)/idle_power

sensor-ir:
	python3 $(CHECK_SCRIPTS)/sensor_ir.py --power-file $(CHECK_IR_DIR)/VDD.voltage.csv \
	  --ground-file $(CHECK_IR_DIR)/VSS.voltage.csv --instance $(CHECK_SENSOR) \
	  --liberty $(CHECK_SUPPLY_LIB) --limit-pct 1 --out $(CHECKS_DIR)/sensor_ir

flat-ir:
	python3 $(CHECK_SCRIPTS)/flat_ir.py $(call check_ir_files,$(CHECK_LEVELS)) $(CHECK_FLAT_IR) \
	  --out $(CHECKS_DIR)/flat_ir

# The functional sessions of flat-timing list the sensor's arrivals too, and
# stand in for this check's own sessions while their inputs are unchanged.
sensor-skew:
	python3 $(CHECK_SCRIPTS)/sensor_skew.py $(CHECK_FLAT) --sensor $(CHECK_SENSOR) \
	  --corners $(CHECK_SKEW_CORNERS) --limit-ps 200 --reuse $(CHECKS_DIR)/flat_timing \
	  --out $(CHECKS_DIR)/sensor_skew

# Every check runs, and the summary counts them.
CHECK_TARGETS := vt-share sensor-ir flat-ir flat-timing sensor-skew idle-power

checks:
	@mkdir -p $(CHECKS_DIR)
	@passed=0; failed=0; \
	 for check in $(CHECK_TARGETS); do \
	   if $(MAKE) --no-print-directory $$check; then passed=$$((passed + 1)); \
	   else failed=$$((failed + 1)); echo "checks: $$check failed"; fi; \
	 done; \
	 echo "checks: $$passed of $(words $(CHECK_TARGETS)) passed"; \
	 [ $$failed -eq 0 ]

# ============================================================================
# Bad inputs
# ============================================================================
# Each bad input must make its check fail, so these targets pass only when
# the failure is seen. They read the same inputs as the checks.
CHECK_TESTS := $(CHECKS_DIR)/tests
BAD_INPUTS  := python3 tests/checks/bad_inputs.py

.PHONY: test-checks test-flat-timing test-vt-share test-idle-power test-sensor-ir test-flat-ir test-sensor-skew
test-checks: test-vt-share test-sensor-ir test-flat-ir test-sensor-skew test-flat-timing test-idle-power

# Expects the check's FAIL verdict in the log: $(1) check, $(2) log, $(3)
# what was broken, $(4) the start of the verdict.
define expect_failure
	@if grep -qE "^$(1): $(4).*: FAIL$$" $(2); then \
	  grep -E "^$(1): $(4).*: FAIL$$" $(2) | tail -n 1; \
	  echo "test-$(1): $(3) was detected"; \
	else \
	  tail -n 5 $(2); echo "test-$(1): $(3) was not detected"; exit 1; \
	fi
endef

# The slice's parasitics lose the second half of their nets, and stay
# readable.
UNANNOTATED := cannot run: [0-9]+ drivers with loads have no parasitics
# The top's SDC gains a design slew limit of 5 ps, which every pin breaks.
SLEW_PINS   := worst setup slack .* at most [1-9][0-9]* pins over
# The top's SDC cuts every path through the setup partition's pins, so that
# its boundary has no timed path to report.
NO_BOUNDARY := cannot run: no timed (setup|hold) path through the (input|output) pins of u_setup
# The session loses its memory derates, which leaves the memories at the
# top's global 5%.
NO_DERATE   := worst setup slack .* least memory derate 5\.0%

test-flat-timing:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) truncate --clean-end "*END" $(subst {corner},FF,$(call check_spef,dtu_slice)) \
	  $(CHECK_TESTS)/slice_half.spef
	@python3 $(CHECK_SCRIPTS)/flat_timing.py --top dtu_top $(CHECK_NETLISTS) \
	  $(foreach level,dtu_top dtu_setup,--spef $(level)=$(call check_spef,$(level))) \
	  --spef dtu_slice=$(CHECK_TESTS)/slice_half.spef $(CHECK_MACRO_LIBS) --sdc constraints/dtu_top.sdc \
	  --threads $(CHECKS_THREADS) --modes func --corners FF --out $(CHECK_TESTS)/flat_timing \
	  > $(CHECK_TESTS)/flat_timing.log 2>&1 || true
	$(call expect_failure,flat-timing,$(CHECK_TESTS)/flat_timing.log,the truncated slice SPEF,$(UNANNOTATED))
	@{ cat constraints/dtu_top.sdc; echo 'set_max_transition 5 [current_design]'; } > $(CHECK_TESTS)/tight_slew.sdc
	@python3 $(CHECK_SCRIPTS)/flat_timing.py --top dtu_top $(CHECK_NETLISTS) $(CHECK_SPEFS) $(CHECK_MACRO_LIBS) \
	  --sdc $(CHECK_TESTS)/tight_slew.sdc \
	  --threads $(CHECKS_THREADS) --modes func --corners FF --out $(CHECK_TESTS)/flat_timing_slew \
	  > $(CHECK_TESTS)/flat_timing_slew.log 2>&1 || true
	$(call expect_failure,flat-timing,$(CHECK_TESTS)/flat_timing_slew.log,a slew limit of 5 ps on every pin,$(SLEW_PINS))
	@{ cat constraints/dtu_top.sdc; echo 'set_false_path -through [get_pins u_setup/*]'; } > $(CHECK_TESTS)/cut_setup.sdc
	@python3 $(CHECK_SCRIPTS)/flat_timing.py --top dtu_top $(CHECK_NETLISTS) $(CHECK_SPEFS) $(CHECK_MACRO_LIBS) \
	  --sdc $(CHECK_TESTS)/cut_setup.sdc \
	  --threads $(CHECKS_THREADS) --modes func --corners FF --out $(CHECK_TESTS)/flat_timing_boundary \
	  > $(CHECK_TESTS)/flat_timing_boundary.log 2>&1 || true
	$(call expect_failure,flat-timing,$(CHECK_TESTS)/flat_timing_boundary.log,every path through the setup partition cut,$(NO_BOUNDARY))
	$(call without_derates,$(CHECK_TESTS)/no_derate)
	@python3 $(CHECK_TESTS)/no_derate/flat_timing.py $(CHECK_FLAT) --memory-derate-pct 10 \
	  --modes func --corners FF --out $(CHECK_TESTS)/flat_timing_derate \
	  > $(CHECK_TESTS)/flat_timing_derate.log 2>&1 || true
	$(call expect_failure,flat-timing,$(CHECK_TESTS)/flat_timing_derate.log,the session without the memory derates,$(NO_DERATE))

# A copy of the check's scripts in $(1) whose flat session sets no memory
# derate
define without_derates
	@rm -rf $(1) && mkdir -p $(1)
	@cp $(CHECK_SCRIPTS)/*.py $(CHECK_SCRIPTS)/*.tcl $(1)/
	@$(BAD_INPUTS) drop --pattern "memory_derates" $(CHECK_SCRIPTS)/flat_load.tcl $(1)/flat_load.tcl
endef

# Every logic cell of the setup partition becomes SLVT.
test-vt-share:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) slvt $(call check_netlist,dtu_setup) $(CHECK_TESTS)/setup_slvt.v
	@python3 $(CHECK_SCRIPTS)/vt_share.py --netlist dtu_setup=$(CHECK_TESTS)/setup_slvt.v \
	  --lef $(CHECK_CELL_LEFS) --limit-pct 32 --out $(CHECK_TESTS)/vt_share \
	  > $(CHECK_TESTS)/vt_share.log 2>&1 || true
	$(call expect_failure,vt-share,$(CHECK_TESTS)/vt_share.log,the all-SLVT setup netlist,highest SLVT share)

# The idle trace loses its second half, and ends inside a scope.
test-idle-power:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) truncate $(CHECKS_DIR)/idle_power/sim/idle.saif $(CHECK_TESTS)/idle_half.saif
	@python3 $(CHECK_SCRIPTS)/idle_power.py $(CHECK_FLAT) $(CHECK_MODELS) --corner TT --limit-pct 15 \
	  --saif workload=$(CHECKS_DIR)/idle_power/sim/workload.saif --saif idle=$(CHECK_TESTS)/idle_half.saif \
	  --out $(CHECK_TESTS)/idle_power > $(CHECK_TESTS)/idle_power.log 2>&1 || true
	$(call expect_failure,idle-power,$(CHECK_TESTS)/idle_power.log,the truncated idle trace,cannot run)

# The sensor's power pins sit 2% below the rail, and a ground file lacks
# the sensor's rows.
test-sensor-ir:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) droop --instance $(CHECK_SENSOR) --volts 0.686 $(CHECK_IR_DIR)/VDD.voltage.csv $(CHECK_TESTS)/VDD_droop.voltage.csv
	@python3 $(CHECK_SCRIPTS)/sensor_ir.py --power-file $(CHECK_TESTS)/VDD_droop.voltage.csv \
	  --ground-file $(CHECK_IR_DIR)/VSS.voltage.csv --instance $(CHECK_SENSOR) \
	  --liberty $(CHECK_SUPPLY_LIB) --limit-pct 1 --out $(CHECK_TESTS)/sensor_ir \
	  > $(CHECK_TESTS)/sensor_ir.log 2>&1 || true
	$(call expect_failure,sensor-ir,$(CHECK_TESTS)/sensor_ir.log,the 2% drop at the sensor,worst rail drop)
	@$(BAD_INPUTS) without --instance $(CHECK_SENSOR) $(CHECK_IR_DIR)/VSS.voltage.csv $(CHECK_TESTS)/VSS_without.voltage.csv
	@python3 $(CHECK_SCRIPTS)/sensor_ir.py --power-file $(CHECK_IR_DIR)/VDD.voltage.csv \
	  --ground-file $(CHECK_TESTS)/VSS_without.voltage.csv --instance $(CHECK_SENSOR) \
	  --liberty $(CHECK_SUPPLY_LIB) --limit-pct 1 --out $(CHECK_TESTS)/sensor_ir \
	  > $(CHECK_TESTS)/sensor_ir_missing.log 2>&1 || true
	$(call expect_failure,sensor-ir,$(CHECK_TESTS)/sensor_ir_missing.log,the voltage file without the sensor,cannot run)

# The slice's own ground rises by 10 mV, which takes every slice over
# 2.5%, and a top power file lacks the rows of u_slice2.
test-flat-ir:
	@mkdir -p $(CHECK_TESTS)
	@$(BAD_INPUTS) offset --volts 0.010 $(call check_ir_file,dtu_slice,VSS) $(CHECK_TESTS)/slice_VSS_raised.voltage.csv
	@python3 $(CHECK_SCRIPTS)/flat_ir.py $(call check_ir_files,dtu_top dtu_setup) \
	  --vdd-file dtu_slice=$(call check_ir_file,dtu_slice,VDD) --vss-file dtu_slice=$(CHECK_TESTS)/slice_VSS_raised.voltage.csv \
	  $(CHECK_FLAT_IR) --out $(CHECK_TESTS)/flat_ir > $(CHECK_TESTS)/flat_ir.log 2>&1 || true
	$(call expect_failure,flat-ir,$(CHECK_TESTS)/flat_ir.log,the 10 mV rise inside the slice,worst drop)
	@$(BAD_INPUTS) without --instance u_slice2 $(call check_ir_file,dtu_top,VDD) $(CHECK_TESTS)/top_VDD_without.voltage.csv
	@python3 $(CHECK_SCRIPTS)/flat_ir.py $(call check_ir_files,dtu_setup dtu_slice) \
	  --vdd-file dtu_top=$(CHECK_TESTS)/top_VDD_without.voltage.csv --vss-file dtu_top=$(call check_ir_file,dtu_top,VSS) \
	  $(CHECK_FLAT_IR) --out $(CHECK_TESTS)/flat_ir > $(CHECK_TESTS)/flat_ir_missing.log 2>&1 || true
	$(call expect_failure,flat-ir,$(CHECK_TESTS)/flat_ir_missing.log,the top file without u_slice2,cannot run)

# A 1 ps limit, which any routed handshake exceeds.
test-sensor-skew:
	@mkdir -p $(CHECK_TESTS)
	@python3 $(CHECK_SCRIPTS)/sensor_skew.py $(CHECK_FLAT) --corners FF --limit-ps 1 \
	  --reuse $(CHECKS_DIR)/flat_timing --out $(CHECK_TESTS)/sensor_skew > $(CHECK_TESTS)/sensor_skew.log 2>&1 || true
	$(call expect_failure,sensor-skew,$(CHECK_TESTS)/sensor_skew.log,the 1 ps skew limit,worst skew)
