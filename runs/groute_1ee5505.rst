Supply stacks and guide regions, placement to global route
==========================================================

Flow of 1ee5505 on the frozen RTL, from the power grid on (synthesis, floorplan
and scan unchanged). Two causes of the first detailed route's markers were read
from its report (record ``droute_e490d7a``, iteration 1, 29,347 marker places)
and fixed together.

Supply stacks. 11,532 of the places were shorts and spacing between signals
and VDD or VSS on M3. Each rail-to-M9 stack had as many cuts as the 1.6 um M9
stripe holds, so its metal on M3 to M8 was 1.5 um wide; with a stack at every
rail (0.27 um apart) under each stripe, 1.5 um of every 5 um was closed to the
vertical layers. ``add_pdn_connect -max_columns 2`` (rails and SRAM stripes)
makes the stacks 0.14 to 0.19 um wide; the grid stays connected and the layer
check of review finding R9 passes::

   SIZE M5 1.506x0.054 DRCFILL : 14900      (before: every stack)
   SIZE M5 0.138x0.054 DRCFILL : 15494      (after)
   pdn: no supply wire on M3 to M7
   [INFO PSM-0040] All shapes on net VDD are connected.

Guide regions. The old mapping scaled the members of a region into it along
each axis by the ratio of the two boxes. The HiZ control's members were spread
by global placement over 406.5 um and were squeezed 20 times into their 20 um
channel; after legalization its densest 40 rows stood at 86.4%, and a third of
the markers lay there. Three of the four pair channels were squeezed too (39 to
59 um into 16); the fourth, whose members fitted and were only shifted, was
nearly free of markers. Regions whose members do not fit are now spread by
recursive bisection over a box of the region's width at 45% density::

   global_place: guide channel0   2407 cells 295.8 um2 spanning 59.3 x 80.9 um, spread over x 226.48 .. 240.48, y 39.91 .. 86.87 (45%)
   global_place: guide channel1   2435 cells 300.8 um2, shifted by 0.00, 0.00 um
   global_place: guide control    4742 cells 854.4 um2 spanning 406.5 x 94.1 um, spread over x 308.64 .. 326.64, y 3.24 .. 107.46 (46%)

Detailed placement (``build/flow/reports``)::

   setup_wns_ps -6.5   setup_tns_ps -174.4   hold_wns_ps 12.1   utilization_pct 54.51
   region        density   peak (40 rows)
   control         49.5%    56.8%     (was 46.8% and 86.4%)
   channel 0       38.2%    54.1%
   channel 2       23.5%    50.9%
   channel 3       21.8%    48.5%

Clock tree: ``STAGE cts setup_wns_ps -70.2 setup_tns_ps -16748.6 hold_wns_ps
-28.2`` with 10,724 hold buffers; hold repair stopped short (RSZ-0064) at bank
3's SRAM write enable (-29.3 ps), which global route's hold repair then took.

Global route at the same layer adjustment of 0.15::

   STAGE groute_placement_repair setup_wns_ps -19.8 setup_tns_ps -238.4 hold_wns_ps 1.0
   M3     1437558    416417   28.97%     (resource was 1066421)
   Total  6962376   1037469   14.90%   0 overflow
   [INFO GRT-0018] Total wirelength: 781556 um      (was 902861)
   [INFO GRT-0303] Global routing runtime = 00:00:19   (was 00:04:25)
   STAGE groute setup_wns_ps -48.9 setup_tns_ps -6797.9 hold_wns_ps -2.7

The worst setup endpoints are the coefficient buffer's corner registers
(-48.9 ps), the worst hold bank 2's SRAM write data (-2.7 ps). 110,813 placed
cells and 6,436 taps; design area 26,459 um2 with the SRAMs, 58% of the core.
Against record ``groute_e490d7a``: setup -48.9 ps for -86.1, TNS -6.8 ns for
-9.3, hold -2.7 ps for -36.4, and 14% less wire.
