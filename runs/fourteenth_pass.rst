..
   ============================================================================
   fourteenth_pass.rst  -  fourteenth pass: make signoff of release 1.1 from
                           a clean checkout
   ============================================================================

=================
Fourteenth Pass
=================

Sign-off is defined as one ``make signoff`` that rebuilds every level from a
clean checkout to GDS, ECOs included, and runs the sign-off command and the
project's checks. The thirteenth pass built and judged release 1.1 in
separate steps. This pass ran the one command on a clean clone of commit
6314f61, the last commit of the thirteenth pass. Both partitions gave SIGNOFF
PASS with the release bars; the top gave SIGNOFF FAIL on two items, one pin
over the slew limit and one routing fault, so release 1.1 is not signed off.
The commits after 6314f61 change only documents and records.

1  The Run
----------

.. code-block:: text

   git clone <repository> clean; cd clean        # commit 6314f61, empty build/
   make -j3 signoff SIGNOFF_FLAGS=--release SIGNOFF_CORES=7 \
        SIGNOFF_CORES_dtu_top=14 CHECKS_THREADS=8

The clone sat beside the locked limits, as the working tree does, so each
level's sign-off compared them. Thread counts are the Makefile's: synthesis,
floorplan and placement 6 threads; from the clock tree on, slice 9, setup 5
and top 10 (``mk/route.mk``). The machine had 15 cores and 48 GB, and nothing
else ran on it but short ``openroad`` sessions of one thread that read the
top's databases (section 3) and, after the sign-offs, the layout pictures
(``scripts/layout_picture.py`` on each level's ``final.def``, as ``make
pictures`` runs it).

Stage end times (UTC, from the files' times), with the start at 20:54:

.. code-block:: text

   level       synthesis  placement  tree    global route  detailed route  ECO rounds               GDS
   dtu_setup   20:54      20:55      20:56   20:56         21:06           21:19 (one)              21:20
   dtu_slice   20:55      21:00      21:04   21:10         21:29           22:01 (two)              22:02
   dtu_top     20:54      22:09      22:17   22:22         22:53           23:32, 23:59, 00:25,     01:02
                                                                           01:00 (four)

   sign-off    dtu_setup 01:02 to 01:08, dtu_slice 01:02 to 01:15 (side by side, 7 threads each),
               dtu_top 01:15 to 01:55 (14 threads)

The top's sign-off failed, so make stopped there and did not run the
project's checks and simulations. They were run afterwards on the same
build folder with the targets that ``make signoff`` calls (section 5).

2  Partitions
-------------

``dtu_setup`` came out of the rebuild identical to the thirteenth pass's
(the same routed netlist and DEF, byte for byte). ``dtu_slice`` came out of
the same synthesized netlist with a slightly different route (final report
setup +10.3 ps SS against +11.2 ps).

.. code-block:: text

   signoff run signoff/dtu_setup.toml -j 7 --release      (started by make)
   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup func +10.5 SS, +89.0 TT, +131.6 FF; shift +428.3 SS     hold +31.5 SS, +18.8 TT, +9.2 FF
     port register skew 11.8 ps SS; clock slew 38.2 ps TT; worst slew 0.257 ns
     IR 0.26% (1.79 mV); power 6.58 mW; DRC 0; LVS pass; mutants 30 of 30, control 20 of 20
     record 49 of 49

   signoff run signoff/dtu_slice.toml -j 7 --release      (started by make)
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     setup func +10.5 SS, +59.3 TT, +83.9 FF; shift +768.1 SS      hold +20.0 SS, +16.5 TT, +9.9 FF
     port register skew 9.3 ps SS; clock slew 36.5 ps TT; worst slew 0.307 ns FF
     IR 0.41% (2.85 mV); power 30.40 mW; DRC 0; LVS pass; mutants 29 of 30, control 20 of 20
     lines and branches 100%; record 49 of 49

3  Top
------

The flow's own reports of the top (``reports/*_summary.txt``; each ECO
round's line is the timing it starts from, on the extraction of the round
before):

