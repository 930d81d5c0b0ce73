Macoma-RAST interface
=====================

Macoma-RAST takes screen-space triangles on the triangle port, sends one
coefficient packet for each triangle that it keeps to the fine rasterizer, and
sends the tile quads that survive edge tests and hierarchical-Z culling on the
tile port. The render backends keep the cache current over the update port.
Configuration, clears and counters are reached over APB. This document gives
what can be seen at the ports and registers, fully enough to build a checking
model from it. The clocking, floorplan and design rationale are in the
Macoma-RAST specification.

Conventions
-----------

All times are in cycles of ``clk`` unless a port is on ``apb_pclk``. A transfer
happens on a valid/ready port in every cycle in which both are high at the
rising edge of ``clk``. Bit 0 is the least significant bit. Coordinates are in
units of 1/16 pixel, so pixel column ``p`` has its sample at ``16 p + 8``.
Integer arithmetic below is exact and signed unless stated. ``>>>`` is an
arithmetic shift right, which rounds toward minus infinity, and ``>>`` is a
logical shift of a non-negative value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 6 12 56

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk``
     - in
     - 1
     - 
     - core clock, 1.0625 GHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``tri_valid``
     - in
     - 1
     - ``clk``
     - triangle word valid
   * - ``tri_ready``
     - out
     - 1
     - ``clk``
     - a triangle can be taken (registered)
   * - ``tri_data``
     - in
     - 208
     - ``clk``
     - triangle word
   * - ``coef_valid``
     - out
     - 1
     - ``clk``
     - coefficient packet valid
   * - ``coef_ready``
     - in
     - 1
     - ``clk``
     - fine rasterizer takes the packet
   * - ``coef_data``
     - out
     - 256
     - ``clk``
     - coefficient packet
   * - ``tile_valid``
     - out
     - 1
     - ``clk``
     - tile beat valid
   * - ``tile_ready``
     - in
     - 1
     - ``clk``
     - fine rasterizer takes the beat
   * - ``tile_data``
     - out
     - 64
     - ``clk``
     - tile beat
   * - ``upd_valid``
     - in
     - 1
     - ``clk``
     - update word valid, one cycle for each update
   * - ``upd_data``
     - in
     - 64
     - ``clk``
     - update word
   * - ``upd_credit``
     - out
     - 1
     - ``clk``
     - one credit returned in each cycle it is high
   * - ``apb_pclk``
     - in
     - 1
     - 
     - APB clock, 200 MHz, asynchronous to ``clk``. It may stop while no APB
       access is in progress, because the core does not need it.
   * - ``apb_presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``apb_pclk``
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - ``apb_pclk``
     - byte address, bits 1:0 ignored
   * - ``apb_pwdata``
     - in
     - 32
     - ``apb_pclk``
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - ``apb_pclk``
     - read data, valid with ``apb_pready``
   * - ``apb_pready``, ``apb_pslverr``
     - out
     - 1 each
     - ``apb_pclk``
     - APB completion and error
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable, 0 in functional mode
   * - ``test_mode``
     - in
     - 1
     - 
     - raw reset pins in place of synchronized resets, 0 in functional mode
   * - ``scan_in``
     - in
     - 17
     - 
     - chain inputs, 0 to 15 on ``clk``, 16 on ``apb_pclk``
   * - ``scan_out``
     - out
     - 17
     - 
     - chain outputs

That is 721 pins. Every input is registered next to its pins and every output
leaves a register, except ``coef_ready`` and ``tile_ready``, which also decide
whether their port register loads. The valid and ready handshakes follow the
usual rules: once valid is high, the data stays unchanged and valid stays high
until the transfer. The block obeys this on its sending ports, and the checking
model must flag a sending port that drops valid or changes data before the
transfer.

