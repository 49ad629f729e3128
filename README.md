# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress, and a 512-bit bus from the NPU to the NoC passes through the block in two flop stages. The block is built on ASAP7 at 800 MHz as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros.

![Floorplan of the routed top](runs/entropy_encoder_floorplan.png)

*Floorplan of the routed top, drawn from its DEF and the routed lane's DEF. Six lanes stand in two rows, the north row mirrored so that every lane's pins face the spine. Each lane holds four reorder banks at its west and east edges and the CDF memory in the middle, and the dark edge of each memory marks its pins. The two stages of the pass-through bus lie in the west and east thirds of the spine, and the top's own cells are grey in the spine, the channels and the strips. The top's wiring is not drawn.*

Both levels are signed off on one clean build. In a fresh clone of commit 18e96d7 with an empty build folder, one `make signoff` synthesized both levels, took them to GDS, and gave SIGNOFF PASS at `encoder_lane` and at `entropy_encoder` in release runs of the sign-off command, and every one of the project's own checks passed. No item is open in `signoff/pending`. The RTL is frozen at commit f7cca3b.

Nothing fails, but these weaknesses stay open, each described in the record named:

- Hold repair adds about 15% of the block's cells, most of them on scan links between flops behind different clock gates. A chain order that grouped flops by gate cut them but crowded the lane's routing, so reducing them is later work ([census](runs/cell_census.rst)).
- The memories have typical timing views only, so every path through them, the power and the IR drop are estimates. Sign-off's DRC samples windows of each die, and ASAP7's LVS traces metal and vias to the cells' pins without extracting devices ([clean build](runs/clean_build.rst)).
- Three mutants at each level survive that no port shows ([testbench](tb/README.rst)). The cycle model leaves out coder waits behind runs of more than 28 pending 0xFF bytes, which the specification keeps out of cycle-compared stimuli.
- The locked `cells` limits (44,000 for the lane and 30,000 for the top) are twice the specification's estimates of about 22,000 and 15,000 cells. Nothing fails against them.

## Targets and results

Every figure comes from the clean build of commit 18e96d7 (`make signoff` in a fresh clone with an empty build folder, [record](runs/clean_build.rst)) unless the row names another run.

| target | specification | measured | run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS in a release run, 29 checks passed | `signoff run signoff/encoder_lane.toml --release` |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS in a release run, 30 checks passed | `signoff run signoff/entropy_encoder.toml --release` |
| project checks | all pass | 7 of 7: flat timing, scan shift, cell and clock targets, floorplan, macros, four-state run, random-start resets | `make checks` |
| static IR drop | 2.5% per rail, 1.0% lane and 1.5% top | lane 0.20% (VDD) and 0.26% (VSS), top 1.27% and 1.20% | both sign-off runs |
| sustained throughput | at least 5.5 symbols per cycle | 5.521 (`FIGURE symbols_per_thousand_cycles 5521`) | bench run `+test=workload` |
| workload cycles against the reference model | equal | 17,824 in both | bench run `+test=workload` |
| testbench runs | all pass, also on the netlists | 12 of 12 on the RTL, the synthesized and the final netlists | sign-off's bench and gatesim |
| coverage | 90% of lines and branches | top 99.3% of lines and 96.3% of branches, lane 100% and 100% | sign-off's coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 95% (19 of 20), lane 96.7% (29 of 30) and 95% (19 of 20) | sign-off's mutants |
| core_clk setup at SS, extracted | no negative slack | lane +58.3 ps, top +123.0 ps | both sign-off runs |
| hold at FF, extracted | no negative slack | lane +9.2 ps, top +11.2 ps | both sign-off runs |
| flat timing across the levels | no negative slack | setup +51.5 ps (SS), hold +9.2 ps (FF) | `make flat-timing` |
| core_clk skew, lanes against the top | within 30 ps, as the lane budgets assume | -2.1 to +8.4 ps | `make check-targets` |
| lane cells | about 22,000 | 20,102 synthesized at `SUBSTREAM_DEPTH` 24, 21,792 placed, 26,569 routed (without memories, taps and fill) | `make cell-counts` ([census](runs/cell_census.rst)) |
| top cells, lanes apart | about 15,000 | 13,072 synthesized, 17,217 placed, 22,874 routed (without lanes, taps and fill) | `make cell-counts` |
| all cells, six lanes and the top | about 147,000 as placed | 147,969 placed (+0.7%), 182,288 routed, of which 26,677 are hold cells. Sign-off's `all_levels_cells` of 132,503 counts the synthesized cells without memories, buffers and ties | `make cell-counts` |
| 256x64 instances | none at any level | none in the macro set, the netlists and the DEFs | `make check-macros` |
| lane outline | 54% utilization at the floorplan | 106.704 x 113.400 um (12,100 um2), 54.2% of the rows | sign-off's goals, `make check-floorplan-final` |
| die outline | about 3:2, channels at most 10 um | 356.400 x 240.840 um (1.48), 85,835 um2, widest channel 9.99 um | sign-off's goals, `make check-floorplan-final` |
| SLVT share | at most 25% of cells | 0% at both levels | `make check-targets` |
| scan chains | at most 500 flops, one domain each | 136 chains of 342 to 418 flops, each shifted in simulation | `make scan-shift` |
| power at TT | (no target) | 172.75 mW for the block, 26.88 mW a lane | sign-off's power |
| `make ci` in a fresh clone | about 20 minutes | 15 min 31 s, 15 steps passed, with a sign-off run sharing the machine for its first 8 minutes | `.ci/run` with an empty HOME, commit 18e96d7 |

## Release 1.0

Version 1.0 is the clean build of commit 18e96d7. The annotated tag `v1.0` marks the commit that adds this README, the run records and the refreshed documents to it. It changes no file of the design, its constraints, the layout stages or the sign-off configuration. Beside documents and records it changes only the census's class rules, a comment in the hand-off's SDC script and `runs/signoff.csv`, which now holds the clean build's own figures. Both levels passed `signoff run --release` in that build. `make handoff` builds the hand-off from its signed databases into `build/handoff/`, with a manifest of every file and its SHA-256, and `make handoff-check` reads every abstract and timing view back in the layout tool and the timer ([record](runs/handoff_views.rst)). The hand-off holds, for each level:

- the GDS, the top's with the lanes merged in,
- the LEF abstract, the lane's as the top reads it and the top's for the chip, with its M9 supply pins,
- Liberty timing views at SS, TT and FF,
- the netlist that sign-off judged and one with supply pins,
- SPEF at SS, TT and FF from sign-off's extraction,
- the SDC of the `func` and `shift` modes,

and the macro set without `fakeram_256x64`, with its list of memories. `doc/integration.rst` gives the chip team the placement, pins, supplies, clocks, resets, scan chains, budgets and the limits of the views.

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
