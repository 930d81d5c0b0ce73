Placement: the CI flow from a clean checkout of 213ae23
=======================================================

``make ci`` ran from a fresh clone of commit 213ae23 with an empty HOME, the
way CI runs it. The function checks gave design and bench PASS and mutants
open (23 of 30 caught), and the flow reached detailed placement with
check_setup, the constraint-match scan, the floorplan check and the SLVT check
clean, and ``signoff run --early`` PARTIAL with lock, placement, exceptions,
constrained and sdc passing. The whole run took about 50 minutes, with global
placement at 1,687 s while other runs shared the machine::

   setup_wns_ps -276.9
   setup_tns_ps -142200.6
   hold_wns_ps 13.3
   utilization_pct 54.24
   core_um 439.560 x 105.030
   die_um 446.040 x 111.510

This is the best placed timing so far. ``place_second_full`` differed from it
in two ways: it used an intermediate working copy of setup, and it removed
ABC's buffers before placement (``place_remove_buffers``), which repair then
replaced by long chains on the pointer nets.

.. list-table:: Worst path of each unit
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Levels
     - Path
   * - u_walker
     - -276.9
     - 25
     - ``phase_reg`` to ``issue_edge[118]_reg``
   * - u_setup
     - -210.3
     - 20
     - ``phase_east_reg`` to ``gradient_sum[23]_reg``
   * - u_registers
     - -37.4
     - 16
     - ``u_hiz/u_update_queue/pin_valid_reg`` to ``cluster_id[2]_reg``
   * - g_lane
     - -32.9
     - 13
     - ``u_walker/issue_edge[74]_reg`` to ``g_lane[2].u_lane/full_reg``
   * - u_hiz
     - -18.2
     - 12
     - ``g_bank[7].u_bank/result_less[2]_reg`` to ``u_tile_output/fifo_count[0]_reg``
   * - u_coef_buffer
     - +65.4
     - 19
     - ``fold_walk[239]_reg`` to ``g_entry[3].corner[118]_reg``

The walker's row phase now selects among the edge values of two row plans on
the way to the issue register, and setup's phase select still fans out to its
shared trees; both are the next RTL work.
