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
sign-off configurations, with the cell count of the first synthesis of each
level.

===============  =============  ============================  ==================  =======================================
Level            Module         Instances                     Synthesized cells   Memories
===============  =============  ============================  ==================  =======================================
Top              ``dtu_top``    1                             about 27,300        ``thermal_droop_sensor`` (``u_sensor``)
Setup partition  ``dtu_setup``  ``u_setup``                   13,962              2 x ``fakeram7_128x64``
Depth slice      ``dtu_slice``  ``u_slice0`` to ``u_slice3``  39,347 each         2 x ``fakeram_256x128`` each
Total                                                         about 199,000       10 SRAMs, 1 sensor macro
===============  =============  ============================  ==================  =======================================

The partition counts come from ORFS synthesis at the WC corner and include the
two SRAMs of each partition (2,220 flops in setup and 6,344 in a slice). The
top count comes from a Yosys synthesis of the top level against the SS
libraries, with the partitions and the sensor as black boxes, and includes the
control block. That run gave 27,252 cells before the merge limit of section
4.4 was added to the crossbar, so the top is given as about 27,300 cells. The
total is 4 x 39,347 + 13,962 + 27,300, about 199,000 cells. The synthesis step
of the project flow, also ORFS at the WC corner, produces the netlists from
which the floorplan is sized (section 9.2) and counts 40,057 cells per slice,
14,509 for setup and 36,716 for the top.

The one sizing parameter is ``PLANE_CACHE_ENTRIES`` of ``dtu_slice``. It was
to be set between 8 and 16 after the first synthesis, to bring the total
nearest 120,000 cells. The total is already above 120,000 by either count with
the minimum of 8, and a larger cache only adds cells, so ``PLANE_CACHE_ENTRIES`` stays at
8. No function is cut or padded to reach a size. The value comes from
``dtu_pkg`` and the top instantiates the partitions without a parameter
override. A value below 8 or above 16 stops elaboration, because the slice then
instantiates a module named ``plane_cache_entries_out_of_range`` that does not
exist (section 4.3 gives the reasons for both limits).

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
|              |                        | the lane number, delivers primitive-end and bin-end events   |
|              |                        | to all four slices and merges end events (section 4.4).      |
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
| Slice        | Tile and clear state   | Per-tile min, max and fresh bit, and one cleared bit per     |
|              |                        | quad.                                                        |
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

The RTL is frozen at the design of commit 9cb36f9, on which every level was
taken through layout and sign-off. Coverage is at least 90% of lines and of
branches over all testbench runs, checked in CI. A later change to the RTL
needs a reason from a layout or sign-off report, a review finding or a failing
test, and is recorded with that reason.

One such change replaced the resolve egress stage with a two-entry queue whose
read pointer selects the port word, so that ``rsv_ready`` loads only the
pointer and two flags. The top's sign-off timing had shown that its 500 ps of
external delay leaves no time to fan out to the data registers at SS and no room
for hold delay at FF. The ports behave as before, cycle for cycle.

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
quads of every tile. Each slice keeps ``tile_min``, ``tile_max`` and a fresh bit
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
(``cfg_clear_depth``) in every sample. An access with depth write to a cleared
quad writes the full word, with the clear depth in the samples that do not
pass, even when no sample passes, and clears its cleared bit. Cleared bits are
cleared in input order, at the order stage of the slice.

3.5  Hierarchical-Z and fast clear
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hierarchical-Z is an optimization only. Pass masks and stored depths are
exactly those of the plain test of section 3.4. Each slice keeps, for each
tile, ``tile_min`` and ``tile_max`` such that every stored or cleared depth of
its 16 quads of that tile lies between them. A bound is stored as its upper 16
bits. ``tile_min`` is read with the lower 16 bits 0 (rounded down) and
``tile_max`` with the lower 16 bits 1 (rounded up), so the rounding only widens
the bounds. A tile is fresh while it has not been written since the last fast
clear, and both bounds of a fresh tile are then the upper 16 bits of the clear
depth in force. An access that writes at least one sample widens the bounds of
its tile to include the new depth of every sample in its mask and clears the
fresh bit of the tile. A fast clear marks every tile fresh.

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

A shortcut is taken only when no access to the same tile is in the issue,
compare or bound-update stage. An older access that has not yet updated the
bounds can store a depth outside them. For example, with bounds (10, 20), an
older write of 5 and a new depth of 7 under function 1, the bounds would accept
the new quad although ``7 < 5`` fails.

A configuration can change the clear depth at a bin boundary (section 6.3).
Every quad is cleared at that point, but bounds set by an earlier fast clear
would still hold the old value, and the last slice to finish may still be
ending its fast clear. The bounds of a fresh tile therefore come from the
clear depth in force, so a new clear depth takes effect in the bounds at once.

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

Setup compares tags that lie within PLANE_CACHE_ENTRIES of each other. A tag
compared in a slice lies at most (2 + 1) x PLANE_CACHE_ENTRIES + 8 planes past
the slice's retired tag. The entry at plane lookup and an end event in each of
the two evaluate stages can each reach PLANE_CACHE_ENTRIES planes past the
event before it (section 4.4), and a quad lies at most one primitive of 8
planes past the last event. With 16 entries the bound is 56 planes, below the
half range of 64 of a 7-bit tag, so ``(t - retired) mod 128`` orders tags
without ambiguity.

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
from the rasterizer goes to all four slices as a kind-1 event. A bin end never
carries ``retire``.