Triangle word
-------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 17:0
     - ``x0``
     - vertex 0 x, signed, four fraction bits
   * - 35:18
     - ``y0``
     - vertex 0 y, signed, four fraction bits
   * - 59:36
     - ``z0``
     - vertex 0 depth, unsigned 24 bits
   * - 77:60, 95:78, 119:96
     - ``x1``, ``y1``, ``z1``
     - vertex 1
   * - 137:120, 155:138, 179:156
     - ``x2``, ``y2``, ``z2``
     - vertex 2
   * - 195:180
     - ``id``
     - triangle ID, carried to the packet and the tile beats
   * - 207:196
     - ``state``
     - render state, below

.. list-table:: State bits (``state``)
   :header-rows: 1
   :widths: 14 20 66

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``depth_func``
     - 0 NEVER, 1 LESS, 2 EQUAL, 3 LEQUAL, 4 GREATER, 5 NOTEQUAL, 6 GEQUAL,
       7 ALWAYS
   * - 3
     - ``depth_test``
     - depth test enabled
   * - 4
     - ``hiz_test``
     - HiZ culling allowed for this triangle
   * - 6:5
     - ``cull_mode``
     - 0 none, 1 back faces, 2 front faces, 3 both
   * - 7
     - ``front_negative``
     - 0: a triangle of positive area is front-facing; 1: negative area is
       front-facing
   * - 11:8
     - reserved
     - carried to the packet unchanged, otherwise unused

Coefficient packet
------------------

.. list-table::
   :header-rows: 1
   :widths: 14 16 70

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - ``id``
     - triangle ID
   * - 27:16
     - ``state``
     - render state as received
   * - 45:28, 63:46
     - ``x0``, ``y0``
     - canonical vertex 0
   * - 81:64, 99:82
     - ``x1``, ``y1``
     - canonical vertex 1
   * - 117:100, 135:118
     - ``x2``, ``y2``
     - canonical vertex 2
   * - 159:136
     - ``z0``
     - depth at vertex 0
   * - 191:160
     - ``dzdx``
     - depth gradient along x, signed 32 bits, z units per pixel with 8
       fraction bits
   * - 223:192
     - ``dzdy``
     - depth gradient along y, same format
   * - 237:224
     - ``zmin_code``
     - ``min(z0, z1, z2) >> 10``
   * - 251:238
     - ``zmax_code``
     - ``max(z0, z1, z2) >> 10``
   * - 252
     - ``front``
     - the triangle is front-facing
   * - 255:253
     - ``top_left``
     - top-left flags of edges 0, 1 and 2 (bit 253 is edge 0)

That is 256 bits. The vertices are in canonical order, which is the received
order when the signed area is positive, and vertices 1 and 2 exchanged when it
is negative. Vertex 0 is never moved.

Tile beat
---------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - ``qx``
     - quad column (16 pixels a quad)
   * - 17:9
     - ``qy``
     - quad row
   * - 33:18
     - ``id``
     - triangle ID
   * - 37:34
     - ``cover``
     - tiles that survive the edge tests, the bounding box and culling
   * - 41:38
     - ``full``
     - covered tiles that lie inside all three edges
   * - 45:42
     - ``near``
     - covered tiles wholly in front of the cached depth (a hint)
   * - 46
     - ``last``
     - final beat of the triangle
   * - 63:47
     - reserved
     - always 0

Tile ``t`` of a quad is at tile column ``2 qx + (t & 1)`` and tile row
``2 qy + (t >> 1)``, so bit 0 of each mask is the top-left tile and bit 3 the
bottom-right one.

Update word
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 14 72

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - ``opcode``
     - 0 write tile bounds, 1 invalidate quad, 2 and 3 reserved
   * - 10:2
     - ``qx``
     - quad column
   * - 19:11
     - ``qy``
     - quad row
   * - 21:20
     - ``tile``
     - tile within the quad, numbered as in the tile beat
   * - 35:22
     - ``zmin``
     - new minimum code
   * - 49:36
     - ``zmax``
     - new maximum code
   * - 63:50
     - reserved
     - ignored

Setup
-----

