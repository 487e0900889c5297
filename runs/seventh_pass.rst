..
   ============================================================================
   seventh_pass.rst  -  seventh pass: every level rebuilt, the top's ECO
   ============================================================================

=============
Seventh Pass
=============

Every level was built again from committed files in an empty build folder
(``make dtu_slice-gds dtu_slice-views dtu_setup-gds dtu_setup-views
dtu_top-synth``, then ``make dtu_top-gds``), with the threads of each
level's stages from the tree on pinned in ``mk/route.mk`` (slice 9, setup
5, top 10; synthesis, floorplan and placement 6).

1  Partitions
-------------

Both partitions came out of the rebuild with the figures of their fourth
pass: ``signoff run --record`` wrote no change to ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS dtu_setup: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.010542 hold_slack_ns=0.009215 die_area_um2=4996.9 power_mw=6.5765
   SIGNOFF PASS dtu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
     setup_slack_ns=0.004606 hold_slack_ns=0.009969 die_area_um2=14216 power_mw=30.363

The routed databases' own reports (``final_summary.txt``) read setup +10.8
ps at SS and hold +9.2 ps at FF for ``dtu_setup``, and +4.4 ps and +10.0
ps for ``dtu_slice``.

2  Top Clock Tree
-----------------

The top's synthesis, placement and tree repeated the sixth pass's to the
figure (tree report at SS: port skew 53.8 ps at
``u_ingress.lane_word[30]``, 26 of 757 port registers over 5%; repair to
-106.8 ps; global route -44.4 ps at SS, -30.9 ps of hold at FF; detailed
route 3 faults).

A step that moved the leaf buffer of each port register still more than
35 ps after the mean up to its branch buffer's input, one or two levels
nearer the root, was tried first and taken out. Timed in the session that
built the tree it kept four moves and undid nine; but two of the kept
leaves went onto the merge branch's root net, and a fresh session then read
the merge branch 41 ps after the mean:

.. code-block:: text

   with the step    SS  u_gate_merge  988 registers, mean 665.1 ps   port skew 68.2 ps, 173 of 757 over
   the same tree with its four moves undone:
                    SS  u_gate_merge  988 registers, mean 649.9 ps   port skew 53.7 ps, 26 of 757 over

Swapping the nine leaf buffers of the late lane registers for their SLVT
twins on the same tree (a scratch session on the saved database) read
44.6 ps at SS with none over, so that swap went into the ECO instead
(section 3).

3  ECO, First Round
-------------------

Changes against the sixth pass's first round (``mk/route.mk``,
``scripts/eco.tcl``, ``scripts/dtu_top_eco.tcl``):

=============================================  ============================================
Change                                         Fault it answers
=============================================  ============================================
No port-register moves in the ECO              the sixth pass's moves, made on the routed
                                               extraction, read up to 63 ps after the mean
                                               after the full reroute (``u_prim.held_data``)
Clock nets that the repair leaves untouched    same: the full reroute changed the leaf
keep their wires in the full reroute           arrivals that the repair had timed
(``ECO_KEEP_CLOCK``)
Setup and hold repaired to 15 ps (were 5 and   the reroute took 46 ps of the repair's setup
10)                                            gain back, and left -6.7 ps of hold at FF
Leaf buffers of port registers more than 40    26 ingress lane registers 54 ps after the
ps from the mean swapped in place for SLVT     mean at the tree stage, with no earlier leaf
(late) or RVT (early) twins                    within 25 um
(``ECO_PORT_LEAF_VT``)
30 ps more hold uncertainty at registers with  the partition views' clock-to-output arcs are
a hold path from a partition under 30 ps       their longest paths; flat timing of the sixth
(``ECO_BOUNDARY_HOLD``), with the SDC's        pass read -15.5 ps of hold at FF from a slice
setup uncertainty kept at the pin              1 output where the top read none
=============================================  ============================================

A pin's clock uncertainty stands in for the clock's in OpenSTA: in a
trial on the setup partition (its SRAMs as the partitions), a pin given
only ``-hold 400`` moved that pin's hold by 400 ps but would have dropped
its setup uncertainty, so the ECO sets both at the pin (setup 25 ps, hold
8 ps plus the margin, read from the SDC); setup slack from the SRAM was
unchanged (413.9 ps) and hold moved by exactly the margin.

The round's log (its figures, copied before the log was overwritten by the
first run of the last round):

.. code-block:: text

   eco: 0 registers with hold paths from a partition under 30 ps get that much hold margin
   eco: port registers of clk from -42.6 to +77.1 ps of the mean at SS before, 21 leaf buffers swapped, -36.9 to +71.1 ps after
   repair_design: 118 slew violations, 9 cells resized, 125 buffers in 109 nets
   repair_timing (setup): -40.9 ps -> +15.2 ps (33 cells resized, 1 cloned, 5 pin swaps)
   repair_timing (hold):  1,040 endpoints, -44.3 ps -> -9.1 ps (RSZ-0064), then 26 buffers in front of endpoints
   detailed route of every signal net (clock nets kept): ... 41, 6, 6, 0 faults

