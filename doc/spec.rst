..
   ============================================================================
   spec.rst  -  architecture, sizes and rules of the depth-test unit
   ============================================================================

=========================
Lakebed-DTU Specification
=========================

---------
1  Design
---------

Lakebed-DTU is the depth-test backend of one render pipe of a headset GPU. It
holds one bin of 128 x 64 samples of 32-bit unsigned fixed-point depth. Setup
converts FP32 depth planes into fixed-point planes for each region of a
foveated view and broadcasts them to four depth slices. The rasterizer sends
up to four quads per cycle, each of 2 x 2 samples, and every quad is tested and
updated against the stored depth in the slice that owns it. A pass mask is
returned for every quad, and at the end of a bin the resolved depth is streamed
out and the bin is cleared for the next one. The design is built in the ASAP7
PDK at 1.1 GHz (0.909 ns at SS, 0.63 V, 100 C) as a top level with two kinds of
hardened partition.

The levels and instances below are used under these names in RTL, scripts and
sign-off configurations.

===============  =============  ============================  =============  =======================================
Level            Module         Instances                     Planned cells  Memories
===============  =============  ============================  =============  =======================================
Top              ``dtu_top``    1                             12,000         ``thermal_droop_sensor`` (``u_sensor``)
Setup partition  ``dtu_setup``  ``u_setup``                   20,000         2 x ``fakeram7_128x64``
Depth slice      ``dtu_slice``  ``u_slice0`` to ``u_slice3``  22,000 each    2 x ``fakeram_256x128`` each
Total                                                         120,000        10 SRAMs, 1 sensor macro
===============  =============  ============================  =============  =======================================

The cell counts are planned values, to be confirmed by the first synthesis run.
The one sizing parameter is ``PLANE_CACHE_ENTRIES`` of ``dtu_slice``, planned
at 8. After the first synthesis it is set between 8 and 16 to bring the total
nearest 120,000 cells. The value comes from ``dtu_pkg`` and the top
instantiates the partitions without a parameter override. A value below 8 or
above 16 stops elaboration, because the slice then instantiates a module named
``plane_cache_entries_out_of_range`` that does not exist (section 4.3 gives the
reasons for both limits).

1.1  Units
~~~~~~~~~~

The design contains the units listed below, grouped by level.

+--------------+------------------------+--------------------------------------------------------------+
| Level        | Unit                   | Function                                                     |
+==============+========================+==============================================================+
| Top          | Rasterizer ingress     | Registers the four lanes on the ungated clock and drops      |
|              |                        | malformed beats.                                             |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Quad crossbar          | Routes every quad to its slice in lane and beat order, adds  |
|              |                        | the lane number, and delivers primitive-end and bin-end      |
|              |                        | events to all four slices.                                   |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Primitive ingress      | Passes primitives to setup and consumes primitive bin ends   |
|              |                        | (section 4.5).                                               |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Plane broadcast stage  | One register stage between setup and the four slices.        |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Coverage merge         | Returns each result on the lane that delivered its quad, in  |
|              |                        | that lane's order.                                           |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Resolve mux            | Takes resolve words from the owning slice in bin raster      |
|              |                        | order.                                                       |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Control                | AHB-Lite slave, registers, configuration and status          |
|              |                        | crossings, sensor interface and threshold flag.              |
+--------------+------------------------+--------------------------------------------------------------+
| Top          | Clock and reset        | Root clock gates, one per partition, and the core reset      |
|              |                        | synchronizer.                                                |
+--------------+------------------------+--------------------------------------------------------------+
| Setup        | Region expansion       | One region of a primitive per cycle.                         |
+--------------+------------------------+--------------------------------------------------------------+
| Setup        | Converter              | FP32 to fixed point with density scaling and re-origin.      |
+--------------+------------------------+--------------------------------------------------------------+
| Setup        | Plane queue            | 128 planes, a register bypass and a prefetched head, backlog |
|              |                        | in the two SRAMs.                                            |
+--------------+------------------------+--------------------------------------------------------------+
| Setup        | Broadcast reader       | Sends a plane only when every slice has a free cache entry.  |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Input queue            | Holds quads and events in slice order.                       |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Plane cache            | A window of PLANE_CACHE_ENTRIES resident planes.             |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Evaluator              | Four sample depths per access, in two stages.                |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Tile and clear state   | Per-tile min, max and valid, and one cleared bit per quad.   |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Order unit             | In-flight table by word and by tile, split of boundary quads |
|              |                        | into two accesses.                                           |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Bank scheduler         | One operation per bank per cycle, reads first, a write       |
|              |                        | buffer per bank.                                             |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Compare and forward    | Depth test, select and forwarding into the next access.      |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Result stage           | Merges the two halves of a boundary quad into one result.    |
+--------------+------------------------+--------------------------------------------------------------+
| Slice        | Resolve and fast clear | Streams the 512 words of the slice and clears its state.     |
+--------------+------------------------+--------------------------------------------------------------+

------------------
2  Storage Mapping
------------------

A quad is addressed inside the bin by ``qx[5:0]`` and ``qy[4:0]``, so the bin
holds 64 x 32 = 2,048 quads and every slice holds 512. Each quad is one 128-bit
word in one of the two banks (SRAMs) of its slice. The fields are computed as
follows.

================  ====  ==============================
Field             Bits  Definition
================  ====  ==============================
Slice ``s``       2     ``{qy[0]^qx[1], qx[0]^qy[1]}``
Bank ``b``        1     ``qx[1]^qy[1]^qx[2]^qy[2]``
Word ``w``        8     ``{qy[4:1], qx[5:2]}``
Tile ``t``        5     ``{qy[4:3], qx[5:3]}``
Fast-clear index  9     ``{b, w}``
================  ====  ==============================

Sample ``i = ix + 2*iy`` of a quad (``ix`` and ``iy`` 0 or 1) is storage sample
``sx = 2*qx + ix``, ``sy = 2*qy + iy``, and it occupies bits
``[32*i+31 : 32*i]`` of the word. Mask bit ``i`` always refers to sample ``i``.

2.1  Spread over the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~

