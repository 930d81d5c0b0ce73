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

The picture is the detailed placement of record `place_repair_f5916e7` (RTL of
aa9e259, flow of f5916e7), made by `flow/picture.tcl`: setup in green, the
coefficient buffer in yellow, walker and lanes in cyan and pink, the bank
slices in red in the channels between the mirrored SRAM pairs.

**Status: not signed off.** The RTL is frozen at aa9e259 with its outline
(`doc/spec.rst`, section Floorplan). Placement meets its target; the clock tree
and global route pass without overflow. Detailed routing does not converge
yet (21,265 markers after eight iterations), so there is no routed database,
GDS, view or whole `signoff run`. Figures below are from commit 6e5bd4e and
earlier, each with its run.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -9.5 ps, TNS -0.19 ns, hold +11.4 ps, ideal clocks | `place_repair_f5916e7` |
| Clock tree | setup at SS, hold at FF | setup -83.6 ps, hold +2.5 ps after 13,348 hold buffers | `cts_f5916e7` |
| Global route | no overflow | 0 overflow after 16 rip-up rounds (4 minutes) at a layer adjustment of 0.15; setup -86.1 ps, TNS -9.29 ns, hold -36.4 ps on global-route parasitics after repair_design | `groute_e490d7a` |
| Detailed route | no marker | 21,265 markers after eight iterations, stopped in the ninth | `droute_e490d7a` |
| Size | about 50,000 placed cells | 92,290 synthesized cells at four lanes; 110,391 placed cells (6,436 taps aside) after the tree, the scan_en tree and the global route repairs | `place_repair_f5916e7`, `groute_e490d7a` |
| Outline (frozen) | 4:1, 54% utilization | core 436.32 x 104.22 um, die 442.80 x 110.70 um, 54.48% placed, 58% after global route repair | `place_repair_f5916e7`, `groute_e490d7a` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | bench `test=workload` at b167a21 |
| Quad latency | at most 7 cycles | 6 | bench `test=latency` at b167a21 |
| Update visibility | at most 6 cycles | 4 | bench `test=visibility` at b167a21 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` at 40a31f2, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 28 of 30 (93.3%), 19 of 20 (95%) | `signoff --only mutants` at b167a21 |
| SLVT share | at most 32% of cells | 20.1% at synthesis | synthesis of aa9e259 |
| Skew, IR drop, DRC, LVS | as the limits give | not run on the full design | |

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
- Placement meets its target (record `place_repair_f5916e7`).
- Sign-off configuration for the routed design: on the placed database,
  structure and crossings pass (7 of 7 each).

Open:

- Detailed routing does not converge on the first full placement: 100,186
  markers after the first iteration, 21,265 after the eighth, shorts on M3
  leading, 15 to 21 minutes an iteration; the ninth printed nothing for two
  hours and the run was stopped (record `droute_e490d7a`). The stage is now
  capped to stop after iteration 5, six in all (the ECO after iteration 3) for a dirty first pass, which
  has not been run to its end. ECO, fill, GDS, views, gate-level runs on the
  final netlist, the scan shift and skew checks on the routed design, the
  whole `signoff run` in both modes and `make signoff` from a clean checkout
  are therefore not made. A clean clone ran `make signoff` through synthesis,
  placement, the clock tree and global route with figures equal to the
  records (CTS -83.6 ps, global route -86.1 ps); its uncapped detailed route
  was stopped, and the capped one started from it at the end of the session.
- Where the markers are: a run stopped after iteration 1 put a third of its
  29,347 marker places around the 20 um control channel (x = 300 to 340 um),
  then in three of the four pair channels, and about 1,000 to 1,500 in each
  20 um of setup and walker (record `droute_e490d7a`). The control channel's
  logic and buses are the first thing to spread at placement.
- Timing on global-route parasitics: -86.1 ps setup (register read mux, tile
  output clock gate, coefficient buffer corners) and -36.4 ps hold, left to
  the ECO stage.
- The global route stage used to lose a nanosecond to detours at a layer
  adjustment of 0.25 (78 rip-up rounds); it now uses 0.15 (record
  `groute_e490d7a`). It also builds the `scan_en` tree (1,294 buffers) and does
  every repair before the router starts, which ended the incremental router's
  crash of record `groute_f5916e7`.
- Hold repair after the tree adds 13,348 buffers, since almost every register
  sits behind a clock gate and the gated branches are balanced by delay
  buffers after the builder.
- Three mutants survive (a Booth correction row in setup, one carry bit of
  the buffer's depth compressor, and bank 1's SRAM enable stuck on), and need
  better tests or a proof that they change no output.
- The bench check takes 46 to 80 s with its Verilator build, against 40 s; the
  runs themselves take about 6 s together.
- The planned size of 50,000 cells is too low: four lanes synthesize to about
  92,000 cells, mostly setup (40,000) and the coefficient buffer (16,000), so
  LANES stays 4 (`runs/lanes_decision.rst`).
- The walker's take path still sums its row steps from the selected buffer
  entry (-2.3 ps after the place-stage repair); a version with the steps kept
  in each entry passed the walker unit bench and is not in the RTL.
- Weaknesses from earlier back-end runs: scan stitching can leave a tie net
  under a `scan_out` port's name (partial placement only), the clock trunk is
  not pinned to M6 and M7, and the only routed skew (partial placement) was
  94.5 ps at SS against 80 ps.

## Use

Tools: `signoff` (the project's sign-off, installed), Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, rumur (Debian, for `make model` only),
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,mutants,coverage`, the flow through detailed placement with check_setup, constraint, floorplan and SLVT checks, and `signoff run --early` on the placed database |
| `make signoff` | every stage to GDS and the views (`flow/backend.mk`), then `scripts/signoff_all.sh`: the whole `signoff run` and the own checks (scan shift, clock skew, four-state run, SLVT share, floorplan, and each check on its bad case), summed up in `build/signoff_all/summary.txt`; hours, outside CI |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
