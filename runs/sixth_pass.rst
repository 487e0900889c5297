..
   ============================================================================
   sixth_pass.rst  -  sixth pass of the top
   ============================================================================

===========
Sixth Pass
===========

The partitions stand as signed off in the fourth pass (both SIGNOFF PASS).
The top was built again from its floorplan on their routed views (``make
dtu_top-clock-report``, then ``make dtu_top-gds``, 8 threads), with the
changes below, each against a fault of the fifth pass.

1  Changes
----------

=============================================  ============================================
Change                                         Fault it answers
=============================================  ============================================
``u_prim.pending`` left to the placer          setup -133.0 ps at SS on every path from it
(``scripts/dtu_top_anchors.tcl``)              (fifth pass, section 4)
Clock buffers at each partition's clock        flat hold -82.4 ps at SS and -62.0 ps at FF
pin, so that its registers arrive with the     from the ``u_slice0`` resolve outputs: the
mean of the top's (``scripts/dtu_top_clock.    slice's registers were clocked 207 ps
tcl``, section Partition insertion)            before the top's relay registers at SS
ECO repair on a signal wire scaled by 1.6      22 slew pins at sign-off; the ECO's repair
(``mk/route.mk``)                              had buffered 10 of 107 slew misses
Port registers moved to nearer leaves on the   port register skew 52.7 ps at SS (20
extracted tree in the ECO (``scripts/          registers over 45.5 ps)
dtu_top_eco.tcl``, ``ECO_PORT_SKEW=38``)
Repair buffers that land on a partition        DPL-0036 in the first ECO of this pass
moved off it before legalisation, and a        (five wire buffers on a partition)
wider reach (``scripts/dtu_top_eco.tcl``)
=============================================  ============================================

2  Partition Clock Pins
-----------------------

The fifth pass's flat timing launched the slice 0 ``rsv_data`` registers at
441.8 ps at SS (early) and captured them at the top's ``relay_data``
registers at 648.8 ps (late). The tree builder skips the one-sink nets from
the partition gates to the partition clock pins, and its balancing left the
partitions' registers early; the top's own registers, behind ten delay
buffers that the builder put on their branch, came about 100 ps later than
the partitions' on the late arrivals of a fresh session on the routed fifth
pass (top mean 635.4 ps; slice 0 pin 338.6 ps plus the view's mean
clock-tree path of 186.0 ps, derated).

The tree script now puts clock buffers at each partition's clock pin until
the pin's arrival plus the mean of the minimum and maximum clock-tree paths
of the partition's SS view comes within half a buffer of the mean arrival
of the top's registers. The tree stage of this pass printed:

.. code-block:: text

   top clock: u_setup registers at about 660.2 ps, 4 buffers, top mean 664.9 ps at SS
   top clock: u_slice0 registers at about 654.6 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice1 registers at about 654.5 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice2 registers at about 663.8 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice3 registers at about 672.1 ps, 3 buffers, top mean 664.9 ps at SS

The buffers sit at the driver of each pin's net, so the last stretch to the
pin stays as long as before: the pins read 64 to 93 ps of slew at SS in the
tree report. Placing them at the pin is the next change to this step.

A writing session of the slice's FF view without the SDC's derates gave
arcs equal to the fifth pass's to five decimals: the tool writes one
clock-to-output arc a pin, from the longest path, and the derates do not
enter it. On the fifth pass the top's sign-off read 194.6 ps from the slice
clock pin to ``rsv_data[94]`` at FF, where flat timing took 149.3 ps, so
the views stay about 45 ps late for hold at the slice outputs; flat timing
decides hold at the boundary.

3  Clock Tree and Global Route
------------------------------

The tree stage's report (fresh session, placement estimates):

.. code-block:: text

   SS     clk      port skew 53.8 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 26 of 757 port registers over 5%
   TT     clk      port skew 50.5 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 26 of 757 port registers over 5%
   FF     clk      port skew 49.7 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 21 of 757 port registers over 5%
   SS     clock pin slew worst 40.7 ps, 0 register pins over 60 ps

