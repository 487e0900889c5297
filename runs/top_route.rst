..
   ============================================================================
   top_route.rst  -  clock tree and routing of the top level
   ============================================================================

========================
Top Clock Tree and Route
========================

The top was taken from its placed database (run 2) through the stages of
``mk/route.mk`` on the partitions' views from their routed databases. The
slice views came from the slice's first routed database (extracted, SS, TT
and FF), because its second route was still running; the slice's clock-tree
latency is that of its clock-tree stage and did not change. A rebuild from a
clean checkout uses the final slice views. Timing below is the flow mode at
SS and FF.

1  Clock tree
-------------

The tree builder took the seven root gates (setup, four slices, merge and
resolve) as macro sinks and the 3,836 ungated registers on a tree of their
own, and each gated slice and setup clock has the partition's pin as its only
sink. The partitions' clock-tree paths (setup 134 to 168 ps, slice about 240
ps at SS) set the depth: the registers' mean arrival is 571 ps at SS.

.. code-block:: text

   [INFO CTS-0011]  Clock net "clk" for macros has 7 sinks.
   [INFO CTS-0011]  Clock net "clk_regs" for registers has 3836 sinks.
   [WARNING CTS-0041] Net "gen_slice_gate\[0\].u_gate.gated_clk" has 1 sinks. Skipping...
   setup WNS +5.8 ps, hold WNS at FF -11.8 ps (TNS -29.2 ps) after repair

2  Global route
---------------

Global routing had no overflow (10.7% of the resources used). On the
routes' parasitics the clock grew to 678 ps of mean arrival and setup fell to
-201.5 ps over 2,694 endpoints (TNS -130,944 ps), hold to -59.9 ps at FF.

.. code-block:: text

   Startpoint: u_slice1/clk  ->  u_slice1/busy  (429.8 ps inside the slice view)
   wire8228 BUFx16f 43.4 ps, wire to wire8227 92.9 ps, OR4, OR5, OR2, wire 94.0 ps
   Endpoint:   gen_slice_gate[1].u_gate.enable$_SDFF_PN1_/D      slack -201.5 ps

The worst paths are the slices' ``busy`` outputs to the root gates' enable
registers and the ingress valids into the crossbar queues, both across more
than 200 um of the die. The setup repair at this stage did not finish one
pass in 20 minutes, twice, and the hold repair not in 10, so the top was
routed without repair here (``GRT_REPAIR``) to reach detailed routing in this
pass.

3  Detailed route
-----------------

The first detailed route took 29.5 minutes for its first pass on 10 threads
(25 GB, peak 29 GB) and left 11,742 violations. The repair passes brought
them to 62 after the third pass and to 15 from the fifth, and there they
stayed, with every other pass a full one of 7 minutes.

.. code-block:: text

   Metal Spacing  srcs: net:cfg_region_x[0] net:VDD      (34.506, 232.005) - (34.906, 232.064) on M6
   Metal Spacing  srcs: net:VDD net:net6373              (98.928, 423.621) - (99.328, 423.680) on M6
   Short          srcs: inst:u_sensor net:sensor_req     (158.046, 276.432) - (158.099, 276.456) on M4

The faults are 0.4 um spacing markers between top signal nets and the supply
on M6 at x = 34.5, 88.5 and 98.9 um, the edges of the setup partition and of
the slice column, and a short at the sensor's req pin. Their cause was not
traced in this pass. That run was
stopped after 1 hour 39 minutes, and the top was routed again with its
passes capped at four (``DRT_ARGS``).

4  Route with four passes and finish
-----------------------------------

With its passes capped at four, the second detailed route ended with 20
violations after the same first pass (11,742, 62 after the third pass). The
ECO added no rail stack and, with no repair asked for the top, changed
nothing. Fill placed 181,779 decap and 40,361 fill cells in the top's white
space, and the GDS merged both partitions' layouts.

The table gives the top's stage reports in the flow mode on OpenRCX
parasitics.

=====================  ==============  ==============  ==============
Figure                 SS              TT              FF
=====================  ==============  ==============  ==============
Setup WNS              -198.2 ps       +7.7 ps         +80.0 ps
Setup TNS              -150,762 ps     0               0
Hold WNS               -63.5 ps        -73.1 ps        -77.7 ps
Hold TNS               -764.9 ps       -3,022.6 ps     -8,786.9 ps
Mean clock arrival     593.7 ps        436.7 ps        351.7 ps
=====================  ==============  ==============  ==============

5  Sign-off run
---------------

The top's sign-off run (``signoff run signoff/dtu_top.toml --only`` every
check but drc, gatesim, bench, coverage and mutants, 14 cores) passed size,
placement, structure, equiv, design, grid, parasitics, corners, rtl, power,
constrained, exceptions and sdc. It failed on the misses below, each now in
the pending list.

