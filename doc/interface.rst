..
   ============================================================================
   interface.rst  -  ports, words, registers and handshakes
   ============================================================================

=====================
Lakebed-DTU Interface
=====================

--------------
1  Conventions
--------------

Every port belongs to ``clk`` unless a table names another clock. All flops
are rising-edge. A valid and ready pair transfers one item at a rising edge of
its clock at which both are high. The design keeps an output valid high, and
its data unchanged, until the item is taken. It places no rule on its inputs,
so a source may change or withdraw an item that has not been taken. Ready and
valid outputs do not depend combinationally on inputs, with two exceptions.
Every core port's ready and valid are forced low from the edge at which
``rst_n`` falls, and ``ahb_hreadyout`` and ``ahb_hresp`` are forced to ready
and OKAY while ``hresetn`` is low (section 3.5).
Reserved bits are ignored on input and driven 0 on output. Bit ranges are
written ``[msb:lsb]``.

----------------
2  dtu_top Ports
----------------

The top-level ports are listed below by interface. The external delays are
those of the Lakebed-DTU Specification, section 8.2.

+-------------------+------+-------+----------+--------+--------------------------------------------------+
| Port              | Dir  | Width | Clock    | Edge   | Description                                      |
+===================+======+=======+==========+========+==================================================+
| ``clk``           | in   | 1     |          | west   | Core clock, 0.909 ns                             |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rst_n``         | in   | 1     | async    | west   | Core reset, active low, asynchronous assert      |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``hclk``          | in   | 1     |          | north  | AHB-Lite clock, 2.0 ns                           |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``hresetn``       | in   | 1     | ``hclk`` | north  | AHB reset, active low, asserted asynchronously   |
|                   |      |       |          |        | and released on ``hclk``                         |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rast_valid``    | in   | 4     | ``clk``  | west   | Bit ``k`` marks lane ``k`` of the beat           |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rast_ready``    | out  | 4     | ``clk``  | west   | All four bits carry the same value               |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rast_quad``     | in   | 192   | ``clk``  | west   | Lane ``k`` at ``[48*k+47:48*k]`` (section 4.3)   |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``prim_valid``    | in   | 1     | ``clk``  | west   | Primitive offered                                |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``prim_ready``    | out  | 1     | ``clk``  | west   | Primitive port open                              |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``prim_data``     | in   | 128   | ``clk``  | west   | Primitive word (section 4.1)                     |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``cov_valid``     | out  | 4     | ``clk``  | east   | Bit ``k`` for coverage lane ``k``                |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``cov_ready``     | in   | 4     | ``clk``  | east   | Bit ``k`` for coverage lane ``k``                |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``cov_data``      | out  | 96    | ``clk``  | east   | Lane ``k`` at ``[24*k+23:24*k]`` (section 4.5)   |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rsv_valid``     | out  | 1     | ``clk``  | east   | Resolve word offered                             |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rsv_ready``     | in   | 1     | ``clk``  | east   | Resolve word taken                               |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rsv_data``      | out  | 128   | ``clk``  | east   | One quad's depth word (section 4.7)              |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``rsv_last``      | out  | 1     | ``clk``  | east   | High with word 2,047 of a bin                    |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``pm_flag``       | out  | 1     | ``clk``  | north  | Registered threshold flag (section 7.2)          |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hsel``      | in   | 1     | ``hclk`` | north  | Slave select                                     |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_haddr``     | in   | 12    | ``hclk`` | north  | Byte address                                     |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_htrans``    | in   | 2     | ``hclk`` | north  | Transfer type                                    |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hwrite``    | in   | 1     | ``hclk`` | north  | Write when 1                                     |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hsize``     | in   | 3     | ``hclk`` | north  | Transfer size                                    |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hburst``    | in   | 3     | ``hclk`` | north  | Ignored                                          |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hprot``     | in   | 4     | ``hclk`` | north  | Ignored                                          |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hmastlock`` | in   | 1     | ``hclk`` | north  | Ignored                                          |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hready``    | in   | 1     | ``hclk`` | north  | Previous transfer complete on the bus            |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hwdata``    | in   | 32    | ``hclk`` | north  | Write data                                       |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hreadyout`` | out  | 1     | ``hclk`` | north  | Slave ready                                      |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hresp``     | out  | 1     | ``hclk`` | north  | 0 OKAY, 1 ERROR                                  |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``ahb_hrdata``    | out  | 32    | ``hclk`` | north  | Read data                                        |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``scan_en``       | in   | 1     |          | south  | Scan shift enable                                |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``test_mode``     | in   | 1     |          | south  | Test mode, opens every clock gate                |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``scan_in``       | in   | 24    |          | south  | Chain inputs (Lakebed-DTU Specification, section |
|                   |      |       |          |        | 6.4)                                             |
+-------------------+------+-------+----------+--------+--------------------------------------------------+
| ``scan_out``      | out  | 24    |          | south  | Chain outputs                                    |
+-------------------+------+-------+----------+--------+--------------------------------------------------+

------------------------
3  Handshakes at the Top
------------------------
3.1  Rasterizer
~~~~~~~~~~~~~~~

