Release bars and CI on the release 1.1 candidate, df90345
=========================================================

The candidate for release 1.1 is df90345, the first commit that carries the
``runs/signoff.csv`` written by the ``--record`` of record ``clean_0f76dc8``.
The checkout of that record was moved from 0f76dc8 to df90345, whose commits
change no flow stage's input (records, documents, pictures and the
``runs/signoff.csv`` itself, equal byte for byte to the one that the run
wrote), and the release bars were run on its build folder::

   signoff run signoff/macoma_rast.toml --release --out build/signoff_release -j 8

It took 23 min 39 s, beside the CI run below::

   PASS  lock, size, structure, design, bench, crossings, equiv, coverage, placement, lvs, grid,
         power, gatesim, macros, electrical, parasitics, slack, corners, ir, rtl, drc, mutants,
         exceptions, clocks, constrained, sdc, routing, goals
   PASS  record       18 of 18 items passed
   N/A   frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS macoma_rast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check compared the run's figures with df90345's
``runs/signoff.csv`` and all 18 matched (setup +1.066 ps, hold +6.944 ps,
66.59 mW, cell area 14,332 um2, wire 612,715 um, the bench's 0.9689 quads a
cycle, 6 and 4 cycles). At 0f76dc8 the same check would have compared
against release 1.0's figures, which the candidate leaves by more than 2% in
cell area (-3.1%), the case that the review table's row C5 covers.

CI
--

``.ci/run`` ran on a fresh ``git clone`` of df90345 beside the work tree, in a
bare environment with an empty HOME::

   /usr/bin/time -v env -i PATH="$PATH" HOME=$(mktemp -d) CI=true bash .ci/run

It passed in 27 min 10 s beside the release bars: ``make ci`` took 1,630 s,
with synthesis 225 s and global placement 1,231 s in the flow half, the
function checks 168 s and sign-off's early checks 74 s::

   ci-flow: PASS
   ci-function: 168 s
   early-global: 74 s
   ci: 1630 s
   ci: PASS

Why a candidate
---------------

Of release 1.1's five targets the candidate meets three (hold buffers, setup
and hold, skew). The mean register clock arrival (422.1 ps against 400) is
missed after three attempts at the tree stage (record ``cts_branch_stitch``),
and workload power (66.59 mW against below 65.89 mW) is missed, with the
SLVT clock buffers' internal power as its cause; its first attempt, judged at
the tree stage after this run, gained nothing.
Release 1.0 (833f17e) therefore stays the release, and the candidate is not
declared release 1.1.
