make signoff from a clean checkout: tile depth bounds, synchronizer stages, scan enable
=======================================================================================

Release 1.1 (604fca9) was changed in three places and laid out again from
synthesis, in a clean checkout (a ``git clone`` beside the work tree, laid
beside the locked limits so that the lock comparison ran, ``build/`` linked
to a folder of its own, OpenROAD at eight threads):

- the lanes' tile depth bounds clamp to the vertex depth range widened by 128
  on each side, with the clamp codes taken once per triangle by the walker
  from bits 9:7 of the vertex depth bounds, which the coefficient buffer now
  keeps;
- both stages of the five synchronizers keep their synthesized LVT flops
  (``flow/synchronizers.tcl``, ``dont_touch`` in every repairing stage, and
  ``eco_vt`` passes over them);
- the scan enable tree is measured on the final layout
  (``scripts/scan_enable_tree.tcl``).

Every stage, the own checks and the signoff command ran at 0bc6178:
``make place picture`` and ``make backend pictures`` from 10:57 to 13:56,
then ``make signoff SIGNOFF_ARGS=--record`` from 13:57 to 14:42, ending with
status 0. The later commits change documents and run records only.

Three earlier starts were stopped
---------------------------------

- The first start, at 4366b2e, timed ``scan_en`` in shift mode with the 3 ns
  budget against both clocks and false paths for the pairs in which a delay
  names the other clock's loads. Sign-off's early check on its placed
  database failed::

     FAIL  constrained  18 of 19 items passed
        fail crossings/shift: clk to apb_pclk: no bound on the paths to u_apb_bridge/apb_prdata[0]_reg/SE, ... and 81 more;
             apb_pclk to clk: no bound on the paths to g_lane[0].u_lane/covered_reg/SE, ... and 13606 more
        note: bound a crossing with set_max_delay -ignore_clock_latency; false paths and clock groups without -allow_paths override it

  A bound of at most 0.94 ns (the specification's longest ``set_max_delay``)
  cannot hold a 3 ns input delay, so ``scan_en`` went back to case analysis
  (322b31b) and its tree is measured instead. That start ran on to the tree
  stage and global route as a probe of the ``dont_touch`` handling: the
  scan enable tree was built and the stages ran through.
- The second start, at 322b31b, had the walker's widened clamp read bits 9:7
  of the vertex depth bounds from the coefficient buffer, which sent them as
  zeros. The top-level bench, rebuilt with the margin cases, failed
  ``test=depth`` (GREATER and GEQUAL margin cases and 13 sloped-plane
  probes), and the walker unit bench passed 5 of 17 runs; with the bits kept
  in each buffer entry (df9ffa7) both pass.
- The third start, at df9ffa7, sized the core from the new netlist's area:
  ``floorplan: core 438.480 x 104.760 um, die 444.960 x 111.240 um``, 49,497
  um2 against the specification's 49,018. The floorplan now keeps the outline
  frozen at RTL freeze (0bc6178) and only prints the sizing:
  ``floorplan: this netlist would size the core 438.480 x 104.760 um``.

Stages
------

::

   floorplan: core 436.320 x 104.220 um, die 442.800 x 110.700 um, aspect 4.000
   place: setup -6.9 ps, TNS -75.1 ps, hold +9.9 ps (ideal clocks), utilization 54.81%
   clock balance: target 484.9 ps, 80 + 100 + 57 + 36 delay buffers
   STAGE cts_before_repair setup_wns_ps -93.5 setup_tns_ps -13266.0 hold_wns_ps -67.8
   STAGE cts setup_wns_ps -97.4 setup_tns_ps -13344.0 hold_wns_ps -4.2          3,620 hold buffers
   groute: scan_en drives 7 pins                                                (1,323 buffers in its tree)
   STAGE groute setup_wns_ps -22.1 setup_tns_ps -1428.2 hold_wns_ps 5.4         0 overflow, 142 hold buffers
   detailed route markers by iteration: 27,248  3,467  2,502  67  6  5
   STAGE eco_before setup_wns_ps -9.2 setup_tns_ps -47.0 hold_wns_ps -13.1      93 hold buffers
   ECO reroute markers: 27,454  3,347  2,266  64  10  10  0
   STAGE eco setup_wns_ps 2.6 setup_tns_ps 0.0 hold_wns_ps 5.8
   STAGE eco_hold setup_wns_ps 2.6 setup_tns_ps 0.0 hold_wns_ps 7.7            15 hold buffers; route markers 10  1  1  0
   eco_vt: power recovery keeps 26011 swaps
   STAGE eco_vt setup_wns_ps 2.6 setup_tns_ps 0.0 hold_wns_ps 7.7
   eco_vt: 2 cells took another threshold voltage; 102990 nets keep their wires

The floorplan and pin placement are release 1.1's. Synthesis gave 93,494
cells (92,282 in release 1.1), and the flow kept the ten synchronizer stages
out of every repair. The stages ran from 10:57 to 13:56: placement 44
minutes, the tree stage 6, global route 14, detailed route 31, the ECO 40,
eco_hold 18, eco_vt 5.

Tile depth bounds
-----------------

The margin cases of ``test=depth`` fail on the RTL of release 1.1 (frozen at
aa9e259) and pass now. On aa9e259 with the new bench::

   ERROR cycle 21345: margin case 0: beat q(18,10) ... cover 1110 ... culls tile 0,
         whose sample (4728, 2632) at depth 7092223 passes against code 6925
   BENCH FAIL 18 errors

With the widened clamp but the coefficient buffer still sending bits 9:7 as
zeros (592c583), the LESS and LEQUAL cases passed and the GREATER and GEQUAL
ones failed (``margin case 3: beat q(132,16) ... culls tile 1 ... depth
4677634 passes against code 4568``); the walker unit bench passed 5 of 17
runs. From df9ffa7 both pass. Setup's depth range compares then carried a
surviving mutant (``wait_z1[8]`` stuck at 1 in ``wait_z0 > wait_z1``, which
picks a smaller maximum within one code and loses the upward step); 24
cases whose three vertex depths share a code kill it and the same fault at
the three neighbouring compares (``BENCH FAIL 2 errors`` with the mutant,
``BENCH PASS`` without).

Synchronizer stages and the scan enable
---------------------------------------

``scripts/synchronizer_cells.tcl`` on the final netlist::

   synchronizer_cells: u_apb_bridge/u_ack_sync/stage1_reg SDFHx1_ASAP7_75t_L
   ... (all ten stages alike)
   synchronizer_cells: u_core_reset/u_sync/stage2_reg SDFHx1_ASAP7_75t_L
   synchronizer_cells: PASS

``make scan_enable_tree``::

   scan_enable_tree: SS, 13759 SE pins, latest delay from the pin 30.6 to 3898.7 ps
   scan_enable_tree: FF, 13759 SE pins, earliest delay from the pin 12.4 to 1742.2 ps
   scan_enable_tree: worst setup slack at SS 5942.0 ps, worst hold slack at FF -38.0 ps, with no external delay
   scan_enable_tree: scan_en may reach its pin from 38.0 ps to 5942.0 ps after a shift clock edge at the registers

The global route stage's repair built the tree as 1,323 buffers on the one
net (``RSZ-0038 Inserted 1323 buffers in 1 nets``), strung in chains of
slew buffers. A tree built by clusters was not tried.

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS
   clock_skew             PASS
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS
   synchronizer_cells     PASS
   scan_enable_tree       PASS
   scan_enable_tree: SS, 13759 SE pins, latest delay from the pin 30.6 to 3898.7 ps
   scan_enable_tree: FF, 13759 SE pins, earliest delay from the pin 12.4 to 1742.2 ps
   scan_enable_tree: worst setup slack at SS 5942.0 ps, worst hold slack at FF -38.0 ps, with no external delay
   scan_enable_tree: scan_en may reach its pin from 38.0 ps to 5942.0 ps after a shift clock edge at the registers
   floorplan_placed       PASS
   floorplan_final        PASS
   floorplan_cases        PASS
   signoff                PASS
   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   timing_offset          PASS
   timing_offset: setup SS: flow +2.6 ps, sign-off +2.564 ps, offset -0.036 ps
   timing_offset: hold FF: flow +7.7 ps, sign-off +7.701 ps, offset +0.001 ps
   timing_offset_case     PASS
   check_views            PASS
   check_views_cases      PASS

Sign-off
--------

``signoff run signoff/macoma_rast.toml --out build/signoff -j 8 --record``,
from ``scripts/signoff_all.sh``::

   PASS  lock, size, structure, design, bench (16/16), crossings, equiv, coverage, placement, mutants,
         parasitics, electrical (13/13), slack (36/36), corners, lvs (7/7), grid, macros, power,
         gatesim (24/24), ir, exceptions, constrained, clocks (16/16), sdc, drc (3/3), rtl, routing (6/6), goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup/func/SS  +0.002564 ns, u_setup/phase_normal_reg/QN to u_setup/normal_sum[9]_reg/D
   hold/func/FF   +0.007701 ns, u_setup/sp_entry[75]_reg/QN to u_setup/record_entry[10]_reg/SI
   hold/func/SS   +0.014662 ns
   slew/func/TT   44.467 ps (at most 60)
   port_skew/func/SS/clk  0.023061 ns (at most 0.047059), FF 0.015246 ns
   drop/VDD  1.6401 % at clock_delay_23710773 (405.918, 89.91), drop/VSS  1.18 % at clkbuf_0_clock_trunk_4_4
   power 65.72 mW on the workload (47.95 mW of SRAM, 4.54 mW of clock), wire 617,310 um, cell area 14,390 um2
   mutants 30 of 30 and 19 of 20 in control (survivor 103, rtl/macoma_hiz_bank.v:68);
   coverage 983 of 983 lines, 369 of 369 branches
   rtl: not a full proof: 33 of 42691 compare points rest on 20000 random cycles

The lock comparison ran and passed. The own checks before the signoff command
took 16 minutes and the command 25; ``runs/signoff.csv`` is its ``--record``.

.. list-table:: Figures against release 1.1
   :header-rows: 1

   * - Figure
     - release 1.1 (``clean_7c59b05``)
     - this run
   * - Setup SS / hold FF (ps)
     - +1.095 / +6.201
     - +2.564 / +7.701
   * - Hold at SS (ps)
     - +16.9
     - +14.7
   * - Power (mW): total, clock, sequential, combinational, SRAM
     - 65.56, 4.50, 4.49, 8.62, 47.95
     - 65.72, 4.54, 4.50, 8.73, 47.95
   * - Leakage (mW)
     - 1.26
     - 1.26
   * - Cell area (um2), wire (um)
     - 14,268, 611,145
     - 14,390, 617,310
   * - IR drop VDD / VSS
     - 1.501% / 1.14%
     - 1.640% / 1.18%
   * - Core skew SS / FF, mean clock arrival SS / FF (ps)
     - 64.5 / 46.5, 416.2 / 282.1
     - 55.7 / 39.0, 417.9 / 283.7
   * - Clock-pin slew at TT (ps)
     - 43.8
     - 44.5
   * - Hold buffers (tree stage + global route + ECO + eco_hold)
     - 3,989 (3,767 + 120 + 85 + 17)
     - 3,870 (3,620 + 142 + 93 + 15)
   * - Synthesized cells, logic cells on the final layout, SLVT share
     - 92,282, 100,729, 12.7%
     - 93,494, 101,740, 13.3%
   * - Utilization placed / final
     - 54.53% / 56.50%
     - 54.81% / 56.77%
   * - Equivalence points on random cycles
     - 33 of 42,445
     - 33 of 42,691

Power rose by 0.16 mW against release 1.1, 0.12 mW of it in the
combinational cells; it stays below release 1.0's 65.89 mW. The worst IR point
on VDD is again a balancing delay buffer of the clock in the east, now at
1.640%, over the 1.5% that release 1.0 kept for the block. The SRAM has only a
typical view, so timing on its paths, its power and the IR drop are
estimates.

Not run here: ``signoff run --release`` and ``.ci/run``; the hold classes of
the tree stage (``make hold_classes``) were not counted for this layout.
