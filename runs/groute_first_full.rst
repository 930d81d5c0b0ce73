Global route on the first full clock tree: no overflow, 225 ps short
=====================================================================

Global route ran on build/backend/cts.odb (the first full clock tree, setup
WNS -179.7 ps after its capped repair) with signals on M2 to M7 and a layer
adjustment of 0.25::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              999305        326049           32.63%             0 /  0 /  0
   M3              990586        348763           35.21%             0 /  0 /  0
   M4             1011586        180978           17.89%             0 /  0 /  0
   M5              839292        100885           12.02%             0 /  0 /  0
   M6              909179         89407            9.83%             0 /  0 /  0
   M7              664997         10616            1.60%             0 /  0 /  0
   Total          5414945       1056698           19.51%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 813449 um
   STAGE groute_before_repair setup_wns_ps -225.3 setup_tns_ps -126498.0 hold_wns_ps -6.7

Routing is easy here, and timing is not. The worst path runs 31 cells deep
inside setup, from ``u_setup/s1_entry[13]_reg`` to ``u_setup/m1_x_lo[9]_reg``
(1,068 ps of data against 941 ps), so the miss is in the logic, not in the
wires or the tree. Global-route parasitics put setup 46 ps below the tree
stage's placement estimate.

Setup repair on these parasitics printed its first line and then no other in
over an hour, and we stopped it. The stage now repairs setup only within the
47 ps placement target; run again that way it repaired hold alone, with 595
buffers, and ended at setup WNS -225.3 ps, TNS -126.5 ns and hold WNS +3.8 ps
at FF, still without overflow. Detailed routing was not started on this
database: with a quarter of the period missing, it would not give a layout
worth signing. The
next step is in the RTL and synthesis of setup, and the back-end stages
were carried through routing, fill, GDS and the views on an earlier partial
placement instead.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold WNS FF (ps)
     - Overflow
   * - after the tree and its repair (placement parasitics)
     - -179.7
     - -80.4
     - -8.7
     - n/a
   * - global route, before repair
     - -225.3
     - -126.5
     - -6.7
     - 0
   * - global route, hold repaired
     - -225.3
     - -126.5
     - 3.8
     - 0
