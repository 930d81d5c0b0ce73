Detailed route of the first full placement
==========================================

Detailed route ran on the global route of record ``groute_e490d7a`` (layer
adjustment 0.15), with the stage's cap then at 64 iterations and 8 threads.
Pin access took about 10 minutes; each iteration then took 15 to 21 minutes
at about 17.5 GB. The marker count fell slowly::

   iteration    0        1       2       3       4       5       6       7
   markers   100,186  49,560  49,753  30,042  25,177  23,241  22,068  21,265

Shorts on M3 lead throughout. After the eighth iteration (index 7)::

   Viol/Layer     M1     M2    V2     M3    V3     M4    V4    M5
   Metal Spacing  30    346     0   1148     0    131     0   103
   Short           0   1990    97   8318    32    913    13   144
   eolKeepOut      0   1953     0   1200     0   2030     0   392
   EOL             0    484     0    413     0    316     0    74
   CutSpcTbl       0      0   510      0   254      0    35     0

The ninth iteration started at 12:17 and printed nothing more; the run was
stopped at 14:36 without a database, so no marker report or picture exists
from it and the places of the markers were not read. A second run of the same
stage from a clean clone, one iteration behind, was stopped with it.

The global route had no overflow and a quarter of M2 to M7 in use, so the
shorts are local. The hot spots of global route were the SRAM channels
(x = 300 to 340 um), where each channel's two bank slices meet about 300 pins
of each SRAM on M4; the channels are the first suspect, but that is not shown
by this run.

Decision: the stage now stops after iteration 5, six in all (the ECO after iteration 3), so
that a dirty routed database reaches finish, GDS and the first whole sign-off
run; the markers stay in the report. Not run: the capped stage itself (started
at 14:36 from the clean clone, not finished in this session), ECO, fill, GDS,
views, sign-off.