4.3  Cache size limits
~~~~~~~~~~~~~~~~~~~~~~

A primitive can use all eight regions and its planes must be resident together,
because its planes are freed only by its own end event, which waits for its
last plane. With fewer than 8 entries the last plane of an eight-region
primitive waits for an entry, the entry waits for the end event, and the end
event waits for that plane. The lower limit is therefore 8. A smaller cache
would need a refill path from the setup queue. The upper limit of 16 keeps
every compared tag below the half range of 64 (section 4.1).

Progress follows from the same count. Take the oldest unretired primitive of
the slowest slice. Every plane before it is retired in that slice, so until its
last plane has been sent the slice has fewer than 8 unretired planes and setup
can send. Once the end-tag plane is resident the end event proceeds, because
every older entry of the slice refers only to planes that are resident.
Section 4.4 keeps this true when end events are merged.

4.4  Merging of end events
~~~~~~~~~~~~~~~~~~~~~~~~~~

An end event costs a queue slot only when nothing is waiting that it can ride
on. Events are merged in the crossbar queue of each slice and in the slice
input queue, and a later end tag replaces an earlier one on the entry it rides
on. An end event never rides on a younger entry, because that entry's plane
may need the cache entries that the event frees.

A merge must not make an entry wait for more planes than the window holds. An
entry with end tag ``T`` waits at plane lookup for every plane up to ``T``. By
then every older end event has retired or will retire without help, so the
slice's retired tag becomes the end tag ``B`` of the newest older event that
is not merged into this entry. The planes up to ``T`` can all be resident only
if ``(T - B) mod 128 <= PLANE_CACHE_ENTRIES``. Without this limit, with eight
entries, a quad waiting at the queue tail could collect the end events of
eight following one-plane primitives that have no quad in that slice. It would
then wait for a ninth plane that setup cannot send until the same entry
retires.

The crossbar keeps, for each slice, a 7-bit register ``base`` with the end tag
of the newest event that can no longer be merged. An event can no longer be
merged once another entry has been appended behind its entry or its entry has
been offered to the slice. ``base`` is 127 after a core reset. The crossbar
merges by the rules below.

1. An end event may ride on the queue tail of its slice, or on an older entry
   for the same slice in a lower lane of the same beat, only when
   ``(end_tag - base) mod 128 <= PLANE_CACHE_ENTRIES``. Otherwise it takes its
   own slot as a kind-1 entry.
2. All lanes of a beat compare with ``base`` as it was before the beat, which
   can only stop merges. When the slice has no open queue tail, ``base`` is the
   end tag of the newest end event of all.
3. The queue tail takes a merge only while it waits in the crossbar queue. An
   entry that has been offered to the slice is never changed, so an event that
   finds only that entry takes its own slot.
4. An end event never rides on a bin end, neither on the queue tail nor on a
   bin end of its own beat. An event in a lane above a bin end of its beat takes
   its own slot, even where a quad of the next bin could carry it.

Rule 4 keeps a bin from waiting for the next one. Every event behind a bin end
belongs to the next bin. A bin end that carried such an event would wait at
plane lookup for a plane of the next bin, which setup cannot receive because
the primitive port stays closed until the bin has resolved (section 4.5).

The slice input queue merges a kind-1 entry onto its tail only when at least
two entries are stored, the tail is not a bin end, and the tail carries no end
tag yet or the same end tag. The head is never a target, because it may leave
in the same cycle. The slice never combines two different end tags, so no
entry waits for the planes of two primitives.

4.5  Bin boundary on the primitive port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The primitive word has a kind bit. A primitive of kind 1 marks the end of the
primitives of a bin. It is consumed at the top's primitive ingress and not
passed to setup. After it, ``prim_ready`` stays low until the number of bins
resolved is at least the number of primitive bin ends (a signed count), the
primitive ingress register is empty, setup is not busy, and any
pending configuration has been applied. A pending configuration is applied
once that point is reached, or while the port is still closed after a core
reset, and the resolve hold below allows it. A bin counts as open from the moment the port opens, so a configuration
that arrives between the end of one bin and the first primitive of the next
waits for the next bin end. Primitives of the next bin are therefore converted
with the configuration that the next bin uses. The rasterizer stream and the
primitive stream must carry the same number of bins.

The rasterizer may run ahead of the primitive stream by any number of bins.
The top counts the bin ends taken on the rasterizer port less the primitive
bin ends consumed and closes the port one beat after that lead reaches 120
(Lakebed-DTU Interface, section 3.1), so the lead never passes 127 and the
count of bins open never passes -127.

While a configuration is pending, the top raises ``resolve_hold`` of a slice
that has started every resolve up to the boundary at which the configuration
applies, and of a slice that is level with the slice furthest ahead. The
configuration is applied only after every slice has been held for four
cycles and every resolve started has left the port. A bin whose resolve
started before the configuration arrived is finished by every slice first.
Each bin therefore shows one clear depth, and a bin after the boundary shows
the new one even when it resolves before its primitive port opens.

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
   512 resolve words and marks every quad cleared and every tile fresh
   (section 5.3). Entries of the next bin wait in its input queue until then.
