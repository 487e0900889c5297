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

The first pass of detailed routing took 29.5 minutes on 10 threads (25 GB)
and left 11,742 violations, and the repair passes followed.

4  Not run or not met
---------------------

The top's ECO, fill, extraction, GDS and sign-off run follow the detailed
route and are recorded in the runs table when through. The root gates'
enable paths need a register stage or gates placed beside the slices; the
ingress to crossbar paths need the crossbar's head register nearer its
lanes. Neither was tried in this pass.
