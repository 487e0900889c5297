..
   ============================================================================
   third_pass.rst  -  clean rebuild of every level and the third top pass
   ============================================================================

=================================
Clean Rebuild and Third Top Pass
=================================

Every level was built again from the committed files into an empty
``build/`` (``make dtu_setup-views dtu_setup-gds``, ``make dtu_slice-views
dtu_slice-gds``, then ``make dtu_top-gds``), with the thread counts pinned
(setup 4, slice 8, top 8). The changes below went in before or during this
pass; each names the fault of the second pass that it answers.

1  Changes
----------

=======================================  ============================================
Change                                   Fault it answers
=======================================  ============================================
Pins kept off the tracks that the        14 M6 spacing markers at the top, at
spacing table bars beside a wide strap   partition pins 0.059 um from 0.288 um
(``scripts/pins.tcl``)                   straps (the table asks 0.072 um)
Core M5 straps cut over the sensor and   3 markers at the sensor's ``req`` pin,
its 4 um halo by a temporary M5          which lay under a VSS/VDD strap pair
obstruction (``scripts/top_pdn.tcl``)
M8 and M9 straps at a 10 um pitch        2.1% IR drop at the top, mostly along
instead of 25 um; bumps stay 50 um       the M9 straps between bumps
apart both ways (the source list in
the top's configuration is unchanged)
Rail stacks added before detailed        stacks added in the ECO sat on routed
routing, not in the ECO                  wires (5 faults in the setup ECO)
ECO: ``repair_design``, buffers in       the routed top was never repaired: setup
front of hold misses that the repair     -81.2 ps, hold -43.0 ps, 31 slew pins
leaves, DRT-1231 retries
(``scripts/eco.tcl``); the top's ECO
repairs slew, setup and hold
Port registers of ``clk`` more than      port register skew 67.9 ps against
30 ps from the mean arrival moved to a   45.5 ps
leaf of their own root within 40 um
whose registers arrive within 20 ps of
the mean (``scripts/dtu_top_clock.tcl``)
=======================================  ============================================

2  Partitions
-------------

Setup placed, routed and passed its first ECO at once. Its ECO sized one
inverter to SLVT to mend a -1.0 ps path, and the incremental route over the
kept wires then stopped on a pin without an access point (DRT-1231), four
times on neighbouring flops of ``u_convert.u_fix_b``. With the inverter's
wires kept instead, sign-off found both of its nets open:

.. code-block:: text

   FAIL  lvs   fail opens: 2 of 17159 nets open: _00612_ (u_queue.plane_data[87]$_DFFE_PP_/QN
               on M1 at 53.957 0.846 um does not reach _13372_/A), net1388 (...)

So each partition's first ECO now routes every signal net again from the
global routes (``ECO_FULL_REROUTE``), which cleared both: setup 0 faults,
slice 0 faults. Setup then gave SIGNOFF PASS (27 checks; setup +2.8 ps at
SS, hold +5.2 ps at FF, 6.57 mW).

The slice's first ECO also stopped once, in ``repair_timing``, with a
segmentation fault in its buffer-removal move (``UnbufferMove``), so buffer
removal is left out of every ECO repair. After its full reroute the slice
read -9.8 ps at SS, and its sign-off agreed:

.. code-block:: text

   FAIL  slack  fail setup/func/SS: -0.009835 ns, _73127_/QN to
                u_tile_state.tile_minimum[30][6]$_DFFE_PP_/D; 147 of 12964 endpoints miss

The path runs through a fanout tree whose last net gained 59.6 ps of wire
in the reroute. A second round (``ECO2_SETTINGS_dtu_slice``: sizing only,
on the rerouted database's extraction, routing only the 82 nets it touched)
gave +7.3 ps at SS and +10.0 ps of hold at FF in a trial, with the
incremental route at 0 faults and no DRT-1231; it is now part of the
slice's ECO stage.

3  Top
------

The top was placed on the slice's views from its second ECO round and the
setup partition's views, and built through ``mk/route.mk`` on 8 threads.
Global placement and placement were not run again (the floorplan's database
came out the same); the clock tree, global route, detailed route, ECO,
finish and GDS took 1 hour 30 minutes.

.. code-block:: text

   top clock: u_gate_merge 20.3 ps ahead of 607.1 ps, 1 buffers
   top clock: u_gate_resolve 24.6 ps ahead of 607.1 ps, 1 buffers
   top clock: 756 port registers, 612 more than 30 ps from the mean of 567.8 ps, 201 moved

The port registers' clock leaves trail the mean arrival by about 40 ps at
SS, because the mean (sign-off's ``mean_clock_arrival``) counts the
partitions' clock pins with their views' latency; 201 of them found a leaf
within 40 um that arrives within 20 ps of the mean.

Detailed routing took 30 minutes in four passes (11,335, 1,660, 1,169 and
19 faults) and ended at 0 faults, against 17 in the second pass: the
partition-pin and sensor-pin faults are gone.

.. code-block:: text

   [INFO RSZ-0034] Found 35 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 35 nets.
   [INFO RSZ-0094] Found 262 endpoints with setup violations.
       0* | ... |  -62.438 | ... | 262 | u_resolve.u_egress.out_data\[11\]$_DFFE_PP_/D
    final | ... |    5.066 | ... |   0 | u_resolve.u_egress.out_data\[32\]$_DFFE_PP_/D
   [INFO RSZ-0051] Resized 124 instances: 11 up, 0 up match, 0 down, 113 VT
   [INFO RSZ-0046] Found 467 endpoints with hold violations.
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.
   eco: 0 hold buffers in front of endpoints
   eco: 1786 nets rerouted

The ECO repaired slew at 35 nets and setup from -62.4 ps to +5.1 ps on
its estimate. The hold misses that it left are on ``rsv_ready`` into the
resolve egress registers, whose setup slack is below the 100 ps that
``hold_buffers`` asks for, so no buffer went in front of them. The ECO's
route of the 1,786 nets it touched took 35 minutes in four passes
(18,352, 1,747, 1,198 and 48 faults) and stopped at 13, on M2 and M3 beside
the new cells, where the pass cap of four (``DRT_ARGS``) ended it. Fill
placed 180,941 decap and 41,499 fill cells.

=====================  ==============  ==============  ==============
Figure                 Clock tree      ECO input       Final
=====================  ==============  ==============  ==============
Setup WNS SS           -86.0 ps        -62.4 ps        -16.3 ps
Setup TNS SS           -17,398 ps      -6,799 ps       -291 ps
Setup WNS FF           +46.9 ps        +131.2 ps       +154.9 ps
Hold WNS SS            -15.8 ps        -7.4 ps         +20.8 ps
Hold WNS TT                                            +1.1 ps
Hold WNS FF            -60.2 ps        -23.5 ps        -17.0 ps
Mean clock arrival SS  562.2 ps        509.5 ps        515.6 ps
Router faults                          0               13
=====================  ==============  ==============  ==============

The clock-tree figures are on the signal wire scaled by 1.3, the others on
OpenRCX parasitics of the routed database. The worst setup paths at the
end start at ``rsv_ready`` (500 ps of input budget) and fan out to the
resolve egress's 128-bit ``spare_data`` and ``out_data`` enables (-16.3 ps
at SS); the one hold miss is the same port into ``out_data[128]`` at FF.

4  Top sign-off, first run
--------------------------

``signoff run signoff/dtu_top.toml -j 14 --record`` on the GDS above gave
SIGNOFF FAIL: 23 checks passed, among them drc (264 of 1,320 windows),
crossings, macros, gatesim (24 of 24), bench, coverage, mutants, levels
(both partitions now pass) and power (144.6 mW); ir and lvs failed, and
slack, clocks, electrical and routing stayed open under their pending rows.

=============  ==============================================================
Check          Tool's figure
=============  ==============================================================
ir             passed its figure: 1.35% on VDD (9.47 mV) and 1.36% on VSS,
               against 1.5% (2.1% and 2.0% in the second pass, with M8
               and M9 at 25 um); it failed only because the pending row
               ``dtu_top:ir`` had nothing left to cover, and the row is
               removed
lvs            2 shorts (``_32409_`` to ``net5768``, ``net4532`` to
               ``net5725``), at the ECO's route faults
slack          setup -16.4 ps at SS (50 endpoints, ``rsv_ready`` into the
               resolve egress); hold -17.3 ps at FF at one endpoint
electrical     slew over 0.32 ns at 71 pins at SS, worst 0.439 ns
clocks         port register skew 57.3 ps at SS (46 of 760 registers), and
               clock slew at TT up to 174.6 ps at 124 pins
routing        11 markers on M2 and M3 at the ECO's cells
=============  ==============================================================

The port register move at the tree step made the clock check worse, not
better: the leaves that the registers joined lie up to 40 um away, and
their clock slew at TT reached 174.6 ps against 60 ps, while 46 port
registers still stood more than 45.5 ps from the mean (19 in the second
pass). A next pass should leave the registers on their leaves and balance
the port registers' branch in the tree instead; the move was not taken out
in this pass, since the top's tree, route and ECO take 1 hour 30 minutes
and the results here would then no longer follow from the committed
scripts.

On the routed hand-off files (``make checks CHECKS_FROM=route``): SLVT
share PASS (highest 18.13%); flat timing FAIL, func setup -6.7 ps at SS and
hold -19.8 ps at FF, shift mode met (setup +218.3 ps at SS, hold +3.9 ps at
FF).

5  ECO route of eight passes and the second top sign-off run
------------------------------------------------------------

The top's ECO was run again with its route allowed eight passes
(``ECO_SETTINGS_dtu_top``). The repair came out the same (it is
deterministic at pinned threads); the route went 18,352, 1,747, 1,198, 48,
13, 13, 2 and 2 faults in 55 minutes, and the flow's timing did not move
(setup -16.3 ps at SS, hold -17.0 ps at FF on OpenRCX).

.. code-block:: text

   violation type: Metal Spacing  bbox = (88.9380, 255.0960) - (88.9510, 255.1140) on Layer M2
   violation type: Metal Spacing  bbox = (88.9380, 299.3400) - (88.9510, 299.3580) on Layer M2

The two left are a top M2 wire of ``net4479`` against the setup
partition's edge; a keep-out of one M2 pitch along the partitions' edges
would remove them, and was not tried in this pass.

The second sign-off run (``-j 15``) passed lvs this time (its only miss was
the pending row ``dtu_top:lvs``, which is removed), kept the two routing
markers open under ``dtu_top:routing``, and gave the same slack, clock and
slew figures as the first. On the same netlists ``make scan-shift`` passed
every chain (24 of 24 at the top, 4 of 4 in each partition). ``make
idle-power CHECKS_FROM=route`` ran on the first ECO run's netlist and read
12.1% (12.80 mW over 105.78 mW); it was not run again on the second.

A third run on the same GDS with the updated pending list gave SIGNOFF
OPEN: 25 checks passed (lvs and drc among them), and routing, slack, clocks
and electrical stayed open under their rows, with the figures above.

.. code-block:: text

   SIGNOFF OPEN dtu_top (not signed off): 25 passed; open: routing, slack, clocks, electrical;
   not applicable: frozen, antenna, rebuilt, faults, record
