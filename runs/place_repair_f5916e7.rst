Placement: second RTL, then setup repair in the place stage
===========================================================

The RTL of commit aa9e259 took the walker's row-phase select and setup's
gradient operand select off the wide paths, and carried the second review's
fixes. Its first placement, with the flow as it was (global placement sizes and
buffers only virtually, and the place stage ran repair_design only), gave::

   setup_wns_ps -115.6
   setup_tns_ps -27223.1
   hold_wns_ps 11.4
   utilization_pct 54.47

against -285.4 ps for the RTL of 160ba13 placed by the same flow in the same
session. The worst paths were no longer long in logic but badly driven: the
lanes' path from the walker's issued column had an INVx1 driving 18 fF at a
273 ps slew and two AND4x1 at the far end driving 19 to 20 fF across the strip
(232 ps slew at the flop), all at synthesized drive.

A trial ``repair_timing -setup`` on that placement took the worst slack to
-2.9 ps in 139 s, with 67 buffers and 414 resizes, so it went into
``flow/place.tcl`` after detailed placement (commit f5916e7). The place stage
of the same global placement then gave::

   setup_wns_ps -9.5
   setup_tns_ps -188.9
   hold_wns_ps 11.4
   utilization_pct 54.48
   core_um 436.320 x 104.220
   die_um 442.800 x 110.700

   [INFO RSZ-0059] Removed 7 buffers.
   [INFO RSZ-0040] Inserted 61 buffers.
   [INFO RSZ-0051] Resized 372 instances: 110 up, 0 up match, 0 down, 262 VT

.. list-table:: Worst path of each unit after the place stage's repair
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Path
   * - u_coef_buffer
     - -9.5
     - ``fold_walk[297]_reg`` to ``g_entry[1].corner[343]_reg``
   * - g_lane
     - -6.0
     - ``u_walker/issue_edge[90]_reg`` to ``g_lane[2].u_lane/full_reg``
   * - u_setup
     - -5.0
     - ``phase_area_reg`` to ``area_sum[17]_reg``
   * - u_walker
     - -2.3
     - ``u_coef_buffer/take_pointer[0]_reg`` to ``u_walker/row_delta_edge[41]_reg``
   * - u_registers
     - +26.9
     - ``u_hiz/u_update_queue/pin_valid_reg`` to ``reg_read_data[1]_reg``
   * - u_hiz
     - +33.3
     - ``g_bank[0].u_bank/result_less[2]_reg`` to ``u_tile_output/fifo_count[0]_reg``

This meets the placement target of -47 ps. The walker's take path still adds
a row step at take (the row steps are summed from the entry that the take
pointer selects); a version that keeps both steps in each buffer entry was
written and passed the walker unit bench, but was not taken, since the
repaired placement met the target and the routing run could not wait for
another synthesis.
