..
   ============================================================================
   thirteenth_pass.rst  -  thirteenth pass: RTL and constraint repairs, laid
                           out again from an empty build folder
   ============================================================================

================
Thirteenth Pass
================

Release 1.0 broke five rules on legal input. Three are RTL faults: an empty
bin could resolve across a change of the clear depth, a bin-end coverage
result could overtake results of its bin on other lanes, and a rasterizer
129 or more bins ahead of the primitive stream closed the primitive port for
good. Two are constraint faults: the flat timing session and the handed-off
SDC of the top derated the memories by 5% in place of 10%, and the
handed-off shift SDC timed no register behind the root clock gates. The
repairs went in together, and every level was laid out again from an empty
build folder on a new machine and signed off.

1  The Repairs
--------------

.. code-block:: text

   commit   change                                                        test that fails without it
   d8df353  slices: resolve_hold in, resolve_started out (toggle); top:    clear_empty_bins, clear_late_bin_end
            slices held at the boundary where a pending transfer applies,
            the transfer applied after four held cycles with no started
            resolve left (Specification, section 4.5)
   d8df353  merge: a bin-end result waits until every other lane's         bin_end_order, bin_end_random,
            egress stage is empty (Interface, section 3.3)                 sign-off case backpressure
   d8df353  top: rast_ready low while the rasterizer leads by 120 bin      rast_far_ahead
            ends; the bins-open count no longer saturates (Interface,
            section 3.1)
   6b33cb7  flat session and the top's handed-off SDC: 0.90 / 1.10 on      test-flat-timing (fourth bad input),
            every memory instance                                          test-handoff-sdc
   6b33cb7  handed-off shift SDC of the top: SE of the seven root gates    test-handoff-sdc
            held at 0

On the RTL of release 1.0 the new bench cases fail as follows (``make
bench-cases`` on a copy of that RTL): ``clear_empty_bins``, bin 1 word 0
0xffffffff where 0x6b6998b7 is due; ``clear_late_bin_end``, bins 1 and 2
all old and bin 3 changing depth at word 801; ``bin_end_order``, the lane 3
bin-end result taken with one result owed on lane 2; ``bin_end_random``,
the same for all six bins; ``rast_far_ahead``, the stall watchdog with
``prim_ready`` low after 129 primitive bin ends. ``rast_far_ahead_128``
passes there, and the sign-off case ``backpressure`` fails on the new
bin-end order monitor. On d8df353 every case passes, and the sign-off
bench gives the same figures (3.5392 quads per cycle, unloaded latency 15
cycles). The flat session's derate check read 228.9 / 207.1 ps for the
218 ps memory arc with the old session (5.0%) and 239.8 / 196.2 ps (10.0%)
with the new one, on the setup partition's clock-tree database; the
hand-off check found 8 of 8 derate lines missing and 1,529 of 3,058 pins
behind the root gates without a rising clock arrival in the old writer's
files, on a synthesized top with hand-made views.

The top's synthesized netlist has 37,353 cells (36,639 before) and the
slice's 40,012 (40,055 before).

2  The Build
------------

The build folder was empty on a new machine. Each level was built by make
from the committed files, with the Makefile's thread counts (synthesis,
floorplan and placement 6 threads; from the clock tree on, slice 9, setup 5
and top 10):

.. code-block:: text

   make dtu_setup-views               (RTL of setup unchanged)       12:59 to 13:45 with its GDS
   make dtu_slice-views               d8df353                        13:11 to 14:22, GDS 14:28
   make dtu_top-synth                                                13:47 to 13:48
   make all                           floorplan 14:28, placement 14:34, tree 14:43,
                                      global route 14:48, detailed route 15:28, first ECO
                                      round 16:26, second 17:08, third 17:44; after the
                                      restart on f50121a, fourth 18:30, GDS 18:32

``make all`` was stopped once the third round had written its database, so
that the fourth round ran with the path sizing and branch buffering of
commit f50121a (section 4), and was started again on that commit; make
found every stage up to the third round current by the content of its
inputs.

