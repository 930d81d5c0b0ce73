Hold buffers of the clock tree stage by endpoint class
======================================================

The clock tree stage of the 62092e2 layout (record ``signoff_62092e2``, whose
placement and tree are those of ``signoff_3c93687``) ends with
``repair_timing -hold -hold_margin 10``, which added 11,125 hold buffers. The
block had 93,833 logic cells after placement (taps aside), 95,270 after the
tree and its skew balancing, and 106,395 after hold repair, so a tenth of the
placed cells are hold buffers. The stage's log::

   STAGE cts_before_repair setup_wns_ps -69.2 setup_tns_ps -17364.8 hold_wns_ps -65.0
   [INFO RSZ-0046] Found 9433 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 11125 hold buffers.
   STAGE cts setup_wns_ps -70.3 setup_tns_ps -16738.9 hold_wns_ps -2.2

We sorted these buffers by the endpoints they serve, read only from the tree
stage's databases of that run, with ``make hold_classes`` (script
``scripts/hold_classes.tcl``, 2 min 40 s on four threads). No flow stage was
run for this record.

Method
------

The resizer names its hold buffers ``holdN``, and no stage of ours uses that
prefix (the tree stage's own delay buffers are ``clock_delay_N``). From each
buffer of ``cts.odb`` the script walks forward through buffers and inverters
to the pins that end the path, and follows a pin on a logic gate to the timing
endpoints of that gate's fanout. A scan flop's SI pin ends a scan link, which
belongs to scan shift. A flop's D pin, an SRAM input, a clock gate's enable
and an output port belong to the functional mode. An endpoint is on a gated
branch when its clock comes through an ICG cell, and on a free branch
otherwise. A buffer whose endpoints all fall in one class counts there, and
one that serves several classes counts in a row of its own.

The script then times the same endpoints at FF on ``cts_balanced.odb``, which
the tree stage writes just before its repair, with the placement parasitics
that the repair saw. The design-rule repair that runs before hold repair added
no buffer, so this is the state that hold repair started from.

The script stops on an endpoint that it cannot class and on a database
without hold buffers, and ``make hold_classes`` runs it on ``place.odb`` as
its bad case, where it fails as it must::

   hold_classes: FAIL no hold buffers (holdN) in build/flow/place.odb

Classes
-------

Skew is the capture clock less the launch clock as the hold check sees them
(early launch, late capture, less the reconvergence credit, without the 8 ps
uncertainty). The data path runs from the launch clock pin to the endpoint.
Both are medians at FF before repair.

.. list-table::
   :header-rows: 1

   * - Class
     - Mode
     - Buffers
     - Endpoints
     - Hold below 0 ps
     - Hold 0 to 10 ps
     - Data path (ps)
     - Skew (ps)
   * - scan link, gated branch (clk)
     - shift
     - 6,040
     - 6,360
     - 2,329
     - 4,015
     - 31.3
     - 15.2
   * - flop D, gated branch (clk)
     - func
     - 2,121
     - 3,630
     - 547
     - 1,968
     - 44.2
     - 21.9
   * - SRAM input (free clock)
     - func
     - 710
     - 409
     - 252
     - 153
     - 57.0
     - -0.6
   * - scan link, free branch (clk)
     - shift
     - 164
     - 125
     - 78
     - 47
     - 31.4
     - 22.4
   * - flop D, free branch (clk)
     - func
     - 4
     - 23
     - 5
     - 3
     - 83.8
     - 40.4
   * - flop D (apb_pclk)
     - func
     - 36
     - 38
     - 1
     - 34
     - 27.0
     - 6.7
   * - scan link (apb_pclk)
     - shift
     - 1
     - 1
     - 0
     - 1
     - 26.9
     - 7.4
   * - clock gate enable, behind logic only
     - func
     - 0
     - 9
     - 0
     - 0
     - 59.2
     - -32.1
   * - output port
     - func or shift
     - 0
     - 0
     - 
     - 
     - 
     - 
   * - several classes (1,921 of them a gated D and a gated scan link)
     - 
     - 2,049
     - 
     - 
     - 
     - 
     - 
   * - total
     - 
     - 11,125
     - 10,595
     - 3,212
     - 6,221
     - 
     - 

The endpoints below 10 ps add up to 9,433, exactly the resizer's count. The
other 1,162 had 10 ps or more already, and are reached only through a buffer
that was inserted for another endpoint. No hold buffer reaches an output port. By mode, 6,486 of
the endpoints are scan links and 4,109 functional, and 9,990 sit on gated
branches.

Cause of the largest class
--------------------------

The scan links on gated branches are short: 6,281 of the 6,360 join flops
less than 10 um apart, and the bare link (clock to QN, then straight into
SI) takes 31.3 ps at FF. Against it stand the skew (15.2 ps, 25.8 ps at the
90th percentile), the 8 ps hold uncertainty, the flop's own hold time of
about 6.7 ps and the repair's 10 ps margin, about 40 ps in all. So before repair 2,329 links
failed outright and 4,015 only missed the margin, and one BUFx2 (12 to 15 ps
at FF) mends most of them: 4,864 links have one buffer, 1,368 two, and 128
three to five.

The skew comes from the links crossing between clock gates: in 6,214 of the
6,360 links the launch and capture flops hang below different ICG cells (140
share one, and 6 start at a port), because the chains are stitched by
placement, not by clock branch. Their clock paths then part above the gates,
at the root of a tap's local tree or at a delay buffer above the gates, and in
the three examples each side has 90 to 150 ps of clock path of its own, which
takes the 5% early and late derates in full. Timed again without derates, the
class has a median skew of 4.1 ps (10.7 ps at the 90th percentile) and a
median hold slack of 14.5 ps, above the margin. So most of the skew is the
derate on the unshared clock path, and little is the tree's own imbalance. A
typical link before repair::

   Startpoint: u_setup/se_entry[64]_reg      Endpoint: u_setup/sn_entry[114]_reg (SI)
   182.5  clkbuf_0_clock_trunk_4_1/Y        (early, last shared buffer)
   239.6  u_setup/u_se_gate/u_icg/GCLK
   313.0  u_setup/se_entry[64]_reg/CLK
   343.4  u_setup/se_entry[64]_reg/QN       30.4 ps clock to QN
   343.5  u_setup/sn_entry[114]_reg/SI      data arrival
   207.4  clkbuf_0_clock_trunk_4_1/Y        (late)
   282.8  u_setup/u_sn_gate/u_icg/GCLK
   353.4  u_setup/sn_entry[114]_reg/CLK
     8.0  clock uncertainty
   -24.9  clock reconvergence pessimism
     7.1  library hold time
   343.5  data required time, slack -0.1 ps

The shared path ends at 182.5 ps (early) and 207.4 ps (late), so the launch
flop has 130.5 ps of clock path of its own and the capture flop 146.0 ps, and
the check sees a skew of 15.5 ps. The two other examples that the script
prints show the same pattern. From coefficient buffer entry 1 to entry 0 the
link takes 31.3 ps, the clock paths part at a delay buffer 89 and 104 ps above
the flops, and the slack is +1.9 ps. From setup's skid entry to its s2
register the link takes 32.3 ps, and the paths part at the same local root as
above.

The hold checks on SI are scan shift's, though the tree stage times them
with the functional constraints: ``scan_en`` at 0 leaves the SI check in
place, and shift runs on the same tree.

The other classes
-----------------

- Functional D pins on gated branches are the second class (3,630). Their
  skew is larger (21.9 ps) and their paths a little longer (44.2 ps), and 259
  of them are port registers launched from an input pin with no minimum delay.
- SRAM inputs need the SRAM's 55 ps hold time (50 ps derated by 10%). The SRAM
  clock comes from above the write gate, but the registers that drive its
  inputs sit below that gate, so the two arrive together (skew -0.6 ps) and
  the inputs take about two buffers each (710 for 409 pins).
- Most shared buffers serve a D pin and a scan link at once. Each of the
  1,936 buffers that reach both through buffers and inverters alone sits
  behind a scan flop's QN, whose net feeds both its functional load and its
  chain neighbour (a separate look at ``cts.odb``, not part of the script).

What this points to
-------------------

Stitching the chains within each clock gate's branch would give most links a
shared clock path down to the leaf, where the reconvergence credit takes back
the derate, and should leave most of the 6,040 buffers of the largest class
and many of the 2,049 shared ones unneeded. Separately, 4,015 links missed
only the repair's 10 ps margin, so a smaller margin on SI pins would leave
them unbuffered, at the cost of more repair after routing. Neither was tried.

What was not run
----------------

- No flow stage was run, and no tree was rebuilt without repair. All figures
  come from the tree stage's ``cts_balanced.odb`` and ``cts.odb`` of record
  ``signoff_62092e2`` with placement parasitics, at FF only.
- The shift constraints were not read; the SI checks are timed with the
  functional ones, as the tree stage does.
- The later hold buffers of this layout are not classed: 209 from global
  route and 376 from the ECO stage (370 and 6).
- The endpoint list (``build/backend/hold_endpoints.txt``) and the logs stay in
  the build folder. ``make hold_classes`` writes them again on a new layout.

On the layout of record clean_833f17e
-------------------------------------

``make hold_classes`` on the tree stage's databases of record ``clean_833f17e``
(written pin orders, clock buffers brought to their loads), at FF::

   mode   kind               clock           buffers endpoints
   func   SRAM input         clk free            493       321
   func   clock gate enable  clk free              0        10
   func   flop D             apb_pclk free        38        38
   func   flop D             clk free              2        24
   func   flop D             clk gated          2090      2721
   shift  scan flop SI       apb_pclk free         2         1
   shift  scan flop SI       clk free            201       130
   shift  scan flop SI       clk gated          6383      6295
   shared by several classes                  1243
   total                                      10452      9540
   largest class without derates: skew median 3.9 ps, p90 12.0 ps; slack median 14.8 ps

The classes and the cause of the largest are as above: 6,227 of the 6,295
scan links join flops behind different clock gates. The bad case on that
run's placed database failed as it should ("no hold buffers").
