Synthesis: Yosys' own parser stops on a constant function
=========================================================

Setup's adder-tree planning moved into a constant function with integer
arrays, and the Verilog front end of Yosys stopped::

   rtl/macoma_setup.v:458: ERROR: Unsupported language construct in constant function
   rtl/macoma_setup.v:537.47-537.56: ... called from here.

The construct is plain Verilog-2005, so the flow now elaborates with
``read_slang`` (built into Yosys) with ``--keep-hierarchy`` and
``--ignore-assertions``. Slang makes a module of every instance, which keeps
each unit's cells under its own prefix as before. The stall copies
(``u_setup/stall_west_reg``, ``stall_east_reg``, ``u_walker/stall_reg``, one in
each lane) and both stages of all five synchronizers survive by name.

.. list-table::
   :header-rows: 1

   * - Front end
     - Result
     - Cells (LANES = 4)
   * - read_verilog -sv
     - stops at macoma_setup.v:458
     - 
   * - read_slang
     - elaborates
     - 95,301