Its repair ended at -106.8 ps at SS (``u_slice3`` to ``scan_out[17]`` in
the flow mode, then ``u_slice0/quad_ready`` to the crossbar's relay
registers over a 266 ps-slew wire) and added 3,382 hold buffers, most of
them on scan inputs. Global route had no overflow and read -44.4 ps of
setup at SS (fifth pass -106.3 ps) and -30.9 ps of hold at FF; detailed
route ended with 3 faults.

4  ECO
------

The first ECO stopped in legalisation (DPL-0036) on five wire buffers that
the repair, on the wider wire, had put on a partition; they are now moved
off the partition first. Its second run moved 96 port registers to nearer
leaves (26 stayed, with no nearer leaf within 25 um, all
``u_ingress.lane_word`` at 57 to 77 ps after the mean), repaired 119 slew
misses with 125 buffers (the fifth pass's first round: 36), setup from
-40.9 ps to +5.6 ps at SS and hold with 469 buffers, and routed every
signal net again to 0 faults.

The second round, on that route's extraction, moved 14 port registers,
buffered 65 nets for slew, sized 10 cells for setup (+7.7 ps) and added 78
hold buffers, and then routed the 1,318 nets that it touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5563.    (start)
   [INFO DRT-0199]   Number of violations = 446.     (first pass)
   [INFO DRT-0199]   Number of violations = 5937.    (second pass)

It was stopped in its third pass. Stopping the run also removed the first
round's database, so the top keeps one round (``ECO2_SETTINGS_dtu_top``
empty), and the ECO was run again from the routed database.

The run again from the routed database (same settings, one round) moved the
same 96 port registers, made the same repairs (119 slew misses with 125
buffers, setup to +5.6 ps, 469 hold buffers) and routed every signal net
again: 14,029 faults after the first pass, 2,068 after the second, 0 at
the end. The finished top's route report then read, on its extraction
(flow mode, scan enable free):

.. code-block:: text

   setup_wns_ps_SS          -61.4     (u_slice2 to scan_out[14]; then u_prim.pending to ready_q, -51.2)
   setup_tns_ps_SS          -1608.0
   hold_wns_ps_TT           -1.2
   hold_wns_ps_FF           -6.7
   mean_clock_arrival_ps_SS 595.9

The full reroute took back the 46 ps that the repair had gained on
``u_prim.pending``: left to the placer, it still sits with its loads far
from ``ready_q`` and ``port_open`` at the pins.

5  Sign-off
-----------

``signoff run signoff/dtu_top.toml -j 12 --record`` on the finished top
(commit 36600eb):

.. code-block:: text

   fail setup/func/SS: -0.051155 ns (at least 0), u_prim.pending$_SDFF_PN0_/QN to u_prim.ready_q$_SDFF_PN0_/D; 117 of 13643 endpoints miss, by 1.525 ns in all
   fail output_setup/func/SS: -0.061041 ns (at least 0), u_slice2/scan_out[2] to scan_out[14]; 2 of 294 endpoints miss, by 0.08365 ns in all
   fail hold/func/TT: -0.001158 ns (at least 0), u_crossbar.gen_slice[0].u_queue.entry[2][127]$_DFFE_PP_/QN to u_prim.held_data[51]$_DFFE_PP_/SI; 1 of 13634 endpoints miss
   fail hold/func/FF: -0.006686 ns (at least 0), u_crossbar.gen_slice[0].u_queue.entry[2][127]$_DFFE_PP_/QN to u_prim.held_data[51]$_DFFE_PP_/SI; 5 of 13634 endpoints miss, by 0.01222 ns in all
   fail port_skew/func/SS/clk: 0.063158 ns (at most 0.04545), u_prim.held_data[83]$_DFFE_PP_/CLK at 0.6591, mean 0.5959; 39 of 760 port registers over
   fail port_skew/func/TT/clk: 0.055976 ns (at most 0.04545), u_ingress.lane_word[32]$_DFFE_PP_/CLK at 0.5059, mean 0.4499; 39 of 760 port registers over
   fail port_skew/func/FF/clk: 0.054016 ns (at most 0.04545), u_ingress.lane_word[32]$_DFFE_PP_/CLK at 0.422, mean 0.368; 37 of 760 port registers over
   fail slew/func/SS: 25 pins over; worst wire8124/A 0.5203 ns (at most 0.32), output7877/A 0.5036 ns (at most 0.32)
   PASS  routing      6 of 6 items passed
   PASS  lvs          7 of 7 items passed
   PASS  drc          3 of 3 items passed (264 of 1,320 windows)
   PASS  ir           drop/VSS 1.3607 %, drop/VDD 1.3516 % (at most 1.5)
   SIGNOFF OPEN dtu_top (not signed off): 26 passed; open: slack, clocks, electrical