7. The top returns a bin-end coverage result on the lane that delivered the bin
   end, after every result of that bin has been taken on every lane, and counts
   a bin resolved when ``rsv_last`` is handshaken.

5.1  Bank access and write buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each bank does one read or one write per cycle. Reads, resolve reads included,
go first, and a write waits in the write buffer of its bank for a cycle without
a read on that bank. The slice reads a word for an access except in the cases
below.

1. The quad is cleared, and the word is the clear depth.
2. The access takes a hierarchical-Z shortcut (section 3.5).
3. The access just ahead was to the same word and produced it. The word is
   then taken from the compare stage.

When a word is read, the newest older write to it that has not reached the
SRAM is forwarded at issue, from the result register or else from the bank's
write buffer, in place of the SRAM data. A word found in a write buffer is
still read.

Each bank has a write buffer of five entries with coalescing. A write to a word
that is already waiting replaces that entry, so every word has at most one
entry. An access that may write issues only when its bank's buffer has room
for its own write and for the write of every older access still in flight, and
when the result store has room for its result. A buffer therefore never
overflows.

At the budget of section 7.2 a bank carries at most 0.4 reads and 0.4 writes
per cycle, which leaves 0.6 free cycles for 0.4 writes, so the buffer depth
only covers bursts. With five entries each slice takes 0.885 quads per cycle
in the workload run of section 7.1 (blocks and row runs, 10% boundary quads),
above the 0.8 quads per cycle that a slice needs (section 7.2).

5.2  Boundary quads
~~~~~~~~~~~~~~~~~~~

A boundary quad is split at the order stage into two accesses to its word,
issued in consecutive cycles. The first access defers its write. The second
takes the first's merged word from the compare stage, and the merged word is
written once. The result carries ``pass = pass1 | pass2`` and the tag of the
first plane, and the quad counts as two accesses.

5.3  Bin end and resolve
~~~~~~~~~~~~~~~~~~~~~~~~

A slice holds a bin end at the issue stage until the compare stage, the result
register and both write buffers are empty and the result store has room. It
then pushes the bin-end result and reads its 512 words in the bin's raster
order. A slice starts a resolve only in a cycle after one with its
``resolve_hold`` low (section 4.5). The slice's resolve port gives at most
one word every second cycle. The fast clear takes the cycle after the last
read, and one more cycle passes before the next bin proceeds. ``busy`` is
high throughout.

5.4  Statistics
~~~~~~~~~~~~~~~

Each slice pulses ``stat_access`` once for every access it issues, so a
boundary quad counts twice, and ``stat_read`` once for every SRAM read of a
depth test. Resolve reads are not counted. The top counts kind-0 lanes
accepted, malformed lanes dropped (0 to 4 per beat) and bins resolved. An event
reaches the counters two ``clk`` cycles after it happens, and counters wrap. A
register read reflects every event older than 16 ``hclk`` cycles before its
address phase, at the clock periods of section 6.1. The worst lag
measured by the control block's testbench is 23.2 ns. The registers are given
in the Lakebed-DTU Interface, section 8.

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

In mode ``shift``, ``test_mode`` is 1 and each chain stays in one clock
domain. The tester launches every change of ``scan_en`` on the shift clock, at
most 2.0 ns after a shift clock edge, so the change from shift to capture and
back is timed at the shift clock. At the top ``scan_en`` has the test ports'
2.0 ns budget (section 8.2), and at a partition it arrives at 70% of the 5 ns
shift period (section 8.1). The build times ``scan_en`` at ``clk`` with the
same time to its flops and no multicycle. Clock uncertainty is 25 ps for setup
and 8 ps for hold, and sign-off adds 5% OCV.

6.2  Clock gating and wake-up
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each partition has one root clock gate (``ICGx*_ASAP7_75t_R``) in the top, with
``SE`` tied to ``test_mode``, and the coverage merge and resolve mux have one
gate each. The enable of a gate is a flop beside it on the ungated branch, so
the gate's setup check sees an early clock. The enable is on in a cycle when
the gate's activity term was true in either of the two cycles before, and it is
on during reset. The activity terms are listed below.

+------------------+---------------------------------------------------------------+
| Gate             | Activity term, true when any of these holds                   |
+==================+===============================================================+
| ``u_setup``      | Core reset, a primitive held in the primitive ingress, setup  |
|                  | ``busy``, setup ``plane_valid``.                              |
+------------------+---------------------------------------------------------------+
| Each slice       | Core reset, a primitive held in the primitive ingress, setup  |
|                  | ``busy``, setup ``plane_valid``, a plane in the broadcast     |
|                  | stage, an entry or event for the slice in the crossbar, the   |
|                  | slice's ``busy``.                                             |
+------------------+---------------------------------------------------------------+
| Coverage merge   | Core reset, a rasterizer lane register valid, merge busy,     |
|                  | ``cov_valid`` of any slice.                                   |
+------------------+---------------------------------------------------------------+
| Resolve mux      | Core reset, resolve busy, ``rsv_valid`` of any slice.         |
+------------------+---------------------------------------------------------------+

