# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress, and a 512-bit bus from the NPU to the NoC passes through the block in two flop stages. The block is built on ASAP7 as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros, in two speed grades from one RTL: 800 MHz and 1 GHz on `core_clk`.

![Floorplan of the routed 1 GHz top of releases 2.1 and 2.2](runs/entropy_encoder_1ghz_floorplan.png)

*Floorplan of the routed top of the 1 GHz grade, drawn from its DEF and the routed lane's DEF; the 800 MHz grade has the same floorplan ([picture](runs/entropy_encoder_floorplan.png)). Six lanes stand in two rows, the north row mirrored so that every lane's pins face the spine. Each lane holds four reorder banks at its west and east edges and the CDF memory in the middle, and the dark edge of each memory marks its pins. The two stages of the pass-through bus lie in the west and east thirds of the spine, and the top's own cells are grey in the spine, the channels and the strips. The top's wiring is not drawn.*

Release 2.2 sets `egress_tuser` to `8'h03` on every acknowledgement, so that a receiver that ends a message at `egress_tuser[0]` no longer holds an acknowledgement until the next substream word (interface document, Acknowledgements). It is ECO 2, a metal-only change of the routed 2.1 top of each grade: three spare cells of one cluster in the spine give `write_tuser[1:0] = {merged_start | final_ack, merged_end | final_ack}` in front of the egress FIFO's storage bits, no cell is added, removed, moved or resized, and the base layers, the lanes, the outline and the pins stay those of release 2.1. The RTL in `rtl/` is that of release 2.1; the RTL change and the matching change of the reference model, case generator and testbench are patches in `eco/ack_message_flags/`, which make applies to a copy ([record](runs/eco_ack_message_flags.rst)).

Release 2.2 is signed off on one clean build. In a fresh clone of commit 2328db9 with an empty build folder, one `make -k signoff SIGNOFF_OPTIONS=--release` laid out both grades with ECO 2 on each top and gave SIGNOFF PASS in release runs of all six configurations: `encoder_lane`, `entropy_encoder` and `entropy_encoder_eco2` (800 MHz), and `encoder_lane_1ghz`, `entropy_encoder_1ghz` and `entropy_encoder_1ghz_eco2` (1 GHz), with every recorded figure. The project's own checks passed in each grade on the 2.1 top and on the ECO top, and `make cell-counts`, `make handoff` and `make handoff-check` passed after them ([record](runs/clean_build.rst)). The ECO tops' frozen check found no cell added, removed, moved or resized, and the base layers, ports, pins, pin order and outline unchanged.

Release 2.1 added the spare cells: each lane holds 20 clusters and the top 24, each of 14 LVT cells with inputs tied and outputs open, at the points of a grid over each level's standard-cell area (floorplan document, Spare cells), so that every standard cell lies within 25 um of a whole cluster in the lanes and 40 um in the top ([spare record](runs/spare_cells.rst), [picture](runs/entropy_encoder_spares.png)). The two timing figures that moved with it are traced in the [timing findings](runs/timing_findings_2_1.rst).

The grade is the make variable `GRADE` (`800mhz`, the default, or `1ghz`), read with each grade's core period in `constraints/grade.tcl`. Targets of one grade take it on the command line (`make GRADE=1ghz lane-place`), and `make signoff`, `make cell-counts`, `make handoff` and `make handoff-check` run both grades, ECO 2 included.

Open, with the reason in the record named:

- The 800 MHz lane's clock tree is 25.4 ps wide at SS by sign-off (23.4 ps in release 2.0), against the target of 15 ps that release 1.1 set. Four tries in release 1.1 missed it, and the lane of releases 2.1 and 2.2 was laid out with its spares without a new try ([record](runs/hold_recovery.rst)). It stands in `signoff/pending` under the project key `puffin-ec:clock_skew:encoder_lane`. The 1 GHz lane's tree is 25.4 ps wide, which no target bounds; nothing in sign-off fails by either.
- The top holds 24 spare clusters rather than the plan's about 18: its north strip needs a row of its own, and the channels and strips four each (floorplan document, Spare cells).
- The 800 MHz lane's setup slack fell from +55.1 ps in release 2.0 to +30.7 ps in 2.1 and 2.2, because the setup repair of the clock tree and global route stages resizes paths that meet down to a floor of 20 to 30 ps and keeps no margin. A margin of 40 ps on those repairs gave +76.5 ps in a trial outside sign-off; it is left for a release that lays the lane out again ([timing findings](runs/timing_findings_2_1.rst)).

Weaknesses that stay:

- ECO 2 rerouted 10 neighbouring nets in the 800 MHz top and 33 in the 1 GHz top besides its own seven, so its wiring differs from 2.1 on M1 to M6 (800 MHz) and M1 to M7 (1 GHz) with the vias between; holding the neighbours' wiring was not tried ([record](runs/eco_ack_message_flags.rst)). The stage stops on any timing, slew or load miss rather than repairing it with spares; none arose.
- The memories have typical timing views only, so every path through them, the power and the IR drop are estimates. Sign-off's DRC samples windows of each die, and ASAP7's LVS traces metal and vias to the cells' pins without extracting devices ([clean build](runs/clean_build.rst)).
- The mutants that survive at either level change no port, for the reasons that the testbench notes give ([testbench](tb/README.rst)). The mutant draw of the ECO configurations is that of release 2.1, so no mutant lands on the ECO's OR functions; the patched bench's fault run on the 2.1 RTL stands in for it. The cycle model leaves out coder waits behind runs of more than 28 pending 0xFF bytes, which the specification keeps out of cycle-compared stimuli.
- The locked `cells` limits (44,000 for the lane and 30,000 for the top) are twice the specification's estimates of about 22,000 and 15,000 cells. Nothing fails against them.
- The scan order's price table was measured on one lane's tree, and the top uses the lane's table ([record](runs/hold_recovery.rst)).
- In the 1 GHz lane, hold repair may not touch the 269 nets that the read from the reorder banks reaches on its way to the CDF address. Hold misses on those nets alone would stay unrepaired in the stage and would show only at sign-off; none did.
- The target check evaluates the constraints with stand-ins for the timer's commands and knows the reset pins by name. An SDC command it does not know fails the check rather than passing it.
- The 800 MHz block has 163,855 routed cells, 1,145 under its limit of 165,000, with the 2,016 spare cells in it.
- The project's own four-state run and random-start resets simulate the RTL (the patched RTL for the ECO tops), which has no spare cell; on the final netlists, with the spares, they are sign-off's gate-level runs ([spare record](runs/spare_cells.rst)).
- The top's spare clusters in the spine lie 2.8 um off their grid points, beside the bus stages' landing rows, and the spine's west end is 37.9 um from its nearest cluster, the closest any point of the top comes to the 40 um rule.
- The top's clock latency rests on a choice of the clock tree builder that small changes of its input turn either way, so the lanes' skew against the top moves between layouts within the 30 ps allowed ([timing findings](runs/timing_findings_2_1.rst)).

## Targets and results

Each figure of 2.2 comes from the clean build of commit 2328db9 and each of 2.1 from that of commit 2b7887c (`make -k signoff SIGNOFF_OPTIONS=--release`, then `make cell-counts`, in a fresh clone with an empty build folder; [record](runs/clean_build.rst)), unless the row names another run. The lanes of 2.2 are those of 2.1, so a lane figure holds for both. Figures of earlier releases stay in that record. The targets are the specification's and those that the project set for releases 2.0 to 2.2.

