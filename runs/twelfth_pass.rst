..
   ============================================================================
   twelfth_pass.rst  -  twelfth pass: the slew repair in the top's fourth ECO
                        round, and the final make signoff on commit f1b9631
   ============================================================================

=============
Twelfth Pass
=============

The eleventh pass's top failed its sign-off on one item: four loads of one
net read 0.338 ns of slew at SS against the 0.32 ns limit, behind a wire
buffer that the second ECO round inserted. Commit ad7a946 adds a step to
the fourth ECO round that repairs it, and ``make signoff`` on that commit
rebuilt the top from that round and measured every target of the
specification again (sections 2 to 4). Two later commits correct the flat
timing check (section 4.1); a last ``make signoff`` on commit f1b9631, with
every stage current, ran every sign-off and check again on the same files
(section 4.3). Every figure of the README comes from that run.

1  The Fix
----------

The second round's slew repair (``repair_design`` on the routed database)
judges the nets of the buffers that it inserts without their routes.
``wire14878`` (BUFx2_ASAP7_75t_L), moved off the setup partition to its west edge,
drives one load beside it and four on the far side of the partition: 269 um
of routed wire for a span of 75 um. On the third round's extraction, its
four far loads read 370.5 ps at SS. A session on that database and
extraction (SS only, the wire kept) read the loads behind each buffer size
in turn:

.. code-block:: text

   driver                   slew at the far loads, SS (rise / fall)
   BUFx2_ASAP7_75t_L        370.5 / 341.8 ps   (as routed)
   BUFx4_ASAP7_75t_SL       305.7 / 296.4 ps
   BUFx6f_ASAP7_75t_SL      290.9 / 284.7 ps
   BUFx12f_ASAP7_75t_SL     277.1 / 274.4 ps
   BUFx16f_ASAP7_75t_SL     274.0 / 272.4 ps
   BUFx24_ASAP7_75t_SL      271.6 / 270.9 ps

The wire sets the rest, so a stronger driver than BUFx12f gains little.
The same session then listed every load pin over 250 ps at SS, with the
BUFx24 in place: 24 pins, none over 272 ps (the worst of another net,
``u_slice3/test_mode``, at 271.0 ps). As routed, only this net's four
loads were over 290 ps.

The fourth round (``scripts/dtu_top_eco4.tcl``, ``ECO_SLEW_LIMIT=290``,
``ECO_SLEW_CELL=BUFx12f_ASAP7_75t_SL`` in ``mk/route.mk``) now swaps the
driver of each signal net with a load over 290 ps, at the loaded corners
on the extraction, for BUFx12f, where that driver is a weaker buffer; a
net whose driver is not a buffer, or is one at least as strong, is listed
in the round's log and left. The 30 ps under the limit are for the new
route of the touched net. The step works from the extraction, not from
the name of the buffer, so it serves whichever net a rebuild leaves over
the limit.

2  The Run
----------

.. code-block:: text

   cd clean; git pull <repository> main       # the eleventh pass's clean checkout, now at ad7a946
   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 \
        SIGNOFF_CORES_dtu_top=14 CHECKS_THREADS=8

The checkout is the eleventh pass's clean clone of commit 11e4e59, with
the build folder that its ``make signoff`` filled, brought to ad7a946. Make
redoes a stage when the content of its inputs changes: the fourth round's
inputs (its script and settings) changed, so make rebuilt the top's fourth
ECO round, its finish and GDS, and found every earlier stage of every
level current. The partitions, and the top up to its third ECO round, are
therefore the eleventh pass's builds, made by make from an empty build
folder on 11e4e59, whose design, constraint and flow files are those of
ad7a946 except the fourth round's. The run started at 03:17 UTC; the
fourth round ended at 03:49, the top's GDS at 03:52.

The fourth round's log:

.. code-block:: text

   eco: u_slice3/scan_in[0] (setup 51.0 ps, slew 155.8 ps): 6 buffers become BUFx12f_ASAP7_75t_SL
   eco: u_slice3/scan_in[3] (setup 67.0 ps, slew 158.6 ps): 6 buffers become BUFx12f_ASAP7_75t_SL
   eco: 2 slow partition inputs, 12 buffers sized up
   eco: net14874 (370.5 ps): driver wire14878 BUFx2_ASAP7_75t_L becomes BUFx12f_ASAP7_75t_SL
   eco: 1 nets over 290 ps, 1 drivers sized up
   setup repair: 36 endpoints under the 25 ps margin, 8 cells swapped to a faster flavour
   hold repair: 28 endpoints under the 10 ps margin, 37 hold buffers
   eco: 288 nets rerouted; detailed route 0 violations, 0 antenna violations

The flow's own final report (``reports/final_summary.txt``): setup
+25.1 ps SS, +113.3 ps TT, +154.5 ps FF; hold +14.6 ps SS, +11.5 ps FF;
``reports/final_electrical.txt`` lists no pin over its limit.

3  Sign-off
-----------

Make ran the three sign-offs once every level had its GDS, the partitions
side by side and the top after them:

.. code-block:: text

   signoff run signoff/dtu_setup.toml -j 7 --release
   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff run signoff/dtu_slice.toml -j 7 --release
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     every figure as in the eleventh pass (record 49 of 49 each): setup +10.5 / +4.6 ps SS,
     hold +9.2 / +10.0 ps FF, IR 0.26% / 0.41%, power 6.58 / 30.36 mW, DRC 0, LVS pass

   signoff run signoff/dtu_top.toml -j 14 --release
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     setup func +25.1 SS, +112.3 TT, +153.6 FF (output paths at TT and FF); shift +217.3 SS
     hold  +14.6 SS, +15.3 TT, +11.2 FF
     slew  0 pins over; worst _40532_/A 0.2707 ns SS (at most 0.32), 0.2687 TT, 0.2702 FF
     capacitance worst 11.56 fF SS (at most 23.04)
     clocks: port register skew of clk 39.6 ps SS, 27.0 ps TT, 21.7 ps FF (at most 45.5,
             none of 760 over); hclk 44.1 ps SS (at most 100); clock slew 28.1 ps TT
     IR 1.36% (9.53 mV, VSS, at most 1.5%); power 144.6 mW; DRC 0 (258 rules); LVS pass
     levels 2 of 2; record 50 of 50 (every figure within tolerance of runs/signoff.csv)
     mutants 27 of 30, control 20 of 20; lines and branches 100%
     bench: 3.539 quads per cycle at 10% boundary quads; unloaded latency 15 cycles

The net of section 1 is still the top's worst slew, now 0.271 ns at SS,
near the 277 ps that the session of section 1 gave for BUFx12f on the old
route; the new route's length was not read.

4  Project Checks and Simulations
---------------------------------

Make went on to the project's checks and the simulations (``make checks
scan-shift reset-four-state``) on the sign-off runs' files. The flat
timing table below is that of this make run, on commit ad7a946, whose
shift-mode rows left the registers behind the top's clock gates untimed
(section 4.1):

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS          0.0089       0.0000     0.0146       0.0000          0
   func    TT          0.1237       0.0000     0.0153       0.0000          0
   func    FF          0.1637       0.0000     0.0092       0.0000          0
   shift   SS          0.2173       0.0000     0.0187       0.0000          0
   shift   TT          0.4008       0.0000     0.0125       0.0000          0
   shift   FF          0.5058       0.0000     0.0063       0.0000          0

   vt-share     highest SLVT share 18.04% (slice; top 14.72%, setup 14.83%), limit 32%: PASS
   sensor-ir    worst rail drop at u_sensor 0.443%, limit 1%: PASS
   flat-ir      worst drop 1.762% on VSS at u_slice0, limit 2.5%: PASS
   flat-timing  worst setup +8.9 ps, worst hold +6.3 ps, 0 pins over their cell's
                slew limit: PASS
   sensor-skew  worst skew 127.3 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power   idle 12.47 mW over workload 113.47 mW is 10.99%, limit 15%: PASS
   checks: 6 of 6 passed

   scan shift   PASS: 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup
                (811), 4 of 4 slice (1,842), on the sign-off netlists
   reset check  PASS, 38 signals known

