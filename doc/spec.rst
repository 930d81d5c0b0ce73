Macoma-RAST specification
=========================

Macoma-RAST is the coarse rasterizer of one graphics processing cluster. It
takes screen-space triangles from the primitive engine, sets up their edge
equations and depth plane, walks each triangle's bounding box in tile quads
(2 x 2 tiles of 8 x 8 pixels), and drops the tiles that lie outside the
triangle or behind depth that is already drawn. It culls against a
hierarchical-Z (HiZ) cache of eight SRAM banks, which the render backends keep
current over a credit port. The fine rasterizer receives one coefficient packet
for each triangle that is kept, followed by the tile quads that survive.

The chip has eight copies, one per cluster, and each copy owns an interleaved
eighth of the screen. In the cluster floorplan the block is a strip between the
primitive engine to the north and the fine rasterizer to the south, and the
strip will not get wider. The render backends are a distant neighbour to the
east. APB, the clocks, the resets and scan enter from the west.

The block is one flat hard macro on ASAP7 with about 50,000 placed cells and
eight ``fakeram_256x128`` macros. It closes at 1.0625 GHz (941.18 ps) at SS,
0.63 V and 100 C with 5% OCV, and meets hold at FF as well. There is one
sign-off level, ``macoma_rast``, and no hardened partition. We expect a flat run
of this size to take about two hours on eight cores, which costs less than
partition budgets, abstracts and flat timing across levels would.

What can be seen at the ports and registers (formats, arithmetic, order and
reset behaviour) is given in Macoma-RAST interface. This document gives the
design behind it. Nothing has been synthesized, placed or simulated yet, so
every figure below is a plan estimate. Measured figures go into the run records
as they are taken.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 24 46 14

   * - Unit
     - Module
     - Job
     - Cells (estimate)
   * - Setup
     - ``macoma_setup``, ``macoma_reciprocal``
     - edge coefficients, area and face cull, bounding box against ownership
       and scissor, reciprocal, depth plane
     - 22,000
   * - Coefficient buffer
     - ``macoma_coef_buffer``
     - four entries, coefficient port with a two-entry skid
     - 3,000
   * - Walker
     - ``macoma_walker``
     - steps the owned quads of the bounding box, issues LANES tiles a cycle
     - 2,500
   * - Lanes
     - ``macoma_lane`` x LANES
     - edge tests at each tile's reject and accept corners, tile depth bounds
     - 2,500 each
   * - HiZ control
     - ``macoma_hiz_control``
     - transport stage, lookup and update arbitration, hazard check, stall
       source
     - 2,000
   * - Update queue
     - ``macoma_update_queue``
     - eight-entry queue and credit return
     - 1,500
   * - Bank slices
     - ``macoma_hiz_bank`` x 8, ``macoma_sram``
     - read-modify-write with forwarding, tag and depth compare
     - 800 each
   * - Tile output
     - ``macoma_tile_output``
     - eight-entry FIFO and tile port
     - 1,000
   * - APB and registers
     - ``macoma_apb_bridge``, ``macoma_registers``
     - clock-domain crossing, configuration, clear engine, counters
     - 2,500
   * - Wrappers
     - ``macoma_clock_gate``, ``macoma_sync``, ``macoma_reset_sync``
     - clock gate, synchronizer and reset synchronizer cells
     - 

With four lanes the total is about 51,000 cells before clock-tree, hold and
repair buffers. The SRAM hold buffers are budgeted as a separate item (see
Sizes and margins).

Pipeline
--------

A quad moves through the back of the pipeline one stage a cycle. The cycle
numbers below count from the cycle in which the walker issues the quad.

.. list-table::
   :header-rows: 1
   :widths: 8 22 70

   * - Cycle
     - Stage
     - Work
   * - 0
     - Issue
     - The walker's issue register holds the quad, its edge values and the
       depth at its origin.
   * - 1
     - Lanes
     - Each lane register holds its tile's cover and full bits and its two
       14-bit depth codes.
   * - 2
     - Transport
     - The transport register broadcasts the quad to the eight bank slices,
       across about 200 um of the array.
   * - 3
     - Slice input
     - The slice input register holds the word address and the lane results.
       The SRAM reads at the edge that ends cycle 3.
   * - 4
     - SRAM data and compare
     - The word leaves the SRAM, and the slice compares the tag and the depth
       codes.
   * - 5
     - Compare register and collect
     - The compare register feeds the HiZ control, which collects the beat
       into the output FIFO.
   * - 6
     - Tile port
     - The tile port register shows the beat.

