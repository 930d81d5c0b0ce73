Macoma-RAST integration notes
=============================

Macoma-RAST is delivered as one flat hard macro, ``macoma_rast``, for the strip
between the primitive engine and the fine rasterizer of each graphics processing
cluster. These notes give what the cluster needs to place, power, clock, reset,
test and time it. The block signs off: ``make signoff`` from a clean checkout
of 0bc6178 ended SIGNOFF PASS with 28 checks passed (record
``clean_0bc6178``). Unless a figure names another run, it comes from that
record or from the views that ``make views`` built from its final database.
Release 1.1 (604fca9) and release 1.0 (833f17e) have their figures in
records ``clean_7c59b05`` and ``clean_833f17e``.

Macro
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Size
     - 442.80 x 110.70 um (49,018 um2), the outline frozen at RTL freeze
   * - Origin
     - lower-left corner at (0, 0); the LEF's FOREIGN point is the origin
   * - Orientation
     - R0. The pin edges face their neighbours only in R0 (triangle pins north,
       coefficient and tile pins south, update pins east), and the eight SRAMs
       inside stand upright with their M4 supply stripes vertical.
   * - Core
     - 436.32 x 104.22 um, 3.24 um inside the die on every side
   * - Signal layers
     - M1 to M7 (M1 inside the cells only). Pins are on M4 (east and west) and
       M5 (north and south).
   * - Supply layers
     - M8 (ring in the die margin) and M9 (ring and stripes)
   * - Blockages
     - The abstract obstructs every layer from M1 to M9 over the whole outline
       (``write_abstract_lef -bloat_occupied_layers``), with the pins cut out.
   * - Contents
     - 100,729 logic cells, 6,436 taps, filler cells, and eight
       ``fakeram_256x128`` SRAMs

Nothing may route over the macro. M1 to M7 carry the block's own wiring over
the whole area (611,145 um of signal wire), and M8 and M9 carry its supply
mesh. The cluster's grid reaches the block only through its M9 supply pins
(next section). A cluster that needs to cross the strip must go around it, or
a later abstract must open M8 between the via stacks, which the present one
does not.

Pins
----

The block has 721 signal pins and two supply pins. Every input is registered
next to its pins and every output leaves a register, except ``coef_ready`` and
``tile_ready``, which also gate their port registers. Signal pins are
0.024 x 0.084 um, placed on a 0.192 um pitch (four tracks) within each group.
The pin order of each edge is written in ``pins/macoma_rast.<edge>.csv`` (name,
group, edge, layer, and the pin centre's offset along the edge), and the
floorplan places every pin from these files. Each group starts with its
handshake pins and then runs in bit order from bit 0. The table gives each
group's first and last centre. Positions along the north and south edges are x,
along the east and west edges y, in um from the origin.

.. list-table::
   :header-rows: 1
   :widths: 10 28 8 8 20 26

   * - Edge
     - Group
     - Layer
     - Pins
     - Position (um)
     - Budget in func mode
   * - North
     - triangle: ``tri_valid``, ``tri_ready``, ``tri_data[207:0]``
     - M5
     - 210
     - x 15.180 to 55.308
     - 376 ps in, 376 ps out
   * - South
     - coefficient: ``coef_valid``, ``coef_ready``, ``coef_data[255:0]``
     - M5
     - 258
     - x 108.684 to 158.028
     - 376 ps in, 376 ps out
   * - South
     - tile: ``tile_valid``, ``tile_ready``, ``tile_data[63:0]``
     - M5
     - 66
     - x 311.388 to 323.868
     - 376 ps in, 376 ps out
   * - East
     - update: ``upd_valid``, ``upd_data[63:0]``, ``upd_credit``
     - M4
     - 66
     - y 49.116 to 61.596
     - 518 ps in, 376 ps out
   * - West
     - APB: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]``, ``apb_prdata[31:0]``, ``apb_pready``,
       ``apb_pslverr``
     - M4
     - 81
     - y 38.076 to 53.436
     - 2.5 ns in, 2.5 ns out, on ``apb_pclk``
   * - West
     - clocks: ``clk`` at y 55.356, ``apb_pclk`` at y 37.692
     - M4
     - 2
     - 
     - 941.18 ps and 5 ns
   * - West
     - resets: ``rst_n`` at y 54.396, ``apb_presetn`` at y 37.884
     - M4
     - 2
     - 
     - asynchronous, 800 ps from the pin to the first synchronizer stage
   * - West
     - scan: ``scan_en``, ``test_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``
     - M4
     - 36
     - y 56.316 to 63.036
     - 376 ps on ``clk`` (chains 0 to 15), 2.5 ns on ``apb_pclk`` (chain 16)

