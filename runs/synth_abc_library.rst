Synthesis: ABC stops on a broken merged library
===============================================

The first synthesis of the RTL as it then stood stopped in technology mapping::

   3.1. Extracting gate netlist of module `\a' to `<abc-temp-dir>/input.blif'..
   ERROR: ABC failed with status B

ABC exited silently in ``&nf``. Yosys converts the Liberty files into one merged
SCL library and caches it under ``$TMPDIR/yosys-liberty-scl-cache-0``. With the
INVBUF file first in the list, the merged file came out at 305,411 bytes instead
of 375,791 and held no usable inverter (``genlib library reader cannot detect
the invertor gate``), so the mapper had nothing to build with. The cache key does
not depend on the order of the files, so a broken entry written by one run is
read by every later run with the same files, ours or another's.

Fix: the flow's Liberty list starts each Vt group with the SIMPLE file, and
synthesis keeps its own cache under ``build/flow/tmp``.

.. list-table::
   :header-rows: 1

   * - Library order
     - Merged SCL
     - ABC
   * - INVBUF, SIMPLE
     - 305,411 bytes
     - status B
   * - SIMPLE, INVBUF
     - 375,791 bytes
     - maps, 38 cells on the 8-bit test adder
   * - SIMPLE first, all 15 files
     - built
     - maps
