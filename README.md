# Macoma-RAST

Macoma-RAST is the coarse rasterizer with hierarchical-Z culling of one graphics
processing cluster. It sets up each triangle's edge equations and depth plane,
walks its bounding box in quads of 8x8-pixel tiles with four tile-test lanes,
and drops tiles that lie outside the triangle or behind depth held in an
eight-bank HiZ cache that the render backends keep current. It is one flat hard
macro on ASAP7 with eight `fakeram_256x128` SRAMs, timed at 1.0625 GHz at SS
with 5% OCV, in a 4:1 strip between the primitive engine and the fine
rasterizer.

![Placed design](doc/figures/placed.png)

The picture is the detailed placement of record `groute_1ee5505` (RTL of
aa9e259, flow of 1ee5505), made by `flow/picture.tcl`: setup in green, the
coefficient buffer in yellow, walker and lanes in cyan and pink, the HiZ
control and bank slices in red in the channels between the mirrored SRAM
pairs.

![Routed layout](doc/figures/routed.png)

The routed layout of record `signoff_62092e2` (flow of 62092e2), made by
`flow/backend_picture.tcl`; `doc/figures/clock.png` shows the clock tree of
record `signoff_3c93687`, whose tree stage is unchanged.

**Status: not signed off.** The RTL is frozen at aa9e259 with its outline
(`doc/spec.rst`, section Floorplan). `make signoff` ran from a clean checkout
of 09e710c (record `clean_09e710c`, 3 h 56 min): SIGNOFF OPEN with 22 checks
passed, open routing, LVS, slack, clocks and electrical, the same figures as
record `signoff_3c93687`. The flow of 62092e2 (ECO in two steps and a
threshold-voltage stage, eco_vt) then ran in the work tree's build folder from
that detailed route (record `signoff_62092e2`): SIGNOFF FAIL with 23 checks
passed, and every item of the five failed checks (routing, LVS, slack, clocks,
electrical) passes except one each: "nothing fails under the pending row:
remove the row". Routing has 0 violations and 0 shorts, LVS traces clean,
setup at SS is +0.007 ps, hold +0.8 ps, clock-pin slew at TT 48.8 ps, no pin
over its slew limit. The five rows are now out of `signoff/pending`; the run
that gives the verdict with the emptied list has not been made.
Figures below are from 62092e2 and earlier commits, each with its run.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -6.5 ps, TNS -0.17 ns, hold +12.1 ps, ideal clocks | `groute_1ee5505` |
| Clock tree | setup at SS, hold at FF | setup -70.3 ps, hold -2.2 ps after 11,125 hold buffers | `signoff_3c93687` |
| Global route | no overflow | 0 overflow (19 s); setup -48.7 ps, TNS -6.15 ns, hold -1.2 ps on global-route parasitics | `signoff_3c93687`, `groute_1ee5505` |
| Detailed route | no marker | 5 markers after six iterations; 0 after the ECO's two reroutes of up to 16 iterations | `droute_1ee5505`, `signoff_62092e2` |
| Size | about 50,000 placed cells | 92,282 synthesized cells at four lanes; 110,813 placed cells (6,436 taps aside) after the tree, the scan_en tree and the global route repairs | `signoff_first_pass`, `groute_1ee5505` |
| Outline (frozen) | 4:1, 54% utilization | core 436.32 x 104.22 um, die 442.80 x 110.70 um, 54.51% placed (`scripts/check_floorplan.tcl`, judged); 57.79% on the final layout (printed, not judged) | `groute_1ee5505`, `signoff_62092e2` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | bench `test=workload` at b167a21 |
| Quad latency | at most 7 cycles | 6 | bench `test=latency` at b167a21 |
| Update visibility | at most 6 cycles | 4 | bench `test=visibility` at b167a21 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` at 40a31f2, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (95%) | `signoff --only mutants` at 89351fd |
| SLVT share | at most 32% of cells | 20.1% at synthesis, 19.9% of 108,438 routed logic cells | synthesis of aa9e259, `signoff_62092e2` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 23 passed; the five failed checks fail only on their stale pending rows (since removed), every design item in them passes; not rerun | `signoff_62092e2` (`clean_09e710c`: OPEN, 22 passed) |
| Core clock skew | at most 80 ps | 57.7 ps at SS, 51.2 ps at FF (`scripts/clock_skew.tcl`, mended in 01319ff); 41.6 and 30.3 ps on the layout of 3c93687 | `signoff_62092e2` |
| IR drop, power | as the limits give | IR drop 1.45% (10.1 mV) on VDD, 1.18% on VSS; 65.9 mW on the workload | `signoff_62092e2` |

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface contract (`doc/interface.rst`),
  review table with the second review's five cases (`doc/design_review.rst`)
  and model checking (`doc/model_checking.rst`).
- The second review's cases: the clear drains queued updates before its sweep,
  culling keeps to one depth direction per pass, saturated gradients give the
  whole vertex range, and the contract states the configuration sampling and
  the eight initial credits. Each has a directed bench case.
- Murphi models of the update credits, the APB handshake and the bank pipeline
  (with the draining clear), passing in four settings under `make model`.
- The full RTL at four lanes, with unit benches under `tb/unit/`.
- The top-level testbench and reference model: all 16 bench items pass, with
  coverage at 100% of lines and branches and mutants above both bars.
- The four-state Icarus run (`scripts/four_state.sh`) passes: the coefficient
  buffer read its entries through functions that Icarus did not re-evaluate.
- Placement meets its target (record `groute_1ee5505`: -6.5 ps).
- Routability: the supply stacks take two cuts a level and the guide regions
  are spread instead of squeezed; global route has no overflow and detailed
  route converges (records `groute_1ee5505`, `droute_1ee5505`).
- Scan shift through all 17 chains of the routed netlist passes
  (`scripts/scan_shift.sh`, record `signoff_first_pass`).
- Sign-off configuration for the routed design: on the placed database,
  structure and crossings pass (7 of 7 each).

Open:

- Sign-off: SIGNOFF PASS is not reached on record. Record `signoff_62092e2`
  failed only on the pending rows that its own results made stale; with those
  rows removed the whole `signoff run` has not been run again. Setup at SS
  is met by 0.007 ps, hold at FF by 0.8 ps: the margins are thin.
- The flow of 62092e2 has not run `make signoff` from a clean checkout: the
  clean-checkout run is of 09e710c (record `clean_09e710c`). Record
  `signoff_62092e2` reran from that flow's detailed route in the work tree,
  and its ECO database is the one written before the resizer's
  threshold-voltage pass by the ECO script of a0436d2, which is what the ECO
  script of 62092e2 writes; the ECO stage itself was not rerun with the final
  script.
- The clock tree stage still puts its skew-balancing delay buffers at the root
  of the nets that they delay; the ECO moves the 26 that end far from their
  loads, and core skew rose from 41.6 to 57.7 ps at SS with it (within 80).
- CI (`.ci/run`) passed on a clean clone of 33a7ff9 with an empty HOME and a
  bare environment in 43 minutes. Later commits change the back end, the own
  back-end checks and documents; `make -n ci` parses on a clean clone of
  62092e2, and `.ci/run` was not run again on it.
- Hand-off views (GDS, netlist, abstract LEF, Liberty and SPEF at SS and FF,
  SDC of func and shift at each corner) are built by `flow/views.tcl` into
  `build/backend/views` and are not committed. `make check-views` reads them
  back against sign-off's port slacks (`doc/integration.rst`); the Liberty
  models leave OCV out of their arcs and are estimates at the ports.
- The pin orders for the neighbours are committed in `pins/`, one CSV file for
  each edge, written by `scripts/pin_order.tcl` (Macoma-RAST specification,
  section Pin order). The floorplan places every pin from them, and the floorplan check
  holds the placed pins to them.
- Synthesis stalls when TERM is unset or dumb (Yosys waiting on its ABC
  process); the Makefile sets TERM=xterm. The cause inside the tools is not
  known.
- Hold repair after the tree adds over 10,000 buffers, since almost every
  register sits behind a clock gate and the gated branches are balanced by
  delay buffers after the builder.
- One mutant survives (bank 1's SRAM enable stuck on). Tracing every output
  port over all twelve bench tests found no difference from the unchanged
  RTL, so it looks equivalent, but sign-off's proof did not decide it.
- The bench check takes 46 to 80 s with its Verilator build, against 40 s; the
  runs themselves take about 9 s together.
- The planned size of 50,000 cells is too low: four lanes synthesize to about
  92,000 cells, mostly setup (40,000) and the coefficient buffer (16,000), so
  LANES stays 4 (`runs/lanes_decision.rst`). 110,813 cells are placed after
  the tree and repairs (record `groute_1ee5505`).
- The walker's take path still sums its row steps from the selected buffer
  entry; a version with the steps kept in each entry passed the walker unit
  bench and is not in the RTL.
- Weakness from earlier back-end runs: scan stitching can leave a tie net
  under a `scan_out` port's name (partial placement only).

## Use

Tools: `signoff` (the project's sign-off, installed), Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, rumur (Debian, for `make model` only),
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with check_setup, constraint, floorplan and SLVT checks, and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS and the views (`flow/backend.mk`), then `scripts/signoff_all.sh`: the whole `signoff run` and the own checks (scan shift, clock skew, four-state run, SLVT share, floorplan, the views' read-back, and each check on its bad case), summed up in `build/signoff_all/summary.txt`; hours, outside CI |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
