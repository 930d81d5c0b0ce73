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

The routed layout of release 1.1, record `clean_7c59b05`, made by
`flow/backend_picture.tcl`. Setup's logic fills the west half, the eight
SRAMs stand in mirrored pairs to the east with the HiZ bank slices in the
channels between them, and the update pins sit on the east edge. The same
run's placement and clock tree are in `doc/figures/placed.png` and
`doc/figures/clock.png`.

**Status: release 1.1 at 604fca9, SIGNOFF PASS.** Release 1.1 recovers 62% of
release 1.0's hold buffers, 11% of its clock insertion delay and 0.33 mW of its
workload power, with the RTL (frozen at aa9e259), the testbench and the outline
unchanged. `make signoff` from a clean checkout laid beside the locked limits,
at eight threads, ended `SIGNOFF PASS macoma_rast: 28 passed` with
`signoff/pending` empty and every own check passing (record `clean_7c59b05`);
its `--record` is the `runs/signoff.csv` of 604fca9, the commit that carries it
and so is release 1.1. On that checkout moved to 604fca9, `signoff run
--release` ended `SIGNOFF PASS macoma_rast: 29 passed` with all 18 record
figures matching, and `.ci/run` on a clean clone of 604fca9 passed in 28 min 47
s with an empty HOME (record `release_604fca9`). The checkout was cloned at
4f0f8b7 and moved forward as the flow changed; each move kept the stages whose
input content was equal, and records `clean_0f76dc8` and `clean_7c59b05` list
which commit built each stage. Four of the release's five targets are met; the
mean clock arrival is missed after three attempts (below). The candidate
df90345 of record `release_df90345` is superseded.

Release 1.0 is 833f17e (records `clean_833f17e` and `release_833f17e`),
SIGNOFF PASS with 28 passed and 29 at the release bars. To build either
release, check out its commit and run `make signoff`; nothing later is needed
to build 1.0. Figures below come from record `clean_7c59b05` unless a row
names another run.

## Release 1.1 targets

| Target | 1.1 target | 1.1 measured | 1.0 | Run |
|---|---|---|---|---|
| Hold buffers on the final layout (tree stage, global route, ECO stages) | at most 5,000 | 3,989 (3,767 + 120 + 85 + 17), met | 10,643 (10,452 + 157 + 34) | `clean_7c59b05`, `cts_branch_stitch` |
| Mean register clock arrival at SS (`scripts/clock_skew.tcl`) | at most 400 ps | 416.2 ps, missed (see below) | 468.5 ps | `clean_7c59b05` |
| Core clock skew at SS and FF | at most 80 ps | 64.5 / 46.5 ps, met | 61.3 / 41.3 ps | `clean_7c59b05` |
| Workload power, logic and clock apart from the SRAMs | below 65.9 mW | 65.56 mW (17.61 + 47.95 mW), met | 65.89 mW (17.94 + 47.95 mW) | `clean_7c59b05`, `power_recovery` |
| Setup at SS, hold at FF | no worse than +0.0 and +4.1 ps | +1.095 / +6.201 ps, met | +0.007 / +4.13 ps | `clean_7c59b05` |

The uncertainty, derates, port budgets and repair margins are those of release
1.0; the ECO's margins went up from 5 to 8 ps and `eco_vt` aims at +1.0 ps of
setup and +5.5 ps of hold, above the targets by the flow-to-sign-off offset
(-0.005 ps on setup and +0.001 ps on hold in this run, -0.034 and +0.044 ps
in record `clean_0f76dc8`, -0.37 ps on hold in release 1.0).

The mean arrival target is missed after three attempts at the tree stage
(record `cts_branch_stitch`). A spine trunk lowered the balancing target by
up to 66 ps, but its setup before repair was 53 and 31 ps worse than the
binary trunk's in two of its three runs, and repair crashed on it twice; an
SLVT clock tree lowered the target by 72 ps and is kept; upsizing the latest
branch's buffers before balancing gained nothing once the wires were
estimated again. Placing each balancing chain where it was meant to go
(below) took the mean from 422.1 to 416.2 ps. What remains is mostly cell
delay in the trunk's six stages (about 200 ps) and in the builder's trees
above and below the clock gates (record `clock_breakdown_833f17e`); the
balancing target (483.1 ps late at SS) is set by the latest branch.

