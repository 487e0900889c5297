# ============================================================================
# route.mk  -  clock tree, routing, fill, GDS and hand-off views
# ============================================================================
# Stages of every level after placement, each saved as a database:
#   cts.odb -> grt.odb -> route.odb -> eco.odb -> final.odb (with final.v, final.spef,
#   final.sdc, final.def) -> final.gds, and for the partitions views/ (LEF
#   abstract and Liberty at SS, TT and FF from the routed database).
# The top is placed and built on the routed partitions' views.

ROUTE_THREADS  ?= 4
# Threads of each level's stages from the tree on, pinned so that a rebuild
# repeats its routes: the slice and the setup partition run side by side on
# 9 and 5 of the 15 cores, and the top, which runs alone, on 10, leaving
# room for the checks beside it. ROUTE_THREADS on the command line sets all.
ROUTE_THREADS_dtu_slice := $(if $(filter command line,$(origin ROUTE_THREADS)),$(ROUTE_THREADS),9)
ROUTE_THREADS_dtu_setup := $(if $(filter command line,$(origin ROUTE_THREADS)),$(ROUTE_THREADS),5)
ROUTE_THREADS_dtu_top   := $(if $(filter command line,$(origin ROUTE_THREADS)),$(ROUTE_THREADS),10)
ROUTE_LEVELS   := dtu_slice dtu_setup dtu_top
REPAIR_CORNERS := SS FF
REPORT_CORNERS := SS TT FF
VIEW_CORNERS   := SS TT FF

# ============================================================================
# Views by level and corner
# ============================================================================

SENSOR_LIB_SS := $(VIEW_DIR)/thermal_droop_sensor_ss.lib
SENSOR_LIB_TT := $(VIEW_DIR)/thermal_droop_sensor_tt.lib
SENSOR_LIB_FF := $(VIEW_DIR)/thermal_droop_sensor_ff.lib

# The partitions' shortest clock-to-output delays at the repair corners
# (scripts/boundary_arcs.tcl), for the top's hold repair in its ECO.
BOUNDARY_ARCS := $(foreach level,dtu_slice dtu_setup,$(foreach c,$(REPAIR_CORNERS),$(ROUTE_DIR)/$(level)/boundary/$(level)_$(c).tsv))

$(foreach c,$(VIEW_CORNERS),$(eval ROUTE_LIBS_dtu_slice_$(c) := $(LIBS_dtu_slice)))
$(foreach c,$(VIEW_CORNERS),$(eval ROUTE_LIBS_dtu_setup_$(c) := $(LIBS_dtu_setup)))
$(foreach c,$(VIEW_CORNERS),$(eval ROUTE_LIBS_dtu_top_$(c) := $(SENSOR_LIB_$(c)) \
  $(FINAL_VIEWS_dtu_setup)/dtu_setup_$(c).lib $(FINAL_VIEWS_dtu_slice)/dtu_slice_$(c).lib))

# The top's clock tree is timed on the platform's clock wire, and its repair
# after the tree runs on a signal wire scaled for the detours round the
# partitions (scripts/load.tcl). With a scale of 1.2 the repair reached
# -69 ps where global route then read -101 ps, so the scale is 1.3. The
# tree builder's clusters may hold up to 90% of a region's sinks in place
# of 60%: at 60% it hung clusters on the east edge from branches at the west
# edge, up to 230 um away, and the ungated registers spread from 532 to
# 694 ps at SS (530 to 611 ps at 90%). Buffering every clock net longer
# than 80 um after the tree put the merge branch 87 ps ahead of the ungated
# registers, so only the partitions' gated nets are buffered
# (scripts/dtu_top_clock.tcl). On the fifth pass's placement, with the
# primitive and resolve port registers at their pins, the 90% clusters left
# the lane registers at the west edge 75 ps after the mean, and the lane to
# crossbar paths read -173 ns of TNS before repair. Trees built on that
# placement (each in 40 s) gave, before repair:
#   clusters of up to 90%:            -143 ps, TNS -173 ns, port skew 75 ps
#   stock clusters:                   -129 ps, TNS  -98 ns, 63 ps
#   stock, at most 12 sinks a leaf:   -123 ps, TNS  -59 ns, 58 ps
#   stock, at most 8 or 16:           -213 or -133 ps, -185 or -153 ns
# so the top's leaves hold at most 12 sinks.
CTS_SETTINGS_dtu_top := CLOCK_WIRE=platform SIGNAL_WIRE_SCALE=1.3 CTS_ARGS="-sink_clustering_size 12"

