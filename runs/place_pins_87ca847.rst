Placement: pins from the written pin order (flow of 87ca847)
============================================================

From 87ca847 the floorplan places every pin from the pin order files instead
of letting ``place_pins`` choose positions inside each group's region
(Macoma-RAST specification, section Pin order). We reran the flow from the
floorplan through detailed placement (``make place``, 8 threads) on the frozen
netlist to see whether the fixed order costs timing at placement. The baseline
is the previous placement of the same netlist with the pin placer's positions,
whose figures are those of record ``groute_1ee5505`` at placement.

The pins moved by up to a few tens of um within their regions. The triangle
group now runs from 15.18 to 55.31 um in bit order, where the pin placer had
scattered it over 20.12 to 60.25 um, and the update group sits at 49.12 to
61.60 um against 45.47 to 60.25 um before. The placement summaries::

   before (groute_1ee5505)     after (87ca847)
   setup_wns_ps -6.5           setup_wns_ps -6.0
   setup_tns_ps -174.4         setup_tns_ps -176.5
   hold_wns_ps 12.1            hold_wns_ps 13.1
   utilization_pct 54.51       utilization_pct 54.53

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
   * - Setup WNS at SS (ps)
     - -6.5
     - -6.0
   * - Setup TNS at SS (ps)
     - -174.4
     - -176.5
   * - Hold WNS (ps)
     - 12.1
     - 13.1
   * - Global placement routing overflow
     - 7.30 (86 tiles)
     - 2.64 (46 tiles)
   * - Standard cell area (um2)
     - 13,362.7
     - 13,372.1
   * - Worst triangle input path (ps)
     - +237.2
     - +207.3
   * - Worst coefficient output path (ps)
     - +276.8
     - +272.8
   * - Worst tile output path (ps)
     - +235.3
     - +280.2
   * - Worst update input path (ps)
     - +20.2
     - +58.9

The port paths were timed on both placed databases with placement parasitics
and the functional constraints. The triangle, coefficient, tile and update
ports keep at least 58.9 ps of setup slack, and the worst paths remain inside
setup and the lanes. WNS moved by +0.5 ps and TNS by -2.1 ps, which is small
against the placement target of -47 ps, so the fixed order leaves placed
timing where it was.

On the new database the floorplan check passes, including the new row check
that holds all 721 pins to their written edge, layer and offset, and
``make check-floorplan-cases`` fails as it must on each bad case (the moved
pin gives ``FAIL pin tri_data[100] off its row: north edge at 34.812 um on
M5, written north edge at 34.764 um on M5``). ``make ci-flow`` passes, and
``signoff run --early`` on the placed database gives PARTIAL with lock,
placement, exceptions, constrained and sdc passing. The clock tree, routing
and the full sign-off were not rerun with the new pins.
