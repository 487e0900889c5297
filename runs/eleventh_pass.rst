..
   ============================================================================
   eleventh_pass.rst  -  eleventh pass: the final make signoff from a clean
                         checkout, on commit 11e4e59
   ============================================================================

==============
Eleventh Pass
==============

One ``make signoff`` from a clean checkout of commit 11e4e59 rebuilt every
level from synthesis in an empty build folder and measured every target of
the specification on the files it built. The design, constraint and flow
files of 11e4e59 are those of the tenth pass's sign-off (commit 697a685);
the commits between change only the Makefile's sign-off order and core
counts and the records.

1  The Run
----------

.. code-block:: text

   git clone <repository> clean; cd clean        # commit 11e4e59, empty build/
   make -j3 signoff SIGNOFF_FLAGS="--release --record" SIGNOFF_CORES=7 \
        SIGNOFF_CORES_dtu_top=14 CHECKS_THREADS=8

The clone sat beside the locked limits, as the working tree does, so that
each level's sign-off compared them (its lock group passes). Thread counts
are the Makefile's: synthesis, floorplan and placement 6 threads; from the
clock tree on, slice 9, setup 5 and top 10 (``mk/route.mk``). The machine
had 15 cores and 48 GB; nothing else ran on it but the two partition
sign-offs noted in section 2 and the runs noted in sections 3 and 4.

The run first gave ``SIGNOFF ERROR: CI and releases compare figures with
the record; write it in a run of your own`` at the partitions' sign-offs,
once every level had reached its GDS: the sign-off command takes
``--release`` and ``--record`` only in separate runs. The same make command
was started again without ``--record`` (``SIGNOFF_FLAGS=--release``); make
found every stage current by the content of its inputs and went on with the
sign-offs. A run of the top's sign-off with ``--record`` on the same files,
to write its figures to ``runs/signoff.csv``, followed (section 3).

