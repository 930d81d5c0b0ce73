# Macoma-RAST

Macoma-RAST is the coarse rasterizer with hierarchical-Z culling of one graphics
processing cluster. It sets up each triangle's edge equations and depth plane,
walks its bounding box in quads of 8x8-pixel tiles with four tile-test lanes,
and drops tiles that lie outside the triangle or behind depth held in an
eight-bank HiZ cache that the render backends keep current. It is one flat hard
macro on ASAP7 with eight `fakeram_256x128` SRAMs, timed at 1.0625 GHz at SS
with 5% OCV, in a 4:1 strip between the primitive engine and the fine
rasterizer.

![Routed layout](doc/figures/routed.png)

The routed layout of record `clean_833f17e`, made by
`flow/backend_picture.tcl`. Setup's logic fills the west half, the eight
SRAMs stand in mirrored pairs to the east with the HiZ bank slices in the
channels between them, and the update pins sit on the east edge. The same
run's placement and clock tree are in `doc/figures/placed.png` and
`doc/figures/clock.png`.

**Status: release 1.0 at 833f17e, SIGNOFF PASS.** `make signoff` from a
clean checkout (record `clean_833f17e`) built every stage from synthesis to
GDS and the hand-off views, with the pins placed from the written pin orders
in `pins/`, and `signoff run` ended `SIGNOFF PASS macoma_rast: 28 passed`,
with `signoff/pending` empty and every own check passing. In the same
checkout, `signoff run --release` ended `SIGNOFF PASS macoma_rast: 29 passed`
(record `release_833f17e`), and `.ci/run` passed on a clean clone of 833f17e.
The checkout was cloned at 03217a4 and moved to 833f17e after its first `make
signoff` stopped on a missing make rule; the commits in between change no
flow stage's input, and every stage up to the ECO was taken as built (the
record gives the details). The RTL is frozen at aa9e259 with its outline
(`doc/spec.rst`, section Floorplan). Figures below come from record
`clean_833f17e` unless a row names another run.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, pending list empty; release bars 29 passed | `clean_833f17e`, `release_833f17e` (also `clean_d2b10f3`, the flow before the pin orders) |
| Setup at SS, hold at FF | met at 1.0625 GHz with 5% OCV | setup +0.007 ps, hold +4.1 ps (hold +16.1 ps at SS) | `clean_833f17e` |
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -6.0 ps, TNS -0.18 ns, hold +13.1 ps, ideal clocks | `clean_833f17e` |
| Clock tree | setup at SS, hold at FF | setup -72.7 ps, hold +3.7 ps after 10,452 hold buffers | `clean_833f17e` |
| Global route | no overflow | 0 overflow; setup -36.7 ps, TNS -3.82 ns, hold -2.2 ps | `clean_833f17e` |
| Detailed route | no marker | 3 markers after six iterations; 0 after the ECO's reroute; sign-off routing 0 violations, 0 shorts, 0 opens | `clean_833f17e` |
| Core clock skew | at most 80 ps | 61.3 ps at SS, 41.3 ps at FF (`scripts/clock_skew.tcl`, and sign-off's own figure); clock-pin slew 50.1 ps at TT against 60 | `clean_833f17e` |
| Size | about 50,000 placed cells | 92,282 synthesized cells at four lanes; 107,379 logic cells on the final layout | `clean_833f17e` |
| Outline (frozen) | 4:1, 54% utilization, die at most 49,018 um2 | die 442.80 x 110.70 um (49,018 um2), core 436.32 x 104.22 um, 54.53% placed (judged); 57.63% on the final layout (printed, not judged) | `clean_833f17e` |
| SLVT share | at most 32% of cells | 20.1% at synthesis, 20.2% of the final logic cells | `clean_833f17e` |
| IR drop, power | at most 3% a rail | 1.41% (9.9 mV) on VDD, 1.36% on VSS; 65.9 mW on the workload, 47.9 mW of it SRAM | `clean_833f17e` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | `clean_833f17e` (bench) |
| Quad latency | at most 7 cycles | 6 | `clean_833f17e` (bench) |
| Update visibility | at most 6 cycles | 4 | `clean_833f17e` (bench) |
| Coverage | 90% of lines and branches | 100% and 100% | `clean_833f17e`, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (95%) | `clean_833f17e`, and in CI |
| CI time | well inside 180 min, aim at 20 | 30 min 04 s on a clean clone of 20ed6e5 with an empty HOME, beside two 8-thread flows (global placement 22 min of it); 40 min 07 s on 833f17e beside a whole signoff run | `ci_65a5145` |

## What is closed and what is open

Closed:

- Release 1.0 at 833f17e: `signoff run --release` passes on the checkout of
  the clean-checkout sign-off (record `release_833f17e`).
- Sign-off from a clean checkout with the written pin orders, as above. A
  second clean-checkout run of the flow before the pin orders and the tree
  fixes (d2b10f3, record `clean_d2b10f3`) also ended SIGNOFF PASS, with the
  figures of record `signoff_62092e2`.
- Pin orders for both neighbours: `pins/macoma_rast.<edge>.csv`, written by
  `scripts/pin_order.tcl`, give every pin's edge, layer and offset
  (Macoma-RAST specification, section Pin order). The floorplan places every
  pin from them, and `scripts/check_floorplan.tcl` holds the placed pins to
  them in CI and in `make signoff`; a pin moved one track is its bad case.
- Clock tree fixes at their cause: the tree stage brings delay buffers and
  register-only leaf buffers to their loads, and the trunk's rule is legal on
  M6 and M7 from the start. The ECO's move step now finds no buffer to move
  (26 in record `signoff_62092e2`); before-and-after figures are in record
  `clean_833f17e`.
- Hold repair by class (record `hold_repair_classes`): two thirds of the hold
  buffers serve scan links between neighbouring flops behind different clock
  gates, where the derate on 90 to 150 ps of unshared clock path gives about
  15 ps of skew against a 31 ps link.
- CI stops its flow at global placement and runs beside the function checks
  (record `ci_65a5145`).
- Hand-off views: `make views` builds the GDS, abstract LEF, Liberty and SPEF
  at SS and FF, the netlist, and stand-alone SDC of both modes; `make
  check-views` reads them back and fails on its two bad views. Integration
  notes are in `doc/integration.rst`.
- Specification (`doc/spec.rst`), interface contract (`doc/interface.rst`),
  review table (`doc/design_review.rst`) and model checking
  (`doc/model_checking.rst`, `make model`).
- The full RTL at four lanes with unit benches, the top-level testbench and
  reference model (16 of 16 bench items), the four-state Icarus run, and scan
  shift through all 17 chains of the routed netlist.

Open:

- CI takes 30 minutes against the aim of 20. Global placement takes 22 of
  them; a shorter placement for CI alone was not tried, since CI then would
  not run the flow that signs off.
- Margins are thin: setup at SS by 0.007 ps and hold at FF by 4.1 ps. Hold
  inside a cluster's flat timing may come out a few ps worse than the block
  alone.
- The Liberty models leave OCV out of their arcs and rest on the SRAM's
  typical-only view, so they are estimates at the ports (up to 43.6 ps off the
  netlist at SS, record `clean_833f17e`); chip integration should time the
  ports with the netlist and SPEF where margins matter.
- Hold repair adds 10,643 buffers. Stitching scan chains within each clock
  gate's branch would remove most of the largest class; it was not tried.
- The pin order generator holds the regions' numbers as typed from the frozen
  floorplan, and the floorplan does not check that the regions still agree
  with them.
- Synthesis stalls when TERM is unset or dumb (Yosys waiting on its ABC
  process); the Makefile sets TERM=xterm. The cause inside the tools is not
  known.
- One mutant survives (bank 1's SRAM enable stuck on). Tracing every output
  port over all twelve bench tests found no difference from the unchanged
  RTL, so it looks equivalent, but sign-off's proof did not decide it.
- The bench check takes 46 to 80 s with its Verilator build, against 40 s; the
  runs themselves take about 9 s together.
- The planned size of 50,000 cells is too low: four lanes synthesize to about
  92,000 cells, mostly setup (40,000) and the coefficient buffer (16,000), so
  LANES stays 4 (`runs/lanes_decision.rst`).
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
| `make ci` | the test command that `.ci/run` calls: `signoff run --only lock,design,bench,mutants,coverage` beside the flow through global placement with its check_setup, constraint, supply, floorplan, pin order, scan and SLVT checks, then `signoff run --early` on the globally placed database |
| `make signoff` | every stage to GDS and the views (`flow/backend.mk`), then `scripts/signoff_all.sh`: the whole `signoff run` and the own checks (scan shift, clock skew, four-state run, SLVT share, floorplan, the views' read-back, and each check on its bad case), summed up in `build/signoff_all/summary.txt`; hours, outside CI |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make views`, `make check-views` | the hand-off views from the final database, and their read-back |
| `make hold_classes` | hold buffers of the tree stage by endpoint class |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
