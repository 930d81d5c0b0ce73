Placement: synthesis buffers removed, then put back
===================================================

After ``place_first_full`` the floorplan removed ABC's buffers
(``remove_buffers``, 5,760 cells), so that repair_design would buffer the placed
nets instead of the BUFx2 trees that ABC had built. Slack got far worse::

   setup_wns_ps -827.4
   setup_tns_ps -503828.7

repair_design mends slew and capacitance, not delay, and on a high-fanout net
it strings its buffers in series. The worst path starts at
``u_coef_buffer/take_pointer[0]_reg``, the select of the entry read mux with
about 2,700 loads, and runs through thirteen ``load_slew``/``wire`` buffers in a
row (BUFx16f, 50 to 100 ps each) before any logic::

     37   33.9  119.2   96.0   96.0 ^ u_coef_buffer/take_pointer[0]_reg/QN (SDFHx4_ASAP7_75t_L)
     27   25.0   38.4   70.1  166.1 ^ load_slew26315/Y (BUFx16f_ASAP7_75t_R)
     40   35.7   48.2   48.3  214.4 ^ load_slew26313/Y (BUFx16f_ASAP7_75t_R)
   ...
     46   64.4   66.9  105.2 1123.8 v load_slew26198/Y (BUFx16f_ASAP7_75t_R)

This is the run recorded as ``place_second_full``. ABC's trees are shallower
for such nets. The floorplan keeps them again, and
repair_design adds only what slew and capacitance need. The RTL changed between
the two runs as well (the coefficient buffer grew from 13,201 to 15,920 cells),
so the comparison below only shows the direction.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ns)
     - Port and repair cells
   * - place_first_full, ABC buffers kept
     - -342.1
     - -215.1
     - 1,460
   * - ABC buffers removed
     - -827.4
     - -503.8
     - 2,767
