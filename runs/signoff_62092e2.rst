ECO in two steps, threshold-voltage touches, and the whole make signoff
=====================================================================

Flow of 62092e2 (RTL of aa9e259) in the work tree's build folder, from the
detailed route of record ``signoff_3c93687`` (its placement, tree, global and
detailed route are unchanged): the ECO stage, the new eco_vt stage, fill, GDS,
views, pictures, and ``scripts/signoff_all.sh --record``.

The ECO stage ran with the script of a0436d2, which ended in the resizer's own
threshold-voltage pass (``repair_timing -sequence vt_swap``). That pass left
241 nets of the 36 cells that it swapped without wires (the finish stage
stopped: "the design has unrouted nets"), so it was taken out in a0436d2. The
database that the run wrote before that pass, ``eco_routed.odb``, is what the
ECO script of a0436d2 writes as ``eco.odb``, and it stood in for it; the ECO
stage was not run again with the final script. A clean rebuild runs it.

What the ECO changed and why
----------------------------

- Clock buffers far from their loads. On the layout of 3c93687, the 13 clock
  pins over sign-off's 60 ps slew at TT (64.8 ps) were the walker's lane_id and
  lane_qy registers, whose last clock buffers stood 67.6 and 57.9 um away
  (the tree stage puts skew-balancing delay buffers at the root of the net they
  delay). The ECO moves each clock buffer whose loads lie on average more than
  20 um away to their centroid (26 buffers) and routes the layout again before
  any timing repair. A first try made the moves together with the repair: hold
  repair then worked on the old clock wires and hold ended at -22.0 ps on the
  update queue's merge registers (first ECO log of this record).
- Detailed route iterations 5 -> 15. With five, four markers stayed against
  the supply stacks; the counts now went 26,016 3,476 2,418 90 8 7 7 0 (clock
  step) and 26,376 3,478 2,360 40 5 5 0 (repair step).
- repair_design keeps a 10% slew margin.
- eco_vt: after the last reroute the timing was -8.0 ps setup (TNS 39.2 ps) and
  -3.1 ps hold. A cell's LVT, RVT and SLVT variants share footprint and pins,
  so eco_vt swaps threshold voltage with replace_cell, which keeps the wires,
  guarded by setup, hold, a footprint and a wire count check: one register
  slowed for hold, 12 capture registers and two path cells sped for setup, and the
  drivers of two nets over the slew limit sped (0.3413 -> 0.2436 ns,
  0.3223 -> 0.2290 ns). Its first version extracted the wires itself and wrote
  the database after that: sign-off's DRC then found 32,952 V1 enclosure,
  2,442 M3 and 359 M2 corner-spacing markers and 14 wires missing from the GDS,
  the router's patches having gone with the extraction (the finish stage writes
  its database before extraction for the same reason). It now reads the ECO
  stage's SPEF of the same wires.

Stages::

   eco: 26 clock buffers moved to their loads; clock step routed with 0 violations
   STAGE eco_before setup_wns_ps -32.2 setup_tns_ps -867.2 hold_wns_ps -34.0
   repair: 34 slew buffers, 188 resized (116 by threshold voltage), 370 + 6 hold buffers
   eco: 584 cells changed, 1169 nets to route again
   STAGE eco_routed setup_wns_ps -8.0 setup_tns_ps -39.2 hold_wns_ps -3.1
   STAGE eco_vt setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.8   (19 swaps, 109,688 nets keep their wires)
   STAGE final setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.8

108,438 logic cells, 6,436 taps and 634,172 fillers; standard-cell area
14,857 um2 (logic cells), 26,281 um2 of design area with the SRAMs.

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      17 chains
   clock_skew             PASS      57.7 ps at SS, 51.2 ps at FF (41.6 and 30.3 ps on the layout of 3c93687)
   backend_cases          PASS      each own check fails its bad case, the skew check's unread parasitics too
   four_state             PASS
   vt_share_final         PASS      19.9% SLVT of 108,438 logic cells
   floorplan_placed       PASS      utilization 54.51% within 53.0% .. 56.0%
   floorplan_final        PASS      utilization 57.79% printed, not judged
   floorplan_cases        PASS

Sign-off (``build/signoff``)::

   PASS  lock, size, structure, design, bench (16/16), equiv, coverage, crossings, placement,
         mutants, gatesim (24/24), rtl, drc (3/3), power, grid, ir, macros, parasitics,
         corners, exceptions, constrained, sdc, goals
   FAIL  lvs          7 of 8: nothing fails under the pending row macoma_rast:lvs: remove the row
   FAIL  electrical   13 of 14: the same, for macoma_rast:electrical
   FAIL  slack        36 of 37: the same, for macoma_rast:slack
   FAIL  clocks       16 of 17: the same, for macoma_rast:clocks (slew/func/TT 48.808 ps, at most 60)
   FAIL  routing      6 of 7: the same, for macoma_rast:routing (0 violations, 0 shorts, 0 opens)
   SIGNOFF FAIL macoma_rast (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical

Figures (runs/signoff.csv): setup slack +0.000007 ns (SS func), hold
+0.000828 ns, power 65.9 mW, IR drop 1.45% on VDD (10.1 mV) and 1.18% on VSS,
wire 601,324 um, cell area 14,857 um2. The whole run took 53 minutes after the
own checks' 10.

The five pending rows were removed after this run. The run that gives the
verdict with the emptied list was not made in this session.
