Placement: timing-driven passes keep 10,000 buffers
===================================================

The first placement, on the RTL as it then stood with a placeholder for the HiZ
control, ended with 12,219 cells at the top level, 11,500 of them ``place*``
buffers. Timing-driven global placement runs repair_design at its first
timing iteration and keeps the result::

   [INFO GPL-0101]    Iter: 233, overflow: 0.635, keep resizer changes at: 1, HPWL: 312236530
   [INFO GPL-0106] Timing-driven: worst slack -2.5e-09
   [INFO GPL-0109] Timing-driven: repair_design, gcells created: 10931, deleted: 4147

At an overflow of 0.64 the cells are still spread out and most nets look long,
so the buffers were sized for wires that the final placement does not have.

Fix: ``global_placement -keep_resize_below_overflow 0``, so that the
timing-driven passes only weight nets, and repair_design runs once after global
placement.

.. list-table::
   :header-rows: 1

   * - Run
     - Top-level cells
     - Utilization
     - WNS at SS
   * - changes kept
     - 12,219
     - 55.57%
     - -197 ps
   * - virtual only
     - 1,141
     - 54.20%
     - -268 ps

The worse slack of the second run is in the same paths (lanes, setup, walker),
which the buffers had shortened by sizing; repair_timing is not part of this
stage. Both runs had the placeholder HiZ control, so only the cell counts carry
over to the full design.
