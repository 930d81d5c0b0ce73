Power grid: M8 stripes cut the rails off
========================================

The first grid had M9 stripes and horizontal M8 stripes of 1.6 um every 20 um,
joined to the M1/M2 rails by via stacks. pdngen stopped::

   [WARNING PDN-0178] Remaining channel (312.3360, 20.7810) - (326.2680, 25.3890) on M2 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

Each channel lies around an M8 stripe. A stack from a rail to M9 has a pad on M8,
and under an M8 stripe of the other net that pad has no room, so about five rails
under every stripe had no stack along their whole length. A narrow M8 stripe of
0.224 um laid exactly on a rail of its own net still left 1.4 um bands of rails
unconnected (58 channels).

Fix: M8 carries only a ring in the die margin, 0.9 um outside the core, which
joins the M9 stripes at both ends. The core margin grew from 1.08 to 3.24 um for
the ring. The M9 stripes (1.6 um, 10 um apart for each net, the nets alternating
every 5 um) reach every rail, and the update column was widened to 13 um so that
stripes of both nets cross its rows. ``check_power_grid`` then reports every
shape of VDD and VSS connected, and no supply wire lies on M3 to M7 apart from
the stacks' own pads.

.. list-table::
   :header-rows: 1

   * - Grid
     - Channels left
     - Result
   * - M8 1.6 um every 20 um
     - 56
     - PDN-0179
   * - M8 0.224 um on same-net rails
     - 58
     - PDN-0179
   * - M8 ring in the margin only
     - 0
     - connected