The budgets are the specification's. A budget of 376 ps in means that the
neighbour's data reaches the pin at most 376 ps after the clock edge at the
block's registers, and a budget of 376 ps out means that the neighbour needs
the data 376 ps before the next edge. Every minimum is 0 ps, so the
neighbour's hold margin is counted from the same edge. Inputs are timed with a
``BUFx2_ASAP7_75t_R`` driving them and outputs with 4 fF of load. In shift mode
every port but ``scan_en`` and ``test_mode`` has 3 ns (30% of the 10 ns
period) each way on its chain's clock. Those two are held by case analysis in
both modes (section Scan).

Reserved bits are given in Macoma-RAST interface, sections Tile beat, Update
word and APB registers. ``tile_data[63:47]`` are driven low.
``upd_data[63:50]``, ``apb_paddr[1:0]``, ``apb_pwdata[15:13]`` and
``apb_pwdata[31:29]`` are not read inside the block and carry no arc in the
Liberty model.

Supply
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Value
   * - Supply pins
     - ``VDD`` and ``VSS``, each a ring on M8 and M9 in the die margin and
       vertical M9 stripes
   * - M9 stripes
     - 1.6 um wide, 10 um pitch for each net, ``VDD`` and ``VSS`` alternating
       5 um apart, first ``VDD`` stripe at x 9.44 um
   * - M8
     - the ring only (0.8 um); an M8 strap over the rows would stand in the way
       of the via stacks from the rails
   * - Below M8
     - the cells' M1 and M2 rails, joined to every M9 stripe by via stacks of
       two cuts a level, and the SRAMs' M4 stripes joined to M9 the same way;
       no supply metal on M3 to M7
   * - Power at the workload
     - 65.7 mW at TT, including 3 mW added to each SRAM's own Liberty power
       (47.9 mW of SRAM in all), so about 94 mA on each rail at 0.7 V; an
       estimate, since the SRAM has only a typical view
   * - Static IR drop
     - 1.640% on ``VDD`` (11.5 mV) and 1.18% on ``VSS`` (8.3 mV), against 3%
       per rail

The drop was computed with every M9 stripe held at the ideal supply along its
whole length, so it is the block's own share only. The cluster's grid adds its
own drop at the stripes, and the two add. Of the 3% per rail (21 mV at the
0.7 V typical supply) release 1.0 took 1.5% for the block and left 1.5%
(10.5 mV) for the cluster's grid. This layout takes 1.640% on ``VDD``, its
worst point at an SLVT balancing buffer of the clock in the east, so it
leaves 1.36% (9.5 mV) for the cluster's grid, measured at the block's M9
stripes at the current above. The cluster must therefore feed every
M9 stripe of both nets, as the block's figure assumes; a stripe fed at one end
only would add the stripe's own drop, which was not computed.

Clocks
------

``clk`` (1.0625 GHz, 941.18 ps) runs the datapath and enters at the middle of
the west edge. ``apb_pclk`` (200 MHz, 5 ns) is asynchronous to ``clk`` and runs
only the APB side of the bridge. Neither needs a phase relation to the other.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Clock arrival at the registers
     - SS
     - FF
     - Source
   * - ``clk``, from the pin (early / late, OCV)
     - 377.0 / 430.6 ps
     - 259.0 / 295.1 ps
     - hand-off SDC, reference register
   * - ``clk``, mean of early and late, pin driven by a ``BUFx2_ASAP7_75t_R``
     - 417.9 ps
     - 283.7 ps
     - ``scripts/clock_skew.tcl``, all registers
   * - ``apb_pclk``, from the pin (early / late)
     - 44.1 / 51.5 ps
     - 29.8 / 34.4 ps
     - hand-off SDC, reference register
   * - ``apb_pclk``, mean of early and late, pin driven by a ``BUFx2_ASAP7_75t_R``
     - 64.8 ps
     - 39.3 ps
     - ``scripts/clock_skew.tcl`` with ``SKEW_CLOCK=apb_pclk``, all registers

The core clock's skew is 55.7 ps at SS and 39.0 ps at FF against 80 ps (the
project's own skew check). The registers on port paths sit within 23.1 ps
(SS) and 15.2 ps (FF) of the mean, against 47 ps. The eight SRAMs are
clocked ahead of the registers, 64.7 to 150.1 ps before the mean at SS and
38.9 to 89.7 ps at FF,
because each hangs on the tree above its bank's write gate by as many stages
as its input hold needs.