.. code-block:: text

   FAIL  slack        setup/func/SS: -0.19821 ns, u_prim.pending to gen_slice_gate[1].u_gate.enable; 2688 of 13637 endpoints
                      hold/func/FF: -0.077652 ns; 554 of 13628 endpoints
                      removal/shift/SS: -0.1431 ns, rst_n to u_reset_sync.first_stage_n
   FAIL  crossings    7 crossings with no [[crossing]] entry; four entries match nothing under their names
   FAIL  electrical   slew/func/SS: 117 pins over; worst gen_slice_gate[3].u_gate.u_gate.u_icg/SE 3.418 ns (at most 0.32)
   FAIL  clocks       port_skew/func/SS/clk: 0.10241 ns (at most 0.04545); 30 of 760 port registers over
   FAIL  macros       lef/dtu_slice: 12 differences from the LEF that the layout was made with
   ERROR ir           power.sources: ['M9', 8.28, 538.48] lies on no wire of VDD

The causes, as far as read: timing was not repaired after the tree; the
crossing entries were written against RTL names that synthesis flattened
differently; ``test_mode`` drives the root gates' SE pins without a buffer,
because the flow holds it by case analysis; the top was placed on the placed
partitions' abstracts and not replaced by the routed ones; the bump points
were taken from the floorplan's grid and miss the routed M9 mesh at the
die's top edge.

6  Not run or not met
---------------------