| target | required | 2.1, 800 MHz | 2.1, 1 GHz | 2.2, 800 MHz | 2.2, 1 GHz | run |
|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS, release runs | lane 29, top 30 checks passed, with the spares | lane 29, top 30 | the 2.1 lane and top, and the ECO top, 30 | the 2.1 lane and top, and the ECO top, 30 | `signoff run signoff/CONFIGURATION.toml --release` |
| frozen, ECO top against the 2.1 top | base layers, ports, pins, pin order, outline kept; no cell added, removed, moved or resized | | | 0 changes, 0 cells; 17 nets rerouted | 0 changes, 0 cells; 40 nets rerouted | sign-off's frozen and goals |
| acknowledgement `egress_tuser` | `8'h03` from 2.2, substream words unchanged | `8'h00` | `8'h00` | `8'h03` | `8'h03` | patched bench on the RTL, synthesized and ECO netlists |
| project checks | all pass | 8 of 8 | 8 of 8 | 8 of 8 on the ECO top | 8 of 8 on the ECO top | `make checks`, `make eco2-checks` |
| setup at SS, extracted | no negative slack | lane +30.7, top +126.1 ps | lane +61.8, top +90.4 ps | ECO top +126.1 ps | ECO top +90.4 ps | sign-off's slack |
| hold at FF | at least 6 ps lane, 10 ps top | lane +7.5, top +11.4 ps | lane +7.5, top +11.3 ps | ECO top +11.4 ps | ECO top +11.3 ps | sign-off's slack |
| flat timing across the levels | no negative slack at SS and FF | +30.2 / +7.5 ps | +57.9 / +7.6 ps | +30.2 / +7.5 ps | +57.9 / +7.6 ps | `make flat-timing` |
| skew of the lanes against the top | within 30 ps | +11.7 to +21.8 ps | +1.5 to +20.2 ps | +11.7 to +21.8 ps | +1.5 to +20.2 ps | `make check-targets` |
| crossing and reset-to-register bounds | at most the core period | 1.25 ns | 1.0 ns; `fabric_rst_n` to `egress_tvalid` 1.25 ns in both grades | 1.25 ns | 1.0 ns, the same | `make check-bounds`, sign-off's constrained |
| testbench runs | all pass on RTL, synthesized and final netlists | 12 of 12 | 12 of 12 at 1.0 ns | 12 of 12, patched bench | 12 of 12 at 1.0 ns, patched bench | sign-off's bench and gatesim |
| workload | equal to the model, at least 5,500 per 1,000 cycles | 17,824 cycles, 5,521 | the same | 17,824 cycles, 5,521 | the same | bench run `+test=workload` |
| coverage | 90% of lines and branches | top 99.3% and 96.3%, lane 100% and 100% | the same | top 99.3% and 96.3% | the same | sign-off's coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 90%, lane 96.7% and 95% | the same | top 90% and 90% | the same | sign-off's mutants |
| static IR drop per rail | 1.0% lane, 1.5% top at 800 MHz; 0.5% and 2.0% at 1 GHz | lane 0.26%, top 1.27% | lane 0.33%, top 1.58% | top 1.27% | top 1.58% | sign-off's ir |
| SLVT share | at most 25% of a level's cells | 0% | lane 6.4%, top 1.2% | 0% | top 1.2% | `make cell-counts`, `make check-targets` |
| scan chains | at most 500 flops, one domain, every chain shifted, no spare on a chain | 136 chains of 342 to 418 flops, 144 spare registers on none | the same | every chain of the ECO top shifted, the same | the same | `make scan-shift` |
| spare clusters | about 20 a lane and 18 in the top, at least 1% of each level's cells, distance rule met on the 2.1 levels | 20 a lane (1.17%), 24 in the top (1.70%); 20.2 and 37.8 um | 20 a lane (1.16%), 24 in the top (1.66%); 20.2 and 37.8 um | ECO top: 3 of 336 used, cluster 18, 333 left | the same | `make check-floorplan-final` |
| hold cells, block | at most 8,000 | 5,155 (572 a lane, 1,723 in the top) | 4,839 (589 a lane, 1,305 in the top) | unchanged | unchanged | `make cell-counts` ([census](runs/cell_census.rst)) |
| routed cells, block, without memories, taps and fill | at most 165,000 (800 MHz); recorded (1 GHz) | 163,855, of them 2,016 spares | 164,762, of them 2,016 spares | unchanged | unchanged | `make cell-counts` |
| outline, pins, layers | unchanged | lane 106.704 x 113.400 um, die 356.400 x 240.840 um | unchanged | unchanged | unchanged | sign-off's goals and frozen, `make check-floorplan-final` |
| 256x64 instances | none | none | none | none | none | `make check-macros` |
| `make ci` in a fresh clone | about 20 minutes | 15 min 57 s, 30 steps passed, at commit 9a44746 | | 17 min 46 s, 34 steps passed, at commit e6a9e56 | | `.ci/run` with an empty HOME |