.. code-block:: text

   stage                 setup WNS SS   setup TNS SS   hold SS / FF          router faults at the end
   clock tree            -51.6 ps       -1,149.6 ps    +10.7 / -0.1 ps
   global route          -99.9 ps       -3,459.7 ps    -16.8 / -26.0 ps      no overflow
   detailed route        -87.2 ps       -7,028.8 ps    -47.9 / -46.8 ps      3
   ECO 1 (full reroute)  -20.3 ps       -34.6 ps       +16.5 / +1.0 ps       0
   ECO 2                 +16.4 ps       0.0            +23.8 / +10.5 ps      1
   ECO 3                 +15.3 ps       0.0            +24.0 / +9.3 ps       1
   ECO 4 (final)         +10.9 ps       0.0            +23.8 / +8.1 ps       1
   final, TT             +113.0 ps                     +17.5 ps

   thirteenth pass: detailed route -7.4 ps, after the first round -33.0 ps,
   final +25.0 / +9.6 ps, every round 0 faults

The routed top differs from the thirteenth pass's from detailed routing on
(-87.2 ps against -7.4 ps before the first round), and the four rounds
brought it to +10.9 ps.

Two items are left at the end:

- **Slew.** ``_55249_/B`` (OR3x1) reads 334.4 ps at SS against 320 ps, in
  the flow's final report and in sign-off alike. Its net ``net5866`` is
  driven by ``place5866`` (BUFx2_ASAP7_75t_L) at (93.15, 275.94) um, beside
  three AND5x1 loads, and reaches ``_55249_`` 66 um to the west at
  (26.78, 271.62) um. On the third round's extraction the net was under
  290 ps: the fourth round's slew step lists six nets over 290 ps, and this
  is not one of them. In the fourth round's database ``place5866`` stands
  one row higher than in the third round's (y 275.67 to 275.94 um); that
  round's legalization placed the branch buffer ``eco_split_0`` at
  (92.88, 274.32) um and 25 path buffers sized up to BUFx12f. With its
  driver moved, the net was routed again, and no slew check follows the
  fourth round's route.
- **Routing.** One M2 spacing fault on ``setup_plane_data[17]`` at
  (89.197, 228.807) um, 0.04 um east of the east edge of ``u_setup``
  (89.154 um), against the partition's obstructions. The detailed router
  ended the second, third and fourth rounds with this one fault
  (``eco2/reports/eco_drc.rpt`` to ``eco4/reports/eco_drc.rpt``), and the
  ECO stage does not stop on a fault count above zero.

4  Top Sign-off
---------------

.. code-block:: text

   signoff run signoff/dtu_top.toml -j 14 --release --out build/signoff/dtu_top   (started by make)
   SIGNOFF FAIL dtu_top (not signed off): 28 passed; failed: routing, electrical;
     not applicable: frozen, antenna, rebuilt, faults
     electrical: slew/func/SS and slew/shift/SS: 1 pin over; worst _55249_/B 0.3344 ns (at most 0.32);
                 TT 0.2848 ns and FF 0.2876 ns at wire8627/A, 0 pins over; capacitance 13.35 fF FF
                 worst (at most 23.04)
     routing:    rules/Metal_Spacing/M2: 1, setup_plane_data[17] at 89.197 228.807 um
     setup func +10.9 SS, +113.4 TT, +158.2 FF; shift +200.5 SS
     hold  +23.8 SS, +17.5 TT, +8.1 FF
     clocks: port register skew of clk 28.4 ps SS, 25.5 ps TT, 25.4 ps FF (at most 45.5,
             none of 760 over); hclk 43.0 ps SS (at most 100); clock slew 30.4 ps TT
     IR 1.37% (9.59 mV, at most 1.5%); power 144.6 mW; DRC 0 (258 rules); LVS pass
     levels 2 of 2; record 50 of 50 (setup 10.9 ps against the recorded 25.1 ps, within 18.2)
     mutants 27 of 30 (survivors 12, 22, 29), control 20 of 20; lines and branches 100%
     bench: 3.539 quads per cycle at 10% boundary quads; unloaded latency 15 cycles

