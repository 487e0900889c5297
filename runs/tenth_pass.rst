..
   ============================================================================
   tenth_pass.rst  -  tenth pass: flat setup at slow partition inputs, a
                      fourth ECO round, flat timing at TT, release runs
   ============================================================================

===========
Tenth Pass
===========

The partitions are the seventh pass's (same commits, same databases); the
top is the ninth pass's routed database, taken one ECO round further. This
pass read the ninth pass's flat setup misses (section 1), added a fourth
ECO round at the top (section 2, commit 0e4833f), and timed the flat
hierarchy at TT as well as SS and FF.

1  Why the Top Read Met what Flat Timing Missed
-----------------------------------------------

Flat timing of the ninth pass missed func setup at SS at three endpoints
that the top's sign-off read met. Scratch sessions on the ninth pass's
sign-off files read the same paths at the top (routed top, SS extraction,
partition views) and flat (every netlist, joined SPEFs):

.. code-block:: text

   path                                          top sign-off   flat
   scan_in[19] -> u_slice3 chain head (SI)       +30.9 ps       -32.4 ps
   scan_in[16] -> u_slice3 chain head (SI)       +41.8 ps       -24.2 ps
   prim_data[14] -> u_prim.held_data[14]         +17.0 ps        -2.7 ps
   mean clock arrival of clk, SS                 571.9 ps       588.8 ps
   input external delay starts at (scan_in)      787.7 ps       807.3 ps

Two causes add up:

- The input budgets count from the mean clock arrival at the registers.
  The top's session sees each partition as one clock pin; flat timing
  counts every register of the block, most of them inside the slices, and
  its mean lies 16.9 ps later at SS (19.6 ps with the late derate at the
  chosen reference pin). Every input path reads that much worse flat, and
  every output path that much better. This alone takes prim_data[14] from
  +17.0 to -2.7 ps.
- The slice view's setup value at each input pin is a scalar, written at
  an ideal input slew (``dtu_slice_SS.lib``, pin ``scan_in[3]``: setup
  -64.9 ps rise, -59.0 ps fall, no table). Both scan inputs come up the west
  column over about 450 um of BUFx3 to BUFx6f wire buffers and reach the
  slice pin with 143 to 150 ps of slew; behind the pin the slice's first
  hold buffer then takes 106 ps where the view allowed for about 60. The
  rest of the gap, about 44 ps, is this.

The flat session with every buffer of the two scan-in chains swapped for
BUFx12f_ASAP7_75t_SL (``replace_cell``, parasitics kept) read +9.9 and
+12.9 ps, with hold at SS on the same paths still +399 and +413 ps. In the
top's session only these two partition inputs have less than 90 ps of
setup slack and more than 60 ps of slew at the pin.

2  Fourth ECO Round
-------------------