The four ``rast_ready`` bits always carry one value. A beat is the set of lanes
with ``rast_valid`` high at an edge where ``rast_ready`` is high, and its lanes
are taken together. Within a beat lane 0 is the oldest, then lanes 1, 2 and 3,
and a lane with ``rast_valid`` low is not part of the beat. ``rast_ready`` is low
while the core is in reset and until a configuration has been applied after
it. Otherwise it is a register that follows the space rule of the Lakebed-DTU
Specification, section 7.6. It is set at an edge only when the bin ends taken
before that edge lead the primitive bin ends consumed by less than 120, so one
more beat can be taken after the lead reaches 120, and the lead never passes
127. The rasterizer may run any number of bins ahead, and the port waits there until
the primitive stream catches up. A kind-3 lane is dropped at ingress and adds 1 to
ERRORS, and the other lanes of its beat proceed.

3.2  Primitives
~~~~~~~~~~~~~~~

A primitive is taken when ``prim_valid`` and ``prim_ready`` are both high, and
two primitives are never taken at consecutive edges. A primitive of kind 1 (bin
end) is consumed by the top. After it ``prim_ready`` stays low until the bin has
been resolved (the count of bins resolved is at least the count of primitive
bin ends) and any pending configuration has been applied. ``prim_ready`` is low
while the core is in reset and until a configuration has been applied after
it. The rasterizer stream and the primitive stream must end the same bins.

3.3  Coverage
~~~~~~~~~~~~~

Each lane has its own valid and ready. Lane ``k`` returns one result for every
kind-0 quad that lane ``k`` delivered, and one bin-end result for every bin end
that it delivered, in the order in which lane ``k`` delivered them. Results of
different lanes are in no fixed order. A bin-end result follows every result of
that bin on every lane. A primitive-end lane and a dropped kind-3 lane produce
no result. A lane held not ready can stall the other lanes, because the slices
return results in their own input order, but no result is lost or reordered.

3.4  Resolve
~~~~~~~~~~~~

After the bin end, ``rsv_data`` carries the 2,048 words of the bin in raster
order of quads, word ``p`` holding quad ``qx = p[5:0]``, ``qy = p[10:6]``.
``rsv_last`` is high with word 2,047. Bins are resolved in the order of their
bin ends. ``rsv_ready`` low stalls the stream without loss, and the next bin's
quads wait in the slices until the stream and the fast clear have ended. A bin
counts as resolved at the edge at which word 2,047 is taken.

3.5  AHB-Lite
~~~~~~~~~~~~~

The slave has zero wait states. An address phase is sampled when ``ahb_hsel``,
``ahb_hready`` and ``ahb_htrans[1]`` are high (NONSEQ or SEQ). IDLE and BUSY
transfers and unselected cycles get OKAY without effect. ``ahb_htrans[0]``,
``ahb_hburst``, ``ahb_hprot`` and ``ahb_hmastlock`` are not read. Registers
are decoded from ``ahb_haddr[11:2]``, and a read returns the whole word. A
write updates the byte lanes below, whatever the alignment, and never gets
ERROR for its size.

=============  ======================================================
``ahb_hsize``  Byte lanes written
=============  ======================================================
0 (byte)       the lane selected by ``ahb_haddr[1:0]``
1 (halfword)   lanes 1 and 0, or 3 and 2 when ``ahb_haddr[1]`` is 1
2 or more      all four lanes
=============  ======================================================

A read that follows a write to the same register returns the written value. An
unmapped offset gets the two-cycle ERROR response (``ahb_hreadyout`` low and
``ahb_hresp`` high, then both high), reads return 0 and writes are ignored. A
write to a read-only register is ignored with OKAY.

From the fall of ``hresetn``, ``ahb_hreadyout`` is high and ``ahb_hresp`` is
OKAY, so every ``hclk`` edge at which ``hresetn`` is low, and the first edge
after it rises, sees the slave ready with OKAY. A response under way when
``hresetn`` falls is abandoned, an ERROR response included, and the first
address phase after ``hresetn`` rises is served normally. ``hresetn`` forces
``ahb_hresp`` to OKAY as it forces ``ahb_hreadyout`` high, because the ERROR
flops clear only at the first edge with ``hresetn`` low (Lakebed-DTU Design
Review, V-1).

---------------
4  Word Formats
---------------

The field positions below are those of the package ``dtu_pkg``.

4.1  Primitive word
~~~~~~~~~~~~~~~~~~~

A primitive word on ``prim_data[127:0]`` has the fields below.

=============  ==============  ===============================================
Bits           Field           Meaning
=============  ==============  ===============================================
``[31:0]``     A               FP32, depth per screen pixel in x
``[63:32]``    B               FP32, depth per screen pixel in y
``[95:64]``    C               FP32, depth at screen (0, 0)
``[103:96]``   region mask     bit ``r`` set for region ``r``
``[106:104]``  depth function  0 to 7 (Lakebed-DTU Specification, section 3.4)
``[107]``      depth write     1 stores the depth of passing samples
``[108]``      kind            0 primitive, 1 bin end
``[127:109]``  reserved        ignored
=============  ==============  ===============================================

