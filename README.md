# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress, and a 512-bit bus from the NPU to the NoC passes through the block in two flop stages. The block is built on ASAP7 at 800 MHz as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros.

![Floorplan of the routed top](runs/entropy_encoder_floorplan.png)

*Floorplan of the routed top, drawn from its DEF and the routed lane's DEF. Six lanes stand in two rows, the north row mirrored so that every lane's pins face the spine. Each lane holds four reorder banks at its west and east edges and the CDF memory in the middle, and the dark edge of each memory marks its pins. The two stages of the pass-through bus lie in the west and east thirds of the spine, and the top's own cells are grey in the spine, the channels and the strips. The top's wiring is not drawn.*

Release 1.1 is signed off on one clean build. In a fresh clone of commit 1b16b38 with an empty build folder, one `make signoff` synthesized both levels, took them to GDS, and gave SIGNOFF PASS at `encoder_lane` and at `entropy_encoder` in release runs of the sign-off command, and every one of the project's own checks passed ([record](runs/clean_build.rst)). The RTL is frozen at commit f7cca3b, and the constraints keep the clocks, uncertainties, derates and budgets of release 1.0. Release 1.1 recovers the hold cells of 1.0 at their cause: the scan chains are ordered again once the clock tree stands, each array of clock gates stands at the centre of its registers, hold repair after the tree pads only ends under its margin, and the top keeps none of the placer's own buffers ([record](runs/hold_recovery.rst)). Release 1.0 stays buildable: a clone of its commit 18e96d7 builds it with `make signoff`.

Open, with the reason in the record named:

- The lane's clock tree is 23.4 ps wide at SS by sign-off, against this release's target of 15 ps. Four tries missed it: the gate arrays gathered, a 12 ps skew limit for the tree (13.4 ps by its own estimate, widened by routing), the place-and-route tool's own tree repair on the routed lane, and clock nets held to M4 and M5. It stands in `signoff/pending` under the project key `puffin-ec:clock_skew:encoder_lane` ([record](runs/hold_recovery.rst)). Nothing in sign-off fails by it.

Weaknesses that stay:

- The memories have typical timing views only, so every path through them, the power and the IR drop are estimates. Sign-off's DRC samples windows of each die, and ASAP7's LVS traces metal and vias to the cells' pins without extracting devices ([clean build](runs/clean_build.rst)).
- Three mutants at each level survive that no port shows ([testbench](tb/README.rst)). The cycle model leaves out coder waits behind runs of more than 28 pending 0xFF bytes, which the specification keeps out of cycle-compared stimuli.
- The locked `cells` limits (44,000 for the lane and 30,000 for the top) are twice the specification's estimates of about 22,000 and 15,000 cells. Nothing fails against them.
- The scan order's price table was measured on one lane's tree, and the top uses the lane's table.

## Targets and results

Each figure of 1.0 comes from the clean build of commit 18e96d7 and each of 1.1 from the clean build of commit 1b16b38 (`make signoff` in a fresh clone with an empty build folder, then `make cell-counts`; [record](runs/clean_build.rst)), unless the row names another run. The rows marked 1.1 are this release's own targets, which the project set itself.