The hold margin found no register: at the loaded corners every hold path
from a partition's clock pin had more than 30 ps in the top's timing, so a
margin of that size adds nothing; the flat miss of the sixth pass (-15.5
ps) implies a view error of more than 45 ps on that path. On the routed
extraction the late lane registers read +77.1 ps (the tree stage's
estimate had 54 ps), and the SLVT leaves gained 6 ps there.

The extraction of the finished first round (the last round's input):

.. code-block:: text

   setup_wns_ps_SS   -67.3   (u_slice2 scan_out[2] to scan_out[14]; u_prim.pending to ready_q -44.5)
   setup_tns_ps_SS   -2024.7
   hold_wns_ps_SS    +15.3
   hold_wns_ps_FF    +3.7    (sixth pass -6.7)
   mean_clock_arrival_ps_SS 597.7

Both setup paths run through wire buffers of the first round's slew repair
(BUFx2, ``wire12974`` with 194 ps of slew into 150.8 ps of wire to
``output7877``; ``wire12930`` and ``wire12870``, the latter moved off a
macro before legalisation, each into about 105 ps of wire). The slew list
still starts with the sixth pass's pins (``wire8124/A`` 524 ps,
``output7877/A`` 504 ps).

4  ECO, Last Round
------------------

The last round is a stage of its own (``eco2.odb``, ``scripts/eco2.tcl``,
``TOP_ECO2_SETTINGS`` in ``mk/route.mk``), on the first round's
extraction: slew and capacitance repair with a 10% margin, setup by sizing
to 10 ps, and a route of the touched nets only. Its first run stopped in
the hold-buffer step: ``eco.tcl`` names those buffers ``eco_hold_N``, the
first round had used the names, and ``dbInst_create`` returned NULL. The
first round had left hold at +3.7 ps at FF, so the round leaves hold alone.

.. code-block:: text

   repair_design: 25 slew violations, 2 cells resized, 27 buffers in 23 nets
   repair_timing (setup, sizing): -24.0 ps -> +10.0 ps (37 cells resized, 3 pin swaps)
   eco: 160 nets rerouted
   detailed route: 1797, 110, 78, 11, 11, 0 faults

The finished top's route report (flow mode):

.. code-block:: text

   setup_wns_ps_SS   -46.9    (gen_slice_gate[1].enable to u_resolve.u_egress.entry_data[251])
   setup_tns_ps_SS   -2280.5
   hold_wns_ps_TT    +10.3
   hold_wns_ps_FF    +4.1
   mean_clock_arrival_ps_SS 593.9
   slew: 14 pins over 0.32 ns at SS, worst wire14538/A 0.434 ns

The worst setup path runs through ``wire14525``, a BUFx2 of this round's
slew repair driving 32 fF with 215 ps of slew into 96 ps of wire, and the
worst slew pins are on this round's wire buffers too (``wire14538``,
``wire14533``). Both rounds' logs list wire buffers "moved off a macro":
the repair places a wire buffer on its net's Steiner route, often over a
partition, and ``scripts/dtu_top_eco.tcl`` then moves it to 1 um outside
the nearest edge, so that one side of the split keeps nearly the whole
crossing while the buffer was sized for half of it. This is the cause of
the slew pins left after each ECO round and of part of the setup misses
at the top; the next change is to size or place such buffers for the wire
that they really drive (a routing or placement blockage over the
partitions while the repair buffers, or a sizing pass on the moved buffers
after legalisation).

5  Sign-off
-----------

``signoff run signoff/dtu_top.toml -j 14 --record`` on the finished top
(scripts of commit 6a50758; ``make route-gds route-views`` at that commit
then found nothing to rebuild):

.. code-block:: text

   fail setup/func/SS: -0.046945 ns (at least 0), gen_slice_gate[1].u_gate.enable$_SDFF_PN1_/QN to u_resolve.u_egress.entry_data[251]$_DFFE_PP_/D; 197 of 13643 endpoints miss, by 2.28 ns in all
   fail port_skew/func/SS/clk: 0.069303 ns (at most 0.04545), u_ingress.lane_word[11]$_DFFE_PP_/CLK at 0.6632, mean 0.5939; 106 of 760 port registers over
   fail port_skew/func/TT/clk: 0.057948 ns (at most 0.04545), u_ingress.lane_word[11]$_DFFE_PP_/CLK at 0.5063, mean 0.4484; 80 of 760 port registers over
   fail port_skew/func/FF/clk: 0.052379 ns (at most 0.04545), u_ingress.lane_word[11]$_DFFE_PP_/CLK at 0.4191, mean 0.3667; 67 of 760 port registers over
   fail slew/func/SS: 14 pins over; worst wire14538/A 0.4344 ns (at most 0.32), wire14533/A 0.3828 ns (at most 0.32)
   fail slew/func/TT: 2 pins over; worst wire14538/A 0.393 ns (at most 0.32), wire14533/A 0.3463 ns (at most 0.32)
   fail slew/func/FF: 2 pins over; worst wire14538/A 0.3716 ns (at most 0.32), wire14533/A 0.3277 ns (at most 0.32)
   PASS  ir           2 of 2 items passed (drop 1.36%, 9.5 mV)
   PASS  drc          3 of 3 items passed (264 of 1,320 windows)
   PASS  lvs          7 of 7 items passed
   PASS  routing      6 of 6 items passed
   SIGNOFF OPEN dtu_top (not signed off): 26 passed; open: slack, clocks, electrical

