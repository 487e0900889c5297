# Lakebed-DTU

Lakebed-DTU is the foveated depth-test backend of one render pipe of a
headset GPU. It converts FP32 depth planes for up to eight regions of a
foveated view, tests and updates four quads per cycle against a resident
128 x 64-sample bin of 32-bit depth held in eight SRAMs, returns a pass mask
for every quad and streams the resolved bin out. It is built in the ASAP7 PDK
at 1.1 GHz as a top level (`dtu_top`) with one setup partition (`dtu_setup`),
four depth slices (`dtu_slice`) and a thermal and supply-droop sensor macro.

<img src="runs/dtu_top_routed.png" alt="Routed top level" width="150">
<img src="runs/dtu_slice_routed.png" alt="Routed depth slice" width="250">
<img src="runs/dtu_setup_routed.png" alt="Routed setup partition" width="110">

*Routed top level of the thirteenth pass (`make pictures` on its build) (235.5 x 541.6 um): the four slices stacked on the east side,
the sensor in the channel between the middle two, setup at mid-height on the
west side with the top logic around it. Routed depth slice (118.6 x 119.9 um)
and setup partition (54.4 x 91.8 um), with their SRAMs on the edges.*

**Status: not signed off (release 1.1).** No `make signoff` from a clean
checkout of one commit has yet given SIGNOFF PASS at every level, as sign-off
requires; `signoff/pending` lists it. On the thirteenth pass's build
(`runs/thirteenth_pass.rst`), whose levels were built and judged in separate
steps, every level gives SIGNOFF PASS with the release bars: `dtu_setup` and
`dtu_slice` (29 groups each) and `dtu_top` (30 groups, record 50 of 50). The
top's worst setup slack is +25.1 ps (func, SS) and its
worst hold slack +9.8 ps (FF); its worst slew is 0.255 ns at SS (limit
0.32 ns); port register skew is 30.6 ps at SS; DRC 0, LVS pass. The
project's checks on the same files pass: flat timing of the hierarchy with
the memories derated 10% (setup +8.2 ps, hold +9.0 ps, no pin over its
slew limit), SLVT share 17.90%, flat IR 1.77%, sensor IR 0.45%, sensor
skew 153.4 ps, idle power 10.92%; scan shift passes every chain of every level and
the four-state reset check passes. The handed-off SDCs of the top carry
the memory derates and hold the root gates' SE at 0 in shift mode
(`make handoff-sdc` passes).

## Targets and results