An aligned 2 x 2 block of quads has fixed ``qx[1]`` and ``qy[1]`` while
``qx[0]`` and ``qy[0]`` take all four combinations. The slice bits
``qx[0]^qy[1]`` and ``qy[0]^qx[1]`` then also take all four combinations, so the
block covers the four slices once each. Any four consecutive quads along a row
have ``qx`` values that cover every residue modulo 4, so ``{qx[1], qx[0]}`` takes
all four values with ``qy`` fixed and again every slice is hit once. The same
argument with ``{qy[1], qy[0]}`` holds for four consecutive quads along a
column, and these runs need not be aligned. A straight region seam is a row or
a column of quads, so its boundary quads are shared equally by the slices (8
each on a vertical seam of 32 quads, 16 each on a horizontal seam of 64).

2.2  Bank alternation
~~~~~~~~~~~~~~~~~~~~~

Within one slice and one row, ``qx[1:0]`` is fixed by the slice and the row,
so the quads of the slice are four apart. A step of four in ``qx`` toggles
``qx[2]`` and leaves ``qx[1]``, ``qy[1]`` and ``qy[2]`` as they were, so the
bank toggles from one quad of the slice to the next. The same holds along a
column through ``qy[2]``. The quads of slice 0 in row 0 show the effect.

================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
qx                                0   4   8   12  16  20  24  28  32  36  40  44  48  52  56  60
================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==
Bank ``qx[1]^qy[1]`` (earlier)    0   0   0   0   0   0   0   0   0   0   0   0   0   0   0   0
Bank ``qx[1]^qy[1]^qx[2]^qy[2]``  0   1   0   1   0   1   0   1   0   1   0   1   0   1   0   1
================================  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==  ==

With the earlier function every quad of a slice along a row, a column or a
straight seam fell into one bank. A row-order run at 0.8 quads per cycle per
slice, each with a read and a write, then asked 1.6 operations per cycle of one
bank. With the present function the banks share such a run equally, and a
seam's boundary quads are spread over all eight banks of the design (4 per bank
on a vertical seam). Inside an aligned 2 x 2 block all four quads use the same
bank number, and along a row of blocks the bank follows the pattern 0, 1, 1, 0,
so a slice that walks blocks in order meets at most two consecutive accesses
to one bank.

2.3  One-to-one mapping
~~~~~~~~~~~~~~~~~~~~~~~

The word gives ``qx[5:2]`` and ``qy[4:1]`` directly. The bank then gives
``qx[1] = b ^ qy[1] ^ qx[2] ^ qy[2]``, slice bit 0 gives
``qx[0] = s[0] ^ qy[1]`` and slice bit 1 gives ``qy[0] = s[1] ^ qx[1]``. Every
triple ``(s, b, w)`` therefore has exactly one quad, and since there are
4 x 2 x 256 = 2,048 triples and 2,048 quads, every quad has exactly one triple.
The fast-clear index ``{b, w}`` is unique within a slice for the same reason.

2.4  Tiles and fast-clear state
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A tile is 8 x 8 quads, so the bin has 32 tiles. A tile is made of 16 aligned
2 x 2 blocks and each block gives one quad to every slice, so a slice holds 16
quads of every tile. Each slice keeps ``tile_min``, ``tile_max`` and a valid bit
for each of the 32 tiles, and one cleared bit for each of its 512 quads.

-------------------
3  Depth Arithmetic
-------------------

Depth arithmetic is defined on integers, so the RTL and the reference model
agree bit for bit.

3.1  Formats
~~~~~~~~~~~~

Stored depth is 32-bit unsigned fixed point, ``D = round(z * 2^32)``
saturated to 0 to 2^32 - 1, where ``z`` is in full-scale units. Converted
plane coefficients are two's complement in units of 2^-40 of full scale,
which is 2^-8 of a depth LSB. The formats used along the path are listed
below.

================================  ===========  ========================  ===========================
Quantity                          Bits         Unit                      Range
================================  ===========  ========================  ===========================
``fix(v)`` (``a``, ``b``, ``c``)  48 signed    2^-40                     +/-(2^47 - 1), about +/-128
``A'``, ``B'``                    40 signed    2^-40 per storage sample  -0.5 to 0.5 - 2^-40
``C'``                            43 signed    2^-40                     -4 to 4 - 2^-40
Sample sum ``e``                  48 signed    2^-40                     within +/-198 * 2^39
Depth ``D``                       32 unsigned  2^-32                     0 to 1 - 2^-32
================================  ===========  ========================  ===========================

3.2  Conversion in setup
~~~~~~~~~~~~~~~~~~~~~~~~

A primitive carries the plane ``z = A*x + B*y + C`` in FP32, with ``x`` and
``y`` in screen pixels. Region ``r`` has density shift ``d`` and the screen
position ``(X_r, Y_r)`` of its storage sample (0, 0), so storage sample
``(sx, sy)`` lies at ``x = X_r + 2^d*sx``, ``y = Y_r + 2^d*sy``. Substituting
gives ``z = (C + A*X_r + B*Y_r) + (A*2^d)*sx + (B*2^d)*sy``, which setup
computes in fixed point as follows.

1. ``fix(v) = sign(v) * floor(|v| * 2^40 + 1/2)``, saturated to
   +/-(2^47 - 1) and computed without intermediate rounding.
2. ``a = fix(A)``, ``b = fix(B)``, ``c = fix(C)``.
3. ``A' = sat40(a * 2^d)`` and ``B' = sat40(b * 2^d)``.
4. ``C' = sat43(c + a*X_r + b*Y_r)``, computed exactly and then saturated.

``satN`` clamps to ``-(2^(N-1))`` to ``2^(N-1) - 1``. Conversion rounds to the
nearest unit with ties away from zero. An FP32 value of magnitude at least
2^-17 converts exactly, because its LSB weighs at least 2^-40, and a value below
2^-41 in magnitude gives 0. The inputs that saturate or that need a special
rule are listed below.