The same slew and setup misses are read in shift mode. Hold is met at
every corner (+3.7 ps), and output setup is met. Power on the workload at
TT: 144.6 mW.

=========================  ==============================  ==============================
Check                      Sixth pass                      Seventh pass
=========================  ==============================  ==============================
Setup, SS                  -51.2 ps, 117 endpoints;        -46.9 ps, 197 endpoints;
                           output -61.0 ps                 output met
Hold                       -6.7 ps (FF), -1.2 ps (TT)      +3.7 ps (FF)
Port register skew, SS     63.2 ps, 39 registers           69.3 ps, 106 registers
Slew pins over 0.32 ns     25 (SS), worst 0.520 ns         14 (SS), worst 0.434 ns
=========================  ==============================  ==============================

Port skew came out worse without the ECO's port-register moves: the sixth
pass's moves put 96 registers nearer the mean and left 39 over (worst 63.2
ps, on moved registers), this pass's SLVT leaves left 106 over (worst 69.3
ps, the unmoved lane registers). Neither way reaches 45.5 ps; the lane
registers at the west edge need an earlier branch from the tree builder.

6  Project Checks
-----------------

``make scan-shift reset-four-state`` on the routed netlists (2 threads)
and ``make checks CHECKS_THREADS=6`` on the sign-off runs' netlists and
parasitics of all three levels:

.. code-block:: text

   flat-timing: mode    corner   setup WNS    setup TNS   hold WNS     hold TNS
   flat-timing: func    SS         -0.0469      -2.2874    -0.0108      -0.0339
   flat-timing: func    FF          0.1347       0.0000    -0.0207      -0.4166
   flat-timing: shift   SS          0.1740       0.0000     0.0130       0.0000
   flat-timing: shift   FF          0.4311       0.0000     0.0034       0.0000

The worst flat hold misses are the slice 1 result registers to the merge
branch (``u_slice1/u_result.cov_data[22]`` to
``u_merge.gen_slice[1].u_entry.spare_data[22]``, -20.7 ps at FF; three
more of that bus at -15 to -16 ps) and the input ports ``rast_quad`` to the
ingress lane registers (-14.9 ps at FF, -10.8 ps at SS), whose clock comes
late at the west edge (section 5). The top's own timing gave every hold
path from a partition more than 30 ps (section 3), so the view's error on
the slice 1 result bus exceeds 50 ps there. Shift mode now passes flat
(sixth pass -6.7 ps at FF).

=============================  ==================================  ========
Check                          Figure                              Verdict
=============================  ==================================  ========
``make flat-timing``           see above                           FAIL
``make flat-ir``               1.76% at ``u_slice0`` (VSS)         PASS
``make sensor-ir``             0.44% worst rail                    PASS
``make sensor-skew``           140.7 ps over SS, TT and FF         PASS
``make vt-share``              18.04% highest (top 16.92%)         PASS
``make scan-shift``            slice 4 of 4 chains (1,842          PASS
                               cycles), setup 4 of 4 (811), top
                               24 of 24 (2,043)
``make reset-four-state``      38 signals known from cycle 8       PASS
``make idle-power``            11.83% (12.52 mW idle over          PASS
                               105.83 mW workload, TT)
=============================  ==================================  ========

7  What Was Run and What Was Not
--------------------------------

CI (``bash .ci/run`` in a clean clone of commit d5b9195, empty HOME, its
default cores, beside the idle-power check) passed 21 of 21 steps in 8.0
minutes (479 s); on commit b9c5705, held to 13 cores beside the top's tree
stage, 21 of 21 in 9.5 minutes. Not run: ``make signoff`` as one command
from a clean checkout (the levels were built by the make calls named at the
top, on the commits listed in the history, and the sign-off runs and checks
were started by hand on the finished files); ``signoff run --release``
(the top is not signed off). ``make handoff HANDOFF_THREADS=4`` on these
files (commit c171749) collected 29 files with their manifest in 4.5
minutes.