The table gives each target of the specification against its latest
measured figure and the run that produced it. Every figure is from the
thirteenth pass (`runs/thirteenth_pass.rst`): sign-off figures from
`signoff run` of each level on the build from an empty folder (recorded in
`runs/signoff.csv`), check figures from `make checks` on the same files.
The SRAM views are typical-only and carry 10% of OCV, in flat timing too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 10% boundary quads | at least 3.2 quads per cycle | 3.539 | testbench run `workload` in the sign-off of every level, thirteenth pass |
| Unloaded latency, quad to coverage | at most 16 cycles | 15 worst (boundary quad, slices 0 and 3); plain 14 there, 13 and 14 in slices 1 and 2, each as the specification's table | testbench runs `latency` and `idle` in the sign-off, thirteenth pass |
| Setup, every mode and corner, dtu_setup | met | +10.5 ps (func SS), +89.0 ps TT, +131.6 ps FF; shift +428.3 ps | sign-off of dtu_setup with the release bars, thirteenth pass |
| Hold, every mode and corner, dtu_setup | met | +31.5 ps (SS), +18.8 ps (TT), +9.2 ps (FF) | sign-off of dtu_setup, thirteenth pass |
| Setup, every mode and corner, dtu_slice | met | +11.5 ps (func SS), +58.1 ps TT, +82.3 ps FF; shift +769.9 ps | sign-off of dtu_slice with the release bars, thirteenth pass |
| Hold, every mode and corner, dtu_slice | met | +18.6 ps (SS), +14.9 ps (TT), +9.9 ps (FF) | sign-off of dtu_slice, thirteenth pass |
| Setup, dtu_top | met | +25.1 ps (func SS), +126.8 ps TT, +177.5 ps FF; shift +241.3 ps | sign-off of dtu_top, thirteenth pass |
| Hold, dtu_top | met | +33.6 ps (SS), +20.9 ps (TT), +9.8 ps (FF) | sign-off of dtu_top, thirteenth pass |
| Port register skew, dtu_top | at most 45.5 ps (5% of the period) | 30.6 ps SS, 27.6 ps TT, 26.8 ps FF (none of 759 registers over); hclk 41.6 ps SS (at most 100 ps) | sign-off of dtu_top, thirteenth pass |
| Slew, dtu_top | at most 0.32 ns | 0.255 ns SS, 0.252 ns TT, 0.251 ns FF; 0 pins over; clock slew 27.5 ps at TT (at most 60 ps) | sign-off of dtu_top, thirteenth pass |
| Flat timing of the hierarchy | met | setup +8.2 ps (func SS), hold +9.0 ps (shift FF), met in func and shift at SS, TT and FF; memories derated 10% (239.8 / 196.2 ps on the 218 ps read arc); 0 pins over their slew limit; worst path across a partition boundary: setup +23.7 ps (out of `u_slice1`), hold +13.9 ps (into `u_setup`) | `make checks` (flat-timing), thirteenth pass |
| DRC and LVS, partitions | clean | 0 violations, LVS pass at both | sign-off runs of both partitions, thirteenth pass |
| DRC and LVS, top | clean | DRC pass (0 violations, 258 rules); LVS pass; routing check passes, every ECO round routed with 0 faults | sign-off of dtu_top, thirteenth pass |
| Static IR drop, partitions | at most 1.0% | 0.26% setup (1.79 mV), 0.41% slice (2.86 mV) | sign-off runs of both partitions, thirteenth pass |
| SLVT share of cells per level | at most 32% | highest 17.90% | `make checks` (vt-share), thirteenth pass |
| Standard-cell idle power over full load | at most 15% | 10.92% (12.42 mW idle over 113.80 mW workload, standard cells at TT) | `make checks` (idle-power), thirteenth pass |
| Static IR drop, top | at most 1.5% | 1.37% (9.59 mV, VSS) | sign-off of dtu_top, thirteenth pass |
| Static IR drop of the hierarchy | at most 2.5% per rail | 1.77% (`u_slice0`, VDD) | `make checks` (flat-ir), thirteenth pass |
| IR drop at the sensor's supply pins | at most 1% | 0.45% worst rail | `make checks` (sensor-ir), thirteenth pass |
| Sensor code to req skew at the synchronizer | at most 200 ps | 153.4 ps (worst of SS, TT, FF) | `make checks` (sensor-skew), thirteenth pass |
| Scan shift through every chain | every chain | 24 of 24 top chains (2,053 shift cycles), 4 of 4 setup (811), 4 of 4 slice (1,843), routed netlists of the thirteenth pass | `make scan-shift`, thirteenth pass |
| No unknown control output after reset | none | pass, 38 signals known | `make reset-four-state`, thirteenth pass |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | top 27 / 20, slice 29 / 20, setup 30 / 20 in the sign-off runs; the top's survivors 12, 22 and 29 are caught by `make test-gate-idle` | sign-off runs, thirteenth pass |
| Coverage of lines and branches | at least 90% | 100% lines and branches at every level | sign-off runs, thirteenth pass |
| Power | planned 3 mW, 1 mW, 0.2 mW macros (locked) | 6.58 mW setup, 30.39 mW slice, 144.6 mW top (SS-annotated workload at TT) | sign-off runs, thirteenth pass |