The top transfers an item to or from a gated block only when the block's
enable is on in the cycle of the handshake and in the cycle before, because the
``ready`` of a gated block is stale. The slice term includes every plane
source, because setup cannot be stalled and the broadcast stage holds one
plane, so a slice that woke only on the first plane would lose the second of
two back-to-back planes. The port ingress registers run on the ungated clock,
so a beat or primitive offered after idle is always captured. After idle a
primitive reaches setup two cycles after it is taken, while the setup gate
wakes, and a quad for an idle slice takes one cycle more to reach it (section
7.5).

6.3  Resets of one domain
~~~~~~~~~~~~~~~~~~~~~~~~~

``rst_n`` is asynchronous at the pin. Its synchronizer in the top asserts at
once, with asynchronous-reset flops kept off the scan chains, and releases
after two ``clk`` edges. Every core port's ready and valid are gated by it
combinationally, so no transfer is accepted from the edge at which ``rst_n``
falls. ``hresetn`` is asserted asynchronously and released synchronously to
``hclk``, so the AHB slave uses it directly and is out of reset for the first
address phase after release. From the fall of ``hresetn`` the slave answers
ready and OKAY, and a response under way is abandoned (Lakebed-DTU Interface,
section 3.5). Every other flop uses synchronous reset, because
the ASAP7 scan flops have none. The partitions receive the synchronized core
reset on ``rst_n`` and register it once, so they enter and leave reset one
cycle after the top. The effect of a reset of each domain alone is listed
below.

+------------------+------------------------------------------+------------------------------------------+
| Event            | Core (clk)                               | AHB side (hclk)                          |
+==================+==========================================+==========================================+
| Core reset alone | Queues and caches empty, every quad      | Registers keep their values. While the   |
|                  | cleared, plane tags restart at 0,        | core is in reset, the registers fed by   |
|                  | retired levels 127, counters 0,          | the status crossing read 0 and           |
|                  | ``pm_flag`` low. A bin in progress is    | STATUS.CORE_RESET reads 1, with zero     |
|                  | abandoned and its remaining results and  | wait states. Once ``hclk`` sees the core |
|                  | resolve words never appear. A transfer   | out of reset, ``need_config`` starts a   |
|                  | in flight is acknowledged without being  | transfer of the current register values, |
|                  | applied. ``rast_ready`` and              | which the core applies at its first bin  |
|                  | ``prim_ready`` stay low until a          | boundary, at once because no bin is      |
|                  | configuration has been applied. The core | open.                                    |
|                  | raises ``need_config``.                  |                                          |
+------------------+------------------------------------------+------------------------------------------+
| AHB reset alone  | Keeps running on its active              | Registers return to their defaults, and  |
|                  | configuration and loads nothing, except  | the slave answers ready and OKAY while   |
|                  | when it reaches a bin boundary in the    | ``hresetn`` is low. No transfer starts   |
|                  | few cycles (about three) before it sees  | in the 7 ``hclk`` cycles after           |
|                  | a transfer request fall. It then applies | ``hresetn`` rises, while the handshake   |
|                  | the held image, which keeps the values   | settles, and STATUS.TRANSFER_BUSY reads  |
|                  | from before the reset and is never       | 1 in that time. The next APPLY write     |
|                  | replaced by defaults.                    | loads the core.                          |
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
register read returns a whole snapshot that lags the core by at most the time
given in section 5.4.

The sensor ``req`` passes a two-flop synchronizer on the ungated ``clk``. A
``captured`` flop follows the synchronized ``req``, and ``ack`` is a register
that follows ``captured``, so ``ack`` rises one cycle after the capture edge.
Both follow the request also during a core reset. A code is captured when the
synchronized ``req`` is high while ``captured`` and ``ack`` are still low. A
``req`` that is still high when a core reset ends has therefore already been
acknowledged, a code that the sensor no longer holds is never taken, and the
capture enable is low whenever ``ack`` is high and in the cycle at whose edge
``ack`` rises, so the sensor's answer to ``ack`` never races the capture. The
edge-by-edge timing is given in the Lakebed-DTU Interface, section 7.1.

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

``scan_en`` is 1 while the chains shift and 0 for a capture. It is not held
constant in mode ``shift``: each change comes from the tester at most 2.0 ns
after a shift clock edge and is timed as an input of the shift clock (section
6.1), so no exception applies to it.

-------------------------
7  Throughput and Latency
-------------------------

The peak rate is four quads per cycle, one per slice. The target of 3.2 quads
per cycle and the latency limit of 16 cycles set the budgets below, and the
measured figures follow each budget.

7.1  Workload
~~~~~~~~~~~~~

Throughput is measured as quads accepted over the cycles from the edge that
takes the first quad of a bin to the edge that takes its last, both counted,
with ``cov_ready`` held high, and must be at least
3.2 quads per cycle. The testbench reports it as ``FIGURE quads_per_cycle``,
the quads of the throughput bins over the sum of their cycle spans. The
workload run, built by the testbench generator with seed 7, has one plane-rate
bin and two throughput bins, and each bin starts after the previous one has
been resolved. Its content is as follows.

1. The plane-rate bin holds 128 two-region primitives offered back to back,
   each with one quad in either region and no boundary quad, two primitives per
   beat. Every quad has a plane of its own, so the results per cycle are the
   planes per cycle that reach the slices.