# The top gets no timing repair at global route, where its setup repair did
# not end a pass in 10 to 20 minutes (nor did the electrical repair of the
# second pass). Its electrical repair there, tried again in the fourth pass
# once the placement was repaired on the scaled wire, found 35 to 38 slew
# misses and ended in two minutes, but the incremental route after it
# stopped on one of its new nets (GRT-0183, heap underflow in the maze
# router) on the second tree of that pass, so the ECO repairs them with a
# 20% margin. The third pass's 71 slew misses were on nets across the setup
# partition, whose ECO buffers were sized on estimates for their new wires.
# Its detailed
# routing stops after four passes, where the count of violations had stopped
# falling. The routed top without repair missed setup by 81 ps at SS, hold
# by up to 43 ps on scan inputs and slew at 31 pins, so its ECO repairs slew,
# setup and hold on the extracted parasitics, and puts a buffer in front of
# each hold miss that the repair leaves. Buffer removal is left out, as in
# the slice. Its route, capped at four passes, left 13 faults beside the new
# cells and two shorts at sign-off, so it may take eight. On the fourth pass
# the route over the kept wires stopped on DRT-1231 and then held at 1,221
# faults from its fifth pass on, among the new buffers west of the setup
# partition, where the first route had left 6. The ECO therefore routes
# every signal net again from its global route, as the partitions' ECOs do.
# The repair buffers a net on its own wire estimate, not on the extracted
# one: on the fifth pass it found 107 slew misses and buffered 10 nets, and
# output7944/A kept 0.476 ns at sign-off. Repair on the routed fifth pass
# with the signal wire at 1.0 added 4 buffers to 100 such nets, at 1.6 it
# added 81, so the ECO estimates with the wire scaled by 1.6.
# On the sixth pass the ECO moved 96 port registers to leaves near the mean
# on its extraction, and after the full reroute they read up to 63 ps after
# it (u_prim.held_data); the same reroute took back 46 ps of the repair's
# setup gain on u_prim.pending and left hold -6.7 ps at FF where the repair
# had left 10 ps. The seventh pass therefore moves no port register in the
# ECO, swaps the leaf buffers of port registers more than 40 ps late for
# SLVT (ECO_PORT_LEAF_VT, scripts/dtu_top_eco.tcl), keeps the wires of
# the clock nets that the repair leaves untouched (ECO_KEEP_CLOCK), repairs
# setup to 15 ps and hold to 15 ps, and gives the registers with a hold path
# from a partition under 30 ps that much more hold margin
# (ECO_BOUNDARY_HOLD), for the partition views' longest-path arcs: flat
# timing of the sixth pass read -15.5 ps at FF from a slice 1 output where
# the top read none.
# That margin found no register on the seventh pass, where flat timing read
# -20.7 ps there, so the eighth pass times hold in the ECO on each
# partition output's shortest path (ECO_BOUNDARY_ARCS, from
# scripts/boundary_arcs.tcl; the slice's cov_data[22] reads 185 ps at FF
# against the view's 205 ps) and keeps the 30 ps margin on top. It also
# raises the register tree's late west branch one level (ECO_LATE_BRANCH):
# its nets detour round the setup partition, and its 106 port registers
# read +48.5 to +72.6 ps of the mean on the seventh pass's extraction.
GRT_SETTINGS_dtu_top := GRT_ARGS="-resistance_aware" GRT_REPAIR=""
DRT_SETTINGS_dtu_top := DRT_ARGS="-droute_end_iter 4"
ECO_SETTINGS_dtu_top := SIGNAL_WIRE_SCALE=1.6 ECO_REPAIR="-setup -hold -setup_margin 15 -hold_margin 15 -repair_tns 100 -max_passes 10000 -skip_buffer_removal" \
                        ECO_DESIGN="-slew_margin 20 -cap_margin 20" ECO_BOUNDARY_HOLD=30 \
                        ECO_BOUNDARY_ARCS="$(BOUNDARY_ARCS)" ECO_LATE_BRANCH=40 \
                        ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=15 DRT_ARGS="-droute_end_iter 8" \
                        ECO_FULL_REROUTE=1 ECO_KEEP_CLOCK=1 ECO_PORT_LEAF_VT=40
# A second round repaired what the full reroute left on the fifth pass, on
# its extraction, and routed only the nets that it touched (231). On the
# sixth pass that round moved 14 port registers and buffered 65 nets, routed
# 1,318 nets again, and its route rose from 446 faults after its first pass
# to 5,937 after its second; it was stopped, and the top keeps one round.
ECO2_SETTINGS_dtu_top :=