Power on the workload at TT: 144.6 mW (fifth pass 144.3 mW).

======================  ============================  ==================================
Check                   Fifth pass                    Sixth pass
======================  ============================  ==================================
Setup, SS               -133.0 ps, 20 endpoints       -51.2 ps, 117 endpoints;
                                                      output -61.0 ps, 2 endpoints
Hold                    +8.7 ps (FF)                  -6.7 ps (FF, 5 endpoints),
                                                      -1.2 ps (TT, 1)
Port register skew, SS  52.7 ps, 20 registers         63.2 ps, 39 registers
Slew pins over 0.32 ns  22 (SS), worst 0.476 ns       25 (SS), worst 0.520 ns
Flat hold               -82.4 ps (SS), -62.0 (FF)     -16.4 ps (SS), -18.4 (FF)
Flat setup              -133.0 ps                     -51.2 ps
======================  ============================  ==================================

The port registers that the ECO moved on the first extraction were placed
by leaf arrivals that the full reroute then changed: ``u_prim.held_data``,
moved to leaves about 1 ps from the mean on the ECO's extraction, reads up
to 63 ps after it at sign-off. The moves belong before the last route of
the clock nets, or in a round that routes only what it touches. The slew
pins, likewise, are on nets that the rerouted detours lengthened after the
repair.

6  Project Checks
-----------------

Flat timing on the routed files of this pass (``make flat-timing
CHECKS_FROM=route``, 3 threads):

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS
   func    SS         -0.0512      -1.5122    -0.0164      -0.0336
   func    FF          0.1349       0.0000    -0.0184      -0.4458
   shift   SS          0.2098       0.0000     0.0059       0.0000
   shift   FF          0.4530       0.0000    -0.0067      -0.0145

Against the fifth pass (hold -82.4 ps at SS and -62.0 ps at FF, from the
slice 0 resolve outputs), the partition boundary no longer leads the hold
misses. The worst are the top's input ports ``rast_quad`` to the ingress
lane registers (-16.4 ps at SS, -18.4 ps at FF), ``prim_data[108]`` to
``u_prim.held_data[108]`` (-15.7 ps at FF) and one slice 1 coverage output
to the merge branch (-15.5 ps at FF), whose registers come 100 ps after the
slice 1 register at FF: the merge branch stands 28 ps after the mean in the
tree report, behind its three gate buffers. The setup misses are the top's
own (``u_prim.pending``, -51.2 ps, and the slice 1 gate enable to the
egress registers, -39.8 ps).

=============================  ==================================  ========
Check                          Figure                              Verdict
=============================  ==================================  ========
``make flat-timing``           see above                           FAIL
``make flat-ir``               1.76% at ``u_slice0`` (VSS)         PASS
``make sensor-ir``             0.44% worst rail                    PASS
``make sensor-skew``           145.1 ps over SS, TT and FF         PASS
                               (fifth pass 116.6 ps)
``make vt-share``              18.04% highest                      PASS
``make scan-shift-dtu_top``    24 of 24 chains, 2,043 cycles       PASS
``make reset-four-state``      38 signals known from cycle 8       PASS
                               (RTL)
=============================  ==================================  ========

7  What Was Not Run
-------------------

``make idle-power`` was not run on this pass's netlists, nor ``make
signoff`` from a clean checkout; the partitions were not rebuilt (their
databases are those signed off in the fourth pass). CI (``bash .ci/run``,
in a clean clone of commit 36600eb, on 7 cores beside the ECO) passed 21 of
21 in 13 min 35 s. Not tried: the insertion buffers at the partition pins
themselves, an earlier branch for the ingress lane leaves at the west edge,
and the port-register moves before the last route of the clock nets.