Power came below release 1.0's with the second and third attempts, built
together (record `power_recovery`). The candidate of record `clean_0f76dc8` had read 66.59 mW,
0.69 mW over, from its SLVT clock buffers. LVT leaf buffers under the SLVT
tree gained nothing (run 10 of record `cts_branch_stitch`). The kept changes
are two. In the tree stage, each balancing chain now stands in front of the
input of the clock gate or buffer whose registers are all early, in BUFx4
buffers that drive one pin each, and the resizer's renamed single-pin buffers
are found as the pin's driver, which had put the rest of 24 chains at the
root of a parent net; clock power fell from 5.06 to 4.50 mW. In `eco_vt`, a
power recovery swaps registers from LVT to RVT and data cells from SLVT to
LVT to RVT in the same footprint wherever their paths keep 20 ps of setup at
SS and 10 ps of hold at FF (26,263 swaps); sequential and combinational power
fell by 0.46 mW.

## Targets and results

Figures name the run that made them; records are in `runs/`.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Sign-off | SIGNOFF PASS | SIGNOFF PASS, 28 passed, pending list empty; release bars 29 passed, 18 of 18 record figures | `clean_7c59b05`, `release_604fca9` |
| Setup at SS, hold at FF | met at 1.0625 GHz with 5% OCV | setup +1.095 ps, hold +6.201 ps (hold +16.9 ps at SS) | `clean_7c59b05` |
| Placed timing | within about 5% of the period (-47 ps) at SS | WNS -6.0 ps, TNS -0.18 ns, hold +13.1 ps, ideal clocks | `clean_0f76dc8` (placement kept in `clean_7c59b05`) |
| Clock tree | setup at SS, hold at FF | setup -88.2 ps, hold -5.4 ps after 3,767 hold buffers (hold is met again from global route on) | `clean_7c59b05` |
| Global route | no overflow | 0 overflow; setup -35.4 ps, TNS -3.49 ns, hold +0.4 ps | `clean_7c59b05` |
| Detailed route | no marker | 3 markers after six iterations; 0 after the ECO's reroute and after eco_hold's route; sign-off routing 0 violations, 0 shorts, 0 opens | `clean_7c59b05` |
| Core clock skew | at most 80 ps | 64.5 ps at SS, 46.5 ps at FF (`scripts/clock_skew.tcl`, and sign-off's own figure); clock-pin slew 43.8 ps at TT against 60 | `clean_7c59b05` |
| Size | about 50,000 placed cells | 92,282 synthesized cells at four lanes; 100,729 logic cells on the final layout | `clean_7c59b05` |
| Outline (frozen) | 4:1, 54% utilization, die at most 49,018 um2 | die 442.80 x 110.70 um (49,018 um2), core 436.32 x 104.22 um, 54.53% placed (judged); 56.50% on the final layout (printed, not judged) | `clean_7c59b05` |
| SLVT share | at most 32% of cells | 20.1% at synthesis, 12.7% of the final logic cells | `clean_7c59b05` |
| IR drop, power | at most 3% a rail | 1.501% (10.5 mV) on VDD, 1.14% on VSS; 65.56 mW on the workload, 47.95 mW of it SRAM | `clean_7c59b05` |
| Throughput | at least 0.85 quads a cycle | 0.9689 | `clean_7c59b05` (bench) |
| Quad latency | at most 7 cycles | 6 | `clean_7c59b05` (bench) |
| Update visibility | at most 6 cycles | 4 | `clean_7c59b05` (bench) |
| Coverage | 90% of lines and branches | 100% and 100% | `clean_7c59b05`, and in CI |
| Mutants | 26 of 30, and 14 of 20 in control | 30 of 30, 19 of 20 (95%) | `clean_7c59b05`, and in CI |
| CI time | well inside 180 min, aim at 20 | 28 min 47 s on a clean clone of 604fca9 with an empty HOME, beside the release bars (global placement 22.6 min of it) | `release_604fca9` |

## What is closed and what is open

Closed in release 1.1:

- Hold buffers by clock branch. The tree stage stitches the 16 core chains
  again by clock branch (`flow/scan_restitch.tcl`), each keeping its band and
  its turn back to the west edge, and writes the chain list from its own
  database. Links between branches fell from 7,582 to 1,591, and the scan
  links on gated branches from 6,383 hold buffers to 974 at the tree stage
  (record `cts_branch_stitch`). The chains grew from 28.2 to 46.0 mm by the
  tree stage's estimate; the 16 core chains hold 844 or 845 flops.
- SRAM clocks ahead of their input registers: each SRAM goes up the tree from
  its write gate's input by what its input hold lacks, and no SRAM input is
  repaired any more (493 buffers in 1.0). The leads are in the skew check's
  macro lines (58.2 to 149.0 ps ahead of the mean at SS).
- Clock tree: every clock buffer is SLVT, the trunk buffers that the builder
  moved go back to their places, clock buffers go to their loads' pins, and
  balancing delays a wholly early clock gate or clock buffer at its input,
  with BUFx4 chains. The breakdown of release 1.0's arrival is record
  `clock_breakdown_833f17e` (`make clock_breakdown`).
- Workload power below release 1.0's: 65.56 against 65.89 mW, from the
  balancing chains and `eco_vt`'s power recovery (record `power_recovery`).
- Margins after the reroute: the ECO repairs with 8 ps margins, the stage
  `eco_hold` mends hold left by the ECO's reroute with a route of the changed
  nets only, and `eco_vt` aims at +1.0 ps of setup and +5.5 ps of hold and may
  swap the Vt of the clock cells of a short endpoint's registers.
  `scripts/timing_offset.py` prints the flow-to-sign-off offset in every
  `make signoff`.
- Code shared across stages: the ECO stages' setup and procedures are
  `flow/eco_setup.tcl`, and `eco_vt`'s two clock passes share one guarded
  swap.
- Pin regions: the floorplan check holds every pin group inside its region,
  taken from the placed design, with the bad case `floorplan_pin_region`.
- The review table's opening says only what was done; the release 1.1 plan's
  five cases are its C rows.
- Release 1.0 (833f17e) and what it closed stay as recorded in
  `runs/clean_833f17e.rst` and `runs/release_833f17e.rst`: sign-off from a
  clean checkout with the written pin orders, pin orders for both
  neighbours, the hand-off views and their read-back, the specification,
  interface contract and model checking, the full RTL at four lanes with its
  benches, the four-state run and scan shift through all 17 chains.

Open:

- The mean register clock arrival misses its 400 ps target (416.2 ps) after
  three attempts (above).
- Sign-off's equivalence of the final netlist with the RTL passes, but 33 of
  its 42,445 compare points rest on 64 random runs of 20,000 cycles rather
  than a proof. They are flops without reset whose D input synthesis ties
  low, since their bits are 0 for every value the design gives them: the top
  bit of each edge spread in the coefficient buffer and the walker, the
  walker's four low spread bits, and setup's two low-bound sign bits. The
  proof shows that they keep 0 but not that they start at 0 (record
  `equiv_undecided_833f17e`). Removing such flops in synthesis, or not
  storing those bits in a later RTL, should close it; neither was tried.
- Gated functional hold: the class has 2,549 buffers at the tree stage and a
  median skew of 24.3 ps at FF, against 2,090 and 20.1 ps in release 1.0
  (3,198 and 33.2 ps in the candidate of record `clean_0f76dc8`). Balancing
  at both corners was not tried.
- IR drop on VDD is 1.501%, a thousandth of a percent over the 1.5% that
  release 1.0 kept for the block, so the integration notes leave 1.499% to
  the cluster's grid. Its worst point is a balancing delay buffer in the east.
- Hold at FF came out at +6.201 ps, 0.7 ps lower than that of the candidate
  of record `clean_0f76dc8`: in `eco_vt` the power recovery took the flow's
  hold from +8.0 to +7.6 ps, and the setup pass, which took the ECO's
  -4.1 ps of setup to +1.1 ps with faster cells, to +6.2 ps. It is above both
  the goal (+5.5 ps) and the target (+4.1 ps).
- The power recovery uses slack down to 20 ps of setup at SS, port paths
  included, so port slacks at SS read up to 95 ps lower than the
  candidate's (integration notes, section Views); every port budget is met.
- The latest-branch step of run 9 gave better setup (-68.8 against -76.9 ps)
  and 328 fewer hold buffers at the tree stage; it is not in the flow and was
  not tried with the chains of run 12.
- CI takes 27 to 30 minutes against the aim of 20. Global placement takes 20
  to 22 of them; a shorter placement for CI alone was not tried, since CI then
  would not run the flow that signs off.
- The Liberty models leave OCV out of their arcs and rest on the SRAM's
  typical-only view, so they are estimates at the ports (up to 43.0 ps off
  the netlist at SS, record `clean_7c59b05`); chip integration should time
  the ports with the netlist and SPEF where margins matter.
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
| `make clock_breakdown` | register clock arrival by segment at SS and FF, from the tree stage's databases and the final layout |
| `make model` | the Murphi models (rumur from Debian) |
| `signoff run signoff/macoma_rast.toml --only lock,design,bench --out build/signoff_bench` | the bench under sign-off |

`build/` is a scratch folder and may be a link to a cache.
