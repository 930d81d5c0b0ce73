Placement: guide regions and the global placer
==============================================

With the guide regions made into groups before global placement, the placer
stopped at once::

   [INFO GPL-0017] Fixed instances area:        12432.439 um^2
   [INFO GPL-0018] Movable instances area:        325.896 um^2
   [INFO GPL-0019] Utilization:                    -3.026 %
   [WARNING GPL-0302] Target density 0.6200 is too low for the available free area.
   [ERROR GPL-0304] RePlAce diverged at initial iteration with steplength being nan.

Each 1,663 um2 channel is charged with the fixed area of the whole core (the
eight SRAMs and the taps), whether or not it lies in the region. Without groups
the placer ignores the regions altogether, and detailed placement too; in
``place_first_full`` the control channel held 3.9% and the update queue sat at
the east edge.

Fix: the regions get their groups after global placement. Each region's members
are then mapped, in their placed arrangement, into the region's box, and
detailed placement legalizes them inside it. The first try left the members
where global placement had put them and let detailed placement pull them in,
which failed on the update queue, more than the default 500 sites away::

   [ERROR DPL-0017] cannot place instance u_hiz\/u_update_queue\/g_entry\[7\].entry\[33\]_reg.

With groups for detailed placement only, the regions became fences for every
other cell too::

   [INFO DPL-0034] Detailed placement failed on the following 530 instances:
   [INFO DPL-0035]  u_walker\/lane_qy\[6\]_reg

Fix: no groups at all. ``global_place.tcl`` maps each region's members, in
their placed arrangement, into the region's box, and detailed placement moves
them only as far as legalization needs. Other cells may stay in a region, as
the plan wants for repair and hold buffers beside the SRAM pins.

.. list-table:: Region density after global placement and gathering
   :header-rows: 1

   * - Region
     - place_first_full
     - gathered
   * - channel of banks 0 and 1
     - 43.3%
     - 36.9%
   * - channel of banks 2 and 3
     - 37.8%
     - 21.0%
   * - control channel
     - 3.9%
     - 41.3%
   * - channel of banks 4 and 5
     - 24.7%
     - 20.4%
   * - channel of banks 6 and 7
     - 29.8%
     - 19.5%
   * - update column
     - 23.7% (other cells)
     - 1.9% (its 51 registers)
