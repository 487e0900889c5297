..
   ============================================================================
   integration.rst  -  chip integration notes of the depth-test unit
   ============================================================================

==============================
Lakebed-DTU Integration Notes
==============================

--------
1  Block
--------

Lakebed-DTU is the foveated depth-test backend of one render pipe of a
headset GPU, delivered as one hard block, ``dtu_top``, in the ASAP7 kit at
1.1 GHz. It takes up to four rasterizer quads per cycle and one primitive
every second cycle on its west edge, returns a pass mask for every quad and
streams the resolved depth bin out on its east edge, and is configured over
an AHB-Lite slave on its north edge, where it also drives the registered
``pm_flag`` of its thermal and droop sensor. Inside it hold one setup
partition (``dtu_setup``), four depth slices (``dtu_slice``), ten SRAMs and
the sensor macro. The ports, words and registers are defined in the
Lakebed-DTU Interface and the architecture in the Lakebed-DTU
Specification. The block is not signed off (section 11).

----------------------
2  Outline and Layers
----------------------

The routed top of the thirteenth pass has a die of 235.494 x 541.620 um
(127,548 um2), read from the DIEAREA of its routed DEF, with the core inset
by 1.08 um on every side. Its hard instances sit as listed below, all in R0,
with the origin at the south-west corner of the die.

==============  ========================  ==================  ==================
Instance        Cell                      Origin (um)         Size (um)
==============  ========================  ==================  ==================
``u_slice0``    ``dtu_slice``             98.928, 6.272       118.584 x 119.880
``u_slice1``    ``dtu_slice``             98.928, 136.384     118.584 x 119.880
``u_slice2``    ``dtu_slice``             98.928, 286.528     118.584 x 119.880
``u_slice3``    ``dtu_slice``             98.928, 416.640     118.584 x 119.880
``u_setup``     ``dtu_setup``             34.506, 225.024     54.432 x 91.800
``u_sensor``    ``thermal_droop_sensor``  152.226, 266.496    12.000 x 10.000
==============  ========================  ==================  ==================

Signals are routed on M1 to M7, and M7 carries signals only over the
partitions. M8 and M9 carry the supply mesh alone. The block therefore
uses every layer up to M9 over its whole outline, and the chip routes no
wire across it. Its only connections are the signal pins on its edges and the
supply feeds on its M9 straps (section 7).

-------
3  Pins
-------

The block has 714 signal pins and no supply pins. Each pin is a rectangle
0.400 um deep from the die edge, 0.024 um wide on M4 and M5 and 0.032 um on
M6. The pins are placed by the floorplan scripts on free tracks of their
layer, spread evenly over a span of their edge. Their spans in the routed
top of the fourth pass are listed below, as the coordinates of the first and
last pin centre along the edge; the south edge's are those of the ninth
pass, which moved the slices' scan outputs.

=====  =====  =============================================  ====  ==================
Edge   Layer  Ports                                          Pins  Span (um)
=====  =====  =============================================  ====  ==================
West   M4     ``rast_*`` of lanes 0 and 1                    100   y 9.036 to 209.772
West   M4     ``prim_valid``, ``prim_ready``, ``prim_data``  130   y 220.956 to 268.620
West   M4     ``clk``, ``rst_n``                             2     y 270.300, 271.308
West   M6     ``rast_*`` of lanes 2 and 3                    100   y 332.496 to 532.752
East   M4     ``cov_*``                                      104   y 211.068 to 268.524
East   M4     ``rsv_*``                                      131   y 273.036 to 330.588
North  M5     ``hclk``, ``hresetn``                          2     x 9.036, 11.100
North  M5     ``ahb_*``                                      94    x 13.644 to 224.412
North  M5     ``pm_flag``                                    1     x 226.476
South  M5     ``scan_en``, ``scan_in``,                      33    x 9.180 to 92.844
              ``scan_out[3:0]``, ``scan_out[23:20]``