A primitive yields one plane per set mask bit, in increasing region order, and
an empty mask yields none. For a bin end no other field is read.

4.2  Converted plane word
~~~~~~~~~~~~~~~~~~~~~~~~~

A plane word on ``plane_data[127:0]`` goes with ``plane_tag[6:0]``, the plane's
sequence number modulo 128 (0 for the first plane after a core reset).

=============  ==============  ================================================
Bits           Field           Meaning
=============  ==============  ================================================
``[42:0]``     C'              two's complement, 2^-40 units
``[82:43]``    A'              two's complement, 2^-40 units per storage sample
``[122:83]``   B'              two's complement, 2^-40 units per storage sample
``[125:123]``  depth function  copied from the primitive
``[126]``      depth write     copied from the primitive
``[127]``      last            last plane of its primitive
=============  ==============  ================================================

4.3  Rasterizer lane word
~~~~~~~~~~~~~~~~~~~~~~~~~

Lane ``k`` of ``rast_quad`` holds the 48-bit word below.

===========  ===========  ====================================================
Bits         Field        Meaning
===========  ===========  ====================================================
``[1:0]``    kind         0 quad, 1 primitive end, 2 bin end, 3 malformed
``[7:2]``    qx           quad column, 0 to 63
``[12:8]``   qy           quad row, 0 to 31
``[16:13]``  mask         sample ``i`` at bit ``i``
``[23:17]``  tag          plane tag of the first plane
``[24]``     split        1 for a boundary quad
``[31:25]``  second tag   plane tag of the second plane (split only)
``[35:32]``  second mask  samples tested against the second plane (split only)
``[36]``     last         last quad of its primitive
``[43:37]``  end tag      tag of the last plane of the primitive
``[47:44]``  reserved     ignored
===========  ===========  ====================================================

For kind 1 only the end tag is read, and for kind 2 no field is read. A quad
with ``last`` = 1 also ends its primitive with the end tag in ``[43:37]``. With
``last`` = 0 the end tag is ignored. With ``split`` = 0 the second tag and mask
are ignored.

4.4  Slice quad word
~~~~~~~~~~~~~~~~~~~~

The top sends ``quad_data[46:0]`` to a slice. Bits ``[43:0]`` are the lane word
and the upper bits are added by the crossbar.

===========  =========  ===========================================
Bits         Field      Meaning
===========  =========  ===========================================
``[43:0]``   lane word  as section 4.3
``[44]``     retire     retire through the end tag after this entry
``[46:45]``  lane       lane that delivered the item
===========  =========  ===========================================

For kind 0, bit 36 stays the rasterizer's last flag and is used only for
coverage, while ``retire`` says whether an end event rides on the entry. Kind 1
always retires. The top never sets ``retire`` on a bin end (kind 2).

The top merges end events by the rules of the Lakebed-DTU Specification,
section 4.4. An event rides on a waiting entry only when
``(end_tag - base) mod 128 <= PLANE_CACHE_ENTRIES``, where ``base`` is the end
tag of the newest event that can no longer be merged, and otherwise it takes
its own slot. It never rides on a bin end, and an entry already offered to the
slice is never changed. The slice input queue merges a kind-1 entry onto its
tail only when at least two entries are stored, the tail is not a bin end, and
the tail carries no end tag yet or the same one.

4.5  Coverage lane word
~~~~~~~~~~~~~~~~~~~~~~~

Lane ``k`` of ``cov_data`` holds the 24-bit word below.

===========  =====  ==========================================================
Bits         Field  Meaning
===========  =====  ==========================================================
``[0]``      kind   0 quad result, 1 bin end
``[6:1]``    qx     copied from the quad
``[11:7]``   qy     copied from the quad
``[15:12]``  pass   samples that passed, ``pass1 | pass2`` for a boundary quad
``[22:16]``  tag    first plane tag
``[23]``     last   copied from the quad
===========  =====  ==========================================================

A bin-end result has every other field 0.

4.6  Slice coverage word
~~~~~~~~~~~~~~~~~~~~~~~~

A slice returns ``cov_data[25:0]``, which is the coverage lane word in
``[23:0]`` and the lane number in ``[25:24]``.

4.7  Resolve word
~~~~~~~~~~~~~~~~~

A resolve word holds the four samples of one quad, sample ``i`` at
``[32*i+31:32*i]``. A cleared quad reads as the clear depth in every sample.
A slice streams its own 512 quads in the same raster order and raises its
``rsv_last`` with its 512th word.

------------------
5  dtu_setup Ports
------------------

The setup partition has the ports below. Every data and handshake port is on
``clk`` and is registered inside the partition.