Setup takes one triangle every two cycles at most, and keeps that rate while
nothing downstream stalls: with ``tri_valid`` held high, both output ports
ready and the coefficient buffer not full, the k-th triangle after the first
is accepted no later than 2k cycles after it. The input buffer can take the first two back to back. For the
triangle word it computes

.. code-block:: text

   area2 = (x1 - x0) * (y2 - y0) - (x2 - x0) * (y1 - y0)

A triangle is dropped, with no packet and no tile beat, when any of these
holds, in this order of precedence for the counters:

#. ``area2 == 0`` (degenerate).
#. Its face is culled. The triangle is front-facing when
   ``(area2 > 0) != front_negative``. Cull mode 1 drops triangles that are not
   front-facing, mode 2 drops front-facing ones and mode 3 drops every
   triangle.
#. Its clipped bounding box, below, is empty or holds no owned quad.

Otherwise, when ``area2 < 0``, vertices 1 and 2 (x, y and z) are exchanged.
From here on the vertices are in canonical order and ``a = |area2|`` is
positive.

Edges
~~~~~

Edge 0 runs from vertex 0 to vertex 1, edge 1 from vertex 1 to vertex 2 and
edge 2 from vertex 2 to vertex 0. For an edge from ``(xa, ya)`` to ``(xb, yb)``

.. code-block:: text

   A = ya - yb
   B = xb - xa
   E(x, y) = A * (x - xa) + B * (y - ya)
   top_left = (A > 0) or (A == 0 and B > 0)

A point passes an edge when ``E > 0``, or when ``E == 0`` and the edge's
``top_left`` flag is set. Inside the triangle all three values are positive,
and a left edge (``A > 0``) or a top edge (``A == 0``, ``B > 0``) owns the
samples that lie exactly on it.

Bounding box and ownership
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the minima and maxima of the three vertex coordinates, the pixel bounding
box is the set of pixels whose samples can lie inside, clipped to the scissor:

.. code-block:: text

   px_lo = max((xmin + 7) >>> 4, SCISSOR_X.x_min)
   px_hi = min((xmax - 8) >>> 4, SCISSOR_X.x_max)
   py_lo = max((ymin + 7) >>> 4, SCISSOR_Y.y_min)
   py_hi = min((ymax - 8) >>> 4, SCISSOR_Y.y_max)

The box is empty when ``px_lo > px_hi`` or ``py_lo > py_hi``. Scissor values
run from 0 to 8191, so the box never leaves the 8192 x 8192 render target. The
quad range is ``qx_lo = px_lo >> 4`` to ``qx_hi = px_hi >> 4``, and likewise
for ``qy``. The scissor, ``CONTROL.hiz_enable`` and ``CLUSTER_ID`` are sampled
once per triangle, in the cycle that it is accepted at the triangle port, and
travel with it through the input buffer and setup. A triangle that waits in
the input buffer through a stall keeps the values of the cycle it was
accepted in, whatever is written over APB while it waits.

With ``cid`` the value of ``CLUSTER_ID``, the cluster owns quad ``(qx, qy)``
when

.. code-block:: text

   qy[0] == cid[2]  and  qx[1:0] == (cid[1:0] + 2 * qy[1]) mod 4

Walk order
~~~~~~~~~~

The walker visits every owned quad of the quad range, row by row with ``qy``
rising, and within a row with ``qx`` rising. The last quad visited is the
triangle's final quad, and its beat carries ``last``.

Depth plane
~~~~~~~~~~~

.. code-block:: text

   Nx = (z1 - z0) * (y2 - y0) - (z2 - z0) * (y1 - y0)
   Ny = (x1 - x0) * (z2 - z0) - (x2 - x0) * (z1 - z0)
   n  = bit length of a, so that 2^(n-1) <= a < 2^n
   R  = round(2^(n+23) / a)
   dzdx = sat32((Nx * R + 2^(n+10)) >>> (n + 11))
   dzdy = sat32((Ny * R + 2^(n+10)) >>> (n + 11))

