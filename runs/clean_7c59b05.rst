make signoff from a clean checkout for release 1.1
==================================================

The clean checkout of record ``clean_0f76dc8`` (a ``git clone`` beside the
work tree, laid beside the locked limits so that the lock comparison ran,
``build/`` linked to a folder of its own, OpenROAD at eight threads) was
moved forward twice more. At each move ``make`` kept the stages whose inputs
had the same content and rebuilt the rest:

.. list-table::
   :header-rows: 1

   * - Commit
     - Stages built there
     - Why the checkout moved on
   * - 4f0f8b7
     - synthesis to placement (record ``clean_0f76dc8``)
     - 
   * - 38e5e14
     - tree stage, global route, detailed route, ECO and eco_hold
       (``make eco_hold``, 22:25 to 23:50)
     - the tree stage's balancing chains changed (runs 11 and 12 of record
       ``cts_branch_stitch``) and the ECO stages' shared code moved to
       ``flow/eco_setup.tcl``; eco_vt's power recovery was still being
       judged on record ``clean_0f76dc8``'s database (record
       ``power_recovery``)
   * - 7c59b05
     - eco_vt, finish, GDS, views, pictures, the own checks and the signoff
       command (``make signoff SIGNOFF_ARGS=--record``, 23:55 to 00:42,
       ending with status 0)
     - 

The commits between 4f0f8b7 and 7c59b05 change no input of synthesis,
floorplan, scan, power grid, global placement or placement, and 7c59b05
changes no input of the stages before eco_vt against 38e5e14, so a clean
checkout of 7c59b05 builds the same stages from the same inputs.

Stages
------

::

   placement as record clean_0f76dc8 (setup -6.0 ps, hold +13.1 ps, ideal clocks)
   clock balance: target 483.1 ps, 77 + 93 + 48 + 26 delay buffers (233 BUFx4, 11 BUFx12)
   STAGE cts_before_repair setup_wns_ps -88.0 setup_tns_ps -18924.2 hold_wns_ps -70.7
   STAGE cts setup_wns_ps -88.2 setup_tns_ps -19317.0 hold_wns_ps -5.4        3,767 hold buffers
   STAGE groute setup_wns_ps -35.4 setup_tns_ps -3493.0 hold_wns_ps 0.4       0 overflow, 120 hold buffers
   detailed route markers by iteration: 26,945  3,534  2,455  70  4  3
   STAGE eco_before setup_wns_ps -15.8 setup_tns_ps -409.4 hold_wns_ps -21.7  85 hold buffers
   ECO reroute markers: 27,264  3,438  2,359  69  6  5  5  0
   STAGE eco setup_wns_ps -4.1 setup_tns_ps -6.0 hold_wns_ps -3.8
   STAGE eco_hold setup_wns_ps -4.1 setup_tns_ps -6.0 hold_wns_ps 8.0         17 hold buffers; route markers 17  1  1  0
   eco_vt: power recovery pass 1 swapped 28,183 cells, kept 18,259 after five rounds
   eco_vt: power recovery pass 2 swapped 12,041 cells, kept 8,004 after four rounds
   eco_vt: power recovery keeps 26,263 swaps
   STAGE eco_vt_recovered setup_wns_ps -4.1 setup_tns_ps -5.4 hold_wns_ps 7.6
   eco_vt: 4 cells took another threshold voltage; 101979 nets keep their wires
   STAGE eco_vt setup_wns_ps 1.1 setup_tns_ps 0.0 hold_wns_ps 6.2

The tree stage took 5 minutes, global route 10, detailed route 25, the ECO
30, eco_hold 14 and eco_vt 3.

Hold buffers and clock
----------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.0 (``clean_833f17e``)
     - ``clean_0f76dc8``
     - this run
   * - Hold buffers on the final layout (tree stage + global route + ECO
       stages)
     - 10,643 (10,452 + 157 + 34)
     - 4,679 (4,478 + 138 + 53 + 10)
     - 3,989 (3,767 + 120 + 85 + 17)
   * - Balancing delay buffers, clock tree buffers
     - 252, 1,179
     - 176, 1,179
     - 244 (233 BUFx4, 11 BUFx12), 1,179
   * - Mean register clock arrival, SS / FF (``scripts/clock_skew.tcl``)
     - 468.5 / 296.7 ps
     - 422.1 / 287.4 ps
     - 416.2 / 282.1 ps
   * - Core skew, SS / FF
     - 61.3 / 41.3 ps
     - 71.9 / 52.5 ps
     - 64.5 / 46.5 ps
   * - SRAM clock pins against the mean, SS
     - 
     - 90.6 to 155.0 ps ahead
     - 58.2 to 149.0 ps ahead
   * - Registers LVT / RVT / SLVT
     - 
     - 13,308 / 21 / 268
     - 5,513 / 7,817 / 267
   * - Logic cells on the final layout, SLVT share
     - 107,379, 20.2%
     - 101,342, 22.5%
     - 100,729, 12.7%
   * - Utilization, placed / final layout
     - 54.53% / 57.63%
     - 54.53% / 56.64%
     - 54.53% / 56.50%