+--------------------------------+--------+---------+----------------------------------------------------+
| Port                           | Dir    | Width   | Description                                        |
+================================+========+=========+====================================================+
| ``clk``                        | in     | 1       | Gated core clock from its root gate                |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``rst_n``                      | in     | 1       | Synchronous, active low, from the top's            |
|                                |        |         | synchronizer, registered once inside               |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``prim_valid``                 | in     | 1       | Primitive offered (kind 0 only, the top consumes   |
|                                |        |         | bin ends)                                          |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``prim_ready``                 | out    | 1       | Registered, low in the cycle after an accept       |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``prim_data``                  | in     | 128     | Primitive word, bits ``[127:108]`` not read        |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``plane_valid``                | out    | 1       | Plane broadcast, no ready                          |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``plane_tag``                  | out    | 7       | Plane tag                                          |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``plane_data``                 | out    | 128     | Plane word                                         |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``plane_retired0`` to          | in     | 7 each  | Retired-through tag of each slice, a level         |
| ``plane_retired3``             |        |         |                                                    |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``cfg_region_density``         | in     | 16      | ``d[r]`` at ``[2r+1:2r]``                          |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``cfg_region_x``               | in     | 128     | ``X_r`` at ``[16r+15:16r]``, signed                |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``cfg_region_y``               | in     | 128     | ``Y_r`` at ``[16r+15:16r]``, signed                |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``busy``                       | out    | 1       | Registered, high while any primitive or plane is   |
|                                |        |         | inside or ``plane_valid`` is high                  |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``scan_in``, ``scan_out``      | in,    | 4, 4    | Chains, ``scan_out`` tied 0 in RTL                 |
|                                | out    |         |                                                    |
+--------------------------------+--------+---------+----------------------------------------------------+
| ``scan_en``, ``test_mode``     | in     | 1, 1    | Used only by the flow and by a local clock gate    |
+--------------------------------+--------+---------+----------------------------------------------------+

Setup expands one region per cycle. A primitive reaches ``plane_valid`` 9
cycles after its handshake, and each later region of the primitive one cycle
later. ``prim_ready`` is high only when the input register will be free and the
plane queue has room, by the rule of the Lakebed-DTU Specification, section
7.6, so at most 128 planes are inside. The plane rates are given in section 7.4
of the same document. A plane is broadcast only when, for every slice,
``(last_sent_tag - plane_retired_s) mod 128 < PLANE_CACHE_ENTRIES``, counting
planes in the top's broadcast stage as sent. After reset every retired level
and ``last_sent_tag`` are 127. A change of ``plane_retired_s`` at the port
reaches ``plane_valid`` 3 cycles later.

While ``plane_valid`` is low, ``plane_tag`` and ``plane_data`` hold the last
plane sent (``plane_tag`` is 127 after reset). ``busy`` may stay high one cycle
longer than the work inside. Setup registers ``rst_n`` once, so it enters and
leaves reset one cycle after its pin. The region table is sampled in every
cycle and must be stable while ``busy`` is high. Bits ``[127:108]`` of
``prim_data``, the kind bit included, are not read, so a bin end must never
reach setup.

------------------
6  dtu_slice Ports
------------------

Each depth slice has the ports below. Every data and handshake port is on
``clk`` and is registered inside the partition.

+--------------------------+--------+--------+----------------------------------------------------------+
| Port                     | Dir    | Width  | Description                                              |
+==========================+========+========+==========================================================+
| ``clk``                  | in     | 1      | Gated core clock from its root gate                      |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``rst_n``                | in     | 1      | Synchronous, active low, registered once inside          |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``quad_valid``           | in     | 1      | Entry offered                                            |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``quad_ready``           | out    | 1      | At most one entry taken per cycle                        |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``quad_data``            | in     | 47     | Slice quad word (section 4.4)                            |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``plane_valid``          | in     | 1      | Plane arriving, always taken                             |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``plane_tag``            | in     | 7      | Plane tag, in sequence                                   |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``plane_data``           | in     | 128    | Plane word                                               |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``plane_retired``        | out    | 7      | Registered retired-through tag, 127 after reset          |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``cov_valid``            | out    | 1      | Result offered                                           |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``cov_ready``            | in     | 1      | Result taken                                             |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``cov_data``             | out    | 26     | Slice coverage word, results in the slice's input order  |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``rsv_valid``            | out    | 1      | Resolve word offered                                     |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``rsv_ready``            | in     | 1      | Resolve word taken                                       |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``rsv_data``             | out    | 128    | Resolve word                                             |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``rsv_last``             | out    | 1      | High with the slice's 512th word                         |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``cfg_clear_depth``      | in     | 32     | Clear depth in force, changes only while                 |
|                          |        |        | ``resolve_hold`` is high and the slice is not resolving  |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``cfg_slice_id``         | in     | 2      | Tied 0 to 3 by the top, sets the resolve order           |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``resolve_hold``         | in     | 1      | A resolve starts only in a cycle after one with          |
|                          |        |        | ``resolve_hold`` low                                     |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``resolve_started``      | out    | 1      | Registered, toggles at the start of every resolve        |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``busy``                 | out    | 1      | Registered, high while anything is in the queue,         |
|                          |        |        | pipeline, buffers, results or resolve                    |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``stat_access``          | out    | 1      | One-cycle pulse per access issued (a boundary quad       |
|                          |        |        | issues two)                                              |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``stat_read``            | out    | 1      | One-cycle pulse per SRAM read of a depth test (resolve   |
|                          |        |        | reads are not counted)                                   |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``scan_in``,             | in,    | 4, 4   | Chains, ``scan_out`` tied 0 in RTL                       |
| ``scan_out``             | out    |        |                                                          |
+--------------------------+--------+--------+----------------------------------------------------------+
| ``scan_en``,             | in     | 1, 1   | As setup                                                 |
| ``test_mode``            |        |        |                                                          |
+--------------------------+--------+--------+----------------------------------------------------------+

