..
   ============================================================================
   setup_placement.rst  -  placement runs of the setup partition
   ============================================================================

=========================
Setup Partition Placement
=========================

Setup was taken through the same stages as the slice and timed at SS with
ideal clocks.

1  Run 1: scan enable timed as a functional input
-------------------------------------------------

Run 1 missed by 105.7 ps (TNS -103,675 ps). Every failing path started at
``scan_en``, which the flow leaves free so that shift paths get hold repair.
It was timed with the functional 70% input budget into 2,215 scan-enable pins
through a long buffer chain. In the flow mode the constraint now times
``scan_en`` as in the shift mode, where the scan clock period is 5 ns, so
repair builds a tree that serves the shift mode without holding back the
functional paths. The sign-off modes hold ``scan_en`` by case analysis and are
not changed by this.

2  Run 2 and run 3
------------------

Run 2 missed by 1.1 ps on the ``prim_valid`` input. Run 3, after an RTL pass
on the queue and the input register, met timing.

.. code-block:: text

   Startpoint: u_queue.plane_data[88]$_DFFE_PP_
   Endpoint: plane_data[88] (output port clocked by clk)
                                 17.4   slack (MET)
   check_floorplan: utilization 55.4% of 3980 um2 free (target 54% at the floorplan)
   check_floorplan: PASS

The results of the three runs are compared below.

=====  =======  ========  ============  ============
Run    Cells    WNS (ps)  TNS (ps)      Core (um)
=====  =======  ========  ============  ============
1      14,549   -105.7    -103,675      54.4 x 90.7
2      14,552   -1.1      -2.0          54.3 x 90.7
3      14,509   +17.4     0.0           54.4 x 90.7
=====  =======  ========  ============  ============

3  Not checked
--------------

The clock tree, hold repair, routing, IR drop and DRC were not run.
