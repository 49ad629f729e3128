# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress, and a 512-bit bus from the NPU to the NoC passes through the block in two flop stages. The block is built on ASAP7 as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros. One RTL gives four products:

| product | `GRADE` | `core_clk` | reorder bank memories | configurations | die it serves |
|---|---|---|---|---|---|
| 800 MHz | `800mhz` (default) | 1.25 ns | 24 `fakeram7_256x32`, banks split by width | `encoder_lane`, `entropy_encoder` | next base-mask version of the 800 MHz die |
| 1 GHz | `1ghz` | 1.0 ns | the same | `encoder_lane_1ghz`, `entropy_encoder_1ghz` | next base-mask version of the 1 GHz die |
| 128x64 derivative | `128x64` | 1.25 ns | 24 `fakeram7_128x64`, banks split by depth | `encoder_lane_128x64`, `entropy_encoder_128x64` | a third die, in the 800 MHz block's slot |
| 800 MHz compact | `compact` | 1.25 ns | 24 `fakeram7_256x32`, banks split by width | `encoder_lane_compact`, `entropy_encoder_compact` | a fourth die, a cost-down version of the 800 MHz chip, on a smaller block (333.072 x 226.800 um) |

Every product also holds 6 `fakeram_256x128` (the CDF memories). The two dies in production carry release 2.2 (2.1's base masks with ECO 2 in metal) and keep it; a later metal fix of either starts from the 2.2 commit (see Releases).

![Floorplan of the routed compact top, release 3.1](runs/entropy_encoder_compact_floorplan.png)

*Floorplan of the routed top of the compact product (333.072 x 226.800 um), drawn from its DEF and the routed lane's DEF. Six lanes stand in two rows, the north row mirrored so that every lane's pins face the spine. Each lane holds two reorder banks, each a stack of two 256x32 at the west and east edges, and the CDF memory on the far edge, 4 um east of the middle; the dark edge of each memory marks its pins. The two stages of the pass-through bus lie in the west and east thirds of the spine, and the top's own cells are grey in the spine, the channels and the strips. The other products stand on a die of 356.400 x 240.840 um ([800 MHz](runs/entropy_encoder_floorplan.png), [1 GHz](runs/entropy_encoder_1ghz_floorplan.png), [derivative](runs/entropy_encoder_128x64_floorplan.png), whose banks are stacks of two 128x64).*

Release 3.2 repairs the egress side of a core reset. Every earlier release, when `core_rst_n` fell while `egress_tready` was low, sent after the packet on egress a committed packet whose first word had waited in the egress slice, long after the 16 `fabric_clk` cycles that the interface allows (102 cycles in one case). Once the fabric side sees the core's request, the slice now drops such a word and the FIFO reads no more of its packet, while the packet on egress is still sent to its end (specification, Reset exchange). The testbench counts every fabric cycle from the fall and takes a packet's start as the cycle in which its first word is shown, and the `resets` and `reset_sweep_core` cases hold `egress_tready` low across a core reset with one-word and four-word packets; both fail on the RTL before the repair and pass after it ([record](runs/egress_core_reset.rst)). The lanes are unchanged, byte for byte, and every product's top is laid out again with the flow of 3.1. A placed check that fails now fails again on the next `make` ([record](runs/placed_check_repeat.rst)). The documents close eight rules that a reader had to guess (statuses of long and discarded packets, drain and discard timing, the receiver's reset after a core reset, when a packet starts, the loss of a fabric reset, stopped clocks), and a design review of the change added four findings (design review, Release 3.2 review). The dies in production carry release 2.2 and with it the late packet; the integration notes give their receiver's rule. Release 3.2 makes no ECO or metal change: the ECOs of earlier releases run at their own commits (ECO 1 at 9ca0caa, release 1.2; ECO 2 at 2328db9, release 2.2).