| target | specification | 1.0, 18e96d7 | 1.1, 1b16b38 | run |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks passed | SIGNOFF PASS in a release run, 29 checks passed | `signoff run signoff/encoder_lane.toml --release` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS in a release run, 30 checks passed | SIGNOFF PASS in a release run, 30 checks passed | `signoff run signoff/entropy_encoder.toml --release` |
| project checks | all pass | 7 of 7 | 7 of 7: flat timing, scan shift, cell and clock targets, floorplan, macros, four-state run, random-start resets | `make checks` |
| 1.1: hold cells in the routed block | release target: at most 8,000 | 26,677 | 5,141 (558 a lane, 1,793 in the top) | `make cell-counts` ([census](runs/cell_census.rst)) |
| 1.1: routed cells of the block, without memories, taps and fill | release target: at most 165,000 | 182,288 | 160,040 | `make cell-counts` |
| 1.1: lane clock tree skew at SS | release target: at most 15 ps | 24.9 ps | 23.4 ps, **missed**, open in `signoff/pending` | sign-off's `clock_skew_ns` |
| 1.1: worst hold at FF against the repair margins (lane 6 ps, top 10 ps) | release target: at least the margin | lane +9.2, top +11.2, flat +9.2 ps | lane +7.6, top +11.1, flat +7.6 ps | both sign-off runs, `make flat-timing` |
| static IR drop | 2.5% per rail, 1.0% lane and 1.5% top | lane 0.20% (VDD) and 0.26% (VSS), top 1.27% and 1.20% | lane 0.20% and 0.32%, top 1.27% and 1.21% | both sign-off runs |
| sustained throughput | at least 5.5 symbols per cycle | 5.521 | 5.521 (`FIGURE symbols_per_thousand_cycles 5521`) | bench run `+test=workload` |
| workload cycles against the reference model | equal | 17,824 in both | 17,824 in both | bench run `+test=workload` |
| testbench runs | all pass, also on the netlists | 12 of 12 on the RTL, the synthesized and the final netlists | 12 of 12 on the RTL, the synthesized and the final netlists | sign-off's bench and gatesim |
| coverage | 90% of lines and branches | top 99.3% and 96.3%, lane 100% and 100% | top 99.3% and 96.3%, lane 100% and 100% | sign-off's coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 95%, lane 96.7% and 95% | top 90% and 95%, lane 96.7% and 95% | sign-off's mutants |
| core_clk setup at SS, extracted | no negative slack | lane +58.3 ps, top +123.0 ps | lane +55.1 ps, top +118.1 ps | both sign-off runs |
| flat timing across the levels | no negative slack | setup +51.5 ps (SS), hold +9.2 ps (FF) | setup +54.2 ps (SS), hold +7.6 ps (FF) | `make flat-timing` |
| core_clk skew, lanes against the top | within 30 ps, as the lane budgets assume | -2.1 to +8.4 ps | -9.7 to +5.8 ps | `make check-targets` |
| lane cells | about 22,000 | 20,102 synthesized at `SUBSTREAM_DEPTH` 24, 21,792 placed, 26,569 routed | 20,102 synthesized, 21,792 placed, 23,462 routed (without memories, taps and fill) | `make cell-counts` |
| top cells, lanes apart | about 15,000 | 13,072 synthesized, 17,217 placed, 22,874 routed | 13,072 synthesized, 16,847 placed, 19,268 routed (without lanes, taps and fill) | `make cell-counts` |
| all cells, six lanes and the top | about 147,000 as placed | 147,969 placed (+0.7%), 182,288 routed | 147,599 placed (+0.4%), 160,040 routed. Sign-off's `all_levels_cells` of 132,503 counts the synthesized cells without memories, buffers and ties | `make cell-counts` |
| 256x64 instances | none at any level | none | none in the macro set, the netlists and the DEFs | `make check-macros` |
| lane outline | 54% utilization at the floorplan | 106.704 x 113.400 um (12,100 um2), 54.2% of the rows | unchanged | sign-off's goals, `make check-floorplan-final` |
| die outline | about 3:2, channels at most 10 um | 356.400 x 240.840 um (1.48), 85,835 um2, widest channel 9.99 um | unchanged | sign-off's goals, `make check-floorplan-final` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | `make check-targets` |
| scan chains | at most 500 flops, one domain each | 136 chains of 342 to 418 flops | 136 chains of 342 to 418 flops, each shifted in simulation | `make scan-shift` |
| `make ci` in a fresh clone | about 20 minutes | 15 min 31 s, 15 steps passed | 18 min 19 s, 15 steps passed, at commit 2686632 | `.ci/run` with an empty HOME |

Also recorded, without a target (same builds and runs):

