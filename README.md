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

*Routed top level of the twelfth pass (`make pictures` on the final run) (235.5 x 541.6 um): the four slices stacked on the east side,
the sensor in the channel between the middle two, setup at mid-height on the
west side with the top logic around it. Routed depth slice (118.6 x 119.9 um)
and setup partition (54.4 x 91.8 um), with their SRAMs on the edges.*

**Status: in sign-off (thirteenth pass).** The RTL, constraint and flow
repairs of the thirteenth pass (`runs/thirteenth_pass.rst`) were laid out
again from an empty build folder: `dtu_setup` and `dtu_slice` give SIGNOFF
PASS with the release bars on that build, and the top's routed database
reads setup +25.0 ps (SS) and hold +9.6 ps (FF) in the flow's final report;
its sign-off is running. The figures of the table below are those of
release 1.0 (twelfth pass) until the top's sign-off and the checks have
run on the new build.

## Targets and results

The table gives each target of the specification against its latest measured
figure and the run that produced it; every figure is from the final `make
signoff` on commit f1b9631 (twelfth pass), whose sign-off and check runs
gave the same figures as the run on ad7a946 before it. Sign-off figures are from `signoff run`
of the level (recorded in `runs/signoff.csv`); the SRAM views are
typical-only and carry 10% of OCV.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 10% boundary quads | at least 3.2 quads per cycle | 3.539 | testbench run `workload` in the sign-off of every level, twelfth pass (`runs/twelfth_pass.rst`) |
| Unloaded latency, quad to coverage | at most 16 cycles | 15 worst (boundary quad, slices 0 and 3); plain 14 there, 13 and 14 in slices 1 and 2, each as the specification's table | testbench runs `latency` and `idle` in the sign-off, twelfth pass |
| Setup, every mode and corner, dtu_setup | met | +10.5 ps (func SS), +89.0 ps TT, +131.6 ps FF; shift +428.3 ps | sign-off of dtu_setup, twelfth pass, final make signoff (`runs/twelfth_pass.rst`, section 4.3; commit f1b9631) |
| Hold, every mode and corner, dtu_setup | met | +31.5 ps (SS), +18.8 ps (TT), +9.2 ps (FF) | sign-off of dtu_setup, twelfth pass |
| Setup, every mode and corner, dtu_slice | met | +4.6 ps (func SS), +68.6 ps TT, +96.7 ps FF; shift +738.0 ps | sign-off of dtu_slice, twelfth pass |
| Hold, every mode and corner, dtu_slice | met | +19.9 ps (SS), +16.5 ps (TT), +10.0 ps (FF) | sign-off of dtu_slice, twelfth pass |
| Setup, dtu_top | met | +25.1 ps (func SS), +112.3 ps TT, +153.6 ps FF; shift +217.3 ps | sign-off of dtu_top, twelfth pass, final make signoff (`runs/twelfth_pass.rst`, section 4.3; commit f1b9631) |
| Hold, dtu_top | met | +14.6 ps (SS), +15.3 ps (TT), +11.2 ps (FF) | sign-off of dtu_top, twelfth pass |
| Port register skew, dtu_top | at most 45.5 ps (5% of the period) | 39.6 ps SS, 27.0 ps TT, 21.7 ps FF (none of 760 registers over); hclk 44.1 ps SS (at most 100 ps) | sign-off of dtu_top, twelfth pass |
| Slew, dtu_top | at most 0.32 ns | 0.271 ns SS, 0.269 ns TT, 0.270 ns FF (`_40532_/A`, behind the driver that the fourth ECO round sized up); 0 pins over; clock slew 28.1 ps at TT (at most 60 ps) | sign-off of dtu_top, twelfth pass |
| Flat timing of the hierarchy | met | setup +8.9 ps (func SS), hold +6.3 ps (shift FF), met in func and shift at SS, TT and FF; 0 pins over their slew limit; worst path across a partition boundary: setup +40.9 ps (out of setup), hold +10.8 ps (into setup) | `make checks` in the final make signoff (commit f1b9631), networks joined at partition pins, the registers behind the top's clock gates timed in shift mode too (`runs/twelfth_pass.rst`, sections 4.1 and 4.3) |
| DRC and LVS, partitions | clean | 0 violations, LVS pass at both | sign-off runs of both partitions, twelfth pass |
| DRC and LVS, top | clean | DRC pass (0 violations, 258 rules); LVS pass; routing check passes, every ECO round routed with 0 faults | sign-off of dtu_top, twelfth pass |
| Static IR drop, partitions | at most 1.0% | 0.26% setup (1.79 mV), 0.41% slice (2.87 mV) | sign-off runs of both partitions, twelfth pass |
| SLVT share of cells per level | at most 32% | highest 18.04% (slice); top 14.72%, setup 14.83% | `make checks` (vt-share), twelfth pass |
| Standard-cell idle power over full load | at most 15% | 10.99% (12.47 mW idle over 113.46 mW workload, standard cells at TT) | `make checks` (idle-power), twelfth pass |
| Static IR drop, top | at most 1.5% | 1.36% (9.53 mV, VSS) | sign-off of dtu_top, twelfth pass |
| Static IR drop of the hierarchy | at most 2.5% per rail | 1.76% (`u_slice0`, VSS) | `make checks` (flat-ir), twelfth pass |
| IR drop at the sensor's supply pins | at most 1% | 0.44% worst rail | `make checks` (sensor-ir), twelfth pass |
| Sensor code to req skew at the synchronizer | at most 200 ps | 127.3 ps (worst of SS, TT, FF) | `make checks` (sensor-skew), twelfth pass |
| Scan shift through every chain | every chain | 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup, 4 of 4 slice, sign-off netlists of the twelfth pass | `make scan-shift`, twelfth pass |
| No unknown control output after reset | none | pass, 38 signals known | `make reset-four-state`, twelfth pass |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | top 27 / 20, slice 29 / 20, setup 30 / 20 in the sign-off runs, twelfth pass; earlier, top 12, 22 and 29 caught by `make test-gate-idle` | sign-off runs, twelfth pass |
| Coverage of lines and branches | at least 90% | 100% lines and branches at every level | sign-off runs, twelfth pass |
| Power | planned 3 mW, 1 mW, 0.2 mW macros (locked) | 6.58 mW setup, 30.36 mW slice, 144.6 mW top (SS-annotated workload at TT) | sign-off runs, twelfth pass |