``R`` is the reciprocal rounded to nearest. It lies in ``(2^23, 2^24]`` and a
tie cannot occur. ``sat32`` clamps to ``[-2^31, 2^31 - 1]``. The depth of the
plane at a point, with 12 fraction bits, is

.. code-block:: text

   Zq(x, y) = z0 * 4096 + dzdx * (x - x0) + dzdy * (y - y0)

and its integer depth is ``Zq >>> 12``. The fine rasterizer uses the same
plane from the packet.

Tile tests
----------

For each walked quad, each of its four tiles ``(tx, ty)`` (8 x 8 pixels, with
samples from ``128 tx + 8`` to ``128 tx + 120`` in x and likewise in y) gets
these tests.

Edge tests
~~~~~~~~~~

For each edge, the reject corner is the sample corner at which ``E`` is
largest, and the accept corner the one at which it is smallest:

.. code-block:: text

   reject corner x = 128 tx + (A > 0 ? 120 : 8),  y = 128 ty + (B > 0 ? 120 : 8)
   accept corner x = 128 tx + (A > 0 ? 8 : 120),  y = 128 ty + (B > 0 ? 8 : 120)

A tile passes an edge when its reject corner passes it, and is inside an edge
when its accept corner passes it. The tile is in the box when
``px_lo >> 3 <= tx <= px_hi >> 3`` and ``py_lo >> 3 <= ty <= py_hi >> 3``.

.. code-block:: text

   edge_cover = in box and passes all three edges
   edge_full  = edge_cover and inside all three edges

Tile depth bounds
~~~~~~~~~~~~~~~~~

The plane is evaluated at the tile's four sample corners. The least and
greatest of the four values of ``Zq >>> 12`` are clamped to the vertex depth
range widened by 128 on each side, and their codes are

.. code-block:: text

   zmin = min(z0, z1, z2)
   zmax = max(z0, z1, z2)
   low  = max(zmin - 128, 0)
   high = min(zmax + 128, 2^24 - 1)
   tile_min_code = min(max(least, low), high) >> 10
   tile_max_code = min(max(greatest, low), high) >> 10

The widening is needed because the packet's plane, not the exact one, decides
a fragment's depth. At a sample inside the triangle the exact plane lies
within ``[zmin, zmax]``, and ``Zq`` differs from it by less than 65 units of
depth: the rounding of ``dzdx`` and ``dzdy`` adds at most half a unit of
``Zq`` per 1/16 pixel over ``|x - x0|`` and ``|y - y0|``, both below 2^18, and
the reciprocal adds at most 2^-24 of the depth change. So ``Zq >>> 12`` at
every inside sample lies within ``[low, high]``, and the four corners bound
it over the tile.

A minimum code ``c`` stands for depth ``c * 1024`` and a maximum code ``c``
for ``c * 1024 + 1023``, so both bounds round outward and never overflow 14
bits.

When ``sat32`` clamped ``dzdx`` or ``dzdy``, the plane no longer bounds the
triangle's depth, so for that triangle every tile takes the whole vertex range
instead:

.. code-block:: text

   saturated     = dzdx or dzdy was clamped by sat32
   tile_min_code = min(z0, z1, z2) >> 10     (when saturated)
   tile_max_code = max(z0, z1, z2) >> 10     (when saturated)

The packet still carries the clamped gradients, as the fine rasterizer uses
them; the saturation flag stays inside the block.

HiZ cache
---------

The cache holds, for each owned quad, one word with the 14-bit minimum and
maximum codes of its four tiles, a tag and a valid bit. A quad maps to it as

.. code-block:: text

   lqx = qx >> 2,  lqy = qy >> 1
   bank  = lqx[2:0]
   index = {lqy[5:0], lqx[4:3]}
   tag   = {lqy[7:6], lqx[6:5]}

A lookup hits when the word is valid and its tag equals the quad's. Its
contents are only observable through culling, so the checking model can keep a
plain map from quad to four pairs of codes, or to empty, but it must model the
aliasing: two owned quads with the same bank and index share one word.

Culling
~~~~~~~