South  M5     ``test_mode``                                  1     x 95.772
South  M5     ``scan_out[19:4]``                             16    x 218.988 to 233.004
=====  =====  =============================================  ====  ==================

The rasterizer pins are placed lane by lane, each lane's ``rast_valid`` and
``rast_ready`` bits first and then its word, so lane 0 lies furthest south
and lane 3 furthest north. On the east edge the resolve handshake
(``rsv_ready``, ``rsv_valid``, ``rsv_last``) comes first, at the south end of
the ``rsv_*`` span beside the egress registers, and ``rsv_data`` follows in
bit order. Every functional top port is registered next to its pin. A scan
output comes from its chain's last flop, and the slices drive theirs from
their east edges, so ``scan_out[19:4]`` come out
under the east strip, east of the slice column; the other scan and test
pins lie under the west column.
The external delays that the block allows are those of the Lakebed-DTU
Specification, section 8.2, with a BUFx2 driver on every input and a load
of 4 fF on every output.

---------
4  Clocks
---------

The block has two clocks, asynchronous to each other, and every flop is
clocked on the rising edge. Every path between the two clocks inside the block
is bounded by the handed-off SDC, so the chip needs no timing relation
between them. Either clock may stop between edges while the other runs; the
crossings wait for it. The clocks are listed below.

=========  ==============  =============  ===========  ======================
Clock pin  Edge and layer  Period, func   Period,      Uncertainty
                                          shift
=========  ==============  =============  ===========  ======================
``clk``    west, M4        0.909 ns       5.0 ns       25 ps setup, 8 ps hold
``hclk``   north, M5       2.0 ns         5.0 ns       25 ps setup, 8 ps hold
=========  ==============  =============  ===========  ======================

4.1  Latency at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each port budget counts from the mean clock arrival at the top's registers.
The handed-off SDC names a register clock pin near that mean as the
reference of every port delay, and gives the clock no source latency. The
chip should therefore clock the registers that face the block at the same
latency from its clock source as the block's own mean arrival from its
clock pin, since any difference comes out of one side of each port budget.
The sign-off of the finished top of the thirteenth pass, on its extracted
parasitics, gave the mean arrivals below.

======  ========  =========
Corner  ``clk``   ``hclk``
======  ========  =========
SS      578.2 ps  255.4 ps
TT      436.5 ps  194.1 ps
FF      357.1 ps  159.3 ps
======  ========  =========

The mean depends on which registers are counted. A session that times the
top with the partitions' views counts the top's registers and each
partition's clock pin; one that times the flat hierarchy counts every
register of the block, most of them inside the slices, and on the ninth
pass's files its mean at SS was 588.8 ps, 16.9 ps later than the top's.
Input budgets then come that much later and output budgets that much
earlier. The top's ECO repairs input paths to 25 ps of setup slack so
that flat timing meets them too (tenth pass).

Every port register must lie within 5% of the period of the mean. The
sign-off of the thirteenth pass reads 30.6 ps at SS, 27.6 ps at TT and
26.8 ps at FF, none of the 759 registers over 45.5 ps.

Inside the block, each partition's clock pin has clock buffers that bring
its registers (the pin's arrival plus the mean of its view's clock-tree
paths) to the mean arrival of the top's registers at SS, within half a
buffer, so that the budgets of both sides of each partition port count
from about the same edge.

The partitions' Liberty views carry the delay from their clock pin to their
registers as a clock-tree path. In the routed views of the fourth pass it
is as follows, as the earliest and the latest rising arrival.

=============  ===================  ===================  ===================
View           SS                   TT                   FF
=============  ===================  ===================  ===================
``dtu_slice``  169.1 to 202.8 ps    130.2 to 154.7 ps    107.4 to 126.9 ps
``dtu_setup``  135.5 to 167.9 ps    104.2 to 128.9 ps    85.5 to 106.2 ps
=============  ===================  ===================  ===================

---------
5  Resets
---------