Release 3.1 adds the compact product, the 800 MHz block on a smaller outline for a cost-down version of the 800 MHz chip. It has the RTL, netlists, memories, clocks, budgets, modes, layers, pin edges and pin order of the 800 MHz product, laid out at a partition utilization of 62% instead of 54%. The lane outline is set on the placement grid at 98.928 x 106.380 um (10,524 um2, against 12,100 um2), and the die follows from it with the same spine, channels and strips, 333.072 x 226.800 um (75,541 um2, 12% less). The lane's CDF memory stands 4 um east of the middle and its placement density is 0.70, chosen on routing trials against the centred memory, which did not close ([floorplan record](runs/lane_compact_floorplan.rst)). The top's east strip region is 216 um high to fit the die, and the top's floorplan now stops on any region outside the die or overlapping another. The chip's bumps keep their pitch and stand over the smaller die as a grid of 8 x 6 of their own, written by a generator that also writes the 3.0 die's list ([closure record](runs/compact_closure.rst)). Both compact levels passed sign-off at their first layout, with the lane at +94.0 ps and the block at 160,964 routed cells, 2,458 fewer than the 800 MHz block: the denser lane has shorter wires, a smaller clock tree and fewer hold cells. Every setting that the compact product changes is keyed by product, and the three products of 3.0 are built as they were.

Release 3.0 put ECO 2 into the RTL, so every acknowledgement carries `egress_tuser` `8'h03` from the merger itself (interface document, Acknowledgements), with the testbench and cases of the lock. The ECO's patches, stage and configurations left the tree; the spare cells, the spare checks and the floorplan check's ECO mode stay for the next metal fix, whose procedure holds every other net's wiring (integration notes, Metal fixes). Both grades are laid out again from the folded RTL. The setup repairs of every lane's clock tree and global route stages now keep a margin of 40 ps, which lifts the 800 MHz lane from +30.7 to +84.7 ps at SS for 110 cells a lane ([timing findings](runs/timing_findings_3_0.rst)). The fabric clock tree's depth (6 cells in 2.1 against 4 in 2.0) was traced to the top's placement and is no fault, and the flat check's hold figures were found to apply sign-off's derates and uncertainty (same record).

The 128x64 derivative splits each reorder bank by depth into two `fakeram7_128x64` that share address bits 6:0, write data and write enable and have their own chip enables. The registered address bit 7 of each bank's last read selects the half, so every cycle count is that of the other products. The organisation is the parameter `BY_DEPTH` of `reorder_bank`, which each product's design file sets through the define `REORDER_BANK_BY_DEPTH`, and `tb/models/fakeram7_128x64.v` is the project's model of the memory, whose kit model is empty. The lane keeps its outline: the banks stand as stacks of two at the west and east corners of the spine edge, the lane's pins move inward between them, and the CDF memory stands 6 um east of the middle, chosen on routing trials ([floorplan record](runs/lane_128x64_floorplan.rst)). Its bank read to the CDF address keeps +127.0 ps ([timing record](runs/lane_128x64_timing.rst)).

Release 3.2 is signed off on one clean build. In a fresh clone of commit f061de8 with an empty build folder, one `make -k signoff SIGNOFF_OPTIONS=--release` laid out the four products side by side in 139 min 16 s (part of it beside a CI run) and gave SIGNOFF PASS in release runs of all eight configurations, with every recorded figure; the project's checks passed, nine of nine, for each product, and `make cell-counts`, `make handoff` and `make handoff-check` passed after them ([record](runs/clean_build.rst)). Its four routed lanes equal those of release 3.1 byte for byte (SHA-256 beginning `7c1103880aa10b2a`, `6743c636f6a10e63`, `f7d998cfe7ff3671` and `26cbc0be101b9fea`), and its four tops (`5c03fdc2b672b736`, `ebd44572a31f291a`, `5c2c80ef099fd56d`, `7c292458946125fe`) those of the working build that recorded the figures.

The product is the make variable `GRADE`, read with each product's core period and bank organisation in `constraints/grade.tcl`; the layout settings that a product changes stand under its name in the level's settings (`product_settings` in `flow/encoder_lane.tcl` and `flow/entropy_encoder.tcl`). Targets of one product take it on the command line (`make GRADE=compact lane-place`), and `make signoff`, `make cell-counts`, `make handoff` and `make handoff-check` run all four.

Open, with the reason in the record named:

- The 800 MHz lane's clock tree is 25.5 ps wide at SS by sign-off, against the target of 15 ps that release 1.1 set. Four tries in release 1.1 missed it, and no new cause was found in 3.0, so no new try was made ([timing findings](runs/timing_findings_3_0.rst), [record](runs/hold_recovery.rst)). It stands in `signoff/pending` under the project key `puffin-ec:clock_skew:encoder_lane`. The 1 GHz lane's tree is 25.9 ps wide and the derivative's 23.7 ps, which no target bounds.
- The compact lane's clock tree is 21.1 ps wide at SS by sign-off, against the same 15 ps target, since it keeps the 800 MHz lane's clock plan; no try was made for it. It stands in `signoff/pending` under `puffin-ec:clock_skew:encoder_lane_compact`.
- The top holds 24 spare clusters rather than the plan's about 18: its north strip needs a row of its own, and the channels and strips four each (floorplan document, Spare cells).

Weaknesses that stay:

- The metal-fix procedure that holds every other net's wiring is written down but has not been run; ECO 2 in release 2.2 was routed without it.
- The memories have typical timing views only, so every path through them, the power and the IR drop are estimates. The derivative's 128x64 model is the project's own, written from the macro's Liberty and LEF pins. Sign-off's DRC samples windows of each die, and ASAP7's LVS traces metal and vias to the cells' pins without extracting devices ([clean build](runs/clean_build.rst)).
- The mutants that survive at either level change no port, for the reasons that the testbench notes give ([testbench](tb/README.rst)). A half select that is also loaded on writes passes the bench, and is harmless, since a bank's output is used only in the cycle after its read. The cycle model leaves out coder waits behind runs of more than 28 pending 0xFF bytes, which the specification keeps out of cycle-compared stimuli.
- The locked `cells` limits (44,000 for the lane and 30,000 for the top) are twice the specification's estimates of about 22,000 and 15,000 cells. Nothing fails against them.
- The top's routed cell count moves by about a thousand cells between layouts of nearly the same netlist, through the buffering steps of its setup repairs: the 800 MHz top routed 1,093 cells fewer in 3.0 than in 2.1, and 1,181 more in 3.2 than in 3.1 for 28 more synthesized cells, so the 800 MHz block now stands 397 cells under the 165,000 bound. After placement the 800 MHz and derivative tops keep about 1,100 buffers net from a step that follows the one that met timing, the compact top 117, and the 1 GHz top none. A setup repair by sizing alone after placement moved the buffering to the clock tree stage's repair and was not kept ([record](runs/egress_core_reset.rst)). At 1 GHz the lane's setup margin costs 498 cells a lane and gains 6.6 ps.
- Which placed cells steer the fabric clock tree's root and trunk was not found; the 3.0 tops' trees are 5, 5 and 7 levels deep.
- The project's drop run on a placed top, the only early look at a die's bumps since sign-off needs routed wires, read 0.71% on the compact die and 0.97% on the 800 MHz die, where sign-off reads 1.29% and 1.27% on the routed tops; it ranks the two dies the other way round and was calibrated on no other die.
- The compact lane's global route overflows 2,605 tracks against 386 in the 800 MHz lane, crowded in front of its pins; its detailed route closes in nine rounds, but a change of the lane's logic or pins there has less room.
- The integration notes' figures that depend on a top's layout (slacks, latencies, drop, cell counts) are those of the release 3.0 and 3.1 tops and were not measured again on the 3.2 tops; the tops' pins, outline and grid are unchanged.
- No bench case stops a clock. The bound of 16 `fabric_clk` cycles on old packets after a core reset holds only while `core_clk` runs from the fall through the reset's minimum length, which the interface document requires (design review, RX-1).
- The bench does not check at the ports that a shown egress word stays until it is taken; the egress slice's assertion checks it in RTL runs only. The 22 words that a fabric reset alone may lose are not checked as a bound, since the bench allows 24 skipped words a tag.
- The scan order's price table was measured on one lane's tree, and every top uses the lane's table ([record](runs/hold_recovery.rst)).
- In the 1 GHz lane, hold repair may not touch the nets that the read from the reorder banks reaches on its way to the CDF address. Hold misses on those nets alone would stay unrepaired in the stage and would show only at sign-off; none did.
- The target check evaluates the constraints with stand-ins for the timer's commands and knows the reset pins by name. An SDC command it does not know fails the check rather than passing it.
- The project's own four-state run and random-start resets simulate the RTL, which has no spare cell; on the final netlists, with the spares, they are sign-off's gate-level runs ([spare record](runs/spare_cells.rst)).
- The top's clock latency rests on a choice of the clock tree builder that small changes of its input turn either way, so the lanes' skew against the top moves between layouts within the 30 ps allowed ([timing findings of 2.1](runs/timing_findings_2_1.rst)).