A slice registers ``rst_n`` once, so it leaves reset one cycle after its pin,
and ``quad_ready`` is low for that cycle. For an unloaded quad ``cov_valid``
rises 7 cycles after the quad handshake, and 8 cycles after it for a boundary
quad. A kind-1 entry returns no result, a kind-0 entry returns one, and a
kind-2 entry returns its bin-end result after every older entry of the slice
has its result. The resolve port gives at most one word every second cycle.

---------------
7  Sensor Macro
---------------

``thermal_droop_sensor`` (``u_sensor``) is a hard macro of 12 x 10 um with its
signal pins on M4 on its north edge. Its Liberty views at SS, TT and FF have no
clock arcs. Its ports are listed below.

================  ======  =====  =================================================================
Port              Dir     Width  Description
================  ======  =====  =================================================================
``code``          out     10     Reading, stable before ``req`` rises and held until ``ack`` rises
``req``           out     1      Request of the four-phase handshake
``ack``           in      1      Acknowledge, driven by a register on ``clk``
``VDD``, ``VSS``  supply  1, 1   Supplies
================  ======  =====  =================================================================

7.1  Sensor handshake
~~~~~~~~~~~~~~~~~~~~~

The handshake is unclocked and four-phase: ``req`` rises with a code held,
``ack`` rises, ``req`` falls, ``ack`` falls. ``req`` passes a two-flop
synchronizer on the ungated ``clk``, a ``captured`` flop follows the
synchronized ``req``, and ``ack`` is a register that follows ``captured``.
Counting the first ``clk`` edge that samples ``req`` high as edge 1, the
synchronized ``req`` rises at edge 2, ``code`` is captured at edge 3 and
``ack`` rises at edge 4. Counted in the same way from the first edge that
samples ``req`` low, ``ack`` falls at edge 4, two ``clk`` cycles after the
synchronized ``req`` falls. A code is captured only at an edge where the
synchronized ``req`` is high and ``captured`` and ``ack`` are low, so no code
is captured at the edge that raises ``ack`` or while ``ack`` is high, and
``code`` may change as soon as the sensor sees ``ack``. During a core reset
``captured`` and ``ack`` follow the synchronized ``req`` without capturing, so
a ``req`` still high when the reset ends is already acknowledged, and the
next capture waits for ``req`` to fall and rise again. The skew between
``code`` and ``req`` at the synchronizer must be at most 200 ps.

7.2  Threshold flag
~~~~~~~~~~~~~~~~~~~

``pm_flag`` is a registered output on ``clk``. It is high while a reading has
been captured since the last core reset and the last reading is at or above
the threshold in force, and low during and after a core reset until the next
such reading. It follows a new reading or a new threshold one ``clk`` cycle
later. The threshold in force changes only when a configuration is applied
(section 8.1).

------------
8  Registers
------------

The registers are word-wide at the byte offsets below. Every offset not listed
is unmapped.

==========  ============================  ===========  ===========  =========================================
Offset      Name                          Access       Reset        Description
==========  ============================  ===========  ===========  =========================================
0x000       ID                            RO           0x4454_0100  Constant
0x004       CONTROL                       WO, reads 0  0            Configuration transfer control
0x008       STATUS                        RO           see 8.2      Core and transfer status
0x00C       CLEAR_DEPTH                   RW           0xFFFF_FFFF  Clear depth
0x010       PM_THRESHOLD                  RW           0x0000_03FF  Threshold of ``pm_flag``
0x014       REGION_DENSITY                RW           0            Density of every region
0x020 + 4r  REGION_ORIGIN_r (r = 0 to 7)  RW           0            Origin of region ``r``
0x040       SENSOR                        RO           0            Last reading
0x044       BINS                          RO           0            Bins resolved
0x048       QUADS                         RO           0            Quads accepted (kind 0)
0x04C       ACCESSES                      RO           0            Sum of ``stat_access`` of the four slices
0x050       READS                         RO           0            Sum of ``stat_read`` of the four slices
0x054       ERRORS                        RO           0            Malformed lanes dropped
==========  ============================  ===========  ===========  =========================================

The fields of each register are listed below. Bits not listed are reserved,
read 0 and ignore writes.

