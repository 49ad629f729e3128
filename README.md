# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress, and a 512-bit bus from the NPU to the NoC passes through the block in two flop stages. The block is built on ASAP7 at 800 MHz as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros.

![Floorplan of the routed top of release 1.2](runs/entropy_encoder_floorplan.png)

*Floorplan of the routed top of release 1.2, drawn from its DEF and the routed lane's DEF. Six lanes stand in two rows, the north row mirrored so that every lane's pins face the spine. Each lane holds four reorder banks at its west and east edges and the CDF memory in the middle, and the dark edge of each memory marks its pins. The two stages of the pass-through bus lie in the west and east thirds of the spine, and the top's own cells are grey in the spine, the channels and the strips. The 220 cells that ECO 1 added are magenta: the acknowledgement queue's bits in the west of the spine, the merger's in its middle and in the east channel, and the word selects of the egress FIFO in the east strip. The top's wiring is not drawn.*

Release 1.2 is signed off on one clean build. In a fresh clone of commit d3299e5 with an empty build folder, one `make signoff` built the lane and the top of release 1.1 from their frozen RTL and scripts, applied ECO 1 to the routed top, and gave SIGNOFF PASS at `encoder_lane`, at the frozen top `entropy_encoder` and at the ECO's top `entropy_encoder_eco1` in release runs of the sign-off command, and every one of the project's own checks passed on both tops ([record](runs/clean_build.rst)). ECO 1 puts the table-valid bits of the six lanes into bits 25:20 of every acknowledgement (interface document, Acknowledgements). Its RTL and test changes are patches in `eco/ack_table_state/` that make applies to a copy, and a stage script adds 78 flops and 108 gates to the signed top of 1.1 with no cell moved and ports, pins and outline unchanged ([record](runs/eco_ack_table_state.rst)). The lane is that of 1.1.

Release 1.1 still builds alone from the same checkout: `make signoff-lane signoff-top checks` takes both levels to GDS and signs them off without the ECO. Release 1.0 builds from a clone of its commit 18e96d7 with `make signoff`.

Open, with the reason in the record named:

- The lane's clock tree is 23.4 ps wide at SS by sign-off, against the target of 15 ps that release 1.1 set. Four tries missed it: the gate arrays gathered, a 12 ps skew limit for the tree (13.4 ps by its own estimate, widened by routing), the place-and-route tool's own tree repair on the routed lane, and clock nets held to M4 and M5. It stands in `signoff/pending` under the project key `puffin-ec:clock_skew:encoder_lane` ([record](runs/hold_recovery.rst)). Nothing in sign-off fails by it.

Weaknesses that stay:

- The memories have typical timing views only, so every path through them, the power and the IR drop are estimates. Sign-off's DRC samples windows of each die, and ASAP7's LVS traces metal and vias to the cells' pins without extracting devices ([clean build](runs/clean_build.rst)).
- Three mutants at each level survive that no port shows ([testbench](tb/README.rst)). In the ECO's run a fourth, proved equivalent in the 1.1 run, stays undecided. The cycle model leaves out coder waits behind runs of more than 28 pending 0xFF bytes, which the specification keeps out of cycle-compared stimuli.
- The locked `cells` limits (44,000 for the lane and 30,000 for the top) are twice the specification's estimates of about 22,000 and 15,000 cells. Nothing fails against them.
- The scan order's price table was measured on one lane's tree, and the top uses the lane's table. Measured on 1.1's own top, it would price links of 3 unshared levels at 11.4 um against 1.3 um ([record](runs/hold_recovery.rst)). The 1.1 flow stays frozen.
- 57 of the ECO's 78 flops are clocked from copies of their register's leaf buffer on the same parent net, not from the register's own leaf net, since those leaves were full or would have grown. The ECO's patch is found by pairing nets on random simulation, and sign-off's equivalence is its proof ([record](runs/eco_ack_table_state.rst)).

## Targets and results

Each figure of 1.1 comes from the clean build of commit 1b16b38 and each of 1.2 from the clean build of commit d3299e5 (`make signoff` in a fresh clone with an empty build folder, then `make cell-counts`; [record](runs/clean_build.rst)), unless the row names another run. Release 1.0's figures stay in that record. The rows marked 1.1 and 1.2 are targets that the project set itself for those releases; the other targets are the specification's.