=============================================  =====================================
Input                                          Result
=============================================  =====================================
``|v| >= 128`` (FP32) or infinity              ``fix(v) = +/-(2^47 - 1)``
NaN                                            ``fix(v) = 0``
Subnormal                                      0, by the formula
``|A| * 2^d`` or ``|B| * 2^d`` of 0.5 or more  ``A'`` or ``B'`` clamped by ``sat40``
``|C + A*X_r + B*Y_r|`` of 4 or more           ``C'`` clamped by ``sat43``
Density 3                                      applied as 2
Empty region mask                              no plane, the primitive is dropped
=============================================  =====================================

The coefficient limits follow from the 128-bit plane word. A slope of 0.5
full scale per storage sample crosses the whole depth range within two samples,
so only planes seen nearly edge-on reach the ``A'`` and ``B'`` limits. The
``C'`` limit applies to the depth of the plane extended to the storage origin
of its region, which leaves -4 to 4 full scales. A plane whose slope is large
enough to carry it beyond that range inside the region is clamped. In both
cases the stored result follows the integer definition and not the real plane.

3.3  Evaluation in the slice
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For every sample the slice computes ``e = C' + A'*sx + B'*sy`` exactly, with
``sx`` from 0 to 127 and ``sy`` from 0 to 63, and then
``D = clamp((e + 128) >> 8, 0, 2^32 - 1)`` with an arithmetic shift. The sum is
bounded by ``2^42 + 2^39*127 + 2^39*63 = 198 * 2^39``, which is below 2^47, so
48 bits hold it without overflow. The shift rounds to the nearest depth LSB
with ties towards plus infinity. ``D`` is 0 for every ``e`` below -128 and
2^32 - 1 for every ``e`` of at least 2^40 - 128. The products are constant
multiplies of a 40-bit coefficient by a 7-bit or 6-bit coordinate, split over
two pipeline stages.

The integer definition is the reference, and the reference model reproduces it
bit for bit. Against real arithmetic on unsaturated coefficients, ``c``, ``a``
and ``b`` each err by at most half a unit, so ``e`` errs by at most
``(1 + |X_r| + |Y_r| + 2^d*190) / 2`` units of 2^-40 before the final rounding.
With origins within +/-2,048 pixels and ``d = 2`` this is 2,428.5 units, 9.5
depth LSBs, or at most 10 LSBs after rounding.

3.4  Depth functions
~~~~~~~~~~~~~~~~~~~~

A primitive selects one of the depth functions below with its 3-bit field. The
comparison is ``new f stored`` on unsigned 32-bit values.

====  ================  =================
Code  Function          Passes when
====  ================  =================
0     never             never
1     less              ``new < stored``
2     equal             ``new == stored``
3     less-or-equal     ``new <= stored``
4     greater           ``new > stored``
5     not-equal         ``new != stored``
6     greater-or-equal  ``new >= stored``
7     always            always
====  ================  =================

A sample passes when its mask bit is set and the comparison holds. When the
depth-write bit of the plane is 1, the stored depth of every passing sample
becomes its new depth. A cleared quad reads as the clear depth
(``cfg_clear_depth``) in every sample. The first write to a cleared quad writes
the full word, with the clear depth in the samples that do not pass, and
clears its cleared bit.

3.5  Hierarchical-Z and fast clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hierarchical-Z is an optimization only. Pass masks and stored depths are
exactly those of the plain test of section 3.4. Each slice keeps, for each
tile, ``tile_min`` and ``tile_max`` such that every stored or cleared depth of
its 16 quads of that tile lies between them. A write widens the bounds of its
tile to include the written samples, and a fast clear sets every tile to
(clear depth, clear depth, valid). A tile that is not valid takes no shortcut.

A read may be skipped in two cases, and only for functions 1, 3, 4 and 6. A
quad is rejected when every masked sample fails against the bound below, and
it is trivially accepted when its mask is 4'b1111 and every sample passes
against the other bound.

==================  ===================================  =================================
Function            Reject when every masked sample has  Accept when all four samples have
==================  ===================================  =================================
1 less              ``new >= tile_max``                  ``new < tile_min``
3 less-or-equal     ``new > tile_max``                   ``new <= tile_min``
4 greater           ``new <= tile_min``                  ``new > tile_max``
6 greater-or-equal  ``new < tile_min``                   ``new >= tile_max``
==================  ===================================  =================================

The shortcut never changes a result. For any sample with stored depth ``S``,
``tile_min <= S <= tile_max``, so with function 1 ``new >= tile_max`` implies
``new >= S`` and the sample fails, and ``new < tile_min`` implies ``new < S``
and it passes. The other functions follow in the same way. A rejected quad has
pass mask 0 and no write, as in the plain test. An accepted quad passes in all
four samples and, with depth write, its new word does not depend on the old
one, so no read is needed. Reads of cleared quads are also skipped, because
their value is the clear depth.

A shortcut is taken only when no access to the same tile is in flight. An
older access still in the pipeline or in a write buffer can store a depth
outside the current bounds. For example, with bounds (10, 20), an older write of
5 and a new depth of 7 under function 1, the bounds would accept the new quad
although ``7 < 5`` fails.

A configuration can change the clear depth at a bin boundary (section 6.3).
Every quad is cleared at that point, but tile bounds set by an earlier fast
clear would still hold the old value, and the last slice to finish may still be
ending its fast clear. The bounds of a tile that has not been written since its
last fast clear must therefore be the clear depth in force, so a new clear depth
takes effect in the bounds at once.

-----------------
4  Plane Protocol
-----------------

Every converted plane carries ``plane_tag``, its sequence number modulo 128.
The first plane after a core reset has tag 0, and the rasterizer numbers the
planes in the same way. The end tag of a primitive is the tag of its last
plane. Tags continue across bins and restart only at a core reset.

4.1  Window and broadcast condition
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each slice keeps a window of resident planes with tags ``(retired, newest]``
and reports ``retired`` as the registered level ``plane_retired[6:0]``. The
level is 127 after a core reset in every slice, so tag 0 is free. Setup keeps
``last_sent_tag`` (also 127 after reset, counting planes in the top's broadcast
stage as sent) and broadcasts the next plane only when, for every slice,
``(last_sent_tag - plane_retired_s) mod 128 < PLANE_CACHE_ENTRIES``. The
difference is the number of planes sent to the slice and not yet retired, so a
slice never holds more than PLANE_CACHE_ENTRIES planes and the plane port needs
no ready. A retired level that reaches setup late is older than the true one
and only makes setup more cautious.