Port budgets count from the mean clock arrival at the block's registers, so
the cluster's tree must deliver ``clk`` to the pin one insertion delay ahead
of the neighbours' registers. The hand-off SDC names no pin inside the block:
it counts every budget from the clock pin instead. Each input delay is the
budget plus the reference register's late arrival for ``-max`` and its early
arrival for ``-min``, and each output delay is the budget less the same
arrivals (for example ``set_output_delay -54.6 -max`` on ``tile_valid`` at
SS). The reference register is the one nearest the mean, and its name and
arrivals head each SDC file. The views are written without a driving cell on
the clock pins, because the cluster's tree drives them. Sign-off drove them
from a ``BUFx2_ASAP7_75t_R``, which the hand-off figures leave out.

Resets
------

Both resets are active low, asserted and released asynchronously, and pass a
two-flop synchronizer of their own clock inside the block. The specification
sets no order between them: each may be asserted and released alone, and
together they act as a core reset.

.. list-table::
   :header-rows: 1
   :widths: 16 18 66

   * - Reset
     - Minimum length
     - Effect at the ports, asserted alone
   * - ``rst_n``
     - 32 ``clk`` cycles
     - From the sixth ``clk`` edge after ``rst_n`` falls until after it rises,
       ``tri_ready``, ``coef_valid``, ``tile_valid`` and ``upd_credit`` are low.
       Everything in flight is dropped and the registers and counters return
       to their reset values. An APB access meanwhile completes with
       ``apb_pslverr`` and has no effect. After the release the clear sweeps
       the cache (256 cycles after the drain), and then eight credits are
       returned on ``upd_credit``.
   * - ``apb_presetn``
     - 4 ``apb_pclk`` cycles
     - ``apb_pready`` and ``apb_pslverr`` are low from the fourth
       ``apb_pclk`` edge after ``apb_presetn`` falls until it rises, and an
       access that the block was answering in the first three edges
       completes. Configuration, counters and traffic are untouched. An access cut off by
       it may or may not take effect.
   * - both
     - both lengths
     - as ``rst_n``

The render backends must clear their credit count, and the fine rasterizer its
coefficient store, on the same core reset, since the block returns no credit
and forgets every packet that it has sent. The reset pins have no clocked
timing in func mode. Each must reach its synchronizer's first stage within
800 ps of switching at the pin, which held inside the block with 99.6 ps to
spare at SS (``rst_n``) on the layout of record ``signoff_62092e2``. In shift mode ``test_mode`` passes the raw pins to the
registers, and they are timed as data on their clocks.

Scan
----

The block has full scan with 17 chains. Global placement stitches them by
position, and the tree stage stitches the 16 core chains again by clock
branch, so that neighbouring flops of a chain mostly share their clock path
(Macoma-RAST specification, section Modes and scan). Each flop is an
``SDFHx1`` cell, which has only an inverted output, so a chain shifts out the
complement of its input when it holds an odd number of inverting stages. Clock
gates are ICG cells whose test enable is ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 15 15 30

   * - Chains
     - Ports
     - Clock
     - Flops
     - Output
   * - 0, 4, 8, 12
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 849
     - complement
   * - 1, 2, 3, 5, 6, 7, 9, 10, 11, 13, 14, 15
     - ``scan_in[n]`` to ``scan_out[n]``
     - ``clk``
     - 850
     - as shifted in
   * - 16
     - ``scan_in[16]`` to ``scan_out[16]``
     - ``apb_pclk``
     - 83
     - complement

The chain list that the tree stage writes, ``build/backend/scan_chains.txt``,
gives each chain's ports, clock, length and polarity for a tester.
That is 13,679 flops. No chain mixes clocks, so no lockup latch is needed, and
each chain starts and ends at the west edge. In shift mode ``scan_en`` and
``test_mode`` are 1 and both clocks run at 100 MHz (10 ns), with 3 ns on every
other port each way. In func mode both are held at 0. Shifting every chain
through the routed netlist in simulation passes (``scripts/scan_shift.sh``,
record ``clean_0bc6178``). No test patterns are delivered.