Each clock domain has its own active-low reset pin, listed below. The two
resets may be asserted and released in any order, and each clock must run
for its reset to be released.

=============  =================  ==============  ================================================
Reset pin      Edge and layer     Assertion       Release
=============  =================  ==============  ================================================
``rst_n``      west, M4           asynchronous    through the two-flop synchronizer on ``clk``,
                                                  after two ``clk`` edges, and one cycle later
                                                  in the partitions
``hresetn``    north, M5          asynchronous    synchronous to ``hclk``, from the bus, used
                                                  directly by the AHB-Lite slave
=============  =================  ==============  ================================================

From the edge at which ``rst_n`` falls, no core port takes or offers an
item. After its release ``rast_ready`` and ``prim_ready`` stay low until a
configuration has been applied, and the core asks for one as soon as
``hclk`` sees it out of reset. While ``hresetn`` is low the slave answers
ready and OKAY, and for 7 ``hclk`` cycles after its release no
configuration transfer starts. The behaviour of each reset alone is given in
the Lakebed-DTU Interface, section 9.

The configuration that the first bin uses depends on the release order. The
normal order is ``hresetn`` first, then the configuration registers are
written, then ``rst_n`` is released. The core's first transfer then carries
the written values and is applied at once. If ``rst_n`` is released before
the registers are written, the first transfer carries their defaults and the
first bin runs on them, and a later APPLY takes effect only when that bin has
been resolved.

---------------------
6  Test Mode and Scan
---------------------

The block has full scan in 24 chains, with ``scan_in[23:0]``,
``scan_out[23:0]``, ``scan_en`` and ``test_mode`` on the south edge. In
functional operation ``test_mode`` and ``scan_en`` must be held at 0. With
``test_mode`` at 1 every root clock gate is open, ``rst_n`` passes the
synchronizer so the tester controls it as a clocked input, and both clocks
run at the 5.0 ns shift period. Chains 0 to 22 shift on ``clk`` and chain
23 on ``hclk``. The tester launches every change of ``scan_en`` at most
2.0 ns after a shift clock edge, and every scan and test port has an external
delay of 2.0 ns in shift mode. The chains are listed below, with their
lengths in the routed netlists of the fourth pass.

==============  ============  ========  ====================
Chain bits      Owner         Clock     Flops per chain
==============  ============  ========  ====================
0 to 3          ``u_setup``   ``clk``   555
4 to 7          ``u_slice0``  ``clk``   1,586
8 to 11         ``u_slice1``  ``clk``   1,586
12 to 15        ``u_slice2``  ``clk``   1,586
16 to 19        ``u_slice3``  ``clk``   1,586
20, 21, 22      top           ``clk``   1,787, 1,787, 1,785
23              top           ``hclk``  807
==============  ============  ========  ====================

The two flops of the reset synchronizer have an asynchronous reset and are
kept off the chains. The scan shift simulation passed every chain, 24 of 24,
on the routed netlists of the third pass. In the fourth pass it was run on the
partitions only (4 of 4 chains each).

--------
7  Power
--------

The block has one supply, VDD and VSS, at 0.63 V at SS, 0.70 V at TT and
0.77 V at FF. It has no supply pins. The supply enters through the M9 straps
of its mesh, which the chip's bumps feed directly. The grid is built as
listed below.

=====  ===========  ========  ========  ========  ==============================================
Layer  Direction    Width     Spacing   Pitch     Use
=====  ===========  ========  ========  ========  ==============================================
M1     horizontal   0.018 um            0.54 um   cell rails, on the rows
M2     horizontal   0.018 um            0.54 um   cell rails, on the rows
M5     vertical     0.120 um  0.072 um  5.4 um    top cell grid, cut over the sensor and its halo
M6     horizontal   0.288 um  0.096 um  5.4 um    top cell grid, crossing the sensor's M5 pins
M7     vertical     0.544 um  0.384 um  21.6 um   top grid, landing on the partitions' M6 pins
M8     horizontal   1.6 um    1.6 um    10.0 um   mesh
M9     vertical     1.6 um    1.6 um    10.0 um   mesh, fed by the bumps
=====  ===========  ========  ========  ========  ==============================================

