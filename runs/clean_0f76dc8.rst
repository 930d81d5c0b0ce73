make signoff from a clean checkout for release 1.1
==================================================

A fresh ``git clone`` beside the work tree, laid beside the locked limits so
that the lock comparison ran, with ``build/`` linked to an empty folder and
OpenROAD at eight threads. The checkout was cloned at 4f0f8b7 and moved
forward with the flow; at each move ``make`` kept the stages whose inputs had
the same content and rebuilt the rest:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages built there
     - Why the checkout moved on
   * - 4f0f8b7
     - synthesis to placement (``make place picture``, 28 min)
     - the flow changes below were still being judged at the tree stage;
       none of them touches a stage up to placement
   * - 108ea4a
     - tree stage, and global route until stopped
     - the SLVT tree of 0f310f8 was judged better at the tree stage (record
       ``cts_branch_stitch``), so this run was stopped
   * - 0f310f8
     - tree stage, global route, detailed route, ECO, eco_vt, finish, GDS,
       views, and the own checks up to the floorplan cases
     - the final layout missed hold at FF by 7.1 ps, so the run was stopped
       before the signoff command
   * - 0f76dc8
     - eco_hold, eco_vt, finish, GDS, views, pictures, the own checks and the
       signoff command (62 minutes, ``make signoff`` ending with status 0)
     - 

The commits between 4f0f8b7 and 0f76dc8 change no input of synthesis,
floorplan, scan, power grid, global placement or placement, and between
0f310f8 and 0f76dc8 no input of the tree stage, global route, detailed route
or ECO, so a clean checkout of 0f76dc8 builds the same stages from the same
inputs.

Stages
------

::

   synthesis 209 s, floorplan 11 s, scan 8 s, pdn 70 s, global placement 1,148 s, placement 238 s
   STAGE place setup_wns_ps -6.0 hold_wns_ps 13.1 (as release 1.0)
   STAGE cts_before_repair setup_wns_ps -76.9 setup_tns_ps -16102.0 hold_wns_ps -69.2
   STAGE cts setup_wns_ps -76.8 setup_tns_ps -14806.3 hold_wns_ps -4.3        4,478 hold buffers
   STAGE groute setup_wns_ps -35.9 setup_tns_ps -3558.5 hold_wns_ps 3.2        0 overflow, 138 hold buffers
   detailed route markers by iteration: 26,865  3,299  2,192  65  2  2
   eco: 0 clock buffers moved to their loads
   STAGE eco_before setup_wns_ps -24.3 setup_tns_ps -407.2 hold_wns_ps -6.7    53 hold buffers
   ECO reroute markers: 26,693  3,505  2,302  55  4  3  3  0
   STAGE eco setup_wns_ps -1.4 setup_tns_ps -2.9 hold_wns_ps -16.8
   STAGE eco_hold setup_wns_ps -1.4 setup_tns_ps -2.9 hold_wns_ps 6.9           10 hold buffers; route markers 8  1  1  0
   eco_vt: 6 cells took another threshold voltage; 102592 nets keep their wires
   STAGE eco_vt setup_wns_ps 1.1 setup_tns_ps 0.0 hold_wns_ps 6.9

The tree stage took 5 minutes, global route 12, detailed route 28, the ECO
32, eco_hold 15 and eco_vt 10.

The hold miss after the ECO
---------------------------

At 0f310f8 the ECO repaired hold with its 8 ps margin on the extracted wires
and then routed every signal wire again, clock nets included. On the new
wires one scan link fell from above the margin to -16.8 ps at FF, with the
next endpoint at +6.5 ps::

   Startpoint: u_setup/sg_entry[271]_reg
   Endpoint: u_setup/sn_entry[269]_reg
    259.4  259.4   clock network delay (propagated)
     46.7  306.1 v u_setup/sg_entry[271]_reg/QN (SDFHx1_ASAP7_75t_R)
      0.2  306.3 v u_setup/sn_entry[269]_reg/SI (SDFHx1_ASAP7_75t_L)
    319.8  319.8   clock network delay (propagated)
    -21.0  306.9   clock reconvergence pessimism
     -7.1   slack (VIOLATED)

That is eco_vt's result at 0f310f8: it moved the launch register to RVT,
from -16.8 to -7.1 ps, and had no other cell on the path. The link joins the
earliest branch of setup (``sg``) to the latest (``sn``), and nothing but its
own clocks sets its hold. On the same database eco_vt's new clock passes took
it to -4.9 ps (the launch leaf buffer to LVT) and -3.2 ps (the capture gate to
SLVT), and no further step passed its guards, so the fix needed a buffer.
The stage ``eco_hold`` (0f76dc8) repairs hold again on the ECO's extracted
wires and routes only the changed nets: 10 buffers on 9 endpoints, 0 markers,
hold +6.9 ps at FF, with every other wire as the ECO left it.