# The slice's last ECO repaired quad_valid to busy to +4.3 ps on estimates
# for its resized cells, and the rerouted block read -1.1 ps at sign-off, so
# its ECO repairs setup to a margin of 10 ps, by sizing and pin swaps only:
# buffering there stopped on a net whose global route reached one of its two
# pins (RSZ-0074). Sizing again left -0.8 ps, so the busy register also moves
# to a later clock leaf (scripts/dtu_slice_eco.tcl). Its scan input then read
# +4.1 ps of hold here and -2.8 ps at sign-off's fast corner, which takes the
# minimum RC, so hold is repaired to a margin of 10 ps. Buffer removal once
# stopped the repair with a segmentation fault (UnbufferMove), so it is left
# out. The partitions' ECO routes stopped on pins without access points
# (DRT-1231) over their kept wires, so both partitions are routed again in
# full from the global routes after their ECO (about 20 minutes for the
# slice on 8 threads).
ECO_SETTINGS_dtu_slice := ECO_REPAIR="-setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning -skip_buffer_removal" \
                          ECO_FULL_REROUTE=1
# The setup partition closed with +5.2 ps of hold at FF, and flat timing
# reads hold inside a partition 4 to 6 ps worse than the partition alone, so
# its ECO repairs whenever any slack is under 10 ps, to a hold margin of
# 12 ps.
ECO_SETTINGS_dtu_setup := ECO_FULL_REROUTE=1 ECO_TRIGGER=10 \
  ECO_REPAIR="-setup -hold -setup_margin 5 -hold_margin 12 -repair_tns 100 -max_passes 10000 -skip_buffer_removal"

# The slice's full reroute after its ECO read -9.8 ps at SS (147 endpoints;
# sign-off gave the same), so a second round sizes on the rerouted
# database's parasitics and routes only the nets that it touched: +7.3 ps
# at SS and +10.0 ps of hold at FF on a trial of it.
# In the fourth pass that round left -5.1 ps at SS on 11 endpoints at
# sign-off, and 28 pins of one 110-pin net over the slew limit at FF alone
# (0.342 ns, from a BUFx24 that the timing repair had sized up). Slew and load
# repair in this round split that net with a buffer whose 82 loads then read
# 268 ps of slew and -76.6 ps on the incremental route, so that repair moved
# to the first round, which routes again in full. The second round runs
# whenever any slack is under 10 ps and sizes to a setup margin of 15 ps.
ECO2_SETTINGS_dtu_slice := ECO_LEVEL_EDITS=0 ECO_TRIGGER=10 \
  ECO_REPAIR="-setup -hold -setup_margin 15 -hold_margin 10 -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning -skip_buffer_removal"

route_libs = $(sort $(foreach c,$(VIEW_CORNERS),$(ROUTE_LIBS_$(1)_$(c))))
route_env  = $(foreach c,$(VIEW_CORNERS),MACRO_LIBS_$(c)="$(ROUTE_LIBS_$(1)_$(c))")

# Layout of each level for the GDS: the kit's cells, and at the top the
# routed partitions. The kit's memories and the sensor are black boxes.
CELL_GDS := $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
CELL_LEF := $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
GDS_dtu_slice := $(CELL_GDS)
GDS_dtu_setup := $(CELL_GDS)
GDS_dtu_top   := $(CELL_GDS) $(ROUTE_DIR)/dtu_setup/final.gds $(ROUTE_DIR)/dtu_slice/final.gds
GDS_EMPTY     := fakeram.*|thermal_droop_sensor

# ============================================================================
# Stage inputs
# ============================================================================
ROUTE_SCRIPTS := $(LOAD_SCRIPTS) scripts/route_report.tcl

cts_inputs    = $(FLOW_DIR)/$(1)/place.odb $(ROUTE_SCRIPTS) scripts/cts.tcl $(wildcard scripts/$(1)_clock.tcl) \
                $(if $(filter dtu_top,$(1)),scripts/port_registers.tcl) \
                constraints/$(1).sdc $(call route_libs,$(1)) $(ROUTE_DIR)/$(1)/cts.settings
grt_inputs    = $(ROUTE_DIR)/$(1)/cts.odb $(ROUTE_SCRIPTS) scripts/global_route.tcl \
                $(ROUTE_DIR)/$(1)/grt.settings
drt_inputs    = $(ROUTE_DIR)/$(1)/grt.odb $(LOAD_SCRIPTS) scripts/detail_route.tcl scripts/grid_vias.tcl \
                $(ROUTE_DIR)/$(1)/route.settings
eco_inputs    = $(ROUTE_DIR)/$(1)/route.odb $(ROUTE_SCRIPTS) scripts/extract.tcl scripts/eco.tcl $(wildcard scripts/$(1)_eco.tcl) \
                $(if $(filter dtu_top,$(1)),scripts/port_registers.tcl $(BOUNDARY_ARCS)) \
                scripts/grid_vias.tcl $(ROUTE_DIR)/$(1)/eco.settings
