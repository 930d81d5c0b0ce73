Placement: first run of the full design
=======================================

The first run of all RTL units, LANES = 4, from synthesis through detailed
placement. Synthesis gave 96,935 cells (12,489 um2 of standard cells) and the
floorplan came out at a core of 439.56 x 105.03 um in a die of
446.04 x 111.51 um. The run missed the placement target by far::

   setup_wns_ps -342.1
   setup_tns_ps -215070.5
   hold_wns_ps 13.1
   utilization_pct 54.34

.. list-table:: Worst path of each unit (SS, 5% OCV, ideal clocks)
   :header-rows: 1

   * - Unit
     - Slack (ps)
     - Levels
     - Path
   * - u_setup
     - -342.1
     - 20
     - ``phase_east_reg`` to ``normal_sum[17]_reg``
   * - u_hiz
     - -263.9
     - 18
     - ``u_core_reset/u_sync/stage2_reg`` to ``u_update_queue/count_upd_dropped_reg``
   * - u_coef_buffer
     - -255.3
     - 18
     - ``u_walker/lane_qy[4]_reg`` to ``stall_reg``
   * - u_walker
     - -230.2
     - 20
     - ``u_coef_buffer/take_pointer[1]_reg`` to ``delta_now[23]_reg``
   * - g_lane
     - -171.9
     - 19
     - ``u_walker/coef_edge_a[39]_reg`` to ``g_lane[1].u_lane/full_reg``
   * - u_registers
     - -30.5
     - 14
     - ``u_update_queue/schedule_valid_reg`` to ``reg_read_data[1]_reg``

Two faults of the flow showed in the picture and the paths. The bank slice,
control and update regions held nothing: global placement logs only
``Initialize Region: Top-level``, because it reads a region only through a
group, and the HiZ control was spread between the second channel and the east
column. And every worst path starts with a chain of two to five BUFx2 cells of
fanout 10 that ABC built (5,446 buffers in the netlist), each 40 to 100 ps.

Three paths belong to the RTL. The reset path runs from the core reset
synchronizer at the west edge through nine repeaters (600 ps) to the update
queue at the east end, so the synchronous reset needs registered copies near
the units that it reaches. The stall path goes from the walker through the
update queue's hazard compare and back to the coefficient buffer's stall copy,
about 330 um of wire (the buffers named ``wire*``). The walker's coefficient
register drives the four lanes with an inverter of fanout 13 (139 ps, 260 ps
of slew).

Fix in the flow: each region gets a group, and the synthesis buffers are
removed before floorplanning so that repair_design buffers the placed nets.
