Macoma-RAST design review
=========================

Each finding below is a case that was worked through the plan before design
work and shown to fail. Each row gives the case, its severity, the fix now in
the Macoma-RAST specification or the reason for none, and the test or run that
covers it. The R rows come from the first review of the plan, the S rows,
under Second review, are the second review's cases, the C rows, under
Release 1.1 plan, are the cases of the plan for release 1.1, and the D rows,
under Release 1.1 cases, are cases worked through the signed-off release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 25 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - R1
     - With ``tile_ready`` (or ``coef_ready``) only registered, the port
       register chooses its next contents before it knows whether the beat was
       taken. A beat is lost if ready was low or shown twice if it was high,
       and a lost ``last`` leaves the fine rasterizer's coefficient copy
       unfreed.
     - serious
     - The port registers load when empty or when the raw ready pin is high,
       one gate with a fanout of about 260, inside the 480 ps that the input
       delay leaves.
     - ``test=random,seed=1`` and ``test=random,seed=2``, with both ready
       inputs random each cycle and exactly-once, in-order scoreboards on both
       ports
     - bench runs pass at 3f39d8b
   * - R2
     - The stall cause looked only at the lanes register. Updates U1 and U2
       read bank 3 at edges 10 and 11, quad Q of bank 3 is held in transport
       at 9, the check looks at the next quad (bank 4), and Q reads bank 3 at
       edge 11 on top of U2.
     - serious
     - The cause is computed for the quad that will sit in transport next
       cycle, which is the transport register's own while stalled. A held
       lookup never reaches its bank while the stall is set.
     - ``test=updates`` (an update burst at a stalled quad, ``tile_ready`` low
       for 20 cycles under steady updates), the bank slice's assertion that no
       bank edge carries a lookup and an update, the bank-pipeline model
       (``make model``), and gate-level bench runs at sign-off (gatesim)
     - bench run and bank-pipeline model pass; ``test=updates`` passes at
       gate level on the synthesized and final netlists from three random
       starts and all ones (gatesim 24/24, record signoff_62092e2). The
       bank slice's assertion is in the RTL only.
   * - R3
     - Twelve owned quads, of which only quad 2 survives. Its beat is ready at
       cycle 8 but is known to be the last survivor only when quad 11 is
       rejected at cycle 12, past the 7-cycle target.
     - serious
     - The walker marks the final walked quad, which always reaches the
       output, as an empty beat when nothing in it survives.
     - ``test=latency``, with a sliver triangle, each beat's latency and one
       ``last`` per packet checked
     - bench run passes at 3f39d8b
   * - R4
     - ``coef_ready`` is low for 30 cycles. The walker issues the triangle's
       first quad at cycle 1 and its beat leaves at 8, before the packet at
       31.
     - serious
     - Each coefficient buffer entry has a sent bit, and the walker takes an
       entry only after its packet has transferred.
     - ``test=stalls``, with ``coef_ready`` low for 30 cycles and
       ``tile_ready`` high, each beat's triangle ID checked against the
       packets received
     - bench run passes at 3f39d8b
   * - R5
     - An update reads a valid word at c-1, the clear writes it invalid at c,
       and the update writes back its stale merge at c+1, so three old tiles
       and the valid bit survive the clear. The sweep also collides with
       update writes.
     - serious
     - A clear holds the update queue, lets the read-merge-write stages drain,
       then sweeps. Updates written before the sweep are erased and queued
       ones apply after it.
     - ``test=apb``, with the clear request moved across each cycle of an
       update's read and write and the words probed by triangles, the
       bank-pipeline model (``make model``), and gatesim at sign-off
     - bench run and bank-pipeline model pass; ``test=apb`` passes at gate
       level on the synthesized and final netlists (gatesim 24/24, record
       signoff_62092e2)
   * - R6
     - A vertex at z = 0xFFFFFF, a common clear value, gives a rounded-up
       maximum of ceil(16777215 / 1024) = 16384, which overflows 14 bits.
       Truncated it culls everything, and saturated it is no longer an
       outward bound.
     - serious
     - Both bounds are coded as z[23:10], a maximum code c stands for
       c x 1024 + 1023, and culling uses strict compares of codes.
     - ``test=depth``, with depths 0, 0x3FF, 0xFFFC00, 0xFFFC01 and 0xFFFFFF
       under every depth function against fresh and updated words
     - bench run passes at 3f39d8b
   * - R7
     - Cluster 0 has cached quad (0, 0). After a write of cluster ID 1, quad
       (1, 0) maps to the same word and tag, hits, and is culled where nothing
       was drawn.
     - serious
     - ``CLUSTER_ID`` can be written only while the block is idle (PSLVERR
       otherwise), and an accepted write starts a clear.
     - ``test=apb``, with the ID written in mid-traffic and when idle
     - bench run passes at 3f39d8b
   * - R8
     - With SRAM hold buffers and tree growth counted, two lanes can come
       nearer 50,000 placed cells than four. A quad then takes two cycles,
       which caps throughput at 0.5 quads a cycle against 0.85.
     - serious
     - LANES is 4 or 8, whichever comes nearest, and the planned size is
       corrected if four lands well above. SRAM hold is met by clocking the
       SRAMs ahead of their slice registers, with delay cells as the
       fallback, and is budgeted as its own item.
     - the placement report (cell counts and the LANES decision, recorded in
       runs/), and ``quads_per_cycle`` from ``test=workload`` at the chosen
       LANES
     - synthesized counts recorded (lanes_decision). Placed counts of the
       62092e2 layout are 93,833 logic cells after placement, 106,395 after
       the tree stage's hold repair (record hold_repair_classes) and 108,438
       on the final layout, with 0.9689 quads a cycle at four lanes (record
       signoff_62092e2). The SRAM clocks arrive with the registers that
       drive the SRAM inputs (median skew -0.6 ps at FF), not ahead of them,
       so those inputs take 710 hold buffers of their own (record
       hold_repair_classes).
   * - R9
     - The plan had power straps on M5, where the requirements allow power
       only on M8 and M9.
     - serious
     - The grid is the M1 and M2 rails and an M8 and M9 mesh, joined by via
       stacks to the rails and to the SRAMs' M4 stripes. A stack carries
       about 40 uA and drops a few millivolts against 21 mV.
     - the supply-layer check of the floorplan script (flow/pdn.tcl), and
       IR drop at sign-off (``signoff run``, group layout)
     - layer check passes in the power-grid stage; sign-off's IR drop passes
       at 1.45% on VDD (10.1 mV) and 1.18% on VSS against 3% (record
       signoff_62092e2)
   * - R10
     - The cache index used lqx[6:5], which left three quarters of the cache
       unused for targets up to 2048 pixels wide.
     - minor
     - The index is {lqy[5:0], lqx[4:3]} and the tag {lqy[7:6], lqx[6:5]}.
     - ``test=updates``, which writes every owned quad of a 2048 x 2048
       target once and then walks it, expecting a hit on every quad
     - bench run passes at 3f39d8b
   * - R11
     - A core reset in the middle of a triangle breaks the pairing of one
       ``last`` beat per packet unless the fine rasterizer resets too.
     - minor
     - The integration notes state that the fine rasterizer clears its
       coefficient store, and the render backend its credit count, on the
       same reset.
     - ``test=resets``, with a fine-rasterizer model checking the pairing and
       a core reset in each cycle of a triangle
     - bench run passes at 3f39d8b
   * - R12
     - The kit's behavioural SRAM model ORs each write into the old word and
       reads X after an idle cycle, so the clear after reset leaves the banks
       X in a four-state simulation.
     - minor
     - The project writes its own plain-write model from the Liberty view and
       uses it in every simulation and as the macro's model at sign-off.
     - every simulation, through the project's SRAM model, and the four-state
       run (a short Icarus simulation, scripts/four_state.sh) with a triangle
       after the clear
     - model used in every simulation; the four-state run passes, with its
       triangle after the clear (records clean_09e710c and signoff_62092e2)
   * - R13
     - The lane cluster was about 70% full before scan and repair, and the
       coefficient pins needed 50 um of edge under a 35 um region.
     - minor
     - The coefficient buffer and its pins move to setup's east end, and the
       walker and lanes take about 50 um.
     - per-region density in the placement report, and scripts/check_floorplan
       (per-region density, pin sides)
     - density reported after placement (run place_first_full)
   * - R14
     - The plan gave a visibility of 3 cycles, but a lookup that reaches its
       bank 3 cycles after acceptance is checked before the update is in the
       queue and can read the old word. The true figure is 4, still inside
       the target of 6.
     - minor
     - None needed in the design. The documents give 4 cycles.
     - ``test=visibility``, with update then lookup on one word at acceptance
       plus 3, 4 and 6 cycles
     - bench run passes at 3f39d8b, figure 4
   * - R15
     - Under GREATER a word holds minimum 1000. An update lowering it to 200
       is accepted at cycle 0, a lookup reads the old 1000 at cycle 2, and a
       tile spanning 300 to 900 is culled although its fragments now pass.
     - serious
     - The culling bound is the maximum under LESS and LEQUAL and the minimum
       under GREATER and GEQUAL. Inside the visibility window an update must
       never move it away from the test, and a depth clear goes through
       invalidates or an APB clear. The other bound is only the near hint.
     - ``test=visibility``, with updates that move the culling bound toward
       the test under each function and triangles 0 to 6 cycles later,
       checked against a depth buffer in the bench. The rule is stated in
       Macoma-RAST interface, section Visibility.
     - bench run passes at 3f39d8b
   * - R16
     - The stall is loaded at edge n and ``tri_ready`` rises at the same edge
       from setup's local hold alone. A triangle transfers in cycle n, setup
       is frozen at n+1, and the triangle is dropped or overwrites the one
       waiting.
     - serious
     - A two-entry input skid that the stall does not freeze, with
       ``tri_ready`` registered from its occupancy.
     - ``test=stalls``, with ``tri_valid`` held high and conflicts forced in
       both phases of setup's two-cycle rhythm, packets counted against
       triangles
     - bench run passes at 3f39d8b
   * - R17
     - The SRAM's Liberty view already charges about 2.9 mW per macro at the
       workload's clock, and the limit adds 3 mW to each, so IR drop is
       judged at about 5.9 mW per SRAM against the requirements' 3 mW.
     - minor
     - None. The limit is stricter than the requirement, and the grid's
       estimated drop is a few millivolts against 21 mV.
     - the statement in Macoma-RAST specification, section Power grid and IR
       drop, and the power report's macro figure with the IR figure at the
       first full sign-off pass
     - stated; in the sign-off run of record signoff_62092e2 the power check
       reports 47.9 mW for the eight SRAMs (about 6.0 mW each) within 65.9
       mW, and IR drop passes at 1.45% on VDD