A beat therefore reaches the tile port 6 cycles after issue, against the
target of 7. A quad whose four tiles are all rejected goes no further than the
lanes, with one exception. The walker marks each triangle's final walked quad,
and that quad always continues to the output, as an empty beat with ``last``
set when nothing in it survives. Without that mark the last survivor of a
triangle could only be known after the last quad had been tested, which breaks
the latency target on sliver triangles.

Setup
~~~~~

Setup takes a triangle every second cycle, and we use that rhythm to share the
multipliers. Each multiplier serves two products of one triangle in successive
cycles, so setup needs about half the multipliers of a one-a-cycle design.
Every stage is still a single-cycle stage, so there is no multicycle path and
no timing exception. The stall freezes setup as a whole, including the phase of
the rhythm, and the pairing of products on a multiplier cannot slip.

The reciprocal of the area is exactly rounded to nearest. It is built as a
digit-recurrence divider or as a table with Newton steps and a remainder
correction, whichever closes timing first. The gradients are the numerators
times that reciprocal, saturated to signed 32-bit fixed point. Setup drops
degenerate and culled-face triangles and those whose clipped bounding box holds
no owned quad. Its latency is about 20 cycles and is not a target.

The triangle input has a two-entry skid that the stall does not freeze, and
``tri_ready`` is registered from its occupancy. A triangle taken in the cycle
that a stall begins waits in the skid. Setup also holds on a registered local
condition, which is a full coefficient buffer or an occupied entry in the
coefficient port's skid.

Coefficient buffer and ports
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each of the four buffer entries holds a coefficient packet, the walker's record
for the triangle and a sent bit. Packets leave in order through the coefficient
port. The walker takes an entry only after its sent bit is set, so a
triangle's packet always transfers before its first tile beat is shown.

The coefficient and tile port registers load when they are empty or when the
raw ``coef_ready`` or ``tile_ready`` pin is high. That is one gate after the
pin (with a fanout of about 260 on the coefficient port), inside the 480 ps
that the input budget leaves. A registered copy of each ready pin holds the
logic upstream. Because that copy is a cycle late, a two-entry skid in front of the coefficient port register and the output FIFO
in front of the tile port register take what is in flight.

Walker and lanes
~~~~~~~~~~~~~~~~

The walker holds the current triangle's coefficients in one register and steps
the bounding box row by row over owned quads. It keeps the edge values and the
depth at the quad origin by additions only. Every lane reads that register in
the same cycle, so a 400-bit operand bus fans out at the full clock rate. The
walker and the lanes are therefore placed as one tight cluster about 50 um
wide.

Each lane tests the three edges at its tile's reject corner under the top-left
rule, tests the accept corner for the full mask, and bounds the depth plane
over the tile. The bounds are clamped to the triangle's vertex depth range
widened by 128 on each side, because the packet's rounded plane can leave the
vertex range by up to 65 at a sample inside the triangle. The walker takes that
range to codes once per triangle, so a lane clamps against two 14-bit values.
Both bounds are coded as ``z[23:10]``, and a maximum code ``c`` stands for
``c * 1024 + 1023``. The code then never overflows, and the bound always
rounds outward.

With eight lanes the walker issues two quads of one row a cycle. Owned quads of
a row are four quads apart, which puts neighbours in different banks, so the
two lookups of a cycle never meet in one bank.

The stall
---------

The stall freezes setup, the read side of the coefficient buffer, the walker,
the lanes and the transport stage together. The slice input, compare and
collect stages always flow, and the output FIFO is deep enough to take
everything in them. The causes are:

- a bank conflict, where a lookup would meet an update access in its bank,
- a hazard, where the lookup's word matches an update that has been accepted
  and not yet written,
- an output FIFO that could not take what is in flight,
- a running clear.