The partitions carry their own grid on M1 to M6 and bring their supply pins
on M6 straps at a 5.4 um pitch, where the top's M7 straps land on them. The
sensor brings its supply on M5 straps, which the top's M6 straps cross.

7.1  Bumps
~~~~~~~~~~

The sign-off of the top models the bumps as feed points on the M9 mesh, and
its IR figures hold only for a supply delivered at the nominal voltage at
those points. Each rail has a bump every 50 um in both directions, 55 a
rail, on the M9 strap of that rail nearest the grid point. Each bump feeds
its strap at three points 6 um apart, over the 12 um under its pad. The VDD
bumps stand at x = 8.28 + 50i um and y = 32.48 + 50j um, and the VSS bumps at
x = 5.08 + 50i um and y = 29.28 + 50j um, with i from 0 to 4 and j from 0
to 10. The points follow the floorplan and are written again when the outline
moves.

The sign-off of ``dtu_top`` in the thirteenth pass gave 144.6 mW on the
workload run at TT, or about 207 mA at 0.70 V. Of the fourth pass's
144.9 mW, 128.4 mW was in the partitions, memories and sensor. The memories are counted at fixed powers of 3 mW
for each ``fakeram_256x128``, 1 mW for each ``fakeram7_128x64`` and 0.2 mW
for the sensor.

7.2  IR drop budget
~~~~~~~~~~~~~~~~~~~

The static IR limit of 2.5% of the supply, counted from the bump feed
points, is split between the levels as below, with the figures measured.

===========================  =====  ================================  ====================================
Level                        Limit  Measured                          Run
===========================  =====  ================================  ====================================
Inside ``dtu_setup``         1.0%   0.26% (1.79 mV)                   sign-off of dtu_setup, thirteenth pass
Inside ``dtu_slice``         1.0%   0.41% (2.86 mV)                   sign-off of dtu_slice, thirteenth pass
Top grid                     1.5%   1.37% (9.59 mV, VSS)              sign-off of dtu_top, thirteenth pass
At the sensor's supply pins  1.0%   0.45%, worst rail                 ``make sensor-ir``, thirteenth pass
===========================  =====  ================================  ====================================

The drop of a partition adds to that of the top at its pins. The sensor's
pins see only the top grid, which must stay within 1.0% there.

---------
8  Sensor
---------

The thermal and droop sensor ``u_sensor`` is a hard macro inside the top, and
the chip sees none of its pins. It is centred on the slices in the 30 um
channel between ``u_slice1`` and ``u_slice2``, and its keep-outs are as
follows.

============================  ===============================================================
Item                          Rule
============================  ===============================================================
Body                          12 x 10 um at 152.226, 266.496 um, signal pins on M4 on its
                              north edge, supply on M5
Halo                          4 um on every side, with a hard placement blockage
Interface band                6 um north and south of the halo for the ``req`` synchronizer
                              and the ``code`` capture flops
Routing keep-out              M1 to M4 obstructed over the whole body, and the top's M5
                              straps cut over the body and its halo
M7                            no signal, since the sensor lies outside the partitions
Skew of ``code`` to ``req``   at most 200 ps at the synchronizer, 175.8 ps worst of SS, TT
                              and FF (``make sensor-skew``, third pass)
============================  ===============================================================

The GDS of the block leaves the sensor's cell empty, and its layout is
merged by the chip (section 9).

-----------------
9  Hand-off Views
-----------------

