Scan shift on the first clock tree: a chain list from a later placement
=======================================================================

The scan shift simulation ran on the netlist written from the first full
clock tree (build/backend/cts.odb, from the placement of 18:59) with the
chain list that the placement stage keeps at build/flow/scan_chains.txt::

   chain 0: FAIL 71 of 129 bits lost or moved, first at cycle 853
   ...
   chain 15: FAIL 61 of 129 bits lost or moved, first at cycle 856
   chain 16: 83 flops, 898 bits shifted through
   scan_shift: FAIL 16 of 17 chains

The list gave 851 and 852 flops a core chain, while the database's chains hold
789 to 791: placement had run again in the meantime, on a new synthesis, and
rewritten the list. The APB chain was the same in both and passed. Tracing
each chain from its scan_in port through the database (SI pins, and the
buffers and inverters that repair put on the scan nets) gave the database's
own list, and with it every chain passed::

   chain 0: 789 flops, 130 bits shifted through
   ...
   chain 16: 83 flops, 836 bits shifted through
   scan_shift: PASS 17 chains

Fix: the clock tree target copies the chain list beside its database, with
both in its input hashes, and the scan shift target reads that copy, so a
later placement run can no longer pair a new list with an old layout.

.. list-table::
   :header-rows: 1

   * - Chain list
     - Core chains
     - Passed
   * - build/flow/scan_chains.txt, rewritten after the tree's placement
     - 851 or 852 flops
     - 1 of 17
   * - traced from build/backend/cts.odb
     - 789 to 791 flops
     - 17 of 17

The simulation takes Icarus about four minutes at 120,219 instances, taps included. Clock
delays are zero in it; a second run with a 1-unit clock-to-Q in every flop
model gave the same failures, so they were not a race in the clock tree.