+------------------+------------+----------------+------------------------------------------------------+
| Register         | Bits       | Field          | Description                                          |
+==================+============+================+======================================================+
| ID               | [31:0]     | ID             | 0x4454_0100                                          |
+------------------+------------+----------------+------------------------------------------------------+
| CONTROL          | [0]        | APPLY          | Writing 1 starts a configuration transfer (section   |
|                  |            |                | 8.1). It acts only in a write that includes byte     |
|                  |            |                | lane 0 with bit 0 set. Writing 0 has no effect.      |
+------------------+------------+----------------+------------------------------------------------------+
| STATUS           | [0]        | CORE_RESET     | 1 while the core is in reset, seen through a         |
|                  |            |                | synchronizer                                         |
+------------------+------------+----------------+------------------------------------------------------+
| STATUS           | [1]        | TRANSFER_BUSY  | Transfer request or acknowledge high, and 1 for the  |
|                  |            |                | 7 ``hclk`` cycles after ``hresetn`` rises            |
+------------------+------------+----------------+------------------------------------------------------+
| STATUS           | [2]        | APPLY_PENDING  | APPLY written while a transfer was busy, cleared     |
|                  |            |                | when its transfer starts                             |
+------------------+------------+----------------+------------------------------------------------------+
| STATUS           | [3]        | PM_FLAG        | ``pm_flag``, synchronized                            |
+------------------+------------+----------------+------------------------------------------------------+
| CLEAR_DEPTH      | [31:0]     | DEPTH          | Depth of a cleared quad                              |
+------------------+------------+----------------+------------------------------------------------------+
| PM_THRESHOLD     | [9:0]      | THRESHOLD      | Readings at or above it set ``pm_flag``              |
+------------------+------------+----------------+------------------------------------------------------+
| REGION_DENSITY   | [2r+1:2r]  | D_r            | Density shift of region ``r``, 3 is applied as 2     |
+------------------+------------+----------------+------------------------------------------------------+
| REGION_ORIGIN_r  | [15:0]     | X              | ``X_r``, signed screen pixels                        |
+------------------+------------+----------------+------------------------------------------------------+
| REGION_ORIGIN_r  | [31:16]    | Y              | ``Y_r``, signed screen pixels                        |
+------------------+------------+----------------+------------------------------------------------------+
| SENSOR           | [9:0]      | CODE           | Last code captured                                   |
+------------------+------------+----------------+------------------------------------------------------+
| SENSOR           | [16]       | VALID          | A reading has been captured since core reset         |
+------------------+------------+----------------+------------------------------------------------------+
| SENSOR           | [31:24]    | COUNT          | Readings captured since core reset, modulo 256       |
+------------------+------------+----------------+------------------------------------------------------+
| BINS             | [15:0]     | COUNT          | Bins resolved since core reset, wraps                |
+------------------+------------+----------------+------------------------------------------------------+
| QUADS            | [31:0]     | COUNT          | Quads accepted since core reset, wraps               |
+------------------+------------+----------------+------------------------------------------------------+
| ACCESSES         | [31:0]     | COUNT          | Accesses issued since core reset, two for a boundary |
|                  |            |                | quad, wraps                                          |
+------------------+------------+----------------+------------------------------------------------------+
| READS            | [31:0]     | COUNT          | SRAM reads of depth tests since core reset, resolve  |
|                  |            |                | reads excluded, wraps                                |
+------------------+------------+----------------+------------------------------------------------------+
| ERRORS           | [15:0]     | COUNT          | Malformed lanes dropped since core reset (0 to 4 per |
|                  |            |                | beat), wraps                                         |
+------------------+------------+----------------+------------------------------------------------------+

8.1  Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~~~~~~

CLEAR_DEPTH, PM_THRESHOLD, REGION_DENSITY and the eight REGION_ORIGIN registers
form the configuration. The core works on an active copy, which changes only
when a transfer is applied. A transfer loads an image of the registers when it
starts, holds it until the core acknowledges, and the core applies the whole
image at a bin boundary. A bin is open from the moment the primitive port
opens until that bin has been resolved after its primitive bin end. A transfer
that reaches the core while the port is still closed after a core reset is
applied at once, and any other transfer is applied at the end of the open bin,
before the port opens again. A transfer starts on an APPLY write when none is
busy, or when the core needs a configuration after its own reset and ``hclk``
sees the core out of reset. No transfer starts while STATUS.TRANSFER_BUSY is 1,
which includes the 7 ``hclk`` cycles after ``hresetn`` rises. A transfer sends
the registers as they are when it starts. An APPLY written while a transfer is
busy sets APPLY_PENDING, and one further transfer starts when the busy one
ends, with an image taken at that moment. Several such writes give one further
transfer. An APPLY written while STATUS.TRANSFER_BUSY is 1, the 7 cycles after
``hresetn`` included, sets APPLY_PENDING.

While a transfer waits in the core, no slice starts the resolve of a bin
later than the latest one that a slice had started when the transfer arrived,
and the transfer is applied only when no resolve is in
progress. Every bin therefore resolves to one clear depth, the one in force
when its resolve starts.

8.2  Status
~~~~~~~~~~~

The registers fed by the core (SENSOR, BINS, QUADS, ACCESSES, READS and
ERRORS) reach the bus through repeated snapshots, so a read returns a whole
value that lags the core. An event reaches the core's counters two ``clk``
cycles after it happens, and a register read reflects every event older than
16 ``hclk`` cycles before its address phase, at the clock periods of the
Lakebed-DTU Specification, section 6.1. STATUS.CORE_RESET and STATUS.PM_FLAG pass synchronizers.
Counters count from the last core reset and wrap.