``test_mode`` is a static mode pin. ``scan_en`` is not timed by sign-off,
because it stays under case analysis in shift mode too. It reaches the SE pins
of both clocks' flops and clock gates, so a 3 ns input delay would have to name
each clock, and the delay that names one clock would reach the other clock's
loads as a crossing. The specification bounds a crossing by at most 0.94 ns,
which a 3 ns delay cannot meet, and sign-off fails a false path that removes
the bound (record ``clean_0bc6178``).

The tree was measured on the final layout instead (``make scan_enable_tree``,
record ``clean_0bc6178``). From the pin it takes 30.6 to 3,898.7 ps at SS
(latest edge) and 12.4 to 1,742.2 ps at FF (earliest edge) to reach the 13,759
SE pins of the 13,679 scan flops and 80 clock gates. Counted as the port
budgets are, from the mean clock arrival at the registers, ``scan_en`` must
reach its pin between 38.0 ps and 5,942.0 ps after a shift clock edge. Against
the 3 ns budget of the other ports, setup would be met with 2,942.0 ps to
spare and hold would be missed by 38.0 ps at FF, at the SE pins nearest the
pin. The tester must therefore change ``scan_en`` at least 38 ps after a shift
edge reaches the registers and no later than 5.94 ns after it. The tree is
built by the global route stage's repair for slew and capacitance, which
strings its buffers in chains.

Views
-----

``make views`` builds the views from the final database into
``build/backend/views``. Each corner and mode is written by OpenROAD in a
session of its own (``flow/views.tcl``), because with both corners loaded the
fast model would take the slow clock-to-output. The views are built, not
committed.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - View
     - File
     - How it is built
   * - GDS
     - ``macoma_rast.gds`` (a link to ``build/backend/final.gds``)
     - the routed DEF with fill streamed by KLayout (``flow/gds.py``), the
       kit's cell layouts merged; the SRAM is an empty cell, because the kit
       has no layout for ``fakeram_256x128``
   * - LEF
     - ``macoma_rast.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
   * - Liberty
     - ``macoma_rast_SS.lib``, ``macoma_rast_FF.lib``
     - ``write_timing_model`` on the extracted layout with the func SDC and no
       driving cell; the header notes the SRAM estimate, and the area is the
       die's
   * - Netlist
     - ``macoma_rast.v``
     - ``write_verilog`` of the final database, taps and fillers included
   * - SPEF
     - ``macoma_rast_SS.spef``, ``macoma_rast_FF.spef``
     - OpenRCX with the kit's extraction rules; ASAP7 has one set, so both
       files hold the same parasitics
   * - SDC
     - ``macoma_rast_func_SS.sdc``, ``_func_FF``, ``_shift_SS``, ``_shift_FF``
     - the project's constraints of the mode as OpenROAD writes them, with
       each budget counted from the clock pin at that corner

``make check-views`` reads the views back after sign-off
(``scripts/check_views_gds.py`` and ``scripts/check_views.tcl``). KLayout reads
the GDS and finds the top cell, a die outline and extent equal to the LEF's
size, and a label and pin shape for each of the 723 LEF pins at its place and
on its layer. OpenROAD then reads, at SS and at FF, the LEF and the Liberty
model inside a small top whose ports take the hand-off func SDC, and the
netlist with its SPEF under the same SDC. The LEF and Liberty must agree pin
for pin, and every port's setup and hold slack must agree between the model,
the netlist and sign-off's timing tables of the same layout.
``make check-views-cases`` runs the read-back on a LEF with one pin renamed
and on an FF Liberty cut short, and passes only when both fail.

.. list-table:: Port slacks of the netlist under the hand-off func SDC, worst of each group (ps)
   :header-rows: 1
   :widths: 16 12 12 12 12 12 12 12 12

   * - Group
     - In setup SS
     - In hold SS
     - Out setup SS
     - Out hold SS
     - In setup FF
     - In hold FF
     - Out setup FF
     - Out hold FF
   * - triangle
     - 50.5
     - 63.9
     - 224.8
     - 258.5
     - 296.1
     - 10.2
     - 374.6
     - 134.6
   * - coefficient
     - 92.5
     - 49.2
     - 224.7
     - 115.4
     - 290.1
     - 9.9
     - 385.6
     - 48.5
   * - tile
     - 44.3
     - 78.0
     - 230.3
     - 138.3
     - 255.7
     - 27.6
     - 398.6
     - 66.5
   * - update
     - 52.9
     - 85.4
     - 221.6
     - 270.8
     - 216.2
     - 19.1
     - 379.7
     - 131.9
   * - APB
     - 1998.0
     - 60.8
     - 2141.0
     - 127.6
     - 2182.9
     - 21.6
     - 2254.3
     - 56.7
   * - scan
     - 254.4
     - 60.0
     - 230.8
     - 127.9
     - 391.6
     - 14.3
     - 387.4
     - 56.4

