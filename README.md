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

The routed layout of record `clean_0bc6178`, made by `flow/backend_picture.tcl`.
Setup's logic fills the west half, the eight SRAMs stand in mirrored pairs to
the east with the HiZ bank slices in the channels between them, and the update
pins sit on the east edge. The same run's placement and clock tree are in
`doc/figures/placed.png` and `doc/figures/clock.png`.

**Status: signed off at 0bc6178, SIGNOFF PASS.** This layout carries three
changes on release 1.1 (604fca9): tile depth bounds that contain the packet's plane at
every inside sample, synchronizer stages kept on their synthesized LVT flops,
and the scan enable tree measured. `make signoff` from a clean checkout laid
beside the locked limits, at eight threads, ended `SIGNOFF PASS macoma_rast:
28 passed` with `signoff/pending` empty and every own check passing (record
`clean_0bc6178`); its `--record` is `runs/signoff.csv`. The checkout was
cloned at 0bc6178 and built every stage there; the later commits change
documents and run records only.

Release 1.1 is 604fca9 (records `clean_7c59b05` and `release_604fca9`) and
release 1.0 is 833f17e (records `clean_833f17e` and `release_833f17e`). To
build any of them, check out its commit and run `make signoff`. No ECO script
or patch is left over: the three changes went into a new layout run from
synthesis.

Figures below come from record `clean_0bc6178` unless a row names another run.
The SRAM has only the kit's typical view, derated by 10% at both corners, so
every figure that rests on it is an estimate: timing on the SRAM paths
(marked "SRAM paths estimated"), and power and IR drop through the SRAM power
(marked "SRAM power estimated"). The SRAM power includes the 3 mW a macro that
the IR check adds to each SRAM's own Liberty power.

## Changes since release 1.1

- Tile depth bounds. The lanes clamped each tile's depth bounds to the
  triangle's vertex depth range, but the packet's plane, with its rounded
  gradients, can leave that range by up to 65 at a sample inside the triangle,
  so a tile could be culled with a passing fragment in it. The clamp range is
  now widened by 128 on each side, within 0 and 2^24 - 1; the walker takes it
  to codes once per triangle from bits 9:7 of the vertex depth bounds, which
  the coefficient buffer now keeps. The interface's Tile depth bounds, the
  specification's Walker and lanes, the reference model and the walker unit
  bench give the same rule. `test=depth` gains eight margin cases, which fail
  on the RTL of release 1.1 (18 errors) and pass now, and 24 cases that kill
  the mutants of setup's depth range compares.
- Synchronizer stages. Both flops of the five synchronizers keep their LVT
  scan flop: the stages that repair cells mark them `dont_touch`, and
  `eco_vt` passes over them. `scripts/synchronizer_cells.tcl` lists their
  cells in the final netlist (all ten `SDFHx1_ASAP7_75t_L`, record
  `clean_0bc6178`).
- Scan enable. `scan_en` stays under case analysis in shift mode, because a
  3 ns budget against both clocks cannot pass sign-off's crossing rule
  (integration notes, section Scan). `make scan_enable_tree` measures its
  tree on the final layout and gives the tester's window for it.
- Floorplan. The core is the outline frozen at RTL freeze; sized from its own
  area, the new netlist would have grown the die to 49,497 um2.
- Documents. The interface, the specification and the integration notes
  state the stall count during a clear, writes to read-only registers, the
  APB reset's outputs, a stopped `apb_pclk`, `CLEAR` after a core reset, the
  setup rate's condition and the `tile_ready` drop that the output FIFO
  covers.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, pending list empty | `clean_0bc6178` |