Each cause is computed for the quad that will sit in the transport register in
the next cycle, against the update queue's registered schedule. That quad is
the lanes register's quad, or, while the stall is set, the transport register's
own. The result (``stall_next``) is registered, and the path from the
registered cause to every pipeline register's enable takes one cycle along the
full length of the block. A lookup held in transport never reaches its bank while the stall is
set, because its next cause is computed again from the transport register.

The stall flop is duplicated once per region, in setup west, setup east with
the coefficient buffer, the walker, the lanes and the transport stage.
Synthesis is told to keep the copies, and each copy is placed at its region's
centroid. From its copy the stall reaches the clock-gate enables and the few
hold multiplexers of the region in the same cycle.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Path
     - Estimate
   * - Copy to enables
     - at most about 150 clock-gate enables and 500 multiplexer selects within
       100 um, about 450 ps of the 941 ps cycle
   * - Cause into the copies
     - one quad address compared with the registered schedule, then up to
       about 210 um of wire from the control channel to the setup-west copy,
       inside the 750 ps stage

HiZ cache and updates
---------------------

Each bank is one 256 x 128 SRAM. A word holds a tile quad's four pairs of
14-bit codes (112 bits), a 4-bit tag and a valid bit. The address map of
Macoma-RAST interface, section HiZ cache, puts neighbouring owned quads of a
row in different banks, and a 2048 x 2048 target fills the cache exactly once
(2,048 owned quads for 2,048 words).

Updates have priority at a bank. An update takes two accesses of its bank, a
read and a write, and goes through these steps.

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Cycle
     - Step
   * - 0
     - ``upd_valid`` is high and the input register at the east pins takes the
       update.
   * - 1
     - The update is written into the eight-entry queue in the HiZ control.
   * - 2 on
     - The update is in the queue's registered schedule, and every lookup is
       checked against it. It waits for its bank.
   * - r
     - The update reads its word at the edge that ends cycle r.
   * - r + 1
     - The slice merges the new bounds into the word. When the previous update
       was to the same word, the slice forwards its own write data into this
       merge in place of the stale read.
   * - r + 2
     - The merged word is written, two cycles after the read.

A hit replaces the one tile's bounds. A miss or an invalid word takes the new
tag and gives the other three tiles the full range (0 and 16383), which never
culls. Invalidate clears the valid bit on a hit. An update to a quad that the
cluster does not own, or with a reserved opcode, takes a queue entry like any
other and is discarded and counted when it leaves, so that every accepted
update returns one credit. The queue returns a credit each time an entry
leaves it, at most one a cycle.

Visibility
~~~~~~~~~~

A lookup's stall cause is computed two cycles before its bank access. A lookup
that would reach its bank 4 or more cycles after the update was accepted is
therefore checked against a queue that already holds the update. It either
stalls on the hazard until the write is done or finds the update written. The
design gives a visibility of 4 cycles against the target of 6. A lookup that
reaches the bank earlier may see either value, and the reference model accepts
both.

Culling against a stale bound is safe only when updates move that bound one
way. The culling bound is the maximum under LESS and LEQUAL and the minimum
under GREATER and GEQUAL, and depth-tested writes only move it toward the test.
We therefore require of the render backends that an update inside the
visibility window never moves the culling bound away from the test, and that a
rewrite in that direction, such as a depth clear, goes through invalidates or
an APB clear before triangles of the new pass are sent. The other bound feeds
only the near hint, which the render backends recheck.

Clears
------

A clear writes all 2,048 words invalid, one word in every bank each cycle, in
256 cycles. It runs after every core reset, because the SRAM contents are not
reset, and after each accepted write to ``CLEAR`` or ``CLUSTER_ID``. The clear
engine first drains. It stops returning credits and lets the queue and the
read-merge-write stages apply every update they hold, and every one that
arrives meanwhile, and then sweeps with the queue held. An update accepted
before the clear started is therefore erased, never replayed over the cleared
words with its old bounds, and only updates that arrive during the sweep apply
after it. Since no credit goes out during the clear, at most eight updates can
arrive after it starts, so the drain ends within about a dozen cycles. The
walker stalls while the clear runs, so no lookup sees a half-cleared bank, and
no update is lost.

Every clear also reopens the pass direction that the triangle port keeps for
culling (interface contract, section Pass direction). A culling bound is safe
when stale only while all depth writes move it one way, and a triangle with
another depth function may still be on its way through the fine rasterizer
when the next triangle looks its tile up. Culling therefore keeps to the
direction of the first depth-tested triangle after a clear and stops at any
triangle that could move depth the other way, until the next clear.