Culling applies to a triangle when ``depth_test`` and ``hiz_test`` are set,
``CONTROL.hiz_enable`` is set, ``depth_func`` is LESS, LEQUAL, GREATER or
GEQUAL, and the pass direction, below, allows it. For a covered tile ``t`` of a lookup that hits, with cached codes
``cmin[t]`` and ``cmax[t]``:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Function
     - Culled when
     - Near when not culled
   * - LESS, LEQUAL
     - ``tile_min_code > cmax[t]``
     - ``tile_max_code < cmin[t]``
   * - GREATER, GEQUAL
     - ``tile_max_code < cmin[t]``
     - ``tile_min_code > cmax[t]``

A miss culls nothing and gives no near hint, and so does a triangle to which
culling does not apply.

Pass direction
^^^^^^^^^^^^^^

A cached culling bound is safe only while every depth write moves it toward
the test. A triangle whose depth writes move it the other way can still be in
the fine rasterizer or the render backend, with its update not yet sent, when
the next triangle looks the tile up, so the block keeps a pass direction that
every clear resets (core reset, ``CLEAR`` write, ``CLUSTER_ID`` write). For
each triangle accepted, in acceptance order, with ``depth_test`` set:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - ``depth_func``
     - Pass direction after the triangle
   * - LESS, LEQUAL
     - ``down`` if it was ``open`` or ``down``, else ``off``
   * - GREATER, GEQUAL
     - ``up`` if it was ``open`` or ``up``, else ``off``
   * - NEVER, EQUAL
     - unchanged (they never change a stored depth)
   * - NOTEQUAL, ALWAYS
     - ``off`` (their writes move depth either way)

A triangle with ``depth_test`` clear leaves the direction unchanged, since the
render backend writes no depth for it. The direction is ``open`` after a
clear and stays ``off`` until the next clear. A triangle is culled only when
the direction after its own step is ``down`` or ``up``, so the triangle that
turns it ``off`` is not culled either. ``hiz_test`` and
``CONTROL.hiz_enable`` do not change the direction: a triangle that may not
be culled still writes depth. A triangle accepted in the cycle in which a
clear starts, or later, belongs to the new pass; with the APB crossing, that
is any triangle accepted after the ``CLEAR`` access completes, and the order
is free for triangles accepted during the access. The beat's masks are

.. code-block:: text

   cover = edge_cover and not culled
   full  = edge_full and cover
   near  = cover and near

Beats
~~~~~

A walked quad gives a beat when its ``cover`` is not zero, and the triangle's
final quad always gives one, with ``last`` set, even when all its masks are
zero. Every coefficient packet is therefore matched by exactly one beat with
``last``.

Updates
-------

The render backend may send an update only while it holds a credit, and spends
one for each. It holds no credit after a core reset. The block returns eight
credits after the clear that follows each core reset, one a cycle, and one
more each time an update leaves its queue. The eight initial credits are
exactly eight, sent separately from any credit for a dequeued entry (the queue
is empty after a core reset), so the render backend starts from zero
available credits on the core reset and counts every ``upd_credit`` pulse. At most one credit is returned in a
cycle. An update that arrives without a credit is outside this specification.

An update addresses quad ``(qx, qy)``. It is dropped, and counted in
``UPD_DROPPED``, when its opcode is reserved or the cluster does not own the
quad. A dropped update still passes through the queue and returns its credit,
so every accepted update returns exactly one credit. Otherwise, for the quad's word:

.. list-table::
   :header-rows: 1
   :widths: 22 39 39

   * - Opcode
     - Hit
     - Miss (invalid word or other tag)
   * - 0 write
     - tile ``tile`` takes ``(zmin, zmax)``, the other tiles keep theirs
     - the word takes the quad's tag and becomes valid, tile ``tile`` takes
       ``(zmin, zmax)`` and the other three take ``(0, 16383)``
   * - 1 invalidate
     - the word becomes invalid
     - no change

