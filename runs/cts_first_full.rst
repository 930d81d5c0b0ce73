Clock tree on the first full placement: repair stalls against a 394 ps miss
============================================================================

The first placement of the whole RTL (12,638 scan flops on ``clk``, 85 clock
gates, eight SRAMs, placement WNS -342 ps at SS) went through the clock tree
stage. The builder took the eight trunk taps and every gated net::

   [INFO CTS-0001] Running TritonCTS with user-specified clock roots: clock_trunk_4_0 ... (93 roots)
   clock balance round 1: target 588.2 ps, 39 delay buffers added
   clock balance round 2: target 588.2 ps, 58 delay buffers added
   clock balance round 3: target 588.2 ps, 198 delay buffers added
   clock balance round 4: target 588.2 ps, 50 delay buffers added
   STAGE cts_before_repair setup_wns_ps -394.2 setup_tns_ps -281419.2 hold_wns_ps -77.7

Almost every register here sits behind a clock gate, so the taps' free nets
hold only a few hundred registers. Setup repair then printed its first line
and made no move in 35 minutes::

   0* | 0 | 0 | 0 | 0 | 0 | +0.0% | -394.249 | -127906.0 | -281418.4 | 1648 | u_setup/u_plane_gate/u_icg/ENA

The worst endpoint is a clock gate's enable, whose check sees the gate's early
clock against data launched from the leaves, and the next are setup datapath
registers at -385 ps, which buffering cannot close. We stopped the run. Fix:
setup repair at this stage is capped at 300 iterations, and the rest is left
to global route.

.. list-table::
   :header-rows: 1

   * - Point
     - WNS SS (ps)
     - TNS SS (ns)
     - Hold WNS (ps)
     - Hold buffers
     - Skew SS / FF (ps)
   * - before repair
     - -394.2
     - -281.4
     - -77.7
     - 0
     -
   * - after repair, capped
     - -179.7
     - -80.4
     - -8.7
     - 13,750
     - 66.6 / 36.8

Skew is from placement parasitics, by the project's clock skew check (SS:
479.8 to 546.4 ps, mean 513.5 ps). The SRAM clock pins landed between 6 ps
before and 25 ps after the mean; they hang one stage above their slice's
leaf, but the balancing delays that branch too, so the lead over the slice is
not measured yet. Hold repair found 9,624 endpoints, and the worst left over are scan
inputs fed straight from the previous flop's QN across two branches.
The picture from flow/backend_picture.tcl (build/backend/clock.png) shows the
trunk along the centre line and the tap trees.