Also recorded, without a target (same builds):

| figure | 2.1, 800 MHz | 2.1, 1 GHz | 2.2, 800 MHz | 2.2, 1 GHz | run |
|---|---|---|---|---|---|
| power at TT, block | 173.22 mW | 214.46 mW | 173.22 mW | 214.46 mW | sign-off's power |
| lane cells, synthesized and routed | 20,102 and 24,023 | 20,126 and 24,092 | the same | the same | `make cell-counts` |
| top cells, lanes apart, synthesized and routed | 13,281 and 19,717 | 13,250 and 20,210 | 13,286 synthesized from the patched RTL, 19,717 routed | 13,283 and 20,210 | `make cell-counts`, sign-off's size |
| mean clock latency at SS, top `core_clk` registers | 420.5 ps | 411.1 ps | 420.5 ps | 411.1 ps | sign-off's clocks |
| lane clock tree skew at SS | 25.4 ps | 25.4 ps | the same | the same | sign-off's `clock_skew_ns` |
| masks that ECO 2 changes | | | M1 to M6, V1 to V5 | M1 to M7, V1 to V6 | `make eco2-layout` (`reports/route_diff.txt`) |

## Releases

| version | commit of the clean build | tag | what it is |
|---|---|---|---|
| 1.0 | 18e96d7 | `v1.0` (on 92fe379) | the first signed-off block |
| 1.1 | 1b16b38 | `v1.1` (on b4631aa) | hold-cell and clock-tree recovery on the frozen RTL |
| 1.2 | d3299e5 | `v1.2` (on 9ca0caa) | ECO 1, table state in every acknowledgement, on the routed top of 1.1 |
| 2.0 | 12ae124 | `v2.0` (on c33e9e9) | ECO 1 in the RTL, and the 1 GHz grade beside the 800 MHz grade |
| 2.1 | 2b7887c | `v2.1` (on fa10cf1) | spare cells in both levels of both grades |
| 2.2 | 2328db9 | `v2.2` (on the commit that adds this README and the records) | ECO 2, message flags on acknowledgements, in metal on the routed 2.1 tops |

Each earlier release builds from its own commit, which holds its own limits, testbench and cases; the tag names the same commit where the clone has its tags, which a plain checkout does not always bring. Its clone must not have the locked files of a later release beside it, where the sign-off command's lock check looks for them: the lock of release 2.0 holds the 2.0 testbench, cases and 1 GHz limits, so sign-off of 1.2's commit beside it fails its lock check on 16 of 35 files. Without a lock beside it the lock check has nothing to compare.

- 2.1: `git checkout fa10cf1` (tag `v2.1`), then `make signoff`. It builds and signs off both levels of both grades, the spare cells in place.
- 2.0: `git checkout c33e9e9` (tag `v2.0`), then `make signoff`. Its locked files equal those of release 2.1 file by file, so the present lock does not stand in its way; a build of 2.0 beside it was not tried.
- 1.2: `git checkout 9ca0caa` (tag `v1.2`), then `make signoff`. It builds 1.1's lane and top, applies ECO 1 to the routed top and signs off all three configurations. `make handoff` writes the hand-off of the ECO's top.
- 1.1: `git checkout b4631aa` (tag `v1.1`), then `make signoff`, or at 9ca0caa, `make signoff-lane signoff-top checks`.
- 1.0: `git checkout 92fe379` (tag `v1.0`), then `make signoff`.

