Register clock arrival by segment on the release 1.0 layout
===========================================================

We split the core clock's register arrival on the release 1.0 layout (the
build of record ``clean_833f17e``) into its segments, to see how much goes to
the trunk, to the builder's trees above and below the clock gates, and to the
balancing delay buffers. ``scripts/clock_breakdown.tcl`` walks every register's
clock pin back to the clk port and reads the timer's arrival at each cell on the
way. It read the tree stage's three databases (``cts_tree.odb`` after the
builder, ``cts_balanced.odb`` after skew balancing, ``cts.odb`` after hold
repair) and ``final.odb`` with ``final.spef``. No flow stage was run.

Run
---

::

   make clock_breakdown BACKEND_DIR=<links to the build's databases> PLACE_ODB=<the build's place.odb>

``BACKEND_DIR`` was a scratch folder of links to the build's four databases and
its SPEF, so that logs and tables stayed out of the build. The rule runs one
OpenROAD session per database and corner, one after another, at four threads.
It took 5 min 01 s: 30 to 33 s for each tree-stage database and corner, and 54
and 55 s for the final layout at SS and FF, most of it reading the SPEF. The
final SPEF left 120 of 108,751 nets without parasitics and none of the 1,504
clock drivers. The rule ends on the placed database, which has no tree, and the
script fails there as it must::

   clock_breakdown SS: FAIL no clock tree in .../flow/place.odb: no clock trunk buffers (clock_trunk_root_buffer, clock_trunk_N_N_buffer)

The parasitics check was tried once by hand, on ``cts_tree.odb`` with a SPEF
that holds only the clk net (path shortened)::

   clock_breakdown SS: 96414 of 96417 nets without parasitics, 1251 of them among the 1252 drivers of the clock tree
   clock_breakdown SS: FAIL clock nets without parasitics from .../clk_only.spef, driven by clkbuf_0_clock_trunk_4_0/Y ...

Method
------

Every figure is the late arrival of the rising edge with the constraints' 5%
late derate on cells and wires, the clock that a launching register gets in the
setup check. The tree-stage databases are timed with placement parasitics and
the clock wires at M5's figures, as the tree stage timed them, and the final
layout with its SPEF. The edge is at 0 ps on the clk port. The driving cell that
the constraints put on every input shows up in the wire into the root buffer.

The columns of the tables are:

- ``trunk``: clk port to the output of the tap's ``clock_trunk_4_*`` buffer
- ``to_gate``: tap to the clock gate's CLK pin, or to the register's CLK pin for
  a free register
- ``gate``: the gate, CLK to GCLK
- ``to_leaf``: GCLK to the register's CLK pin
- ``delay``: the A-to-Y arcs of the ``clock_delay_*`` buffers, wherever they sit

A segment is the difference of the arrivals at its two ends, so the columns add
up to the arrival, and the script stops if they do not. The wire into a delay
buffer stays in its segment (0.3 ps of the mean at SS on the final layout).

Two checks tie the script to figures from elsewhere. On the final layout the
mean of early and late arrival, which ``scripts/clock_skew.tcl`` uses, is
468.5 ps at SS and 296.7 ps at FF, release 1.0's figures exactly. On
``cts_tree.odb`` at SS the latest register lands at 557.4 ps, the tree stage's
own first-round target (``clock balance round 1: target 557.4 ps`` in its log).
The late arrivals run 32.5 ps (SS) and 19.7 ps (FF) above that midpoint.

.. list-table:: Registers on clk (13,514), late arrival in ps
   :header-rows: 1

   * - Database
     - Corner
     - Earliest
     - Mean
     - Latest
     - Mean of early and late
     - Delay buffers in the mean
   * - cts_tree.odb
     - SS
     - 356.2
     - 505.4
     - 557.4
     - 472.6
     - 0.0
   * - cts_tree.odb
     - FF
     - 231.2
     - 321.5
     - 362.3
     - 301.5
     - 0.0
   * - cts_balanced.odb
     - SS
     - 523.2
     - 547.5
     - 597.1
     - 512.4
     - 47.7
   * - cts_balanced.odb
     - FF
     - 333.7
     - 347.0
     - 385.9
     - 325.7
     - 27.8
   * - cts.odb
     - SS
     - 521.0
     - 547.2
     - 586.4
     - 512.2
     - 47.8
   * - cts.odb
     - FF
     - 330.4
     - 346.9
     - 377.7
     - 325.6
     - 27.8
   * - final.odb, final.spef
     - SS
     - 475.9
     - 501.0
     - 541.0
     - 468.5
     - 46.9
   * - final.odb, final.spef
     - FF
     - 301.4
     - 316.4
     - 344.8
     - 296.7
     - 27.4

