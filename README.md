# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress. The block is built on ASAP7 at 800 MHz as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros.

![The routed top level: six lanes in two rows, the spine between them, the west and east strips, and the pass-through bus on M6 over the lanes](runs/entropy_encoder_routed.png)

Both levels are signed off: the lane and the top each give SIGNOFF PASS in their whole sign-off runs, and the project's own checks pass on the routed levels. These runs were made level by level on the working build; one `make signoff` from a clean checkout, which the hand-off calls for, has not been run yet. The RTL is frozen at commit f7cca3b, and later RTL changes need a reason from a report, a review or a failing test. The table gives each target with the figure measured so far and the commit and run that it comes from. No item is open in `signoff/pending`.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| sign-off, lane | SIGNOFF PASS | SIGNOFF PASS, 27 checks passed | 02b383a, `signoff run signoff/encoder_lane.toml` ([record](runs/lane_signoff.rst)) |
| sign-off, top | SIGNOFF PASS | SIGNOFF PASS, 29 checks passed | a69cb7a, `signoff run signoff/entropy_encoder.toml` ([record](runs/top_signoff.rst)) |
| static IR drop | 2.5% per rail, 1.0% lane and 1.5% top | lane 0.29%, top 1.27% (VDD) and 1.20% (VSS) | 02b383a and a69cb7a, the two sign-off runs |
| sustained throughput | at least 5.5 symbols per cycle | 5.521 (`FIGURE symbols_per_thousand_cycles 5521`) | 59b1bf9, bench run `+test=workload` |
| workload cycles against the reference model | equal | 17,824 in both | 59b1bf9, bench run `+test=workload` |
| testbench runs | all pass, also on the netlists | 12 of 12 on the RTL, the synthesized and the final netlists | 02b383a, lane sign-off (bench, gatesim) |
| coverage | 90% of lines and branches | 99.3% of lines, 96.1% of branches (top) | 2a1a28e, `signoff run --only coverage` |
| mutants caught | 85% of 30, 70% of 20 in control | top 90% (27 of 30) and 95% (19 of 20), lane 96.7% (29 of 30) and 95% (19 of 20) | c3344c4, `signoff run --only mutants` at each level |
| core_clk setup at SS, extracted | no negative slack | lane +78.0 ps, top +111.9 ps | the two sign-off runs |
| hold at FF, extracted | no negative slack | lane +10.3 ps, top +13.5 ps | the two sign-off runs |
| lane cells | about 22,000 | 20,107 synthesized at `SUBSTREAM_DEPTH` 24, 26,456 routed | e271c7e, trial synthesis; 02b383a |
| top cells, lanes apart | about 15,000 | 13,078 synthesized | f7cca3b, synthesis |
| all cells | about 147,000 | 132,503 routed | efe1ea1, top sign-off |
| 256x64 instances | none at any level | none in the netlists and DEFs | `make check-macros` |
| lane outline | 54% utilization at the floorplan | 106.704 x 113.400 um, 53.9% | 78219cb, `runs/lane_placed.rst` |
| die outline | about 3:2, channels at most 10 um | 356.400 x 240.840 um (1.48), 85,835 um2, widest channel 9.99 um | efe1ea1, `runs/top_placed.rst` |
| SLVT share | at most 25% of cells | 0% at both levels | `make check-targets` |
| flat timing across the levels | no negative slack | setup +77.4 ps (slow), hold +10.3 ps (fast) | a69cb7a, `make flat-timing` on the routed levels |
| core_clk skew, lanes against the top | within 30 ps, as the lane budgets assume | 2.8 to 9.7 ps | a69cb7a, `make check-targets` |
| scan chains | at most 500 flops, one domain each | 136 chains of 342 to 418 flops, each shifted in simulation | 0bed35f, `make scan-shift` |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | specification, interface, floorplan, design review |
| `rtl/` | SystemVerilog of the lane (`rtl/lane`), the top (`rtl/top`) and the wrappers (`rtl/common`) |
| `model/` | Python reference model, bit-exact and cycle-accurate, with its decoder and tests |
| `tb/` | self-checking top-level testbench |
| `tests/` | test inputs written by the project (`tests/cases`, with their generator) |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by stage |
| `scripts/` | macro set and the project's own checks |
| `signoff/` | sign-off configuration of each level, locked limits and open items |
| `runs/` | run table, run records, layout pictures and report excerpts |
| `tools/` | the tools that the flow uses, their versions and options |

## Tools

The flow needs the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst`, with the open tools listed there and the ASAP7 kit of OpenROAD-flow-scripts.

## Use

| command | result |
|---|---|
| `make ci` | the test command: model tests, lock, design and testbench checks, the lane through global placement, equivalence, early sign-off and the floorplan check |
| `make signoff` | every level from a clean checkout to GDS, then sign-off and the project's own checks |
