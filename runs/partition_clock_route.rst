..
   ============================================================================
   partition_clock_route.rst  -  clock tree and global route of the partitions
   ============================================================================

=====================================
Partition Clock Tree and Global Route
=====================================

The partitions were taken from their placed databases through clock tree
synthesis (``scripts/cts.tcl``) and global routing with two repair rounds
(``scripts/global_route.tcl``), with ``make dtu_setup-grt`` and
``make dtu_slice-grt`` on 4 threads. Timing is at SS with parasitics
estimated from the global routes. The SDC was read in its flow mode, which
leaves ``scan_en`` free so that shift paths get hold repair.

1  Setup partition
------------------

Global routing left no overflow. Before repair, seven output ports missed by
up to 42 ps, because x1 scan flops drove 17.6 fF of port load with a 227 ps
slew; six resizes and one buffer fixed them. Giving each SRAM its own clock
buffer gained nothing (252.3 ps against 249.6 ps on a register leaf), so the
SRAM clock pins hang on the nearest register leaf net.

2  Depth slice
--------------

Global routing left no overflow, but timing after routing was 59.3 ps short
(TNS -49,842 ps). Placement buffers drove 61 to 68 loads across the block with
55 to 70 ps of wire delay, and one repair round reached -28.5 ps. Splitting
every net of more than 24 loads at the clock tree stage added 873 buffers and
took setup to -297 ps over 2,786 endpoints, so that run was stopped and the
change removed. A second repair round after global routing brought the slice
to -7.5 ps on one endpoint.

.. code-block:: text

   Startpoint: quad_valid (input port clocked by clk)
   Endpoint:   busy (three AND5x1 gates take about 190 ps of the 273 ps budget)
   slack -7.5 ps; the capturing register is clocked 21 to 29 ps before the mean arrival

3  Results
----------

The final run of each partition is compared below.

==========  ===========  ============  =========  ========  ===========  =============  ==========
Level       WNS (ps)     TNS (ps)      Hold (ps)  Overflow  Mean clock   Skew (setup)   Run time
==========  ===========  ============  =========  ========  ===========  =============  ==========
dtu_setup   +6.3         0             +15.5      0         223.5 ps     58.4 ps        1 min 49 s
dtu_slice   -7.5         -7.5          +16.0      0         287.0 ps     70.5 ps        11 min 53 s
==========  ===========  ============  =========  ========  ===========  =============  ==========

The clock tree added 203 clock buffers and 683 hold buffers in setup, and
341 clock buffers and 680 hold buffers in the slice. Registers lie within -9
and +15 ps of the mean clock arrival.

4  Failed or not checked
------------------------

Hold at FF, checked in separate sessions outside the flow, fails in both
partitions on the SRAM write-data pins (setup -19.6 ps, TNS -1,183 ps; slice
-18.1 ps, TNS -1,029 ps), because the stage loads only the SS corner and so
repairs hold only there. The next run must repair hold with SS and FF loaded
together. The slice's ``quad_valid`` to ``busy`` path needs an RTL change.
Detailed routing, antenna repair, fill, extraction and the abstracts from the
routed databases were not run.
