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

*Routed top level of the eleventh pass (`make pictures` on the final run) (235.5 x 541.6 um): the four slices stacked on the east side,
the sensor in the channel between the middle two, setup at mid-height on the
west side with the top logic around it. Routed depth slice (118.6 x 119.9 um)
and setup partition (54.4 x 91.8 um), with their SRAMs on the edges.*

**Status: open; the final rebuild of the top misses one sign-off item.**
The final `make signoff` from a clean checkout of commit 11e4e59 (eleventh
pass, `runs/eleventh_pass.rst`) rebuilt every level from synthesis and
measured every target. `dtu_setup` and `dtu_slice` give SIGNOFF PASS with
the release bars, with the figures of their earlier builds to the digit.
`dtu_top` gives SIGNOFF FAIL on one group, electrical: four input pins of
one net are over the 0.32 ns slew limit at SS (worst 0.338 ns at
`_40532_/A`). The net is driven by a BUFx2 wire buffer that the second ECO
round inserted, and no later round repairs slew. Every other group of the
top passes: setup +25.1 ps and hold +11.2 ps (FF), port register skew 39.6 ps at
SS, DRC 0, LVS pass. The top's routes do not repeat exactly from the tree
on, so this rebuild did not reproduce the tenth pass's top, which gave
SIGNOFF PASS with the release bars (`runs/tenth_pass.rst`) on a database
that the machine no longer holds. The project's checks on the rebuilt
files: 5 of 6 checks pass (SLVT share 18.04%, flat IR 1.76%, sensor IR 0.44%, sensor skew 127.3 ps, idle power 10.99%); flat timing meets setup (+8.8 ps) and hold (+6.5 ps) but fails on the same four slew pins; scan shift passes every chain and the reset check passes. The RTL is frozen (see the specification, section 1), with
three changes that each have a failing report or test as their reason: the
resolve egress queue, the sensor capture one cycle before ack, and
`ahb_hresp` forced OKAY in reset. `signoff/pending` holds the slew item. What is
open and what was not run is listed in the section Release.

## Targets and results