Updates take effect in the order in which they were accepted, and each one
reads the result of the one before it, so back-to-back updates to one word
both land.

Visibility
~~~~~~~~~~

An update is accepted in the cycle in which ``upd_valid`` is high. A lookup
reaches the banks three cycles after the walker issues its quad, when it is
not stalled. Every lookup that reaches the banks 6 or more cycles after the
update is accepted sees its result (the design gives 4). An earlier lookup may
see the word from before the update or from after it, and the checking model
must accept either.

Stale bounds are safe only because the render backends move the culling bound
one way. The culling bound is the maximum under LESS and LEQUAL and the
minimum under GREATER and GEQUAL. Inside the visibility window, an update must
never move the culling bound away from the test (raise a maximum under LESS,
lower a minimum under GREATER). A rewrite in that direction, such as a depth
clear, must go through invalidates or an APB clear before triangles of the
new pass are sent. The other bound is only the near hint, which the render
backends recheck.

Issue timing
~~~~~~~~~~~~

When the walker is idle, it issues a triangle's first quad two cycles after
the cycle in which that triangle's coefficient packet transfers. It then
issues one walked quad a cycle (with four lanes), with no idle cycle within a
triangle, and the next triangle's first quad may follow in the next cycle once
its packet has transferred. Without stalls, the beat of a quad issued in
cycle ``i`` is shown on the tile port in cycle ``i + 6``, and a quad latency is
measured from that issue cycle. The stall, below, holds issue and adds its
cycles.

Order
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - packets of two triangles
     - in the order the triangles were accepted
   * - a packet and its triangle's beats
     - the packet transfers before the first beat is shown
   * - beats of one or two triangles
     - in walk order, and every beat of a triangle before any of the next
   * - two updates to one word
     - in acceptance order, both land
   * - update and lookup on one word
     - the lookup sees the new value from 6 cycles after acceptance, either
       value before
   * - update and lookup in one bank
     - the update goes first, and the lookup stalls a cycle
   * - clear and updates
     - updates accepted before the clearing access starts on APB are applied
       before the sweep and so erased; updates accepted after the sweep
       starts are applied after it; an update accepted during the access is
       erased or applied after the sweep
   * - clear and lookups
     - the walker stalls while a clear runs, and no lookup sees a partly
       cleared bank
   * - configuration write and triangles
     - a write takes effect for triangles accepted after the write completes
       on APB; for triangles accepted during the access the order is free
   * - ``CLUSTER_ID`` write and traffic
     - refused with PSLVERR unless the block is idle, and then followed by a
       clear
   * - two APB accesses
     - the second starts only after the first completes, as APB requires

The stall
~~~~~~~~~

A lookup stalls when it would meet an update access in its bank, when its word
matches an update that has been accepted and not yet written, when the output
FIFO could not take what is in flight, and while a clear runs. A stall holds
setup, the coefficient buffer's read side, the walker, the lanes and the
transport stage for one cycle a time. The triangle input keeps taking triangles into its two-entry
buffer while the rest is stalled.

APB registers
-------------

