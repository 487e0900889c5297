..
   ============================================================================
   ninth_pass.rst  -  ninth pass: joined flat parasitics, partition pin slew,
                      scan outputs under the east strip
   ============================================================================

===========
Ninth Pass
===========

The partitions are the seventh pass's (same commits, same databases). This
pass read the eighth pass's files again (sections 1 and 2), moved the
slices' scan output pins (section 3), and rebuilt the top from its
floorplan (``make build/route/dtu_top/route.odb``, then ``make
dtu_top-gds``, commit ca709a5, with 6 threads for placement and 10 for the
clock tree, routing and ECO).

1  Flat Timing Read Partition Pin Nets in Part
----------------------------------------------

The eighth pass's flat timing failed on hold from slice 1's result bus to
the merge branch (-14.8 ps at FF), where the top's ECO, timing hold on the
slice's shortest output arcs with 30 ps of margin, had read it met. A
scratch session on the eighth pass's routed top (its extraction at FF, the
slice's arcs of ``scripts/boundary_arcs.tcl``) read the same path at
+26.6 ps and the two differed in three places:

.. code-block:: text

   path u_slice1/u_result.cov_data[18] -> u_merge.gen_slice[1].u_entry.spare_data[18] (FF)
                                              top view     flat (reduced SPEF)
   net u_slice1_insertion_18971/Y -> slice    20.7 fF      8.1 fF, 0.0 ps of wire
   slice clock pin to cov_data[18] driver     178.3 ps     172.8 ps
   net output5760/Y -> _37826_/A1             13.1 fF      0.96 fF
   slack                                      +26.6 ps     -14.8 ps

The flat session read each SPEF with ``read_spef -reduce``. A net that
crosses a partition pin has one part in the top's SPEF and one in the
partition's, and reduced as it was read, each driver kept only the part
from its own level's SPEF: a top buffer driving a slice's clock pin lost
the slice's inner wire, and a slice's output buffer lost the top's wire
(12 fF here). The annotation report said as much: 2,265 drivers at
partition pins were partly annotated. Read whole, the networks join at
the pins, no driver is partly annotated, and the same path reads
+46.8 ps. The top's SPEF, which the check read once more after the SDC,
replaced the joined networks again; the check now reads every SPEF again
there, and stops when a driver is partly annotated (commit c5fda46).

The eighth pass's files, timed again with the joined networks:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS         -0.1188      -0.1920     0.0270       0.0000        230
   func    FF          0.1548       0.0000     0.0092       0.0000        142
   shift   SS          0.2304       0.0000     0.0222       0.0000        230
   shift   FF          0.4773       0.0000     0.0100       0.0000        142

Hold passes everywhere; the worst hold is now inside the partitions
(+9.2 ps at the setup partition's queue memory). Setup fails at SS, which
the reduced networks had hidden (section 2).

2  Slew Behind Partition Pins
-----------------------------

The worst flat setup path of the eighth pass, -118.8 ps at SS, runs from
``u_broadcast.plane_data[67]`` to ``u_slice0/u_plane_cache.arrival_data[67]``:

.. code-block:: text

     Cap     Slew    Delay     Time   Description
   116.582  239.639   57.758  771.487 ^ _52256_/Y (INVx6_ASAP7_75t_R)
           1347.276  452.774 1224.261 ^ u_slice0/hold7261/A (BUFx2_ASAP7_75t_R)
     0.584   60.385  204.203 1428.464 ^ u_slice0/hold7261/Y (BUFx2_ASAP7_75t_R)

One inverter drives the broadcast bit to all four slices over 116.6 fF,
with 1,347 ps of slew at slice 0's pin. The top's sign-off times the same
net to the pin but then takes the view's setup arc, and neither it nor the
ECO's slew repair sees the slew there: the partitions' Liberty views give
their input pins no slew limit. With the cells' limit (320 ps, the kit's
``default_max_transition``) set on the design, a scratch session on the
eighth pass's top found 231 partition pins over it, up to 1,346 ps, all on
broadcast nets (``plane_data``, ``plane_tag``, ``cfg_clear_depth``), and
``repair_design -slew_margin 20`` buffered 253 nets with 666 buffers.

Fixes:

* The top's ECO sets that limit on the design before its slew repair
  (``scripts/dtu_top_eco.tcl``, commit ca709a5).