Since at most 16 planes are unretired at any time, every tag compared inside a
slice or in setup lies within 16 of the reference tag. The half range of a
7-bit tag is 64, so ``(t - retired) mod 128`` orders tags without ambiguity.

4.2  End events
~~~~~~~~~~~~~~~

An end event is a kind-1 entry, or any entry with ``retire`` = 1. It carries an
end tag and means that every quad of this slice up to that primitive has been
seen. An end event waits at plane lookup, like a quad, until the plane with its
end tag is resident, and retires through its end tag when it leaves the
evaluate stage, after every older quad of the slice has read its planes. A
quad waits at plane lookup until its plane, and for a boundary quad its second
plane, is resident.

Because of the wait, ``retired`` never passes ``newest``. Without it, sixteen
primitive-end beats of eight-region primitives that arrive before their planes
would move ``retired`` by 128 to its old value, and setup would then count
eight entries as occupied for good. The wait also means that a plane older
than the window never arrives.

A quad with ``last`` = 1 goes to its own slice with ``retire`` = 1. The other
three slices receive a kind-1 event with the same end tag. A primitive-end beat
from the rasterizer goes to all four slices as a kind-1 event.

4.3  Cache size limits
~~~~~~~~~~~~~~~~~~~~~~

A primitive can use all eight regions and its planes must be resident together,
because its planes are freed only by its own end event, which waits for its
last plane. With fewer than 8 entries the last plane of an eight-region
primitive waits for an entry, the entry waits for the end event, and the end
event waits for that plane. The lower limit is therefore 8. A smaller cache
would need a refill path from the setup queue. The upper limit of 16 keeps the
window far below the half range of 64.

Progress follows from the same count. Take the oldest unretired primitive of
the slowest slice. Every plane before it is retired in that slice, so until its
last plane has been sent the slice has fewer than 8 unretired planes and setup
can send. Once the end-tag plane is resident the end event proceeds, because
every older entry of the slice refers only to planes that are resident.
Section 4.4 keeps this true when end events are merged.

4.4  Merging of end events
~~~~~~~~~~~~~~~~~~~~~~~~~~

An end event costs a queue slot only when nothing is waiting that it can ride
on. It may ride on an entry that is older than the event, which is the newest
waiting entry of the slice (the queue tail) or a quad of the same beat for the
same slice in a lower lane. A later end tag replaces an earlier one on the
entry it rides on. An end event never rides on a younger entry, because that
entry's plane may need the cache entries that the event frees.

A merge must not make an entry wait for more planes than the window holds. An
entry with end tag ``T`` waits for every plane up to ``T``. When it reaches
plane lookup, every older end event has retired or will retire without help,
so the slice's retired tag becomes the end tag ``B`` of the nearest older event
(or stays at its present value when there is none). The planes up to ``T`` can
all be resident only if ``(T - B) mod 128 <= PLANE_CACHE_ENTRIES``. An end event
therefore rides on an entry only when this holds for the merged end tag, and
otherwise it takes its own slot. The merging unit may use any older value in
place of ``B``, such as the present retired level, which only stops merges. As
an example of the failure that the rule prevents, with eight entries a quad of
primitive P0 waiting at the queue tail could collect the end events of eight
following one-plane primitives that have no quad in that slice. It would then
wait for a ninth plane that setup cannot send until the same entry retires.

4.5  Bin boundary on the primitive port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The primitive word has a kind bit. A primitive of kind 1 marks the end of the
primitives of a bin. It is consumed at the top's primitive ingress and not
passed to setup. After it, ``prim_ready`` stays low until the number of bins
resolved equals the number of primitive bin ends and any pending configuration
has been applied. A pending configuration is applied at exactly that point, or
at once while the port is still closed after a core reset. A bin counts as open
from the moment the port opens, so a configuration that arrives between the
end of one bin and the first primitive of the next waits for the next bin end. Primitives of the next bin
are therefore converted with the configuration that the next bin uses. The
rasterizer stream and the primitive stream must carry the same number of bins.

--------------------------
5  Ordering and Forwarding
--------------------------

The rules below define the order in which a slice performs its work. The
models of section 11 check them, and the testbench's reference model applies
the same order.

1. Within a beat, lane 0 is the oldest. Beats are in acceptance order. Each
   slice receives its quads and events in that order, and every primitive-end
   and bin-end event reaches all four slices in order with their quads.
2. Two accesses to one word are performed in slice order. A later read sees an
   earlier write by forwarding from the pipeline or the write buffer, never by
   reading a stale word.
3. Both accesses of a boundary quad address the same word. The first mask is
   tested against the first plane and then the second mask against the second
   plane, which sees the first's result. The slice returns one coverage result
   with ``pass = pass1 | pass2`` and writes the merged word once.
4. Tile bounds and cleared bits seen by an access include every older access
   to the same tile (section 3.5).
5. Lane ``k`` returns the results of its quads in the order in which lane ``k``
   delivered them. The merge takes a slice's head result for lane ``k`` only
   when the result carries lane number ``k``.
6. A slice handles a bin end after every older access has completed and its
   write buffers have drained. It then returns its bin-end result, streams its
   512 resolve words and marks every quad cleared with every tile set to
   (clear, clear, valid). Entries of the next bin wait in its input queue until
   then.
7. The top returns a bin-end coverage result on the lane that delivered the bin
   end, after every quad of that bin on every slice has its result, and counts
   a bin resolved when ``rsv_last`` is handshaken.

5.1  Write buffers
~~~~~~~~~~~~~~~~~~

Each bank does one read or one write per cycle. Reads go first and a write
waits in the write buffer of its bank for a cycle without a read, forwarding
its data to later reads of the same word. When the buffer of a bank is full,
its oldest write goes ahead of the next read of that bank, so the buffer never
blocks progress. At the budget of section 7.2 a bank carries at most 0.4 reads
and 0.4 writes per cycle, which leaves 0.6 free cycles for 0.4 writes. The
depth therefore only covers bursts. Quads that follow each other in row or column
order alternate banks, and quads in block order meet one bank at most twice
in a row (section 2.2). Such a burst leaves at most two writes waiting, so the
slice needs at least two entries per bank. Quads at unrelated positions meet
one bank at random, and the stalls of a full buffer count in the 12% allowance
of section 7.2. The chosen depth is confirmed by pipeline model 2 and by the
per-bank figures of the workload run.