The levels came out much larger than planned. Synthesis gives 40,012 cells per
slice, 14,507 for setup and 37,353 for the top, about 212,000 in all against
the planned 120,000, so `PLANE_CACHE_ENTRIES` stays at its minimum of 8 and
the die grew from about 200 x 440 um to 235.5 x 541.6 um. The locked sign-off
limits set size ceilings of 44,000, 40,000 and 24,000 cells, twice each
level's first estimate, and the size check passes at every level.

## Release

Release 1.1 is the design of the thirteenth pass. Each level passed the
release bars on its build from an empty folder (`runs/thirteenth_pass.rst`),
but not in one `make signoff`, so it is not signed off; the records are complete at the last commit
of that pass. Release 1.0 (commit f1b9631, twelfth
pass, `runs/twelfth_pass.rst`) broke five rules on legal input, which the
thirteenth pass repairs.

- RTL (commit d8df353): the resolve hold and start toggle of the slices,
  the bin-end wait of the coverage merge and the rasterizer lead limit
  (Specification, sections 1, 4.5 and 5). Bench cases in `make
  bench-cases` show each fault on the RTL of release 1.0 and pass now.
- Constraints (commits 6b33cb7, 8d9a336): flat timing and the handed-off
  SDC of the top derate the memories by 10%, and the handed-off shift SDC
  holds the root gates' SE at 0; `make handoff-sdc` judges both and its
  bad inputs are detected.
- Flow (commit f50121a): the top's fourth ECO round also sizes up the
  buffers on the worst path to each endpoint under 25 ps, and buffers the
  slowest load of a net over 290 ps whose driver is already strong. Every
  ECO round of the top is part of the build; no ECO script stands outside
  it.
- Build: every level from an empty build folder with `make
  dtu_setup-views`, `make dtu_slice-views` and `make all`, which was
  stopped after the top's third ECO round and started again on commit
  f50121a (make found the earlier stages current by their content).
- Sign-off: each level's record run wrote `runs/signoff.csv`, and each
  level's run with `--release` then gave SIGNOFF PASS (`dtu_top`: 30
  groups, record 50 of 50, its figures as in the record run, 19:16 to
  19:57 UTC with 10 threads).
- Checks: `make flat-timing`, `vt-share`, `sensor-ir`, `flat-ir`,
  `sensor-skew` and `idle-power` on the record runs' outputs
  (`CHECKS_SIGNOFF=build/signoff-record`), `make scan-shift`, `make
  reset-four-state`, `make handoff` (29 files), `make
  handoff-sdc` and `make test-handoff-sdc`, and `make test-checks`
  (every bad input detected, among them the flat session without the
  memory derates).
- CI: `bash .ci/run` passed 21 of 21 on commit 5267e04.
- Not run: one `make signoff` of one commit; the steps above ran one by
  one on the same build instead. `make model` was not run in this
  pass.

