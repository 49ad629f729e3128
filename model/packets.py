"""Ingress packet builders and CDF tables."""

import math
from dataclasses import dataclass

PARAMETERS = 1
CDF_LOAD = 2
GEOMETRY = 3

ALL_LANES = 0x3F
LANES = 6
CHANNELS = 192
COLUMNS = 32
BEATS_PER_POSITION = 24
WORDS_PER_ROW = 8
TOTAL = 32767


@dataclass
class Beat:
    data: int
    last: bool
    gap: int = 0


def header(opcode, mask, seq, length, first_scale=0, height=0):
    return (
        (opcode & 0xF)
        | (mask & 0x3F) << 4
        | (seq & 0xFF) << 16
        | (length & 0xFFFF) << 32
        | (first_scale & 0x1F) << 48
        | (height & 0xFFFF) << 64
    )


def pack_entries(entries):
    return sum((value & 0xFFFF) << (16 * index) for index, value in enumerate(entries))


def unpack_entries(data):
    return [data >> (16 * index) & 0xFFFF for index in range(8)]


def close(beats):
    beats[-1].last = True
    return beats


def param_packet(positions, seq):
    """Header and payload of parameter positions in raster order, 192 entries each."""
    beats = [Beat(header(PARAMETERS, ALL_LANES, seq, BEATS_PER_POSITION * len(positions)), False)]
    for position in positions:
        if len(position) != CHANNELS:
            raise ValueError("a position holds 192 entries")
        for first in range(0, CHANNELS, 8):
            beats.append(Beat(pack_entries(position[first:first + 8]), False))
    return close(beats)


def pack_bins(pairs):
    return sum(
        ((low & 0x7FFF) | (high & 0x7FFF) << 16) << (32 * index)
        for index, (low, high) in enumerate(pairs)
    )


def unpack_bins(data):
    return [(data >> (32 * index) & 0x7FFF, data >> (32 * index + 16) & 0x7FFF) for index in range(4)]


def cdf_load_packet(rows, first_scale, mask, seq):
    """Header and payload writing rows (32 pairs of low and high each) from first_scale up."""
    beats = [Beat(header(CDF_LOAD, mask, seq, WORDS_PER_ROW * len(rows), first_scale), False)]
    for row in rows:
        if len(row) != 32:
            raise ValueError("a CDF row holds 32 bins")
        for first in range(0, 32, 4):
            beats.append(Beat(pack_bins(row[first:first + 4]), False))
    return close(beats)


def geometry_packet(height, seq):
    return [Beat(header(GEOMETRY, ALL_LANES, seq, 0, height=height), True)]


def row_ok(row):
    if len(row) != 32 or row[0][0] != 0 or row[31][1] != TOTAL:
        return False
    previous = 0
    for low, high in row:
        if low != previous or not low < high <= TOTAL:
            return False
        previous = high
    return True


def row_from_frequencies(frequencies):
    row = []
    low = 0
    for frequency in frequencies:
        row.append((low, low + frequency))
        low += frequency
    return row


def laplacian_row(spread):
    """Discretised Laplacian over the zigzag bins, with bin 31 holding both tails."""
    weights = [math.exp(-((z + 1) // 2) / spread) for z in range(31)]
    weights.append(2 * sum(math.exp(-r / spread) for r in range(16, 513)))
    total = sum(weights)
    share = [weight * (TOTAL - 32) / total for weight in weights]
    frequencies = [1 + int(value) for value in share]
    remainder = TOTAL - sum(frequencies)
    order = sorted(range(32), key=lambda z: int(share[z]) - share[z])
    for z in order[:remainder]:
        frequencies[z] += 1
    return row_from_frequencies(frequencies)


def default_table():
    """A valid table for 32 scales whose spread grows with the scale index."""
    return [laplacian_row(0.3 * 1.15 ** scale) for scale in range(32)]