| Setup at SS, hold at FF | met at 1.0625 GHz with 5% OCV | setup +2.564 ps, hold +7.701 ps (hold +14.7 ps at SS); SRAM paths estimated | `clean_0bc6178` |
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -6.9 ps, TNS -0.08 ns, hold +9.9 ps, ideal clocks; SRAM paths estimated | `clean_0bc6178` |
| Clock tree | setup at SS, hold at FF | setup -97.4 ps, hold -4.2 ps after 3,620 hold buffers (hold is met again from global route on); SRAM paths estimated | `clean_0bc6178` |
| Global route | no overflow | 0 overflow; setup -22.1 ps, TNS -1.43 ns, hold +5.4 ps; SRAM paths estimated | `clean_0bc6178` |
| Detailed route | no marker | 5 markers after six iterations; 0 after the ECO's reroute and after eco_hold's route; sign-off routing 0 violations, 0 shorts, 0 opens | `clean_0bc6178` |
| Core clock skew | at most 80 ps | 55.7 ps at SS, 39.0 ps at FF (`scripts/clock_skew.tcl`, and sign-off's own figure); clock-pin slew 44.5 ps at TT against 60 | `clean_0bc6178` |
| Size | about 50,000 placed cells | 93,494 synthesized cells at four lanes; 101,740 logic cells on the final layout | `clean_0bc6178` |
| Outline (frozen) | 4:1, 54% utilization, die at most 49,018 um2 | die 442.80 x 110.70 um (49,018 um2), core 436.32 x 104.22 um, 54.81% placed (judged); 56.77% on the final layout (printed, not judged) | `clean_0bc6178` |
| SLVT share | at most 32% of cells | 21.2% at synthesis, 13.3% of the final logic cells | `clean_0bc6178` |
| IR drop, power | at most 3% a rail | 1.640% (11.5 mV) on VDD, 1.18% on VSS; 65.72 mW on the workload, 47.95 mW of it SRAM; SRAM power estimated | `clean_0bc6178` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | `clean_0bc6178` (bench) |
| Quad latency | at most 7 cycles | 6 | `clean_0bc6178` (bench) |
| Update visibility | at most 6 cycles | 4 | `clean_0bc6178` (bench) |
| Coverage | 90% of lines and branches | 100% and 100% (983 of 983 lines, 369 of 369 branches) | `clean_0bc6178`, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 in control (95%) | `clean_0bc6178`, and in CI |
| Release 1.1 target: hold buffers | at most 5,000 | 3,870 (3,620 + 142 + 93 + 15), met (3,989 in release 1.1) | `clean_0bc6178` |
| Release 1.1 target: mean register clock arrival at SS | at most 400 ps | 417.9 ps (283.7 ps at FF), missed (below; 416.2 ps in release 1.1) | `clean_0bc6178` |
| Release 1.1 target: workload power | below 65.9 mW | 65.72 mW, met (65.56 mW in release 1.1); SRAM power estimated | `clean_0bc6178` |
| CI time | well inside 180 min, aim at 20 | 28 min 47 s on a clean clone of release 1.1 with an empty HOME (global placement 22.6 min of it); `.ci/run` was not run again on this layout | `release_604fca9` |

## What is closed and what is open

Closed on this layout: the three changes above, each with its test or run
(review rows D1 to D3 in `doc/design_review.rst`), and the eight document
items listed under Documents.

Closed in release 1.1 and kept here (figures of record `clean_7c59b05`):

- Hold buffers by clock branch: the tree stage stitches the 16 core chains
  again by clock branch (`flow/scan_restitch.tcl`), so that most links join
  flops of one leaf (record `cts_branch_stitch`).
- SRAM clocks ahead of their input registers: each SRAM goes up the tree from
  its write gate's input by what its input hold lacks, and no SRAM input is
  repaired.
- Clock tree: every clock buffer is SLVT, the trunk buffers that the builder
  moved go back to their places, clock buffers go to their loads' pins, and
  balancing delays a wholly early clock gate or clock buffer at its input,
  with BUFx4 chains (record `clock_breakdown_833f17e` for release 1.0's
  arrival).
- Power recovery in `eco_vt` by threshold voltage in the same footprint
  (record `power_recovery`), margins after the reroute (the ECO's 8 ps, the
  stage `eco_hold`, `eco_vt`'s goals of +1.0 ps of setup and +5.5 ps of
  hold), and `scripts/timing_offset.py` in every `make signoff`.
- Release 1.0 (833f17e) and what it closed stay as recorded in
  `runs/clean_833f17e.rst` and `runs/release_833f17e.rst`: sign-off from a
  clean checkout with the written pin orders, pin orders for both
  neighbours, the hand-off views and their read-back, the specification,
  interface contract and model checking, the full RTL at four lanes with its
  benches, the four-state run and scan shift through all 17 chains.

Open:

- `scan_en` is not timed by sign-off (integration notes, section Scan). Its
  tree, which the global route stage's repair for slew and capacitance
  strings as chains of buffers, was measured instead: from the pin it takes
  30.6 to 3,898.7 ps at SS and 12.4 to 1,742.2 ps at FF to reach its 13,759
  SE pins. Counted from the mean clock arrival, as the port budgets are,
  `scan_en` must reach its pin between 38.0 ps and 5.94 ns after a shift
  edge, so the 3 ns budget of the other ports would be met for setup and
  missed by 38.0 ps for hold.
- The tile depth bounds rest on a bound of 65 units on how far the packet's
  plane can leave the vertex range at an inside sample, derived in the
  interface contract. The benches check it on directed cases at the range's
  ends and on random triangles against the model, not over every triangle.
- The mean register clock arrival misses release 1.1's 400 ps target
  (417.9 ps (283.7 ps at FF)) after three attempts (record `cts_branch_stitch`). What remains is
  mostly cell delay in the trunk's six stages and in the builder's trees above
  and below the clock gates; the balancing target is set by the latest
  branch.
- Sign-off's equivalence of the final netlist with the RTL passes, but 33 of its 42,691
  compare points rest on random runs rather than a proof. They are flops
  without reset whose D input synthesis ties low, since their bits are 0 for
  every value the design gives them, so the proof shows that they keep 0 but
  not that they start at 0 (record `equiv_undecided_833f17e`). Removing such
  flops in synthesis, or not storing those bits, should close it; neither
  was tried.
- IR drop on VDD is 1.640% (11.5 mV, at a balancing delay buffer of the
  clock in the east), over the 1.5% that release 1.0 kept for the block, so
  the integration notes leave 1.36% to the cluster's grid; the 3% a rail is
  met.
- Port slacks at SS are lower than before release 1.1's power recovery,
  which uses slack down to 20 ps of setup at SS, port paths included
  (integration notes, section Views); every port budget is met.
- The latest-branch step of run 9 of record `cts_branch_stitch` is not in the
  flow, and balancing at both corners was not tried.
- CI took 27 to 30 minutes against the aim of 20 (record `release_604fca9`).
  Global placement takes 20 to 22 of them; a shorter placement for CI alone
  was not tried, since CI then would not run the flow that signs off.
- The Liberty models leave OCV out of their arcs and rest on the SRAM's
  typical-only view, so they are estimates at the ports (up to 43.4 ps off
  the netlist at SS, 24.8 ps at FF); chip integration should time the ports with the netlist and
  SPEF where margins matter.
- Synthesis stalls when TERM is unset or dumb (Yosys waiting on its ABC
  process); the Makefile sets TERM=xterm. The cause inside the tools is not
  known.
- One control mutant survives: bank 1's SRAM enable stuck on, which reads the
  stale lookup index while the bank is idle. Tracing every output port over
  the bench tests of release 1.1 found no difference from the unchanged RTL,
  so it looks equivalent, but sign-off's proof did not decide it, and no test
  was written for it.
- The bench check takes 110 s in the sign-off run of this record, beside the other checks, with its Verilator build, against 40 s.
- The planned size of 50,000 cells is too low: four lanes synthesize to about
  93,494 cells, mostly setup and the coefficient buffer, so LANES stays 4
  (`runs/lanes_decision.rst`).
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
| `make signoff` | every stage to GDS and the views (`flow/backend.mk`), then `scripts/signoff_all.sh`: the whole `signoff run` and the own checks (scan shift, clock skew, four-state run, SLVT share, synchronizer cells, the scan enable tree, floorplan, the views' read-back, and each check on its bad case), summed up in `build/signoff_all/summary.txt`; hours, outside CI |
| `make place` | synthesis through detailed placement into `build/flow/` |
| `make views`, `make check-views` | the hand-off views from the final database, and their read-back |
| `make hold_classes` | hold buffers of the tree stage by endpoint class |
| `make scan_enable_tree` | the scan enable tree's delay and the window for `scan_en` on the final layout |
| `make clock_breakdown` | register clock arrival by segment at SS and FF, from the tree stage's databases and the final layout |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
