Tree stage: chains by clock branch, SRAMs ahead, an SLVT tree
=============================================================

Release 1.0 left 10,452 hold buffers at the tree stage (record
``clean_833f17e``). Record ``hold_repair_classes`` put two thirds of them on
scan links between neighbouring flops behind different clock gates, and record
``clock_breakdown_833f17e`` showed where the clock's 468.5 ps of mean arrival
(501 ps late) goes: 247 ps to the trunk, 187 ps in the builder's trees above
and below the gates, 21 ps in the gates and 47 ps in balancing delay buffers,
four fifths of it cell delay.

We changed the tree stage in these steps and ran it alone on release 1.0's
placement, each run judged by its balancing target, setup before repair and
the hold buffers of its repair. The placement is the one that a clean checkout
builds today: the placement stamp of release 1.0's build matched the current
inputs, and the clean-checkout run of record ``clean_0f76dc8`` placed with the
same figures (setup -6.0 ps, hold +13.1 ps). The runs took 8 to 14 minutes
each at eight threads, in scratch folders that are not kept.

Changes
-------

- Scan chains stitched again by clock branch (``flow/scan_restitch.tcl``).
  After skew balancing and before hold repair each core chain keeps its band
  and its turn back to the west edge, but within each tap's stretch of a half
  band it follows the tree depth first: all flops of one clock gate, or of one
  free leaf, leaf by leaf, going on each time with the child net whose flops
  lie nearest the chain's last flop. The chain list is written from the
  stitched database.
- Skew balancing delays a gate whose registers are all early at its clock
  input, above the gate, and searches a gate with late registers further down
  as before.
- SRAM clock pins start at the write gate's input and go up the tree by what
  their input hold at FF lacks (at most to the tap net), before balancing.
- Trunk buffers that the builder moved go back: tap 5 had gone from 309.0 to
  354.8 um, 3 um from tap 6, behind the balancing target of release 1.0.
- Clock buffers move to the centroid of their loads' pins, not of the cells'
  corners, since an SRAM's corner lies 84 um from its clock pin.
- Every clock buffer in SLVT, balancing delay buffers included.

Runs
----

Target is the balancing target of the first round, at SS with the late
derate. Setup is before repair, at SS; hold after repair is at FF, after the
last legalization. Release 1.0's own tree stage is the first row.