## Build and test

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS at every level, together with the project scripts, is
signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout and
Python 3, and SymbiYosys for the proofs. `make model` needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses and runs `make ci` |
| `make ci` | lock, design, testbench and coverage of every level, mutants of every level, the cache-size elaboration check, the four-state reset simulation, the proofs, the gate-idle simulation and the bench cases, each with its bad inputs, and the slice through global placement with its flow checks, early sign-off of every level and the flow checks' bad inputs, in four streams side by side |
| `make` | every level to GDS with its hand-off views under `build/route/<level>/`: GDS, netlist, SPEF and SDC, and for the partitions the LEF abstract and Liberty at SS, TT and FF |
| `make handoff` | the hand-off views of every level and of the sensor, by level and kind under `build/handoff/`: GDS, netlist, SPEF, SDC of each sign-off mode, LEF and Liberty at SS, TT and FF, and a manifest with the size and SHA-256 of every file |
| `make dtu_slice-grt`, `make dtu_top-route`, ... | one level to a given stage (`cts`, `grt`, `route`, `eco`, `finish`, `gds`, `views`) |
| `make signoff` | rebuilds every level, runs the sign-off command on each, then the project checks and simulations |
| `make checks`, `make test-checks` | flat timing in sta (memories derated 10%), SLVT share, idle power, sensor IR, flat IR and sensor skew on the sign-off outputs, and their bad inputs |
| `make handoff-sdc`, `make test-handoff-sdc` | the top's handed-off SDCs: the memory derates, and a rising clock at every pin behind a root clock gate in each mode; and their bad inputs |
| `make scan-shift`, `make reset-four-state`, `make test-sim` | the scan shift simulation through every chain of every level, the four-state reset simulation, and their bad inputs |
| `make formal`, `make test-formal` | proofs of the timing exceptions inside one clock (sensor handshake, bus reset) with SymbiYosys, and their bad inputs |
| `make bench-cases`, `make test-bench` | the top bench on cases beyond the sign-off runs' twelve (`bus_reset`; `clear_empty_bins`, `clear_late_bin_end`, `bin_end_order`, `bin_end_random`, `rast_far_ahead` and `rast_far_ahead_128`, which show the thirteenth pass's RTL repairs), and the sign-off case `ahb_reset` on RTL that shows ERROR in reset, which must fail |
| `make gate-idle`, `make test-gate-idle` | every bench run with a monitor that fails on a gated clock edge once the bench has drained, and three clock-gate mutants that must fail it |
| `make model` | the two Murphi protocol models and their failing variants (outside CI) |
| `make pictures` | the layout pictures under `runs/` |

`make flat-ir` holds the static IR drop of the whole hierarchy to the
specification's 2.5% per rail. It reads the sign-off voltage files of every
level and adds the worst drop inside each partition to the top's drop at that
partition's supply pins. The top's own cells are held to the same limit, and
the drop at the sensor's supply pins is listed beside them and judged by
`make sensor-ir`. On the thirteenth pass's sign-off files the check passes
with 1.77% at `u_slice0` on VDD.

`bash .ci/run` from a clean clone of commit 5267e04 (thirteenth pass,
every design, flow and check file of the release), with an empty HOME and
its default cores, passed all 21 steps in 9.4 minutes (563 s) on the 15
cores, with no other run going. On commit 0816e61 it passed in 15.6
minutes (934 s), run at the lowest priority beside the top's detailed
route (10 threads). On commit f1b9631 it passed in 8.7 minutes (522 s) on
the 15 cores, with no other run going. On commit f7fac76 it took
8.1 minutes (487 s), also alone. On commit
5a1840b it took 8.6 minutes (514 s) beside the hand-off build. On commit 0240361 it took 10.9
minutes (654 s) beside the top's ECO run of the ninth pass (10 threads). On commit 13e4147
it took 12.9 minutes (772 s) beside the top's sign-off run. On commit
d5b9195 it took 8.0 minutes (479 s) beside the idle-power check. Earlier: 10.1 minutes on
commit 8e65943, and 13.6 minutes on commit 36600eb held to 7 cores
(`taskset`). Each flow stage is redone only when the content of its
inputs changes. All output goes to `build/`, which is best made a link to a
folder under `/var/cache`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `dtu_pkg.sv` holds the formats |
| `views/` | the sensor's LEF and Liberty, and behavioural models of the memory macros |
| `tb/`, `model/`, `tests/cases/` | the testbench, the bit-exact reference model with its case generator, and the generated cases |
| `model/murphi/` | the protocol models |
| `formal/` | the proofs of the timing exceptions |
| `sim/` | the gate-level scan shift and reset simulations and the gate-idle monitor |
| `constraints/`, `flow/`, `scripts/`, `mk/` | constraints by level and mode, synthesis settings and the project's own flow stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface, the design review and the integration notes |
| `runs/` | the run table, the run records and the layout pictures |