5  Project Checks and Simulations
---------------------------------

Run after the top's sign-off had failed, in the clean clone on the same build
folder, with the targets that ``make signoff`` calls after the sign-offs:

.. code-block:: text

   make -k checks scan-shift reset-four-state CHECKS_THREADS=8

.. code-block:: text

   vt-share:    highest SLVT share 17.76%, limit 32%: PASS
   sensor-ir:   worst rail drop at u_sensor 0.443% of 0.7 V, limit 1%: PASS
   flat-ir:     worst drop 1.769% of 0.7 V on VDD at u_slice0 (dtu_slice), limit 2.5%: PASS
   flat-timing: worst setup slack 0.0109 ns, worst hold slack 0.0081 ns, limit >= 0 ns; at most
                1 pins over their cell's slew limit, limit 0; least memory derate 10.0%,
                limit >= 10%: FAIL (the pin _55249_/B of section 3, 334.4 ps at SS)
   sensor-skew: worst skew 165.3 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power:  idle 12.4264 mW over workload 113.8490 mW is 10.91%, limit 15%: PASS
   checks: 5 of 6 passed
   scan shift:  PASS, 24 of 24 chains (2,053 shift cycles); setup 4 of 4 (811); slice 4 of 4 (1,843)
   reset check: PASS, 38 signals known

Flat timing by mode and corner, and the worst path across a partition
boundary:

.. code-block:: text

   mode    corner   setup WNS    hold WNS     slew pins
   func    SS       +10.9 ps     +23.8 ps     1
   func    TT       +119.8 ps    +16.6 ps     0
   func    FF       +162.0 ps    +8.1 ps      0
   shift   SS       +200.5 ps    +23.8 ps     1
   shift   TT       +360.0 ps    +16.6 ps     0
   shift   FF       +453.8 ps    +8.1 ps      0

   worst boundary setup  +18.5 ps  func SS  scan_in[16] -> u_slice3/u_plane_cache.entry_data[2][33]/SI
   worst boundary hold   +14.9 ps  func FF  u_control ... cfg_region_density[0] -> u_setup/u_expand.density_table[0]

The memory arcs read 239.8 ps late and 196.2 ps early on the 218 ps read
arc, a derate of 10%.

6  Against the Thirteenth Pass
------------------------------

.. code-block:: text

   figure                          thirteenth pass           fourteenth pass
   dtu_setup                       every sign-off figure the same to the digit
   dtu_slice setup / hold          +11.5 / +9.9 ps           +10.5 / +9.9 ps
   dtu_slice power, IR             30.39 mW, 0.41%           30.40 mW, 0.41%
   dtu_top setup, func SS / TT     +25.1 / +126.8 ps         +10.9 / +113.4 ps
   dtu_top hold, FF                +9.8 ps                   +8.1 ps
   dtu_top worst slew, SS          0.255 ns                  0.334 ns (1 pin over)
   dtu_top routing faults          0                         1
   dtu_top port skew clk, SS       30.6 ps                   28.4 ps
   dtu_top power, IR               144.6 mW, 1.37%           144.6 mW, 1.37%
   flat setup / hold               +8.2 / +9.0 ps            +10.9 / +8.1 ps
   flat slew pins                  0                         1
   SLVT share (highest)            17.90%                    17.76%
   sensor skew                     153.4 ps                  165.3 ps
   idle power                      10.92%                    10.91%

7  What Was Not Run
-------------------

- The project's checks and simulations did not run inside ``make signoff``,
  which stopped at the top's failed sign-off; section 5 ran them as
  separate targets on the same files.
- No repair of the two items was made or run: the slew step and a fault
  check after the last ECO round's route are not in the flow.
- ``make model`` was not run. The DRC deck ran on a sample of windows of
  each die, as in every pass.
