Placement: second full run, worse after gathering the regions
==============================================================

The second run of the whole design took the RTL with the stall, reset, lane
and buffer fixes and the flow with regions gathered after global placement
(``place_regions``). It reached detailed placement, and setup got worse::

   setup_wns_ps -827.4
   setup_tns_ps -503828.7
   hold_wns_ps 13.3
   utilization_pct 55.07
   core_um 435.240 x 103.950
   die_um 441.720 x 110.430

.. list-table:: Worst path of each unit (SS, 5% OCV, ideal clocks)
   :header-rows: 1

   * - Unit
     - place_first_full (ps)
     - this run (ps)
     - Path in this run
   * - u_coef_buffer
     - -255.3
     - -827.4
     - ``take_pointer[0]_reg`` to ``take_pointer[2]_reg``, 25 levels
   * - u_walker
     - -230.2
     - -659.4
     - ``u_coef_buffer/take_pointer[0]_reg`` to ``row_edge[78]_reg``
   * - u_setup
     - -342.1
     - -645.3
     - ``phase_west_reg`` to ``u_reciprocal/g_block[3].block_sum[34]_reg``
   * - g_lane
     - -171.9
     - -198.5
     - ``u_walker/coef_dzdx[31]_reg`` to ``g_lane[3].u_lane/min_code[4]_reg``
   * - u_hiz
     - -263.9
     - -12.4
     - ``collect_quad[4]_reg`` to ``u_tile_output/write_pointer[2]_reg``
   * - u_registers
     - -30.5
     - -80.5
     - ``u_core_reset/u_sync/stage2_reg`` to ``stall_step_reg``

The stall and reset fixes in the HiZ units worked: their worst path went from
-264 ps to -12 ps. A two-bit pointer path of 25 levels in the coefficient
buffer, and a setup path through the phase register, point at placement rather
than logic: the take pointer now selects among four entries of about 1,100
bits each, and its fanout crosses the buffer, which lies between setup and the
lanes. The paths have not been read in detail yet, so the cause is open. The
RTL of setup used here was an intermediate working copy, not a commit.
