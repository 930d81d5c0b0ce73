Runs
====

Each run that decided something, with its record. WNS, TNS and hold are at SS
with 5% OCV, the clock uncertainty and ideal clocks, after detailed placement.
Overflow and DRC count wait for routing. Area is the standard cells' placed
area; the eight SRAMs add 11,236 um2. Runs before ``place_first_full`` had a
placeholder for the HiZ control and RTL that was still being written, so only
their flow findings carry over. From the clock tree on, clocks are propagated
and hold is at FF.

.. list-table::
   :header-rows: 1

   * - Record
     - Stage reached
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - synth_abc_library
     - synthesis (failed in ABC)
     - 
     - 
     - 
     - 
     - 
     - 
   * - pdn_m8_channels
     - power grid (failed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - place_td_buffers, changes kept
     - detailed placement
     - -197.4
     - -65.3
     - 13.3
     - 
     - 
     - 10,053
   * - place_td_buffers, virtual only
     - detailed placement
     - -268.2
     - -181.0
     - 13.2
     - 
     - 
     - 9,522
   * - place_first_full
     - detailed placement
     - -342.1
     - -215.1
     - 13.1
     - 
     - 
     - 13,663
   * - synth_slang
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 
   * - place_regions
     - global and detailed placement (failed)
     - 
     - 
     - 
     - 
     - 
     - 
   * - place_second_full, place_remove_buffers
     - detailed placement
     - -827.4
     - -503.8
     - 13.3
     - 
     - 
     - 13,491
   * - place_third_full
     - detailed placement
     - -285.4
     - -56.9
     - 11.6
     - 
     - 
     - 13,424
   * - cts_skew_balance
     - clock tree, before repair
     - -22,168
     - -41,995
     - -83.5
     - 
     - 
     - 
   * - cts_first_full
     - clock tree, capped repair
     - -179.7
     - -80.4
     - -8.7
     - 
     - 
     - 15,005
   * - scan_shift_first
     - clock tree, scan shift simulation
     - 
     - 
     - 
     - 
     - 
     - 
   * - groute_first_full
     - global route, before repair
     - -225.3
     - -126.5
     - -6.7
     - 0
     - 
     - 15,005
   * - place_ci_213ae23
     - detailed placement
     - -276.9
     - -142.2
     - 13.3
     - 
     - 
     - 
   * - groute_first_full, hold repair
     - global route, hold repaired
     - -225.3
     - -126.5
     - 3.8
     - 0
     - 
     - 
   * - backend_partial_route
     - detailed route (3 iterations), fill, GDS, views
     - 
     - 
     - 
     - 0
     - 41
     - 
   * - place_repair_f5916e7, RTL of aa9e259 before the place-stage repair
     - detailed placement
     - -115.6
     - -27.2
     - 11.4
     - 
     - 
     - 
   * - place_repair_f5916e7
     - detailed placement with setup repair
     - -9.5
     - -0.19
     - 11.4
     - 
     - 
     - 
   * - cts_f5916e7, before repair
     - clock tree, balanced
     - -74.2
     - -17.6
     - -65.5
     - 
     - 
     - 13,864
   * - cts_f5916e7
     - clock tree, design and hold repair
     - -83.6
     - -17.3
     - 2.5
     - 
     - 
     - 14,841
   * - groute_f5916e7
     - global route, before repair (repair stopped)
     - -533.1
     - -67.3
     - -144.7
     - 0
     - 
     - 
   * - groute_f5916e7, second attempt
     - global route, setup and hold repair on placement estimates, then a crash
     - -10.3
     - -0.13
     - -0.8
     - 0
     - 
     - 
   * - groute_e490d7a, adjustment 0.25
     - global route, before repair (stopped)
     - -1,248.5
     - -57.6
     - -343.9
     - 0
     - 
     - 15,175
   * - groute_e490d7a
     - global route at 0.15, design repair
     - -86.1
     - -9.29
     - -36.4
     - 0
     - 
     - 15,202
   * - droute_e490d7a
     - detailed route, eight iterations (stopped in the ninth)
     - 
     - 
     - 
     - 0
     - 21,265
     - 
   * - groute_1ee5505, placement
     - detailed placement
     - -6.5
     - -0.17
     - 12.1
     - 
     - 
     - 
   * - groute_1ee5505, clock tree
     - clock tree, design and hold repair
     - -70.2
     - -16.7
     - -28.2
     - 
     - 
     - 14,656
   * - groute_1ee5505
     - global route, repair_design
     - -48.9
     - -6.80
     - -2.7
     - 0
     - 
     - 15,223
   * - droute_1ee5505
     - detailed route (six iterations)
     - 
     - 
     - 
     - 0
     - 13
     - 
   * - signoff_first_pass
     - fill and GDS from the detailed route, whole signoff run (FAIL)
     - -34.7
     - -1.52
     - -42.8
     - 0
     - 13
     - 15,035
   * - signoff_3c93687
     - ECO with reroute, fill, GDS, views, whole signoff run (FAIL, 23 passed)
     - -8.6
     - -0.04
     - 2.2
     - 0
     - 4
     - 14,830
   * - clean_09e710c
     - make signoff from a clean checkout, every stage to the views and the whole signoff run (OPEN, 22 passed; lock not beside the clone)
     - -8.6
     - -0.04
     - 2.2
     - 0
     - 4
     - 14,830
   * - signoff_62092e2 (first try, flow of a0436d2)
     - ECO in two steps and eco_vt extracting its own wires, whole signoff run: DRC failed on the router's patches lost in extraction
     - 0.0
     - 0.0
     - 0.8
     - 0
     - 0 (router); 35,769 (sign-off DRC)
     - 14,857
   * - signoff_62092e2
     - ECO in two steps, eco_vt reading the ECO's SPEF, fill, GDS, views, whole signoff run (FAIL, 23 passed; only the stale pending rows fail)
     - 0.0
     - 0.0
     - 0.8
     - 0
     - 0
     - 14,857
   * - hold_repair_classes
     - the tree stage's databases of signoff_62092e2, read only: hold buffers by endpoint class
     - -70.3
     - -16.74
     - -2.2
     - 
     - 
     - 14,672
   * - views_62092e2
     - hand-off views of the signoff_62092e2 layout, SDC counted from the clock pins, and their read-back (PASS)
     - 0.0
     - 0.0
     - 0.8
     - 
     - 
     - 14,857
   * - place_pins_87ca847
     - detailed placement with the written pin order
     - -6.0
     - -0.18
     - 13.1
     - 
     - 
     - 13,372
   * - ci_65a5145
     - make ci from a clean clone: function checks beside the flow through global placement, its checks and the early checks (PASS, 28 min 45 s on a shared machine)
     - 
     - 
     - 
     - 
     - 
     - 
   * - ci_20ed6e5
     - make ci from a clean clone with the written pin orders (PASS, 30 min 04 s beside two 8-thread flows; record ci_65a5145)
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean_d2b10f3
     - make signoff from a clean checkout of the flow before the pin orders (with the ECO SPEF's make rule): SIGNOFF PASS, 28 passed
     - 0.007
     - 0.0
     - 0.8
     - 0
     - 0
     - 14,857
   * - clean_833f17e
     - make signoff from a clean checkout with the written pin orders and the tree fixes: SIGNOFF PASS, 28 passed
     - 0.007
     - 0.0
     - 4.1
     - 0
     - 0
     - 14,784
   * - ci_833f17e
     - make ci from a clean clone of the signed-off commit (PASS, 40 min 07 s beside a whole signoff run; record ci_65a5145)
     - 
     - 
     - 
     - 
     - 
     - 
   * - release_833f17e
     - signoff run --release on the checkout of record clean_833f17e: SIGNOFF PASS, 29 passed, release 1.0
     - 0.007
     - 0.0
     - 4.1
     - 0
     - 0
     - 14,784
   * - clock_breakdown_833f17e
     - no flow stage: release 1.0's register clock arrival by segment, read from its databases
     - 
     - 
     - 
     - 
     - 
     - 
   * - equiv_undecided_833f17e
     - no flow stage: the 33 compare points that sign-off's equivalence leaves to random cycles
     - 
     - 
     - 
     - 
     - 
     - 
   * - cts_branch_stitch, run 8
     - clock tree on release 1.0's placement: chains by clock branch, SRAMs ahead, SLVT tree (4,478 hold buffers against 10,452)
     - -76.8
     - -14.8
     - -4.3
     - 
     - 
     - 
   * - clean_0f76dc8
     - make signoff from a clean checkout, release 1.1 candidate: SIGNOFF PASS, 28 passed (4,679 hold buffers, mean clock arrival 422.1 ps)
     - 1.066
     - 0.0
     - 6.9
     - 0
     - 0
     - 14,332
   * - release_df90345
     - signoff run --release on the checkout of record clean_0f76dc8 moved to df90345: SIGNOFF PASS, 29 passed, release 1.1 candidate; .ci/run on a clean clone of df90345 passed in 27 min 10 s
     - 1.066
     - 0.0
     - 6.9
     - 0
     - 0
     - 14,332
   * - cts_branch_stitch, run 12 kept
     - clock tree: balancing chains in BUFx4 in front of the early gate's or buffer's input, single-pin insertions found as the pin's driver (3,767 hold buffers, clock estimate 5.34 against 5.88 mW)
     - -88.2
     - -19.3
     - -5.4
     - 
     - 
     - 
   * - power_recovery
     - workload power: where the candidate's went, the balancing chains, and eco_vt's threshold voltage recovery judged on the candidate's database (18.61 to 18.16 mW of logic and clock by estimate)
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean_7c59b05
     - make signoff from a clean checkout, release 1.1: SIGNOFF PASS, 28 passed (3,989 hold buffers, mean clock arrival 416.2 ps, 65.56 mW)
     - 1.095
     - 0.0
     - 6.2
     - 0
     - 0
     - 14,268
   * - release_604fca9
     - signoff run --release on the checkout of record clean_7c59b05 moved to 604fca9: SIGNOFF PASS, 29 passed, release 1.1; .ci/run on a clean clone of 604fca9 passed in 28 min 47 s
     - 1.095
     - 0.0
     - 6.2
     - 0
     - 0
     - 14,268
   * - clean_0bc6178 (first start, 4366b2e)
     - global route, stopped in detailed route: scan_en timed in shift mode failed sign-off's early check (constrained, crossings), and the RTL still lacked the coefficient buffer's bits
     - -38.3
     - -3.26
     - -5.4
     - 0
     - 
     - 
   * - clean_0bc6178 (second start, 322b31b)
     - floorplan, stopped: test=depth failed on the walker's clamp codes, whose low bits the coefficient buffer sent as zeros
     - 
     - 
     - 
     - 
     - 
     - 
   * - clean_0bc6178 (third start, df9ffa7)
     - placement, stopped: the floorplan sized from the netlist gave a die of 49,497 um2
     - -7.6
     - -0.08
     - 11.8
     - 
     - 
     - 
   * - clean_0bc6178
     - make signoff from a clean checkout, tile depth bounds, synchronizer stages and the scan enable tree: SIGNOFF PASS, 28 passed (3,870 hold buffers, mean clock arrival 417.9 ps, 65.72 mW, IR 1.640% on VDD)
     - 2.564
     - 0.0
     - 7.7
     - 0
     - 0
     - 14,390