## Targets and results

Each figure of the four products comes from the clean build of commit f061de8 (`make -k signoff SIGNOFF_OPTIONS=--release`, then `make cell-counts`, in a fresh clone with an empty build folder; [record](runs/clean_build.rst)), unless the row names another run. Its four lanes equal those of release 3.1 byte for byte, and its eight layouts equal those of the working build that recorded the figures. The 2.2 column is the clean build of commit 2328db9, and figures of earlier releases stay in the clean-build record. The targets are the specification's and those that the project set for releases 2.0 to 3.1.

| target | required | 800 MHz | 1 GHz | derivative | compact | 2.2 (2328db9), 800 MHz / 1 GHz | run |
|---|---|---|---|---|---|---|---|
| sign-off | SIGNOFF PASS at both levels, release runs | lane 29, top 30 checks passed | lane 29, top 30 | lane 30 (the half select faults included), top 30 | lane 29, top 30 checks passed | six configurations PASS | `signoff run signoff/CONFIGURATION.toml --release` |
| acknowledgement `egress_tuser` | `8'h03`, substream words unchanged | `8'h03` from the RTL, locked bench | the same | the same | the same | `8'h03` on the ECO tops | sign-off's bench and gatesim |
| project checks | all pass | 9 of 9 | 9 of 9 | 9 of 9 | 9 of 9 | 8 of 8 on each top | `make checks` |
| setup at SS, lane | 800 MHz and compact at least +50 ps; otherwise no negative slack | +84.7 ps | +68.4 ps | +82.9 ps; bank read to the CDF address +127.0 ps | +94.0 ps | +30.7 / +61.8 ps | sign-off's slack, `make lane-cdf-report` |
| setup at SS / hold at FF, top | no negative slack; hold at least 10 ps | +158.6 / +11.1 ps | +91.6 / +11.0 ps | +107.6 / +11.6 ps | +90.2 / +11.0 ps | +126.1 / +11.4, +90.4 / +11.3 ps | sign-off's slack |
| hold at FF, lane | at least 6 ps | +8.1 ps | +8.1 ps | +7.7 ps | +7.9 ps | +7.5 / +7.5 ps | sign-off's slack |
| flat timing across the levels, setup and hold at SS, hold at FF | no negative slack | +84.5, +25.5, +8.0 ps | +67.8, +24.7, +8.1 ps | +82.9, +11.4, +7.7 ps | +88.9, +29.7, +8.0 ps | +30.2, +30.2, +7.5 / +57.9, +25.5, +7.6 ps | `make flat-timing` |
| skew of the lanes against the top | within 30 ps | +1.5 to +15.8 ps | +3.8 to +20.3 ps | -1.0 to +8.4 ps | +2.9 to +23.0 ps | +11.7 to +21.8 / +1.5 to +20.2 ps | `make check-targets` |
| crossing and reset-to-register bounds | at most the core period | 1.25 ns | 1.0 ns; `fabric_rst_n` to `egress_tvalid` 1.25 ns | 1.25 ns | 1.25 ns | the same | `make check-bounds`, sign-off's constrained |
| testbench runs | all pass on RTL, synthesized and final netlists; old packets start within 16 `fabric_clk` cycles of a core reset | 12 of 12, old packets at most 5 cycles after the fall in the RTL runs | 12 of 12 at 1.0 ns | 12 of 12, with the 128x64 model | 12 of 12 | 12 of 12 | sign-off's bench and gatesim |
| workload | equal to the model, at least 5,500 per 1,000 cycles | 17,824 cycles, 5,521 | the same | the same | the same | the same | bench run `+test=workload` |
| coverage | 90% of lines and branches | top 99.3% and 96.3%, lane 100% and 100% | the same | top 99.3% and 96.3%, lane 100% and 100%, the half select covered | top 99.3% and 96.3%, lane 100% and 100% | top 99.3% and 96.3% | sign-off's coverage |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% and 95% | the same | top 90% and 95%; every select mutant of two draws caught | top 90% and 95% | top 90% and 90% | sign-off's mutants |
| half select faults | the bench fails | | | unregistered and swapped selects fail the bench | | | sign-off's faults |
| static IR drop per rail | 1.0% lane, 1.5% top at 800 MHz; 0.5% and 2.0% at 1 GHz and in the compact product | lane 0.26%, top 1.27% | lane 0.33%, top 1.59% | lane 0.26%, top 1.27% | lane 0.25%, top 1.29% | lane 0.26% / 0.33%, top 1.27% / 1.58% | sign-off's ir |
| SLVT share | at most 25% of a level's cells | 0% | lane 7.0%, top 2.1% | 0% | 0% | 0% / lane 6.4%, top 1.2% | `make check-targets` |
| scan chains | at most 500 flops, every chain shifted, no spare on a chain | 136 chains of 342 to 418 flops | the same | 136 chains of 342 to 418 flops | 136 chains of 342 to 418 flops | 136 of 342 to 418 | `make scan-shift` |
| spare clusters | 20 a lane, 24 in the top; 25 um lane and 40 um top rule | 20 a lane, 24; 20.2 um in the lane, 37.8 um in the top | the same | 20 a lane, 24; 20.6 um in the lane, 37.8 um in the top | 20 a lane, 24; 19.1 um in the lane, 35.7 um in the top | the same | `make check-floorplan-final` |
| routed cells, block, without memories, taps and fill | at most 165,000 (800 MHz and compact); recorded otherwise | 164,603; top +1,181 over 3.1 (repair buffers +1,292, hold +207, port buffers -320, logic +11, clock tree -9) | 168,079; top +222 over 3.1 | 167,531; top -253 over 3.1 | 160,395; top -569 over 3.1 (repair buffers -696, hold -272, port buffers +348, logic +45, clock tree +6) | 163,855 / 164,762 | `make cell-counts` ([census](runs/cell_census.rst)) |
| hold cells, block | at most 8,000 | 5,097 (572 a lane, 1,665 in the top) | 5,298 (613 a lane, 1,620 in the top) | 5,020 (605 a lane, 1,390 in the top) | 3,953 (391 a lane, 1,607 in the top) | 5,155 / 4,839 | `make cell-counts` |
| outline, pins, layers | lane 106.704 x 113.400 um, die 356.400 x 240.840 um; derivative goals 12,101 and 85,836 um2; compact goals 10,530 and 75,700 um2, ratio 1.4 to 1.6, channels and strips at most 10 um; top pins and order as 800 MHz | unchanged | unchanged | lane 12,100 um2, die 85,835 um2, top pins and order as 800 MHz | lane 98.928 x 106.380 um (10,524 um2), die 333.072 x 226.800 um (75,541 um2, ratio 1.47), top pins and order as 800 MHz | unchanged | sign-off's goals, `make check-floorplan-final` |
| memories | 24 bank memories of the product's organisation, 6 CDF memories, no `fakeram_256x64` | 24 `fakeram7_256x32`, 6 `fakeram_256x128` | the same | 24 `fakeram7_128x64`, 6 `fakeram_256x128` | 24 `fakeram7_256x32`, 6 `fakeram_256x128` | 24 and 6 | `make check-macros` |
| `make ci` in a fresh clone | about 20 minutes | 20 min 19 s, 49 steps passed (all four products), at commit b1ee0f6, alone on the machine; 33 min 3 s at f061de8 beside the clean build's sign-off runs | | | | 17 min 46 s | `.ci/run` with an empty HOME |

