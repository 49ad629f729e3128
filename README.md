# Puffin-EC latent entropy encoder

Puffin-EC is the latent entropy encoder of a learned-image compression accelerator. It takes the context parameters that the NPU computes for a latent tile, reorders them into the wavefront order of a parallel decoder and range-codes them in six lanes of 32 channels, two interleaved coder states each. A merger sends the 12 substreams as tagged packets through an asynchronous FIFO to a 128-bit AXI4-Stream egress. The block is built on ASAP7 at 800 MHz as a top level, `entropy_encoder`, with six placements of one hardened partition, `encoder_lane`, and 30 SRAM macros.

The design is not signed off. The table gives each target with the figure measured so far and the commit and run that it comes from.

## Targets and results

| target | specification | measured | commit, run |
|---|---|---|---|
| sustained throughput | at least 5.5 symbols per cycle | not yet run | |
| workload cycles against the reference model | equal | not yet run | |
| lane cells | about 22,000 | not yet synthesized | |
| top cells | about 15,000 | not yet synthesized | |
| 256x64 instances | none at any level | not yet checked | |
| core_clk setup at SS, placed | within about 62 ps of 1.25 ns | not yet run | |
| sign-off, lane | SIGNOFF PASS | not yet run | |
| sign-off, top | SIGNOFF PASS | not yet run | |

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