The levels came out much larger than planned. Synthesis gives 40,055 cells per
slice, 14,507 for setup and 36,716 for the top, about 211,000 in all against
the planned 120,000, so `PLANE_CACHE_ENTRIES` stays at its minimum of 8 and
the die grew from about 200 x 440 um to 235.5 x 541.6 um. The locked sign-off
limits set size ceilings of 44,000, 40,000 and 24,000 cells, twice each
level's first estimate, and the size check passes at every level.

## Release

Release 1.0 is the design of commit f1b9631, signed off by its final
`make signoff` (twelfth pass, `runs/twelfth_pass.rst`): every level gives
SIGNOFF PASS with the release bars (`release: true`, nothing open), and
the project's checks and simulations pass.

- Builds: the checkout is the eleventh pass's clean clone, whose build
  folder its own `make signoff` on commit 11e4e59 had filled from empty.
  On commit ad7a946, which adds a step to the top's fourth ECO round
  (the driver of each net over 290 ps of slew on the extraction becomes
  BUFx12f, `scripts/dtu_top_eco4.tcl`), `make -j3 signoff
  SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 SIGNOFF_CORES_dtu_top=14
  CHECKS_THREADS=8` rebuilt the top from that round on (fourth round,
  finish, GDS: 35 minutes) and found every other stage current, since
  make redoes a stage only when the content of its inputs changes. That
  run passed every sign-off and check.
- Flat timing, after that run: the check now lists the worst path across
  each partition boundary, and cannot run where a boundary has no timed
  path. That showed that its shift-mode sessions had timed none of the
  registers behind the top's clock gates (an ICG with SE held at 1
  passes no rising edge in OpenSTA), in this and every earlier pass; the
  sign-off runs time them in shift mode. The session now holds each
  gate's SE at 0 (commit c4ed271); on the same files only shift hold at
  SS moved (+18.7 to +14.6 ps).
- Record: each level's sign-off ran on the same files with `--record`
  (SIGNOFF PASS at each level), and `runs/signoff.csv` holds the twelfth
  pass's figures.
- Final run: the same make command on commit f1b9631 in the same
  checkout (06:24 to 07:32 UTC) found every stage current and gave
  `dtu_setup` SIGNOFF PASS (29 groups; setup +10.5 ps, hold +9.2 ps, IR
  0.26%, power 6.58 mW), `dtu_slice` SIGNOFF PASS (29 groups; setup
  +4.6 ps, hold +10.0 ps, IR 0.41%, power 30.36 mW) and `dtu_top` SIGNOFF
  PASS (30 groups; setup +25.1 ps, hold +11.2 ps, slew 0.271 ns, port
  skew 39.6 ps, IR 1.36%, power 144.6 mW, DRC 0, LVS pass, both
  partitions' runs PASS, record 50 of 50), each level's figures as on
  ad7a946 to the character; checks 6 of 6 (flat timing +8.9 ps setup,
  +6.3 ps hold, 0 slew pins; SLVT share 18.04%; idle power 10.99%;
  sensor IR 0.44%; flat IR 1.76%; sensor skew 127.3 ps); scan shift
  24 of 24 top chains (2,043 shift cycles), 4 of 4 setup (811), 4 of 4
  slice (1,842); reset check PASS, 38 signals known. `make handoff` in
  the same checkout then collected the 29 hand-off files with their
  manifest.
- Not run: the build was not started again from an empty folder on
  ad7a946 or f1b9631 (about 4.2 hours to the top's GDS); the top's routes do not
  repeat exactly from one build to the next (eleventh pass), so a rebuild
  from empty may leave other nets near the limits, which the fourth
  round's steps judge from the extraction. `make mutants`, `make
  coverage`, `make formal` and `make test-gate-idle` are not part of
  `make signoff`; they ran on f1b9631 as steps of `bash .ci/run` (each
  passed), and `make model` was not run in this pass. `make
  test-checks` ran only its flat-timing part (three bad inputs detected).
  `bash .ci/run` on commit f1b9631 passed 21 of 21 (section Build and
  test).

The tenth pass (`runs/tenth_pass.rst`) had signed the design off on
earlier databases; the eleventh pass's rebuild from empty failed the
top's slew limit on one net (`runs/eleventh_pass.rst`), which the
twelfth pass repaired.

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
`make sensor-ir`. On the twelfth pass's sign-off files the check passes with
1.76% at `u_slice0` on VSS.

`bash .ci/run` from a clean clone of commit 0816e61 (thirteenth pass),
with an empty HOME and its default cores, passed all 21 steps in 15.6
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