``make handoff`` collects the hand-off views under ``build/handoff/``, by
level and kind, building every level first where needed, and writes a
manifest. The manifest, ``manifest.tsv`` at the folder's root, lists every
file with its size in bytes, its SHA-256 and its contents. It fails on a file
that is missing and on one that is not a hand-off view. On the thirteenth
pass's files it collected 29 files in about 4 minutes, beside the top's
sign-off run. On the twelfth pass's files (commit ad7a946) it collected 29
files in about 3 minutes.
On the tenth pass's routed files (commit 5a1840b) it wrote the mode constraints of every
level and collected 29 files in 2.9 minutes; on the seventh pass's (commit
c171749, ``HANDOFF_THREADS=4``), 29 files in 4.5 minutes. The
layout of the folder is listed below.

=========================  =======================================  ==========================================
Level                      Files                                    Contents
=========================  =======================================  ==========================================
``dtu_top``                ``gds/dtu_top.gds``                      routed layout, partitions merged, SRAM
                                                                    and sensor cells empty
``dtu_top``                ``netlist/dtu_top.v``                    routed gate netlist
``dtu_top``                ``spef/dtu_top.spef``                    parasitics, one RC corner
``dtu_top``                ``sdc/dtu_top_func.sdc``,                func and shift modes, top port budgets
                           ``sdc/dtu_top_shift.sdc``                (Specification, section 8.2)
``dtu_setup``,             ``gds/<level>.gds``                      routed layout, SRAM cells empty
``dtu_slice``
``dtu_setup``,             ``lef/<level>.lef``                      LEF abstract of the routed layout
``dtu_slice``
``dtu_setup``,             ``lib/<level>_SS.lib``, ``_TT.lib``,     Liberty at SS, TT and FF
``dtu_slice``              ``_FF.lib``
``dtu_setup``,             ``netlist/<level>.v``                    routed gate netlist
``dtu_slice``
``dtu_setup``,             ``spef/<level>.spef``                    parasitics, one RC corner
``dtu_slice``
``dtu_setup``,             ``sdc/<level>_func.sdc``,                func and shift modes, partition port
``dtu_slice``              ``sdc/<level>_shift.sdc``                budgets (Specification, section 8.1)
``thermal_droop_sensor``   ``lef/thermal_droop_sensor.lef``         LEF abstract
``thermal_droop_sensor``   ``lib/thermal_droop_sensor_ss.lib``,     Liberty at SS, TT and FF, no clock arcs
                           ``_tt.lib``, ``_ff.lib``
``thermal_droop_sensor``   ``model/thermal_droop_sensor.sv``,       behavioural model for simulation and the
                           ``model/dtu_tb_pkg.sv``                  bench package that it imports
=========================  =======================================  ==========================================

The corners are SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V,
0 C). The kit's extraction rules hold a single RC corner, so each level has
one SPEF, and it stands for SS, TT and FF alike. The sign-off run of each
level writes one SPEF per corner, and in the fourth pass its three files
were byte-identical and equal to the routed SPEF but for the date line.

Each partition's Liberty view is written from its routed database on its
extracted parasitics, one corner per openroad run, from the partition's SDC in
its view mode, which sets no driving cell. Its clock pin carries the
partition's clock-tree path (section 4.1).

Each SDC file holds one sign-off mode of the level's constraints, read on the
routed database with its parasitics at all three corners and written out
resolved, so it stands alone. Its times are in picoseconds, the unit of the
kit's cell libraries. The port delays name a register clock pin as reference
(section 4.1). The top's files add the 10% derate of every memory instance
(section 10), and its shift file holds SE of the seven root clock gates
(ICGx4_ASAP7_75t_R) at 0, because OpenSTA passes no clock edge through a gate
whose SE is held at 1 and would leave every register behind it untimed. The
flow's own ``final.sdc`` is its build mode and is not handed off. The netlists leave out the physical-only cells (taps, decaps and
fill) and carry no supply pins.

The kit provides LEF, Liberty and a Verilog model for its memory macros but
no layout, so their cells in the GDS are empty, as is the sensor's. The
netlists of the partitions instantiate the memories, and that of the top the
partitions and the sensor.

-------------------------------------
10  Estimates on Typical Memory Views
-------------------------------------

