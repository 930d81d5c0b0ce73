Clock tree on the repaired placement of f5916e7
===============================================

The clock tree stage ran on the placement of record
``place_repair_f5916e7`` (-9.5 ps with ideal clocks). The trunk has eight
taps, the local trees hang below them and below every clock gate, and four
rounds of skew balancing added 83, 94, 109 and 24 delay buffers against a
latest register arrival of 576.5 ps at SS. With the tree's arrivals::

   STAGE cts_before_repair setup_wns_ps -74.2 setup_tns_ps -17566.9 hold_wns_ps -65.5

The worst setup endpoint was the enable of the tile port's clock gate
(``u_hiz/u_tile_output/u_port_gate/u_icg/ENA``, -74.2 ps), then the lanes'
``full`` and ``max_code`` flops (-65.0 and -62.9 ps). The worst hold endpoints
were setup's pin register (``port_entry``, -65.5 ps at FF), whose clock
arrives after the mean arrival from which the input budgets count.

Setup repair printed its first line and then no iteration for 11 minutes,
as on the first full placement, and the run was stopped as stalled. The same
database, saved before repair (``cts_balanced.odb``), was then repaired in a
separate session with ``-skip_gate_cloning -verbose``, which prints every
move: it made about one move a second, -74.2 to -41.6 ps in 76 iterations and about -47 ps after 326 (the
worst endpoint moved into setup's plane and multiplier registers). Without
``-verbose`` the tool prints a line only now and then, so the quiet run may
well have been moving at that pace too; which of gate cloning and the quiet
printing explains the 11 minutes was not settled. Setup repair was moved to
the global route stage, without gate cloning, and the clock tree stage now
repairs design rules and hold only::

   [INFO RSZ-0046] Found 9667 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 13348 hold buffers.
   STAGE cts setup_wns_ps -83.6 setup_tns_ps -17349.7 hold_wns_ps 2.5
   Design area 26077 um^2 57% utilization.

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS (ps, SS)
     - Hold WNS (ps, FF)
     - Area (um2)
   * - before repair
     - -74.2
     - -65.5
     - 25,100
   * - after design and hold repair
     - -83.6
     - +2.5
     - 26,077

The 13,348 hold buffers are the open cost of this tree: almost every register
sits behind a clock gate, the gated branches are balanced by delay buffers
after the builder, and the input registers see the full spread against the
mean arrival.
