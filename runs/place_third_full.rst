Placement: third full run, ABC buffers kept and regions gathered
================================================================

The RTL as it stood in the working tree (setup, walker and lane still being
edited), LANES = 4: 93,191 cells after synthesis, 13,436 flops, 12,211 um2 of
standard cells, SLVT 21.2%. The flow keeps ABC's buffers again
(``place_remove_buffers``) and gathers the guide regions after global placement
(``place_regions``). Core 437.40 x 104.49 um, die 443.88 x 110.97 um::

   setup_wns_ps -285.4
   setup_tns_ps -56937.8
   hold_wns_ps 11.6
   utilization_pct 54.37

``check_setup`` is clean, the floorplan check passes, and sign-off's early
checks (lock, taps, sdc, constrained, exceptions) pass on ``place.odb``.

.. list-table:: Worst path of each unit (SS, 5% OCV, ideal clocks)
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Levels
     - Path and cause
   * - u_walker
     - -285.4
     - 25
     - ``phase_reg`` to ``issue_edge[118]_reg``. The phase select reaches its
       loads through eleven ABC buffers in series (620 ps) before the logic;
       the phase register needs copies of its own, as setup has.
   * - u_setup
     - -114.4
     - 19
     - ``phase_normal_reg`` to ``normal_sum[25]_reg``. The adder of that stage
       is about 900 ps of XNOR and majority cells, so the stage is too deep.
   * - g_lane
     - -82.7
     - 18
     - ``u_walker/coef_dzdx[23]_reg`` to ``g_lane[1].u_lane/min_code[1]_reg``.
       The coefficient bit reaches the four lanes through one INVx1 of fanout
       10 (187 ps, 279 ps slew); sizing after placement would take most of it.
   * - u_registers
     - -65.6
     - 15
     - ``u_hiz/u_update_queue/pin_valid_reg`` to ``cluster_id[1]_reg``. The
       idle terms cross the whole strip, from the update queue at the east
       end to the registers at the west end, through three repeaters; the
       idle term needs a register before the write enable.
   * - u_hiz
     - -2.5
     - 12
     - ``g_bank[7].u_bank/result_greater[2]_reg`` to
       ``u_tile_output/fifo_count[0]_reg``
   * - u_coef_buffer
     - 46.6
     - 19
     - met

.. list-table:: Region density after detailed placement
   :header-rows: 1

   * - Region
     - x (um)
     - Density
   * - entry
     - 3.24 to 10.21
     - 10.1%
   * - setup and coefficient buffer
     - 10.21 to 165.67
     - 50.9%
   * - walker and lanes
     - 165.67 to 209.84
     - 51.6%
   * - channel of banks 0 and 1
     - 226.56 to 242.56
     - 38.4%
   * - channel of banks 2 and 3
     - 276.00 to 292.00
     - 23.8%
   * - control channel
     - 308.72 to 328.72
     - 46.6%
   * - channel of banks 4 and 5
     - 345.44 to 361.44
     - 24.0%
   * - channel of banks 6 and 7
     - 394.88 to 410.88
     - 21.6%
   * - update column
     - 427.64 to 440.64
     - 3.4%

Unchecked: routing congestion beyond the placer's estimate (final weighted
congestion 0.96), hold with propagated clocks, and timing after repair_timing,
which belongs to the clock tree stage.
