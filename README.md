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

*Routed top level of the fourteenth pass (`scripts/layout_picture.py` on its build, as `make pictures` runs it) (235.5 x 541.6 um): the four slices stacked on the east side,
the sensor in the channel between the middle two, setup at mid-height on the
west side with the top logic around it. Routed depth slice (118.6 x 119.9 um)
and setup partition (54.4 x 91.8 um), with their SRAMs on the edges.*

**Status: not signed off (release 1.1).** One `make signoff` from a clean
checkout of release 1.1 (commit 6314f61; fourteenth pass,
`runs/fourteenth_pass.rst`) gives SIGNOFF PASS with the release bars at
`dtu_setup` and `dtu_slice` (29 groups each) and SIGNOFF FAIL at `dtu_top`
(28 groups pass) on two items, both listed in `signoff/pending`: one pin at
0.334 ns of slew at SS against 0.32 ns, and one M2 spacing fault that the
router left in the last ECO rounds. The top's worst setup slack is
+10.9 ps (func, SS) and its worst hold slack +8.1 ps (FF); port register
skew is 28.4 ps at SS; IR drop 1.37%; DRC 0, LVS pass; record 50 of 50.
The project's checks on the same files, run with make's own targets after the
top's sign-off had failed, pass 5 of 6: flat timing of the hierarchy with the memories
derated 10% meets setup (+10.9 ps) and hold (+8.1 ps) but fails on the same
pin over its slew limit; SLVT share 17.76%, flat IR 1.77%, sensor IR 0.44%,
sensor skew 165.3 ps and idle power 10.91% pass. Scan shift passes every
chain of every level and the four-state reset check passes.

## Targets and results

The table gives each target of the specification against its latest
measured figure and the run that produced it. Every figure is from the
fourteenth pass (`runs/fourteenth_pass.rst`), one `make signoff` of commit
6314f61 from a clean checkout: sign-off figures from its `signoff run` of
each level with the release bars, check figures from `make checks`,
`make scan-shift` and `make reset-four-state` on the same files, run as
separate targets after the top's sign-off had failed.
The SRAM views are typical-only and carry 10% of OCV, in flat timing too.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 10% boundary quads | at least 3.2 quads per cycle | 3.539 | testbench run `workload` in the sign-off of every level, fourteenth pass |
| Unloaded latency, quad to coverage | at most 16 cycles | 15 worst (boundary quad, slices 0 and 3); plain 14 there, 13 and 14 in slices 1 and 2, each as the specification's table | testbench runs `latency` and `idle` in the sign-off, fourteenth pass |
| Setup, every mode and corner, dtu_setup | met | +10.5 ps (func SS), +89.0 ps TT, +131.6 ps FF; shift +428.3 ps | sign-off of dtu_setup with the release bars, fourteenth pass |
| Hold, every mode and corner, dtu_setup | met | +31.5 ps (SS), +18.8 ps (TT), +9.2 ps (FF) | sign-off of dtu_setup, fourteenth pass |
| Setup, every mode and corner, dtu_slice | met | +10.5 ps (func SS), +59.3 ps TT, +83.9 ps FF; shift +768.1 ps | sign-off of dtu_slice with the release bars, fourteenth pass |
| Hold, every mode and corner, dtu_slice | met | +20.0 ps (SS), +16.5 ps (TT), +9.9 ps (FF) | sign-off of dtu_slice, fourteenth pass |
| Setup, dtu_top | met | +10.9 ps (func SS), +113.4 ps TT, +158.2 ps FF; shift +200.5 ps | sign-off of dtu_top, fourteenth pass |
| Hold, dtu_top | met | +23.8 ps (SS), +17.5 ps (TT), +8.1 ps (FF) | sign-off of dtu_top, fourteenth pass |
| Port register skew, dtu_top | at most 45.5 ps (5% of the period) | 28.4 ps SS, 25.5 ps TT, 25.4 ps FF (none of 760 registers over); hclk 43.0 ps SS (at most 100 ps) | sign-off of dtu_top, fourteenth pass |
| Slew, dtu_top | at most 0.32 ns | **not met**: 0.334 ns SS at `_55249_/B` (1 pin over, in `signoff/pending`); 0.285 ns TT, 0.288 ns FF; clock slew 30.4 ps at TT (at most 60 ps) | sign-off of dtu_top, fourteenth pass |
| Flat timing of the hierarchy | met | **not met** on slew: setup +10.9 ps (func SS), hold +8.1 ps (FF), met in func and shift at SS, TT and FF; memories derated 10% (239.8 / 196.2 ps on the 218 ps read arc); 1 pin over its slew limit (`_55249_/B`, 334.4 ps at SS); worst path across a partition boundary: setup +18.5 ps (into `u_slice3`), hold +14.9 ps (into `u_setup`) | `make checks` (flat-timing), fourteenth pass |
| DRC and LVS, partitions | clean | 0 violations, LVS pass at both | sign-off runs of both partitions, fourteenth pass |
| DRC and LVS, top | clean | DRC pass (0 violations, 258 rules); LVS pass; **routing check not met**: one M2 spacing fault on `setup_plane_data[17]` (in `signoff/pending`) | sign-off of dtu_top, fourteenth pass |
| Static IR drop, partitions | at most 1.0% | 0.26% setup (1.79 mV), 0.41% slice (2.85 mV) | sign-off runs of both partitions, fourteenth pass |
| SLVT share of cells per level | at most 32% | highest 17.76% | `make checks` (vt-share), fourteenth pass |
| Standard-cell idle power over full load | at most 15% | 10.91% (12.43 mW idle over 113.85 mW workload, standard cells at TT) | `make checks` (idle-power), fourteenth pass |
| Static IR drop, top | at most 1.5% | 1.37% (9.59 mV) | sign-off of dtu_top, fourteenth pass |
| Static IR drop of the hierarchy | at most 2.5% per rail | 1.77% (`u_slice0`, VDD) | `make checks` (flat-ir), fourteenth pass |
| IR drop at the sensor's supply pins | at most 1% | 0.44% worst rail | `make checks` (sensor-ir), fourteenth pass |
| Sensor code to req skew at the synchronizer | at most 200 ps | 165.3 ps (worst of SS, TT, FF) | `make checks` (sensor-skew), fourteenth pass |
| Scan shift through every chain | every chain | 24 of 24 top chains (2,053 shift cycles), 4 of 4 setup (811), 4 of 4 slice (1,843), routed netlists of the fourteenth pass | `make scan-shift`, fourteenth pass |
| No unknown control output after reset | none | pass, 38 signals known | `make reset-four-state`, fourteenth pass |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | top 27 / 20, slice 29 / 20, setup 30 / 20 in the sign-off runs; the top's survivors 12, 22 and 29 are caught by `make test-gate-idle` | sign-off runs, fourteenth pass |
| Coverage of lines and branches | at least 90% | 100% lines and branches at every level | sign-off runs, fourteenth pass |
| Power | planned 3 mW, 1 mW, 0.2 mW macros (locked) | 6.58 mW setup, 30.40 mW slice, 144.6 mW top (SS-annotated workload at TT) | sign-off runs, fourteenth pass |