The table gives each target of the specification against its latest measured
figure and the run that produced it. Sign-off figures are from `signoff run`
of the level (recorded in `runs/signoff.csv`); the SRAM views are
typical-only and carry 10% of OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 10% boundary quads | at least 3.2 quads per cycle | 3.539 | testbench run `workload` in the sign-off of every level, eleventh pass (`runs/eleventh_pass.rst`) |
| Unloaded latency, quad to coverage | at most 16 cycles | 15 worst (boundary quad, slices 0 and 3); plain 14 there, 13 and 14 in slices 1 and 2, each as the specification's table | testbench runs `latency` and `idle` in the sign-off, eleventh pass |
| Setup, every mode and corner, dtu_setup | met | +10.5 ps (func SS), +89.0 ps TT, +131.6 ps FF; shift +428.3 ps | sign-off of dtu_setup, eleventh pass (`runs/eleventh_pass.rst`, section 2; commit 11e4e59) |
| Hold, every mode and corner, dtu_setup | met | +31.5 ps (SS), +18.8 ps (TT), +9.2 ps (FF) | sign-off of dtu_setup, eleventh pass |
| Setup, every mode and corner, dtu_slice | met | +4.6 ps (func SS), +68.6 ps TT, +96.7 ps FF; shift +738.0 ps | sign-off of dtu_slice, eleventh pass |
| Hold, every mode and corner, dtu_slice | met | +19.9 ps (SS), +16.5 ps (TT), +10.0 ps (FF) | sign-off of dtu_slice, eleventh pass |
| Setup, dtu_top | met | +25.1 ps (func SS), +112.4 ps TT, +153.6 ps FF; shift +217.3 ps | sign-off of dtu_top, eleventh pass (`runs/eleventh_pass.rst`, section 3; commit 11e4e59) |
| Hold, dtu_top | met | +14.6 ps (SS), +15.3 ps (TT), +11.2 ps (FF) | sign-off of dtu_top, eleventh pass |
| Port register skew, dtu_top | at most 45.5 ps (5% of the period) | 39.6 ps SS, 27.0 ps TT, 21.7 ps FF (none of 760 registers over); hclk 44.1 ps SS (at most 100 ps) | sign-off of dtu_top, eleventh pass |
| Slew, dtu_top | at most 0.32 ns | **not met**: 4 pins of one net over at SS, worst 0.338 ns (`_40532_/A`), behind a wire buffer of the second ECO round; TT 0.302 ns and FF 0.287 ns met; clock slew 28.1 ps at TT (at most 60 ps). The tenth pass's top met it (0.281 ns) | sign-off of dtu_top, eleventh pass |
| Flat timing of the hierarchy | met | **not met**: setup +8.8 ps (func SS) and hold +6.5 ps (shift FF) are met in func and shift at SS, TT and FF, but the same 4 pins are over their slew limit at SS | `make checks`, eleventh pass, networks joined at partition pins (`runs/eleventh_pass.rst`, section 4) |
| DRC and LVS, partitions | clean | 0 violations, LVS pass at both | sign-off runs of both partitions, eleventh pass |
| DRC and LVS, top | clean | DRC pass (0 violations); LVS pass; routing check passes, every ECO round routed with 0 faults | sign-off of dtu_top, eleventh pass |
| Static IR drop, partitions | at most 1.0% | 0.26% setup (1.79 mV), 0.41% slice (2.87 mV) | sign-off runs of both partitions, eleventh pass |
| SLVT share of cells per level | at most 32% | highest 18.04% (slice); top 14.74%, setup 14.83% | `make checks` (vt-share), eleventh pass |
| Standard-cell idle power over full load | at most 15% | 10.99% (12.47 mW idle over 113.46 mW workload, standard cells at TT) | `make checks` (idle-power), eleventh pass |
| Static IR drop, top | at most 1.5% | 1.36% (9.53 mV, VSS) | sign-off of dtu_top, eleventh pass |
| Static IR drop of the hierarchy | at most 2.5% per rail | 1.76% (`u_slice0`, VSS) | `make checks` (flat-ir), eleventh pass |
| IR drop at the sensor's supply pins | at most 1% | 0.44% worst rail | `make checks` (sensor-ir), eleventh pass |
| Sensor code to req skew at the synchronizer | at most 200 ps | 127.3 ps (worst of SS, TT, FF) | `make checks` (sensor-skew), eleventh pass |
| Scan shift through every chain | every chain | 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup, 4 of 4 slice, sign-off netlists of the eleventh pass | `make scan-shift`, eleventh pass |
| No unknown control output after reset | none | pass, 38 signals known | `make reset-four-state`, eleventh pass |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | top 27 / 20, slice 29 / 20, setup 30 / 20 in the sign-off runs, eleventh pass; earlier, top 12, 22 and 29 caught by `make test-gate-idle` | sign-off runs, eleventh pass |
| Coverage of lines and branches | at least 90% | 100% lines and branches at every level | sign-off runs, eleventh pass |
| Power | planned 3 mW, 1 mW, 0.2 mW macros (locked) | 6.58 mW setup, 30.36 mW slice, 144.6 mW top (SS-annotated workload at TT) | sign-off runs, eleventh pass |

The levels came out much larger than planned. Synthesis gives 40,055 cells per
slice, 14,507 for setup and 36,716 for the top, about 211,000 in all against
the planned 120,000, so `PLANE_CACHE_ENTRIES` stays at its minimum of 8 and
the die grew from about 200 x 440 um to 235.5 x 541.6 um. The locked sign-off
limits set size ceilings of 44,000, 40,000 and 24,000 cells, twice each
level's first estimate, and the size check passes at every level.

## Release

