..
   ============================================================================
   fifth_pass.rst  -  fifth pass of the top
   ============================================================================

===========
Fifth Pass
===========

The partitions stand as signed off in the fourth pass (both SIGNOFF PASS).
The top was built again from its floorplan on their routed views (``make
dtu_top-gds``, 8 threads), with the changes below, each against a fault of
the fourth pass.

1  Changes
----------

The changes are listed below with the fault that each answers.

=============================================  ============================================
Change                                         Fault it answers
=============================================  ============================================
``u_prim.port_open``, ``ready_q`` and          the placer put them 91 um from their pins:
``pending`` placed FIRM beside                 setup -25.7 ps at SS, flat -37.2 ps to
``prim_valid``; egress read pointer and        ``prim_ready``; ``rsv_ready`` -5.7 ps at
``stat_bin_resolved`` beside ``rsv_ready``     the read pointer 50 um away
(``scripts/dtu_top_anchors.tcl``)
Resolve handshake pins first on the east       ``rsv_ready`` sat at the far end of the
span, at the sensor channel                    bus, 50 um from the egress
Placement blockages where a row ends more      static drop 2.20% on VSS at two tree
than 1.5 um past its last M5 strap pair        buffers on rows that ended 5.1 um past
(``scripts/dtu_top_keepouts.tcl``)             their last pair, west of the setup
Top ECO routes every signal net again, and     the ECO route over the kept wires held at
a second round repairs on its extraction       1,221 faults from its fifth pass on
Crowded branches split, far and branch-hung    see section 3
registers moved, port registers moved to
leaves nearer the mean, leaves of at most
12 sinks (``scripts/dtu_top_clock.tcl``)
=============================================  ============================================

2  Placement
------------

A first placement at a density of 0.50 spread the top logic as intended,
but its tree left the registers along the west edge 75 ps after the mean,
and the lane to crossbar paths read -88 ps on 1,218 endpoints before
repair, so the density stays at 0.62. With the port registers at their
pins, placement read -128.9 ps at SS on ideal clocks, all of it on the
func-mode scan ports of ``u_slice3`` (-99.0 ps in the fourth pass); no
primitive or resolve path is among the misses.

3  Clock Tree
-------------

The first tree on this placement ran its setup repair for 25 minutes from
-160 ps without ending a pass. Its report showed a last-level branch at the
setup partition's south-west corner driving 27 leaf buffers over 45 um
(67 fF), whose farthest leaf came 160 ps after the branch:

.. code-block:: text

   28   66.7   58.4   44.0  545.8 ^ clkbuf_5_1__f_clk_regs/Y (BUFx12_ASAP7_75t_L)
   13    9.2   30.0  159.8  705.6 ^ clkbuf_leaf_60_clk_regs/Y (BUFx12_ASAP7_75t_L)
               30.1    0.5  706.0 ^ u_ingress.lane_word[80]$_DFFE_PP_/CLK

The tree stage was then run without its repair, in 40 s a trial, and read
in a fresh session at SS (worst slack and total negative slack before
repair, and the worst port register against the mean):

============================================  ==========  ===========  ================
Tree                                          WNS (ps)    TNS (ns)     Port skew (ps)
============================================  ==========  ===========  ================
Clusters up to 90% (fourth pass), density     -160.4      -121.1       94 (in the run)
0.50
Same, branches of more than 10 leaves split   -116.4      -69.9        75
Clusters up to 90%, density 0.62, split       -143.3      -173.3       75 (lane 2)
Same, clock nets over 60 um buffered          -165.5      -224.6
Stock clusters                                -129.4      -98.5        63
Stock, at most 8 sinks a leaf                 -212.8      -184.8       103
Stock, at most 12 sinks a leaf                -123.4      -59.4        60
Stock, at most 16 sinks a leaf                -133.4      -152.9       81
Stock, at most 12 sinks, port registers       -122.8      -55.5        61 (one register)
moved to nearer leaves
============================================  ==========  ===========  ================

The gate buffer counts (three at the merge gate, two or three at the
resolve gate) follow the latest port registers, as they did on the fourth
pass's tree with none. The one register still over is
``stat_bin_resolved``, beside the egress at the east edge, on a leaf fed
over a 60 um wire; the fourth pass's tree had it 59 ps late at x = 104 um.

