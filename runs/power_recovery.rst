Workload power for release 1.1: balancing chains and threshold voltage recovery
================================================================================

The release 1.1 candidate of record ``clean_0f76dc8`` read 66.59 mW on the
workload at TT in sign-off, 0.69 mW above release 1.0's 65.89 mW, while the
release target is to come in below release 1.0. This record gives where that
power went, the attempts made on it and how each was judged.

Where the power went
--------------------

From sign-off's power by instance of record ``clean_0f76dc8`` (its
``instances.tsv``), grouped by cell and name:

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Power (mW)
   * - SRAMs (sign-off's macro figure)
     - 8
     - 47.95
   * - clock network (sign-off's clock figure)
     - 
     - 5.06
   * - of which balancing delay buffers, BUFx12 SLVT
     - 176
     - 1.21
   * - registers, LVT (internal power 4.06 mW)
     - 13,308
     - 4.50
   * - SLVT data cells and data buffers (leakage 0.24 mW)
     - 21,399
     - 3.71
   * - leakage of all standard cells
     - 
     - 0.36

Of the 176 delay buffers, 101 drove a whole net, because the balancing put a
chain at the root of the early net; the rest drove one pin each and could be
a smaller buffer.

How the attempts were judged
----------------------------

- At the tree stage, the clock group of OpenROAD's ``report_power`` at TT with
  placement parasitics and the timer's default activities (record
  ``cts_branch_stitch``). It ranks tree variants; it overstates differences
  against sign-off by about half (1.12 against 0.73 mW between release 1.0
  and run 8).
- On the routed layout, OpenROAD's ``report_power`` at TT with the flow's
  extracted parasitics and the workload's activity as sign-off annotated it
  on the final netlist of record ``clean_0f76dc8``. On that final layout it
  gave 5.06 mW of clock, 4.61 mW of sequential and 8.94 mW of combinational
  power against sign-off's 5.06, 4.61 and 8.96 mW. It was run on the
  ``eco_vt`` databases below, whose nets are those of that netlist. Neither
  estimate is kept as a script in the repository; only sign-off's figure
  judges the target.

Attempts
--------

1. LVT leaf buffers under the SLVT tree (run 10 of record
   ``cts_branch_stitch``): the slower leaves took 37 more delay buffers to
   balance and raised the clock group's estimate from 5.88 to 5.96 mW. Not
   kept.
2. Balancing chains (runs 11 and 12 of record ``cts_branch_stitch``): each
   delay buffer inserted at a single pin is now found as that pin's driver,
   and each chain for a whole subtree goes in front of the input of the clock
   gate or clock buffer that drives it, in BUFx4 buffers. The clock group's
   estimate fell from 5.88 to 5.34 mW at the same balancing target, and the
   tree stage's hold buffers from 4,478 to 3,767. Kept in ``flow/cts.tcl``.
3. Threshold voltage recovery on the routed layout (``flow/eco_vt.tcl``):
   registers from LVT to RVT and SLVT data cells to LVT, then LVT data cells
   to RVT, wherever every pin keeps 40 ps of setup at SS and 10 ps of hold at
   FF, with swaps taken back where an endpoint falls below 20 ps of setup or
   10 ps of hold. Judged on the ``eco_hold`` database of record
   ``clean_0f76dc8`` in scratch runs of the stage:

.. list-table::
   :header-rows: 1

   * - Version
     - Swaps kept
     - Setup / hold after eco_vt (ps)
     - Sequential, combinational, clock (mW)
     - Logic and clock (mW)
   * - no recovery (the stage of record ``clean_0f76dc8``)
     - 0
     - +1.1 / +6.9
     - 4.61, 8.94, 5.06
     - 18.61
   * - first pass; an endpoint that fell got its whole fan-in cone back
     - 12,008
     - +1.1 / +7.1
     - 4.50, 8.81, 5.05
     - 18.36
   * - first pass; three rounds by path, then by cone
     - 17,522
     - +1.1 / +6.8
     - 4.49, 8.67, 5.05
     - 18.21
   * - both passes (kept)
     - 25,335
     - +1.1 / +6.6
     - 4.49, 8.62, 5.05
     - 18.16
   * - both passes, setup floor 10 ps and candidates from 20 ps
     - 24,242
     - +1.1 / +6.6
     - not estimated
     - 

Taking cones back from the first round gave back half of the swaps, since a
wide cone (a lane's minimum and maximum compare) shows only one path a round;
three rounds by path first kept 5,514 more. A lower setup floor let more
cells in at first but lost more to the cones, and kept fewer. Registers gain
little (0.12 mW) because their clock pin's internal power is nearly the same
in LVT and RVT; the combinational cells gain 0.32 mW, mostly SLVT leakage
and internal power.

The first of these scratch runs also showed that the database escapes the
slashes and brackets of the flat netlist's names where the timer does not:
until the names were made alike, clock buffers were not known as clock cells
(28,875 candidates against 28,103), a leaf buffer went to LVT, and its
registers' hold fell by 3.5 ps with no swapped cell on their paths.

Result
------

Both kept changes were built together from a clean checkout (record
``clean_7c59b05``), and sign-off read 65.56 mW on the workload, 0.33 mW below
release 1.0 and 1.03 mW below the candidate:

.. list-table::
   :header-rows: 1

   * - Figure (mW, sign-off)
     - release 1.0
     - ``clean_0f76dc8``
     - ``clean_7c59b05``
   * - Total
     - 65.89
     - 66.59
     - 65.56
   * - Clock
     - 4.33
     - 5.06
     - 4.50
   * - Sequential
     - 4.58
     - 4.61
     - 4.49
   * - Combinational
     - 9.03
     - 8.96
     - 8.62
   * - Leakage
     - 1.33
     - 1.39
     - 1.26
   * - SRAMs
     - 47.95
     - 47.95
     - 47.95

On that layout eco_vt kept 26,263 swaps; the registers are 7,817 RVT, 5,513
LVT and 267 SLVT, and the SLVT share of the logic cells fell from 22.5% to
12.7%. The clock fell by 0.56 mW, where the tree-stage estimate, with
default activities and placement wires, had given 0.54 mW; the registers and
combinational cells fell by 0.46 mW, as the estimate on the candidate's
database had given. The price is margin where it was large: port slacks at
SS fell by up to 95 ps (integration notes, section Views). Hold at FF ended
at +6.201 ps against +6.944 ps; in eco_vt the recovery took the flow's hold
from +8.0 to +7.6 ps and the setup pass, which took the ECO's -4.1 ps of
setup to +1.1 ps with faster cells, from +7.6 to +6.2 ps.