Also recorded, without a target (same builds):

| figure | 800 MHz | 1 GHz | derivative | compact | run |
|---|---|---|---|---|---|
| power at TT, block | 173.44 mW | 214.84 mW | 173.80 mW | 172.90 mW | sign-off's power |
| lane cells, synthesized and routed | 20,102 and 24,133 | 20,126 and 24,590 | 20,412 and 24,661 | 20,102 and 23,584 | `make cell-counts` |
| top cells, lanes apart, synthesized and routed | 13,314 and 19,805 | 13,336 and 20,539 | 13,314 and 19,565 | 13,314 and 18,891 | `make cell-counts` |
| mean clock latency at SS, top `core_clk` registers | 410.9 ps | 418.9 ps | 437.9 ps | 394.6 ps | sign-off's clocks |
| lane clock tree skew at SS | 25.5 ps | 25.9 ps | 23.7 ps | 21.1 ps | sign-off's `clock_skew_ns` |
| fabric clock tree levels at the tree stage, release 3.1 tops (not walked on the 3.2 tops) | 5 | 5 | 7 | 5 | [timing findings](runs/timing_findings_3_0.rst) |

## Releases

| version | commit of the clean build | tag | what it is |
|---|---|---|---|
| 1.0 | 18e96d7 | `v1.0` (on 92fe379) | the first signed-off block |
| 1.1 | 1b16b38 | `v1.1` (on b4631aa) | hold-cell and clock-tree recovery on the frozen RTL |
| 1.2 | d3299e5 | `v1.2` (on 9ca0caa) | ECO 1, table state in every acknowledgement, on the routed top of 1.1 |
| 2.0 | 12ae124 | `v2.0` (on c33e9e9) | ECO 1 in the RTL, and the 1 GHz grade beside the 800 MHz grade |
| 2.1 | 2b7887c | `v2.1` (on fa10cf1) | spare cells in both levels of both grades |
| 2.2 | 2328db9 | `v2.2` (on 20624a0) | ECO 2, message flags on acknowledgements, in metal on the routed 2.1 tops; the release of the two dies in production |
| 3.0 | 02bb6bd | `v3.0` (on c5ccc2d, the commit of its README and records) | ECO 2 in the RTL, both grades laid out again as the next base-mask version, and the 128x64 derivative |
| 3.1 | 9ae450c | `v3.1` (on f8d60b3, the commit of its README and records) | the compact product, the 800 MHz block on a smaller outline; the three products of 3.0 unchanged |
| 3.2 | f061de8 | `v3.2` (on the commit of this README and the records) | a committed packet no longer starts on egress late after a core reset; every product's top laid out again, the lanes of 3.1 unchanged |