| target | required | 1.1, 1b16b38 | 1.2, d3299e5 | run |
|---|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks passed | the same lane, SIGNOFF PASS in a release run, 29 checks passed | `signoff run signoff/encoder_lane.toml --release` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS in a release run, 30 checks passed | frozen top SIGNOFF PASS, 30 checks; `entropy_encoder_eco1` SIGNOFF PASS, 30 checks, both release runs | `signoff run signoff/entropy_encoder.toml --release`, `signoff run signoff/entropy_encoder_eco1.toml --release` |
| project checks | all pass | 7 of 7 | 7 of 7 on the frozen top and 7 of 7 on the ECO's top: flat timing, scan shift, cell and clock targets, floorplan, macros, four-state run, random-start resets | `make checks`, `make checks-eco1` |
| 1.2: equivalence of the ECO | proved | | the ECO's netlist equals the patched RTL's synthesized netlist (equiv) and the patched RTL (rtl) | sign-off's equiv and rtl |
| 1.2: start cells moved, ports, pins, pin order, outline | 0, unchanged | | 0 moved and 0 resized; 220 cells added, 20 removed, 1,033 nets rerouted; 0 changes | sign-off's frozen and goals |
| testbench runs | all pass, also on the netlists | 12 of 12 on the RTL, the synthesized and the final netlists | 12 of 12 on the patched RTL, its synthesized netlist and the ECO's final netlist, every acknowledgement compared with its new field | sign-off's bench and gatesim |
| coverage | 90% of lines and branches | top 99.3% and 96.3%, lane 100% and 100% | ECO's top 99.3% and 96.3% on the patched RTL, lane unchanged | sign-off's coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 95%, lane 96.7% and 95% | ECO's top 90% and 90%, with the patched units in the draw | sign-off's mutants |
| sustained throughput | at least 5.5 symbols per cycle | 5.521 | 5.521, equal to the patched model | bench run `+test=workload` |
| workload cycles against the reference model | equal | 17,824 in both | 17,824 in both | bench run `+test=workload` |
| core_clk setup at SS, extracted | no negative slack | lane +55.1 ps, top +118.1 ps | lane +55.1 ps, ECO's top +118.1 ps | sign-off's slack |
| worst hold at FF against the repair margins (lane 6 ps, top 10 ps) | at least the margin | lane +7.6, top +11.1, flat +7.6 ps | lane +7.6, ECO's top +11.1, flat +7.6 ps | sign-off's slack, `make flat-timing` |
| slew, capacitance and fanout | within the limits | pass | pass; worst slew 304.7 ps (limit 320) on a new queue flop's `scan_en` pin | sign-off's electrical |
| flat timing across the levels | no negative slack | setup +54.2 ps (SS), hold +7.6 ps (FF) | setup +54.2 ps (SS), hold +7.6 ps (FF) | `make flat-timing` |
| core_clk skew, lanes against the top | within 30 ps, as the lane budgets assume | -9.7 to +5.8 ps | -10.6 to +4.6 ps | `make check-targets` |
| static IR drop | 2.5% per rail, 1.0% lane and 1.5% top | lane 0.20% (VDD) and 0.32% (VSS), top 1.27% and 1.21% | lane unchanged, ECO's top 1.27% and 1.21% | sign-off's ir |
| scan chains | at most 500 flops, one domain each | 136 chains of 342 to 418 flops | 136 chains of 342 to 424 flops, the top's `core_clk` chains 377 to 424 (377 to 385 in 1.1), each shifted in simulation | `make scan-shift` |
| 1.1: hold cells in the routed block | at most 8,000 | 5,141 (558 a lane, 1,793 in the top) | 5,144 (1,796 in the ECO's top) | `make cell-counts` ([census](runs/cell_census.rst)) |
| 1.1: routed cells of the block, without memories, taps and fill | at most 165,000 | 160,040 | 160,240 | `make cell-counts` |
| 1.1: lane clock tree skew at SS | at most 15 ps | 23.4 ps, **missed**, open in `signoff/pending` | 23.4 ps, the same lane, **missed** | sign-off's `clock_skew_ns` |
| lane cells | about 22,000 | 20,102 synthesized, 21,792 placed, 23,462 routed (without memories, taps and fill) | unchanged | `make cell-counts` |
| top cells, lanes apart | about 15,000 | 13,072 synthesized, 16,847 placed, 19,268 routed (without lanes, taps and fill) | 13,281 synthesized from the patched RTL, 19,468 routed | `make cell-counts` |
| 256x64 instances | none at any level | none in the macro set, the netlists and the DEFs | none | `make check-macros` |
| lane outline | 54% utilization at the floorplan | 106.704 x 113.400 um (12,100 um2), 54.2% of the rows | unchanged | sign-off's goals, `make check-floorplan-final` |
| die outline | about 3:2, channels at most 10 um | 356.400 x 240.840 um (1.48), 85,835 um2, widest channel 9.99 um | unchanged | sign-off's goals and frozen, `make check-floorplan-final` |
| SLVT share | at most 25% of cells | 0% at both levels | 0% at both levels | `make check-targets` |
| `make ci` in a fresh clone | about 20 minutes | 18 min 19 s, 15 steps passed, at commit 2686632 | 11 min 42 s, 18 steps passed, at commit 8531239 | `.ci/run` with an empty HOME |

Also recorded, without a target (same builds and runs):

| figure | 1.1, 1b16b38 | 1.2, d3299e5 | run |
|---|---|---|---|
| cell area, top | 3,494.9 um2 | 3,538.0 um2 | sign-off's placement |
| clock tree buffers, top | 346 | 355, of which 9 copies of leaf buffers for the ECO's flops | `make cell-counts` |
| mean clock latency at SS, top core_clk registers | 459.5 ps | 461.2 ps | sign-off's clocks |
| power at TT, block | 173.06 mW: 161.64 macro, 1.58 clock, 4.54 sequential, 5.30 combinational in the top | 173.22 mW: 161.64 macro, 1.65 clock, 4.62 sequential, 5.31 combinational in the top | sign-off's power |
| wire length, top (routed) | 637,200 um | 642,615 um | sign-off's routing |

## Releases

| version | commit of the clean build | tag | what it is |
|---|---|---|---|
| 1.0 | 18e96d7 | `v1.0` (on 92fe379, which adds records and documents) | the first signed-off block |
| 1.1 | 1b16b38 | `v1.1` (on b4631aa, which adds records and documents) | hold-cell and clock-tree recovery on the frozen RTL |
| 1.2 | d3299e5 | `v1.2` (on the commit that adds this README, the records and the documents) | ECO 1, table state in every acknowledgement, on the routed top of 1.1 |

Release 1.2 changes the block's function only through ECO 1. The RTL, testbench, stimulus, constraints and layout scripts of 1.1 are unchanged in the tree, so make still builds the 1.1 databases, and the ECO is made on them: `eco/ack_table_state/` holds the RTL and test patches, the ECO's design file and its make rules, `scripts/eco_derive.py` finds the logic to add, `flow/eco_ack_table_state.tcl` adds it to the routed top, and `signoff/entropy_encoder_eco1.toml` signs off the result with the top's locked limits and a `[frozen]` table against the 1.1 top. The top's sign-off settings moved to `signoff/entropy_encoder.common.toml`, which both top configurations include. The tag `v1.2` marks the commit that adds to commit d3299e5 the census of the ECO's top, the marked cells of the floorplan picture, this README, the run records and the refreshed documents, and corrects the opening comment of the ECO stage script, which had described the pairing against the synthesized netlist of 1.1. No command of a layout or sign-off target changed: the ECO stage run again with the corrected script wrote the same DEF byte for byte.

`make handoff` builds the hand-off of 1.2 from the signed databases (the lane and the ECO's top) into `build/handoff/`, with a manifest of every file and its SHA-256, and `make handoff-check` reads every abstract and timing view back in the layout tool and the timer ([record](runs/handoff_views.rst)). The hand-off of 1.1 alone is made with `make handoff HANDOFF_TOP=build/top HANDOFF_TOP_CONFIG=signoff/entropy_encoder.toml HANDOFF_TOP_SIGNOFF=entropy_encoder HANDOFF_DIR=build/handoff_1_1`. The hand-off holds, for each level:

- the GDS, the top's with the lanes merged in,
- the LEF abstract, the lane's as the top reads it and the top's for the chip, with its M9 supply pins,
- Liberty timing views at SS, TT and FF,
- the netlist that sign-off judged and one with supply pins,
- SPEF at SS, TT and FF from sign-off's extraction,
- the SDC of the `func` and `shift` modes,

and the macro set without `fakeram_256x64`, with its list of memories. `doc/integration.rst` gives the chip team the placement, pins, supplies, clocks, resets, scan chains, budgets and the limits of the views, with the figures of the 1.2 build.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model, bit-exact and cycle-accurate, with its decoder and tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | test inputs written by the project (`tests/cases`, with their generator) |
| `eco/` | ECO 1: its RTL and test patches, design file and make rules |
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
| `make ci` | the test command: model tests, lock, design and testbench checks, the random-start reset runs, the lane through global placement, equivalence, early sign-off, the floorplan check, and ECO 1's patched model tests, bench and early sign-off |
| `make signoff` | every level from a clean checkout to GDS and ECO 1 on the top, then sign-off of the lane, the frozen top and the ECO, and the project's own checks on both tops |
| `make eco1-layout` | ECO 1: the patched copy, its synthesis, the patch against the routed top and the ECO stage, into `build/eco1/` |
| `make handoff` | the hand-off views of the signed levels in `build/handoff/`, with their manifest |
| `make handoff-check` | every hand-off abstract and timing view read once in the layout tool and the timer |
| `make cell-counts` | every cell of both levels counted by stage and class, and the hold cells classed by path |
| `make floorplan-picture` | the floorplan picture above, from the routed DEFs |