| figure | 1.0, 18e96d7 | 1.1, 1b16b38 | run |
|---|---|---|---|
| cell area, lane, top and block | 4,913.9, 3,750.3 and 33,233.4 um2 | 4,756.7, 3,494.9 and 32,035.3 um2 | sign-off's placement |
| clock tree buffers, lane and top | 700 and 353 | 970 and 346 | `make cell-counts` |
| mean clock latency at SS, lane registers and top core_clk registers | 239.0 and 423.1 ps | 257.5 and 459.5 ps | sign-off's clocks |
| power at TT, lane | 26.88 mW: 23.48 macro, 1.03 clock, 1.51 sequential, 0.85 combinational | 26.94 mW: 23.48 macro, 1.09 clock, 1.52 sequential, 0.85 combinational | sign-off's power |
| power at TT, block | 172.75 mW: 161.28 macro, 1.51 clock, 4.49 sequential, 5.48 combinational in the top | 173.06 mW: 161.64 macro, 1.58 clock, 4.54 sequential, 5.30 combinational in the top | sign-off's power |
| wire length, lane and top (routed) | 245,363 and 642,946 um | 245,696 and 637,200 um | sign-off's routing |
| global route demand and overflow, lane | 425,678 track units, 722 | 424,519, 787 | the global route stage's log |
| global route demand and overflow, top | 1,157,861, 13 | 1,152,910, 55 | the global route stage's log |

## Releases

| version | commit of the clean build | tag | what it is |
|---|---|---|---|
| 1.0 | 18e96d7 | `v1.0` (on 92fe379, which adds records and documents) | the first signed-off block |
| 1.1 | 1b16b38 | `v1.1` (on the commit that adds this README, the records and the documents) | hold-cell and clock-tree recovery on the frozen RTL |

Release 1.1 changes only the layout: the clock tree stages of both levels order the scan chains again after the tree (`flow/scan_order.tcl`) and gather each array of clock gates at the centre of its registers (`flow/clock_gates.tcl`), the lane's tree is built with a 12 ps skew limit, hold repair after the tree stage pads only ends under its margin and the ECOs aim 3 ps past it, the top keeps none of the placer's own buffers, and each lane's clock pin may also take a BUFx2 or BUFx3. The RTL, the testbench, the constraints and the sign-off configurations are those of 1.0, and the census counts repair's wire buffers as a kind of their own. The tag `v1.1` marks the commit that adds this README, the run records and the refreshed documents to commit 1b16b38; it changes no file that a layout or sign-off target reads.

Both releases build from a fresh clone of their commit with `make signoff`. `make handoff` then builds the hand-off from the signed databases into `build/handoff/`, with a manifest of every file and its SHA-256, and `make handoff-check` reads every abstract and timing view back in the layout tool and the timer ([record](runs/handoff_views.rst)). The hand-off holds, for each level:

- the GDS, the top's with the lanes merged in,
- the LEF abstract, the lane's as the top reads it and the top's for the chip, with its M9 supply pins,
- Liberty timing views at SS, TT and FF,
- the netlist that sign-off judged and one with supply pins,
- SPEF at SS, TT and FF from sign-off's extraction,
- the SDC of the `func` and `shift` modes,

and the macro set without `fakeram_256x64`, with its list of memories. `doc/integration.rst` gives the chip team the placement, pins, supplies, clocks, resets, scan chains, budgets and the limits of the views, with the figures of the 1.1 build.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model, bit-exact and cycle-accurate, with its decoder and tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | test inputs written by the project (`tests/cases`, with their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage, and the hand-off views |
| `scripts/` | macro set, the project's own checks, the cell census and the floorplan picture |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | the tools that the flow uses, their versions and options |

## Tools

The flow needs the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the open tools listed there and the ASAP7 kit of OpenROAD-flow-scripts.

## Use

| command | result |
|---|---|
| `make ci` | the test command: model tests, lock, design and testbench checks, the random-start reset runs, the lane through global placement, equivalence, early sign-off and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |
| `make handoff` | the hand-off views of the signed levels in `build/handoff/`, with their manifest |
| `make handoff-check` | every hand-off abstract and timing view read once in the layout tool and the timer |
| `make cell-counts` | every cell of both levels counted by stage and class, and the hold cells classed by path |
| `make floorplan-picture` | the floorplan picture above, from the routed DEFs |