# The top finishes from its last ECO round (eco4.odb, below), the
# partitions from their ECO.
finish_in     = $(ROUTE_DIR)/$(1)/$(if $(filter dtu_top,$(1)),eco4,eco).odb
finish_inputs = $(call finish_in,$(1)) $(ROUTE_SCRIPTS) scripts/finish.tcl
gds_inputs    = $(ROUTE_DIR)/$(1)/final.def $(GDS_$(1)) $(LEFS_$(1))
boundary_inputs = $(ROUTE_DIR)/$(1)/final.odb $(ROUTE_DIR)/$(1)/final.spef $(LOAD_SCRIPTS) \
                scripts/boundary_arcs.tcl constraints/$(1).sdc
views_inputs  = $(ROUTE_DIR)/$(1)/final.odb $(ROUTE_DIR)/$(1)/final.spef $(LOAD_SCRIPTS) \
                scripts/abstract.tcl constraints/$(1).sdc

# A stage's level settings are kept in a file among its inputs, rewritten only
# when they change.
define write_settings
	@mkdir -p $(dir $(1))
	@echo '$(2)' > $(1).new
	@if cmp -s $(1).new $(1); then rm -f $(1).new; else mv $(1).new $(1); fi
endef

# Runs one openroad stage of a level, with its log under the level's folder:
# $(1) level, $(2) script, $(3) database in, $(4) corners, $(5) more settings.
# An error in the log fails the stage, except DRT-1231, after which the ECO
# routes again and fails by itself when its retries run out.
define route_stage
	@mkdir -p $(ROUTE_DIR)/$(1)/logs
	@echo "route: $(1) $(2)"
	@LEVEL=$(1) STAGE_DIR=$(ROUTE_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(ROUTE_THREADS_$(1)) \
	  DESIGN_IN=$(3) SDC=constraints/$(1).sdc CORNERS="$(4)" MACRO_LIBS="$(ROUTE_LIBS_$(1)_SS)" \
	  $(call route_env,$(1)) $(5) \
	  openroad -exit -no_init -threads $(ROUTE_THREADS_$(1)) scripts/$(2).tcl \
	  > $(ROUTE_DIR)/$(1)/logs/$(2).log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/$(1)/logs/$(2).log; exit 1; }
	@! grep -E "^(Error|\[ERROR)" $(ROUTE_DIR)/$(1)/logs/$(2).log | grep -v "DRT-1231"
endef

# ============================================================================
# Stages by level
# ============================================================================
define route_rules
$(ROUTE_DIR)/$(1)/cts.hash: $(FLOW_DIR)/$(1)/place.odb FORCE
	$$(call write_settings,$(ROUTE_DIR)/$(1)/cts.settings,$(CTS_SETTINGS_$(1)))
	$$(call write_hash,$$(call cts_inputs,$(1)))

$(ROUTE_DIR)/$(1)/cts.odb: $(ROUTE_DIR)/$(1)/cts.hash
	$$(call route_stage,$(1),cts,$(FLOW_DIR)/$(1)/place.odb,$(REPAIR_CORNERS),$(CTS_SETTINGS_$(1)))

$(ROUTE_DIR)/$(1)/grt.hash: $(ROUTE_DIR)/$(1)/cts.odb FORCE
	$$(call write_settings,$(ROUTE_DIR)/$(1)/grt.settings,$(GRT_SETTINGS_$(1)))
	$$(call write_hash,$$(call grt_inputs,$(1)))

$(ROUTE_DIR)/$(1)/grt.odb: $(ROUTE_DIR)/$(1)/grt.hash
	$$(call route_stage,$(1),global_route,$(ROUTE_DIR)/$(1)/cts.odb,$(REPAIR_CORNERS),$(GRT_SETTINGS_$(1)))

$(ROUTE_DIR)/$(1)/route.hash: $(ROUTE_DIR)/$(1)/grt.odb FORCE
	$$(call write_settings,$(ROUTE_DIR)/$(1)/route.settings,$(DRT_SETTINGS_$(1)))
	$$(call write_hash,$$(call drt_inputs,$(1)))

$(ROUTE_DIR)/$(1)/route.odb: $(ROUTE_DIR)/$(1)/route.hash
	$$(call route_stage,$(1),detail_route,$(ROUTE_DIR)/$(1)/grt.odb,SS,$(DRT_SETTINGS_$(1)))

