..
   ============================================================================
   eighth_pass.rst  -  eighth pass: the top's ECO on the seventh pass's routes
   ============================================================================

============
Eighth Pass
============

The partitions and the top up to its detailed route are the seventh pass's
(same commits, same databases). This pass changed the top's ECO rounds
only, after reading the seventh pass's routed top (sections 1 and 2), and
built them again from the routed database (``make dtu_top-gds``, commit
efae430 and later).

1  Port Register Skew: the Cause
--------------------------------

A scratch session on the seventh pass's finished top (its extraction at SS)
walked the clock tree from every port register up to the clock port and
gave each clock buffer the range of its port registers' offsets from the
mean of the top's registers:

.. code-block:: text

   buffer                       port registers  offsets (ps)      location (um)
   clkbuf_1_1_0_clk_regs        180             -10.8 .. +72.6    (93, 277)
   clkbuf_2_3_0_clk_regs        114              +5.6 .. +72.6    (96, 284)
   clkbuf_3_6_0_clk_regs        106             +48.5 .. +72.6    (94, 282)
   clkbuf_4_12_0_clk_regs        29             +48.5 .. +55.2    (101, 273)
   clkbuf_4_13_0_clk_regs        77             +52.5 .. +72.6    (95, 282)
   clkbuf_0_resolve_clk         261             -39.1 .. -14.0
   clkbuf_0_merge_clk           200             +24.2 .. +38.4

Every port register over the limit hangs below ``clkbuf_3_6_0_clk_regs``.
The register tree's upper levels stand at the setup partition's east edge
(the partition spans x 34.5 to 88.9 um, y 225.0 to 316.8 um), and this
branch clocks the ingress lane and primitive registers at the west edge
(x 2 to 28 um). The top may route over a partition only on M7, which runs
north and south, so the branch's east-west nets go round the partition:

.. code-block:: text

   net                          routed    between its pins   layers
   clknet_4_13_0_clk_regs       145.4 um  76 um              M5 78.3, M6 66.6
   clknet_5_24__leaf_clk_regs   135.2 um  about 70 um        M5 68.1, M6 63.8
   clknet_5_25__leaf_clk_regs   131.3 um  about 70 um        M5 65.8, M6 63.0

On the lane register ``u_ingress.lane_word[11]`` the stage from
``clkbuf_4_13_0_clk_regs`` through the wire buffer ``wire8946`` took 78 ps
(40 ps of it in the wire, 137 ps of slew at its end) where a stage of the
tree takes about 30 ps. The tree stage's placement estimates do not see the
detour: the same buffers read +1.6 to +60.9 ps there (``clkbuf_4_13_0``
+1.6 to +29.2 ps), which is why the tree stage judged the tree nearly within
the limit (53.8 ps, 26 over) and the routed top was not (69.3 ps, 106 over).

2  ECO Changes
--------------

=============================================  ============================================
Change                                         Fault it answers
=============================================  ============================================
The late branch hangs one level nearer the     section 1; the branch is the only one all
root (``ECO_LATE_BRANCH=40``): a clock         of whose port registers come more than
buffer all of whose port registers come more   40 ps after the mean, and its parent's
than 40 ps after the mean, and whose           stage is about 30 ps
parent's do not, is connected to its
parent's input net
Hold timed on each partition output's          the views carry one clock-to-output arc
shortest path (``ECO_BOUNDARY_ARCS``, written  an output, from its longest path
by ``scripts/boundary_arcs.tcl`` from the      (``cov_data[22]``: 205 ps at FF in the view,
routed partition, one session a corner), and   185 ps as its shortest path), and flat
30 ps more hold margin at registers whose      timing of the seventh pass read -20.7 ps at
hold paths from a partition come under 30 ps   FF there where the top read it met
Hold repaired in the last round too; an        the last round's setup sizing of the
earlier round's buffers in front of hold       seventh pass left the flat hold miss;
misses are renamed ``eco1_hold_N`` first       its hold step had stopped on a name clash
(neither round of this pass added any, so
the renaming was not exercised)
Wire buffers moved off a partition go to the   the seventh pass's worst setup path and
side of their input's driver (first try) or    its 14 slew pins were on BUFx2 wire
to its north or south end (second try), and    buffers moved to the nearest side and
are sized up until the slew at their loads     left driving the crossing, or with the
is within 80% of 320 ps on placement           crossing on their input
estimates
=============================================  ============================================

The first round's log (second try; the first try's read the same up to the
moved buffers):

