First whole sign-off run, on the routed layout without ECO
==========================================================

Layout: the detailed route of record ``droute_1ee5505`` (13 markers), taken
straight to fill, DEF, netlist and GDS by ``flow/finish.tcl`` and
``flow/gds.py`` (``FINISH_INPUT=build/backend/route.odb``), since the ECO
stage's incremental detailed route crashed (signal 11 after "pin not visited"
on untouched nets, then "checkConnectivity break"). Sign-off: ``signoff run
signoff/macoma_rast.toml -D backend=build/first_pass -j 6``, both modes, SS, TT
and FF; about 33 minutes. Verdict::

   SIGNOFF FAIL macoma_rast (not signed off): 17 passed; failed: gatesim, equiv,
   rtl, routing, power, ir, drc, lvs, slack, clocks, electrical, record

Passed: lock, size, design, structure, crossings, bench, coverage, mutants,
grid, placement, macros, parasitics, corners, exceptions, constrained, sdc,
goals. The failures, and what was done:

- equiv, gatesim, power, ir: the clock tree had hung each SRAM's clock pin
  on a net behind its bank's write gate (``u_write_gate/gated_clk``), so the
  SRAMs were clocked only on writes. Equivalence found the eight SRAM clk
  inputs changed; every gate-level run of the final netlist failed (the
  synthesized netlist passed); power and IR could not run, as their workload
  failed. Mended in ``flow/cts.tcl`` (commit "Clock tree: SRAMs on the free
  clock"), which now also stops if an SRAM lies behind a gate.
- rtl: ``4 of 13872 registers' next states differ from the RTL:
  u_setup.record_e0[39], u_setup.record_e1[39], u_setup.s2_negative,
  u_setup.sp_e2[39]``, with eight RTL registers without a partner
  (``u_setup.gradient_sum[5:0]`` and two more) and 114 points undecided, plus
  the eight SRAM clocks. Equivalence of final against synthesized netlist found
  no register difference, so these lie between RTL and synthesis. Not yet
  diagnosed; registers that synthesis removed as constants would show so in a
  proof that takes them as free, and that has not been shown.
- slack: setup -34.7 ps at SS (149 endpoints, TNS -1.517 ns), hold -36.1 ps
  (``scan_in[0]`` to a scan input, func) and -42.8 ps (``rst_n`` to its
  synchronizer, shift mode only, which the flow's functional constraints do not
  time). The ECO stage repairs both, and now lifts the reset pins' hold
  exception for its hold repair.
- electrical: four pins over the 0.32 ns slew limit at SS, left to the ECO's
  repair_design.
- clocks: clock-pin slew at TT up to 65.5 ps against 60 on 13 of 13,597 pins
  (``u_walker/lane_id[10]_reg/CLK``). Not mended.
- routing and lvs: the 13 detailed-route markers (one short of
  ``u_setup/port_entry[2]`` to a VDD stack on M3 near the top row, spacing to
  stacks on M3, one end-of-line group on M2).
- drc: ``2 of 'M7 horizontal width may not be an even integer multiple of its
  minimum width' at (352.14, 55.34)``; the deck ran on 108 of 540 windows.
  Not mended; the double-width clock rule on M7 is the suspect.
- record: no row in ``runs/signoff.csv`` yet (the run did not pass --record).

Own checks on the same layout: scan shift PASS (17 chains), SLVT share 19.6%
of 110,813 logic cells (PASS; the script had counted fillers until then),
clock skew FAIL at SS (101.2 ps over 80 ps; 62.1 ps at FF).

Figures: ``synth_cells=92282 die_area_um2=49018 core_area_um2=45473
cell_area_um2=15035 wire_length_um=6.0297e+05 period_ns=0.94118
setup_slack_ns=-0.034745 hold_slack_ns=-0.042823``.