--------------------------
6  Clocks, Resets and Test
--------------------------

The core and the AHB-Lite slave run on separate clocks and resets, and every
crossing between them is a handshake with held data.

6.1  Clocks and modes
~~~~~~~~~~~~~~~~~~~~~

The design has two clocks, which are asynchronous to each other. Every flop
is rising-edge.

========  =========  ==========  =====================  ==================================
Clock     Mode func  Mode shift  Entry                  Logic
========  =========  ==========  =====================  ==================================
``clk``   0.909 ns   5.0 ns      west edge, mid-height  core, partitions, sensor interface
``hclk``  2.0 ns     5.0 ns      north edge             AHB-Lite slave and registers
========  =========  ==========  =====================  ==================================

In mode ``shift``, ``scan_en`` and ``test_mode`` are 1 and each chain stays in
one clock domain. Clock uncertainty is 25 ps for setup and 8 ps for hold, and
sign-off adds 5% OCV.

6.2  Clock gating and wake-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has one root clock gate (``ICGx*_ASAP7_75t_R``) in the top, with
``SE`` tied to ``test_mode``. The enable of a gate comes from a flop beside it
on the ungated branch, so the gate's setup check sees an early clock. The
enable follows these rules.

1. It turns on in the cycle after a beat, plane or event for the partition
   enters any top stage, and stays on while one is in a top stage.
2. It stays on until the partition's registered ``busy`` has been seen low with
   nothing pending for it.
3. It is on while the partition's reset is applied.
4. The slice gates also open when a primitive is in the top's primitive
   ingress, and stay open while ``u_setup`` reports ``busy`` or a plane is in
   the broadcast stage. Setup cannot be stalled and the broadcast stage holds
   one plane, so a slice that woke only on the first plane would lose the
   second of two back-to-back planes.

The top sends a beat to a partition only when its gate was on in the cycle
before, because the ``ready`` of a gated partition is stale. The port ingress
registers run on the ungated clock, so a beat offered after idle is always
captured. The merge and resolve stages are gated locally by the same rules.
The wake-up fits inside the three top cycles of the latency budget, so the
latency limit of section 7.5 also holds for the first quad after idle.

6.3  Resets of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous at the pin. Its synchronizer in the top asserts at
once, with asynchronous-reset flops kept off the scan chains, and releases
after two ``clk`` edges. Every core port's ready and valid are gated by it
combinationally, so no transfer is accepted from the edge at which ``rst_n``
falls. ``hresetn`` is asserted asynchronously and released synchronously to
``hclk``, so the AHB slave uses it directly and is out of reset for the first
address phase after release. Every other flop uses synchronous reset, because
the ASAP7 scan flops have none. The partitions receive the synchronized core
reset on ``rst_n``. The effect of a reset of each domain alone is listed
below.

+------------------+------------------------------------------+------------------------------------------+
| Event            | Core (clk)                               | AHB side (hclk)                          |
+==================+==========================================+==========================================+
| Core reset alone | Queues and caches empty, every quad      | Registers keep their values. While the   |
|                  | cleared, plane tags restart at 0,        | core is in reset, the registers fed by   |
|                  | retired levels 127, counters 0,          | the status crossing read 0 and           |
|                  | ``pm_flag`` low. A bin in progress is    | STATUS.CORE_RESET reads 1, with zero     |
|                  | abandoned and its remaining results and  | wait states. ``need_config`` starts a    |
|                  | resolve words never appear.              | transfer of the current register values, |
|                  | ``rast_ready`` and ``prim_ready`` stay   | which the core applies at once because   |
|                  | low until a configuration has been       | no bin is open.                          |
|                  | applied. The core raises                 |                                          |
|                  | ``need_config``.                         |                                          |
+------------------+------------------------------------------+------------------------------------------+
| AHB reset alone  | Keeps running on its active              | Registers return to their defaults and   |
|                  | configuration. Nothing is loaded. A      | ``ahb_hreadyout`` is high while          |
|                  | transfer already seen by the core        | ``hresetn`` is low. The configuration    |
|                  | completes with its held image, which is  | handshake waits for ack low before a new |
|                  | never replaced by defaults.              | transfer. The next APPLY write loads the |
|                  |                                          | core.                                    |
+------------------+------------------------------------------+------------------------------------------+
| Both             | As a core reset.                         | The first transfer carries the default   |
|                  |                                          | register values.                         |
+------------------+------------------------------------------+------------------------------------------+

The configuration crosses from ``hclk`` to ``clk`` by a four-phase request and
acknowledge handshake with held data. The AHB side loads a transfer image (not
reset) from the registers when a transfer starts and holds it until ack.
A transfer starts on an APPLY write, or when the core reports ``need_config``
through a synchronizer. The core applies the image only at a bin boundary
(section 4.5) and then raises ack. A new transfer starts only with request and
ack both low, so the handshake never depends on toggle parity. An APPLY written
during a transfer sets APPLY_PENDING, and the next transfer starts when the
current one ends.

Status crosses from ``clk`` to ``hclk`` as repeated four-phase snapshots, so a
register read returns a whole snapshot that may lag the core by a few ``hclk``
cycles.

The sensor ``req`` passes a two-flop synchronizer on the ungated ``clk``. On
its synchronized rising edge, when capture is armed, the code is captured and
``ack`` is raised. ``ack`` falls after the synchronized ``req`` falls. During a
core reset ``ack`` follows the synchronized ``req`` without capturing, and
capture is armed again only after ``req`` has been seen low, so a code that the
sensor no longer holds is never taken.

6.4  Scan
~~~~~~~~~

The design has full scan, with ``SDFH`` flops swapped in after synthesis. Every
partition declares ``scan_in[3:0]``, ``scan_out[3:0]``, ``scan_en`` and
``test_mode`` in its RTL, and the flow stitches the chains. The 24 chains are
assigned to the top ports as follows.

