..
   ============================================================================
   index.rst  -  table of implementation runs
   ============================================================================

====
Runs
====

Every run of the flow that decided something is listed below, with the stage
it reached. Timing is at SS (0.63 V, 100 C) against 909 ps with ideal clocks,
scan flops, clock gates, 5% OCV (10% on the typical-only SRAM views) and 25 ps
of setup uncertainty, so every figure before the clock tree is an estimate.
Hold figures marked n/r were not recorded. Runs 4 of the partitions had hold
repaired at SS only; later runs repair at SS and FF together, and their hold
figure is the worst of the loaded corners. Sign-off rows give the sign-off
command's func-mode figures on extracted parasitics. Overflow and DRC counts stay empty until a run reaches global and detailed
routing.

.. csv-table::
   :header: Level, Run, Stage reached, Cells, WNS (ps), TNS (ps), Hold (ps), Overflow, DRC, Core (um), Record

   dtu_slice, 1, placement, "48,807", -137.2, "-315,293", +10.4, , , 127.1 x 127.2, `slice placement`_
   dtu_slice, 2, placement, "39,586", -23.4, -76.1, +10.9, , , 118.3 x 118.5, `slice placement`_
   dtu_slice, 3, placement, "40,057", +1.1, 0.0, +10.7, , , 118.6 x 118.8, `slice placement`_
   dtu_setup, 1, placement, "14,549", -105.7, "-103,675", n/r, , , 54.4 x 90.7, `setup placement`_
   dtu_setup, 2, placement, "14,552", -1.1, -2.0, n/r, , , 54.3 x 90.7, `setup placement`_
   dtu_setup, 3, placement, "14,509", +17.4, 0.0, +10.5, , , 54.4 x 90.7, `setup placement`_
   dtu_setup, 4, global route, "14,509", +6.3, 0.0, +15.5, 0, , 54.4 x 90.7, `partition clock and route`_
   dtu_slice, 4, global route, "40,057", -7.5, -7.5, +16.0, 0, , 118.6 x 118.8, `partition clock and route`_
   dtu_setup, 5, sign-off, "14,507", +2.0, 0.0, +5.4, 0, 0, 54.4 x 90.7, `partition route`_
   dtu_slice, 5, detailed route and ECO, "40,055", -9.9 before ECO, -92.6, -3.7, 0, "ECO stopped (DRT-1231)", 118.6 x 118.8, `partition route`_
   dtu_slice, 6, sign-off, "40,055", -1.1, -1.1, +4.9, 0, 0, 118.6 x 118.8, `partition route`_
   dtu_setup, 6, sign-off (new bench), "14,507", +2.0, 0.0, +5.4, 0, 0, 54.4 x 90.7, `partition route`_
   dtu_slice, 7, ECO (busy leaf move), "40,055", +3.3 (flow), 0.0, -2.8 (sign-off FF), 0, 0, 118.6 x 118.8, `partition route`_
   dtu_slice, 8, sign-off, "40,055", +2.0, 0.0, +4.6, 0, 0, 118.6 x 118.8, `partition route`_
   dtu_top, 1, placement, "36,914", -136.6, -152.9, -746.7, , , 253.1 x 585.1, `top placement`_
   dtu_top, 2, placement, "36,716", +6.9, 0.0, +39.3, , , 233.3 x 539.5, `top placement`_
   dtu_top, 3, clock tree, "36,716", +5.8, 0.0, -11.8 (FF), , , 233.3 x 539.5, `top route`_
   dtu_top, 4, global route (estimate before repair), "36,716", -201.5, "-130,944", -59.9 (FF), 0, , 233.3 x 539.5, `top route`_
   dtu_top, 5, detailed route (stopped), "36,716", , , , 0, "15 from the fifth pass on", 233.3 x 539.5, `top route`_
   dtu_top, 6, GDS (four routing passes), "36,716", -198.2, "-150,762", -77.7 (FF), 0, 20, 233.3 x 539.5, `top route`_
   dtu_top, 7, clock tree (wire scaled by 1.3), "36,716", -110.7, "-19,561", -54.7 (FF), , , 233.3 x 539.5, `top route`_
   dtu_top, 8, global route (resistance-aware), "36,716", -114.9, "-19,311", -23.8 (FF), 0, , 233.3 x 539.5, `top route`_
   dtu_top, 9, sign-off (GDS after five routing passes), "36,716", -81.2, "-22,950", -43.0 (FF), 0, 17, 233.3 x 539.5, `top route`_
   dtu_setup, 7, sign-off (clean rebuild), "14,507", +2.8, 0.0, +5.2, 0, 0, 54.4 x 90.7, `third pass`_
   dtu_slice, 9, sign-off (clean rebuild; one ECO round), "40,055", -9.8, -509, +10.0, 0, 0, 118.6 x 118.8, `third pass`_
   dtu_slice, 10, sign-off (two ECO rounds), "40,055", +7.5, 0.0, +10.0, 0, 0, 118.6 x 118.8, `third pass`_
   dtu_top, 10, clock tree, "36,716", -86.0, "-17,398", -60.2 (FF), , , 233.3 x 539.5, `third pass`_
   dtu_top, 11, detailed route (ECO input), "36,716", -62.4, "-6,799", -23.5 (FF), 0, 0, 233.3 x 539.5, `third pass`_
   dtu_top, 12, sign-off (ECO route capped at four passes), "36,716", -16.4, -297, -17.3 (FF), 0, 11, 233.3 x 539.5, `third pass`_
   dtu_setup, 8, sign-off (fourth pass), "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `fourth pass`_
   dtu_setup, 9, sign-off (rebuilt from committed files), "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `seventh pass`_
   dtu_slice, 11, sign-off (fourth pass), "40,055", -5.1, n/r, +10.0, 0, 0, 118.6 x 118.8, `fourth pass`_
   dtu_slice, 12, sign-off (slew repair in the second ECO round), "40,055", -20.9, n/r, +10.1, 0, 0, 118.6 x 118.8, `fourth pass`_
   dtu_slice, 13, sign-off (high-fanout split), "40,055", +4.6, 0.0, +10.0, 0, 0, 118.6 x 118.8, `fourth pass`_
   dtu_slice, 14, sign-off (rebuilt from committed files), "40,055", +4.6, 0.0, +10.0, 0, 0, 118.6 x 118.8, `seventh pass`_
   dtu_top, 13, placement (new RTL), "36,645", -99.0, "-3,205", +39.6, , , 233.3 x 539.5, `fourth pass`_
   dtu_top, 14, clock tree, "36,645", -81.7, -758, -0.7 (FF), , , 233.3 x 539.5, `fourth pass`_
   dtu_top, 15, global route, "36,645", -34.9, -606, -16.8 (FF), 0, , 233.3 x 539.5, `fourth pass`_
   dtu_top, 16, sign-off (finished on the ECO database), "36,639", -25.7, n/r, -28.2 (FF), 0, "1,221 (ECO route)", 233.3 x 539.5, `fourth pass`_
   dtu_top, 17, placement (port registers at pins; density 0.50), "36,639", -122.2, -293.2, +9.7, , , 233.3 x 539.5, `fifth pass`_
   dtu_top, 18, clock tree (stopped in its repair), "36,639", -160.4 before repair, "-120,985", n/r, , , 233.3 x 539.5, `fifth pass`_
   dtu_top, 19, placement (density 0.62), "36,639", -128.9, -326.5, +14.3, , , 233.3 x 539.5, `fifth pass`_
   dtu_top, 20, clock tree (leaves of at most 12 sinks), "36,639", -77.1, -590.9, -8.6 (FF), , , 233.3 x 539.5, `fifth pass`_
   dtu_top, 21, global route, "36,639", -106.3, -874.2, -32.9 (FF), 0, , 233.3 x 539.5, `fifth pass`_
   dtu_top, 22, detailed route (ECO input), "36,639", -85.6, -420.3, -58.9 (FF), 0, 8, 233.3 x 539.5, `fifth pass`_
   dtu_top, 23, sign-off (two ECO rounds), "36,639", -133.0, -369.7, +8.7, 0, 0, 233.3 x 539.5, `fifth pass`_
   dtu_top, 24, clock tree (partition clock pins buffered to the mean), "36,639", -106.8, "-33,540.7", +7.3 (FF), , , 233.3 x 539.5, `sixth pass`_
   dtu_top, 25, global route, "36,639", -44.4, -658.2, -30.9 (FF), 0, , 233.3 x 539.5, `sixth pass`_
   dtu_top, 26, ECO second round (stopped: 446 then 5937 faults), "36,639", , , , , "5,937", 233.3 x 539.5, `sixth pass`_
   dtu_top, 27, sign-off (one ECO round), "36,639", -51.2, "-1,525", -6.7 (FF), 0, 0, 233.3 x 539.5, `sixth pass`_
   dtu_top, 28, clock tree (late-leaf raising; taken out), "36,639", , , , , , 233.3 x 539.5, `seventh pass`_
   dtu_top, 29, ECO first round (clock wires kept; flow mode), "36,639", -67.3, "-2,024.7", +3.7 (FF), 0, 0, 233.3 x 539.5, `seventh pass`_
   dtu_top, 30, sign-off (last ECO round, touched nets only), "36,639", -46.9, "-2,280", +3.7, 0, 0, 233.3 x 539.5, `seventh pass`_
   dtu_top, 31, ECO (west branch raised; buffers to the driver's side; flow report), "36,639", -57.4, "-2,693.7", +7.2 (FF), 0, 0, 233.3 x 539.5, `eighth pass`_
   dtu_top, 32, sign-off (buffers to the partition ends), "36,639", -35.1 (output), -40.0, +11.1, 0, 0, 233.3 x 539.5, `eighth pass`_
   dtu_top, 33, ECO third round (taken out; flow report), "36,639", -72.4, -111.9, +10.1 (FF), 0, 0, 233.3 x 539.5, `eighth pass`_
   dtu_top, 34, clock tree (scan outputs under the east strip), "36,639", -52.4, -328.8, +2.2 (FF), , , 233.3 x 539.5, `ninth pass`_
   dtu_top, 35, global route, "36,639", -33.8, -641.1, -19.7, 0, , 233.3 x 539.5, `ninth pass`_
   dtu_top, 36, detailed route (ECO input), "36,639", , , , 0, 6, 233.3 x 539.5, `ninth pass`_
   dtu_top, 37, ECO first round (buffers piled at partition corners; stopped), "36,639", , , , , 243, 233.3 x 539.5, `ninth pass`_
   dtu_top, 38, ECO two rounds (buffers out at the partition edge; flow report), "36,639", -7.6, -7.6, +8.8 (FF), 0, 0, 233.3 x 539.5, `ninth pass`_
   dtu_top, 39, sign-off (two ECO rounds), "36,639", -7.6, -7.6, +8.7, 0, 0, 233.3 x 539.5, `ninth pass`_
   dtu_top, 40, sign-off (third ECO round; SIGNOFF PASS), "36,639", +17.0, 0.0, +0.7, 0, 0, 233.3 x 539.5, `ninth pass`_
   dtu_top, 41, ECO fourth round (sized buffers at slow partition inputs; flow report), "36,639", +25.2, 0.0, +10.1 (FF), 0, 0, 233.3 x 539.5, `tenth pass`_
   dtu_top, 42, sign-off (fourth ECO round; SIGNOFF PASS; flat timing met), "36,639", +24.7, 0.0, +10.1, 0, 0, 233.3 x 539.5, `tenth pass`_
   dtu_top, 43, "sign-off with the release bars (SIGNOFF PASS at every level, release true)", "36,639", +24.7, 0.0, +10.1, 0, 0, 233.3 x 539.5, `tenth pass`_
   dtu_setup, 10, "sign-off with the release bars (make signoff from a clean checkout; SIGNOFF PASS)", "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `eleventh pass`_
   dtu_slice, 15, "sign-off with the release bars (make signoff from a clean checkout; SIGNOFF PASS)", "40,055", +4.6, 0.0, +10.0, 0, 0, 118.6 x 118.8, `eleventh pass`_
   dtu_top, 44, "sign-off with the release bars (make signoff from a clean checkout; SIGNOFF FAIL: 4 pins over the slew limit)", "36,639", +25.1, 0.0, +11.2, 0, 0, 233.3 x 539.5, `eleventh pass`_
   dtu_top, 45, ECO fourth round (driver of the one net over 290 ps of slew sized up; flow report), "36,639", +25.1, 0.0, +11.5 (FF), 0, 0, 233.3 x 539.5, `twelfth pass`_
   dtu_setup, 11, "sign-off with the release bars (final make signoff, commit f1b9631; SIGNOFF PASS)", "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `twelfth pass`_
   dtu_slice, 16, "sign-off with the release bars (final make signoff, commit f1b9631; SIGNOFF PASS)", "40,055", +4.6, 0.0, +10.0, 0, 0, 118.6 x 118.8, `twelfth pass`_
   dtu_top, 46, "sign-off with the release bars (final make signoff, commit f1b9631; SIGNOFF PASS, release 1.0)", "36,639", +25.1, 0.0, +11.2, 0, 0, 233.3 x 539.5, `twelfth pass`_
   dtu_setup, 12, "sign-off with the release bars (build from an empty folder; SIGNOFF PASS)", "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `thirteenth pass`_
   dtu_slice, 17, "sign-off with the release bars (RTL repairs, build from an empty folder; SIGNOFF PASS)", "40,012", +11.5, 0.0, +9.9, 0, 0, 118.6 x 118.8, `thirteenth pass`_
   dtu_top, 47, ECO first round (full reroute after the RTL repairs; flow report of the second round's input), "37,353", -33.0, "-1,741.5", +4.4 (FF), 0, 0, 233.3 x 539.5, `thirteenth pass`_
   dtu_top, 48, ECO fourth round (path buffers and branch buffer; flow report), "37,353", +25.0, 0.0, +9.6 (FF), 0, 0, 233.3 x 539.5, `thirteenth pass`_
   dtu_top, 49, "sign-off, record run (SIGNOFF PASS)", "37,353", +25.1, 0.0, +9.8, 0, 0, 233.3 x 539.5, `thirteenth pass`_
   dtu_top, 50, "sign-off with the release bars (SIGNOFF PASS, release 1.1)", "37,353", +25.1, 0.0, +9.8, 0, 0, 233.3 x 539.5, `thirteenth pass`_
   dtu_setup, 13, "sign-off with the release bars (make signoff of 6314f61 from a clean checkout; SIGNOFF PASS)", "14,507", +10.5, 0.0, +9.2, 0, 0, 54.4 x 90.7, `fourteenth pass`_
   dtu_slice, 18, "sign-off with the release bars (make signoff of 6314f61 from a clean checkout; SIGNOFF PASS)", "40,012", +10.5, 0.0, +9.9, 0, 0, 118.6 x 118.8, `fourteenth pass`_
   dtu_top, 51, ECO fourth round (make signoff of 6314f61; flow report), "37,353", +10.9, 0.0, +8.1 (FF), 0, 1, 233.3 x 539.5, `fourteenth pass`_
   dtu_top, 52, "sign-off with the release bars (make signoff of 6314f61 from a clean checkout; SIGNOFF FAIL: 1 pin over the slew limit, 1 routing fault)", "37,353", +10.9, 0.0, +8.1, 0, "0 (deck), 1 (router)", 233.3 x 539.5, `fourteenth pass`_

Cells are those of the synthesized netlist of the run. The utilization of the
standard cells over the free core area after placement is 52.5% for the slice
and 55.4% for setup (targets 52% and 54% at the floorplan), from the floorplan
check of run 3 of each partition.

.. _slice placement: slice_placement.rst
.. _setup placement: setup_placement.rst
.. _top placement: top_placement.rst
.. _partition clock and route: partition_clock_route.rst
.. _partition route: partition_route.rst
.. _top route: top_route.rst
.. _third pass: third_pass.rst
.. _fourth pass: fourth_pass.rst
.. _fifth pass: fifth_pass.rst
.. _sixth pass: sixth_pass.rst
.. _seventh pass: seventh_pass.rst
.. _eighth pass: eighth_pass.rst
.. _ninth pass: ninth_pass.rst
.. _tenth pass: tenth_pass.rst
.. _eleventh pass: eleventh_pass.rst
.. _twelfth pass: twelfth_pass.rst
.. _thirteenth pass: thirteenth_pass.rst
.. _fourteenth pass: fourteenth_pass.rst

The testbench, mutation and protocol-model runs that changed the design are
recorded in `function runs`_.

.. _function runs: function_runs.rst