Accesses complete with ``apb_pready`` after a crossing into the core domain,
which takes some ``apb_pclk`` cycles. Addresses that no register uses read 0
and complete with ``apb_pslverr``, and writes there have no effect.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x5241_5354
     - block identifier
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x0000_0001
     - bit 0 ``hiz_enable``
   * - 0x008
     - ``CLUSTER_ID``
     - RW
     - 0
     - bits 2:0 cluster ID; a write is refused with PSLVERR unless
       ``STATUS.idle`` is set, and an accepted write starts a clear
   * - 0x00C
     - ``CLEAR``
     - RW
     - 0
     - write 1 to bit 0 to start a clear; bit 0 reads 1 while a clear runs,
       the clear after a core reset included
   * - 0x010
     - ``STATUS``
     - RO
     - 
     - bit 0 clear running, bit 1 idle
   * - 0x014
     - ``SCISSOR_X``
     - RW
     - 0x1FFF_0000
     - bits 12:0 ``x_min``, bits 28:16 ``x_max``
   * - 0x018
     - ``SCISSOR_Y``
     - RW
     - 0x1FFF_0000
     - bits 12:0 ``y_min``, bits 28:16 ``y_max``
   * - 0x020
     - ``COUNTER_CLEAR``
     - WO
     - 
     - write 1 to bit 0 to zero every counter; reads 0
   * - 0x040
     - ``TRI_IN``
     - RO
     - 0
     - triangles accepted
   * - 0x044
     - ``TRI_DROPPED``
     - RO
     - 0
     - triangles dropped by setup
   * - 0x048
     - ``QUADS_WALKED``
     - RO
     - 0
     - quads issued by the walker
   * - 0x04C
     - ``BEATS_OUT``
     - RO
     - 0
     - tile beats transferred
   * - 0x050
     - ``TILES_CULLED``
     - RO
     - 0
     - edge-covered tiles removed by culling
   * - 0x054
     - ``UPD_ACCEPTED``
     - RO
     - 0
     - updates accepted, dropped ones included
   * - 0x058
     - ``UPD_DROPPED``
     - RO
     - 0
     - updates dropped
   * - 0x05C
     - ``STALL_CYCLES``
     - RO
     - 0
     - cycles in which the stall was set, every cycle of a running clear
       included

A write to a read-only register has no effect and completes without PSLVERR.
Fields not listed read 0 and ignore writes. Counters are 32 bits and wrap. The
block is idle when no triangle is in setup or the coefficient buffer, the
walker and the tile pipeline are empty, the tile port register is empty, the
update queue is empty and no clear runs. Register writes take effect when the
access completes. A counter that counts in the cycle of a ``COUNTER_CLEAR``
write may keep that one count.

Clear
~~~~~

A clear first drains: it stops returning credits, and applies every update
that is in the update queue or the bank pipeline or that arrives while it
drains, until the queue and the pipeline are empty. Since no credit is
returned, at most eight updates can arrive after it starts, so the drain ends.
It then writes every word of all eight banks invalid, in 256 cycles, and holds
the update queue while it does. Updates that arrive during the sweep are
applied after it, and the credits owed are returned once it ends. The clear
runs after every core reset and after each accepted ``CLEAR`` or
``CLUSTER_ID`` write. A ``CLEAR`` write while a clear runs is accepted and has
no further effect.

So an update of the old pass that was accepted before the clear started never
lands after the sweep, where it would bring back old bounds over a cleared
depth buffer. The render backends send the old pass's last update before
software starts the clear; an update accepted while the ``CLEAR`` access is
in progress may be erased or applied after the sweep, and erasing is always
safe.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 18 16 66

   * - Reset
     - Minimum length
     - Effect
   * - ``rst_n`` alone
     - 32 ``clk`` cycles
     - Everything in flight is dropped. ``tri_ready``, ``coef_valid``,
       ``tile_valid`` and ``upd_credit`` are low from the sixth ``clk`` edge
       after ``rst_n`` falls (two synchronizer stages, a local reset register in
       each unit and the port register) until after it rises. Registers return to their
       reset values and counters to 0. An APB access while the core is in
       reset completes with PSLVERR and has no effect. After reset the clear
       runs, and then eight credits are returned.
   * - ``apb_presetn`` alone
     - 4 ``apb_pclk`` cycles
     - The APB side of the bridge is reset. ``apb_pready`` and
       ``apb_pslverr`` are low from the fourth ``apb_pclk`` edge after
       ``apb_presetn`` falls until it rises, and an access that the block was
       answering in the first three edges completes. Configuration, counters and
       traffic are untouched. An access cut off by it may or may not take
       effect.
   * - both
     - both lengths
     - as a core reset

The render backend clears its credit count, and the fine rasterizer its
coefficient store, on the core reset. Resets are asserted and released
asynchronously and synchronized inside the block, so a port responds to the
first cycle after a reset ends only once the synchronizer has passed it, and
the handshakes keep the transfer from being lost.