3  Partitions
-------------

``dtu_setup``'s RTL is unchanged, and its rebuild gave the eleventh pass's
figures to the digit (setup +10.8 ps SS, hold +9.2 ps FF in the flow's
final report). The slice's new resolve hold and start toggle left its
synthesized netlist at 40,012 cells (40,055 before); its final report reads
setup +11.2 ps SS (+4.4 ps before). Each partition ran a record run, which
wrote its figures to ``runs/signoff.csv``, and then a run with the release
bars:

.. code-block:: text

   signoff run signoff/dtu_setup.toml -j 4 --record --out build/signoff-record/dtu_setup
   SIGNOFF PASS dtu_setup: 28 passed; record N/A (47 figures written, the file unchanged)
   signoff run signoff/dtu_setup.toml -j 4 --release --out build/signoff/dtu_setup
   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup func +10.5 SS, +89.0 TT, +131.6 FF; shift +428.3 SS     hold +31.5 SS, +18.8 TT, +9.2 FF
     port register skew 11.8 ps SS; clock slew 38.2 ps TT; worst slew 0.257 ns
     IR 0.26% (1.79 mV); power 6.58 mW; DRC 0; LVS pass; mutants 30 of 30, control 20 of 20

   signoff run signoff/dtu_slice.toml -j 4 --record --out build/signoff-record/dtu_slice
   SIGNOFF PASS dtu_slice: 28 passed; record N/A (figures written)
   signoff run signoff/dtu_slice.toml -j 4 --release --out build/signoff/dtu_slice
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup func +11.5 SS, +58.1 TT, +82.3 FF; shift +769.9 SS      hold +18.6 SS, +14.9 TT, +9.9 FF
     port register skew 9.8 ps SS (13.2 ps shift); clock slew 36.5 ps TT; worst slew 0.287 ns FF
     IR 0.41% (2.86 mV); power 30.39 mW; DRC 0; LVS pass; mutants 29 of 30, control 20 of 20
     lines and branches 100%; record 49 of 49

4  Top
------

The flow's own reports of the top (``reports/*_summary.txt``; each ECO
round's line is the timing it starts from, on the extraction of the round
before):

.. code-block:: text

   stage                 setup WNS SS   setup TNS SS   hold SS / FF          routing
   placement (estimate)  -74.3 ps       -267.4 ps      +40.3 ps
   clock tree            -76.6 ps       -5,957.0 ps    +20.1 / -2.8 ps
   global route          -49.8 ps       -631.4 ps      -25.5 / -24.7 ps      no overflow
   detailed route        -7.4 ps        -94.2 ps       -31.7 / -28.4 ps      4 faults
   ECO 1 (full reroute)  -33.0 ps       -1,741.5 ps    +16.3 / +4.4 ps       0 faults
   ECO 2                 +4.7 ps        0.0            +33.8 / +9.7 ps       0 faults
   ECO 3                 +13.2 ps       0.0            +32.9 / +10.0 ps      7 nets, 0 faults
   ECO 4 (final)         +25.0 ps       0.0            +34.0 / +9.6 ps       303 nets, 0 faults
   final, TT             +126.8 ps                     +21.1 ps

   eleventh pass: clock tree -52.4 ps, global route -81.5 ps, detailed
   route -22.0 ps, after the first round +16.0 ps, final +25.1 / +11.5 ps

