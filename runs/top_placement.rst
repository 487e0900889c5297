..
   ============================================================================
   top_placement.rst  -  placement runs of the top level
   ============================================================================

=====================
Top Level Placement
=====================

The top was synthesized with the partitions and the sensor as black boxes and
placed on the abstracts (LEF and SS Liberty) written from the placed
partitions, one corner per session.

1  Run 1: asynchronous reset into an output budget
--------------------------------------------------

Run 1 missed by 136.6 ps and showed a hold miss of 746.7 ps. The worst path
ran from ``hresetn`` through the AHB slave to ``ahb_hreadyout``.

.. code-block:: text

   Startpoint: hresetn (input port)
   Endpoint: ahb_hreadyout (output port clocked by hclk)
                               -136.6   slack (VIOLATED)

``hresetn`` had a 900 ps ``set_max_delay`` to every endpoint, and OpenSTA took
the port's 900 ps output budget off that bound, which left nothing for the
path. The bound now applies only from ``hresetn`` into the hclk registers, and
the combinational path to ``ahb_hreadyout`` is left without a bound (listed as
open). The sensor's unclocked pins could not be named as start or end points
of a maximum delay, because their Liberty has no arcs to a clock, and are now
bounded with ``-through``.

2  Run 2
--------

Run 2 was on the final RTL with the crossbar merge limit. It met timing at SS
with a die of 235.5 x 541.6 um (aspect 2.30), larger than the planned
200 x 440 um because each slice is 118.6 um square.

.. code-block:: text

   Startpoint: u_control.u_sensor_interface.pm_flag$_SDFF_PN0_
   Endpoint: pm_flag (output port clocked by clk)
                                  6.9   slack (MET)
   check_floorplan: die 235.5 x 541.6 um, aspect 2.30
   check_floorplan: channel u_slice0 to u_slice1: 10.23 um
   check_floorplan: channel u_slice1 to u_slice2: 30.26 um
   check_floorplan: channel u_slice2 to u_slice3: 10.23 um
   check_floorplan: channel setup to slices: 9.99 um
   check_floorplan: chain 23: 807 flops on hclk
   check_floorplan: PASS

The results of the two runs are compared below.

=====  =======  ========  ==========  =========  ===============
Run    Cells    WNS (ps)  TNS (ps)    Hold (ps)  Die (um)
=====  =======  ========  ==========  =========  ===============
1      36,914   -136.6    -152.9      -746.7     253.1 x 585.1
2      36,716   +6.9      0.0         +39.3      235.5 x 541.6
=====  =======  ========  ==========  =========  ===============

3  Not checked
--------------

The abstracts carry no clock latency, because the partitions have no clock
tree yet, so top-level timing into and out of the partitions is an estimate.
Flat timing, the clock tree, routing, the power grid's drop and DRC were not
run. The west column is mostly empty and is to be filled with decap.
