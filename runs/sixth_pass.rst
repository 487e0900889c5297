..
   ============================================================================
   sixth_pass.rst  -  sixth pass of the top
   ============================================================================

===========
Sixth Pass
===========

The partitions stand as signed off in the fourth pass (both SIGNOFF PASS).
The top was built again from its floorplan on their routed views (``make
dtu_top-clock-report``, then ``make dtu_top-gds``, 8 threads), with the
changes below, each against a fault of the fifth pass.

1  Changes
----------

=============================================  ============================================
Change                                         Fault it answers
=============================================  ============================================
``u_prim.pending`` left to the placer          setup -133.0 ps at SS on every path from it
(``scripts/dtu_top_anchors.tcl``)              (fifth pass, section 4)
Clock buffers at each partition's clock        flat hold -82.4 ps at SS and -62.0 ps at FF
pin, so that its registers arrive with the     from the ``u_slice0`` resolve outputs: the
mean of the top's (``scripts/dtu_top_clock.    slice's registers were clocked 207 ps
tcl``, section Partition insertion)            before the top's relay registers at SS
ECO repair on a signal wire scaled by 1.6      22 slew pins at sign-off; the ECO's repair
(``mk/route.mk``)                              had buffered 10 of 107 slew misses
Port registers moved to nearer leaves on the   port register skew 52.7 ps at SS (20
extracted tree in the ECO (``scripts/          registers over 45.5 ps)
dtu_top_eco.tcl``, ``ECO_PORT_SKEW=38``)
Repair buffers that land on a partition        DPL-0036 in the first ECO of this pass
moved off it before legalisation, and a        (five wire buffers on a partition)
wider reach (``scripts/dtu_top_eco.tcl``)
=============================================  ============================================

2  Partition Clock Pins
-----------------------

The fifth pass's flat timing launched the slice 0 ``rsv_data`` registers at
441.8 ps at SS (early) and captured them at the top's ``relay_data``
registers at 648.8 ps (late). The tree builder skips the one-sink nets from
the partition gates to the partition clock pins, and its balancing left the
partitions' registers early; the top's own registers, behind ten delay
buffers that the builder put on their branch, came about 100 ps later than
the partitions' on the late arrivals of a fresh session on the routed fifth
pass (top mean 635.4 ps; slice 0 pin 338.6 ps plus the view's mean
clock-tree path of 186.0 ps, derated).

The tree script now puts clock buffers at each partition's clock pin until
the pin's arrival plus the mean of the minimum and maximum clock-tree paths
of the partition's SS view comes within half a buffer of the mean arrival
of the top's registers. The tree stage of this pass printed:

.. code-block:: text

   top clock: u_setup registers at about 660.2 ps, 4 buffers, top mean 664.9 ps at SS
   top clock: u_slice0 registers at about 654.6 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice1 registers at about 654.5 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice2 registers at about 663.8 ps, 2 buffers, top mean 664.9 ps at SS
   top clock: u_slice3 registers at about 672.1 ps, 3 buffers, top mean 664.9 ps at SS

The buffers sit at the driver of each pin's net, so the last stretch to the
pin stays as long as before: the pins read 64 to 93 ps of slew at SS in the
tree report. Placing them at the pin is the next change to this step.

A writing session of the slice's FF view without the SDC's derates gave
arcs equal to the fifth pass's to five decimals: the tool writes one
clock-to-output arc a pin, from the longest path, and the derates do not
enter it. On the fifth pass the top's sign-off read 194.6 ps from the slice
clock pin to ``rsv_data[94]`` at FF, where flat timing took 149.3 ps, so
the views stay about 45 ps late for hold at the slice outputs; flat timing
decides hold at the boundary.

3  Clock Tree and Global Route
------------------------------

The tree stage's report (fresh session, placement estimates):

.. code-block:: text

   SS     clk      port skew 53.8 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 26 of 757 port registers over 5%
   TT     clk      port skew 50.5 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 26 of 757 port registers over 5%
   FF     clk      port skew 49.7 ps at u_ingress.lane_word[30]$_DFFE_PP_/CLK, 21 of 757 port registers over 5%
   SS     clock pin slew worst 40.7 ps, 0 register pins over 60 ps

Its repair ended at -106.8 ps at SS (``u_slice3`` to ``scan_out[17]`` in
the flow mode, then ``u_slice0/quad_ready`` to the crossbar's relay
registers over a 266 ps-slew wire) and added 3,382 hold buffers, most of
them on scan inputs. Global route had no overflow and read -44.4 ps of
setup at SS (fifth pass -106.3 ps) and -30.9 ps of hold at FF; detailed
route ended with 3 faults.

4  ECO
------

The first ECO stopped in legalisation (DPL-0036) on five wire buffers that
the repair, on the wider wire, had put on a partition; they are now moved
off the partition first. Its second run moved 96 port registers to nearer
leaves (26 stayed, with no nearer leaf within 25 um, all
``u_ingress.lane_word`` at 57 to 77 ps after the mean), repaired 119 slew
misses with 125 buffers (the fifth pass's first round: 36), setup from
-40.9 ps to +5.6 ps at SS and hold with 469 buffers, and routed every
signal net again to 0 faults.

The second round, on that route's extraction, moved 14 port registers,
buffered 65 nets for slew, sized 10 cells for setup (+7.7 ps) and added 78
hold buffers, and then routed the 1,318 nets that it touched:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 5563.    (start)
   [INFO DRT-0199]   Number of violations = 446.     (first pass)
   [INFO DRT-0199]   Number of violations = 5937.    (second pass)

It was stopped in its third pass. Stopping the run also removed the first
round's database, so the top keeps one round (``ECO2_SETTINGS_dtu_top``
empty), and the ECO was run again from the routed database.
