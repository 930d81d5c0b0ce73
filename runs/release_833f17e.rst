Release 1.0 at 833f17e
======================

Release 1.0 of ``macoma_rast`` is commit 833f17e. Its clean-checkout ``make
signoff`` is record ``clean_833f17e`` (SIGNOFF PASS, 28 passed). In the same
checkout, laid beside the locked limits, with that run's build folder, the
release bars were then run::

   signoff run signoff/macoma_rast.toml --release --out build/signoff_release -j 8

It took 62 minutes, beside CI's run on a clean clone of the same commit::

   PASS  lock, size, structure, design, bench, coverage, equiv, placement, lvs, gatesim,
         mutants, rtl, drc, crossings, power, grid, parasitics, electrical, slack, corners,
         macros, exceptions, constrained, clocks, sdc, ir, routing, goals
   PASS  record       18 of 18 items passed
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macoma_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Under ``--release`` nothing may stay open, and the record check compared the
run's figures with ``runs/signoff.csv`` of that checkout, written by the
``--record`` of record ``clean_833f17e`` and committed as it is. All 18
figures matched (setup +0.007 ps, hold +4.1 ps, power 65.9 mW, cell area
14,784 um2, wire 603,497 um, the bench's 0.9689 quads a cycle, 6 and 4
cycles).

``.ci/run`` passed on a clean clone of 833f17e with an empty HOME in a bare
environment (record ``ci_65a5145``, 40 min 07 s beside this run).

What the release does not cover: the Liberty models are estimates at the ports
and rest on the SRAM's typical-only view (``doc/integration.rst``, Views), and
the open items of the README stand.