These figures come from ``make check-views`` in record ``clean_0bc6178``,
compared with that run's sign-off tables. ``eco_vt``'s power recovery slows
cells wherever the flow's own constraints leave 40 ps of setup at SS, port
paths included, and leaves no endpoint that had more below 20 ps, so port
setup at SS stands well below the budgets' full margin. Of the port slacks
that sign-off's tables hold for a port of its own, 1,309 at SS and 1,310 at FF
agree within 5 ps. Inputs read a few ps better than in sign-off, which drove
``clk`` from a ``BUFx2_ASAP7_75t_R`` that the views leave out. The 43 input
figures at SS and 42 at FF whose worst path ends where another path is worse
are not in sign-off's tables and were compared with the model only.

The Liberty model is an estimate at the ports. ``write_timing_model`` leaves
the 5% derates out of its arcs, and a top's derates then reach the
clock-to-output arcs but not the setup and hold arcs. The model therefore
stands up to 43.4 ps off the netlist at SS and 24.8 ps at FF, reading input
setup and hold and output hold better and output setup a few ps worse. The
read-back holds it to 10% of the clock's insertion delay (44.2 ps at SS,
30.2 ps at FF). Cluster timing that depends on these margins should use the
netlist with its SPEF. The Liberty header also marks the SRAM estimate: the
SRAMs have only a typical view, derated by 10%, so the block's internal paths
through them are estimates, although no arc of the model passes through an
SRAM.

What was not read back: the GDS's contents beyond the pins and outline (DRC
and LVS of the layout are sign-off's), the shift-mode SDCs (written in the same
way as the func ones, but not timed again), the resets' and clocks' own port
slacks, and inputs whose worst path ends at a register where another path is
worse (sign-off's tables keep one path for each endpoint).

Known weaknesses
----------------

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Weakness
     - Figure and state
   * - Surviving mutant
     - One control mutant survives: bank 1's SRAM enable stuck on, which
       reads the stale lookup index while the bank is idle. Tracing every
       output port over the bench tests of release 1.1 found no difference
       from the unchanged RTL, so it looks equivalent, but sign-off's proof
       did not decide it (19 of 20 control mutants caught).
   * - Timing margins
     - Setup at SS is met by 2.564 ps and hold at FF by 7.701 ps (record
       ``clean_0bc6178``), estimates on the SRAM paths. Hold inside the
       cluster's flat timing can come out a few ps worse than the block
       alone.
   * - Hold buffers
     - 3,870 hold buffers (3,620 after the clock tree, 142 at global route, 93
       in the ECO and 15 in eco_hold, record ``clean_0bc6178``), against
       10,643 in release 1.0. The scan chains are stitched by clock branch,
       so most links join flops of one leaf; the largest class left serves
       functional D pins behind clock gates (record ``cts_branch_stitch``).
   * - Clock insertion delay
     - The registers see ``clk`` 417.9 ps after the pin at SS on average
       (283.7 ps at FF), against release 1.1's own target of 400 ps. Cells
       make four fifths of it, most in the trunk's six stages and in the
       builder's trees above and below the clock gates (records
       ``clock_breakdown_833f17e`` and ``cts_branch_stitch``).
   * - Equivalence
     - Sign-off proves the final netlist equal to the RTL at all but 33 of
       42,691 compare points, which passed its random runs with no difference. They
       are flops without reset that hold 0 once loaded (spread bits in the
       coefficient buffer and the walker, and two sign bits of setup's box
       bounds), so the proof cannot exclude another value before the first
       load (record ``equiv_undecided_833f17e``).
   * - Synthesis stall
     - Yosys's ABC process stalls at the tile output's mapping when TERM is
       unset or ``dumb``; the Makefile sets ``TERM=xterm``. The cause inside the
       tools is not known.
   * - Bench time
     - The bench check takes 110 s in the sign-off run of record ``clean_0bc6178`` with its Verilator build, against
       40 s. The runs themselves take about 9 s together.
   * - Size
     - 93,494 synthesized cells at four lanes against the plan's 50,000
       placed cells (101,740 logic cells placed and routed), mostly setup and
       the coefficient buffer. LANES stays 4, and no function was cut.
   * - Scan enable
     - ``scan_en`` is not timed by sign-off, and its tree is strung as chains
       of buffers (section Scan).