The kit has one Liberty view for each memory, ``fakeram_256x128`` and
``fakeram7_128x64``, at typical conditions only (0.7 V, 25 C). The timing at
SS and FF uses that view with a derate of 10% in place of 5%. Every figure
that rests on it is an estimate until the memories have views at SS and FF,
as listed below.

* Setup and hold slack of ``dtu_slice`` and ``dtu_setup`` at SS and FF on
  paths that start or end at a memory pin, among them the slice's compare
  loop, whose SRAM output is taken as 218 ps typical and 240 ps at SS
  (Lakebed-DTU Specification, section 8.3).
* The same paths in the flat timing of the hierarchy, whose session and the
  handed-off SDC of ``dtu_top`` apply the same 10% to every memory instance.
* Power and IR drop, which take the memories at the fixed powers of
  section 7.1 rather than from a view.

Every partition port is registered inside the partition (Lakebed-DTU
Specification, section 8.1), so no arc of the partitions' Liberty views
passes through a memory.

-----------------------
11  Known Limitations
-----------------------

The block is not signed off. One ``make signoff`` from a clean checkout of
release 1.1 (fourteenth pass) gives SIGNOFF PASS at both partitions and
SIGNOFF FAIL at the top on two items: one pin at 0.334 ns of slew at SS
against 0.32 ns (``_55249_/B``), and one M2 spacing fault on
``setup_plane_data[17]`` beside the east edge of ``u_setup``. On that build
the top's setup slack is +10.9 ps and its hold slack +8.1 ps, and flat
timing of the hierarchy, with the memories derated 10%, meets setup
(+10.9 ps) and hold (+8.1 ps) but counts the same pin over its slew limit.
The top's routes do not repeat exactly from one build to the next: the
thirteenth pass's build of the same files passed with a worst slew of
0.255 ns and no routing fault.

The known limitations are as follows.

* The partitions' Liberty views carry one clock-to-output arc a pin, from
  the longest path: at FF the slice's view gave 194.6 ps from its clock pin
  to ``rsv_data[94]`` at the top where flat timing took 149.3 ps (fifth
  pass), so hold at the partition boundaries must be judged by flat timing.
  On the thirteenth pass's files the worst flat path across a partition
  boundary has +23.7 ps of setup (out of ``u_slice1``, func SS) and
  +13.9 ps of hold (into ``u_setup``, func FF).
* The partitions' Liberty views give their input pins no slew limit, so
  the top's sign-off does not judge slew at partition pins. The top's ECO
  holds the design to the cells' limit (320 ps) there, and flat timing
  counts the pins over their cell's limit behind each partition pin (none
  on the thirteenth pass's files). An integrator that times the block from the
  views must hold the slew at partition inputs to 320 ps itself.
* The partitions' Liberty views hold one scalar setup and hold value a
  pin, written at an ideal input slew. A slow input edge makes the
  partition's first cell slower than the view allows: on the ninth pass
  two scan inputs of slice 3, reaching the pin with 143 and 150 ps of
  slew, read +30.9 and +41.8 ps of setup at the top and -32.4 and
  -24.2 ps flat. The top's fourth ECO round sizes the buffers in front of
  such pins (under 70 ps of slack and over 100 ps of slew) to BUFx12f;
  flat timing judges the rest. An integrator that times the block from
  the views should keep that much margin at slow partition inputs.
* The DRC of the top covers a sample of the die's 1,320 windows.
* Scan shift passed every chain of every level on the thirteenth pass's
  routed netlists, and the four-state reset simulation passed on the RTL.
* No abstract or timing model of ``dtu_top`` is built. The chip integrates
  the block from its GDS, netlist, SPEF and SDC.
* The SPEF of every level stands for one RC corner (section 9), and the memory
  timing for one typical view (section 10).
* The GDS holds no layout of the memories or the sensor (section 9).

The project's pending list of sign-off items holds these two items.
