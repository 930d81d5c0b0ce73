Placement: the CI flow from a clean checkout of 213ae23
=======================================================

``make ci`` ran from a fresh clone of commit 213ae23 with an empty HOME, the
way CI runs it. The function checks gave design and bench PASS and mutants
open (23 of 30 caught), and the flow reached detailed placement with
check_setup, the constraint-match scan, the floorplan check and the SLVT check
clean, and ``signoff run --early`` PARTIAL with lock, placement, exceptions,
constrained and sdc passing. The whole run took about 50 minutes, with global
placement at 1,687 s while other runs shared the machine::

   setup_wns_ps -276.9
   setup_tns_ps -142200.6
   hold_wns_ps 13.3
   utilization_pct 54.24
   core_um 439.560 x 105.030
   die_um 446.040 x 111.510

This is the best placed timing so far. It differs from ``place_second_full``,
which used an intermediate working copy of setup, in the setup RTL alone.