The tree stage's report (``reports/cts_clock_arrival.txt``, fresh session on
placement estimates):

.. code-block:: text

   SS     clk      port skew 58.4 ps at stat_bin_resolved$_SDFF_PN0_/CLK, 23 of 757 port registers over 5%
   SS     clock pin slew worst 33.5 ps at u_resolve.u_egress.entry_data[248]$_DFFE_PP_/CLK, 0 register pins over 60 ps
   TT     clk      port skew 54.1 ps at stat_bin_resolved$_SDFF_PN0_/CLK, 1 of 757 port registers over 5%
   FF     clk      port skew 50.4 ps at stat_bin_resolved$_SDFF_PN0_/CLK, 1 of 757 port registers over 5%

After its repair the tree stage read -77.1 ps at SS (the func-mode scan
ports of ``u_slice3``) and -8.6 ps of hold at FF.

4  Route and ECO
----------------

Global route had no overflow and read -106.3 ps at SS (func-mode scan ports
of ``u_slice3``, then the slice 0 gate enable) and -32.9 ps of hold at FF.
Detailed route ended its four passes with 8 faults. The ECO's first round
repaired 133 slew misses (36 buffers), setup by sizing, and hold with 488
buffers on the extracted parasitics, then routed every signal net again
from the global routes: 13,032 faults in the first pass, 0 after the
seventh. Its second round, on that route's extraction, read:

.. code-block:: text

   -105.2 ps  u_prim.pending -> u_prim.ready_q
    -97.5 ps  u_prim.pending -> u_prim.port_open
    -19.8 ps  scan_in[17] -> u_slice3
   hold at FF -3.6 ps (TNS -8.1 ps)

and added 62 hold buffers and sized 9 cells, but could not repair the
``pending`` paths; 231 nets were routed again, to 0 faults. The finished
top's route report read -133.0 ps at SS (every listed path from
``u_prim.pending``) and hold met at every corner (+8.7 ps at FF).

``u_prim.pending`` (the held-valid flag) was placed with the port registers
at the primitive pins, but its loads (``take``, ``consume``, the bin
boundary and the activity flags) sit east of the setup partition. Its path
to ``ready_q`` leaves the west edge on a BUFx2 wire buffer driving 30.6 fF
(205 ps of slew), crosses 70 um, and comes back on another (31.2 fF, 157 ps),
and its clock leaf is 73 ps after that of ``ready_q``:

.. code-block:: text

     5   30.6  205.1   57.9  802.6 ^ wire11533/Y (BUFx2_ASAP7_75t_L)
               331.8   96.7  899.3 ^ _55926_/B (AND3x1_ASAP7_75t_R)
     ...
     1   31.2  157.3   39.9 1301.7 v wire11524/Y (BUFx2_ASAP7_75t_L)
               313.3  100.7 1402.4 v _51867_/B1 (AO32x1_ASAP7_75t_R)

The fix is to leave ``pending`` to the placer, with ``port_open`` and
``ready_q`` still at the pins; it was not run in this pass.

5  Sign-off
-----------

The first sign-off of the finished top failed LVS on 91 n-wells without a
tap, all at x = 93.3 um:

.. code-block:: text

   FAIL  lvs          6 of 7 items passed, 750 s
           fail wells: 91 n-wells reach no tap (fill every row): 93.258,294.03 um, ...