The cluster ID changes the address map. It can be written only while the block
is idle (PSLVERR otherwise), and an accepted write starts a clear, so that no
word cached under the old ID can hit under the new one.

Clocks and resets
-----------------

``clk`` runs the whole datapath, and ``apb_pclk`` (200 MHz, asynchronous) runs
only the APB side of the bridge. The configuration and the counters live in the
core domain. An APB access crosses with a four-phase request and acknowledge
pair through two-flop synchronizers, while the address and data stay stable and
are qualified by the request. The scissor and the enables are captured with
each triangle at setup's input, so a write takes effect for triangles accepted
after the access completes.

Every register that needs a reset has a synchronous one, because no ASAP7 scan
flop has an asynchronous reset. Datapath registers have none. Each reset pin
passes a reset synchronizer in its own domain, and ``test_mode`` selects the
raw pin instead so that the tester controls reset.

.. list-table::
   :header-rows: 1
   :widths: 16 50 34

   * - Reset
     - Effect when asserted alone
     - Minimum length
   * - ``rst_n``
     - Everything in flight is dropped. ``tri_ready``, ``coef_valid``,
       ``tile_valid`` and ``upd_credit`` go low, the registers return to
       their reset values, and any APB access is answered with PSLVERR and no
       effect. After the reset the clear runs and eight credits are returned.
       The render backend clears its credit count and the fine rasterizer its
       coefficient store on the same reset.
     - 32 ``clk`` cycles
   * - ``apb_presetn``
     - The APB side of the bridge is reset. The configuration, the counters
       and the traffic are untouched. An access cut off by the reset may or
       may not take effect. After the reset the APB side starts no request
       until it sees the core side's acknowledge low.
     - 4 ``apb_pclk`` cycles

Each minimum is long enough for every clock, pipeline and handshake that the
reset must clear. The longest item for the core reset is the bridge's APB
side, which sees the core reset through a two-flop synchronizer on
``apb_pclk`` and needs up to three ``apb_pclk`` edges for it. At 32 cycles of
0.941 ns the reset lasts 30 ns, which is 6 ``apb_pclk`` cycles. The APB reset
passes its own two-flop synchronizer in up to three ``apb_pclk`` edges and is
then applied at the fourth. Its 20 ns are also 21 ``clk`` cycles, long enough
for the core side to see the request fall through its synchronizer and drop the
acknowledge. Together the two resets act as a core reset.

Modes and scan
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 28 28

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - ``clk``
     - ``apb_pclk``
   * - ``func``
     - 0
     - 0
     - 941.18 ps
     - 5 ns
   * - ``shift``
     - 1
     - 1
     - 10 ns
     - 10 ns

The block has full scan with 16 chains on ``clk`` and one on ``apb_pclk``. The
chains never mix clocks, so no lockup latch is needed. Global placement
stitches them by position, each core chain over a horizontal band of flops,
east along the band's lower half and back west along its upper half, so that
both ends lie at the west edge. The tree stage stitches the core chains again
once the tree is built: each keeps its band and its turn, but within each
tap's stretch of a half band it takes every flop of one clock branch (one
clock gate, or one free leaf) leaf by leaf before it moves to the next. A link
between two flops on different branches needs hold buffers for the derated
clock path that they do not share, so the chains cross branches about once
per branch and stretch instead of at every other flop. Clock gates are ICG cells with their test enable on ``scan_en``.
Synthesis maps the flops to non-scan DFFHQN cells, and a database script swaps
them to SDFH cells after floorplanning, because the flow's own scan
replacement does not work on ASAP7.

Floorplan
---------

The outline is 4:1, long east to west, at 54% utilization, counted as standard
cells, taps and SRAMs over the core. It joins the locked limits at RTL freeze.

RTL freeze
~~~~~~~~~~

