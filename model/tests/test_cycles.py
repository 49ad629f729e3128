import random

import pytest

from model import encoder, mapper, packets, workload
from model.packets import Beat, geometry_packet, header, param_packet
from model.tests.stimulus import rows, setup


def gaps(cycles):
    return [(cycles[index - 1], cycles[index] - cycles[index - 1]) for index in range(1, len(cycles)) if cycles[index] - cycles[index - 1] > 1]


def test_ingress_ready_rule():
    result = encoder.simulate(setup(2))
    # the CDF load gets four credits per six cycles, so the FIFO fills and npu_ready falls
    assert result.accept[:13] == [0, 1, 2, 3, 4, 5, 6, 7, 9, 10, 11, 12, 15]


def test_gaps_are_kept():
    tile = param_packet(rows(2, seed=2), 2)
    for index, beat in enumerate(tile):
        beat.gap = index % 3 * 2
    result = encoder.simulate(setup(2) + tile)
    accept = result.accept[-len(tile):]
    assert all(accept[index] - accept[index - 1] >= tile[index].gap + 1 for index in range(1, len(tile)))
    assert accept[500] - accept[499] == tile[500].gap + 1


def test_first_symbol_timing():
    result = encoder.simulate(setup(2) + param_packet(rows(2, seed=3), 2), trace=True)
    geometry = result.ack_cycles[1]
    lane = result.trace[0]
    # header taken in the next cycle, first payload beat issued one cycle later, at the lane three cycles after that
    assert [cycle for cycle, row, column in lane["writes"][:8]] == list(range(geometry + 5, geometry + 13))
    assert [read[0] for read in lane["reads"][:8]] == list(range(geometry + 13, geometry + 45, 4))
    assert lane["symbols"][:32] == list(range(geometry + 16, geometry + 48))
    assert result.first_parameter == result.accept[len(setup(2)) + 1]


def escape_tile(position, channel, residual):
    tile = rows(2, seed=4)
    tile[position][channel] = mapper.entry(3, residual)
    return tile


@pytest.mark.parametrize("residual", [16, -17, 40, 511, -512])
def test_escape_costs_two_cycles_per_tail_bit(residual):
    position, channel = 40, 37
    result = encoder.simulate(setup(2) + param_packet(escape_tile(position, channel, residual), 2), trace=True)
    tail = mapper.tail_length(mapper.zigzag(residual))
    order = encoder.read_order(2)
    number = order.index(divmod(position, packets.COLUMNS)) * 32 + channel - 32
    symbols = result.trace[1]["symbols"]
    assert symbols[number + 1] - symbols[number] == 2 * tail + 1
    assert [gap for gap in gaps(symbols) if gap[0] > symbols[200]] == [(symbols[number], 2 * tail + 1)]


def test_steady_rate_and_tile_ends():
    beats = workload.build(seed=5, tiles=3, height=4, escape_rate=0.0)
    result = encoder.simulate(beats, trace=True)
    assert result.escapes == 0
    per_tile = 4 * 32 * 32
    for lane in result.trace:
        symbols = lane["symbols"]
        found = gaps(symbols)
        # one wait for row 1 at the start, then one symbol per cycle except the two flush items of each tile end
        assert len(found) == 3
        assert [gap for _, gap in found[1:]] == [3, 3]
        assert [symbols.index(start) + 1 for start, _ in found[1:]] == [per_tile, 2 * per_tile]


def test_drain_and_geometry_timing():
    beats = workload.build(seed=6, tiles=1, height=2, escape_rate=0.0)
    result = encoder.simulate(beats)
    last = result.last_symbol
    final = result.ack_cycles[-8:]
    # flush items at last + 1 and + 2, busy clears two cycles later, then six cycles per header round trip
    assert final == [last + 5 + 6 * index for index in range(8)]
    assert [ack.status for ack in result.acks] == [0] * 10


def test_bank_and_order_rules_hold():
    beats = workload.build(seed=7, tiles=2, height=4, escape_rate=0.01)
    result = encoder.simulate(beats, trace=True)
    for lane in result.trace:
        written = {}
        for cycle, row, column in lane["writes"]:
            written.setdefault((row, column), []).append(cycle)
        read = {}
        for cycle, row, column, word in lane["reads"]:
            read.setdefault((row, column), []).append(cycle)
        read_cycles = {cycle: row & 1 for cycle, row, _, _ in lane["reads"]}
        for (row, column), cycles in written.items():
            assert len(cycles) == 8 and cycles == sorted(set(cycles))
            assert all(read_cycles.get(cycle) != row & 1 for cycle in cycles)
            if row >= 2:
                assert read[(row - 2, column)][-1] < cycles[0]
        for (row, column), cycles in read.items():
            assert len(cycles) == 8 and cycles[0] > written[(row, column)][-1]
            assert all(cycles[index] - cycles[index - 1] >= 4 for index in range(1, 8))


def test_acknowledgement_queue_bound():
    beats = setup(2)
    for seq in range(16):
        beats += [Beat(header(0, 0, seq, 0), True)]
    assert len(encoder.simulate(beats, cycle_accurate=False).acks) == 18
    with pytest.raises(encoder.ModelError):
        encoder.simulate(beats)


def test_reference_workload_throughput():
    beats = workload.build()
    result = encoder.simulate(beats)
    to_last_acceptance = result.symbols * 1000 // result.cycles
    print(f"\nFIGURE cycles {result.cycles}")
    print(f"FIGURE symbols_per_thousand_cycles {result.throughput}")
    print(f"symbols {result.symbols} escapes {result.escapes} to last acceptance {to_last_acceptance}")
    assert result.symbols == 4 * 4 * 32 * 192 and result.tiles == 4
    assert result.escapes > 100
    assert result.throughput >= 5500
    assert to_last_acceptance >= 5500
