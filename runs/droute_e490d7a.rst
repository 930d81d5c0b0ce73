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

Where the markers are
---------------------

A second run of the same stage, stopped after iteration 1 (49,560 markers,
as above), wrote its marker report: 29,347 places, binned here by x in 20 um
steps by ``scripts/drc_markers.py``. The SRAMs stand at x = 208.8 to 225.5, 241.5 to 274.9, 290.9 to 307.6,
327.6 to 344.4, 360.4 to 393.8 and 409.8 to 426.5 um; the control channel is
x = 307.6 to 327.6 um::

   markers 29347 {'M3': 14888, 'M2': 7016, 'M7': 42, 'M4': 4086, 'M5': 1230, 'M6': 264, 'M1': 129, 'V3': 899, 'V4': 551, 'V6': 30, 'V5': 73, 'V2': 139}
      0-20      265 ##
     20-40     1097 #########
     40-60     1450 ############
     60-80     1024 ########
     80-100    1491 ############
    100-120    1139 #########
    120-140    1282 ###########
    140-160    1039 ########
    160-180    1217 ##########
    180-200    1106 #########
    200-220     675 #####
    220-240    2130 ##################
    240-260     242 ##
    260-280      89 
    280-300     224 #
    300-320    6955 ############################################################
    320-340    2815 ########################
    340-360    2199 ##################
    360-380       3 
    380-400      10 
    400-420    2894 ########################
    420-440       1

A third of the markers lie in the two bins around the control channel
(x = 300 to 340 um, the SRAMs there being nearly clean), then the pair
channels at 225 to 241, 344 to 360 and 394 to 410 um; the channel at 275 to
291 um is nearly clean. Setup and the walker (x below 200 um) carry about
1,000 to 1,500 markers each 20 um, spread evenly. The control channel's
logic (HiZ control, update queue, tile output) and its crossing buses are
therefore the first thing to spread before the next run.

Decision: the stage now stops after iteration 5, six in all (the ECO after iteration 3), so
that a dirty routed database reaches finish, GDS and the first whole sign-off
run; the markers stay in the report. Not run: the capped stage itself (started
at 14:36 from the clean clone, not finished in this session), ECO, fill, GDS,
views, sign-off.