The flat IR check's table (drop in mV at 0.7 V: the top's at the
instance's supply pins, the partition's own worst inside it, their sum):

.. code-block:: text

   rail instance  level       top mV  own mV  drop mV  drop %  worst row
   VDD  top       dtu_top      4.547       -    4.547   0.650  FILLER_1150_252
   VDD  u_setup   dtu_setup    4.711   1.791    6.502   0.929  u_queue.u_queue_low.u_macro
   VDD  u_slice0  dtu_slice    9.462   2.872   12.334   1.762  clkbuf_leaf_103_clk
   VDD  u_slice1  dtu_slice    9.263   2.872   12.135   1.734  clkbuf_leaf_103_clk
   VDD  u_slice2  dtu_slice    9.373   2.872   12.245   1.749  clkbuf_leaf_103_clk
   VDD  u_slice3  dtu_slice    9.171   2.872   12.043   1.720  clkbuf_leaf_103_clk
   VSS  top       dtu_top      4.845       -    4.845   0.692  delaybuf_15_clk
   VSS  u_setup   dtu_setup    4.585   1.709    6.294   0.899  u_queue.u_queue_high.u_macro
   VSS  u_slice0  dtu_slice    9.526   2.811   12.337   1.762  wire476
   VSS  u_slice1  dtu_slice    9.335   2.811   12.146   1.735  wire476
   VSS  u_slice2  dtu_slice    9.454   2.811   12.265   1.752  wire476
   VSS  u_slice3  dtu_slice    9.317   2.811   12.128   1.733  wire476
   VDD  u_sensor  macro        3.099       -    3.099   0.443  -
   VSS  u_sensor  macro        2.672       -    2.672   0.382  -

At the sensor's supply pins (``sensor-ir``):

.. code-block:: text

   rail     pins     volts  drop mV  drop %
   power       1   0.69690    3.099   0.443
   ground      1   0.00267    2.672   0.382

Make ran the checks and the two simulations side by side (``-j3``); the
whole command, from the fourth ECO round to the last check, took 1 hour
53 minutes (03:17 to 05:10 UTC).

``make handoff`` in the same checkout then collected the hand-off views of
these files, 29 files with their manifest, in about 3 minutes, and ``make
pictures`` drew the layout pictures under ``runs/``.

Commit ad7a946's ``signoff/pending`` still held the eleventh pass's row
``electrical``. Its key names no level, so the sign-off command reads it
as one of the project's own rows, not as an open item of its own
(``signoff help``, Open items); the release verdicts above are therefore
not owed to it. The records commit removes the row.

4.1  Paths across the partition boundaries
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing check did not list the worst paths across each partition
boundary. Commit 431d2ec adds them (``boundary.txt``: the worst setup and
hold path into and out of each partition in every mode and corner, full
paths in ``<mode>_<corner>.boundary.txt``), and the check now cannot run
where a boundary has no timed path (its bad input: every path through the
setup partition cut, ``make test-flat-timing``, detected).

Run on the same files (``make flat-timing CHECKS_THREADS=5``), it found
no timed path across any partition pin in shift mode, so the check
failed. The top's clock gates (ICGx4_ASAP7_75t_R) take ``test_mode`` on
SE, which the shift mode's SDC holds at 1, and an ICG whose SE is held at
1 passes no rising edge in OpenSTA: every register behind the gates,
those of the four slices and of setup among them, was untimed in the
flat check's shift sessions of this and every earlier pass. Its shift
rows therefore timed only the top's registers outside the gates. The
sign-off runs of each level time the gated registers in shift mode
(their own engine), so no sign-off figure is affected.

Commit c4ed271 holds each ICG's SE at 0 in the flat session instead
(``scripts/checks/flat_load.tcl``; 7 gates), so that the gate passes the
clock under its enable, through the same CLK to GCLK arc. ``make
flat-timing sensor-skew CHECKS_THREADS=8`` on the same files then gave:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS          0.0089       0.0000     0.0146       0.0000          0
   func    TT          0.1237       0.0000     0.0153       0.0000          0
   func    FF          0.1637       0.0000     0.0092       0.0000          0
   shift   SS          0.2173       0.0000     0.0146       0.0000          0
   shift   TT          0.4008       0.0000     0.0125       0.0000          0
   shift   FF          0.5058       0.0000     0.0063       0.0000          0
   flat-timing: worst setup slack 0.0089 ns, worst hold slack 0.0063 ns; 0 pins over
                their cell's slew limit: PASS
   sensor-skew: worst skew 127.3 ps over SS, TT, FF, limit 200 ps: PASS