The RTL is frozen at commit aa9e259, the last commit that changed ``rtl/``.
From here on an RTL change needs a reason from a report, a review finding or a
failing test, named in its commit message. The frozen outline, for the frozen
netlist as placed (``scripts/check_floorplan.tcl`` on the placed database,
run ``place_repair_f5916e7``):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Frozen value
   * - Die
     - 442.80 x 110.70 um, 4.000:1, 49,018 um2
   * - Core
     - 436.32 x 104.22 um, 45,473 um2
   * - Utilization
     - 54.48% (standard cells, taps and SRAMs over the core)

The die area stands as a goal in the sign-off configuration until it joins the
limits.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Estimate
   * - Standard cells
     - 7,000 um2
   * - SRAMs
     - 8 x 16.72 x 84 um = 11,236 um2
   * - Core area at 54%
     - (7,000 + 11,236) / 0.54 = about 33,800 um2
   * - Core at 4:1
     - 368 x 92 um

The SRAMs are 84 um tall and span the strip, so the core must stay at least
86 um tall. At 4:1 and 54% that needs at least 4,800 um2 of standard cells.

.. list-table::
   :header-rows: 1
   :widths: 34 14 52

   * - Region, west to east
     - Width
     - Contents
   * - Entry
     - 
     - APB bridge, registers, reset synchronizers, clock and scan entry
   * - Setup
     - about 70 um
     - setup, with the coefficient buffer at its east end
   * - Walker and lanes
     - about 50 um
     - the walker and the lanes as one cluster
   * - Bank array
     - about 218 um
     - four SRAM pairs, with the control channel between the second and third
   * - Update column
     - 
     - update input registers along the east edge

The entry region and the update column share the remaining 30 um. Each SRAM
pair is placed as MY, a 16 um channel, then R0, so both macros' pins face the
channel that holds their two bank slices. The SRAMs stand upright, because R90
would turn their M4 supply stripes across the M4 direction. They sit flush with
the north edge and leave a row band of about 7 um along the south edge, which
carries the transport and update repeaters along the array. The 20 um control
channel holds the HiZ control, the update queue and the tile output. The
coefficient buffer is read once per triangle into the walker's register, so it
can sit at setup's east end instead of among the lanes.

.. list-table::
   :header-rows: 1
   :widths: 14 38 10 14 24

   * - Edge
     - Ports
     - Layer
     - Pins
     - Placement
   * - North
     - triangle
     - M5
     - 210
     - over setup's input stage
   * - South
     - coefficient, tile
     - M5
     - 324
     - coefficient pins under the buffer (50 um), tile pins under the control
       channel
   * - East
     - update
     - M4
     - 66
     - in front of the update column
   * - West
     - clocks, resets, APB, scan
     - M4
     - 121
     - ``clk`` at the middle of the edge

That is 721 pins. The south edge carries the most, and its 324 pins at four
tracks each (0.192 um) take 62 um of a 368 um edge, so pin density is not a
constraint anywhere.

Pin order
~~~~~~~~~

The primitive engine and the fine rasterizer line their own pins up with ours,
so the place of every pin is written down rather than left to the pin placer.
``scripts/pin_order.tcl`` writes one file for each edge
(``pins/macoma_rast.north.csv``, ``.south.csv``, ``.east.csv`` and
``.west.csv``), and these files are the contract with the neighbours. Each row
gives a pin's name, group, edge, layer, offset, width along the edge and depth
into the die. Offsets are to the pin centre, measured from the die's west
corner on the north and south edges and from its south corner on the east and
west edges. The floorplan places every pin from the files and stops on a port
without a row or a row without a port. The floorplan check holds each placed
pin to its row to within 1 nm.

The M5 tracks (north and south) and the M4 tracks (east and west) both lie at
0.012 + 0.048 k um from the die's corner, and every pin centre is on one of
them. A pin is 0.024 um wide, the layer's minimum width, and 0.084 um deep,
which meets the minimum area of 0.002 um2. Pins are four tracks apart
(0.192 um), so three free tracks lie between neighbours, as before with the
pin placer. A group of n pins then spans (n - 1) x 0.192 um. The 258
coefficient pins take 49.34 um of the 60 um under the coefficient buffer,
which is the tightest fit. Each group starts with its handshake pins (valid,
then ready or credit) and continues with its data bus from bit 0 up. It is
centred on the nearest track in its region, which comes from the floorplan of
the frozen netlist (setup from x = 10.26 to 163.35 um, control channel from
307.64 to 327.64 um, die 442.80 x 110.70 um). The generator holds these
regions as typed numbers, so the floorplan check takes them afresh from the
placed design and fails on any pin of a group outside its region. There,
setup's span is the one that the floorplan planned, the control channel is the
gap between the fourth and fifth SRAMs from the west, and the update region
reaches 10 um either side of the middle of the east edge.