While ``hclk`` sees the core in reset, STATUS.CORE_RESET reads 1,
STATUS.TRANSFER_BUSY and STATUS.APPLY_PENDING keep showing the AHB side's
transfer state, STATUS.PM_FLAG reads 0 once the low ``pm_flag`` has passed its
synchronizer, and SENSOR, BINS, QUADS, ACCESSES, READS and ERRORS read 0, all
with zero wait states. After ``hresetn`` rises these six registers read 0 for
at most 24 ``hclk`` cycles at those clock periods, and then show the core's
values again.

Once every result of the traffic has been returned, ACCESSES equals QUADS plus
the number of boundary quads accepted. READS depends on which read shortcuts the
slices take, so only ``READS <= ACCESSES`` is fixed.

----------------------
9  Resets at the Ports
----------------------

The ports behave as follows around a reset of each domain.

+------------------------+------------------------------------------------------------------------+
| Event                  | Behaviour at the ports                                                 |
+========================+========================================================================+
| ``rst_n`` falls        | From that edge no core port takes or offers an item, so                |
|                        | ``rast_ready``, ``prim_ready``, ``cov_valid`` and ``rsv_valid`` are    |
|                        | low. ``pm_flag`` goes low. Results and resolve words of the bin in     |
|                        | progress are lost.                                                     |
+------------------------+------------------------------------------------------------------------+
| Core reset released    | The synchronized reset releases after two ``clk`` edges.               |
|                        | ``rast_ready`` and ``prim_ready`` stay low until a configuration from  |
|                        | the AHB registers has been applied, after which a beat or primitive in |
|                        | the first open cycle is taken normally.                                |
+------------------------+------------------------------------------------------------------------+
| ``hresetn`` low        | ``ahb_hreadyout`` is high and ``ahb_hresp`` OKAY (section 3.5),        |
|                        | registers return to their defaults, accesses have no effect. The core  |
|                        | keeps running on its active configuration and its ports are not        |
|                        | affected.                                                              |
+------------------------+------------------------------------------------------------------------+
| ``hresetn`` released   | The first address phase is served. STATUS.TRANSFER_BUSY reads 1 for 7  |
|                        | ``hclk`` cycles while the handshake settles. The core loads nothing    |
|                        | until the next APPLY write or its own reset, except in the case of     |
|                        | section 10 (AHB reset during a configuration transfer). A core that    |
|                        | still waits for its first configuration after its own reset asks again |
|                        | once the handshake has settled, and that transfer carries the          |
|                        | registers as they are then.                                            |
+------------------------+------------------------------------------------------------------------+

----------------------
10  Requests That Meet
----------------------

The outcome of each case where requests meet on one address or resource is
listed below. Where the order is free, the table says so, and the testbench
must accept every order listed.