The levels came out much larger than planned. Synthesis gives 40,012 cells per
slice, 14,507 for setup and 37,353 for the top, about 212,000 in all against
the planned 120,000, so `PLANE_CACHE_ENTRIES` stays at its minimum of 8 and
the die grew from about 200 x 440 um to 235.5 x 541.6 um. The locked sign-off
limits set size ceilings of 44,000, 40,000 and 24,000 cells, twice each
level's first estimate, and the size check passes at every level.

## Release

Release 1.1 is commit 6314f61, the design of the thirteenth pass
(`runs/thirteenth_pass.rst`); the commits after it change only documents
and records. It is not signed off: its `make signoff` from a clean checkout
(fourteenth pass) fails at the top on the two items in `signoff/pending`.
Against release 1.0 (commit f1b9631, `runs/twelfth_pass.rst`) it changes:

- RTL (commit d8df353): the resolve hold and start toggle of the slices,
  the bin-end wait of the coverage merge and the rasterizer lead limit
  (Specification, sections 4.5 and 5); `make bench-cases` covers each.
- Constraints (commits 6b33cb7, 8d9a336): flat timing and the handed-off
  SDC of the top derate the memories by 10%, and the handed-off shift SDC
  holds the root gates' SE at 0; `make handoff-sdc` judges both and its
  bad inputs are detected.
- Flow (commit f50121a): the top's fourth ECO round also sizes up the
  buffers on the worst path to each endpoint under 25 ps, and buffers the
  slowest load of a net over 290 ps whose driver is already strong. Every
  ECO round of the top is part of the build.

`bash .ci/run` passed 21 of 21 on commits 5267e04 and cfb96ad. `make model` was not run
for this release.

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

`bash .ci/run` from a clean clone of commit cfb96ad (fourteenth pass
records), with an empty HOME and its default cores, passed all 21 steps in
11.2 minutes (672 s) on the 15 cores, with no other run going. From a clean
clone of commit 5267e04 (thirteenth pass,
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
