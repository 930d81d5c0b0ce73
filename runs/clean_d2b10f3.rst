make signoff from a clean checkout of d2b10f3
=============================================

A fresh ``git clone`` of d2b10f3 beside the work tree (so that sign-off's lock
comparison runs), ``build/`` linked to an empty folder, then ``make signoff
SIGNOFF_ARGS=--record`` with OpenROAD at eight threads. d2b10f3 is the flow of
62092e2 with the locked outline; its pins are still placed by the pin placer.
It is the first run of the final ECO script from a clean build.

Like record ``clean_833f17e``, the first ``make signoff`` stopped after the ECO
stage on the missing make rule for the ECO's SPEF. The one-line rule of 833f17e
was applied to the checkout alone (local commit 8cd5ae4, d2b10f3 plus that
rule) and ``make signoff SIGNOFF_ARGS=--record`` was started again, which went
on at eco_vt with every earlier stage up to date.

Stages::

   synthesis 272 s, floorplan/scan/pdn 117 s, global placement 1,611 s, placement 346 s
   STAGE cts setup_wns_ps -70.3 setup_tns_ps -16738.9 hold_wns_ps -2.2
   STAGE groute setup_wns_ps -48.7 setup_tns_ps -6150.0 hold_wns_ps -1.2
   detailed route markers by iteration: 26,329  3,704  2,243  68  5  5
   eco: 26 clock buffers moved to their loads; clock step routed with 0 violations
   STAGE eco_before setup_wns_ps -32.2 setup_tns_ps -867.2 hold_wns_ps -34.0
   STAGE eco setup_wns_ps -8.0 setup_tns_ps -39.2 hold_wns_ps -3.1
   eco_vt: 19 cells took another threshold voltage; 109688 nets keep their wires
   STAGE eco_vt setup_wns_ps 0.0 setup_tns_ps 0.0 hold_wns_ps 0.8

Every figure is the one of record ``signoff_62092e2``, whose ECO database came
from the ECO script of a0436d2: the final ECO script writes the same database.

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      17 chains
   clock_skew             PASS      57.7 ps at SS, 51.2 ps at FF
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS      SLVT 19.9% of 108,438 logic cells
   floorplan_placed       PASS      utilization 54.51%
   floorplan_final        PASS      utilization 57.79% printed, not judged
   floorplan_cases        PASS

Sign-off (``build/signoff``)::

   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check passed, among them routing, lvs, slack, clocks and electrical,
which record ``signoff_62092e2`` failed only on their stale pending rows. The
lock comparison ran and passed. This run's ``runs/signoff.csv`` was not kept:
the one in the repository is record ``clean_833f17e``'s. The views' read-back
was not part of d2b10f3's ``scripts/signoff_all.sh``.