After the first round the worst paths were the configuration apply's, from
``u_prim.port_open`` through the bin boundary, the resolve hold's settle
condition and two fanout trees to about 400 ``cfg_*`` registers
(-33.0 ps at SS, 105 endpoints). The path ran through four BUFx2 route
buffers (68 to 92 ps each, with 105 to 190 ps of slew), which the rounds'
sizing repair (``-skip_buffering``) leaves as they are. A session on that
database and extraction swapped every buffer on the worst path to each
endpoint under 10 ps for BUFx12f (28 buffers) and read +4.5 ps and no
negative slack. The second round's repair and reroute brought the paths to
+4.7 ps on its own; commit f50121a gives the fourth round the step for every
endpoint under 25 ps (18 buffers on the third round's extraction).

The third round's extraction also showed one branch of the ``test_mode``
net at 329.9 ps of slew at ``wire8763/A``, 101 um north of its BUFx16f
driver: the branch's own resistance sets that slew, and the slew step
(twelfth pass) leaves a net whose driver is at least BUFx12f. The fourth
round now buffers such a net's slowest load halfway along the line from its
driver (``eco_split_0``). Its log:

.. code-block:: text

   eco: u_slice3/scan_in[0] (setup 68.6 ps, slew 102.9 ps): 4 buffers become BUFx12f_ASAP7_75t_SL
   eco: u_slice3/scan_in[3] (setup 52.2 ps, slew 169.8 ps): 6 buffers become BUFx12f_ASAP7_75t_SL
   eco: 2 slow partition inputs, 10 buffers sized up
   eco: net8758 (329.9 ps at wire8763/A): driver wire8764 is BUFx16f_ASAP7_75t_R, the load is
        buffered at (92.91, 270.40) um by eco_split_0
   eco: 4 nets over 290 ps, 2 drivers sized up, 1 loads buffered
   eco: 48 endpoints under 25 ps, 18 path buffers sized up
   hold repair: 51 hold buffers
   eco: 303 nets rerouted; detailed route 0 violations

The one net left over 290 ps, ``net8757`` (310.4 ps), ends at
``u_slice3/test_mode``, a partition pin with no slew limit in the view
(Integration notes, section 11).

5  Top Sign-off
---------------

.. code-block:: text

   signoff run signoff/dtu_top.toml -j 10 --record --out build/signoff-record/dtu_top   (18:33 to 19:16)
   SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
     setup func +25.1 SS, +126.8 TT, +177.5 FF; shift +241.3 SS
     hold  +33.6 SS, +20.9 TT, +9.8 FF
     slew  0 pins over; worst _40818_/A1 0.2554 ns SS (at most 0.32), output8122/A 0.2521 TT, 0.2509 FF
     capacitance worst 12.77 fF FF (at most 23.04)
     clocks: port register skew of clk 30.6 ps SS, 27.6 ps TT, 26.8 ps FF (at most 45.5,
             none of 759 over); hclk 41.6 ps SS (at most 100); clock slew 27.5 ps TT
     IR 1.37% (9.59 mV, VSS, at most 1.5%); power 144.6 mW; DRC 0 (258 rules); LVS pass
     levels 2 of 2 (both partitions' release runs PASS)
     mutants 27 of 30 (survivors 12, 22, 29, as in the twelfth pass), control 20 of 20;
     lines and branches 100%
     bench: 3.539 quads per cycle at 10% boundary quads; unloaded latency 15 cycles

.. code-block:: text

   signoff run signoff/dtu_top.toml -j 10 --release --out build/signoff/dtu_top   (19:16 to 19:57)
   SIGNOFF PASS dtu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
     record 50 of 50 (every figure within 2% of runs/signoff.csv); every figure as in the record run

The new build's worst load reads 0.255 ns of slew at SS. The slew at
``wire8763/A`` behind the branch buffer of section 4 was not read on its
own; it is under the worst figure.

6  Project Checks and Simulations
---------------------------------

The checks read the record runs' outputs of every level
(``CHECKS_SIGNOFF=build/signoff-record``), beside the top's run with the
release bars:

.. code-block:: text

   flat-timing: worst setup slack 0.0082 ns, worst hold slack 0.0090 ns, limit >= 0 ns; at most
                0 pins over their cell's slew limit, limit 0; least memory derate 10.0%,
                limit >= 10%: PASS
   vt-share:    highest SLVT share 17.90%, limit 32%: PASS
   sensor-ir:   worst rail drop at u_sensor 0.445% of 0.7 V, limit 1%: PASS
   flat-ir:     worst drop 1.770% of 0.7 V on VDD at u_slice0 (dtu_slice), limit 2.5%: PASS
   sensor-skew: worst skew 153.4 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power:  idle 12.4239 mW over workload 113.7954 mW is 10.92%, limit 15%: PASS
   scan shift:  PASS, 24 of 24 chains (2,053 shift cycles); setup 4 of 4 (811); slice 4 of 4 (1,843)
   reset check: PASS, 38 signals known
   handoff:     29 files in the manifest
   handoff-sdc: memory derates missing 0 of 8; registers behind the root gates without a
                clock 0 of 3058 (14 gates in 2 modes): PASS
   test-handoff-sdc: both bad inputs detected
   test-flat-timing: truncated slice SPEF, 5 ps slew limit, every path through setup cut
                and the session without the memory derates: all four detected
   test-vt-share, test-sensor-ir, test-flat-ir, test-sensor-skew, test-idle-power:
                every bad input detected

Flat timing by mode and corner, and the worst path across each partition
boundary:

.. code-block:: text

   mode    corner   setup WNS    hold WNS     slew pins
   func    SS       +8.2 ps      +29.5 ps     0
   func    TT       +112.5 ps    +16.7 ps     0
   func    FF       +164.1 ps    +9.2 ps      0
   shift   SS       +241.3 ps    +29.5 ps     0
   shift   TT       +412.6 ps    +16.7 ps     0
   shift   FF       +492.9 ps    +9.0 ps      0

   worst boundary setup  +23.7 ps  func SS  u_slice1/u_queue.quad_ready -> u_crossbar ... head_data[33]
   worst boundary hold   +13.9 ps  func FF  u_control ... cfg_region_y[127] -> u_setup/u_expand.y_table[127]

The memory arcs read 239.8 ps late and 196.2 ps early for the 218 ps read
arc of both memories at every corner. The first handoff-sdc run stopped at
the clock tree's dummy loads (``clkload*``), whose outputs have no net;
commit 8d9a336 skips them.

7  Against the Twelfth Pass
---------------------------

.. code-block:: text

   figure                          twelfth pass              thirteenth pass
   dtu_setup                       every sign-off figure the same to the digit
   dtu_slice setup / hold          +4.6 / +10.0 ps           +11.5 / +9.9 ps
   dtu_slice power, IR             30.36 mW, 0.41%           30.39 mW, 0.41%
   dtu_top setup, func SS / TT     +25.1 / +112.3 ps         +25.1 / +126.8 ps
   dtu_top hold, FF                +11.2 ps                  +9.8 ps
   dtu_top worst slew, SS          0.271 ns                  0.255 ns
   dtu_top port skew clk, SS       39.6 ps                   30.6 ps
   dtu_top power, IR               144.6 mW, 1.36%           144.6 mW, 1.37%
   flat setup / hold               +8.9 / +6.3 ps (5% on     +8.2 / +9.0 ps (10% on
                                   the memories)             the memories)
   SLVT share (highest)            18.04%                    17.90%
   idle power                      10.99%                    10.92%
   top synthesized cells           36,639                    37,353

8  What Was Not Run
-------------------

- One ``make signoff`` of one commit: the build, the sign-offs and the
  checks ran as the separate steps above, on the same build folder, with
  the same commands that ``make signoff`` runs, except that the checks
  read the record runs' folders. The fourteenth pass ran it on commit
  6314f61 (``runs/fourteenth_pass.rst``).
- ``make model`` was not run in this pass. ``bash .ci/run`` passed 21 of
  21 on commit 0816e61 (934 s at the lowest priority beside the top's
  detailed route) and on commit 5267e04 (563 s, alone).
- The partitions' flows, the top up to its third ECO round and the
  sign-offs of the partitions ran on the files of commits d8df353 to
  0816e61; the later commits change only the top's fourth ECO round, the
  hand-off check and the records.
- The top's routes do not repeat exactly between builds; the fourth
  round's steps work from the extraction, but no second build was run.
- The DRC deck ran on a sample of windows of each die, as in every pass.