===========  ============  ======  ========
Bits         Owner         Chains  Clock
===========  ============  ======  ========
``[3:0]``    ``u_setup``   4       ``clk``
``[7:4]``    ``u_slice0``  4       ``clk``
``[11:8]``   ``u_slice1``  4       ``clk``
``[15:12]``  ``u_slice2``  4       ``clk``
``[19:16]``  ``u_slice3``  4       ``clk``
``[22:20]``  top           3       ``clk``
``[23]``     top           1       ``hclk``
Total                      24
===========  ============  ======  ========

In RTL the top's own four ``scan_out`` bits are tied 0. A scan shift
simulation through every chain checks the stitched netlist.

-------------------------
7  Throughput and Latency
-------------------------

The peak rate is four quads per cycle, one per slice. The target of 3.2 quads
per cycle and the latency limit of 16 cycles set the budgets below.

7.1  Workload
~~~~~~~~~~~~~

Throughput is measured as quads accepted over the cycles from the first to the
last quad accepted in a bin, with ``cov_ready`` held high, and must be at least
3.2 quads per cycle. The testbench reports it as ``FIGURE quads_per_cycle``,
taken as the quads of every bin of the run over the sum of their cycle spans.
The workload is produced by the testbench's generator, which defines its exact
sizes, counts and seeds. It follows these rules.

1. Bins of 64 x 32 quads, with every bin ended on both the rasterizer and the
   primitive port.
2. A region table with one full-density foveal region (``d`` = 0) and
   peripheral regions at half (``d`` = 1) and quarter (``d`` = 2) density.
3. Primitives that cover aligned 2 x 2 quad blocks and primitives that cover
   runs of quads in row order.
4. 10% of the quads are boundary quads (``split`` = 1), on vertical and on
   horizontal region seams.
5. All four lanes offer a quad in every cycle that the bin allows.
6. Primitives are offered ahead of their quads at up to one every two cycles.
   The port then limits the rate unless the mean is at least 3.2 x 2 = 6.4
   quads per primitive, so the generator keeps the mean above that.

The testbench also reports ``FIGURE planes_per_cycle`` and per-slice and
per-bank operation counts for the same run.

7.2  Issue-slot budget
~~~~~~~~~~~~~~~~~~~~~~

A slice issues one access per cycle and a boundary quad takes two, so the
budget per slice is as follows.

==========================================  ==============================
Quantity                                    Value
==========================================  ==============================
Issue slots per quad at 10% boundary quads  0.9 x 1 + 0.1 x 2 = 1.1
Highest rate of one slice                   1 / 1.1 = 0.91 quads per cycle
Rate needed per slice                       3.2 / 4 = 0.8 quads per cycle
Loss allowed for imbalance and stalls       1 - 0.8 / 0.91 = 12%
==========================================  ==============================

7.3  Bank-operation budget
~~~~~~~~~~~~~~~~~~~~~~~~~~

The second access of a boundary quad is forwarded from the first and the
merged word is written once, so a quad costs at most one read and one write.
Reads are skipped for cleared quads, rejects and trivial accepts, which only
lowers the load. The worst case per slice is as follows.

===============================================================  ======================
Quantity                                                         Value
===============================================================  ======================
Reads per cycle (none skipped)                                   0.8
Writes per cycle (every quad writes)                             0.8
Operations per cycle                                             1.6 of 2.0 (two banks)
Load of each bank, balanced                                      80%
Load of one bank with the earlier bank function (row-order run)  160%
===============================================================  ======================

Balance between the banks comes from section 2.2.

7.4  Plane rates and cache window
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Setup accepts at most one primitive every two cycles and expands one region per
cycle. The two SRAMs of the plane queue together do one 128-bit read or write
per cycle. A plane that can be broadcast at once bypasses them, and the queue
head is prefetched into registers with reads ahead of writes. The rates are
listed below.

=====================================================  ================
Condition                                              Planes per cycle
=====================================================  ================
Queue bypass applies (short queue)                     1
Draining a backlog from the SRAMs                      0.5
Needed by two-region primitives at the full port rate  1
=====================================================  ================

A plane occupies a cache entry from its broadcast until its primitive retires
in every slice, and the freed entry is refilled after the retire loop. The
loop is planned at six cycles (retired register in the slice, setup input
register, broadcast decision, top broadcast stage, slice plane register and
plane lookup). With one plane per primitive at the port limit, 0.5 planes per
cycle stay resident for about ten cycles including their use, so about five
entries are busy. Two-plane primitives at the same rate need about ten, which
the upper part of the 8 to 16 range covers. These figures are planning
estimates, to be measured by the workload run (``FIGURE planes_per_cycle``).

7.5  Latency
~~~~~~~~~~~~

The unloaded latency from the rasterizer handshake to the coverage handshake
must be at most 16 cycles. Unloaded means that the quad's planes are resident,
no other work is inside and ``cov_ready`` is high. The planned stages are
listed below.

============================================================  =====  ======
Stage                                                         Level  Cycles
============================================================  =====  ======
Ingress register, crossbar, register to slice                 top    3
Input queue, plane lookup, evaluate (2)                       slice  4
Tile and clear lookup with read issue, SRAM data and forward  slice  2
Compare and select, result register                           slice  2
Register from slice, coverage merge, egress register          top    3
Quad                                                                 14
Boundary quad (second access)                                        15
Limit                                                                16
============================================================  =====  ======

The slice share, from its input handshake to ``cov_valid`` high, is at most 8
cycles (9 for a boundary quad). The top share is at most 3 cycles on each
side, far slices included. The testbench asserts the limit for every slice,
with and without split.

-----------------
8  Timing Budgets
-----------------

Every budget below is taken at SS against the 0.909 ns period of ``clk``
unless it names another clock.

8.1  Partition ports
~~~~~~~~~~~~~~~~~~~~

Every partition port is registered inside the partition. Inputs arrive at 70%
of the period and outputs leave by 30%, against the mean clock arrival. The
resulting budgets are as follows.