# The routed database's last timing misses are repaired by ECO, at SS and FF.
# A level with ECO2_SETTINGS gets a second round on the first round's
# extracted database (the first round's logs are kept as eco1*.log).
$(ROUTE_DIR)/$(1)/eco.hash: $(ROUTE_DIR)/$(1)/route.odb $(if $(filter dtu_top,$(1)),$(BOUNDARY_ARCS)) FORCE
	$$(call write_settings,$(ROUTE_DIR)/$(1)/eco.settings,$(ECO_SETTINGS_$(1)) | $(ECO2_SETTINGS_$(1)))
	$$(call write_hash,$$(call eco_inputs,$(1)))

$(ROUTE_DIR)/$(1)/eco.odb: $(ROUTE_DIR)/$(1)/eco.hash
	$$(call route_stage,$(1),extract,$(ROUTE_DIR)/$(1)/route.odb,SS,SPEF_OUT=$(ROUTE_DIR)/$(1)/eco_in.spef)
	$$(call route_stage,$(1),eco,$(ROUTE_DIR)/$(1)/route.odb,$(REPAIR_CORNERS),SPEF=$(ROUTE_DIR)/$(1)/eco_in.spef $(ECO_SETTINGS_$(1)))
	$(if $(ECO2_SETTINGS_$(1)),@cp $(ROUTE_DIR)/$(1)/logs/eco.log $(ROUTE_DIR)/$(1)/logs/eco1.log)
	$(if $(ECO2_SETTINGS_$(1)),@cp $(ROUTE_DIR)/$(1)/logs/extract.log $(ROUTE_DIR)/$(1)/logs/eco1_extract.log)
	$(if $(ECO2_SETTINGS_$(1)),$$(call route_stage,$(1),extract,$(ROUTE_DIR)/$(1)/eco.odb,SS,SPEF_OUT=$(ROUTE_DIR)/$(1)/eco2_in.spef))
	$(if $(ECO2_SETTINGS_$(1)),$$(call route_stage,$(1),eco,$(ROUTE_DIR)/$(1)/eco.odb,$(REPAIR_CORNERS),SPEF=$(ROUTE_DIR)/$(1)/eco2_in.spef $(ECO2_SETTINGS_$(1))))

$(ROUTE_DIR)/$(1)/finish.hash: $(call finish_in,$(1)) FORCE
	$$(call write_hash,$$(call finish_inputs,$(1)))

$(ROUTE_DIR)/$(1)/final.odb $(ROUTE_DIR)/$(1)/final.def $(ROUTE_DIR)/$(1)/final.spef $(ROUTE_DIR)/$(1)/final.v &: $(ROUTE_DIR)/$(1)/finish.hash
	$$(call route_stage,$(1),finish,$(call finish_in,$(1)),$(REPORT_CORNERS))

$(ROUTE_DIR)/$(1)/gds.hash: $(ROUTE_DIR)/$(1)/final.def $(GDS_$(1)) FORCE
	$$(call write_hash,$$(call gds_inputs,$(1)))

# The layer technology lists its LEFs from the DEF's folder, or the stream
# loses its vias.
$(ROUTE_DIR)/$(1)/final.gds: $(ROUTE_DIR)/$(1)/gds.hash
	@echo "route: $(1) gds"
	@cp $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(ROUTE_DIR)/$(1)/klayout_tech.lef
	@$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ROUTE_DIR)/$(1)/klayout.lyt \
	  --lef-files $(ROUTE_DIR)/$(1)/klayout_tech.lef $(CELL_LEF) $(LEFS_$(1)) \
	  --reference-dir $(ROUTE_DIR)/$(1) > $(ROUTE_DIR)/$(1)/logs/gds.log 2>&1
	@GDS_ALLOW_EMPTY="$(GDS_EMPTY)" klayout -zz -rd design_name=$(1) -rd in_def=$(ROUTE_DIR)/$(1)/final.def \
	  -rd in_files="$(GDS_$(1))" -rd seal_file="" -rd out_file=$$@ \
	  -rd tech_file=$(ROUTE_DIR)/$(1)/klayout.lyt -rd layer_map= \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ROUTE_DIR)/$(1)/logs/gds.log 2>&1 \
	  || { tail -20 $(ROUTE_DIR)/$(1)/logs/gds.log; rm -f $$@; exit 1; }
	@if grep -iE "^(error|\[error)" $(ROUTE_DIR)/$(1)/logs/gds.log; then rm -f $$@; exit 1; fi

.PHONY: $(1)-cts $(1)-grt $(1)-route $(1)-eco $(1)-finish $(1)-gds
$(1)-cts:    $(ROUTE_DIR)/$(1)/cts.odb
$(1)-grt:    $(ROUTE_DIR)/$(1)/grt.odb
$(1)-route:  $(ROUTE_DIR)/$(1)/route.odb
$(1)-eco:    $(ROUTE_DIR)/$(1)/eco.odb
$(1)-finish: $(ROUTE_DIR)/$(1)/final.odb
$(1)-gds:    $(ROUTE_DIR)/$(1)/final.gds
endef