+--------------------------------+----------------------------------------------------------------+
| Case                           | Outcome                                                        |
+================================+================================================================+
| Two quads to one word in one   | Performed in lane order. The second sees the first's write,    |
| beat                           | and each returns its own result on its own lane.               |
+--------------------------------+----------------------------------------------------------------+
| Two quads to one word in       | Performed in beat order, the second seeing the first's write,  |
| consecutive beats              | whether the write is still in the pipeline or in a write       |
|                                | buffer.                                                        |
+--------------------------------+----------------------------------------------------------------+
| Both accesses of a boundary    | First mask against the first plane, then second mask against   |
| quad                           | the second plane, which sees the first's result. One result    |
|                                | with ``pass1 | pass2`` and one write. A sample set in both     |
|                                | masks is tested twice in that order.                           |
+--------------------------------+----------------------------------------------------------------+
| Quad whose mask is 0           | Pass mask 0, storage unchanged, one result. It counts in QUADS |
|                                | and ACCESSES.                                                  |
+--------------------------------+----------------------------------------------------------------+
| Bin end with quads in flight   | The bin end waits until every older quad of every slice has    |
|                                | its result. Its bin-end result follows them, and the resolve   |
|                                | stream shows every older write.                                |
+--------------------------------+----------------------------------------------------------------+
| Bin end and quads in one beat  | Lanes below the bin end belong to the ending bin and lanes     |
|                                | above it to the next one.                                      |
+--------------------------------+----------------------------------------------------------------+
| New bin during resolve         | Its quads wait in the slice input queues until the resolve     |
|                                | stream and the fast clear have ended, then see a cleared bin.  |
|                                | ``rast_ready`` falls when the queues are full.                 |
+--------------------------------+----------------------------------------------------------------+
| Two bin ends with no quad      | The second bin resolves to 2,048 words of one clear depth, the |
| between                        | one in force when its resolve starts. A transfer that waits    |
|                                | for the end of the open bin is applied before a later bin      |
|                                | starts its resolve, so that bin shows the new clear depth      |
|                                | even before its primitive port opens.                          |
+--------------------------------+----------------------------------------------------------------+
| Primitives after a primitive   | Not taken until the bin has been resolved and any pending      |
| bin end                        | configuration applied.                                         |
+--------------------------------+----------------------------------------------------------------+
| AHB write to a register the    | Changes only the AHB register. The core keeps its active copy  |
| core uses                      | until the next transfer is applied at a bin boundary.          |
+--------------------------------+----------------------------------------------------------------+
| APPLY while a transfer is in   | APPLY_PENDING is set and one further transfer starts when the  |
| progress                       | current one ends, with the registers at that moment.           |
+--------------------------------+----------------------------------------------------------------+
| Transfer arriving while a bin  | Held in the core and applied when the bin has been resolved    |
| is open                        | after its primitive bin end, before the primitive port opens   |
|                                | again. The port counts as an open bin even before its first    |
|                                | primitive.                                                     |
+--------------------------------+----------------------------------------------------------------+
| Status read during a core      | STATUS.CORE_RESET reads 1, TRANSFER_BUSY and APPLY_PENDING     |
| reset                          | show the transfer state, PM_FLAG reads 0 and SENSOR to ERRORS  |
|                                | read 0, with no wait state (section 8.2).                      |
+--------------------------------+----------------------------------------------------------------+
| Sensor reading against a       | The read shows the previous or the new reading, each whole,    |
| register read                  | because the status crossing moves snapshots. The order is      |
|                                | free.                                                          |
+--------------------------------+----------------------------------------------------------------+
| Sensor reading during a core   | Not captured. ``ack`` follows the synchronized ``req``, and    |
| reset                          | the next capture waits for ``req`` to fall and rise again.     |
+--------------------------------+----------------------------------------------------------------+
| Core reset during a            | The transfer in flight is acknowledged without being applied.  |
| configuration transfer         | Once ``hclk`` sees the core out of reset, a new transfer       |
|                                | carries the current registers and is applied at the first bin  |
|                                | boundary. No partial image is applied.                         |
+--------------------------------+----------------------------------------------------------------+
| AHB reset during a             | The core loads nothing, except when it reaches a bin boundary  |
| configuration transfer         | in the few ``clk`` cycles (about three) before it sees the     |
|                                | request fall. It then applies the held image, which keeps the  |
|                                | register values from before the reset. The defaults are never  |
|                                | sent by an AHB reset alone.                                    |
+--------------------------------+----------------------------------------------------------------+
| AHB access while ``hresetn``   | No effect, ``ahb_hreadyout`` high, OKAY.                       |
| is low                         |                                                                |
+--------------------------------+----------------------------------------------------------------+
| ``hresetn`` falling inside an  | The response is abandoned. Every edge with ``hresetn`` low     |
| ERROR response                 | sees ready and OKAY (section 3.5).                             |
+--------------------------------+----------------------------------------------------------------+
| Beat offered in the cycle      | Not taken.                                                     |
| ``rst_n`` falls                |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Kind-3 lane                    | Dropped at ingress and counted in ERRORS. Other lanes of the   |
|                                | beat proceed.                                                  |
+--------------------------------+----------------------------------------------------------------+
| Reserved bits                  | Ignored in the lane word, the primitive word and register      |
|                                | writes.                                                        |
+--------------------------------+----------------------------------------------------------------+
| Fields not read                | A kind-1 lane is read only for its end tag, a kind-2 lane and  |
|                                | a primitive bin end for nothing. With ``last`` = 0 the end tag |
|                                | is ignored. With ``split`` = 0 the second tag and mask are     |
|                                | ignored.                                                       |
+--------------------------------+----------------------------------------------------------------+
| Density 3                      | Applied as 2.                                                  |
+--------------------------------+----------------------------------------------------------------+
| NaN in A, B or C               | Converts to 0.                                                 |
+--------------------------------+----------------------------------------------------------------+
| Infinity or magnitude of at    | Saturates to +/-(2^47 - 1) units, and the plane coefficients   |
| least 128 in A, B or C         | then saturate as in the Lakebed-DTU Specification, section     |
|                                | 3.2.                                                           |
+--------------------------------+----------------------------------------------------------------+
| Primitive with an empty region | Consumed, no plane, no tag used.                               |
| mask                           |                                                                |
+--------------------------------+----------------------------------------------------------------+
| Unmapped AHB offset            | Two-cycle ERROR, read data 0, write ignored.                   |
+--------------------------------+----------------------------------------------------------------+
| Write to a read-only register  | Ignored, OKAY.                                                 |
+--------------------------------+----------------------------------------------------------------+
| Byte, halfword or oversized    | Byte lanes as in section 3.5, OKAY. An APPLY needs byte lane 0 |
| AHB write                      | with bit 0 set.                                                |
+--------------------------------+----------------------------------------------------------------+
| Counter overflow               | Wraps to 0.                                                    |
+--------------------------------+----------------------------------------------------------------+
| One coverage lane held not     | Other lanes may stall behind it. No result is lost or          |
| ready                          | reordered.                                                     |
+--------------------------------+----------------------------------------------------------------+
| Quad or end tag outside the    | A tag that does not belong to a primitive sent in order, a     |
| primitive order                | second end event for a primitive, or an end event missing for  |
|                                | a primitive, is not checked and the outcome is not specified.  |
|                                | The testbench must not send it.                                |
+--------------------------------+----------------------------------------------------------------+
