make signoff from a clean checkout of 09e710c
=============================================

A fresh ``git clone`` of 09e710c into an empty folder outside the work tree,
``build/`` linked to an empty folder, then ``make signoff SIGNOFF_ARGS=--record``
with OpenROAD at eight threads, beside other runs on the same machine. Every
stage was built from the committed files, from synthesis to the views; the run
took 3 h 56 min (start 23:09, end 03:05).

Stages and their finish times::

   synthesis 23:12, floorplan/scan/pdn 23:14, global placement 23:37, placement 23:42
   STAGE cts setup_wns_ps -70.3 setup_tns_ps -16738.9 hold_wns_ps -2.2            23:52
   STAGE groute setup_wns_ps -48.7 setup_tns_ps -6150.0 hold_wns_ps -1.2          00:09
   detailed route markers by iteration: 26,329  3,704  2,243  68  5  5             00:49
   STAGE eco_before setup_wns_ps -31.8 setup_tns_ps -842.7 hold_wns_ps -22.5
   STAGE eco setup_wns_ps -8.6 setup_tns_ps -41.8 hold_wns_ps 2.2                  01:39
   STAGE final setup_wns_ps -8.6 setup_tns_ps -41.8 hold_wns_ps 2.2                01:43
   STAGE views_SS setup_wns_ps -8.6 setup_tns_ps -41.8 hold_wns_ps 17.0
   STAGE views_FF setup_wns_ps 245.1 setup_tns_ps 0.0 hold_wns_ps 1.2

Every figure above is the same as in record ``signoff_3c93687``, which built
the same flow stage by stage in one build folder: the flow repeats exactly at
eight threads.

Own checks (``build/signoff_all/summary.txt``, scripts of 09e710c)::

   scan_shift             PASS
   clock_skew             FAIL      skew 100.7 ps over 80 ps at SS
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS
   floorplan              FAIL      utilization 57.73% outside 53.0% .. 56.0% (final layout)
   floorplan_cases        PASS

The skew figure is wrong: the script of 09e710c took its parasitics straight
from extraction, which left every driver without parasitics (fixed in
01319ff; on this layout the mended script reads 41.6 ps at SS and 30.3 ps at
FF, as sign-off's own figure). The utilization was judged on the final layout;
the outline's target is for the netlist as placed (54.51%, passing).

Sign-off (``signoff run signoff/macoma_rast.toml -j 8 --record``, 61 min)::

   PASS  size, structure, design, bench (16/16), equiv, coverage, crossings, grid, mutants,
         gatesim (24/24), macros, placement, rtl, drc, parasitics, corners, power,
         exceptions, constrained, sdc, ir, goals
   OPEN  lvs          6 of 7: the two shorts of the routing markers
   OPEN  electrical   11 of 13: one pin at 0.3229 ns slew against 0.32 (both modes)
   OPEN  slack        35 of 36: setup at SS in func, -8.6 ps on 11 endpoints
   OPEN  clocks       14 of 16: clock-pin slew at TT 64.8 ps against 60 (both modes)
   OPEN  routing      4 of 8: three shorts and one spacing marker
   N/A   lock         there is no lock beside the clone, so nothing was compared
   N/A   frozen, rebuilt, antenna, levels, faults, record
   SIGNOFF OPEN macoma_rast (not signed off): 22 passed; open: routing, lvs, slack, clocks, electrical

OPEN marks the checks that fail and stand in ``signoff/pending``. The clone
sat outside the work tree, so the specification's lock was not beside it and
the lock comparison did not run here; it runs in the work tree (records
``signoff_3c93687``, ``signoff_a0436d2``).