Only shift hold at SS moved (+18.7 to +14.6 ps). The worst path across
each boundary, over every mode and corner (slack in ps):

.. code-block:: text

   instance  pins    check    slack  mode  corner  startpoint -> endpoint
   u_setup   input   setup     66.4  func  SS      u_reset_sync.second_stage_n -> u_setup/local_rst_n
   u_setup   input   hold      10.8  func  FF      u_broadcast.setup_retired[19] -> u_setup/u_queue.retired[0][19]
   u_setup   output  setup     40.9  func  SS      u_setup/busy -> u_prim.ready_q
   u_setup   output  hold      40.5  func  FF      u_setup/u_queue.plane_data[103] -> u_broadcast.plane_data[103]
   u_slice0  input   setup     85.3  func  SS      gen_slice_gate[0].u_gate.enable -> u_slice0/u_result.read_pointer[1]
   u_slice0  input   hold      49.5  shift FF      scan_in[5] -> u_slice0/u_plane_cache.arrival_data[81]/SI
   u_slice0  output  setup     65.5  func  SS      u_slice0/u_compare.stage_valid -> stat_access[0]
   u_slice0  output  hold      51.7  func  FF      u_slice0/u_resolve.rsv_data[34] -> u_resolve...relay_data[34]
   u_slice1  input   setup     81.6  func  SS      gen_slice_gate[1].u_gate.enable -> u_slice1/u_result.cov_data[11]
   u_slice1  input   hold      83.3  func  FF      u_crossbar...u_queue.head_valid -> u_slice1/u_queue.port_valid
   u_slice1  output  setup     85.3  func  SS      u_slice1/u_queue.quad_ready -> u_crossbar...u_queue.head_data[18]
   u_slice1  output  hold      53.0  func  FF      u_slice1/u_result.cov_data[19] -> u_merge...spare_data[19]
   u_slice2  input   setup    139.0  func  SS      scan_in[13] -> u_slice2/u_plane_cache.arrival_data[81]/SI
   u_slice2  input   hold      23.4  func  FF      u_control...cfg_clear_depth[14] -> u_slice2/clear_depth[14]
   u_slice2  output  setup     42.1  func  SS      u_slice2/u_resolve.rsv_valid -> u_resolve.u_egress.entry_data[126]
   u_slice2  output  hold      58.5  func  FF      u_slice2/u_result.cov_data[0] -> u_merge...spare_data[0]
   u_slice3  input   setup     49.7  func  SS      u_reset_sync.second_stage_n -> u_slice3/reset_n
   u_slice3  input   hold      57.3  func  FF      u_crossbar...out_data[27] -> u_slice3/u_queue.port_data[27]
   u_slice3  output  setup    118.2  func  SS      u_slice3/u_tile_state.tile_minimum[25][12] -> scan_out[16]
   u_slice3  output  hold      58.8  func  FF      u_slice3/u_resolve.rsv_data[104] -> u_resolve...relay_data[104]

The flat worst setup (+8.9 ps) and hold (+6.3 ps) paths lie inside a
level, not across a boundary.

4.2  Records
~~~~~~~~~~~~

After the release runs, each level's sign-off ran again on the same files
with ``--record``, one at a time, into folders of their own (``signoff
run signoff/<level>.toml -j 6 --record --out build/signoff-record/<level>``
for the top, ``-j 5`` for the partitions): SIGNOFF PASS at each level (the
record group not applicable in a record run). ``runs/signoff.csv`` now
holds the twelfth pass's figures: the partitions' rows are unchanged, and
five of the top's changed (setup 0.024664 to 0.025119 ns, hold 0.01009 to
0.011151 ns, cell area 5,910.0 to 5,916.1 um2, wire 512,043 to
512,921 um, power 144.559 to 144.561 mW).

