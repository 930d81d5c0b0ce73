Release bars and CI on release 1.1, 604fca9
===========================================

Release 1.1 is 604fca9, the commit that carries the ``runs/signoff.csv``
written by the ``--record`` of record ``clean_7c59b05``. The checkout of that
record was moved from 7c59b05 to 604fca9, whose only change is that
``runs/signoff.csv``, equal byte for byte to the one that the run wrote, so
every stage stayed built, and the release bars were run on its build
folder::

   signoff run signoff/macoma_rast.toml --release --out build/signoff_release -j 8

It took 22 min 31 s, beside the CI run below::

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, lvs, grid, placement,
         macros, gatesim, power, parasitics, electrical, slack, corners, ir, mutants, rtl, drc,
         exceptions, constrained, clocks, sdc, routing, goals
   PASS  record       18 of 18 items passed
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macoma_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with 604fca9's
``runs/signoff.csv`` and all 18 matched (setup +1.095 ps, hold +6.201 ps,
65.56 mW, cell area 14,268 um2, wire 611,145 um, the bench's 0.9689 quads a
cycle, 6 and 4 cycles).

CI
--

``.ci/run`` ran on a fresh ``git clone`` of 604fca9 beside the work tree, in
a bare environment with an empty HOME::

   /usr/bin/time -v env -i PATH="$PATH" HOME=$(mktemp -d) CI=true bash .ci/run

It passed in 28 min 47 s beside the release bars: ``make ci`` took 1,727 s,
with synthesis 207 s and global placement 1,357 s in the flow half, the
function checks 157 s and sign-off's early checks 73 s::

   ci-flow: PASS
   ci-function: 157 s
   early-global: 73 s
   ci: 1727 s
   ci: PASS

The supply check's bad case printed its expected ``FAIL`` line on the way.

Release 1.1
-----------

Four of release 1.1's five targets are met: hold buffers (3,989), skew
(64.5 and 46.5 ps), workload power (65.56 mW against 65.89 mW) and setup and
hold (+1.095 and +6.201 ps). The mean register clock arrival (416.2 ps
against 400 ps) is missed after three attempts at the tree stage (record
``cts_branch_stitch``), so, as the release's own rule for a target missed
after three well-founded attempts gives, the README states its best figure
and what limits it, and the release goes on. Release 1.0 (833f17e) stays
buildable from its own commit.