=====================================================  =====  ======
Budget                                                 Share  Time
=====================================================  =====  ======
Input arrival at a partition pin                       70%    636 ps
Output departure from a partition pin                  30%    273 ps
Top route between a partition pin and a flop or a pin  40%    364 ps
=====================================================  =====  ======

The top routes from setup to the far slices and from the far slices to the east
strip are 170 to 210 um long. The plane broadcast and the quad and result paths
of the far slices therefore get one top register stage each, which is already
counted in section 7.5.

8.2  Top ports
~~~~~~~~~~~~~~

Top-level ports are registered next to their pins. The external delays and the
time left inside the design, after 25 ps of uncertainty, are listed below.

===================  =====  ==============  =============
Group                Edge   External delay  Internal time
===================  =====  ==============  =============
Rasterizer           west   410 ps          474 ps
Primitives           west   455 ps          429 ps
Coverage             east   365 ps          519 ps
Resolve              east   500 ps          384 ps
Power manager flag   north  455 ps          429 ps
AHB-Lite (``hclk``)  north  900 ps          1,075 ps
Scan (mode shift)    south  2.0 ns          2.975 ns
===================  =====  ==============  =============

8.3  Compare, select and forward
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The slice's critical loop goes from SRAM data or the previous result through a
32-bit compare for each sample, the select and the forward mux into the next
access, in one cycle. The SRAM output takes 218 ps in the typical model,
derated by 10% to 240 ps at SS, which leaves 909 - 25 - 240 = 644 ps and about
600 ps of logic after the flop. The SRAM figure rests on a typical-only model
and is an estimate until the SS timing run of the slice.

------------
9  Floorplan
------------

The die is a portrait rectangle, planned at 200 x 440 um (aspect ratio 2.2,
within 2.0 to 2.3). Data enters on the west and leaves on the east, so each
slice takes its inputs on its west edge and drives its results from its east
edge. The die and partition sizes are planned values, to be corrected by the
first synthesis run. The areas are placed as follows, with the origin at the
south-west corner of the die.

+------------------+------------+------------+--------------------------------------------------------+
| Area             | x (um)     | y (um)     | Contents                                               |
+==================+============+============+========================================================+
| West column      | 0 to 74    | 0 to 440   | Rasterizer ingress next to the lane pins north and     |
|                  |            |            | south of setup, crossbar north of setup, AHB-Lite      |
|                  |            |            | slave, registers and ``pm_flag`` at the north end      |
|                  |            |            | under the north pins. White space is filled with decap |
|                  |            |            | cells.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| ``u_setup``      | 10 to 70   | 170 to 270 | Setup at mid-height, 60 x 100 um, inset 10 um so that  |
|                  |            |            | the primitive port registers and the ``clk`` and       |
|                  |            |            | ``rst_n`` entry fit between it and the pins.           |
+------------------+------------+------------+--------------------------------------------------------+
| Channel to the   | 74 to 86   | 0 to 440   | Plane broadcast trunk and its register stage, quad     |
| slices           |            |            | routes, root clock gates at mid-height.                |
+------------------+------------+------------+--------------------------------------------------------+
| ``u_slice0``     | 86 to 182  | 1 to 97    | Slice, 96 x 96 um.                                     |
+------------------+------------+------------+--------------------------------------------------------+
| Channel 0/1      | 86 to 182  | 97 to 109  | 12 um.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| ``u_slice1``     | 86 to 182  | 109 to 205 | Slice.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| Sensor channel   | 86 to 182  | 205 to 235 | Sensor, halo and interface flops, 30 um.               |
+------------------+------------+------------+--------------------------------------------------------+
| ``u_slice2``     | 86 to 182  | 235 to 331 | Slice.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| Channel 2/3      | 86 to 182  | 331 to 343 | 12 um.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| ``u_slice3``     | 86 to 182  | 343 to 439 | Slice.                                                 |
+------------------+------------+------------+--------------------------------------------------------+
| East strip       | 182 to 200 | 0 to 440   | Coverage merge, resolve mux, egress registers, pins at |
|                  |            |            | mid-height.                                            |
+------------------+------------+------------+--------------------------------------------------------+

The widths add up to the die width: 10 + 60 + 4 (west column) + 12 (channel)
+ 96 (slices) + 18 (east strip) = 200 um. The heights of the east column add up
to the die height: 4 x 96 (slices) + 2 x 12 (plain channels) + 30 (sensor
channel) + 2 x 1 (edge margins) = 440 um. Every plain channel is at the 12 um
limit, and any slack from the first synthesis goes into the edge margins.

9.1  Sensor channel
~~~~~~~~~~~~~~~~~~~

The sensor is 12 x 10 um, with its pins on M4 on its north edge. It is centred
on the slices (x 128 to 140) and sits on a 4 um placement halo above
``u_slice1`` (y 209 to 219). The halo takes the channel to y 223, and the
synchronizer and code capture flops are placed in the remaining 12 um north of
the halo, next to the pins. The sum is 4 + 10 + 4 + 12 = 30 um. No routing on
M1 to M4 crosses the sensor. The skew between ``code`` and ``req`` at those
flops must be at most 200 ps at every corner.

9.2  Partition sizes
~~~~~~~~~~~~~~~~~~~~

The SRAM outlines come from the kit: ``fakeram_256x128`` is 16.72 x 84.0 um and
``fakeram7_128x64`` is 16.72 x 21.6 um. Starting utilization is the standard-cell
area of the synthesized netlist with scan flops, over the core area less macros
and halos. The planned sizes give the cell areas below.

=============  ===========  ===================  =========  ===========  =========  =========
Partition      Outline      Macros with halo     Free area  Utilization  Cell area  Mean cell
=============  ===========  ===================  =========  ===========  =========  =========
``dtu_slice``  96 x 96 um   2 x 18.72 x 88.0 um  5,921 um2  52%          3,079 um2  0.14 um2
``dtu_setup``  60 x 100 um  18.72 x 49.2 um      5,079 um2  54%          2,743 um2  0.14 um2
=============  ===========  ===================  =========  ===========  =========  =========

The halo is 2 um on the inner side of each macro and above and below it, and the
two setup memories are stacked with one halo between them. The mean cell area
is what the planned cell count implies, and the first synthesis replaces it by
the measured one. Each outline is then sized so that the measured cell area
meets the utilization, and the die follows.