4.3  The Final make signoff on Commit f1b9631
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit f1b9631 holds the flow of ad7a946, the corrected flat timing check
and these records. The same command in the same checkout, brought to
f1b9631:

.. code-block:: text

   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 \
        SIGNOFF_CORES_dtu_top=14 CHECKS_THREADS=8       # 06:24 to 07:32 UTC

Make found every stage current and ran the three sign-offs, the checks
and the two simulations:

.. code-block:: text

   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     the figures line of each level the same, character for character, as
     in the run on ad7a946 (section 3); record 49, 49 and 50 of 50 against
     the runs/signoff.csv of section 4.2

   vt-share     highest SLVT share 18.04%: PASS
   sensor-ir    worst rail drop at u_sensor 0.443%: PASS
   flat-ir      worst drop 1.762% on VSS at u_slice0: PASS
   flat-timing  worst setup +8.9 ps, worst hold +6.3 ps, 0 slew pins: PASS
                (the table and the boundary paths of section 4.1, the same)
   sensor-skew  worst skew 127.3 ps: PASS
   idle-power   idle 12.47 mW over workload 113.47 mW is 10.99%: PASS
   checks: 6 of 6 passed
   scan shift   PASS: 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup
                (811), 4 of 4 slice (1,842)
   reset check  PASS, 38 signals known

``bash .ci/run`` from a clean clone of f1b9631, with an empty HOME, had
passed 21 of 21 steps in 522 s just before, with no other run going.

The command took 1 hour 8 minutes. ``make handoff`` in the same checkout
then wrote the manifest of the 29 hand-off files at commit f1b9631.

5  Against the Eleventh Pass
----------------------------

.. code-block:: text

   figure                          eleventh pass            twelfth pass
   dtu_setup, dtu_slice            every sign-off figure the same to the digit
   dtu_top verdict                 SIGNOFF FAIL (electrical)  SIGNOFF PASS, release true
   dtu_top worst slew, SS          0.338 ns (4 pins over)   0.271 ns (0 over)
   dtu_top setup, func SS / TT     +25.1 / +112.4 ps         +25.1 / +112.3 ps
   dtu_top hold, FF                +11.2 ps                 +11.2 ps
   dtu_top port skew clk, SS       39.6 ps                  39.6 ps
   dtu_top power, IR               144.6 mW, 1.36%          144.6 mW, 1.36%
   flat setup / hold               +8.8 / +6.5 ps           +8.9 / +6.3 ps (shift mode now
                                                            times the gated registers)
   flat slew pins                  4                        0
   SLVT share (top)                14.74%                   14.72%

6  What Was Not Run
-------------------

- The build was not started again from an empty folder on ad7a946 or
  f1b9631: make
  found the stages before the top's fourth ECO round current, and they
  come from the eleventh pass's build from an empty folder on 11e4e59
  (section 2). The top's routes do not repeat exactly from one build to
  the next (eleventh pass, section 3); the step of section 1 works on
  whatever the extraction shows, but a rebuild from empty was not run to
  show it.
- Which step does not repeat exactly was traced one stage only: the top's
  global-route stage, run again on the eleventh pass's ``cts.odb`` with
  the Makefile's settings and 10 threads into a folder of its own, wrote
  a ``grt.odb`` identical byte for byte to the eleventh pass's, with the
  same report (-81.5 ps at SS). That stage repeats on this machine; the
  ninth pass's different global route (-33.8 ps) therefore came from a
  tree database that differed in something the tree's reports do not
  show, or from the machine. The ninth pass's databases are gone, so
  this was not taken further.
- ``make test-checks`` as a whole was not run in this pass; ``make
  test-flat-timing`` ran on 431d2ec (its three bad inputs detected).
- ``make mutants``, ``make coverage``, ``make formal`` and ``make
  test-gate-idle`` are not part of ``make signoff``; they ran on f1b9631
  as steps of ``bash .ci/run`` (each passed). ``make model`` was not run
  in this pass.
- The DRC deck ran on a sample of windows of each die, as in every pass.
