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

**Status: not signed off.** The RTL is frozen at aa9e259 with its outline
(`doc/spec.rst`, section Floorplan). The full design now routes: detailed
route converges to 13 markers in six iterations (record `droute_1ee5505`).
The first whole `signoff run` on a routed layout (record
`signoff_first_pass`, layout without ECO) failed with 17 checks passed; its
SRAM clock hook-up, the reset pins' shift-mode hold and the trunk's M7 width
are mended in the flow since, and the rebuild with them is the run to read
next. Figures below are from commit 8bb095a and earlier, each with its run.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -6.5 ps, TNS -0.17 ns, hold +12.1 ps, ideal clocks | `groute_1ee5505` |
| Clock tree | setup at SS, hold at FF | setup -70.3 ps, hold -2.2 ps after the hold buffers | `cts` stage of the rebuild after b9cdcd8 |
| Global route | no overflow | 0 overflow (19 s); setup -48.7 ps, TNS -6.15 ns, hold -1.2 ps on global-route parasitics (rebuild after b9cdcd8); -48.9 ps and -2.7 ps in record `groute_1ee5505` | `groute_1ee5505` |
| Detailed route | no marker | 13 markers after six iterations (27,194 after the first), 30 minutes | `droute_1ee5505` |
| Size | about 50,000 placed cells | 92,282 synthesized cells at four lanes; 110,813 placed cells (6,436 taps aside) after the tree, the scan_en tree and the global route repairs | `signoff_first_pass`, `groute_1ee5505` |
| Outline (frozen) | 4:1, 54% utilization | core 436.32 x 104.22 um, die 442.80 x 110.70 um, 54.48% placed, 58% after global route repair | `place_repair_f5916e7`, `groute_e490d7a` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | bench `test=workload` at b167a21 |
| Quad latency | at most 7 cycles | 6 | bench `test=latency` at b167a21 |
| Update visibility | at most 6 cycles | 4 | bench `test=visibility` at b167a21 |
| Coverage | 90% of lines and branches | 100% and 100% | `signoff --only coverage` at 40a31f2, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (95%) | `signoff --only mutants` at 89351fd |
| SLVT share | at most 32% of cells | 20.1% at synthesis, 19.6% of 110,813 routed logic cells | synthesis of aa9e259, `signoff_first_pass` |
| Sign-off | SIGNOFF PASS | SIGNOFF FAIL, 17 passed; failed gatesim, equiv, rtl, routing, power, ir, drc, lvs, slack, clocks, electrical, record | `signoff_first_pass` |
| Core clock skew | at most 80 ps | 101.2 ps at SS, 62.1 ps at FF (`scripts/clock_skew.tcl`) | `signoff_first_pass` |
| IR drop | as the limits give | not run: the workload failed on that netlist | `signoff_first_pass` |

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

- Sign-off. The first whole `signoff run` on a routed layout (record
  `signoff_first_pass`: the detailed route taken straight to fill and GDS,
  since the ECO stage's incremental route crashed) ended SIGNOFF FAIL with 17
  checks passed. Mended in the flow since, and not yet judged by a whole run:
  the SRAM clock pins hung behind the banks' write gates (equivalence, every
  gate-level run, and hence power and IR failed), the reset pins' hold in
  shift mode (-42.8 ps), the ECO's routing (now a whole reroute along the
  repaired guides) and the clock trunk's double width on M7 (M7.W.3, two
  markers). Still open from that run: 13 detailed-route markers (one short of
  `u_setup/port_entry[2]` to a VDD stack on M3), setup -34.7 ps and scan-input
  hold before ECO, four slew pins over 0.32 ns, clock-pin slew at TT up to
  65.5 ps against 60 on 13 pins, clock skew 101.2 ps at SS against 80
  (`scripts/clock_skew.tcl`), and the rtl check, which finds four setup
  registers (`record_e0[39]`, `record_e1[39]`, `s2_negative`, `sp_e2[39]`)
  whose next state differs from the RTL while equivalence of final and
  synthesized netlists finds none; not yet diagnosed.
- `make signoff` from a clean checkout has not run to its end: a clean clone
  reproduced synthesis through global route of the earlier flow; the current
  flow was run stage by stage in one build folder.
- Views (netlist, SPEF and SDC of each mode) are written by `flow/views.tcl`
  in `make signoff`, which has not reached them on the full design yet.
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
| `make signoff` | every stage to GDS and the views (`flow/backend.mk`), then `scripts/signoff_all.sh`: the whole `signoff run` and the own checks (scan shift, clock skew, four-state run, SLVT share, floorplan, and each check on its bad case), summed up in `build/signoff_all/summary.txt`; hours, outside CI |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