Inside a slice the two SRAMs form a sandwich. One is flush with the west edge
and mirrored (MY) so that its pins face east, and the other is flush with the
east edge in R0 with its pins facing west. The evaluate, order and compare
logic is placed in the 58.6 um between their halos. Slice ports use M6 over the SRAMs,
which obstruct M1 to M4 only. Setup places its two SRAMs on its east side, with
their pins facing the converter.

9.3  Pins
~~~~~~~~~

The signal pins are placed by edge as follows.

=====  =====================================================  ====  ===========
Edge   Groups                                                 Pins  Edge length
=====  =====================================================  ====  ===========
West   rasterizer, primitives, ``clk``, ``rst_n``             332   440 um
East   coverage, resolve                                      235   440 um
North  AHB-Lite, ``hclk``, ``hresetn``, ``pm_flag``           97    200 um
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  50    200 um
=====  =====================================================  ====  ===========

--------------------------
10  Power Grid and IR Drop
--------------------------

Partitions route and carry their grid on M1 to M6, with power pins on M6. The
top routes on M1 to M7 and uses M7 only over partitions. M8 and M9 carry the
top's power mesh, fed from a bump array modelled as ``power.sources``. The drop
of a partition adds to that of the top at its pins, so the static IR limit of
2.5% is shared as follows.

===========================  ===============
Level                        Static IR limit
===========================  ===============
Inside a partition           1.0%
Top grid                     1.5%
Total, every rail            2.5%
At the sensor's supply pins  1.0%
===========================  ===============

The sensor sits in the top, so its pins see only the top grid, which must stay
within 1.0% there rather than 1.5%. The IR runs use the macro power figures
below, and the standard-cell power comes from the activity of the workload
run.

========================  =====  ==========  ======
Macro                     Count  Power each  Total
========================  =====  ==========  ======
``fakeram_256x128``       8      3 mW        24 mW
``fakeram7_128x64``       2      1 mW        2 mW
``thermal_droop_sensor``  1      0.2 mW      0.2 mW
========================  =====  ==========  ======

Standard-cell idle power must be at most 15% of full-load power, with the idle
run and the workload run at the same corner and clock. The root clock gates of
section 6.2 serve this target.

-------------------
11  Protocol Models
-------------------

The plane protocol and the slice order are model-checked in Murphi, with the
``rumur`` checker, before the slice RTL. ``make model`` runs the models outside
CI. Every model is sized down to the smallest case in which requests collide,
and every tag carries a ghost sequence number of twice the tag range, so a
comparison that would alias in hardware is seen. The models are listed below.

+-----------+-------------------------------+-------------------------------+-------------------------------+
| Model     | Scope and sizes               | Checks                        | Left out                      |
+===========+===============================+===============================+===============================+
| 1, plane  | Primitive source, setup with  | Planes arrive in tag order    | Depth values, banks and write |
| protocol  | the broadcast condition, the  | and only into a free entry,   | buffers, resolve, clock       |
|           | crossbar with end-event       | the window never exceeds the  | gating and configuration.     |
|           | merging, plane lookup,        | cache, retired never passes   |                               |
|           | evaluate and retire in each   | newest, no tag aliases at     |                               |
|           | slice, and the coverage       | lookup, no plane retires      |                               |
|           | merge. Two slices, two lanes, | while a quad needs it, each   |                               |
|           | a 2-entry cache, primitives   | lane returns its own results  |                               |
|           | of one or two planes, tags    | in order, and every quad and  |                               |
|           | modulo 8.                     | event drains.                 |                               |
+-----------+-------------------------------+-------------------------------+-------------------------------+

The cache of the model holds exactly the planes of its largest primitive, as 8
entries hold an eight-region primitive in the design. Switches in the model
restore the earlier rules one at a time: an end event that retires without
waiting for its end-tag plane (R2-1), merging without the limit of section 4.4
(R2-7) and a coverage merge that ignores the lane number (DR-2). Each
counterexample is turned into a testbench case, listed with its finding in the
Lakebed-DTU Design Review. A second model, of the slice pipeline cycle by cycle
with both banks and their write buffers, checks read-after-write forwarding and
the in-flight rule for tile state (section 5). State counts, run times and
traces are kept with the model runs.

-----------
12  Targets
-----------

The targets below are checked by the sign-off command or by the project's own
scripts. No result is stated here. Measured figures are kept with the runs
that produced them.

+------------------------------------+------------------------+--------------------------------------+
| Target                             | Limit                  | Checked by                           |
+====================================+========================+======================================+
| Setup and hold, every mode, SS and | met                    | sign-off per level, and flat timing  |
| FF, 5% OCV                         |                        | with extracted parasitics            |
+------------------------------------+------------------------+--------------------------------------+
| Partition port budgets             | section 8.1            | sign-off per partition               |
+------------------------------------+------------------------+--------------------------------------+
| SLVT share of cells per level      | at most 32%            | project script                       |
+------------------------------------+------------------------+--------------------------------------+
| Standard-cell idle power over      | at most 15%            | project script, idle run against     |
| full-load power                    |                        | workload run                         |
+------------------------------------+------------------------+--------------------------------------+
| Static IR drop per rail            | at most 2.5% (section  | sign-off per level                   |
|                                    | 10)                    |                                      |
+------------------------------------+------------------------+--------------------------------------+
| IR drop at the sensor's supply     | at most 1.0%           | project script                       |
| pins                               |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Skew between sensor ``code`` and   | at most 200 ps         | project script                       |
| ``req``                            |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Throughput (``FIGURE               | at least 3.2           | testbench workload run               |
| quads_per_cycle``)                 |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Unloaded latency                   | at most 16 cycles      | testbench assertion                  |
+------------------------------------+------------------------+--------------------------------------+
| Utilization, channels, keep-outs,  | section 9              | floorplan check script               |
| pin sides, macro orientation,      |                        |                                      |
| routing layers                     |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Scan chains                        | 24, every chain shifts | scan shift simulation                |
+------------------------------------+------------------------+--------------------------------------+
| No unknown control output after    | none                   | four-state reset simulation          |
| reset                              |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