The row-end blockages of section 1 lie on both sides of the 10 um channel
between the setup partition and the slices, and the fill stage placed no
fill under them, so the row pieces between them kept their wells apart from
the end caps. The finish stage now places fill under placement blockages
that lie on rows alone (the sensor's stays). The partitions have no such
blockage, so their finished databases are unchanged; only the top's finish
and GDS ran again. The second sign-off (commit a685182):

.. code-block:: text

   SIGNOFF OPEN dtu_top (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
   fail setup/func/SS: -0.13303 ns (at least 0), u_prim.pending$_SDFF_PN0_/QN to u_prim.ready_q$_SDFF_PN0_/D; 20 of 13643 endpoints miss, by 0.3697 ns in all
   fail port_skew/func/SS/clk: 0.052725 ns (at most 0.04545), u_ingress.lane_valid[0]$_SDFF_PN0_/CLK at 0.6508, mean 0.5981; 20 of 760 port registers over
   fail slew/func/SS: 22 pins over; worst output7944/A 0.4755 ns (at most 0.32), place6433/A 0.4578 ns (at most 0.32)
   PASS  ir           2 of 2 items passed
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed

The fourth pass's four classes compare as below.

======================  ============================  ==================================
Check                   Fourth pass                   Fifth pass
======================  ============================  ==================================
Setup, SS               -25.7 ps, 4 endpoints         -133.0 ps, 20 endpoints
                                                      (``u_prim.pending``)
Hold, FF                -28.2 ps, 2 endpoints         +8.7 ps
Port register skew, SS  59.0 ps, 1 register           52.7 ps, 20 registers
Clock pin slew          passes                        passes
Slew pins over 0.32 ns  48 (SS), worst 0.387 ns       22 (SS), worst 0.476 ns
Static IR drop          2.20% VSS (FAIL)              1.36% VSS, 1.35% VDD (PASS)
ECO route faults        1,221                         0
DRC, LVS                pass, pass                    pass (264 of 1,320 windows), pass
======================  ============================  ==================================

Of the 22 slew pins at SS, three are ``plane_data`` loads along the setup
partition's east edge, two lie on nets that run 130 um along the 10 um
channel east of it, and three are the output buffers of ``scan_out[10]``,
``scan_out[11]`` and ``ahb_hrdata[29]``, 128 to 131 um from their drivers.
The other 14 are loads east of the setup partition (x = 93 to 128 um); 13
of them were traced to three nets driven from buffers at x = 26 to 29 um,
beside the primitive port registers, one of them the ``u_prim.pending`` net
of the setup miss. The ECO repaired 133 and then 107 slew misses on placement
estimates of those nets, which their routed detours exceed.

6  Project Checks
-----------------

The project's checks ran on the routed files of this pass
(``CHECKS_FROM=route``, one SPEF for all corners) and on the top's sign-off
voltage files. Flat timing:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS
   func    SS         -0.1330      -1.5696    -0.0824      -3.5617
   func    FF          0.0832       0.0000    -0.0620      -5.1040
   shift   SS          0.2505       0.0000     0.0200       0.0000
   shift   FF          0.5086       0.0000     0.0066       0.0000

The setup miss is the top's own. The hold misses run from the ``rsv_data``
registers of ``u_slice0`` to the top's ``relay_data`` registers, whose
resolve branch arrives 207 ps after the slice's register at SS. The top's
sign-off, which times the slice by its Liberty view, reads +24.6 ps of hold
at SS: the slice's SS view gives 305 to 316 ps from ``clk`` to
``rsv_data[45]``, where the flat path takes 251 ps. The views therefore hide
about 55 to 65 ps of hold at this boundary, and the top's hold must be
closed against flat timing or against views that carry the early
clock-to-output.

=============================  ==================================  ========
Check                          Figure                              Verdict
=============================  ==================================  ========
``make flat-ir``               1.76% at ``u_slice0`` (VSS),        PASS
                               top's own cells 0.75%
``make sensor-ir``             0.44% worst rail                    PASS
``make sensor-skew``           116.6 ps over SS, TT and FF         PASS
``make vt-share``              18.04% highest                      PASS
``make flat-timing``           see above                           FAIL
``make scan-shift-dtu_top``    24 of 24 chains                     PASS
=============================  ==================================  ========

7  What Was Not Run
-------------------

``make scan-shift-dtu_top`` on this pass's routed netlists passed 24 of 24
chains in 2,043 shift cycles. ``make idle-power`` and ``make
reset-four-state`` were not run on this pass's netlists. ``make signoff`` from a clean checkout was not
run; the partitions were not rebuilt in this pass (their databases are
those signed off in the fourth pass). The fix for ``u_prim.pending``
(section 4) and the flat hold at the slice 0 boundary (section 6) were not
tried.