.. code-block:: text

   eco: port registers of clk from -42.6 to +77.1 ps of the mean at SS before, 21 leaf buffers swapped, -36.9 to +71.1 ps after
   eco: clkbuf_3_6_0_clk_regs (port registers from +50.6 ps of the mean) moved from the output of clkbuf_2_3_0_clk_regs to its input net clknet_1_1_0_clk_regs, about 30.9 ps earlier
   eco: 1660 partition output arcs take their shortest path for hold
   eco: 23 registers with hold paths from a partition under 30 ps get that much hold margin
   repair_design: 118 slew violations, 9 cells resized, 125 buffers in 109 nets
   repair_timing (setup): 61 endpoints, to +18.8 ps (22 cells resized, 20 of them Vt swaps)
   repair_timing (hold): 1,026 endpoints, 942 hold buffers, to +15.0 ps
   eco: 671 clock nets keep their wires; 43,514 nets rerouted

3  First Try: Buffers on the Driver's Side
------------------------------------------

The first try (commit efae430) moved each wire buffer that the repair had
put on a partition to the partition's side nearest its input's driver. Its
finished top, by the flow's own report at SS and FF:

.. code-block:: text

   first round's result (extraction)   setup -20.8 ps SS, hold -1.8 ps FF, 28 slew pins over 0.32 ns
   finished top (flow report)          setup -57.4 ps SS, hold +7.2 ps FF, 17 slew pins, worst 0.383 ns at output7876/A
   port registers (scratch timing)     -38.6 to +43.2 ps of the mean at SS

The raised branch did what section 1 predicted: its 106 port registers came
to +20.8 to +43.2 ps of the mean. The worst setup path ran from
``u_prim.pending`` through ``wire14238``, a BUFx2 of the last round moved
to (33.2, 269.9) um, west of the setup partition, on its driver's side: it
drove the whole detour round the partition (34.4 fF, 230 ps of slew at its
output, 108.6 ps of wire) to ``_55926_/B``, which read 372 ps of slew. On
placement estimates, which draw the net straight across the partition, the
sizing step read 185 ps at its loads and left it a BUFx2.

The cause is the one of section 1: a net from the east to the west of a
partition goes round its north or south end, since the top crosses a
partition only on M7. The second try (commit ecd7e69) puts such a buffer at
the end nearer to it, where the route turns, so that it splits the detour
and the estimate of each half follows the route; a buffer on a net from
north to south, which crosses on M7, goes to the end on its driver's side.
The last round repairs slew with a 20% margin, as the first does.

4  Second Try
-------------

.. code-block:: text

   first round's result (extraction)   setup +0.8 ps SS, hold -1.1 ps FF, no slew pin over 0.32 ns
   last round                          29 slew violations, 23 buffers; setup 24 endpoints to +10.6 ps by sizing;
                                       hold 48 endpoints, 83 buffers, to +10.2 ps; 419 nets routed again
   finished top (flow report)          setup -34.8 ps SS (TNS -39.6 ps), hold +10.1 ps FF, 3 slew pins, worst 0.379 ns at output7874/A

5  Sign-off of the Second Try
-----------------------------

``signoff run signoff/dtu_top.toml -j 14 --record`` on the finished top of
the second try (scripts of commit ecd7e69, finishing from the second
round):

.. code-block:: text

   pass setup/func/SS: 0.010502 ns (at least 0), gen_slice_gate[1].u_gate.enable$_SDFF_PN1_/QN to u_resolve.u_egress.entry_data[251]$_DFFE_PP_/D
   fail output_setup/func/SS: -0.035064 ns (at least 0), u_slice2/scan_out[1] to scan_out[13]; 2 of 294 endpoints miss, by 0.04004 ns in all
   pass hold/func/SS: 0.025609 ns; the worst hold of all corners 0.011146 ns
   pass port_skew/func/SS/clk: 0.042635 ns (at most 0.04545), u_ingress.lane_word[15]$_DFFE_PP_/CLK at 0.6345, mean 0.5919; 0 of 760 port registers over
   pass port_skew/func/TT/clk: 0.03902 ns (at most 0.04545); 0 of 760 port registers over
   pass port_skew/func/FF/clk: 0.037873 ns (at most 0.04545); 0 of 760 port registers over
   fail slew/func/SS: 3 pins over; worst output7874/A 0.3791 ns (at most 0.32), output7876/A 0.348 ns (at most 0.32)
   PASS  ir     drop 1.36% (9.5 mV, VSS at u_slice0)
   PASS  drc    3 of 3 items passed;  PASS  lvs  7 of 7;  PASS  routing  6 of 6
   power 144.6 mW (workload, func, TT)
   SIGNOFF FAIL dtu_top (not signed off): 26 passed; failed: clocks; open: slack, electrical

The clocks class failed only on its pending row: port register skew now
passes at every corner, and the run asks for the row to go. With that row
removed and the slack and electrical rows brought to these figures, the
same command on the same files (the top finished again from the second
round after the third was taken out, to the same cell count and flow
figures) read:

.. code-block:: text

   SIGNOFF OPEN dtu_top (not signed off): 27 passed; open: slack, electrical