$(foreach level,$(ROUTE_LEVELS),$(eval $(call route_rules,$(level))))

# ============================================================================
# Top ECO, last round
# ============================================================================
# The top's first ECO round routes every signal net again, which moved
# setup, hold and slew after its repair on the sixth pass. A last round,
# with a stage and database of its own (eco2.odb), repairs what that route
# left on its extraction by sizing for setup and buffers for slew, and
# routes only the nets that it touched. On the seventh pass its hold buffers
# stopped it (eco.tcl's names eco_hold_N clashed with the first round's), so
# it left hold alone; its setup sizing then took hold from the slice 1
# result bus to the merge branch to -20.7 ps at FF in flat timing, where the
# top's sign-off, on the view's longest arc, read it met. With the first
# round's hold buffers renamed (scripts/dtu_top_eco.tcl), this round
# repairs hold again, on the partitions' shortest arcs and with the same
# 30 ps margin at the partition outputs as the first round.
TOP_ECO2_SETTINGS := SIGNAL_WIRE_SCALE=1.6 ECO_DESIGN="-slew_margin 20 -cap_margin 20" \
  ECO_REPAIR="-setup -hold -setup_margin 10 -hold_margin 10 -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning -skip_buffer_removal" \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=10 \
  ECO_BOUNDARY_ARCS="$(BOUNDARY_ARCS)" ECO_BOUNDARY_HOLD=30 \
  DRT_ARGS="-droute_end_iter 8"

# One later ECO round of the top: round N (1) on the database of the
# round before (2), with its own scripts (3), settings (TOP_ECO<N>_SETTINGS),
# stage folder and extraction.
define top_eco_round
$(ROUTE_DIR)/dtu_top/eco$(1).hash: $(ROUTE_DIR)/dtu_top/$(2).odb FORCE
	$$(call write_settings,$(ROUTE_DIR)/dtu_top/eco$(1).settings,$$(TOP_ECO$(1)_SETTINGS))
	$$(call write_hash,$$(call eco_inputs,dtu_top) $(3) $(ROUTE_DIR)/dtu_top/$(2).odb $(ROUTE_DIR)/dtu_top/eco$(1).settings)

$(ROUTE_DIR)/dtu_top/eco$(1).odb: $(ROUTE_DIR)/dtu_top/eco$(1).hash
	@mkdir -p $(ROUTE_DIR)/dtu_top/eco$(1)
	$$(call route_stage,dtu_top,extract,$(ROUTE_DIR)/dtu_top/$(2).odb,SS,SPEF_OUT=$(ROUTE_DIR)/dtu_top/eco$(1)_in.spef)
	@cp $(ROUTE_DIR)/dtu_top/logs/extract.log $(ROUTE_DIR)/dtu_top/logs/eco$(1)_extract.log
	$$(call route_stage,dtu_top,eco$(1),$(ROUTE_DIR)/dtu_top/$(2).odb,$(REPAIR_CORNERS),SPEF=$(ROUTE_DIR)/dtu_top/eco$(1)_in.spef STAGE_DIR=$(ROUTE_DIR)/dtu_top/eco$(1) $$(TOP_ECO$(1)_SETTINGS))
	@mv $(ROUTE_DIR)/dtu_top/eco$(1)/eco.odb $$@

.PHONY: dtu_top-eco$(1)
dtu_top-eco$(1): $(ROUTE_DIR)/dtu_top/eco$(1).odb
endef

$(eval $(call top_eco_round,2,eco,scripts/eco2.tcl))

# The second round of the ninth pass left one setup miss (-7.6 ps at SS,
# u_prim.pending to u_prim.ready_q, over three small wire buffers, one of
# them driving 88 ps of wire) and two nets over the slew limit, each
# routed round slice 3 through the channel west of it (340 and 333 ps at
# their one load). A third round, on the second round's extraction, puts a
# buffer halfway along each routed detour whose load sees more than 300 ps
# and a clock buffer beside the one register hung on a trunk of the hclk
# tree (scripts/dtu_top_eco3.tcl), takes the port registers of the merge
# egress (54.0 ps from the mean at SS at sign-off) again with the leaf
# flavours and the branch raising, repairs setup and hold by sizing only,
# with no slew repair on estimates, and routes only the nets that it
# touched.
TOP_ECO3_SETTINGS := SIGNAL_WIRE_SCALE=1.6 ECO_DETOUR_SLEW=300 ECO_DETOUR_CELL=BUFx12f_ASAP7_75t_SL \
  ECO_CLOCK_SLEW=70 ECO_LATE_BRANCH=40 ECO_PORT_LEAF_VT=40 \
  ECO_REPAIR="-setup -hold -setup_margin 15 -hold_margin 10 -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning -skip_buffer_removal" \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=10 \
  ECO_BOUNDARY_ARCS="$(BOUNDARY_ARCS)" ECO_BOUNDARY_HOLD=30 \
  DRT_ARGS="-droute_end_iter 8"

