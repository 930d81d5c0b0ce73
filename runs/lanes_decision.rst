Lane count at the first synthesis
=================================

The first synthesis of the whole design (run ``place_first_full``) counted the
cells of each unit with four lanes, scan-swappable flops and the RTL's clock
gates, before placement repair:

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells
     - Flops
     - Plan (cells)
   * - setup with reciprocal
     - 40,157
     - 5,816
     - 22,000
   * - coefficient buffer
     - 13,201
     - 2,666
     - 3,000
   * - walker
     - 6,918
     - 903
     - 2,500
   * - lanes, four
     - 18,828
     - 124
     - 10,000
   * - HiZ control, queue, slices, tile output
     - 15,116
     - 2,694
     - 10,900
   * - APB bridge, registers, reset synchronizers
     - 2,678
     - 518
     - 2,500
   * - total
     - 96,935
     - 12,721
     - 51,000

Four lanes land at almost twice the plan's 50,000 cells, and eight lanes would
add about 19,000 more, so LANES stays 4. Two lanes are ruled out because a quad
would take two cycles and cap throughput at 0.5 quads a cycle. No function was
cut. The planned size is corrected to about 100,000 cells, which the
specification's ceiling in the limits (cells = 100,000) still covers at
synthesis. The main excess is setup's shared multiplier trees and pipeline
registers and the coefficient buffer's four entries of 690 bits. Since this run
the lanes have moved their corner sums into the buffer, which took the
buffer, walker and lanes from about 31,600 to 30,500 cells in a synthesis of
that cluster alone; the full design has not been synthesized with it yet.

At four lanes the bench's sustained workload gives 0.9689 quads a cycle (bench
``test=workload`` at commit 88af0ed), against 0.85.
