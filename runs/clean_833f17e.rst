make signoff from a clean checkout with the written pin orders
=============================================================

A fresh ``git clone`` of 03217a4 beside the work tree, ``build/`` linked to an
empty folder, then ``make signoff SIGNOFF_ARGS=--record`` with OpenROAD at
eight threads, beside a second clean-checkout run (record ``clean_d2b10f3``)
and CI. This is the first layout whose pins come from the written pin orders
(``pins/``) and whose tree stage brings its clock buffers to their loads.

The first ``make signoff`` stopped after the ECO stage::

   make[1]: *** No rule to make target 'build/backend/eco_after.spef', needed by 'build/backend/eco_vt.inputs'.  Stop.

The ECO writes that SPEF, but make had no rule for it and took its absence
from before the ECO ran. 833f17e gives it a rule. The same checkout was moved
to 833f17e and ``make signoff SIGNOFF_ARGS=--record`` was started again. The
commits between 03217a4 and 833f17e change no input of any flow stage (CI,
records, the integration notes, the floorplan check's global-placement mode,
and the make rule), so every stage up to the ECO was found up to date by its
content stamp and the run went on at eco_vt. A clean checkout of 833f17e
builds the same stages from the same inputs.

Stages::

   synthesis 217 s, floorplan/scan/pdn 97 s, global placement 1,354 s, placement 294 s
   STAGE place setup_wns_ps -6.0 setup_tns_ps -176.5 hold_wns_ps 13.1
   STAGE cts_before_repair setup_wns_ps -72.3 setup_tns_ps -14535.4 hold_wns_ps -74.9
   STAGE cts setup_wns_ps -72.7 setup_tns_ps -13778.4 hold_wns_ps 3.7
   STAGE groute setup_wns_ps -36.7 setup_tns_ps -3823.7 hold_wns_ps -2.2        (0 overflow)
   detailed route markers by iteration: 26,512  3,434  2,501  85  3  3
   eco: 0 clock buffers moved to their loads
   STAGE eco_before setup_wns_ps -19.9 setup_tns_ps -394.7 hold_wns_ps -37.7
   ECO reroute markers: 26,703  3,623  2,475  70  7  7  0
   STAGE eco setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 4.5
   eco_vt: 2 cells took another threshold voltage; 108629 nets keep their wires
   STAGE eco_vt setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 4.5

Clock tree against record signoff_62092e2
-----------------------------------------

The tree stage now moves delay buffers, and the builder's buffers that drive
only registers, to their loads' centroid when it lies more than 20 um away
(on this placement 11 builder buffers after the tree, 6 buffers during
balancing and one after the last legalization). The ECO's move step, which moved 26 buffers in record
``signoff_62092e2``, found none. The trunk's rule is legal on M6 and M7 from
the tree stage on.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff_62092e2
     - this run
   * - Clock buffers moved by the ECO
     - 26
     - 0
   * - Core skew, own check, SS / FF (ps)
     - 57.7 / 51.2
     - 61.3 / 41.3
   * - Mean register clock arrival, SS / FF (ps)
     - 492.6 / 313.5
     - 468.5 / 296.7
   * - Hold buffers: tree stage, global route, ECO
     - 11,125 + 209 + 376
     - 10,452 + 157 + 34
   * - Setup at the tree stage / global route / before the ECO (ps)
     - -70.3 / -48.7 / -32.2
     - -72.7 / -36.7 / -19.9
   * - Setup and hold after eco_vt (ps)
     - 0.0 / +0.8
     - 0.0 / +4.5
   * - Logic cells on the final layout
     - 108,438
     - 107,379

Skew at SS rose by 3.6 ps and fell by 9.9 ps at FF. The tree is reached 17 to
24 ps earlier on average, and the ECO had much less to repair, since the tree
it received had no far clock buffers to move and reroute.

Hold repair by class on this run's tree stage (``make hold_classes``, record
``hold_repair_classes`` for the method)::

   shift  scan flop SI  clk gated   6383 buffers  6295 endpoints
   func   flop D        clk gated   2090 buffers  2721 endpoints
   func   SRAM input    clk free     493 buffers   321 endpoints
   shift  scan flop SI  clk free     201 buffers   130 endpoints
   total                           10452 buffers  9540 endpoints

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      17 chains
   clock_skew             PASS      61.3 ps at SS, 41.3 ps at FF
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS      SLVT 20.2% of 107,379 logic cells
   floorplan_placed       PASS      utilization 54.53%, every pin on its written row
   floorplan_final        PASS      utilization 57.63% printed, not judged
   floorplan_cases        PASS      the moved pin, the wrong pin side and the R90 SRAM fail

Sign-off (``build/signoff``, ``signoff run signoff/macoma_rast.toml --out build/signoff -j 8 --record``)::

   PASS  lock, size, design, structure, bench (16/16), equiv, coverage, placement, crossings,
         grid, macros, gatesim (24/24), mutants, lvs (7/7), rtl, drc (3/3), parasitics,
         electrical (13/13), slack (36/36), corners, power, exceptions, clocks (16/16),
         constrained, sdc, ir, routing (6/6), goals (4/4)
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup slack +0.000007 ns (SS func), hold +0.00413 ns (FF func), +0.016063 ns at SS
   slew/func/TT  50.1 ps (at most 60), u_coef_buffer/g_entry[0].spread[78]_reg/CLK
   port_skew/func/SS/clk  0.023194 ns (at most 0.047059)
   drop/VDD  1.4113 % (at most 3), drop/VSS  1.3621 %
   power 65.9 mW on the workload (47.9 mW of SRAM), wire 603,497 um, cell area 14,784 um2

The lock comparison ran (the clone lay beside the locked limits) and passed.
``runs/signoff.csv`` is this run's ``--record``. The whole signoff run took
60 minutes after the own checks' 9, beside record ``clean_d2b10f3``'s.

The views' read-back, after the signoff run::

   check_views_gds: PASS, macoma_rast 442.8 x 110.7 um, 723 pins labelled on their layers
   SS: the model stands at most 43.6 ps off the netlist (tolerance 49.9 ps)
   SS: 1310 port slacks agree with sign-off's within 5.0 ps; 42 have no sign-off figure of their own
   FF: the model stands at most 24.7 ps off the netlist (tolerance 32.1 ps)
   FF: 1311 port slacks agree with sign-off's within 5.0 ps; 41 have no sign-off figure of their own
   check_views            PASS
   check_views_cases      PASS      the renamed LEF pin and the cut Liberty fail