``scripts/dtu_top_eco4.tcl``, sourced by ``scripts/eco4.tcl`` where the ECO
opens its incremental global route, sizes every top buffer (hold buffers
aside) on the worst setup path to each partition input with less than
ECO_PIN_SLACK = 70 ps of setup slack and over ECO_PIN_SLEW = 100 ps of
slew to ECO_PIN_CELL = BUFx12f_ASAP7_75t_SL. The round then repairs setup
to a 25 ps margin (the flat mean's 19.6 ps on input paths, with room) and
hold to a 10 ps margin, by sizing only, with ECO_TRIGGER = 30 so that the
repair runs on a top without misses. The first start of the round had no
trigger, so the repair did not run (eco.tcl repairs only below
ECO_TRIGGER, 0 by default); it was stopped at its detailed route and
started again with the trigger. The clock tree is left as the third round
left it (no branch raising or leaf flavours this round).

.. code-block:: text

   eco4: u_slice3/scan_in[0] (setup 42.6 ps, slew 147.3 ps): wire841, place6864,
         place6863, wire12909, place6862, place6861 become BUFx12f_ASAP7_75t_SL
   eco4: u_slice3/scan_in[3] (setup 31.7 ps, slew 150.2 ps): wire823, place6876,
         place6875, place6874, place6873 become BUFx12f_ASAP7_75t_SL
   eco4: 2 slow partition inputs, 11 buffers sized up
   repair_timing: 9 endpoints under the 25 ps setup margin, 7 cells swapped in
         flavour (RSZ-0051); 21 under the 10 ps hold margin, 25 hold buffers
   eco4: 160 nets rerouted; detailed route 0 violations, 0 antenna violations
   round time: 12 minutes (10 threads), with the extraction

   flow report (final stage)      before (third round)   after (fourth round)
   setup WNS, SS                  +17.8 ps               +25.2 ps
   hold WNS, SS / TT / FF         +0.7 / +6.3 / +4.0 ps  +11.3 / +15.0 / +10.1 ps
   mean clock arrival clk, SS     571.9 ps               572.3 ps

Flat timing of the routed files (``make flat-timing CHECKS_FROM=route
CHECK_MODES=func CHECK_TIMING_CORNERS="SS FF"``, one SPEF a level), before
the sign-off:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS          0.0055       0.0000     0.0113       0.0000          0
   func    FF          0.1750       0.0000     0.0092       0.0000          0

The worst flat setup paths are now input ports into top registers
(``rsv_ready`` to ``u_resolve.u_egress.read_pointer``, +5.5 ps, and
``prim_data[65]``, ``[15]``, ``[66]``, ``[27]`` to ``u_prim``, +5.8 to
+6.1 ps), each repaired to 25 ps at the top and 19.6 ps worse flat for the
mean, as section 1 gives. The two scan inputs no longer appear among the
five worst.

3  Sign-off of the Fourth Round
-------------------------------

``make dtu_top-gds`` (finish and GDS, 2.5 minutes), then ``signoff run
signoff/dtu_top.toml -j 10 --out build/signoff/dtu_top --record`` on commit
0e4833f (the ninth pass's flat_timing row still in the pending list, which
names no check of the command):

.. code-block:: text

   slack       39 of 39 items passed
               setup +24.7 ps func SS (+121.0 TT, +162.4 FF); shift +250.1 ps SS
               hold  +11.3 ps SS, +15.0 ps TT, +10.1 ps FF
   electrical  13 of 13 items passed; worst slew 0.281 ns at wire7776/A (SS)
   clocks      16 of 16 items passed: port register skew of clk 40.1 ps SS,
               26.9 ps TT, 23.0 ps FF (at most 45.5, none of 760 over);
               hclk 45.0 ps SS (at most 100); clock slew 28.1 ps TT
   ir          1.36% (9.5 mV); power 144.6 mW
   routing, lvs, drc (0 violations) and every other group: pass
   SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna,
     rebuilt, faults, record

Against the ninth pass's sign-off, setup at SS rose from +17.0 to +24.7 ps
and hold at SS from +0.7 to +11.3 ps (the round's hold repair to its 10 ps
margin, 25 buffers); port register skew of clk at SS fell from 43.2 to
40.1 ps.

4  Project Checks
-----------------

``make checks CHECKS_THREADS=4`` on the sign-off's files, with flat timing
now at TT as well (``CHECK_TIMING_CORNERS`` is SS TT FF), then ``make
scan-shift reset-four-state``:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS          0.0055       0.0000     0.0113       0.0000          0
   func    TT          0.1270       0.0000     0.0150       0.0000          0
   func    FF          0.1750       0.0000     0.0092       0.0000          0
   shift   SS          0.2501       0.0000     0.0162       0.0000          0
   shift   TT          0.4274       0.0000     0.0117       0.0000          0
   shift   FF          0.5273       0.0000     0.0055       0.0000          0

   vt-share     highest SLVT share 18.04% (slice; top 14.77%), limit 32%: PASS
   sensor-ir    worst rail drop at u_sensor 0.443%, limit 1%: PASS
   flat-ir      worst drop 1.762% on VSS at u_slice0, limit 2.5%: PASS
   flat-timing  every loaded driver annotated, networks joined at the
                partition pins; worst setup +5.5 ps, worst hold +5.5 ps: PASS
   sensor-skew  worst skew 112.9 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power   idle 12.47 mW over workload 113.46 mW is 10.99%, limit 15%: PASS
   checks: 6 of 6 passed

   scan shift   PASS: 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup,
                4 of 4 slice
   reset check  PASS, 38 signals known

Flat timing is thinnest on input ports into top registers (section 2) and,
for hold, in shift mode at FF (+5.5 ps). The flat_timing row was then
removed from the pending list, which now holds no row.

``make handoff`` collected the views of these files (29 files with their
manifest, 2.9 minutes).

5  Release Runs and the Final make signoff
------------------------------------------

Release-bar runs of the partitions beside the fourth round (``signoff run
signoff/dtu_setup.toml --release -j 4 --out build/signoff-release/dtu_setup``,
and the same for ``dtu_slice``), on the seventh pass's databases:

.. code-block:: text

   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=5
CHECKS_THREADS=4`` on commit 697a685, in the working tree (not a clean
checkout), 78 minutes: make found every stage of every level current by
the content of its inputs and rebuilt nothing, then ran the three
sign-offs side by side.

.. code-block:: text

   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   FAIL  levels  fail dtu_slice: no run of its own has judged this GDS
                 fail dtu_setup: no run of its own has judged this GDS
   FAIL  record  fail power_mw: 16.529, recorded as 144.56 (within 2.89)
   SIGNOFF FAIL dtu_top (not signed off): 28 passed; failed: levels, record

The top's run reads the partitions' runs (their verdict on the same GDS,
and their power, which its power and IR analysis add as macros). Started
beside them, it found their folders emptied by their own start: its power
came out as its own cells' 16.5 mW, and its IR files carried no partition
current (flat IR from them read 0.58% where the top's earlier run gave
1.76%). The Makefile now starts the top's sign-off once the partitions'
have ended (commit c74ded2). The top's run was then made again alone, on
the same files, after the partitions' runs (``signoff run
signoff/dtu_top.toml -j 10 --release --out build/signoff-release/dtu_top``,
45 minutes):

