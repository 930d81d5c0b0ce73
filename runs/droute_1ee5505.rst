Detailed route after the supply stacks and guide spreading
==========================================================

Detailed route (stage cap: iteration 5, 8 threads) on the global route of
record ``groute_1ee5505``. The whole stage took about 40 minutes, 30 of them in
the router, at a peak of 16.8 GB::

   iteration     0       1       2     3    4    5
   markers   27,194   3,633   2,441   89   13   13

   Total wire length = 602969 um.       (M2 149,634, M3 246,363, M4 114,735, M5 39,024, M6 52,750, M7 460)
   Total number of vias = 1081850.
   [INFO DRT-0267] cpu time = 03:42:16, elapsed time = 00:30:11, memory = 15607.35 (MB), peak = 16833.28 (MB)

On the placement of record ``droute_e490d7a`` the same router left 49,560
markers after iteration 1 and 21,265 after iteration 7; here iteration 3
reached 89. The 13 that stay are at eight places, none in an SRAM channel:
six spacing or short markers on M3 between a signal and a supply stack at
the top row and in setup (x = 40, 80, 95, 170 and 315 um), one end-of-line
group on M2 in setup, and a recheck on one net at x = 289 um. The two
"guides tiles" iterations (4 and 5) did not move them; the ECO stage's
incremental route is the next to try.