Registers by tap
----------------

Final layout, SS (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay  register
   0     earliest   493.3   245.6   130.0     0.0     0.0   117.7  u_registers/tri_dropped[17]_reg/CLK
   0     mean       509.3   245.6    93.3     8.1    38.0   124.2  767 registers
   0     latest     519.2   245.6    54.0    19.3    98.0   102.2  u_setup/port_entry[141]_reg/CLK
   1     earliest   486.8   247.5   102.3    22.9   114.1     0.0  u_setup/sp_edge_b1[16]_reg/CLK
   1     mean       502.7   247.5    98.1    22.2   101.8    33.2  5122 registers
   1     latest     522.2   247.5    85.7     0.0     0.0   189.0  u_setup/se_valid_reg/CLK
   2     earliest   485.0   248.2    90.7    21.7   124.5     0.0  u_coef_buffer/g_entry[1].tile_box[36]_reg/CLK
   2     mean       500.2   248.2    87.9    21.0   110.4    32.8  3735 registers
   2     latest     518.5   248.2    79.7     0.0     0.0   190.7  u_coef_buffer/take_pointer[0]_reg/CLK
   3     earliest   476.9   247.5    53.3    20.3    56.3    99.4  g_lane[3].u_lane/covered_reg/CLK
   3     mean       502.6   247.5    59.5    20.9   106.6    68.2  1074 registers
   3     latest     515.6   247.5    59.8    21.3   108.2    78.9  u_walker/issue_edge[85]_reg/CLK
   4     earliest   490.6   236.5    88.7     0.0     0.0   165.4  u_hiz/g_bank[1].u_bank/access_index[3]_reg/CLK
   4     mean       501.4   236.5    83.0    23.7    71.6    86.6  367 registers
   4     latest     516.2   236.5    86.9    28.5    90.0    74.3  u_hiz/g_bank[1].u_bank/write_data[63]_reg/CLK
   5     earliest   475.9   247.5   112.0    25.1    55.9    35.5  u_hiz/u_tile_output/port_data[41]_reg/CLK
   5     mean       491.0   247.5   110.1    22.1    70.6    40.7  1900 registers
   5     latest     507.5   247.5   141.1     0.0     0.0   118.9  u_hiz/u_update_queue/entry_live[2]_reg/CLK
   6     earliest   492.9   230.4    56.9    23.4    88.6    93.6  u_hiz/g_bank[5].u_bank/write_data[69]_reg/CLK
   6     mean       499.7   230.4    62.0    20.1    76.3   110.9  274 registers
   6     latest     516.6   230.4    56.9    23.4    86.9   119.0  u_hiz/g_bank[5].u_bank/write_data[14]_reg/CLK
   7     earliest   502.3   235.6    60.9    23.6    87.2    95.1  u_hiz/g_bank[7].u_bank/write_data[86]_reg/CLK
   7     mean       521.2   235.6    71.6    21.5    70.1   122.4  275 registers
   7     latest     541.0   235.6    74.8    26.9    77.2   126.5  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK
   all   earliest   475.9   247.5   112.0    25.1    55.9    35.5  u_hiz/u_tile_output/port_data[41]_reg/CLK
   all   mean       501.0   246.7    91.9    20.9    94.6    46.9  13514 registers
   all   latest     541.0   235.6    74.8    26.9    77.2   126.5  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK

Final layout, FF (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay  register
   0     earliest   312.2   164.6    77.3     0.0     0.0    70.4  u_registers/tiles_culled[10]_reg/CLK
   0     mean       322.3   164.6    56.8     4.4    22.9    73.5  767 registers
   0     latest     329.8   164.6    33.5    10.5    61.5    59.7  u_setup/port_entry[141]_reg/CLK
   1     earliest   304.3   165.7    61.1    12.1    65.4     0.0  u_setup/record_edge_b2[17]_reg/CLK
   1     mean       316.8   165.7    59.5    11.8    60.6    19.2  5122 registers
   1     latest     331.5   165.7    52.7     0.0     0.0   113.0  u_setup/se_valid_reg/CLK
   2     earliest   304.9   165.8    51.3    10.9    62.5    14.5  u_coef_buffer/g_entry[0].corner[173]_reg/CLK
   2     mean       315.9   165.8    53.4    11.3    66.5    19.0  3735 registers
   2     latest     329.8   165.8    50.3     0.0     0.0   113.7  u_coef_buffer/take_pointer[0]_reg/CLK
   3     earliest   301.4   165.8    32.2    10.9    33.9    58.6  g_lane[3].u_lane/covered_reg/CLK
   3     mean       317.5   165.8    36.6    11.5    63.6    40.0  1074 registers
   3     latest     327.3   165.8    36.8    11.7    67.3    45.7  u_walker/issue_edge[85]_reg/CLK
   4     earliest   308.9   156.8    35.1    11.1    32.6    73.2  g_lane[2].u_lane/min_code[0]_reg/CLK
   4     mean       319.6   156.8    56.1    12.6    42.8    51.4  367 registers
   4     latest     330.3   156.8    59.9    15.1    54.5    44.0  u_hiz/g_bank[1].u_bank/write_data[63]_reg/CLK
   5     earliest   301.5   165.1    71.8    13.0    37.5    14.2  u_hiz/collect_quad[38]_reg/CLK
   5     mean       311.3   165.1    68.5    11.5    42.5    23.7  1900 registers
   5     latest     324.1   165.1    88.1     0.0     0.0    71.0  u_hiz/u_update_queue/entry_live[2]_reg/CLK
   6     earliest   306.5   152.8    34.1    11.1    52.5    56.1  u_hiz/g_bank[5].u_bank/write_data[69]_reg/CLK
   6     mean       312.1   152.8    37.6     9.8    45.4    66.4  274 registers
   6     latest     321.3   152.8    34.1    11.1    52.7    70.6  u_hiz/g_bank[5].u_bank/write_data[106]_reg/CLK
   7     earliest   315.9   157.9    37.3    11.9    52.0    56.8  u_hiz/g_bank[7].u_bank/write_data[86]_reg/CLK
   7     mean       329.9   157.9    46.9    11.2    41.6    72.4  275 registers
   7     latest     344.8   157.9    52.7    14.3    46.1    73.8  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK
   all   earliest   301.4   165.8    32.2    10.9    33.9    58.6  g_lane[3].u_lane/covered_reg/CLK
   all   mean       316.4   164.9    56.3    11.1    56.6    27.4  13514 registers
   all   latest     344.8   157.9    52.7    14.3    46.1    73.8  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK

Tree stage output (``cts.odb``), SS (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay  register
   0     earliest   536.6   280.3    56.4    19.4   107.7    72.7  u_setup/port_entry[152]_reg/CLK
   0     mean       551.1   280.3    97.8     8.1    38.2   126.6  767 registers
   0     latest     561.1   280.3    56.4    19.4   102.4   102.6  u_setup/port_entry[226]_reg/CLK
   1     earliest   536.6   281.6   100.8    21.2   102.4    30.6  u_setup/record_e1[38]_reg/CLK
   1     mean       547.2   281.6   102.4    22.9   106.3    34.1  5122 registers
   1     latest     563.0   281.6   101.4    22.0    77.7    80.4  u_setup/gradient_sum[23]_reg/CLK
   2     earliest   536.1   287.2    85.3    20.8   118.0    24.9  u_coef_buffer/g_entry[2].corner[245]_reg/CLK
   2     mean       547.4   287.2    90.5    21.3   114.7    33.6  3735 registers
   2     latest     561.6   287.2    85.3    20.9   110.3    57.9  u_coef_buffer/g_entry[3].corner[126]_reg/CLK
   3     earliest   521.0   285.5    55.8    20.7    58.5   100.6  g_lane[3].u_lane/covered_reg/CLK
   3     mean       547.8   285.5    61.6    20.8   110.9    68.9  1074 registers
   3     latest     560.1   285.5    59.1    21.0    90.0   104.6  u_walker/lane_id[5]_reg/CLK
   4     earliest   530.5   276.9    88.0     0.0     0.0   165.6  u_hiz/g_bank[1].u_bank/access_index[3]_reg/CLK
   4     mean       543.8   276.9    83.7    24.0    72.3    87.0  367 registers
   4     latest     559.5   276.9    88.8    28.9    91.6    73.3  u_hiz/g_bank[1].u_bank/write_data[58]_reg/CLK
   5     earliest   533.6   292.5    75.6    20.6    97.5    47.3  u_hiz/access_quad[102]_reg/CLK
   5     mean       544.9   292.5   117.8    22.4    71.2    41.1  1900 registers
   5     latest     558.2   292.5    75.6    20.6    95.6    73.9  u_hiz/access_quad[82]_reg/CLK
   6     earliest   530.2   264.5    58.5    23.5    89.8    93.8  u_hiz/g_bank[5].u_bank/write_data[69]_reg/CLK
   6     mean       536.4   264.5    63.3    20.2    77.1   111.2  274 registers
   6     latest     553.9   264.5    58.5    23.5    88.3   119.1  u_hiz/g_bank[5].u_bank/write_data[54]_reg/CLK
   7     earliest   540.8   272.6    60.2    23.7    88.9    95.4  u_hiz/g_bank[7].u_bank/write_data[86]_reg/CLK
   7     mean       562.3   272.6    74.8    22.0    70.4   122.5  275 registers
   7     latest     586.4   272.6    83.0    27.9    76.6   126.2  u_hiz/g_bank[6].u_bank/write_data[25]_reg/CLK
   all   earliest   521.0   285.5    55.8    20.7    58.5   100.6  g_lane[3].u_lane/covered_reg/CLK
   all   mean       547.2   284.3    95.9    21.3    97.9    47.8  13514 registers
   all   latest     586.4   272.6    83.0    27.9    76.6   126.2  u_hiz/g_bank[6].u_bank/write_data[25]_reg/CLK

Tree stage output (``cts.odb``), FF (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay  register
   0     earliest   339.9   188.8    35.2    10.6    62.1    43.2  u_setup/port_entry[152]_reg/CLK
   0     mean       350.1   188.8    59.3     4.5    22.9    74.7  767 registers
   0     latest     356.0   188.8    35.2    10.6    61.4    60.0  u_setup/port_entry[226]_reg/CLK
   1     earliest   336.0   189.3    64.2    12.6    69.9     0.0  u_setup/record_edge_b0[15]_reg/CLK
   1     mean       345.4   189.3    62.0    12.1    62.5    19.6  5122 registers
   1     latest     356.7   189.3    54.3     0.0     0.0   113.1  u_setup/se_valid_reg/CLK
   2     earliest   338.3   193.4    51.9    10.9    67.4    14.6  u_coef_buffer/g_entry[0].spread[62]_reg/CLK
   2     mean       347.3   193.4    54.8    11.4    68.3    19.4  3735 registers
   2     latest     357.4   193.4    50.1     0.0     0.0   113.9  u_coef_buffer/take_pointer[0]_reg/CLK
   3     earliest   331.7   192.6    34.0    11.0    35.1    59.0  g_lane[3].u_lane/min_code[9]_reg/CLK
   3     mean       347.8   192.6    37.9    11.4    65.4    40.5  1074 registers
   3     latest     359.5   192.6    37.2    11.5    56.9    61.4  u_walker/lane_id[5]_reg/CLK
   4     earliest   336.7   183.8    54.1     0.0     0.0    98.9  u_hiz/g_bank[1].u_bank/access_index[3]_reg/CLK
   4     mean       348.0   183.8    57.0    12.7    43.0    51.5  367 registers
   4     latest     359.1   183.8    61.6    15.2    54.4    44.1  u_hiz/g_bank[1].u_bank/write_data[63]_reg/CLK
   5     earliest   337.8   196.1    76.5    12.3    38.7    14.2  u_hiz/collect_quad[38]_reg/CLK
   5     mean       348.0   196.1    74.1    11.5    42.5    23.9  1900 registers
   5     latest     361.0   196.1   103.3    15.6    46.1     0.0  u_hiz/g_bank[3].u_bank/write_data[5]_reg/CLK
   6     earliest   330.4   175.4    34.7    11.1    53.0    56.2  u_hiz/g_bank[5].u_bank/write_data[69]_reg/CLK
   6     mean       335.5   175.4    38.1     9.7    45.8    66.6  274 registers
   6     latest     345.0   175.4    34.7    11.1    53.1    70.7  u_hiz/g_bank[5].u_bank/write_data[106]_reg/CLK
   7     earliest   340.0   182.8    36.1    11.5    52.7    56.9  u_hiz/g_bank[7].u_bank/write_data[55]_reg/CLK
   7     mean       357.9   182.8    49.6    11.3    41.6    72.6  275 registers
   7     latest     377.7   182.8    60.3    15.2    45.3    74.1  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK
   all   earliest   330.4   175.4    34.7    11.1    53.0    56.2  u_hiz/g_bank[5].u_bank/write_data[69]_reg/CLK
   all   mean       346.9   191.1    58.8    11.3    58.0    27.8  13514 registers
   all   latest     377.7   182.8    60.3    15.2    45.3    74.1  u_hiz/g_bank[6].u_bank/write_data[57]_reg/CLK

SRAM clock pins
---------------

``slice`` counts the registers that capture the SRAM's read data. ``lead`` is
their mean arrival less the SRAM's, and ``least`` is their earliest less the
SRAM's.

Final layout, SS (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay   slice    lead   least  pin
   5     sram       398.2   247.5   150.7     0.0     0.0     0.0     126    85.4    82.6  u_hiz/g_bank[3].u_bank/u_sram/u_macro/clk
   5     sram       404.1   247.5   156.6     0.0     0.0     0.0     126    91.4    83.3  u_hiz/g_bank[2].u_bank/u_sram/u_macro/clk
   6     sram       414.9   230.4    90.9     0.0     0.0    93.6     126    81.8    79.8  u_hiz/g_bank[4].u_bank/u_sram/u_macro/clk
   6     sram       416.5   230.4    92.6     0.0     0.0    93.6     126    85.2    76.4  u_hiz/g_bank[5].u_bank/u_sram/u_macro/clk
   7     sram       419.1   235.6    88.5     0.0     0.0    95.1     126    85.9    83.2  u_hiz/g_bank[7].u_bank/u_sram/u_macro/clk
   4     sram       435.7   236.5   150.3     0.0     0.0    48.9     126    64.8    55.5  u_hiz/g_bank[0].u_bank/u_sram/u_macro/clk
   4     sram       437.5   236.5   152.0     0.0     0.0    48.9     126    70.2    54.1  u_hiz/g_bank[1].u_bank/u_sram/u_macro/clk
   7     sram       454.0   235.6    91.9     0.0     0.0   126.5     126    84.1    60.5  u_hiz/g_bank[6].u_bank/u_sram/u_macro/clk

Final layout, FF (ps)::

   tap   case     arrival   trunk to_gate    gate to_leaf   delay   slice    lead   least  pin
   5     sram       265.3   165.1   100.2     0.0     0.0     0.0     126    42.6    39.7  u_hiz/g_bank[3].u_bank/u_sram/u_macro/clk
   5     sram       267.5   165.1   102.4     0.0     0.0     0.0     126    43.3    42.0  u_hiz/g_bank[2].u_bank/u_sram/u_macro/clk
   6     sram       274.9   152.8    66.0     0.0     0.0    56.1     126    35.5    33.8  u_hiz/g_bank[4].u_bank/u_sram/u_macro/clk
   6     sram       276.3   152.8    67.4     0.0     0.0    56.1     126    36.1    30.2  u_hiz/g_bank[5].u_bank/u_sram/u_macro/clk
   7     sram       277.9   157.9    63.3     0.0     0.0    56.8     126    39.8    38.0  u_hiz/g_bank[7].u_bank/u_sram/u_macro/clk
   7     sram       300.3   157.9    68.7     0.0     0.0    73.8     126    42.1    26.0  u_hiz/g_bank[6].u_bank/u_sram/u_macro/clk
   4     sram       305.3   156.8   119.4     0.0     0.0    29.0     126    16.9     4.6  u_hiz/g_bank[0].u_bank/u_sram/u_macro/clk
   4     sram       306.9   156.8   121.1     0.0     0.0    29.0     126    17.3     3.4  u_hiz/g_bank[1].u_bank/u_sram/u_macro/clk

Banks 0 and 1 have the thinnest lead, 4.6 and 3.4 ps to their earliest slice
register at FF on the final layout, and -0.2 and -3.2 ps in ``cts.odb``. Before
balancing (``cts_tree.odb``, SS) the earliest slice register came before its
SRAM in seven of the eight banks, down to -70.9 ps on bank 1, so the present
leads come from balancing rather than from where the SRAMs hang.

Trunk
-----

Final layout, SS (ps). ``wire`` runs from the driver's output to this buffer's
input, and the root's wire holds the clk port's driving cell::

   level    buffer                       x_um     y_um    input   output     wire   buffer
   0        clock_trunk_root_buffer       5.1     55.5     10.4     34.1     10.4     23.7
   repeater wire11962                   122.1     55.8     62.9     89.7     28.8     26.8
   1        clock_trunk_1_0_buffer      227.4     55.8    100.6    134.1     10.9     33.5
   2        clock_trunk_2_1_buffer      325.5     56.0    146.4    177.6     12.3     31.2
   2        clock_trunk_2_0_buffer      112.2     55.5    147.6    180.6     13.5     33.0
   3        clock_trunk_3_3_buffer      358.7     55.5    181.6    206.4      4.0     24.8
   3        clock_trunk_3_2_buffer      276.8     55.5    182.6    209.8      5.0     27.2
   3        clock_trunk_3_1_buffer      166.8     55.5    189.7    218.2      9.1     28.5
   3        clock_trunk_3_0_buffer       57.7     55.5    191.5    220.8     10.9     29.3
   4        clock_trunk_4_6_buffer      352.2     63.0    210.3    230.4      3.8     20.1
   4        clock_trunk_4_7_buffer      408.2     69.0    214.0    235.6      7.6     21.6
   4        clock_trunk_4_4_buffer      238.4     57.4    214.9    236.5      5.1     21.6
   4        clock_trunk_4_5_buffer      355.3     62.8    220.5    247.5     10.7     27.0
   4        clock_trunk_4_2_buffer      136.5     40.6    224.9    248.2      6.7     23.2
   4        clock_trunk_4_0_buffer       29.2     58.7    225.3    245.6      4.6     20.3
   4        clock_trunk_4_1_buffer       84.3     60.3    225.7    247.5      4.9     21.8
   4        clock_trunk_4_3_buffer      201.8     43.9    225.7    247.5      7.5     21.7

.. list-table:: Trunk by level, mean wire and buffer delay (ps)
   :header-rows: 1

   * - Level
     - final SS wire
     - final SS buffer
     - final FF wire
     - final FF buffer
     - cts.odb SS wire
     - cts.odb SS buffer
     - cts.odb FF wire
     - cts.odb FF buffer
   * - root (wire from the clk port)
     - 10.4
     - 23.7
     - 5.5
     - 12.3
     - 12.0
     - 27.4
     - 6.1
     - 14.1
   * - repeater on the root net
     - 28.8
     - 26.8
     - 28.3
     - 16.1
     - 24.1
     - 27.2
     - 23.7
     - 16.3
   * - 1
     - 10.9
     - 33.5
     - 10.8
     - 17.9
     - 19.7
     - 40.4
     - 19.5
     - 21.4
   * - 2
     - 12.9
     - 32.1
     - 12.6
     - 17.2
     - 23.4
     - 38.0
     - 22.6
     - 20.1
   * - 3
     - 7.2
     - 27.5
     - 7.1
     - 14.8
     - 7.3
     - 29.7
     - 7.1
     - 15.7
   * - 4 (taps)
     - 6.4
     - 22.2
     - 6.4
     - 13.0
     - 7.7
     - 23.3
     - 7.6
     - 13.4
   * - arrival at the taps
     - 242.3
     -
     - 161.8
     -
     - 280.1
     -
     - 187.8
     -

Buffers take two thirds of the trunk at SS (165.8 of 242.3 ps on the final
layout) and somewhat over half at FF (91.3 of 161.8 ps). Every register passes
six trunk buffers rather than the five that release 1.0's tree script places,
because the builder's clock-net repair put a repeater, ``wire11962`` (a BUFx12f
of the SLVT flavour), halfway along the 222 um root net. On the final layout the
root net's first half (117 um) takes 28.8 ps of wire and its second half
(105 um) 10.9 ps. We did not trace why. Taps 5 and 6 stand 3.1 um apart, at
x 355.3 and 352.2 um.

What sets the balancing target
------------------------------

Branches of ``cts_tree.odb`` at SS by their latest register, first six (ps)::

   branch                                                     tap registers earliest    mean  latest   delay
   u_hiz/g_bank[3].u_bank/u_write_gate/u_icg                    5       117   553.6   555.6   557.4     0.0
   u_setup/u_record_gate/u_icg                                  1       527   536.0   548.6   556.0     0.0
   u_hiz/g_bank[2].u_bank/u_write_gate/u_icg                    5       117   552.3   554.0   555.7     0.0
   u_setup/u_sp_gate/u_icg                                      1       489   535.6   546.6   554.8     0.0
   u_setup/u_se_gate/u_icg                                      1       444   532.3   543.4   554.3     0.0
   u_hiz/u_compare_gate/u_icg                                   5       157   545.1   548.9   552.5     0.0

The target of the first balancing round, 557.4 ps, is the write gate of HiZ
bank 3 below tap 5, at its register ``write_data[12]``. That arrival is 294.2
ps of trunk, 156.8 ps from the tap to the gate, 29.7 ps in the gate and 76.7 ps
below it. It is not a lone outlier, because setup's record gate (tap 1) and
bank 2's write gate (tap 5) come within 1.7 ps and the first six branches
within 4.9 ps. Its path::

   kind     cell                                                     master                  x_um    y_um   input  output    slew  loads
   trunk    clock_trunk_root_buffer                                  BUFx12f_ASAP7_75t_L      5.1    55.5    12.0    39.4    23.9      1
   buffer   wire11962                                                BUFx12f_ASAP7_75t_SL   122.2    55.6    63.5    90.7    22.2      1
   trunk    clock_trunk_1_0_buffer                                   BUFx12f_ASAP7_75t_L    227.4    55.5   110.4   150.8    50.8      2
   trunk    clock_trunk_2_1_buffer                                   BUFx12f_ASAP7_75t_L    325.5    55.5   171.1   208.6    32.4      2
   trunk    clock_trunk_3_2_buffer                                   BUFx12f_ASAP7_75t_L    276.8    55.5   216.1   248.3    34.0      2
   trunk    clock_trunk_4_5_buffer                                   BUFx12f_ASAP7_75t_L    355.3    62.8   263.9   294.2    23.7      2
   buffer   clkbuf_0_clock_trunk_4_5                                 BUFx12_ASAP7_75t_L     326.2    52.6   301.6   335.3    18.1      2
   buffer   clkbuf_1_0__f_clock_trunk_4_5                            BUFx12_ASAP7_75t_L     318.1    44.5   336.8   368.9    22.7      4
   buffer   clkbuf_leaf_0_clock_trunk_4_5                            BUFx8_ASAP7_75t_L      309.0    56.5   371.4   416.5    81.0      5
   gate     u_hiz/g_bank[3].u_bank/u_write_gate/u_icg                ICGx2_ASAP7_75t_L      286.2    70.1   451.0   480.8    15.9      1
   buffer   clkbuf_0_u_hiz/g_bank[3].u_bank/u_write_gate/gated_clk   BUFx12_ASAP7_75t_L     286.2    70.1   480.9   518.3    36.1     16
   buffer   clkbuf_4_1_0_u_hiz/g_bank[3].u_bank/u_write_gate/gated_clk BUFx12_ASAP7_75t_L     285.3    59.1   522.1   556.8    16.2     10
   register u_hiz/g_bank[3].u_bank/write_data[12]_reg/CLK                                                           557.4    16.3

Tap 5 is the latest tap in ``cts_tree.odb`` (294.2 ps against 273.2 to 287.5
ps), since its buffer has the longest wire and the slowest arc of level 4. From
there the path runs 69 um west through three builder buffers to the gate, and
the last of them, a BUFx8 leaf buffer with five loads, leaves an 81.0 ps slew
and 34.5 ps of wire to the gate's clock pin.

What balancing adds
-------------------

.. list-table:: Mean register arrival by part (ps)
   :header-rows: 1

   * - Part
     - cts_tree.odb SS
     - final SS
     - Share
     - final FF
     - Share
     - Cells on the mean path
   * - clk port to the root
     - 12.0
     - 10.4
     - 2.1%
     - 5.5
     - 1.7%
     -
   * - trunk buffers
     - 188.4
     - 167.8
     - 33.5%
     - 92.2
     - 29.2%
     - 6.00
   * - trunk wire
     - 84.6
     - 68.4
     - 13.7%
     - 67.2
     - 21.3%
     -
   * - builder buffers, tap to gate
     - 90.1
     - 84.1
     - 16.8%
     - 48.3
     - 15.3%
     - 2.85
   * - wire, tap to gate
     - 8.4
     - 7.8
     - 1.6%
     - 8.1
     - 2.5%
     -
   * - clock gates
     - 21.5
     - 20.9
     - 4.2%
     - 11.1
     - 3.5%
     - 0.95
   * - builder buffers, gate to register
     - 93.0
     - 87.1
     - 17.4%
     - 48.7
     - 15.4%
     - 2.63
   * - wire, gate to register
     - 7.3
     - 7.5
     - 1.5%
     - 7.9
     - 2.5%
     -
   * - delay buffers
     - 0.0
     - 46.9
     - 9.4%
     - 27.4
     - 8.7%
     - 1.82
   * - mean arrival
     - 505.4
     - 501.0
     -
     - 316.4
     -
     -

The delay buffers' own arcs are 46.9 ps of the 501.0 ps mean at SS (9.4%) and
27.4 of 316.4 ps at FF (8.7%) on the final layout. 11,034 of the 13,514
registers pass at least one of them, 1.82 on average. With the tree stage's
placement parasitics, balancing raised the mean from 505.4 to 547.5 ps at SS
and from 321.5 to 347.0 ps at FF. The delay buffers are 47.7 and 27.8 ps of
that, and the rest of the tree came out 5.6 and 2.3 ps faster.

Balancing also overshoots once. After it the latest register is 597.1 ps at SS,
39.7 ps past the target, below bank 6's write gate at tap 7. That branch's
latest register was at 437.0 ps before balancing, and it took 126.2 ps of delay
buffers. On the final layout that branch still holds the latest register at both
corners (541.0 ps at SS, 344.8 ps at FF), 18.8 and 13.3 ps after the next
branch, so it alone sets the late spread. The fifth buffer of its chain,
``clock_delay_23412196``, drives both the gate and bank 6's SRAM clock pin.
``move_clock_buffers_to_loads`` puts a buffer at the mean of its loads' instance
origins, and the SRAM's origin is its south-west corner (377.1, 23.4 um), 84 um
from its clock pin at (393.8, 107.0 um), as a query of ``cts_balanced.odb``
showed. The buffer thus stands at (388.4, 48.8 um) in ``cts_balanced.odb``, 25
um south of the gate at (399.3, 74.0 um), with a 41.8 ps slew, and its wire to
the gate takes 31.3 ps at SS there (18.3 ps on the final layout). Placing clock
buffers by their loads' pin positions would avoid this. It was not tried.

Where the mean goes
-------------------

On the final layout at SS, cells take 81% of the mean arrival (406.8 ps). The
average path passes 14.25 cells, namely six trunk buffers, 2.85 builder buffers
to the gate, 0.95 gates, 2.63 builder buffers below it and 1.82 delay buffers,
at 28.5 ps a cell on average. Wire is 83.7 ps (17%), most of it on the trunk,
and the port's driving cell 10.4 ps. So the arrival follows the number of
stages far more than the distance.

The changes that would shorten it most, in the order of what they could remove:

- Shallower local trees. The builder's buffers above and below the gates take
  171.2 ps in 5.5 stages, more than the trunk's buffers. A tap that drives
  its gates through fewer levels, or large gated groups split so that each gate
  drives fewer registers, removes about 28.5 ps a stage.
- A trunk of fewer stages. Its six buffers take 167.8 ps. The repeater on the
  root net is a stage that the tree script did not place, and levels 3 and 4
  drive nets of 7.2 and 6.4 ps of wire for 27.5 and 22.2 ps of buffer. Whether
  the local trees can take over their loads without a slower stage of their own
  needs a tree run.

- A lower balancing target. The 46.9 ps of delay buffers follow from the
  target, which six deep branches at taps 1 and 5 set within 4.9 ps of each
  other, so each of them must get shorter before the target moves. On the
  target's own branch, tap 5 and the leaf buffer before bank 3's gate are the
  slow parts.

The bank 6 overshoot is a matter of skew rather than mean. It is worth fixing
first, since the fix is small.

Not run
-------

No flow stage was run and none of the changes above was tried. Only SS and FF
were read, not TT, and only the core clock (``apb_pclk`` has its own small
tree). The tree-stage databases were timed with placement parasitics, as the
stage saw them, and not extracted. The final layout was timed with the SPEF
that its finish stage wrote, not a new extraction. The script's failure on a
register that cannot be traced to the clk port was not exercised on any
database.