Each earlier release builds from its own commit, which holds its own limits, testbench and cases; the tag names the same commit where the clone has its tags, which a plain checkout does not always bring. Its clone must not have the locked files of a later release beside it, where the sign-off command's lock check looks for them. The lock of release 3.1 holds the compact product's limits and the 128x64 memory model, which the trees of 3.0 and earlier lack, and the lock of release 3.0 holds the testbench and cases that ECO 2's patches write, so the 2.1 and earlier testbenches and nine `words.hex` of their cases differ from it. Without a lock beside it the lock check has nothing to compare.

- 3.1: `git checkout 9ae450c` (records on f8d60b3, tag `v3.1`), then `make signoff`, with no lock beside it. Its lanes equal those of release 3.2 byte for byte; its tops can send the late packet.
- 3.0: `git checkout 02bb6bd` (records on c5ccc2d, tag `v3.0`), then `make signoff`, with no lock beside it. Its six routed DEFs equal those of release 3.1's three products of 3.0 byte for byte, and its three lanes those of release 3.2.

- 2.2, the release of the two dies in production and the start of any later metal fix of them: clone the repository into a folder with no locked files beside it, `git checkout 2328db9` (records on 20624a0, tag `v2.2`), then `make signoff`. It builds both grades' 2.1 lanes and tops, applies ECO 2 to each routed top and signs off all six configurations; `make handoff` writes the hand-offs of the ECO tops. It does not build beside the present lock, whose testbench and cases differ from those of its own tree.
- 2.1: `git checkout fa10cf1` (tag `v2.1`), then `make signoff`, with no lock beside it.
- 2.0: `git checkout c33e9e9` (tag `v2.0`), then `make signoff`, with no lock beside it.
- 1.2: `git checkout 9ca0caa` (tag `v1.2`), then `make signoff`. It builds 1.1's lane and top, applies ECO 1 to the routed top and signs off all three configurations.
- 1.1: `git checkout b4631aa` (tag `v1.1`), then `make signoff`.
- 1.0: `git checkout 92fe379` (tag `v1.0`), then `make signoff`.