2. A throughput bin holds 24 groups of ten primitives in random order. A group
   has four 4 x 4-quad blocks and two 16 x 1 row runs inside one region, two
   4 x 4 blocks across a vertical seam and two across a horizontal seam. Each
   seam block has a column or row of four boundary quads, so 16 of every 160
   quads (10%) are boundary quads.
3. The first 16 primitives of a throughput bin are seam blocks (two-region
   primitives) offered back to back.
4. Blocks go out as aligned 2 x 2 groups and row runs as four quads along the
   row per beat, one quad per lane, with all four lanes in every beat.
   Non-boundary quads have a partial sample mask with probability 0.2.
5. Seams are at storage sample x = 33 and x = 97 over sample rows 0 to 31, and
   at y = 41 and y = 57 over rows 32 to 63. This gives regions 0 to 2 in the
   upper half and 3 to 5 in the lower half, with density shifts 0, 1, 2, 1, 2
   and 2.
6. Every primitive writes depth, with function less (probability 0.8) or
   less-or-equal (0.2), on a plane of slope at most 1.5e-4 per pixel through a
   depth drawn from 0.15 to 0.85.

Every primitive of a throughput bin has 16 quads. The primitive port takes at
most one primitive every two cycles, so it limits the rate only below
3.2 x 2 = 6.4 quads per primitive. The testbench run workload gave the figures below. The per-bank figures count
every access as a read, so they are an upper bound on bank operations.

================================================================  ========================
Figure                                                            Value
================================================================  ========================
``quads_per_cycle``, two throughput bins                          3.539 (3.565 and 3.513)
Boundary fraction                                                 0.100
Quads per cycle of each slice                                     0.885
Operations per cycle of each bank                                 0.92 to 0.94
``planes_per_cycle`` reaching the slices, plane-rate bin          0.423
Planes accepted per cycle at the primitive port, plane-rate bin   0.970
================================================================  ========================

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
cycle, and a primitive reaches ``plane_valid`` 9 cycles after its handshake,
each later region one cycle later. The two SRAMs of the plane queue together
do one 128-bit read or write per cycle. A plane that can be broadcast at once
bypasses them, and the queue head is prefetched into registers. Reads go ahead
of writes unless an arriving plane needs the hold register. The setup smoke
testbench measured the rates below.

=========================================================  ================
Condition                                                  Planes per cycle
=========================================================  ================
Bypass, two-region primitives at the full input rate       1.000
Backlog drain, input stopped                               1.000
Backlog drain, one-region primitives at the full rate      0.543
Backlog drain, two-region primitives at the full rate      0.39 to 0.48
=========================================================  ================

While a backlog drains, every arriving plane also takes an SRAM cycle, so one
plane every two cycles holds only while the input brings at most 0.5 planes per
cycle. With two-region primitives at the full port rate (one plane per cycle)
and a backlog in the SRAMs, the output falls below 0.5 planes per cycle and
recovers only when the input pauses. The plane-rate bin of the workload run
offers this case and measures 0.423 planes per cycle reaching the slices while
0.970 planes per cycle are accepted (section 7.1). The throughput bins need far less. A bin
has 240 primitives, 96 of them with two planes, so 336 planes for 3,840 quads,
or about 0.31 planes per cycle at the measured throughput.

A plane occupies a cache entry from its broadcast until its primitive retires
in every slice, and the freed entry is refilled after the retire loop. In that
loop the top registers ``plane_retired`` once on its way to setup, setup sends
the next plane 3 cycles after it sees the level change, and the plane passes
the top's broadcast register. ``PLANE_CACHE_ENTRIES`` stays at its minimum of 8
(section 1), and the workload run meets its throughput target with it.

7.5  Latency
~~~~~~~~~~~~

The unloaded latency from the rasterizer handshake to the coverage handshake
must be at most 16 cycles. Unloaded means that the quad's planes are resident,
no other work is inside and ``cov_ready`` is high. The shares of the levels are
listed below.

===============================================  ==================================  =================
Share                                            Slices 1 and 2 (near)               Slices 0 and 3
===============================================  ==================================  =================
Top, rasterizer handshake to the slice port      2 cycles, 3 when the slice wakes    3 cycles
Slice, quad handshake to ``cov_valid``           7 cycles, 8 for a boundary quad     as near slices
Top, slice ``cov_valid`` to port ``cov_valid``   2 cycles                            3 cycles
===============================================  ==================================  =================

The far slices take one more top register stage on each side (section 8.1),
and their entry stage also hides the cycle in which the slice wakes. A quad's
latency is the sum of the shares and one more edge, at which the port takes
the result. It is listed below for each slice and quad kind.

=============  ==============  ============================  ==============
Quad           Slices 1 and 2  Slices 1 and 2, slice waking  Slices 0 and 3
=============  ==============  ============================  ==============
Plain          12 cycles       13 cycles                     14 cycles
Boundary       13 cycles       14 cycles                     15 cycles
=============  ==============  ============================  ==============

The worst case is a boundary quad to slice 0 or 3. The testbench run latency
checks the exact latency of single quads into every slice, plain and boundary,
with the slice waking, and of plain quads into awake slices. It also compares
the worst unloaded latency that it measures for each slice and quad kind with
the largest entry of the table for that slice and kind, and asserts the limit
of 16 cycles for every quad. The boundary entry of an awake near slice follows
from the shares and is not measured on its own.

