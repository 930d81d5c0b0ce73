Rebuild with the mended clock tree and ECO, and the whole make signoff
======================================================================

Flow of 3c93687 (RTL of aa9e259), built stage by stage in one build folder
from the placement of record ``groute_1ee5505``: the clock tree again with the
SRAMs on the free clock, then global route, detailed route, the ECO with a
whole reroute, fill, GDS, views, pictures, and ``scripts/signoff_all.sh
--record`` (the whole ``signoff run`` with -j 8, and the own checks). The own
checks' scripts in that run were those of ba587c4; the fixes of 16a928b to the
four-state and floorplan scripts came after it.

Stages::

   STAGE cts setup_wns_ps -70.3 setup_tns_ps -16738.9 hold_wns_ps -2.2      (11,125 hold buffers)
   clock: u_hiz\/g_bank\[0\].u_bank\/u_sram\/u_macro on clknet_1_1__leaf_clock_trunk_4_4, leaf clknet_4_0__leaf_u_hiz\/g_bank\[0\].u_bank\/u_write_gate\/gated_clk
   STAGE groute setup_wns_ps -48.7 setup_tns_ps -6150.0 hold_wns_ps -1.2     (0 overflow)
   detailed route markers by iteration: 26,329  3,704  2,243  68  5  5
   STAGE eco_before setup_wns_ps -31.8 setup_tns_ps -842.7 hold_wns_ps -22.5
   eco: 240 cells changed, 569 nets to route again   (38 hold buffers, 6 of them on the reset pins' paths)
   ECO reroute markers by iteration: 26,194  3,564  2,371  71  8  4
   STAGE eco setup_wns_ps -8.6 setup_tns_ps -41.8 hold_wns_ps 2.2
   STAGE views_SS setup_wns_ps -8.6 setup_tns_ps -41.8 hold_wns_ps 17.0
   STAGE views_FF setup_wns_ps 245.1 setup_tns_ps 0.0 hold_wns_ps 1.2

108,077 logic cells, 6,436 taps and 635,051 fillers; design area 26,254 um2
with the SRAMs. Views in ``build/backend/views``: netlist, abstract LEF,
Liberty and SPEF at SS and FF, SDC of func and shift.

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      (17 chains)
   clock_skew             FAIL      skew 100.7 ps over 80 ps at SS; 62.1 ps at FF
   backend_cases          PASS
   four_state             FAIL      the bench printed FOUR-STATE PASS; the script read only the last line, Icarus's $finish
   vt_share_final         PASS      20.0% SLVT of 108,077 logic cells
   floorplan              FAIL      utilization 97.37% with fill; 57.73% without (script of 16a928b), target 53 to 56%
   floorplan_cases        PASS

Sign-off (``build/signoff``, 48 minutes beside a CI run)::

   PASS  lock, size, design, structure, bench, equiv, coverage, mutants, gatesim (24 of 24),
         crossings, placement, power, rtl (7 of 7), drc (3 of 3), grid, macros, parasitics,
         ir, corners, constrained, exceptions, sdc, goals
   FAIL  lvs          fail shorts: 2 shorts: VDD to _08574_ to _68608_, _05519_ to _05531_
   FAIL  electrical   fail slew/func/SS: 1 pins over; worst u_hiz/transport_quad[64]_reg/D 0.3229 ns (at most 0.32)
   FAIL  slack        fail setup/func/SS: -0.008593 ns (at least 0), u_setup/phase_plane_reg/QN to u_setup/plane_sum[32]_reg/D; 11 of 28262 endpoints miss, by 0.04183 ns in all
   FAIL  clocks       fail slew/func/TT: 64.825 ps (at most 60), u_walker/lane_id[8]_reg/CLK; 13 of 13597 pins over
   FAIL  routing      3 shorts: _05519_ to _05531_ on M2 at 199.543 9.261 um, VDD to _68608_ on M3 at 40.257 101.790 um,
                      VDD to _08574_ on M3 at 200.308 9.990 um; one M3 spacing to VDD at 80.161 75.870 um
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL macoma_rast (not signed off): 23 passed; failed: routing, lvs, slack, clocks, electrical

Figures: power 65.9 mW (47.9 mW of it the SRAMs), IR drop 1.45% (10.1 mV),
hold +2.2 ps (FF), setup -8.6 ps (SS func; +179 ps at TT), clock latency
491 ps at SS, sign-off's clock skew 41.6 ps, port skew 14.3 ps, clock slew
64.8 ps, cell area 14,830 um2, wire 601,200 um.

Against record ``signoff_first_pass``, equivalence, every gate-level run,
power, IR, rtl and drc now pass. Three of the four markers that are left sit on
VDD supply stacks, as in the detailed route stage; putting the stacks' M3 on the routing
grid (add_pdn_connect -ongrid) is the next thing to try, and has not been run.
