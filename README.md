# Lakebed-DTU

Lakebed-DTU is the foveated depth-test backend of one render pipe of a
headset GPU. It converts FP32 depth planes for up to eight regions of a
foveated view, tests and updates four quads per cycle against a resident
128 x 64-sample bin of 32-bit depth held in eight SRAMs, returns a pass mask
for every quad and streams the resolved bin out. It is built in the ASAP7 PDK
at 1.1 GHz as a top level (`dtu_top`) with one setup partition (`dtu_setup`),
four depth slices (`dtu_slice`) and a thermal and supply-droop sensor macro.

<img src="runs/dtu_top_placed.png" alt="Placed top level" width="150">

*Placed top level (235.5 x 541.6 um): the four slices stacked on the east side,
the sensor in the channel between the middle two, setup at mid-height on the
west side with the top logic around it.*

**Status: not signed off.** Every level is placed on its floorplan and meets
0.909 ns at SS with ideal clocks. The two partitions have also been taken
through the clock tree and global routing with no overflow (setup +6.3 ps,
slice -7.5 ps at SS), with hold at FF still failing on the SRAM inputs.
Detailed routing, GDS, the hand-off views and the full sign-off run are the
next stage, and every item still open is listed in `signoff/pending`.

## Targets and results

The table gives each target of the specification against its latest measured
figure and the run that produced it. Timing before the clock tree is an
estimate, and the SRAM views are typical-only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, 10% boundary quads | at least 3.2 quads per cycle | 3.539 | testbench run `workload` (`runs/function_runs.rst`) |
| Unloaded latency, quad to coverage | at most 16 cycles | 15 worst (boundary quad, slices 0 and 3) | testbench runs `latency` and `idle` |
| Setup, slice, SS, placed | WNS at least -45 ps before the tree | +1.1 ps, TNS 0 | slice run 3 (`runs/slice_placement.rst`) |
| Setup, setup partition, SS, placed | WNS at least -45 ps | +17.4 ps, TNS 0 | setup run 3 (`runs/setup_placement.rst`) |
| Setup, top, SS, placed | WNS at least -45 ps | +6.9 ps, TNS 0 | top run 2 (`runs/top_placement.rst`) |
| Setup and hold, every mode, SS and FF, OCV, extracted, per level and flat | met | not run | needs the routed levels |
| SLVT share of cells per level | at most 32% | 15.8% slice, 15.6% setup, 11.2% top (placed) | placement runs above |
| Standard-cell idle power over full load | at most 15% | not measured | needs the final netlists |
| Static IR drop per rail | at most 2.5% (1.0% partition, 1.5% top) | not measured | needs the routed levels |
| IR drop at the sensor's supply pins | at most 1% | not measured | needs the routed top |
| Sensor code to req skew at the synchronizer | at most 200 ps | not measured | needs the routed top |
| Mutants caught, all modules / control | at least 26 of 30 / 14 of 20 | top 26 / 20, slice 28 / 18, setup 28 / 20 | `make mutants` |
| Coverage of lines and branches | at least 90% | pass at every level | `signoff run --only coverage` |
| Slice utilization at the floorplan | 52% | 52.5% placed | slice run 3 |
| Setup utilization at the floorplan | 54% | 55.4% placed | setup run 3 |
| Channels between partitions | at most 12 um | 10.2 um, 10.2 um, 10.0 um (sensor channel 30.3 um) | top run 2 |

The levels came out much larger than planned. Synthesis gives 40,057 cells per
slice, 14,509 for setup and 36,716 for the top, about 211,000 in all against
the planned 120,000, so `PLANE_CACHE_ENTRIES` stays at its minimum of 8 and
the die grew from about 200 x 440 um to 235.5 x 541.6 um. The locked sign-off
limits plan 44,000, 40,000 and 24,000 cells, twice the specification's
figures, which is listed in `signoff/pending`.

## Build and test

The project needs the installed `signoff` command, which is its sign-off:
only its SIGNOFF PASS at every level, together with the project scripts, is
signed off. It also needs OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`, Verilator, KLayout and
Python 3. `make model` needs the Debian package `rumur`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the test command of CI: installs what it uses and runs `make ci` |
| `make ci` | lock, design and testbench of every level, mutants of every level and the cache-size elaboration check, in parallel with the slice through global placement with its flow checks, early sign-off of every level and the flow checks' bad inputs |
| `make` | every level through synthesis, floorplan, power grid, scan, placement, the partition abstracts and the floorplan check |
| `make dtu_slice-grt`, `make dtu_setup-grt` | a partition through the clock tree and global routing |
| `make model` | the two Murphi protocol models and their failing variants (outside CI) |
| `make signoff` | the full sign-off run of every level (fails until the levels are routed) |
| `make pictures` | the layout pictures under `runs/` |

A run of `.ci/run` from a clean clone passed all ten steps in 24.3 minutes on
15 cores, against an aim of 20 minutes. Each flow stage is redone only when
the content of its inputs changes. All
output goes to `build/`, which is best made a link to a folder under
`/var/cache`.

## Repository

| Path | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `dtu_pkg.sv` holds the formats |
| `views/` | the sensor's LEF and Liberty, and behavioural models of the memory macros |
| `tb/`, `model/`, `tests/cases/` | the testbench, the bit-exact reference model with its case generator, and the generated cases |
| `model/murphi/` | the protocol models |
| `constraints/`, `flow/`, `scripts/`, `mk/` | constraints by level and mode, synthesis settings and the project's own flow stages |
| `signoff/` | sign-off configurations, the locked limits and the pending list |
| `doc/` | the specification, the interface and the design review |
| `runs/` | the run table, the run records and the layout pictures |
