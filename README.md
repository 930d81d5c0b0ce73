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

**Status: not signed off.** The placed design meets the placement target. The
clock tree and global route have run on it; detailed routing, GDS and a whole
`signoff run` have not been made yet, so the RTL is not frozen.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -9.5 ps, TNS -0.19 ns, hold +11.4 ps, ideal clocks | `place_repair_f5916e7` |
| Clock tree | setup at SS, hold at FF | setup -83.6 ps, hold +2.5 ps after 13,348 hold buffers | `cts_f5916e7` |
| Global route | no overflow | 0 overflow after 29 rip-up iterations; -533 ps before repair on global-route parasitics, -10.3 ps after setup repair on placement estimates; the stage then crashed in the incremental router | `groute_f5916e7` |
| Size | about 50,000 placed cells | 92,290 synthesized cells at four lanes; 109,102 after the tree and its repairs | `place_repair_f5916e7`, global route stage |
| Outline | 4:1, 54% utilization | core 436.32 x 104.22 um, die 442.80 x 110.70 um, 54.48% placed, 57% after the tree | `place_repair_f5916e7`, `cts_f5916e7` |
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

- Detailed routing, ECO, fill, GDS, views and the whole `signoff run` are not
  done. The global route stage reached no overflow twice, but its repair did
  not finish: on global-route parasitics it printed no iteration in 10
  minutes and was stopped, and on placement estimates it reached -10.3 ps and
  the following incremental route crashed (signal 11 in
  `GlobalRouter::addDirtyNet`, record `groute_f5916e7`). A third attempt, with
  setup repair keeping existing buffers, crashed at the same place.
- Timing after the tree: -83.6 ps at SS with propagated clocks, and -533 ps on
  global-route parasitics before repair. The worst paths run from the bank
  slices in the SRAM channels to the tile output, whose wires detour around
  the congested channels.
- Hold repair after the tree adds 13,348 buffers, since almost every register
  sits behind a clock gate and the gated branches are balanced by delay
  buffers after the builder.
- `scan_en` reaches routing as one net of 13,678 pins, because case analysis
  holds it in both modes and no repair sees it. The ECO stage now buffers it;
  the place stage should.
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