`make handoff` builds the hand-off of every product from the signed databases into `build/handoff/` (800 MHz), `build/handoff_1ghz/`, `build/handoff_128x64/` and `build/handoff_compact/`, each with a manifest of every file and its SHA-256, and `make handoff-check` reads every abstract and timing view back in the layout tool and the timer ([record](runs/handoff_views.rst)). Each product's hand-off holds, for each level:

- the GDS, the top's with the lanes merged in,
- the LEF abstract, the lane's as the top reads it and the top's for the chip, with its M9 supply pins,
- Liberty timing views at SS, TT and FF,
- the netlist that sign-off judged and one with supply pins,
- SPEF at SS, TT and FF from sign-off's extraction,
- the SDC of the `func` and `shift` modes,

and the macro set without `fakeram_256x64`, with its list of memories. `doc/integration.rst` gives the chip team the products and dies, placement, pins, supplies, clocks, resets, scan chains, budgets, the spare clusters with their places, the metal-fix procedure and the limits of the views. The hand-off netlists and layouts hold the spare cells.

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, constraints, design review, integration notes |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model, bit-exact and cycle-accurate, with its decoder and tests |
| `tb/` | self-checking top-level testbench, and the memory models (`tb/models`), the 128x64 one the project's own |
| `tests/` | test inputs written by the project (`tests/cases`, with their generator) and the fault patches (`tests/faults`) |
| `constraints/` | SDC by level, serving both modes and every product, and the product table `grade.tcl` |
| `designs/` | the lane's design file (the other products' design files are written into the build folder) |
| `flow/` | layout scripts by stage, the spare stage and its ECO procedures, and the hand-off views |
| `scripts/` | macro set, the project's own checks, the cell census and the pictures |
| `signoff/` | sign-off configuration of each level and product, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | the tools that the flow uses, their versions and options |

## Tools

The flow needs the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the open tools listed there, tclsh, and the ASAP7 kit of OpenROAD-flow-scripts.

## Use

| command | result |
|---|---|
| `make ci` | the test command: model tests, lock, design and testbench checks with coverage and mutants, the four-state and random-start runs, and for each product synthesis, equivalence and early sign-off of the lane; every product's lane through global placement, the tops of both grades synthesized and signed off early, the floorplan, macro and bound checks, each also seen to fail on a bad input (a removed spare cluster, an untied spare clock pin, an unlisted used spare in the ECO mode, a lane with a memory of the other organisation, a crossing of 1,250 ps at 1 GHz, a 230 um east strip region on the compact die); the derivative's bench runs with its define and memory model, the compact lane is held to its own outline and utilization, and the derivative's and compact tops are left to `make signoff` |
| `make signoff` | every product from a clean checkout: the layouts side by side, then each product's sign-off of lane and top and the project's own checks |
| `make GRADE=compact signoff-lane signoff-top checks` | one product alone |
| `make handoff`, `make handoff-check` | the hand-off views of every product's signed levels, with their manifests, and their load check |
| `make cell-counts` | every cell of every product's levels counted by stage, class and threshold, and the hold cells classed by path |
| `make GRADE=compact lane-route-trial lane-trial-picture` | the routing trial of the product's placed lane and its congestion picture |
| `make GRADE=compact top-ir-placed` | the static drop of the product's placed top at its bumps, each lane at its sign-off power |
| `make GRADE=compact bump-grid`, `make check-bumps` | the product's bump list written from its top floorplan's M9 straps, and compared with the routed top |
| `make GRADE=1ghz trial-synthesis` | both levels of the product with and without SLVT, and the worst slack by unit |
| `make GRADE=128x64 lane-cdf-report` | the CDF memory's address paths of the product's routed lane, the bank read to it, and where their hold cells stand |
| `make floorplan-picture` | the floorplan picture of the product's routed top, from the routed DEFs |
| `make spare-picture`, `make spare-list` | the floorplan with the spare clusters marked, and the integration notes' list of clusters from every product's spare stages |