$(eval $(call top_eco_round,3,eco2,scripts/eco3.tcl scripts/dtu_top_eco3.tcl))

# Flat timing of the ninth pass, with the networks joined at the partition
# pins, missed func setup at SS at three endpoints that the top's sign-off
# read met: scan_in[19] and scan_in[16] to slice 3's chain heads (-32.4,
# -24.2 ps), reaching the slice pins with 143 to 150 ps of slew that the
# views' scalar setup values do not see, and prim_data[14] to u_prim
# (-2.7 ps against +17.0 ps at the top), since flat timing counts the input
# budgets from the mean over every register, 16.9 ps later at SS. A fourth
# round, on the third round's extraction, sizes the buffers in front of
# slow partition inputs (scripts/dtu_top_eco4.tcl), repairs setup to a
# 25 ps margin and hold by sizing only (ECO_TRIGGER: the top has no miss,
# so the repair runs wherever the slack is under 30 ps), leaves the clock tree as the third
# round left it, and routes only the nets that it touched.
# On the eleventh pass the top's sign-off failed on four loads of one net
# at 0.338 ns of slew at SS (limit 0.32 ns), behind a BUFx2 wire buffer of
# the second round whose route detours round a partition; no later round
# repaired slew. The fourth round therefore also swaps the driver of each
# net with a load over 290 ps on the extraction for BUFx12f, where that
# driver is a weaker buffer (scripts/dtu_top_eco4.tcl), which leaves 30 ps
# for the touched net's new route.
# On the thirteenth pass the configuration apply's paths from
# u_prim.port_open read -33.0 ps at SS after the first round, through a
# chain of BUFx2 route buffers that the second round's sizing left in place
# (that round's reroute brought them to +4.7 ps). With every buffer on the
# worst path to each endpoint under 10 ps swapped for BUFx12f (28 buffers),
# the first round's extraction read +4.5 ps. The fourth round therefore also
# sizes up the buffers on the worst path to each endpoint under 25 ps. On
# the third round's extraction one branch of the test_mode net read
# 329.9 ps at its far load, 101 um from a BUFx16f driver, so a net over the
# slew limit whose driver is already strong gets a buffer halfway to its
# slowest load.
TOP_ECO4_SETTINGS := SIGNAL_WIRE_SCALE=1.6 ECO_TRIGGER=30 ECO_PIN_SLACK=70 ECO_PIN_SLEW=100 ECO_PIN_CELL=BUFx12f_ASAP7_75t_SL \
  ECO_SLEW_LIMIT=290 ECO_SLEW_CELL=BUFx12f_ASAP7_75t_SL ECO_PATH_SLACK=25 ECO_PATH_CELL=BUFx12f_ASAP7_75t_SL \
  ECO_REPAIR="-setup -hold -setup_margin 25 -hold_margin 10 -repair_tns 100 -max_passes 10000 -skip_buffering -skip_gate_cloning -skip_buffer_removal" \
  ECO_HOLD_CELL=BUFx2_ASAP7_75t_R ECO_HOLD_MARGIN=10 \
  ECO_BOUNDARY_ARCS="$(BOUNDARY_ARCS)" ECO_BOUNDARY_HOLD=30 \
  DRT_ARGS="-droute_end_iter 8"

$(eval $(call top_eco_round,4,eco3,scripts/eco4.tcl scripts/dtu_top_eco4.tcl))

# ============================================================================
# Top clock tree report
# ============================================================================
# The top's tree is judged before routing: port register skew, clock pin
# slew and mean arrival at SS, TT and FF, one corner a session.
CLOCK_REPORT := $(ROUTE_DIR)/dtu_top/reports/cts_clock_arrival.txt

$(CLOCK_REPORT): $(ROUTE_DIR)/dtu_top/cts.odb scripts/clock_report.tcl scripts/port_registers.tcl
	$(call route_stage,dtu_top,clock_report,$(ROUTE_DIR)/dtu_top/cts.odb,SS,REPORT_STAGE=cts_SS)
	$(call route_stage,dtu_top,clock_report,$(ROUTE_DIR)/dtu_top/cts.odb,TT,REPORT_STAGE=cts_TT)
	$(call route_stage,dtu_top,clock_report,$(ROUTE_DIR)/dtu_top/cts.odb,FF,REPORT_STAGE=cts_FF)
	@cat $(ROUTE_DIR)/dtu_top/reports/cts_SS_clock_arrival.txt $(ROUTE_DIR)/dtu_top/reports/cts_TT_clock_arrival.txt \
	  $(ROUTE_DIR)/dtu_top/reports/cts_FF_clock_arrival.txt > $@