with every figure as above (``--record`` left ``runs/signoff.csv``
unchanged). Register
setup is met (+10.5 ps, sixth and seventh passes -51.2 and -46.9 ps). The
two output misses are scan outputs timed in func mode: ``scan_out[13]``
behind ``wire14250``, a BUFx24 of the second round moved to the north side
of slice 0, driving 38.8 fF over 114.7 ps of wire to the output buffer
``output7876`` (0.348 ns of slew at its input). The three slew pins are on
nets that the second round itself buffered on placement estimates.

6  A Third Round, Taken Out
---------------------------

A third round with the last round's settings, on the second round's
extraction, was tried for the two output misses and the three slew pins
(a stage ``eco3`` of the same rule; not kept):

.. code-block:: text

   repair_design: 20 slew violations, 13 buffers in 20 nets
   repair_timing: no setup violations found; hold 28 endpoints, 53 buffers
   detailed route of 319 nets: 2434, 109, 103, 2, 2, 0 faults
   finished top (flow report): setup -72.4 ps SS (TNS -111.9 ps), hold +10.1 ps FF,
                               3 slew pins, worst 0.381 ns at output7874/A

Its repair put another BUFx24 (``wire14346``) behind ``wire14250`` at the
same place in the channel north of slice 0, and the output buffer's input
still read 0.365 ns over 120.9 ps of wire: the pins ``scan_out[11]`` to
``scan_out[16]`` lie on the south edge at x 168 to 190 um, below slice 0,
and the nets from slice 2's scan chain reach them across slice 0 on M7
(126 um), where no buffer can stand. Sizing and buffering do not shorten
that wire; the pins must move (to the south edge west of slice 0, or to the
east edge beside the slice that drives them), which changes the top's
floorplan and takes a full top rebuild. The round was taken out, and the
top finishes from the second round.

7  Project Checks
-----------------

``make scan-shift reset-four-state`` on the routed netlists and ``make
checks CHECKS_THREADS=8`` on the sign-off run's netlists and parasitics of
all three levels (the partitions' sign-off runs of the seventh pass):

.. code-block:: text

   flat-timing: mode    corner   setup WNS    setup TNS   hold WNS     hold TNS
   flat-timing: func    SS          0.0105       0.0000    -0.0003      -0.0003
   flat-timing: func    FF          0.1413       0.0000    -0.0148      -0.4207
   flat-timing: shift   SS          0.2304       0.0000     0.0222       0.0000
   flat-timing: shift   FF          0.4773       0.0000     0.0100       0.0000

Flat hold still misses at FF on five registers of the slice 1 result bus to
the merge branch (``u_slice1/u_result.cov_data[18]`` to
``u_merge.gen_slice[1].u_entry.spare_data[18]``, -14.8 ps; seventh pass
-20.7 ps). The ``rast_quad`` inputs to the ingress lane registers, whose
clock is now earlier, pass. The ECO timed these paths on the slice's
shortest output paths (``cov_data[22]`` 185 ps at FF against the view's 205
ps) and left every hold path from a partition with at least 30 ps more than
its hold margin, or repaired it to that, so the ECO's timing and flat timing
still differ by more than 40 ps on this bus. Its cause was not found in
this pass. Two differences are known: flat timing of the seventh pass
counted 171.5 ps from the slice's clock pin to the driver of
``cov_data[22]`` where the boundary file gives 185 ps (the file is timed
on the routed partition's own extraction with an ideal edge at its clock
pin, flat timing on the sign-off extraction of each level), and neither
accounts for the rest.

=============================  ==================================  ========
Check                          Figure                              Verdict
=============================  ==================================  ========
``make flat-timing``           see above                           FAIL
``make flat-ir``               1.76% at ``u_slice0`` (VSS)         PASS
``make sensor-ir``             0.44% worst rail                    PASS
``make sensor-skew``           144.0 ps over SS, TT and FF         PASS
``make vt-share``              18.04% highest (top 16.91%)         PASS
``make scan-shift``            slice 4 of 4 chains (1,842          PASS
                               cycles), setup 4 of 4 (811), top
                               24 of 24 (2,043)
``make reset-four-state``      38 signals known from cycle 8       PASS
``make idle-power``            11.83% (12.52 mW idle over          PASS
                               105.82 mW workload, TT)
=============================  ==================================  ========

8  What Was Run and What Was Not
--------------------------------

CI (``bash .ci/run`` in a clean clone of commit 13e4147, empty HOME, its
default cores, beside the top's sign-off run) passed 21 of 21 steps in
12.9 minutes (772 s). ``make handoff HANDOFF_THREADS=4`` on this pass's
files collected 29 files with their manifest. The layout picture
``runs/dtu_top_routed.png`` was drawn again from this pass's routed top.
Not run: ``make signoff`` as one command from a clean checkout (the
partitions and the top up to its detailed route are the seventh pass's,
built from committed files in an empty folder; this pass rebuilt the top's
ECO rounds, finish and GDS with ``make dtu_top-gds`` and ran the sign-off
and checks by hand on the finished files); ``signoff run --release`` (the
top is not signed off); the partitions' sign-off (their files did not
change).
