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

The picture is the detailed placement of run `place_first_full` (record in
`runs/place_first_full.rst`), made by `flow/picture.tcl`: setup in green, the
coefficient buffer in yellow, walker and lanes in cyan and pink, the bank
slices in orange between the mirrored SRAM pairs.

**Status: not signed off.** The design is placed and globally routed, not
detail-routed. The best placed timing at SS misses the period by 277 ps
(`place_ci_213ae23`, the CI flow from a clean checkout of commit 213ae23). No `signoff run` of the whole design
has been made yet.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Clock | 1.0625 GHz (941.18 ps) at SS, 5% OCV | WNS -276.9 ps, TNS -142.2 ns after detailed placement, ideal clocks | `place_ci_213ae23` |
| Clock tree and global route | no overflow, timing met | 0 overflow, WNS -225.3 ps at SS, hold -6.7 ps at FF, on the first placement | `cts_first_full`, `groute_first_full` |
| Hold | met at SS and FF | +13.1 ps at SS after placement, FF not yet timed | `place_first_full` |
| Size | about 50,000 placed cells | 96,935 synthesized cells (12,489 um2 of standard cells) with four lanes | `place_first_full` |
| Outline | 4:1, 54% utilization | core 439.56 x 105.03 um, die 446.04 x 111.51 um, 54.24% | `place_ci_213ae23` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | bench `test=workload` at c81d1ee |
| Quad latency | at most 7 cycles | 6 | bench `test=latency` at c81d1ee |
| Update visibility | at most 6 cycles | 4 | bench `test=visibility` at c81d1ee |
| SLVT share | at most 32% of cells | 20.9% at synthesis | `place_first_full` |
| IR drop, skew, DRC, LVS | as the limits give | not run | |

The run `place_first_full` was made from the RTL of commit cec677b with the
HiZ units as first committed in 0ad838f. The run `place_second_full` took the
stall, reset, walker and lane fixes and the flow of commit 213ae23: the HiZ
units went from -264 ps to -12 ps, while the coefficient buffer, walker and
setup got worse (records in `runs/`).

## What is closed and what is open

Closed:

- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), review table
  (`doc/design_review.rst`) and model checking (`doc/model_checking.rst`).
- Murphi models of the update credits, the APB handshake and the bank
  pipeline, passing in four settings under `make model` (outside CI).
- The full RTL at four lanes, with unit benches per unit under `tb/unit/`.
- The top-level testbench and reference model: all 16 sign-off bench items
  pass at c81d1ee, with the three goal figures above.
- Synthesis, floorplan, scan flop swap, power grid and placement scripts.

Open:

- Placed timing: -277 ps at best against the placement target of -47 ps. The
  stall and reset paths are fixed; the coefficient buffer's take pointer,
  setup's phase select and the lanes' depth corners still hold the worst slack.
- Mutants now pass (26 of 30 over all modules, 86.7%, at commit 07de599, after
  new bench cases for the first survivors); four survivors remain and need
  better tests.
- The bench runs take about 75 s together, against 40 s.
- The four-state simulation (`scripts/four_state.sh`) fails: the walker's
  lanes-stage valid bit goes unknown once a triangle arrives after the
  post-reset clear, so `tile_valid` is unknown.
- Coverage, gate-level simulation, detailed routing, GDS, hand-off views and
  the whole sign-off run have not been run on the full design. The clock tree
  and global route ran on the first placement (records in `runs/`); detailed
  routing was held back because setup misses by a fifth of the period. The
  routing, ECO, GDS and view scripts (`flow/backend.mk`) were exercised only on
  a partial placement.
- Weaknesses found and not yet fixed: scan stitching can leave a tie net under
  a `scan_out` port's name (two drivers, seen on a partial placement only);
  the clock trunk is not pinned to M6 and M7; the only routed skew, on the
  partial placement, was 94.5 ps at SS against 80 ps; the clock tree's mean
  latency is about 513 ps because almost every register sits behind a clock
  gate; hold repair after the tree added 13,750 buffers.
- The planned size of 50,000 cells is too low: four lanes synthesize to about
  97,000 cells, mostly setup (40,000) and the coefficient buffer (13,000). Eight
  lanes would be further from the plan, so LANES stays 4.

## Use

Tools: `signoff` (the project's sign-off, installed), Yosys with read_slang,
OpenROAD, Verilator 5, Icarus Verilog, rumur (Debian, for `make model` only),
and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`.

| Command | What it does |
|---|---|
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,mutants`, the flow through detailed placement with check_setup, constraint, floorplan and SLVT checks, and `signoff run --early` on the placed database |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make model` | the Murphi models |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
