Back end carried to GDS and views on the partial placement
==========================================================

The full design missed setup by 225 ps at global route, so detailed routing
did not start on it (record groute_first_full). To have routing, fill, GDS,
the hand-off views and the two own checks run once end to end, they ran on
the earlier placement of the RTL with a placeholder HiZ control (71,134
placed cells, 13,101 scan flops, eight SRAMs, record cts_skew_balance). That
placement had a grid of its own making, with M5 straps and no connection to
the SRAMs, and logic with 22 ns ripple chains, so its timing says nothing and
setup repair was left out of each stage for this run.

Detailed route, capped at three iterations::

   [INFO DRT-0199]   Number of violations = 18441.     (iteration 0)
   [INFO DRT-0199]   Number of violations = 41.        (iteration 2)

The first try stopped at once with ``DRT-0255 Maze Route cannot find path of
net clk``: that placement's clk pin stood 15 nm off the M4 track. With the
pin on its track the route ran through.

What each later stage gave:

.. list-table::
   :header-rows: 1

   * - Stage
     - Result
   * - fill
     - 340,022 fillers in the three Vt implants; check_power_grid fails on
       that placement's grid (PSM-0069), whose SRAM supplies are open
   * - GDS
     - 65 cells, the kit's layouts as instances, SRAM as an empty black box
   * - signoff lvs
     - ports and wells pass; 2 shorts, where 41 routing markers were left;
       opens only on the SRAM supplies, which that grid never reached
   * - signoff drc
     - only M6.W.2 (78) and V6.S.1-2-3 (3,872), all on the rows of that
       grid's M8 stripes, where its M5-to-M8 via stacks stand
   * - ECO
     - one hold pass (158 cells changed, 316 nets to route again); the
       incremental detailed route stopped with DRT-1231 on a pin without an
       access point, and the fallback that routes every signal net again was
       still in its single capped iteration (4,217 markers at 80%) when the
       session ended
   * - views
     - SPEF and Liberty at SS and FF, each in its own session, SDC for func
       and shift, netlist and LEF abstract
   * - clock skew, routed
     - SS 94.5 ps (FAIL against 80), FF 57.7 ps; 32 ps at SS on placement
       parasitics before routing and hold repair
   * - scan shift
     - 16 of 17 chains pass; chain 0 reads unknown bits after its flush
       (53 of 129), from two drivers on one name, below

Two faults of the flow showed up and were fixed: extraction needs the rules
file named on every call (RCX-0468), and the fillers must cover each Vt's
implant (DPL-0050 for LVTN). A third was fixed in the clock tree script before
this run: the trunk buffers were named as their nets, which Verilog does not
allow.

Chain 0 is intact in the database: tracing it gives its 813 flops, and at the
end of the simulation every one of them holds a known value. The netlist,
though, has two drivers on ``scan_out[0]``::

   TIELOx1_ASAP7_75t_L _128841_ (.L(scan_out[0]));
   assign scan_out[0] = _014357_;

Stitching moved the port onto the last flop's net, but the tie cell that held
the port low also fed two D pins, so it stayed, and its net kept the port's
name. The netlist writer then gives an internal net and the port one name,
and the simulation sees the tie fight the chain. The full design's clock-tree
netlist has no such tie, and all 17 of its chains shifted cleanly (record
scan_shift_first); the stitching step should still give a tie net that it
leaves behind a name of its own.

Not yet known: whether the routed skew of the full design stays within 80 ps
(66.6 ps at SS on placement parasitics).
