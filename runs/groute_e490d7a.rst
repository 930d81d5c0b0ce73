Global route with every repair ahead of the router
==================================================

The global route stage was restructured after the crashes of record
``groute_f5916e7``: it now builds the ``scan_en`` tree, repairs setup and hold
on placement parasitics and legalises, and only then starts the router, with
one incremental round for ``repair_design`` on global-route parasitics. It ran
twice on the database of record ``cts_f5916e7``, first at the old layer
adjustment of 0.25 (flow of 1805702), then at 0.15 (flow of e490d7a, which
also saves the repaired placement as ``groute_pre.odb``).

Both runs share the repairs ahead of routing::

   [INFO RSZ-0038] Inserted 1294 buffers in 2 nets.      (scan_en and test_mode)
   groute: scan_en drives 5 pins
   [INFO RSZ-0040] Inserted 55 buffers.
   [INFO RSZ-0051] Resized 3553 instances: 353 up, 0 up match, 0 down, 3200 VT
   [INFO RSZ-0032] Inserted 229 hold buffers.
   STAGE groute_placement_repair setup_wns_ps -9.8 setup_tns_ps -129.1 hold_wns_ps 6.7

At 0.25 the router needed 78 rip-up rounds and 62 minutes to clear its
overflow (29 rounds on the same tree without the ``scan_en`` buffers), and the
detours it took cost more than a nanosecond::

   [INFO GRT-0018] Total wirelength: 973005 um
   [INFO GRT-0303] Global routing runtime = 01:02:31
   STAGE groute_before_repair setup_wns_ps -1248.5 setup_tns_ps -57644.0 hold_wns_ps -343.9

The run was stopped there. Usage was only a quarter of M2 to M7 (35% on M2,
39% on M3), so the overflow was local, in the SRAM channels, and the
adjustment took away the spare tracks that the router needed to stay near the
direct path. At 0.15, on the same repaired placement::

   M2     1113978    345706   31.03%
   M3     1066421    377431   35.39%
   Total  5976946   1207732   20.21%   0 overflow
   [INFO GRT-0018] Total wirelength: 902861 um
   [INFO GRT-0303] Global routing runtime = 00:04:25
   STAGE groute_before_repair setup_wns_ps -141.0 setup_tns_ps -10069.8 hold_wns_ps -36.4

The worst path then ran from bank 7's result register through an INVx1 that
drove 31 fF at a 490 ps slew to the tile output's clock gate.
``repair_design`` fixed 84 slew violations (131 buffers, 49 resized cells) and
the incremental route followed without trouble::

   STAGE groute setup_wns_ps -86.1 setup_tns_ps -9289.7 hold_wns_ps -36.4

The worst endpoints are the register read-data mux (-86.1 ps), the tile
output's clock gate (-67.9 ps) and the coefficient buffer's corner registers
(-58.9 ps). Setup and hold left here go to the ECO stage on extracted
parasitics. Design area 26,438 um2 with the SRAMs, 58% of the core.

The flow now uses 0.15. Whether detailed routing closes with the lower
adjustment is for the detailed route record to show.