Release 1.0 is open: the final `make signoff` from a clean checkout does
not sign off the top (`signoff/pending`, row electrical).

- Final run (eleventh pass, `runs/eleventh_pass.rst`): a clean checkout of
  commit 11e4e59, whose design, constraint and flow files are those of the
  tenth pass's sign-off (commit 697a685), with an empty build folder.
  `make -j3 signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_CORES=7
  SIGNOFF_CORES_dtu_top=14 CHECKS_THREADS=8` built every level to GDS in
  4 hours 13 minutes, then stopped at the first sign-off, since the
  sign-off command takes `--release` and `--record` only in separate runs.
  The same command with `SIGNOFF_FLAGS=--release` found every stage current
  and ran the sign-offs: `dtu_setup` and `dtu_slice` SIGNOFF PASS (29
  groups each, release true), `dtu_top` SIGNOFF FAIL on electrical (4 pins
  over the slew limit, worst 0.338 ns at SS), every other group passing.
  Since the top's run failed, make did not go on to the project's checks;
  `make checks CHECKS_THREADS=8` and `make scan-shift reset-four-state`
  were then run on the same files: 5 of 6 checks pass (SLVT share 18.04%, flat IR 1.76%, sensor IR 0.44%, sensor skew 127.3 ps, idle power 10.99%); flat timing meets setup (+8.8 ps) and hold (+6.5 ps) but fails on the same four slew pins; scan shift passes every chain and the reset check passes.
- `runs/signoff.csv` holds the tenth pass's figures; the release runs'
  record groups found every figure of this run within its tolerance (2%),
  the partitions' to the digit. A run of the top's sign-off with `--record`
  on the same files was stopped unfinished after 72 minutes.
- Tenth pass (`runs/tenth_pass.rst`, section 5): on commit 697a685's files,
  with the partitions of the seventh pass's rebuild and the top of the ninth
  pass's rebuild with a fourth ECO round, every level gave SIGNOFF PASS with
  the release bars. Those databases were built by make from committed
  files, but in several make calls, and the top's did not repeat in the
  final run.

Not run: `bash .ci/run` on commit 11e4e59 (last on f7fac76: 21 of 21); the
ECO round that would repair the slew item; see `runs/eleventh_pass.rst`,
section 6.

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
| `make checks`, `make test-checks` | flat timing in sta, SLVT share, idle power, sensor IR, flat IR and sensor skew on the sign-off outputs, and their bad inputs |
| `make scan-shift`, `make reset-four-state`, `make test-sim` | the scan shift simulation through every chain of every level, the four-state reset simulation, and their bad inputs |
| `make formal`, `make test-formal` | proofs of the timing exceptions inside one clock (sensor handshake, bus reset) with SymbiYosys, and their bad inputs |
| `make bench-cases`, `make test-bench` | the top bench on cases beyond the sign-off runs' twelve (`bus_reset`), and the sign-off case `ahb_reset` on RTL that shows ERROR in reset, which must fail |
| `make gate-idle`, `make test-gate-idle` | every bench run with a monitor that fails on a gated clock edge once the bench has drained, and three clock-gate mutants that must fail it |
| `make model` | the two Murphi protocol models and their failing variants (outside CI) |
| `make pictures` | the layout pictures under `runs/` |

`make flat-ir` holds the static IR drop of the whole hierarchy to the
specification's 2.5% per rail. It reads the sign-off voltage files of every
level and adds the worst drop inside each partition to the top's drop at that
partition's supply pins. The top's own cells are held to the same limit, and
the drop at the sensor's supply pins is listed beside them and judged by
`make sensor-ir`. On the tenth pass's sign-off files the check passes with
1.76% at `u_slice0` on VSS.

`bash .ci/run` from a clean clone of the release commit (f7fac76, tag
`v1.0`), with an empty HOME and its default cores, passed all 21 steps in
8.1 minutes (487 s) on the 15 cores, with no other run going. On commit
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
