"""Sustained workload: a table load, then whole tiles of parameters, then eight geometry packets."""

import argparse
import math
import random

from . import encoder, mapper, packets


def residual(rng, spread, escape_rate):
    if rng.random() < escape_rate:
        magnitude = min(511, 16 + int(-8 * math.log(1 - rng.random())))
    else:
        while True:
            magnitude = int(-spread * math.log(1 - rng.random()))
            if magnitude <= 15:
                break
    return -magnitude if magnitude and rng.random() < 0.5 else magnitude


def positions(rng, count, escape_rate):
    result = []
    for _ in range(count):
        position = []
        for _ in range(packets.CHANNELS):
            scale = rng.randrange(mapper.SCALES)
            position.append(mapper.entry(scale, residual(rng, 0.3 * 1.15 ** scale, escape_rate)))
        result.append(position)
    return result


def build(seed=1, tiles=4, height=4, escape_rate=0.002, rows_per_packet=1):
    """Return the stimulus as a list of packets.Beat."""
    rng = random.Random(seed)
    seq = 0
    beats = packets.cdf_load_packet(packets.default_table(), 0, packets.ALL_LANES, seq)
    seq += 1
    beats += packets.geometry_packet(height, seq)
    seq += 1
    rows = tiles * height
    for first in range(0, rows, rows_per_packet):
        count = min(rows_per_packet, rows - first) * packets.COLUMNS
        beats += packets.param_packet(positions(rng, count, escape_rate), seq)
        seq += 1
    for _ in range(8):
        beats += packets.geometry_packet(height, seq)
        seq += 1
    return beats


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--tiles", type=int, default=4)
    parser.add_argument("--height", type=int, default=4)
    parser.add_argument("--escape-rate", type=float, default=0.002)
    arguments = parser.parse_args()
    beats = build(arguments.seed, arguments.tiles, arguments.height, arguments.escape_rate)
    result = encoder.simulate(beats)
    print(f"FIGURE cycles {result.cycles}")
    print(f"FIGURE symbols_per_thousand_cycles {result.throughput}")
    print(f"symbols {result.symbols} escapes {result.escapes} tiles {result.tiles} last symbol {result.last_symbol}")
    print(f"symbols per thousand cycles to the last acceptance {result.symbols * 1000 // result.cycles}")


if __name__ == "__main__":
    main()