The top's timing was not repaired after the clock tree, so its setup misses at
SS and its hold misses at every corner stand. The root gates' enable paths
need a register stage or gates placed beside the slices; the ingress to
crossbar paths need the crossbar's head register nearer its lanes; hold needs
the repair that did not finish at global route, on extracted parasitics.
None of these changes was tried in this pass. The top's sign-off run left out
drc, gatesim, bench, coverage and mutants for time (the last three pass in CI
on the same RTL), and then passed lvs (7 of 7 items) and failed routing (the 20 router
violations) and levels (the slice's run is FAIL). Power at the workload was
144.7 mW. The project checks (flat timing, idle power, sensor IR
and skew, the top's SLVT share and scan shift on the routed top) were not run
on the top.

7  Second pass: causes read from the first route
------------------------------------------------

On the first routed top, the placement estimate read +5.6 ps of setup where
the extracted parasitics read -198.2 ps on the same database. Three causes
were read from its paths and wires:

- Long nets detoured round the partitions and ran on M2 and M3: of the nets
  longer than 50 um, the routed length was 1.4 times the half perimeter at the
  median and 2.5 times at the 90th percentile, and 60% of their length lay on
  M2 and M3.
- The register tree spread from 580 to 742 ps at SS. Its last-level nets ran
  up to 95 um to a leaf buffer (132 ps of wire, the same in the extraction and
  on the platform's clock wire of 51 ohm/um, but not on the M5 figure the
  tree was timed on), and the nets from the macro tree to the root gates
  reached 230 ps of slew.
- ``test_mode`` was never buffered, since case analysis hid its net from port
  buffering and repair, and nothing repaired slew after global routing.

Each fix was tried on the first pass's databases before this pass. The table
gives those trials.

========================================================  ====================
Trial                                                     Result at SS
========================================================  ====================
Global route with ``-critical_nets_percentage 20``        -227.7 ps, worse
Global route with ``-resistance_aware``                   -130.4 ps (TNS -48 ns, was -131 ns)
Tree on the platform's clock wire, no other change        latest register 743 ps
Clock nets buffered at 80 um (``repair_clock_nets``)      latest 686 ps, mean 587 ps
Clock nets buffered at 50 um                              latest 769 ps
Estimate on a signal wire scaled by 1.25 (routed top)     -151.9 ps (extraction -198.2)
Repair after the tree on a wire scaled by 1.2             -69.4 ps, then -101.3 at global route
========================================================  ====================

The second pass places the top on the routed partitions' views, buffers
``test_mode`` at placement with its case analysis lifted, times the tree on
the platform's clock wire, buffers clock nets over 80 um, delays a gated
register branch that leads the ungated registers' mean (none did in this
placement: merge and resolve trailed by 12.5 and 14.9 ps), repairs slew and
timing after the tree on a signal wire scaled by 1.3, routes globally with
``-resistance_aware``, and repairs setup and hold on the extracted parasitics
in the ECO. The flow mode also keeps shift mode's removal check on ``rst_n``.

.. code-block:: text

   [INFO RSZ-0048] Inserted 21 buffers in 18 nets.
   top clock: u_gate_merge -12.5 ps ahead of 593.2 ps, 0 buffers
   top clock: u_gate_resolve -14.9 ps ahead of 593.2 ps, 0 buffers
       0* | ... | -178.674 | -52787.0 | -283619.9 | 3091 | u_slice3/cov_ready
    final | ... | -110.974 | -48319.4 |   -5519.3 |  548 | scan_out[17]

The table gives the second pass's stage reports in the flow mode at SS; the
clock-tree figures are on the scaled wire.

=====================  ==============  ==============
Figure                 Clock tree      Global route
=====================  ==============  ==============
Setup WNS              -110.7 ps       -114.9 ps
Setup TNS              -19,561 ps      -19,311 ps
Hold WNS (SS / FF)     -39.0 / -54.7   -15.9 / -23.8
Mean clock arrival     549.4 ps        565.4 ps
Hold buffers           2,689           2,689
=====================  ==============  ==============

The worst setup paths at global route are the slice 0 root gate's enable to
the slice, and ``rsv_ready`` into the resolve egress registers, which are
clocked 74 ps before the mean and which two hold buffers on the shared input
net also slow; the hold misses are scan shift paths in the merge unit.

8  Second pass: route, fill and sign-off
----------------------------------------

Detailed routing on 8 threads took 92 minutes, with the slice's ECO running
beside it, and left 17 violations. The ECO added no rail stack and no repair
(see ``mk/route.mk``), and fill placed 181,182 decap and 41,007 fill cells.

.. code-block:: text

   pass 1  11,410 violations  31.6 min      pass 4     51  6.8 min
   pass 2   1,782             39.6 min      pass 5     17  0.9 min
   pass 3   1,219             12.4 min

The 17 are not random. Fourteen lie at partition pins on M6 that sit 0.059 um
from a 0.288 um supply strap of the partition, where the technology LEF asks
0.072 um for a wire that wide. The partitions' own runs never saw it, since
there the pin is a port and not a wire of a net, and their DRC passed, so the
deck's rule differs from the LEF's. The other three are at the sensor's
``req`` pin, which lies under a pair of the top's M5 straps, so its via up to
M5 breaks the spacing to both straps and touches the sensor's M4 obstruction.
Moving those pins off the strap-adjacent tracks in the partitions' pin
placement, and cutting the M5 straps over the sensor's pin row, would remove
them; neither was done in this pass.

The table gives the stage reports in the flow mode on the extracted
parasitics, against the first pass.

=====================  ==============  ==============
Figure                 First pass      Second pass
=====================  ==============  ==============
Setup WNS SS           -198.2 ps       -81.2 ps
Setup TNS SS           -150,762 ps     -22,569 ps
Setup WNS TT, FF       +7.7, +80.0     +58.3, +119.7
Hold WNS SS, TT, FF    -63.5, -73.1,   -36.1, -40.6,
                       -77.7 ps        -45.5 ps
Mean clock arrival SS  593.7 ps        525.4 ps
Router violations      20              17
=====================  ==============  ==============

The routed top's scan chains all shifted in simulation (``make
scan-shift-dtu_top``, 24 of 24 chains, 2,042 shift cycles, with the routed
partitions' netlists). On the routed netlists the project checks gave the
figures below; each is from its own make target with ``CHECKS_FROM=route``
(the routed OpenRCX SPEF of each level for every corner).

=========================================  ====================  ========
Check                                      Figure                Verdict
=========================================  ====================  ========
Flat timing, func SS setup / FF hold       -81.2 / -55.3 ps      FAIL
Flat timing, shift SS setup / FF hold      +182.5 / -47.8 ps     FAIL
SLVT share, top / setup / slice            15.8 / 15.1 / 18.4%   PASS
Sensor code and req skew, SS, TT and FF    179.8 ps              PASS
Sensor rail drop (sign-off voltage files)  0.82%                 PASS
Idle over workload power, cells at TT      12.2%                 PASS
=========================================  ====================  ========

The sign-off command then ran every check on ``signoff/dtu_top.toml`` in both
modes at SS, TT and FF, and recorded its figures in ``runs/signoff.csv``. It
gave SIGNOFF FAIL: 24 checks passed, among them ``lvs``, ``drc`` (0 markers
on 264 of 1,320 windows), ``crossings``, ``macros``, ``gatesim`` (24 of 24),
``bench``, ``coverage``, ``mutants``, ``levels`` and ``power`` (144.4 mW);
five failed.

=============  ==============================================================
Check          Tool's figure
=============  ==============================================================
slack          func setup -81.2 ps at SS, 930 of 13,637 endpoints, worst
               ``u_prim.port_open`` to ``u_control.u_config_apply``
               ``cfg_region_y[121]``; output setup -14.2 ps (reset
               synchronizer to ``rast_ready[0]``); hold -36.1, -40.6 and
               -43.0 ps at SS, TT and FF on scan input paths, 69 endpoints at
               FF; ``rst_n`` removal in shift -29.1, -38.2 and -46.5 ps
clocks         port register skew 67.9 ps at SS against 45.5 ps, 19 of 760
               port registers (``u_ingress.lane_word[38]`` at 593.3 ps against
               a mean of 525.4 ps); 58.6 ps TT, 53.7 ps FF
electrical     31 pins above 0.32 ns slew at SS, 16 at TT, 15 at FF; worst
               0.531 ns
ir             2.1% on VDD (14.7 mV) and 2.0% on VSS, worst inside slice 0;
               the figure includes the slice's own 0.5%
routing        the 17 router markers described above
=============  ==============================================================

The TT and FF setup slacks were +58.2 and +119.6 ps, shift setup +182.5 ps at
SS, clock skew 98.5 ps, mean latency 525.4 ps, utilization 54.0% of a
235.5 x 541.6 um die.