Own checks (``build/signoff_all/summary.txt``)::

   scan_shift             PASS      17 chains (the list written by the tree stage)
   clock_skew             PASS      64.5 ps at SS, 46.5 ps at FF; SRAMs 58.2 to 149.0 ps ahead of the mean at SS
   backend_cases          PASS
   four_state             PASS
   vt_share_final         PASS      SLVT 12.7% of 100,729 logic cells
   floorplan_placed       PASS      utilization 54.53%, every pin on its written row and in its region
   floorplan_final        PASS      utilization 56.50% printed, not judged
   floorplan_cases        PASS
   signoff                PASS
   timing_offset          PASS      setup SS: flow +1.1 ps, sign-off +1.095 ps, offset -0.005 ps
                                    hold FF: flow +6.2 ps, sign-off +6.201 ps, offset +0.001 ps
   timing_offset_case     PASS
   check_views            PASS      1,310 port slacks at SS and at FF within 5 ps of sign-off's; the model 43.0 ps (SS) and 24.3 ps (FF) off the netlist at most
   check_views_cases      PASS

Sign-off
--------

``signoff run signoff/macoma_rast.toml --out build/signoff -j 8 --record``,
from ``scripts/signoff_all.sh``::

   PASS  lock, size, structure, design, bench (16/16), equiv, crossings, coverage, mutants,
         lvs (7/7), placement, grid, power, parasitics, electrical (13/13), slack (36/36),
         corners, gatesim (24/24), macros, ir, rtl, drc (3/3), exceptions, constrained,
         clocks (16/16), sdc, routing (6/6), goals
   N/A   frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS macoma_rast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

   setup slack +0.001095 ns (SS func), hold +0.006201 ns (FF func), +0.016864 ns at SS
   slew/func/TT  43.785 ps (at most 60)
   port_skew/func/SS/clk  0.025914 ns (at most 0.047059), FF 0.017023 ns
   drop/VDD  1.501 % at clock_delay_21812180 (405.918, 89.37), drop/VSS  1.1409 %
   power 65.56 mW on the workload (47.95 mW of SRAM, 4.50 mW of clock), wire 611,145 um, cell area 14,268 um2
   mutants 30 of 30 and 19 of 20 in control; coverage 979 of 979 lines, 369 of 369 branches

The lock comparison ran and passed. The RTL check carries the note of record
``equiv_undecided_833f17e`` again (33 of 42,445 compare points on random
cycles). ``runs/signoff.csv`` is this run's ``--record``. The signoff
command took 21 minutes after about 11 of the own checks.

.. list-table:: Sign-off figures against release 1.0 and the candidate
   :header-rows: 1

   * - Figure
     - release 1.0
     - ``clean_0f76dc8``
     - this run
   * - Setup SS / hold FF (ps)
     - +0.007 / +4.13
     - +1.066 / +6.944
     - +1.095 / +6.201
   * - Power (mW): total, clock, sequential, combinational, SRAM
     - 65.89, 4.33, 4.58, 9.03, 47.95
     - 66.59, 5.06, 4.61, 8.96, 47.95
     - 65.56, 4.50, 4.49, 8.62, 47.95
   * - Leakage (mW)
     - 1.33
     - 1.39
     - 1.26
   * - Cell area (um2), wire (um)
     - 14,784, 603,497
     - 14,332, 612,715
     - 14,268, 611,145
   * - IR drop VDD / VSS
     - 1.41% / 1.36%
     - 1.52% / 1.16%
     - 1.501% / 1.14%
   * - Clock-pin slew at TT (ps)
     - 50.1
     - 41.6
     - 43.8

Power fell by 1.03 mW against the candidate and by 0.33 mW against release
1.0: the clock by 0.56 mW (the BUFx4 chains), the combinational cells by
0.34 mW and the registers by 0.12 mW (eco_vt's recovery). Hold at FF came out
0.7 ps lower than the candidate's, still 0.7 ps above eco_vt's goal of
+5.5 ps: eco_vt's setup pass took the ECO's -4.1 ps to +1.1 ps by faster
cells, which cost hold. The worst IR point on VDD is again a balancing delay
buffer in the east, now at 1.501%.

Not run here: ``signoff run --release`` and ``.ci/run`` (record
``release_604fca9``).