* Flat timing counts the pins over their cell's slew limit at every mode
  and corner, and fails on any; with the joined networks the first cell
  behind each partition pin carries its own limit. On the eighth pass's
  files it counted 230 pins at SS (227 behind partition inputs, and the
  three that the top's sign-off had found). A bad input, the top's SDC with
  a design slew limit of 5 ps, makes it fail (824,963 pins at FF), which
  ``make test-flat-timing`` now shows.

The views themselves still give no input slew limit, so the top's
sign-off does not judge slew at partition pins; flat timing does.

3  Scan Outputs under the East Strip
------------------------------------

The eighth pass's two output misses (``scan_out[13]`` and ``scan_out[14]``,
-35.1 ps at SS) and its three slew pins lay on slice 2's chains, whose pins
sat on the south edge under slice 0: the nets crossed slice 0 on M7, where
no buffer can stand. A slice drives its chains' outputs from its east edge,
so ``scan_out[19:4]`` now come out under the east strip (x 219.0 to
233.0 um), which holds no partition; the inputs, ``scan_en``,
``test_mode``, and the setup partition's and the spare chains' outputs come
out under the west column (x 9.2 to 95.8 um). Every scan and test pin
stays on the south edge (``scripts/dtu_top_pins.tcl``, commit 01f2e32).
This changes the floorplan, so the top was rebuilt from it.

4  Clock Tree and Routes
------------------------

The top was placed, its clock tree built and its nets routed again from the
new floorplan (6 threads for placement, 10 for the rest):

.. code-block:: text

   stage              setup WNS   setup TNS   hold WNS      port skew (SS / TT / FF)
   clock tree (SS)    -52.4 ps    -328.8 ps   +2.2 ps FF    66.4 / 58.4 / 54.0 ps, 17 of 757 over
   global route       -33.8 ps    -641.1 ps   -19.7 ps SS   (no overflow on any layer)
   detailed route     6 faults after 4 passes, 0 antenna violations, no wire on M7

   eighth pass (same scripts up to the ECO, old pins):
   clock tree (SS)   -106.8 ps  -33540.7 ps   +7.3 ps FF    49.7 ps FF, 21 over

The port registers over the limit at the tree stage hang on the merge and
resolve branches; the ECO's leaf flavours and branch raising take them on
(section 5).

5  ECO: First Try, Buffers Piled at Partition Corners
-----------------------------------------------------

With the design slew limit, the first ECO round's slew repair found 281
nets over it and inserted 757 buffers; the clock edits swapped 20 leaf
flavours and raised 11 late branches of the merge tree one level; hold was
repaired to +12.4 ps with 95 buffers. The legaliser's rule for cells on a
partition (``scripts/dtu_top_eco.tcl``) then moved 555 buffers off the
partitions, nearly all of them from the broadcast nets that run along the
slices' west edges to the slices' pins. The rule sent a buffer on a net
running north and south to the partition's north or south end, at its own
x, so they piled up at four corners of the slice column:

.. code-block:: text

   moved to (um)            buffers
   x 95-100, y 255-260      148   (north side of slice 1)
   x 95-100, y 285-290      113   (south side of slice 2)
   x 95-100, y 125-130      107   (north side of slice 0)
   x 95-100, y 415-420       61   (south side of slice 3)

The full reroute went 17,239, 1,402, 482, 371, 348, 326, 276 and 243
faults over its eight passes; 185 of the last 243 lay in one 10 um square
beside the pile at slice 2's south-west corner, and 50 beside the setup
partition's north end. The round was stopped before its second round.

Fix (commit 0240361): a buffer whose driver and loads all lie within 10 um
of a partition's west or east edge serves that edge's pins, and leaves the
partition at that edge, at its own height, into the channel beside it.

6  Second Try and its Sign-off
------------------------------

The first round again, with the edge rule (commit 0240361): 555 buffers
moved off partitions, none more than 26 to a 5 um square; the full reroute
went 14,425, 1,538, ..., 40, 4, 4, 6 and 0 faults. On its extraction the
flow read setup -4.1 ps at one endpoint and hold -6.3 ps (SS), and the
second round (sizing, hold with the boundary arcs, slew repair at a 20%
margin; 708 nets routed again, 0 faults) left the flow's final report at
setup -7.6 ps (one endpoint), hold +10.5 ps at SS and +8.8 ps at FF.