On the west edge ``clk`` takes the track nearest the middle (55.356 um against
55.35 um). ``rst_n`` sits five pitches (0.96 um) below it, the APB group ends
five pitches below ``rst_n``, and the scan group starts five pitches above
``clk``. The APB group runs ``apb_pclk``, ``apb_presetn``, ``apb_psel``,
``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``, then
``apb_paddr``, ``apb_pwdata`` and ``apb_prdata`` in bit order. The scan group
runs ``scan_en``, ``test_mode``, then ``scan_in`` and ``scan_out`` in bit
order. Every west pin thus lies within 18 um of ``clk``, next to the entry
region.

.. list-table::
   :header-rows: 1
   :widths: 12 8 7 6 8 20 20 19

   * - Group
     - Edge
     - Layer
     - Pins
     - Pitch (um)
     - First pin, offset (um)
     - Last pin, offset (um)
     - Region (um)
   * - Triangle
     - north
     - M5
     - 210
     - 0.192
     - ``tri_valid``, 15.180
     - ``tri_data[207]``, 55.308
     - 10.26 to 60.26 (setup's first 50 um)
   * - Coefficient
     - south
     - M5
     - 258
     - 0.192
     - ``coef_valid``, 108.684
     - ``coef_data[255]``, 158.028
     - 103.35 to 163.35 (setup's last 60 um)
   * - Tile
     - south
     - M5
     - 66
     - 0.192
     - ``tile_valid``, 311.388
     - ``tile_data[63]``, 323.868
     - 307.64 to 327.64 (control channel)
   * - Update
     - east
     - M4
     - 66
     - 0.192
     - ``upd_valid``, 49.116
     - ``upd_data[63]``, 61.596
     - 45.35 to 65.35 (middle, 10 um each way)
   * - APB
     - west
     - M4
     - 83
     - 0.192
     - ``apb_pclk``, 37.692
     - ``apb_prdata[31]``, 53.436
     - west edge
   * - Clock and reset
     - west
     - M4
     - 2
     - 0.960
     - ``rst_n``, 54.396
     - ``clk``, 55.356
     - ``clk`` within 0.5 of the middle (55.35)
   * - Scan
     - west
     - M4
     - 36
     - 0.192
     - ``scan_en``, 56.316
     - ``scan_out[16]``, 63.036
     - west edge

Clock tree
----------

A trunk on M6 and M7 with a double-width, double-spacing rule runs from the
``clk`` pin along the centre of the strip, with taps about every 50 um feeding
local trees. The SRAM clock pins hang on the register tree rather than on a
separate macro tree. Each SRAM starts on the free clock at the input of its
bank's write gate and goes up the tree by as many stages as its input hold at
FF lacks, so that it is clocked ahead of the registers that drive its inputs.
The targets are 80 ps of skew and a port-register arrival within 5% of the
period (47 ps) of the mean. ``apb_pclk`` has a small tree of its own at the
west end.

Power grid and IR drop
----------------------

Signals use M1 to M7 and power uses M8 and M9. The grid is the cells' M1 and M2
rails and an M8 and M9 mesh that carries the supply pins, joined by via stacks
straight down to the rails and to the SRAMs' M4 supply stripes. There are no
straps on M3 to M7. With M9 stripes about 10 um apart, a stack at each rail
crossing carries about 40 uA and drops a few millivolts, well inside the 21 mV
that 3% of the 0.7 V typical supply allows.

The power estimate is about 90 mW in all, of which about 24 mW is SRAM, or
about 2.7 W/mm2. IR drop is judged at the workload's power, in which each SRAM
already carries its Liberty power of about 2.9 mW, plus 3 mW more for each
SRAM, against 3% per rail. That charges each SRAM about 5.9 mW instead of the
requirements' 3 mW, which makes our limit the stricter one. We keep it that way
(review finding R17).

Sizes and margins
-----------------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 36 20 44

   * - Item
     - Estimate
     - Derivation
   * - Clock period
     - 941.18 ps
     - 1.0625 GHz
   * - Clock-to-Q, scan flop at SS
     - about 80 ps
     - LVT flop at a typical load
   * - Setup, scan flop at SS
     - about 30 ps
     - 
   * - Uncertainty
     - 28 ps
     - 
   * - OCV
     - about 50 ps
     - 5% on the data and clock paths
   * - Stage logic and wire
     - about 750 ps
     - what remains
   * - Triangle and ready inputs
     - about 480 ps
     - 941 ps less the 376 ps input delay, setup, uncertainty and OCV
   * - Update inputs
     - about 340 ps
     - 941 ps less the 518 ps input delay, setup, uncertainty and OCV
   * - Outputs
     - about 430 ps
     - 941 ps less the 376 ps output delay, clock-to-Q, uncertainty and OCV,
       from the port register to the pin
   * - SRAM
     - 55 ps setup, 240 ps read
     - address setup 50 ps and clock-to-data 218 ps, derated 10%
   * - Placement target
     - -47 ps
     - slow-corner WNS within 5% of the period, with scan flops, clock gates,
       OCV and uncertainty in

Wire costs about 1 ps/um buffered on M5 to M7 at SS, so the 200 um transport
takes most of a stage. The SRAM figures rest on the kit's typical view alone
and are estimates until the macro is timed at both corners.

Every input is registered next to its pins and every output leaves from a
register, except the two ready inputs, which also gate their port registers
(see Coefficient buffer and ports).

Depths
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 26 10 64

   * - Store
     - Entries
     - Why
   * - Triangle skid
     - 2
     - ``tri_ready`` is registered from its occupancy, and the stall does not
       freeze it, so a triangle taken as a stall begins is held
   * - Coefficient buffer
     - 4
     - required, decouples setup's fixed rate from the walker's time per
       triangle
   * - Coefficient port skid
     - 2
     - takes the packets in flight while the registered copy of ``coef_ready``
       is a cycle late
   * - Output FIFO
     - 8
     - covers the stages in flight after a one-cycle-late stall
   * - Update queue and credits
     - 8
     - one credit per entry, so the queue cannot overflow

The output FIFO takes its input from the collect stage. The stall is computed
a cycle before it acts, so when the FIFO cause is raised the quad in transport
and those in the three stages beyond it (four in all) still arrive. The
registered copy of ``tile_ready`` can add one more. Eight entries cover those
five with three to spare, which keeps a drop of ``tile_ready`` of up to three
cycles from stalling the walker.

Eight credits let the render backends send a burst of eight updates at one a
cycle. At the workload's rate of one update every four cycles they cover a
credit round trip of up to 32 cycles.

Throughput and LANES
~~~~~~~~~~~~~~~~~~~~

With four lanes the walker issues one quad a cycle. An update takes two
accesses of its bank, so one update every four cycles puts half an access a
cycle on eight banks, and a lookup meets one about one time in sixteen. After
that 6% and the rarer hazards we expect about 0.94 quads a cycle against the
target of 0.85.

The first synthesis counts the real cells, and LANES is then set to 4 or 8,
whichever comes nearest 50,000 placed cells. LANES is a power of two because a
quad has four tiles. Two lanes are ruled out, because a quad would take two
cycles, which caps throughput at 0.5 quads a cycle. If four lanes lands well
above 50,000, the planned size is corrected and no function is cut.

Vt and hold
~~~~~~~~~~~

SLVT is used on at most 32% of the cells. Flops are LVT from synthesis. Clock
buffers are SLVT, since cells are four fifths of the clock's insertion delay,
and the tree's delay buffers are SLVT with them, so that the tree scales alike
from the slow corner to the fast one. A balancing chain stands in front of the
input of the clock gate or clock buffer whose registers are all early, so that
each of its buffers drives one pin and is a BUFx4.

On the routed layout, a last stage swaps cells one step slower in the same
footprint for power: registers from LVT to RVT, SLVT data cells to LVT, then
LVT data cells to RVT, where every pin of the cell has 40 ps of setup at the
slow corner and 10 ps of hold at the fast one, and it takes a swap back where
an endpoint then falls below 20 ps of setup or 10 ps of hold. The clock
network keeps its cells.

Both flops of each of the five synchronizers (the APB bridge's request,
acknowledge and alive synchronizers, and those of the two reset synchronizers)
keep the LVT scan flop that synthesis and the scan stage give them, because a
slower threshold voltage resolves metastability more slowly. The threshold
voltage stage passes them over, and every stage that repairs cells marks them
``dont_touch`` so that the resizer neither sizes nor swaps them.

The 1,104 SRAM inputs (138 on each of eight macros) need about 55 ps of hold at
every corner. We meet it by clocking each SRAM slightly ahead of its slice
registers, which costs little because the SRAM input paths are short. Delay
cells from the kit are the fallback, which can add several thousand cells, so
SRAM hold is budgeted as its own item apart from the 50,000.

Verification
------------

The reference model is a transaction-level SystemVerilog model written from
this specification and Macoma-RAST interface before the RTL. It gives
bit-exact coefficient packets and tile beats, and for a lookup inside the
visibility window it accepts either cache value. The kit's behavioural SRAM
model ORs each write into the old word and reads X after an idle cycle, so
every simulation uses the project's own plain-write model of
``fakeram_256x128``, written from its Liberty view, which also stands for the
macro at sign-off.

The top-level testbench is self-checking and written from the documents, not
from the RTL. Its runs are ``signoff`` bench runs named after their plusargs,
eleven in all and under 40 s together.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Run
     - Checks
   * - ``test=workload``
     - random triangles with bounding boxes 64 to 256 pixels on a side over a
       2048 x 2048 target, an update every fourth cycle, both output ports
       ready; gives ``FIGURE quads_per_cycle`` and the activity for power
   * - ``test=latency``
     - beat latency without contention, sliver triangles, one ``last`` per
       packet; gives ``FIGURE quad_latency_cycles``
   * - ``test=visibility``
     - update then lookup on one word at 3, 4 and 6 cycles, and updates that
       move the culling bound toward the test under each function, checked
       against a depth buffer; gives ``FIGURE update_visibility_cycles``
   * - ``test=updates``
     - back-to-back updates to one word, update bursts at a stalled quad,
       ``tile_ready`` low for 20 cycles under steady updates, dropped updates,
       a full 2048 x 2048 fill walked for hits
   * - ``test=depth``
     - depths 0, 0x3FF, 0xFFFC00, 0xFFFC01 and 0xFFFFFF under every depth
       function, against fresh and updated words, and triangles whose inside
       sample has a plane depth just outside the vertex depth range, in a tile
       whose cached depth the plain vertex range would cull it against
   * - ``test=edges``
     - edge tests, the top-left rule, bounding box, scissor, face culling and
       the depth plane
   * - ``test=apb``
     - registers, counters, a clear moved across each cycle of an update's
       read and write, ``CLUSTER_ID`` written in mid-traffic and when idle
   * - ``test=resets``
     - each reset alone and both together at their minimum length, in
       mid-traffic, from a random start state, in each cycle of a transfer
       between clocks, an access in the first cycle after each reset, and a
       fine-rasterizer model checking one ``last`` per packet
   * - ``test=stalls``
     - ``coef_ready`` low for 30 cycles with ``tile_ready`` high, and
       ``tri_valid`` held high with forced conflicts in both phases of setup's
       rhythm
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - random traffic with both ready inputs random each cycle, and
       exactly-once, in-order scoreboards on both sending ports

The targets are at least 0.85 for ``quads_per_cycle`` and at most 7 and 6
cycles for the largest quad latency and update visibility.

The update pipeline's ordering and the credit and APB handshakes across resets
are model-checked before the HiZ control and bank slice RTL is written, as
described in Model checking, sections Bank pipeline and Messages. The
bank-pipeline model follows the update schedule, the stall and the forwarding
cycle by cycle, and the message model follows the credit and APB handshakes
across resets. Each counterexample becomes a directed test of the bench.

A short four-state simulation in Icarus checks that no control output is
unknown after reset. The flow checks the supply layers in the floorplan script,
the per-region density, pin sides and the written pin order after placement,
and the placed cell count that decides LANES. Sign-off adds gate-level runs of
the bench, IR drop and power. The review findings and what covers each of them are listed in
Macoma-RAST design review.