Hold buffers and clock
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``clean_833f17e``)
     - this run
   * - Hold buffers on the final layout (tree stage + global route + ECO
       stages)
     - 10,643 (10,452 + 157 + 34)
     - 4,679 (4,478 + 138 + 53 + 10)
   * - Balancing delay buffers, clock tree buffers
     - 252, 1,179
     - 176, 1,179 (all SLVT)
   * - Mean register clock arrival, SS / FF (``scripts/clock_skew.tcl``)
     - 468.5 / 296.7 ps
     - 422.1 / 287.4 ps
   * - Core skew, SS / FF
     - 61.3 / 41.3 ps
     - 71.9 / 52.5 ps
   * - SRAM clock pins against the mean, SS
     - 
     - 90.6 to 155.0 ps ahead
   * - Logic cells on the final layout, SLVT share
     - 107,379, 20.2%
     - 101,342, 22.5%
   * - Utilization, placed / final layout
     - 54.53% / 57.63%
     - 54.53% / 56.64%

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      17 chains (the list written by the tree stage)
   clock_skew             PASS      71.9 ps at SS, 52.5 ps at FF; SRAMs 90.6 to 155.0 ps ahead of the mean at SS
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS      SLVT 22.5% of 101,342 logic cells
   floorplan_placed       PASS      utilization 54.53%, every pin on its written row and in its region
   floorplan_final        PASS      utilization 56.64% printed, not judged
   floorplan_cases        PASS      the moved pin, the wrong pin side, the R90 SRAM and the pin region fail
   signoff                PASS
   timing_offset          PASS      setup SS: flow +1.1 ps, sign-off +1.066 ps, offset -0.034 ps
                                    hold FF: flow +6.9 ps, sign-off +6.944 ps, offset +0.044 ps
   timing_offset_case     PASS
   check_views            PASS      723 pins in the GDS; 1,310 port slacks at SS and at FF within 5 ps of sign-off's; the model 40.0 ps (SS) and 23.4 ps (FF) off the netlist at most
   check_views_cases      PASS      the renamed LEF pin and the cut FF Liberty fail

Sign-off
--------

``signoff run signoff/macoma_rast.toml --out build/signoff -j 8 --record``,
from ``scripts/signoff_all.sh``::

   PASS  lock, size, structure, design, bench (16/16), equiv, crossings, coverage, placement,
         grid, lvs (7/7), macros, gatesim (24/24), parasitics, electrical (13/13), slack (36/36),
         corners, power, mutants, ir, rtl, drc (3/3), exceptions, constrained, clocks (16/16),
         sdc, routing (6/6), goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup slack +0.001066 ns (SS func), hold +0.006944 ns (FF func), +0.025332 ns at SS
   slew/func/TT  41.598 ps (at most 60), u_coef_buffer/g_entry[0].spread[78]_reg/CLK
   port_skew/func/SS/clk  0.031926 ns (at most 0.047059)
   drop/VDD  1.52 % at clock_delay_16612128 (405.918, 89.37), drop/VSS  1.1556 %
   power 66.59 mW on the workload (47.95 mW of SRAM, 5.06 mW of clock), wire 612,715 um, cell area 14,332 um2
   mutants 30 of 30 and 19 of 20 in control; coverage 979 of 979 lines, 369 of 369 branches

The lock comparison ran and passed. The equivalence of the final netlist
with the RTL carries the note of record ``equiv_undecided_833f17e`` again
(33 of 42,445 compare points on random cycles). ``runs/signoff.csv`` is this
run's ``--record``. The signoff command took 20 minutes after the own checks'
13.

.. list-table:: Sign-off figures against release 1.0
   :header-rows: 1

   * - Figure
     - release 1.0
     - this run
   * - Setup SS / hold FF (ps)
     - +0.007 / +4.13
     - +1.066 / +6.944
   * - Power (mW): total, clock, sequential, combinational, SRAM
     - 65.89, 4.33, 4.58, 9.03, 47.95
     - 66.59, 5.06, 4.61, 8.96, 47.95
   * - Leakage (mW)
     - 1.33
     - 1.39
   * - Cell area (um2), wire (um)
     - 14,784, 603,497
     - 14,332, 612,715
   * - IR drop VDD / VSS
     - 1.41% / 1.36%
     - 1.52% / 1.16%
   * - Clock-pin slew at TT (ps)
     - 50.1
     - 41.6

Power went up by 0.69 mW although the hold buffers went down by 5,964: the
SLVT clock buffers raised clock power by 0.73 mW, and the longer chains and
fewer hold buffers left the rest about even. The worst IR point moved to an
SLVT balancing buffer in the east.

Not run here: ``signoff run --release`` and ``.ci/run`` (records of their own).