``make signoff-dtu_top SIGNOFF_CORES=14`` on that database (31 minutes):

.. code-block:: text

   SIGNOFF FAIL dtu_top (not signed off): 26 passed; failed: clocks, record;
     open: slack, electrical
   slack       setup/func/SS: -0.007565 ns, u_prim.pending to u_prim.ready_q; 1 of 13643 endpoints
               output setup +46.8 ps; hold +10.5 ps SS, +8.7 ps FF
   electrical  slew: 2 pins over at every corner and mode; output7497/A 0.3398 ns, wire8007/A 0.3332 ns
   clocks      port_skew/func/SS/clk: 54.0 ps (at most 45.5), u_merge.gen_egress[0].u_egress.out_valid;
               7 of 760 over (TT 36.0 ps, FF 26.4 ps: pass)
               slew/func/TT: 74.4 ps (at most 60), u_control.u_ahb.region_origin[1][2]/CLK; 1 of 6168 pins
   ir          1.35% VDD, 1.36% VSS (at most 1.5)
   routing, drc, lvs: pass (0 opens, 0 shorts, 0 DRC violations)
   record      the recorded setup figure is the eighth pass's (the run was not made with --record)

The eighth pass's two output misses and three slew pins are gone: the scan
outputs now meet setup with +46.8 ps to spare at the worst output. What
is left:

* The setup miss runs from ``u_prim.pending`` over three small wire
  buffers out east of the setup partition and back to ``u_prim.ready_q``,
  anchored at the ``prim_valid`` pin; ``wire7777`` (BUFx3) drives 88 ps
  of wire with 267 ps of slew at its load.
* Both slew pins sit on two-pin nets that go round slice 3 through the
  channel west of it (``wire14857`` at the slice's south end to the output
  buffer of ``ahb_hrdata[28]`` on the north edge, and ``wire14859`` on the
  north edge to ``wire8007`` at the south end): routed on M2 and M3, about
  175 and 230 um, where the repair, on estimates, took the straight line
  across the slice.
* The port registers of the merge egress came 54.0 ps after the mean at
  SS; the first round had raised 11 branches of the merge tree, on the
  extraction before it.
* The clock slew pin is the one register that the tree hung directly on a
  level-3 net of the hclk tree (``clkbuf_3_1_0_hclk``).

Flat timing (``make flat-timing CHECKS_THREADS=4``, joined networks) on
the files of that sign-off:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS         -0.0315      -0.0865     0.0105       0.0000          2
   func    FF          0.1772       0.0000     0.0088       0.0000          2
   shift   SS          0.2501       0.0000     0.0160       0.0000          2
   shift   FF          0.5273       0.0000     0.0055       0.0000          2

The slew behind partition pins is gone (the two pins left are the top's
own, above). Hold passes. Func setup at SS misses at five endpoints: the
worst two run from ``scan_in[19]`` and ``scan_in[16]`` on the south edge to
the first flops of slice 3's chains (-31.5 and -28.7 ps), over four small
wire buffers (BUFx3 and BUFx5, 50 to 78 ps of wire each) and the slice's
three hold buffers behind its pin; the top's sign-off takes the slice
view's setup arc at that pin and reads them met. The others are the
``u_prim`` miss above (-7.6 ps), ``prim_data[68]`` (-7.0 ps) and
``cov_ready[3]`` to the merge egress (-3.3 ps).

7  Third Round
--------------

A third round (``scripts/eco3.tcl``, ``scripts/dtu_top_eco3.tcl``, stage
``eco3`` in ``mk/route.mk``) takes the second round's extraction and:

* puts a buffer (BUFx12f) on each routed two-pin net whose load sees more
  than 300 ps, at the point of its routed wire that lies furthest from both
  ends, stepped out of any partition (a scratch session on the second
  round's database put both at x 97.5 um, y 476.7 and 482.7 um, halfway up
  the channel west of slice 3);
* gives each clock pin with more than 70 ps of slew at SS its own buffer
  of its driver's cell (one pin: 79.3 ps at SS on the flow's extraction;
  the next clock pin read 59.3 ps);
* runs the leaf flavours and the branch raising again on the port
  registers, with the same 40 ps bounds;
* repairs setup and hold by sizing only (setup margin 15 ps), with no slew
  repair on estimates, and routes only the nets that it touched.