7.6  Buffers and port ready
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The buffers along the path have the depths below.

==================================  ==============================================================
Buffer                              Depth
==================================  ==============================================================
Setup plane queue                   128 planes
Top primitive ingress               1 primitive
Crossbar queue, per slice           12 entries (4 banks of 3), then a head register for slices 1
                                    and 2 or a two-entry relay stage for slices 0 and 3
Coverage lane order queue           32 entries and a head register, per lane
Top result stage, per slice         2 entries
Far resolve relay                   1 entry
Resolve egress queue                2 entries
Slice input queue                   4 entries and the port register
Slice plane cache                   ``PLANE_CACHE_ENTRIES`` = 8
Slice write buffer                  5 entries per bank
Slice result store                  4 entries and the output register
Slice resolve store                 2 entries and the output register
==================================  ==============================================================

``rast_ready`` is a register. It is set at an edge only when a configuration
is valid, every crossbar queue holds at most 4 entries after that edge and
every lane order queue holds at most 28 entries, its head register included.
The synchronized core reset clears it at once. Two beats of four lanes can
arrive after the register is decided, so each crossbar queue keeps 8 entries
free.

Setup's ``prim_ready`` is a register and is low in the cycle after an accept.
It is high only when the input register will be free and the planes past the
expansion register number at most 120 - 8 x n, where n is the number of
primitives in the input and expansion registers. Each of those counts as eight
planes, so setup never holds more than 128 planes.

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

The longest top routes run from setup to the far slices and from the far
slices to the east strip. At the die of section 9 the centre of a far slice is
about 205 um above or below mid-height, where setup and the east pins sit. The
plane broadcast and the quad and result paths of the far slices therefore get
one top register stage each, which is counted in section 7.5.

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

The die is a portrait rectangle with an aspect ratio of 2.0 to 2.3. Data enters
on the west and leaves on the east, so each slice takes its inputs on its west
edge and drives its results from its east edge. The areas are placed from west
to east as follows.

+------------------+--------------+--------------------------------------------------------+
| Area             | Width        | Contents                                               |
+==================+==============+========================================================+
| West column      | rest of the  | Rasterizer ingress next to the lane pins north and     |
|                  | die width    | south of setup, crossbar north of setup, AHB-Lite      |
|                  |              | slave, registers and ``pm_flag`` at the north end      |
|                  |              | under the north pins. ``u_setup`` at mid-height, at    |
|                  |              | least 10 um from the west edge so that the primitive   |
|                  |              | port registers and the ``clk`` and ``rst_n`` entry fit |
|                  |              | between it and the pins. White space is filled with    |
|                  |              | decap cells.                                           |
+------------------+--------------+--------------------------------------------------------+
| Channel to the   | 10 um        | Plane broadcast trunk and its register stage, quad     |
| slices           |              | routes, root clock gates at mid-height.                |
+------------------+--------------+--------------------------------------------------------+
| Slice column     | slice width  | ``u_slice0`` to ``u_slice3`` stacked from south to     |
|                  |              | north and centred in height, with 10 um channels       |
|                  |              | between ``u_slice0`` and ``u_slice1`` and between      |
|                  |              | ``u_slice2`` and ``u_slice3``, and the 30 um sensor    |
|                  |              | channel between ``u_slice1`` and ``u_slice2``.         |
+------------------+--------------+--------------------------------------------------------+
| East strip       | 18 um        | Coverage merge, resolve mux, egress registers, pins at |
|                  |              | mid-height.                                            |
+------------------+--------------+--------------------------------------------------------+

The floorplan scripts compute the outline from the partition outlines of
section 9.2, which follow the synthesized cell area. The width is at least
10 + setup width + 10 + slice width + 18 um. The height is the larger of 2.0
times that width and the slice stack with a 6 um band at the north and south
edges, where the stack is four slice heights, two 10 um channels and the
30 um sensor channel. When the height exceeds 2.3 times the width, the width
grows to the height over 2.3, and the extra width goes to the west of setup.
Every plain channel stays within the 12 um limit.

With the slices of section 9.2 the stack sets the height, at
4 x 119.88 + 2 x 10 + 30 + 2 x 6 = 541.52 um, which the row grid rounds up to
541.62 um. The aspect limit then sets the width at 541.62 / 2.3 = 235.49 um,
which places setup about 34.5 um from the west edge. The floorplan step of the
project flow gave a die of 235.494 x 541.620 um, aspect 2.30. The figures of
later flow steps are kept in the flow's run record.

9.1  Sensor channel
~~~~~~~~~~~~~~~~~~~

The sensor is 12 x 10 um, with its pins on M4 on its north edge. It is centred
on the slices and in the channel between ``u_slice1`` and ``u_slice2``. A 4 um
placement halo with a hard placement blockage surrounds it, and a 6 um band on
each side holds the synchronizer and code capture flops next to the pins. The
channel is therefore 6 + 4 + 10 + 4 + 6 = 30 um. No routing on M1 to M4
crosses the sensor. The skew between ``code`` and ``req`` at those flops must
be at most 200 ps at every corner.

9.2  Partition sizes
~~~~~~~~~~~~~~~~~~~~