$(ROUTE_DIR)/dtu_top/grt.hash: $(CLOCK_REPORT)

.PHONY: dtu_top-clock-report
dtu_top-clock-report: $(CLOCK_REPORT)

# ============================================================================
# Partition views from the routed databases
# ============================================================================
# Each corner's Liberty is written in a session of its own, from the SDC's
# view mode (no driving cell), on the extracted parasitics.
define view_rules
$(ROUTE_DIR)/$(1)/views.hash: $(ROUTE_DIR)/$(1)/final.odb FORCE
	$$(call write_hash,$$(call views_inputs,$(1)))

$(FINAL_VIEWS_$(1))/$(1).lef $(foreach c,$(VIEW_CORNERS),$(FINAL_VIEWS_$(1))/$(1)_$(c).lib) &: $(ROUTE_DIR)/$(1)/views.hash
	@mkdir -p $(FINAL_VIEWS_$(1)) $(ROUTE_DIR)/$(1)/logs
	@for corner in $(VIEW_CORNERS); do \
	  echo "route: $(1) views $$$$corner"; \
	  LEVEL=$(1) STAGE_DIR=$(ROUTE_DIR)/$(1) SCRIPTS_DIR=scripts THREADS=$(ROUTE_THREADS_$(1)) CORNER=$$$$corner \
	    DESIGN_IN=$(ROUTE_DIR)/$(1)/final.odb SPEF=$(ROUTE_DIR)/$(1)/final.spef \
	    SDC=constraints/$(1).sdc DTU_MODE=view MACRO_LIBS="$(LIBS_$(1))" ABSTRACT_DIR=$(FINAL_VIEWS_$(1)) \
	    openroad -exit -no_init -threads $(ROUTE_THREADS_$(1)) scripts/abstract.tcl \
	    > $(ROUTE_DIR)/$(1)/logs/views_$$$$corner.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/$(1)/logs/views_$$$$corner.log; exit 1; }; \
	done

.PHONY: $(1)-views
$(1)-views: $(FINAL_VIEWS_$(1))/$(1).lef
endef

$(foreach level,dtu_slice dtu_setup,$(eval $(call view_rules,$(level))))

# ============================================================================
# Shortest clock-to-output delays of the partitions
# ============================================================================
# One session a corner, like the views, from the SDC's view mode.
define boundary_rules
$(ROUTE_DIR)/$(1)/boundary.hash: $(ROUTE_DIR)/$(1)/final.odb FORCE
	$$(call write_hash,$$(call boundary_inputs,$(1)))

$(foreach c,$(REPAIR_CORNERS),$(ROUTE_DIR)/$(1)/boundary/$(1)_$(c).tsv) &: $(ROUTE_DIR)/$(1)/boundary.hash
	@mkdir -p $(ROUTE_DIR)/$(1)/boundary $(ROUTE_DIR)/$(1)/logs
	@for corner in $(REPAIR_CORNERS); do \
	  echo "route: $(1) boundary $$$$corner"; \
	  LEVEL=$(1) STAGE_DIR=$(ROUTE_DIR)/$(1)/boundary SCRIPTS_DIR=scripts THREADS=$(ROUTE_THREADS_$(1)) CORNER=$$$$corner \
	    DESIGN_IN=$(ROUTE_DIR)/$(1)/final.odb SPEF=$(ROUTE_DIR)/$(1)/final.spef \
	    SDC=constraints/$(1).sdc DTU_MODE=view MACRO_LIBS="$(LIBS_$(1))" \
	    BOUNDARY_OUT=$(ROUTE_DIR)/$(1)/boundary/$(1)_$$$$corner.tsv \
	    openroad -exit -no_init -threads $(ROUTE_THREADS_$(1)) scripts/boundary_arcs.tcl \
	    > $(ROUTE_DIR)/$(1)/logs/boundary_$$$$corner.log 2>&1 \
	    || { tail -20 $(ROUTE_DIR)/$(1)/logs/boundary_$$$$corner.log; exit 1; }; \
	done
endef

$(foreach level,dtu_slice dtu_setup,$(eval $(call boundary_rules,$(level))))

# ============================================================================
# Level groups
# ============================================================================
.PHONY: route-gds route-views
route-gds:   $(foreach level,$(ROUTE_LEVELS),$(level)-gds)
route-views: dtu_slice-views dtu_setup-views
