..
   ============================================================================
   slice_placement.rst  -  placement runs of the depth slice
   ============================================================================

=========================
Depth Slice Placement
=========================

The slice was taken from ORFS synthesis at the WC corner through the project
floorplan, power grid, scan flop swap, global placement, scan stitching,
repair and detailed placement, and timed at SS with ideal clocks.

1  Run 1: inputs used unregistered
-----------------------------------

The first RTL gave 48,807 cells at synthesis and a placed WNS of -137.2 ps
(TNS -315,293 ps) in a core of 127.1 x 127.2 um. The failing endpoints were
fed straight from ``quad_data``, ``rsv_ready``, ``cov_ready`` and ``rst_n``,
which arrive at 70% of the period under the partition budget, so little more
than 250 ps was left for the logic behind them. The synchronous reset also
fanned out to the 512 fast-clear bits. The report lines of this run were not
kept.

The RTL was changed to capture every input in a flop with no logic in front,
to register ``rst_n`` once inside the slice, and to reduce the tile state and
write-buffer logic.

2  Run 2 and run 3
------------------

Run 2 (39,586 cells) missed by 23.4 ps on ``quad_valid`` to ``busy``, the
``plane_retired`` outputs and the SRAM read data into the compare. After a
further RTL pass, run 3 met timing. Its worst paths are listed below.

.. code-block:: text

   Startpoint: u_compare.stage_valid$_SDFF_PN0_
   Endpoint: u_bank_scheduler.g_bank[1].u_buffer.entry_data[3][26]$_DFFE_PP_
                                  1.1   slack (MET)
   check_floorplan: utilization 52.5% of 10793 um2 free (target 52% at the floorplan)
   check_floorplan: chain 0: 1586 flops on clk
   check_floorplan: PASS

The results of the three runs are compared below.

=====  =======  ========  ============  ==============  ==========
Run    Cells    WNS (ps)  TNS (ps)      Core (um)       SLVT share
=====  =======  ========  ============  ==============  ==========
1      48,807   -137.2    -315,293      127.1 x 127.2   17.0%
2      39,586   -23.4     -76.1         118.3 x 118.5   n/r
3      40,057   +1.1      0.0           118.6 x 118.8   15.8%
=====  =======  ========  ============  ==============  ==========

3  Not checked
--------------

The worst path of run 3 is 22 logic levels ending in a write-buffer enable
with a fanout of 64, and the next are the SRAM read data into the compare
(+6.4 ps) and the ``plane_retired`` outputs (+5.4 ps). None has margin for the
clock tree, which has not been built. Hold, routing, IR drop and DRC were not
run.