The round (``make dtu_top-gds``, commit 2bc35fc) buffered the two detours
(``eco_detour_0`` and ``eco_detour_1`` at x 97.5 um, y 476.7 and 482.7 um),
gave ``region_origin[1][2]`` its own clock buffer (79.3 ps at SS before),
swapped no leaf flavour and raised one more branch of the merge tree
(``clkbuf_3_6_0_merge_clk``, port registers from +58.1 ps of the mean,
about 35.3 ps earlier); the repair swapped 3 cells' flavour for 2 setup
endpoints and added 21 hold buffers for 15 hold endpoints. It routed 202
nets again: 947, 86, 66, 10, 7, 7 and 0 faults. The flow's final report
read setup +17.8 ps and hold +0.7 ps at SS, hold +4.0 ps at FF.

8  Sign-off of the Third Round, and the Project Checks
------------------------------------------------------

``signoff run signoff/dtu_top.toml -j 14 --out build/signoff/dtu_top
--record`` on the third round's database (the pending rows of the eighth
pass still in place):

.. code-block:: text

   slack       39 of 40 items passed; the one failure: nothing fails under the
               pending rows dtu_top:slack and dtu_top:electrical (remove the rows)
               setup +17.0 ps func SS (+121.1 TT, +162.4 FF); shift +250.1 ps
               hold  +0.7 ps SS, +6.3 ps TT, +4.0 ps FF
   electrical  13 of 14 items passed, the one failure as above; worst slew
               0.281 ns at wire7776/A (SS)
   clocks      16 of 16 items passed: port register skew 43.2 ps SS, 29.7 ps TT,
               23.2 ps FF (at most 45.5, none of 760 over); clock slew 28.1 ps TT
   ir          1.36% (9.5 mV); power 144.6 mW
   routing, lvs, drc (0 violations) and every other group: pass
   SIGNOFF FAIL dtu_top (not signed off): 27 passed; failed: slack, electrical
     (each only for its stale pending row); not applicable: frozen, antenna,
     rebuilt, faults, record

The two pending rows were then removed, and a second run on the same
database (``--out build/signoff-final/dtu_top -j 8 --record``, 50 minutes
beside the project checks) ended:

.. code-block:: text

   SIGNOFF PASS dtu_top: 29 passed; not applicable: frozen, antenna, rebuilt,
     faults, record

``make checks CHECKS_THREADS=6`` on the first run's files:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS         -0.0324      -0.0593     0.0007       0.0000          0
   func    FF          0.1755       0.0000     0.0040       0.0000          0
   shift   SS          0.2501       0.0000     0.0164       0.0000          0
   shift   FF          0.5273       0.0000     0.0059       0.0000          0

   vt-share   highest SLVT share 18.04%, limit 32%: PASS
   sensor-ir  worst rail drop at u_sensor 0.443%, limit 1%: PASS
   flat-ir    worst drop 1.762% on VSS at u_slice0, limit 2.5%: PASS
   flat-timing  FAIL (setup)
   sensor-skew  worst skew 112.9 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power   idle 12.47 mW over workload 113.46 mW is 10.99%, limit 15%: PASS
   checks: 5 of 6 passed

Flat setup misses at three endpoints, all input paths into a partition or
an anchored port register: ``scan_in[19]`` to
``u_slice3/u_plane_cache.arrival_data[120]`` (-32.4 ps) and ``scan_in[16]``
to ``u_slice3/u_plane_cache.entry_data[6][29]`` (-24.2 ps), the first flops
of slice 3's chains, reached from the south edge over about 450 um of
small wire buffers (BUFx3 and BUFx5, 170 to 240 ps of slew at their
inputs) and the slice's own hold buffers behind its pin, and
``prim_data[14]`` to ``u_prim.held_data[14]`` (-2.7 ps). The top's
sign-off times the first two only to the slice view's setup arc at the
pin, and the ECO repairs on the same view, so neither sees them. Not done:
a repair of these inputs against flat timing, for example by timing the
partitions' scan inputs in the ECO with the flat path's own delay behind
the pin.

``make scan-shift reset-four-state``: every chain of every level passes
(24 of 24 top chains, 2,043 shift cycles; 4 of 4 setup; 4 of 4 slice), and
the four-state reset check passes (38 signals known).

``make handoff HANDOFF_THREADS=4`` collected the views of these files (29
files with their manifest).