Second review
-------------

A second reading of the plan against the requirements found five more cases.
Each was settled in the interface contract and checked by a directed bench
case, as below.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 25 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - S1
     - An update of the old pass, accepted before an APB clear and still
       queued when it starts, was applied after the sweep. It allocated a
       valid word whose maximum (5000) no longer matched the cleared depth
       buffer, so a new-pass triangle at 8000 was culled.
     - serious
     - The clear first drains. It returns no credit and applies every queued
       update and every one that arrives, until the queue and bank pipeline
       are empty, and only then sweeps with the queue held. Only updates that
       arrive during the sweep are applied after it.
     - ``test=apb`` (eight old-pass updates still queued when a clear
       starts, then new-pass triangles at a code above their maximum), the
       HiZ unit bench's clear cases, whose model erases at the sweep's first
       cycle, and the bank-pipeline model (``make model``)
     - fixed; bench runs pass at 40a31f2
   * - S2
     - The depth function is per triangle. LESS at 5000 followed by GREATER at
       7000 over a tile whose cached bounds are 10000 culled the GREATER
       triangle on a minimum that the first one had not yet lowered.
     - serious
     - A pass direction is kept in acceptance order at the triangle port and
       reopened by every clear. Culling applies only while every depth-tested
       triangle since the clear moved depth in one direction. NOTEQUAL,
       ALWAYS or a change of direction stop culling until the next clear.
     - ``test=depth`` (direction changes, ALWAYS, NEVER and EQUAL in one
       pass, and a clear that reopens it) and the setup unit bench, whose
       reference keeps the same state under random clears
     - fixed; bench runs pass at 40a31f2
   * - S3
     - A saturated gradient leaves the plane far outside the triangle's real
       depths, so clamping the tile bounds to the vertex range can still give
       a tile minimum above a visible pixel's depth, and the tile is culled.
     - serious
     - Setup flags a triangle whose ``dzdx`` or ``dzdy`` was clamped, and its
       tiles take the whole vertex range as their bounds.
     - ``test=depth`` (a sliver whose gradient saturates, against a cached
       maximum between the pixel's depth and the clamped plane) and the setup
       unit bench, which checks the flag on every record
     - fixed; bench runs pass at 40a31f2
   * - S4
     - A triangle accepted while the stall holds setup waits in the input
       buffer, and a scissor written over APB meanwhile would be applied to
       it if the configuration were sampled when it enters setup.
     - moderate
     - None needed. The pin register samples the scissor, ``hiz_enable`` and
       the cluster ID in the cycle of the handshake and the triangle carries
       them. The contract now says so.
     - ``test=stalls`` (a scissor and ``CONTROL`` write while an accepted
       triangle waits behind a full output)
     - already handled; bench runs pass at 40a31f2
   * - S5
     - If the credit count after a core reset were undefined, a render
       backend could wait for credits that never come, or count eight of its
       own and then receive eight more and overflow the queue.
     - serious
     - None needed in the RTL. The contract states that the render backend
       holds no credit after a core reset and the block sends exactly eight
       after the clear, apart from any for dequeued entries.
     - ``test=resets`` (core resets during the clear and at each of the
       eight initial credits, each followed by exactly eight) and a bound of
       eight credits checked in every run
     - already handled; bench runs pass at 40a31f2

Release 1.1 plan
----------------

The plan to recover the hold buffers and the clock's insertion delay of
release 1.0 was worked through in the same way before its flow changes, at
limits, on errors, at mode changes and against the budgets. It gave five more
cases.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 25 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - C1
     - Chains stitched at global placement cannot follow the tree's branches.
       A clock gate split per tap in the tree stage parts a branch that the
       stitch took as one, so its links cross the tap boundary with more
       unshared clock path than before, and balancing chains below a gate
       split a branch the same way.
     - serious
     - The tree stage stitches the core chains again after balancing and
       before hold repair, and writes the chain list from its own database.
       Balancing delays a gate whose registers are all early at its clock
       input.
     - hold buffers by class at the tree stage (``make hold_classes``,
       record ``cts_branch_stitch``), and scan shift through every chain of
       the final netlist (records ``clean_0f76dc8`` and ``clean_7c59b05``)
     - fixed; 974 scan-link buffers on gated branches against 6,383 at the
       tree stage of release 1.1, scan shift passes on 17 chains
   * - C2
     - Branches taken whole over a whole band multiply the scan wire, which
       sits on QN nets that also switch in func mode. Ten interleaved gates
       over 70 um give about 700 um of chain, and chains that end in the east
       put the functional ``scan_out`` 400 um from its pin.
     - moderate
     - Each branch is taken whole only within one tap's stretch of a half
       band, going on with the branch nearest the chain's last flop, and the
       turn that brings both ends of every chain to the west edge stays.
     - chain length and ends at the tree stage (record
       ``cts_branch_stitch``), workload power from sign-off (records
       ``clean_0f76dc8`` and ``clean_7c59b05``)
     - fixed; 46.0 mm of chain against 28.2 mm, every end at the west edge;
       power 65.56 mW in release 1.1 against 65.89 mW (66.59 mW in the
       candidate before the balancing chains and the Vt recovery, record
       ``power_recovery``)
   * - C3
     - The final margins come from the draw of the ECO's reroute. The same
       scripts gave hold +0.8 ps on one layout and +4.1 ps on the next, and
       sign-off read hold 0.4 ps below the flow, so release 1.1 could meet
       its tree targets and still end below release 1.0's setup and hold.
     - moderate
     - The ECO repairs with 8 ps margins, and ``eco_vt`` mends every endpoint
       below +1.0 ps of setup or +5.5 ps of hold, the release targets plus
       the measured offset and about a picosecond.
     - the flow-to-sign-off offset in the run record
       (``scripts/timing_offset.py`` in ``make signoff``, records
       ``clean_0f76dc8`` and ``clean_7c59b05``)
     - fixed; flow to sign-off -0.005 ps on setup and +0.001 ps on hold,
       final +1.095 and +6.201 ps (-0.034 and +0.044 ps, +1.066 and
       +6.944 ps in the candidate)
   * - C4
     - The SRAM inputs need their clock ahead, not at the same point. At the
       write gate's input the SRAM and its input registers arrive together
       and still take 493 hold buffers, since a 57 ps path is 16 ps short of
       55 ps hold plus the 8 ps uncertainty and the 10 ps margin; below the
       gate the SRAM misses every read outside a write.
     - serious
     - Each SRAM goes up the free clock above its write gate by as many
       stages as its input hold at FF lacks, before balancing, and its input
       setup at SS is checked.
     - the SRAM clock lead from the macro lines of ``scripts/clock_skew.tcl``
       and the SRAM input class of hold buffers (records
       ``cts_branch_stitch`` and ``clean_7c59b05``)
     - fixed; no SRAM input repaired (493 buffers in release 1.0), the
       SRAMs 58.2 to 149.0 ps ahead of the mean at SS
   * - C5
     - The built commit fails its own release record check: ``--record``
       writes ``runs/signoff.csv`` after the build, so at the built commit
       the record check compares against release 1.0's figures, and 5,000
       fewer buffers move cell area, wire and power past its 2%.
     - moderate
     - Release 1.1 is the commit that carries the renewed
       ``runs/signoff.csv``. The built checkout moves to it, whose flow inputs
       are equal, and ``signoff run --release`` and ``.ci/run`` run there.
     - the ``--release`` record check on 604fca9, the commit that carries
       the ``runs/signoff.csv`` of record ``clean_7c59b05`` (record
       ``release_604fca9``; df90345 for the candidate, record
       ``release_df90345``)
     - fixed; 18 of 18 record figures match, SIGNOFF PASS with 29 passed

Release 1.1 cases
-----------------

Three cases were worked through the signed-off release 1.1 and shown to
fail. Each fix went into the RTL, the flow or the constraints, and the block
was laid out again.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 24 25 10

   * - Finding
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - D1
     - A LEQUAL triangle with vertex depths 7,092,224 (code 6926) covers a
       sample on edge 0 at which the packet's plane gives ``Zq >>> 12`` =
       7,092,223, one below the least vertex depth. Its tile was drawn at
       7,092,223 (code 6925). The lane clamped the tile's minimum to the
       vertex range, so its code 6926 lay above the cached maximum and the
       tile was culled with a passing fragment in it. LESS, GREATER and GEQUAL
       fail the same way at either end of the range.
     - serious
     - The clamp range is the vertex depth range widened by 128 on each side,
       within 0 and 2^24 - 1. At an inside sample the packet's plane stays
       within 65 of the vertex range, so the bounds contain its depth. The
       walker takes the range to codes once per triangle, from bits 9:7 of
       the bounds that the coefficient buffer keeps.
     - ``test=depth``: eight margin cases (LEQUAL, LESS, GREATER, GEQUAL),
       which fail on the RTL of release 1.1 (18 errors), and 24 cases whose
       three vertex depths share a code, which kill the mutants of setup's
       depth range compares; the walker unit bench at the codes' ends
     - fixed; ``test=depth`` passes in the sign-off run of record
       ``clean_0bc6178``
   * - D2
     - The threshold voltage stage swaps every LVT register with 40 ps of
       setup and 10 ps of hold to RVT. The first stage of each synchronizer
       has only the 800 ps bound on its input and nearly a cycle to the second
       stage, so it qualifies, and a slower threshold voltage resolves
       metastability more slowly.
     - moderate
     - Both stages of the five synchronizers are marked ``dont_touch`` in
       every stage that repairs cells, and the threshold voltage stage passes
       over them.
     - ``scripts/synchronizer_cells.tcl`` on the final netlist, which fails
       on ``tests/cases/synchronizer_rvt``
     - fixed; all ten are ``SDFHx1_ASAP7_75t_L`` on the final layout of
       record ``clean_0bc6178``
   * - D3
     - ``scan_en`` is held by case analysis in both modes, so no timing run
       covers its tree to the 13,679 scan flops and the clock gates.
     - moderate
     - It cannot be timed with the 3 ns budget (integration notes, section
       Scan). Its delay and the window it leaves the tester are measured on
       the final layout.
     - ``make scan_enable_tree``
     - open; measured on record ``clean_0bc6178``: scan_en must reach its
       pin 38.0 ps to 5.94 ns after a shift edge, so hold against a 0 ps
       minimum is missed by 38.0 ps

Runs written as ``test=NAME`` are runs of the ``signoff`` bench, named after
their plusargs. A status of planned means that the test or run is defined and
has not been run yet.
