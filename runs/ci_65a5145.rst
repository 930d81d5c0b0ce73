CI from a clean clone of 65a5145
================================

CI now stops its flow at global placement and runs the function checks beside
it. We made a fresh ``git clone`` of 65a5145 beside the work tree, linked its
``build/`` to an empty folder, and ran ``.ci/run`` the way CI runs it, in a bare
environment with an empty HOME::

   /usr/bin/time -v env -i PATH="$PATH" HOME=$(mktemp -d) TERM=xterm .ci/run
   ci: 1726 s
   ci: PASS
   Elapsed (wall clock) time (h:mm:ss or m:ss): 28:45.38

The machine was shared the whole time with two other OpenROAD flows at eight
threads each (global placement and global routing of other builds). The load
average, sampled each minute, lay between 7.7 and 15.7, with a mean of 10.7 on
15 cores. On a quiet machine the run will be shorter.

.. list-table:: Parts of the run
   :header-rows: 1

   * - Part
     - Time (s)
     - Result
   * - Function checks (lock, design, bench, mutants, coverage), beside the flow
     - 190
     - PASS, 5 passed; the lock comparison ran
   * - Synthesis
     - 248
     - SLVT 20.1% of 92,282 cells
   * - Floorplan, scan and power grid
     - 95
     - grid connected
   * - Global placement with scan stitching
     - 1,308
     - check_setup clean
   * - Flow checks and early checks, side by side
     - 75
     - ci-flow PASS; early PARTIAL, 5 passed
   * - Whole run
     - 1,725
     - ci: PASS

Global placement is three quarters of the run. Reaching 20 minutes needs a
shorter global placement (its two timing-driven passes and the routability
pass), which was not tried here.

The checks on the globally placed database::

   check_supply: ok   197418 supply pins on VDD and VSS
   check_floorplan: ok   utilization 53.96% within 53.0% .. 56.0%
   check_floorplan: ok   keep-outs of 1.0 um around the SRAMs; 15 cells on an SRAM before legalization (counted, not judged)
   check_floorplan: ok   scan: 17 chains hold all 13597 scan flops
   PASS  constrained  19 of 19 items passed, 73 s
   PASS  sdc          23 of 23 items passed, 74 s
   figures: timed_endpoints=57238 exceptions=8 excepted_endpoints=300 max_delays_ns=0.8

The utilization of 53.96% is that of the netlist the floorplan was sized for.
Placement's port buffers and repair take it to 54.51%, which ``make
check-floorplan`` judged afterwards in the same clone (place stage 230 s), with
no cell in a keep-out and every other item passing as before.

First run
---------

The same run on 98029b8 failed after 31 min 34 s, on one cell of the floorplan
check::

   check_floorplan: FAIL cell g_lane[2].u_lane/_34_ lies in  SRAM u_hiz/g_bank[0].u_bank/u_sram/u_macro

Global placement had left 15 lane cells wholly on SRAMs, the deepest 6.7 um
inside, and detailed placement moves them out. In 65a5145 the check takes
FLOOR_STAGE=global_place from CI, judges only the keep-out blockages there and
counts the cells on the SRAMs. Without it the check is unchanged, so ``make
check-floorplan`` still holds the detailed placement to the halo. Every other
check of that run passed, with the same figures as above.

.. list-table:: Before and after
   :header-rows: 1

   * - CI
     - Flow reached
     - Function checks
     - Wall time
   * - 33a7ff9
     - detailed placement with repair
     - before the flow
     - 43 min
   * - 213ae23 (record ``place_ci_213ae23``)
     - detailed placement with repair
     - before the flow
     - about 50 min
   * - 65a5145
     - global placement
     - beside the flow
     - 28 min 45 s
   * - 20ed6e5 (with the written pin orders)
     - global placement
     - beside the flow
     - 30 min 04 s
   * - 833f17e (the signed-off commit)
     - global placement
     - beside the flow
     - 40 min 07 s, beside a whole signoff run

``make place``, ``make check-floorplan`` and ``make signoff`` give the same
commands as before (``make -n``). Of these only ``make check-floorplan`` was run
after the change, as above; ``make signoff`` was not run.

Run on 20ed6e5
--------------

The same command on a fresh clone of 20ed6e5, which adds the written pin
orders and their check, passed in 30 min 04 s (``ci: 1804 s``). Two 8-thread
flows from synthesis to sign-off shared the machine, with a load average of 15
to 17 on 15 cores. Function checks took 222 s beside the flow, synthesis 284 s,
global placement 1,344 s and the flow and early checks 70 s::

   check_floorplan: PASS
   ci-flow: PASS
   PASS  sdc          23 of 23 items passed, 70 s
   ci: PASS

Run on 833f17e
--------------

On a fresh clone of 833f17e, the commit of record ``clean_833f17e``, the same
command passed in 40 min 07 s (``ci: 2406 s``). A whole ``signoff run
--release`` at eight jobs ran beside it all the time, and global placement
took 1,855 s against 1,308 and 1,344 s in the runs above. Function checks took
252 s, synthesis 302 s and the early checks 117 s::

   check_floorplan: PASS
   ci-flow: PASS
   ci: PASS