`make handoff` builds the hand-off of both grades from the signed databases into `build/handoff/` (800 MHz) and `build/handoff_1ghz/`, and that of release 2.2, the same lane with the ECO top, into `build/handoff_eco2/` and `build/handoff_1ghz_eco2/`, each with a manifest of every file and its SHA-256, and `make handoff-check` reads every abstract and timing view back in the layout tool and the timer ([record](runs/handoff_views.rst)). Each grade's hand-off holds, for each level:

- the GDS, the top's with the lanes merged in,
- the LEF abstract, the lane's as the top reads it and the top's for the chip, with its M9 supply pins,
- Liberty timing views at SS, TT and FF,
- the netlist that sign-off judged and one with supply pins,
- SPEF at SS, TT and FF from sign-off's extraction,
- the SDC of the `func` and `shift` modes,

and the macro set without `fakeram_256x64`, with its list of memories. `doc/integration.rst` gives the chip team the placement, pins, supplies, clocks, resets, scan chains, budgets, the spare clusters with their places and the limits of the views, with the figures of both grades. The hand-off netlists and layouts hold the spare cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model, bit-exact and cycle-accurate, with its decoder and tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | test inputs written by the project (`tests/cases`, with their generator) |
| `constraints/` | SDC by level, serving both modes and both grades, and the grade table `grade.tcl` |
| `designs/` | the lane's design file (the 1 GHz design files are written into the build folder) |
| `flow/` | layout scripts by stage, the ECO 2 stage, and the hand-off views |
| `eco/` | ECO 2: the patches to the RTL and to the model, cases and testbench, the design file of the patched copy and its make include |
| `scripts/` | macro set, the project's own checks, the cell census and the pictures |
| `signoff/` | sign-off configuration of each level and grade, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | the tools that the flow uses, their versions and options |

## Tools

The flow needs the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the open tools listed there, tclsh, and the ASAP7 kit of OpenROAD-flow-scripts.

## Use

| command | result |
|---|---|
| `make ci` | the test command: model tests, lock, design and testbench checks, the random-start reset runs, and for each grade synthesis, the lane through global placement, equivalence, early sign-off of both levels, the floorplan check with the spare clusters and the bound check; the floorplan check is also seen to fail on a removed spare cluster, on an untied spare clock pin and, in its ECO mode, on a used spare that the ECO's list does not name, and the bound check on a crossing of 1,250 ps at 1 GHz; ECO 2's patched copy runs lock, design and bench at 800 MHz, with its bench seen to fail on the 2.1 RTL, and lock and design at 1 GHz |
| `make signoff` | both grades from a clean checkout: the layouts side by side with ECO 2 on each top, then each grade's sign-off of lane, 2.1 top and ECO top and the project's own checks on both tops |
| `make eco2-layout`, `make GRADE=1ghz eco2-signoff eco2-checks` | ECO 2 on the grade's routed 2.1 top, its sign-off and the project's checks on it |
| `make GRADE=1ghz signoff-lane signoff-top checks` | one grade alone |
| `make handoff`, `make handoff-check` | the hand-off views of both grades' signed levels, 2.1 and 2.2, with their manifests, and their load check |
| `make cell-counts` | every cell of both grades' levels counted by stage, class and threshold, and the hold cells classed by path |
| `make GRADE=1ghz trial-synthesis` | both levels of the grade with and without SLVT, and the worst slack by unit |
| `make GRADE=1ghz lane-cdf-report` | the CDF memory's address paths of the grade's routed lane and where their hold cells stand |
| `make floorplan-picture` | the floorplan picture of the grade's routed top, from the routed DEFs |
| `make spare-picture`, `make spare-list` | the floorplan with the spare clusters marked, and the integration notes' list of clusters from both grades' spare stages |