The SRAM outlines come from the kit, with ``fakeram_256x128`` at 16.72 x 84.0 um
and ``fakeram7_128x64`` at 16.72 x 21.6 um. The halo is 2 um on the inner side of
each macro and above and below it, and the two setup memories are stacked with
one halo between them. The outline scripts size each partition from the
standard-cell area of the project flow's synthesized netlist with scan flops
swapped in, at the starting utilization below, over the core area less macros
and halos. The core area is the blocked area plus the cell area over the
utilization. The slice core is square, and the setup core has a height to
width ratio of 100 to 60. Each core is rounded up to the row and site grid, and
the die adds a 0.54 um row margin at the north and south edges.

The floorplan step of the project flow gave the sizes below.

=============  ===================  ============  ===========  =========================  ====================  ====================
Partition      Macros with halo     Blocked area  Utilization  Cell area with scan flops  Core outline          Die
=============  ===================  ============  ===========  =========================  ====================  ====================
``dtu_slice``  2 x 18.72 x 88.0 um  3,295 um2     52%          5,610 um2 (40,057 cells)   118.584 x 118.800 um  118.584 x 119.880 um
``dtu_setup``  18.72 x 49.2 um      921 um2       54%          2,168 um2 (14,509 cells)   54.432 x 90.720 um    54.432 x 91.800 um
=============  ===================  ============  ===========  =========================  ====================  ====================

Inside a slice the two SRAMs form a sandwich. One is flush with the west edge
and mirrored (MY) so that its pins face east, and the other is flush with the
east edge in R0 with its pins facing west. The evaluate, order and compare
logic is placed between their halos, 81.1 um wide at the outline above. Slice
ports use M6 over the SRAMs, which obstruct M1 to M4 only. Setup places its two
SRAMs on its east side, with their pins facing the converter.

9.3  Pins
~~~~~~~~~

The signal pins are placed by edge as follows, with the edge lengths of the die
in section 9.

=====  =====================================================  ====  ===========
Edge   Groups                                                 Pins  Edge length
=====  =====================================================  ====  ===========
West   rasterizer, primitives, ``clk``, ``rst_n``             332   541.6 um
East   coverage, resolve                                      235   541.6 um
North  AHB-Lite, ``hclk``, ``hresetn``, ``pm_flag``           97    235.5 um
South  ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``  50    235.5 um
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

The plane protocol and the slice pipeline are model-checked in Murphi with the
``rumur`` checker (version 2025.02.02). Every model is sized down to the
smallest case in which requests collide. ``make model`` runs the targets below
and writes its output to ``build/model``. It is not part of CI.

======================  ==================================================================  ======================================
Target                  Runs                                                                Passes when
======================  ==================================================================  ======================================
``model-plane``         Model 1                                                             no error is found
``model-plane-wide``    Model 1 with two crossbar entries per slice and one lane             no error is found
``model-pipeline``      Model 2                                                             no error is found
``model-variants``      Seven variants, each with one rule switched back to a failing form  each shows its expected error message
======================  ==================================================================  ======================================

Each verifier is generated with ``--threads 2 --deadlock-detection stuck
--pack-state off``, compiled with ``gcc -std=c11 -O2 -mcx16`` and stopped
after 300 s, and a run that is stopped counts as a failure. A full run from an
empty output directory took 9 min 57 s, of which each verifier takes 20 to
40 s to compile.

11.1  Model 1, plane and event protocol
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Model 1 contains setup with its plane queue and the broadcast condition of
section 4.1 on every slice, a primitive source that both setup and the
rasterizer read (so the rasterizer can run ahead of the broadcast), the
crossbar with its per-slice queue, end-event merging, lane order and beat
order, two slices with their plane window, plane lookup register and an
evaluate register that retires an end event as it leaves, and the coverage
merge. A bin end is an ordered entry that returns on its lane once every
slice's head is that bin end. Its sizes are 2 slices, 2 lanes, a cache of 2
entries standing for ``PLANE_CACHE_ENTRIES``, primitives of 1 or 2 planes, tags
modulo 8, a setup queue of 2 planes, 1 primitive issued ahead of the slower
reader, 1 crossbar entry per slice (2 in the wide run) and lane queues of 2.
Every tag has a ghost copy modulo 16, and every lookup compares its result with
the ghost result, so an alias is reported. The cache of the model holds
exactly the planes of its largest primitive, as 8 entries hold an eight-region
primitive in the design.

The model checks that no state deadlocks (every queue, slice and lane queue
can drain from every reachable state, and ``stuck`` deadlock detection), that
a lookup never waits for a plane beyond the cache window while nothing older
is in the slice, that every result returns on the right lane with the right
kind, that no plane retires while a quad that needs it is in the crossbar queue
or at plane lookup, that the window never exceeds the cache, that setup never
counts more than the cache, that retired never passes newest, and that no tag
aliases at plane lookup.

Model 1 leaves out depth data and the order unit, quads that use only the
second plane of a two-plane primitive, bin ends on lane 1, ``cov_ready``
backpressure as a separate register, the resolve stream and the bin-end drain,
the closed primitive port after a bin end, clock gating, resets, the one-cycle
delay of the ``plane_retired`` level, primitives of more than 2 planes, more
than one primitive waiting for setup, and beats of more than one lane.