Stage end times (UTC, from the files' times), with the start at 20:59:

.. code-block:: text

   level       synthesis  placement  tree    global route  detailed route  ECO rounds               GDS
   dtu_setup   20:59      21:00      21:00   21:01         21:12           21:25 (one)              21:26
   dtu_slice   21:00      21:03      21:05   21:12         21:33           22:05 (two)              22:06
   dtu_top     20:59      22:14      22:24   22:30         23:04           23:44, 00:14, 00:41,     01:12
                                                                           01:09 (four)

The top's floorplan waits for the partitions' abstracts (slice views
written at 22:08). From synthesis to the top's GDS took 4 hours 13
minutes.

2  Partitions
-------------

Both partitions came out of the rebuild with their routed databases'
figures of the seventh pass to the digit (``final_summary.txt``: setup
+10.8 ps SS, hold +9.2 ps FF for ``dtu_setup``; +4.4 ps and +10.0 ps for
``dtu_slice``). Their sign-off runs, started by ``make signoff`` once every
level had reached its GDS:

.. code-block:: text

   signoff run signoff/dtu_setup.toml -j 7 --release      (started by make)
   SIGNOFF PASS dtu_setup: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     lock 2 of 2 (the locked limits compared); record 49 of 49 (every figure as recorded)
     setup func +10.5 SS, +89.0 TT, +131.6 FF; shift +428.3 SS      hold +31.5 SS, +18.8 TT, +9.2 FF
     port register skew 11.8 ps SS (0 of 550 over); clock slew 38.2 ps TT
     worst slew 0.257 ns; IR 0.26% (1.79 mV, VDD); power 6.58 mW; DRC 0; LVS pass
     mutants 30 of 30, control 20 of 20; lines and branches 100%

   signoff run signoff/dtu_slice.toml -j 7 --release
   SIGNOFF PASS dtu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
     lock 2 of 2; record 49 of 49
     setup func +4.6 SS, +68.6 TT, +96.7 FF; shift +738.0 SS       hold +19.9 SS, +16.5 TT, +10.0 FF
     port register skew 14.9 ps SS (0 of 391 over); clock slew 37.0 ps TT
     worst slew 0.258 ns; IR 0.41% (2.87 mV, VDD); power 30.36 mW; DRC 0; LVS pass
     mutants 29 of 30, control 20 of 20; lines and branches 100%

Two runs of the same sign-off with the release bars (``signoff run
signoff/<level>.toml -j 4 --release``, into a folder of their own) were
started on each partition as soon as its views were written, beside the
top's tree and routes, to learn early whether the partitions repeat. Both
gave SIGNOFF PASS with the same figures.

3  Top
------

The top's clock tree stage read the ninth pass's figures to the digit (setup
-52.4 ps, TNS -328.8 ps at SS, hold +2.2 ps at FF). From the global route
on, the figures differ from the ninth pass's on the same files (-81.5 ps
at SS where the ninth pass read -33.8 ps), so some step from the tree on
does not repeat exactly; which one was not traced in this run. The flow's
own reports (``reports/*_summary.txt``; ``eco_in`` is the timing each ECO
round starts from):

.. code-block:: text

   stage                 setup WNS SS   setup TNS SS   hold SS / FF          routing
   clock tree            -52.4 ps       -328.8 ps      +11.1 / +2.2 ps
   global route          -81.5 ps       -765.0 ps      -19.8 / -16.8 ps      no overflow
   detailed route        -22.0 ps       -205.6 ps      -10.1 / -26.7 ps      4 faults, 0 antenna
   ECO 1 (full reroute)  +16.0 ps       0.0            -2.9 / -0.0 ps        0 faults
   ECO 2                 +13.9 ps       0.0            +12.1 / +9.9 ps       631 nets, 0 faults
   ECO 3                 +13.9 ps       0.0            +8.5 / +4.0 ps        14 nets, 0 faults
   ECO 4                 +25.1 ps       0.0            +14.6 / +11.5 ps      301 nets, 0 faults
   (final, TT)           +113.3 ps                     +15.3 ps

   ninth and tenth pass: global route -33.8 ps; detailed route 6 faults;
   after the fourth round +25.2 ps, hold +11.3 / +10.1 ps

The fourth round found the same two slow slice inputs as in the tenth pass
(``u_slice3/scan_in[0]``, setup 51.0 ps and slew 155.8 ps at the pin;
``u_slice3/scan_in[3]``, 67.0 ps and 158.6 ps) and sized 12 buffers to
BUFx12f_ASAP7_75t_SL (11 in the tenth pass).

The flow's own final report (``reports/final_electrical.txt``) already
lists four pins over the 0.32 ns slew limit at SS, on one net: the output
of ``wire14878`` (BUFx2_ASAP7_75t_L at 9.8, 268.9 um), a wire buffer that
the second round's slew repair inserted. After that round's routing the
net read 370.5 ps at its loads (``eco3/reports/eco_in_electrical.txt``);
the third round buffers only detoured nets and the fourth only the slow
partition inputs, and its sizing brought the net to 337.5 ps, not under
the limit. The second round's own input read one pin over (335.8 ps at
``wire7849/A``), which it repaired.

The top's sign-off, started by ``make signoff`` after the partitions'
(``signoff run signoff/dtu_top.toml -j 14 --release``):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 4 pins over; worst _40532_/A 0.3375 ns (at most 0.32),
              _40524_/A 0.3374 ns; slew/shift/SS the same; TT 0.302 ns and FF 0.287 ns pass
   SIGNOFF FAIL dtu_top (not signed off): 29 passed; failed: electrical;
     not applicable: frozen, antenna, rebuilt, faults

   setup func +25.1 SS, +112.4 TT, +153.6 FF; shift +217.3 SS
   hold  +14.6 SS, +15.3 TT, +11.2 FF
   clocks: port register skew of clk 39.6 ps SS, 27.0 ps TT, 21.7 ps FF (at most
           45.5, none of 760 over); hclk 44.1 ps SS (at most 100); clock slew 28.1 ps TT
   IR 1.36% (9.53 mV, VSS); power 144.6 mW; DRC 0 (deck on sampled windows); LVS pass
   levels 2 of 2 (both partitions' runs PASS); record 50 of 50 (every figure
   within the record's tolerance of the tenth pass's)
   mutants 27 of 30, control 20 of 20; lines and branches 100%
   bench: 3.539 quads per cycle at 10% boundary quads; unloaded latency 15 cycles

The run with ``--record`` on the same files, in a folder of its own,
``signoff run signoff/dtu_top.toml -j 4 --record --out
build/signoff-record/dtu_top``, was stopped unfinished after 72 minutes,
in its mutant and DRC groups, beside the checks; ``runs/signoff.csv`` holds the tenth pass's figures of the top,
which the release run's record group found within its tolerance (every
figure within 2%).

4  Project Checks and Simulations
---------------------------------

The top's sign-off failed, so make stopped before the project's checks
(``make signoff`` runs them after the three sign-offs). They were run by
hand on the same files, first ``make checks CHECKS_THREADS=8``, then, since
``checks`` exits non-zero on a failed check and make stops there, ``make
scan-shift reset-four-state`` on its own:

.. code-block:: text

   mode    corner   setup WNS    setup TNS   hold WNS     hold TNS  slew pins
   func    SS          0.0088       0.0000     0.0146       0.0000          4
   func    TT          0.1238       0.0000     0.0153       0.0000          0
   func    FF          0.1644       0.0000     0.0092       0.0000          0
   shift   SS          0.2173       0.0000     0.0187       0.0000          4
   shift   TT          0.4008       0.0000     0.0125       0.0000          0
   shift   FF          0.5058       0.0000     0.0065       0.0000          0

   vt-share     highest SLVT share 18.04% (slice; top 14.74%, setup 14.83%), limit 32%: PASS
   sensor-ir    worst rail drop at u_sensor 0.443%, limit 1%: PASS
   flat-ir      worst drop 1.762% on VSS at u_slice0, limit 2.5%: PASS
   flat-timing  worst setup +8.8 ps, worst hold +6.5 ps; 4 pins over their cell's
                slew limit (the top's net of section 3): FAIL
   sensor-skew  worst skew 127.3 ps over SS, TT, FF, limit 200 ps: PASS
   idle-power   idle 12.47 mW over workload 113.46 mW is 10.99%, limit 15%: PASS
   checks: 5 of 6 passed

   scan shift   PASS: 24 of 24 top chains (2,043 shift cycles), 4 of 4 setup
                (811), 4 of 4 slice (1,842), on the sign-off netlists
   reset check  PASS, 38 signals known

``make handoff`` in the same clean checkout then collected the hand-off
views of these files: 29 files with their manifest, in about 6 minutes
beside the top's record run.

5  Against the Tenth Pass
-------------------------

.. code-block:: text

   figure                          tenth pass            eleventh pass
   dtu_setup, dtu_slice            every sign-off figure the same to the digit
   dtu_top setup, func SS          +24.7 ps              +25.1 ps
   dtu_top hold, FF                +10.1 ps              +11.2 ps
   dtu_top port skew clk, SS       40.1 ps               39.6 ps
   dtu_top worst slew, SS          0.281 ns              0.338 ns (4 pins over 0.32)
   dtu_top power, IR               144.6 mW, 1.36%       144.6 mW, 1.36%
   flat setup / hold               +5.5 / +5.5 ps        +8.8 / +6.5 ps
   flat slew pins                  0                     4 (the same net)
   sensor code to req skew         112.9 ps              127.3 ps
   SLVT share, flat IR, sensor IR  18.04%, 1.762%, 0.443%   the same

The partitions repeat exactly; the top repeats its tree and then differs
in detail, and one wire buffer of the second round's slew repair ends on
the wrong side of the limit.

6  What Was Not Run
-------------------

- The top's ECO was not taken a round further: a round that repairs slew
  at the sign-off's limit on the routed database, sizing up the driver of
  every net with a pin over 0.32 ns at SS (here ``wire14878``, BUFx2 to a
  larger buffer), is the fix, and it changes the flow's files, so it needs
  a run of its own: the fourth round again (about 30 minutes), finish and
  GDS, the three sign-offs and the checks, about 2 hours.
- Which step from the top's tree on does not repeat exactly was not traced.
- ``bash .ci/run`` was not run on commit 11e4e59 (last run on f7fac76).
- ``make mutants``, ``make coverage``, ``make formal``, ``make model`` and
  ``make test-gate-idle`` are not part of ``make signoff`` and were not run
  in this pass; the sign-off's own mutant and coverage groups ran at every
  level (section 2 and 3).
- The DRC deck ran on a sample of windows of each die (the sign-off's
  note: 36 of 60 for setup, 36 of 144 for the slice), as in every pass.