.. code-block:: text

   PASS  levels  2 of 2 items passed
   PASS  record  50 of 50 items passed
   setup +24.7 ps, hold +10.1 ps, power 144.6 mW, IR 1.36%, DRC 0
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Each level's report gives release = true and nothing open. The project's
checks and simulations of the make signoff ran on its files (``make
checks CHECKS_THREADS=4``, then ``make scan-shift reset-four-state``):
flat timing, SLVT share, sensor skew and idle power as in section 4 (the
same figures to the digit), scan shift and the reset check pass. Flat IR
and sensor IR from the failed top run's IR files read 0.58% and 0.24%,
without the partitions' current; with the top's release run's files
(``make flat-ir sensor-ir
CHECK_IR_DIR=build/signoff-release/dtu_top/ir``) they read 1.762% (VSS at
``u_slice0``) and 0.443%, PASS, as in section 4.

6  CI, and What Was Not Run
---------------------------

``bash .ci/run`` from a clean clone of 5a1840b, with an empty HOME and its
default cores, beside the hand-off build: 21 of 21 steps in 8.6 minutes
(514 s). From a clean clone of f7fac76 (tag ``v1.0``), alone: 21 of 21 in 8.1
minutes (487 s).

Not run: ``make signoff`` from a clean checkout, which rebuilds every
level from synthesis (partitions about 1.5 hours, the top about 3.3 hours,
sign-off and checks about 1.5 hours on this machine). The partitions'
databases are the seventh pass's rebuild and the top's the ninth pass's
rebuild with this pass's fourth round, each made by make from committed
files.