.. list-table::
   :header-rows: 1

   * - Run
     - Tree
     - Target (ps)
     - Setup (ps), TNS (ns)
     - Hold buffers
     - Hold after (ps)
     - Outcome
   * - release 1.0
     - binary trunk, LVT, chains by placement
     - 557.4
     - -72.3, -14.5
     - 10,452
     - +3.7
     - 
   * - 1
     - chains by branch; every early gate delayed at its input, never below
     - 556.0
     - -80.3, -24.0
     - 4,733
     - -13.3
     - gates with late and early leaves kept their skew; an SRAM hung after
       balancing pulled a delay buffer 25 um, moved after repair
   * - 2
     - as 1, with a spine trunk
     - 501.3
     - -133.1, -22.8
     - 6,633
     - +5.5
     - taps 79 to 299 ps apart; 128 ps of skew inside setup
   * - 3
     - binary, gates searched below when late, SRAMs walked up after balancing
     - 556.0
     - -148.9, -21.4
     - 4,324
     - -14.0
     - each SRAM's wire on a shared net slowed the balanced branches below it
       (the update queue's ``pin_valid`` 90 ps past the target)
   * - 4
     - as 3, spine trunk
     - 501.3
     - -139.9, -26.9
     - 
     - 
     - repair_design ended on signal 11 in ``dbModITerm::getParent``
   * - 5
     - as 3, SRAMs walked up before balancing
     - 554.9
     - -83.1, -20.5
     - 4,372
     - -7.9
     - no SRAM input left to repair
   * - 6
     - as 5, spine trunk
     - 488.5
     - -114.1, -22.2
     - 
     - 
     - signal 11 in repair_design again
   * - 7
     - as 5, SLVT clock buffers, LVT delay buffers
     - 483.1
     - -77.3, -20.2
     - 5,055
     - -5.2
     - gated functional hold skew at FF 33.3 ps median against 24.9
   * - 8
     - as 5, every clock buffer SLVT
     - 483.1
     - -76.9, -16.1
     - 4,478
     - -4.3
     - the version routed in record ``clean_0f76dc8``
   * - 9
     - as 8, the latest register's clock cells upsized one at a time before
       balancing while that lowered it
     - 482.9
     - -68.8, -16.2
     - 4,150
     - -4.3
     - six leaf buffers from BUFx8 to BUFx12 lowered the latest register
       from 483.1 to 468.9 ps on the wires as they were, but with the wires
       estimated again the target was where it had been
   * - 11
     - as 8, each delay buffer inserted at a single pin found as that pin's
       driver
     - 483.1
     - -76.9, -14.9
     - 3,802
     - -4.3
     - with one load pin the resizer appends a number to the name given, so
       run 8 missed the buffer by its name and put the rest of 24 chains at
       the root of the gate's parent net, delaying its late branches too;
       199 delay buffers against 176
   * - 12, kept
     - as 11, each chain in front of the input of the clock gate or clock
       buffer whose registers are all early, its buffers BUFx4 (a BUFx12
       where a chain starts at a tap net's root)
     - 483.1
     - -88.0, -18.9
     - 3,767
     - -5.4
     - 244 delay buffers, 11 of them BUFx12; the version routed for
       release 1.1 (record ``clean_7c59b05``)

The spine (runs 2, 4 and 6) lowered the target most, but repair crashed on
it twice at the same place, and in runs 2 and 6 its setup before repair was
53 and 31 ps worse than on the binary trunk, so it was left. The SLVT tree lowered the target by 72 ps and the registers' late mean
at the tree stage from 547.1 to 480.2 ps, with better setup than any LVT run.
Run 7 shows why the delay buffers follow the tree's Vt: balanced at SS, LVT
delay buffers under SLVT buffers leave the branches apart again at FF. Run 9
tried to shorten the latest branch before balancing, as a lower target would
lower the mean with it, but the gain was the resized cells' wires left
unestimated; it came after the release run had started and is not in the flow,
though its setup and hold count were better.

Clock power at the tree stage
-----------------------------

Sign-off's workload power of record ``clean_0f76dc8`` came out 0.69 mW above
release 1.0's, nearly all of it the SLVT clock buffers' internal power. To
judge changes to the tree's Vt before routing, we read each tree stage's
database at TT with placement parasitics and the timer's default activities
and took the clock group of ``report_power``. This overstates the difference
(1.12 mW between release 1.0 and run 8, against sign-off's 0.73 mW), so it
serves only to rank variants. Run 10 is run 8 with the builder's 426 leaf
buffers swapped back to LVT before balancing, one attempt at the power
target after the release run.

.. list-table::
   :header-rows: 1

   * - Run
     - Clock group at TT (mW)
     - Target (ps)
     - Late mean at SS (ps)
     - Setup (ps)
     - Hold buffers
   * - release 1.0
     - 4.76
     - 557.4
     - 547.1
     - -72.3
     - 10,452
   * - 5, LVT tree
     - 5.08
     - 554.9
     - 554.3
     - -83.1
     - 4,372
   * - 8, SLVT tree (kept)
     - 5.88
     - 483.1
     - 480.2
     - -76.9
     - 4,478
   * - 10, SLVT tree with LVT leaves
     - 5.96
     - 499.0
     - 499.1
     - -80.7
     - 4,296
   * - 11, chains at their pins
     - 5.96
     - 483.1
     - 473.4
     - -76.9
     - 3,802
   * - 12, BUFx4 chains in front of gates and buffers (kept)
     - 5.34
     - 483.1
     - 476.2
     - -88.0
     - 3,767

LVT leaves saved nothing: the slower leaves took 37 more SLVT delay buffers
to balance (213 against 176), and the clock group came out 0.08 mW higher,
with the target 16 ps later. Run 5 also shows that the LVT tree of this
release costs 0.32 mW more than release 1.0's by the same estimate; the
SRAMs now hang on the tap nets, whose wires to the SRAM clock pins switch
every cycle, which we take as the likely cause, not measured apart.

Runs 11 and 12 come from sign-off's power by instance of record
``clean_0f76dc8``: its 176 balancing delay buffers, all BUFx12, took
1.21 mW, a quarter of the clock's 5.06 mW, and 101 of them drove a whole
net because a chain went in at the root of the early net. Run 11 only
mends the single-pin insertion; the chains then stand where they were meant
to, the late mean falls by 7 ps and 676 fewer hold buffers are needed, but
23 more delay buffers cost 0.08 mW. Run 12 puts every chain for a whole
subtree in front of the input of the gate or buffer that drives it, so that
each chain buffer drives a single pin, and makes those buffers BUFx4: the
clock group falls by 0.54 mW against run 8 at the same target, for 11 ps of
setup before repair, which global route and the ECO repair.

Hold buffers by class
---------------------

``make hold_classes`` on release 1.0's tree stage, on run 8, which the
clean-checkout run of record ``clean_0f76dc8`` repeated exactly, and on run
12. Skew is the median over the class at FF, capture less launch as the hold
check sees it.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 buffers
     - 1.0 skew (ps)
     - run 8 buffers
     - run 8 skew (ps)
     - run 12 buffers
     - run 12 skew (ps)
   * - scan link, gated branch
     - 6,383
     - 13.4
     - 998
     - 13.8
     - 974
     - 13.3
   * - flop D, gated branch
     - 2,090
     - 20.1
     - 3,198
     - 33.2
     - 2,549
     - 24.3
   * - SRAM input
     - 493
     - -1.9
     - 0
     - 
     - 0
     - 
   * - scan link, free branch
     - 201
     - 23.5
     - 35
     - 20.1
     - 44
     - 22.7
   * - flop D, apb_pclk
     - 38
     - 6.3
     - 38
     - 5.6
     - 38
     - 5.6
   * - several classes
     - 1,243
     - 
     - 207
     - 
     - 160
     - 
   * - other
     - 4
     - 
     - 2
     - 
     - 2
     - 
   * - total
     - 10,452
     - 
     - 4,478
     - 
     - 3,767
     - 

The scan class moved because its links now join flops on one leaf (9,883 of
13,498 links, against 4,428) or under one gate (2,024), where the two clocks
share their path and the derate has nothing to act on; 1,591 links still cross
branches, against 7,582. The gated functional class grew by 1,108 buffers and
its skew by 13 ps. Part of that is buffers that release 1.0 counted under
several classes (1,139 served a D pin and a scan link at once), and part is the
wider spread of an SLVT tree at FF after balancing at SS; the LVT run 5 had
2,881 there at 24.9 ps. Run 12 brought the class back to 2,549 buffers at
24.3 ps: the chains that run 8 had put at the root of a gate's parent net
delayed the late branches beside the gate as well, which the balancing then
made up for elsewhere.

Chains
------

The estimate is the Manhattan distance from pin to pin along each chain,
ports included, from the tree stage's log::

   restitch: before links 4428 on one leaf, 1488 within one branch, 7582 between branches; 28173 um of chain
   restitch: after links 9883 on one leaf, 2024 within one branch, 1591 between branches; 45962 um of chain
   restitch: core chains 844 to 845 flops

The chains grow by 17.8 mm, about 3% of the routed wire, since a chain now
crosses each half band's stretch once per branch. A first order by the
children's centroids gave 48.9 mm; going on with the nearest child gave 46.0
mm. The 16 core chains hold 844 or 845 flops, and both ends of each stay at
the west edge. Scan shift through all 17 chains passed on run 1's tree-stage
netlist (``scripts/scan_shift.sh``, 1 min 50 s); the final netlist's run is in
the sign-off record.

SRAM clock lead
---------------

Seven SRAMs hang on the tap nets of taps 4 to 7, two or three stages above
their write gates, and bank 1 one stage above its gate, on the first net below
tap 4. Before balancing their
input hold at FF was -28.5 to +5.0 ps; after balancing it is +21.8 to +60.1
ps, with input setup at SS of 430 ps or more, so no SRAM input is repaired::

   clock: u_hiz\/g_bank\[1\].u_bank\/u_sram\/u_macro after balancing, input hold 21.8 ps at FF, input setup 524.0 ps at SS
   clock: u_hiz\/g_bank\[6\].u_bank\/u_sram\/u_macro after balancing, input hold 27.7 ps at FF, input setup 502.7 ps at SS

The leads on the final layout come from ``scripts/clock_skew.tcl`` in the
sign-off record.

Not run
-------

Workload power was not estimated at the tree stage; it is sign-off's figure
on the final layout. The spine was not routed. Nothing here was run at FF
with extracted parasitics; the tree stage uses placement parasitics and M5's
wire figures for the clock.