11.2  Model 2, slice pipeline
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Model 2 steps the slice pipeline one clock per rule, with the input choice as
the only nondeterminism. Its stages are the tile and fast-clear lookup with the
in-flight check and the read issue, SRAM data with the forward mux, and compare
and select with the write, tile and clear update. It holds the SRAM words, the
fast-clear bits, the tile bounds, a write buffer per bank, the in-flight state
by word and by tile, and a reference memory updated in slice order. Its sizes
are 3 words (two on bank 0, one on bank 1, in two tiles), 2 samples per word,
depths 0 to 2 with clear depth 2, function less with depth write, a write
buffer of 1 entry per bank and at most 4 quads per bin. Its inputs are
one-sample quads, full quads (depth 2 is a hierarchical-Z reject) and boundary
quads.

The model checks that every read, from the SRAM, a forward, the write buffer or
the clear value, equals the reference word, that every pass mask equals the
reference, that memory equals the reference whenever the pipeline is empty and
at every bin end, that the tile bounds hold every stored or cleared depth in
every cycle, that no write buffer overflows, that every access has a data
source, and that every bin end resolves.

Model 2 leaves out plane lookup and evaluate (accesses arrive with their
depth), depth functions other than less, depth write 0, the input queue,
``cov_ready`` backpressure, the resolve stream (one step), 4 samples, 256
words per bank, more than 4 quads per bin and write buffers deeper than 1
entry. The slice enters a write into its buffer from the result register, one
cycle later than the model, so the result register is a forward source and
counts as in flight for the tile rule (section 5.1). A slice reserves buffer
space at issue instead of the model's one-cycle stall on a full buffer, which
also keeps every buffer from overflowing.

11.3  Results
~~~~~~~~~~~~~

The passing runs of ``make model`` give the same counts in every run, with the
results below.

=======================  ========================  =========  ===========  ==========
Run                      Result                    States     Rules fired  Wall time
=======================  ========================  =========  ===========  ==========
``plane_protocol``       pass, liveness included   2,510,160  11,262,121   181 to 190 s
``plane_protocol_wide``  pass, liveness included   508,240    2,098,920    33 to 34 s
``slice_pipeline``       pass, liveness included   1,379,326  3,795,475    82 to 84 s
=======================  ========================  =========  ===========  ==========

Each variant switches one rule back to an earlier form and must show its
counterexample. The variants are listed below with the error each shows and
the finding of the Lakebed-DTU Design Review that it covers. The state counts
are those of the first ``make model`` run. With two threads the search order is
not fixed, so a variant's state count and trace change from run to run, but
every run shows the same error.

=========================  =====  ==================================================  ==================  =======
Variant                    Model  Error shown                                         Design Review       States
=========================  =====  ==================================================  ==================  =======
``original_end_rule``      1      An end event that does not wait for its end-tag     R2-1                764
                                  plane lets retired pass newest, and setup stops.
``unlimited_merge``        1      A merged end tag beyond the cache window leaves an  R2-7                785
                                  entry waiting for a plane that is never sent.
``no_lane_check``          1      A lane takes another lane's bin-end result.         DR-2                2,590
``no_compare_forward``     2      A read does not see the latest write.               M1                  2,756
``no_tile_check``          2      A shortcut on stale bounds gives a wrong mask.      M2                  32,568
``no_read_on_buffer_hit``  2      An access has no data source.                       M3                  64,341
``no_full_buffer_stall``   2      A write buffer of one entry overflows.              M4                  107,001
=========================  =====  ==================================================  ==================  =======

Two checks run outside ``make model`` show that both hang checks can fire.
With the merge limit off, the window invariant removed and deadlock detection
off, model 1 reports its liveness property violated (850,298 states), and with
deadlock detection on it reports a deadlock (49,280 states). A probe that
reports an error when an event replaces an end tag under the merge limit fires
after 40 states, so the limit still lets events merge.

-----------
12  Targets
-----------

The targets below are checked by the sign-off command, by the project's own
scripts or by the protocol models. Measured figures are given in the sections
named, with the run that produced each.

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
| Throughput (``FIGURE               | at least 3.2 quads per | testbench workload run (section 7.1) |
| quads_per_cycle``)                 | cycle                  |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Unloaded latency                   | at most 16 cycles      | testbench assertion (section 7.5)    |
+------------------------------------+------------------------+--------------------------------------+
| AHB response around ``hresetn``    | ready and OKAY at      | testbench reset rule in every run,   |
|                                    | every edge in reset    | bench case bus_reset                 |
|                                    | (Interface, 3.5)       | (``make bench-cases``)               |
+------------------------------------+------------------------+--------------------------------------+
| Utilization, channels, keep-outs,  | section 9              | floorplan check script               |
| pin sides, macro orientation,      |                        |                                      |
| routing layers                     |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
| Scan chains                        | 24, every chain shifts | scan shift simulation                |
+------------------------------------+------------------------+--------------------------------------+
| Protocol models                    | both pass, every       | ``make model`` (section 11)          |
|                                    | variant shows its      |                                      |
|                                    | error                  |                                      |
+------------------------------------+------------------------+--------------------------------------+
| No unknown control output after    | none                   | four-state reset simulation          |
| reset                              |                        |                                      |
+------------------------------------+------------------------+--------------------------------------+
