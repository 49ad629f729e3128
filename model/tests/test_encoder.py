import random

import pytest

from model import encoder, mapper, packets
from model.encoder import (
    HEIGHT_FAULT, INSIDE_TILE, LENGTH_FAULT, LONG, MASK_FAULT, NO_TABLE, OK,
    OPCODE_FAULT, RESYNC, SHORT, TABLE_FAULT,
)
from model.packets import Beat, geometry_packet, header, param_packet
from model.tests.stimulus import (
    TABLE, check_tiles, load, pad_positions, rows, setup, statuses, tables,
)


def run(beats):
    fast = encoder.simulate(beats, cycle_accurate=False)
    timed = encoder.simulate(beats)
    assert timed.words == fast.words
    assert timed.acks == fast.acks
    assert timed.symbols == fast.symbols
    return timed


def bare(opcode, mask, seq, length, first_scale=0, height=0, payload=0):
    beats = [Beat(header(opcode, mask, seq, length, first_scale, height), payload == 0)]
    beats += [Beat(0, index == payload - 1) for index in range(payload)]
    return beats


def test_whole_block_round_trip():
    tile = rows(2, seed=3, escape_rate=0.003)
    result = run(setup(2) + param_packet(tile, 2))
    assert statuses(result) == [(0, OK), (1, OK)]
    assert result.escapes > 0 and result.tiles == 1
    assert result.symbols == 2 * 32 * 192
    check_tiles(result, [(2, tile)])
    for tag in range(12):
        words = result.words[tag]
        assert words[0].start and words[-1].end
        assert all(word.count == 16 for word in words[:-1]) and 1 <= words[-1].count <= 16
        assert not any(word.start for word in words[1:]) and not any(word.end for word in words[:-1])


def test_tiles_across_packets_and_heights():
    first = rows(4, seed=4)
    second = rows(2, seed=5)
    beats = setup(4) + param_packet(first[:48], 2) + param_packet(first[48:], 3)
    beats += geometry_packet(2, 4) + param_packet(second, 5)
    result = run(beats)
    assert statuses(result) == [(0, OK), (1, OK), (4, OK)]
    check_tiles(result, [(4, first), (2, second)])


@pytest.mark.parametrize("opcode", [0, 4, 15])
def test_opcode_fault(opcode):
    tile = rows(2)
    result = run(setup() + bare(opcode, 0, 7, 5, payload=5) + param_packet(tile, 8))
    assert statuses(result)[2:] == [(7, OPCODE_FAULT)]
    assert result.acks[2].opcode == opcode
    check_tiles(result, [(2, tile)])


@pytest.mark.parametrize("packet, status", [
    (bare(5, 0, 7, 0), OPCODE_FAULT),
    (bare(packets.PARAMETERS, 0x1F, 7, 0), MASK_FAULT),
    (bare(packets.PARAMETERS, 0x3F, 7, 0), LENGTH_FAULT),
    (bare(packets.PARAMETERS, 0x3F, 7, 25, payload=25), LENGTH_FAULT),
    (bare(packets.CDF_LOAD, 0, 7, 8, payload=8), MASK_FAULT),
    (bare(packets.CDF_LOAD, 1, 7, 0), LENGTH_FAULT),
    (bare(packets.CDF_LOAD, 1, 7, 12, payload=12), LENGTH_FAULT),
    (bare(packets.CDF_LOAD, 1, 7, 16, first_scale=31, payload=16), LENGTH_FAULT),
    (bare(packets.GEOMETRY, 0x3E, 7, 0, height=4), MASK_FAULT),
    (bare(packets.GEOMETRY, 0x3F, 7, 1, height=3, payload=1), LENGTH_FAULT),
    (bare(packets.GEOMETRY, 0x3F, 7, 0, height=0), HEIGHT_FAULT),
    (bare(packets.GEOMETRY, 0x3F, 7, 0, height=3), HEIGHT_FAULT),
    (bare(packets.GEOMETRY, 0x3F, 7, 0, height=256), HEIGHT_FAULT),
])
def test_header_checks_in_order(packet, status):
    tile = rows(2, seed=6)
    result = run(setup() + packet + geometry_packet(2, 8) + param_packet(tile, 9))
    assert statuses(result)[2:] == [(7, status), (8, OK)]
    check_tiles(result, [(2, tile)])


def test_largest_height():
    result = run(setup() + geometry_packet(254, 7))
    assert statuses(result)[2:] == [(7, OK)]


def test_configuration_inside_tile():
    tile = rows(4, seed=7)
    beats = setup(4) + param_packet(tile[:32], 2)
    beats += load(3) + geometry_packet(2, 4)
    beats += param_packet(tile[32:], 5) + geometry_packet(2, 6) + param_packet(rows(2, seed=8), 7)
    result = run(beats)
    assert statuses(result) == [(0, OK), (1, OK), (3, INSIDE_TILE), (4, INSIDE_TILE), (6, OK)]
    check_tiles(result, [(4, tile), (2, rows(2, seed=8))])


def test_short_parameter_packet_is_padded():
    tile = rows(2, seed=9)
    beats = setup() + param_packet(tile[:10], 2)
    short = param_packet(tile[10:20], 3)
    short = short[:1 + 5 * 24 + 7]
    short[-1].last = True
    beats += short + param_packet(tile[20:], 4)
    result = run(beats)
    assert statuses(result)[2:] == [(3, SHORT)]
    expected = tile[:10] + [tile[10 + index] for index in range(5)]
    expected.append(tile[15][:56] + [0] * 136)
    expected += pad_positions(4) + tile[20:]
    check_tiles(result, [(2, expected)])


def test_long_parameter_packet_is_cut():
    tile = rows(2, seed=10)
    long = param_packet(tile[:10], 2)
    long[-1].last = False
    long += [Beat(0xFFFF, False), Beat(0xFFFF, True)]
    result = run(setup() + long + param_packet(tile[10:], 3))
    assert statuses(result)[2:] == [(2, LONG)]
    check_tiles(result, [(2, tile)])


def test_short_load_leaves_table_invalid():
    short = load(2)[:1 + 8 * 5 + 3]
    short[-1].last = True
    beats = setup() + short + param_packet(rows(1), 3)
    result = run(beats)
    assert statuses(result)[2:] == [(2, SHORT), (3, NO_TABLE)]
    assert tables(result) == [0x3F, 0x3F, 0, 0]
    assert result.symbols == 0


def test_long_load_is_applied():
    long = load(2)
    long[-1].last = False
    long += [Beat(0, False), Beat(0, True)]
    tile = rows(2, seed=11)
    result = run(setup() + long + param_packet(tile, 3))
    assert statuses(result)[2:] == [(2, LONG)]
    check_tiles(result, [(2, tile)])


def test_parameters_before_any_load():
    tile = rows(2, seed=12)
    beats = param_packet(tile, 0) + param_packet(tile, 1) + geometry_packet(2, 2) + param_packet(tile, 3)
    beats += load(4) + param_packet(tile, 5) + geometry_packet(2, 6) + param_packet(tile, 7)
    result = run(beats)
    assert statuses(result) == [(0, NO_TABLE), (1, RESYNC), (2, OK), (3, NO_TABLE), (4, OK), (5, RESYNC), (6, OK)]
    assert tables(result) == [0, 0, 0, 0, 0x3F, 0x3F, 0x3F]
    check_tiles(result, [(2, tile)])


def test_partial_load_after_reset():
    beats = packets.cdf_load_packet(TABLE[:1], 0, packets.ALL_LANES, 0) + param_packet(rows(2), 1)
    result = run(beats)
    assert statuses(result) == [(0, OK), (1, NO_TABLE)]
    assert tables(result) == [0, 0]
    assert result.symbols == 0


def test_load_with_one_lane_missing():
    beats = load(0, mask=0x1F) + param_packet(rows(2), 1)
    result = run(beats)
    assert statuses(result) == [(0, OK), (1, NO_TABLE)]
    assert tables(result) == [0x1F, 0x1F]


def damaged(kind):
    table = [list(row) for row in TABLE]
    row = table[9]
    if kind == "reversed":
        row[5] = (row[5][1], row[5][0])
    elif kind == "overlap":
        row[5] = (row[5][0], row[5][1] + 3)
    elif kind == "end":
        row[31] = (row[31][0], 32766)
    elif kind == "start":
        row[0] = (1, row[0][1])
    assert not packets.row_ok(row)
    return table


@pytest.mark.parametrize("kind", ["reversed", "overlap", "end", "start"])
def test_bad_rows(kind):
    beats = load(0, damaged(kind)) + param_packet(rows(2), 1) + load(2) + geometry_packet(2, 3)
    tile = rows(2, seed=13)
    beats += param_packet(tile, 4)
    result = run(beats)
    assert statuses(result) == [(0, TABLE_FAULT), (1, NO_TABLE), (2, OK), (3, OK)]
    assert tables(result) == [0, 0, 0x3F, 0x3F]
    check_tiles(result, [(2, tile)])


def test_table_state_lane_by_lane():
    beats = []
    for seq, lane in enumerate((2, 0, 5)):
        beats += load(seq, mask=1 << lane)
    beats += param_packet(rows(1), 3) + geometry_packet(2, 4)
    for seq, lane in enumerate((1, 4, 3), start=5):
        beats += load(seq, mask=1 << lane)
    tile = rows(2, seed=19)
    result = run(beats + param_packet(tile, 8))
    assert statuses(result) == [(0, OK), (1, OK), (2, OK), (3, NO_TABLE), (4, OK), (5, OK), (6, OK), (7, OK)]
    assert tables(result) == [0x04, 0x05, 0x25, 0x25, 0x25, 0x27, 0x37, 0x3F]
    check_tiles(result, [(2, tile)])


def wrong_end(scale):
    row = list(TABLE[scale])
    row[31] = (row[31][0], 32766)
    assert not packets.row_ok(row)
    return row


def test_table_state_after_failed_rows():
    beats = setup()
    beats += packets.cdf_load_packet([wrong_end(22)], 22, 0x10, 2)
    beats += packets.cdf_load_packet([wrong_end(2)], 2, 0x0A, 3)
    beats += packets.cdf_load_packet([TABLE[2]], 2, 0x28, 4)
    beats += param_packet(rows(1), 5) + geometry_packet(2, 6)
    beats += packets.cdf_load_packet([TABLE[22]], 22, 0x12, 7)
    beats += packets.cdf_load_packet([TABLE[2]], 2, 0x02, 8)
    tile = rows(2, seed=20)
    result = run(beats + param_packet(tile, 9))
    assert statuses(result)[2:] == [(2, TABLE_FAULT), (3, TABLE_FAULT), (4, OK), (5, NO_TABLE), (6, OK), (7, OK), (8, OK)]
    assert tables(result) == [0x3F, 0x3F, 0x2F, 0x25, 0x2D, 0x2D, 0x2D, 0x3D, 0x3F]
    check_tiles(result, [(2, tile)])


def test_table_state_of_discarded_and_cut_loads():
    tile = rows(2, seed=21)
    beats = setup() + param_packet(tile[:20], 2)
    beats += packets.cdf_load_packet([wrong_end(5)], 5, 0x3F, 3)
    beats += bare(packets.CDF_LOAD, 0x3F, 4, 16, first_scale=31, payload=16)
    beats += param_packet(tile[20:], 5)
    short = load(6, mask=0x01)[:1 + 8 * 5 + 3]
    short[-1].last = True
    beats += short + param_packet(rows(1), 7) + geometry_packet(2, 8)
    long = load(9, mask=0x01)
    long[-1].last = False
    long += [Beat(0, False), Beat(0, True)]
    result = run(beats + long)
    assert statuses(result)[2:] == [(3, INSIDE_TILE), (4, LENGTH_FAULT), (6, SHORT), (7, NO_TABLE), (8, OK), (9, LONG)]
    assert tables(result) == [0x3F, 0x3F, 0x3F, 0x3F, 0x3E, 0x3E, 0x3E, 0x3F]
    check_tiles(result, [(2, tile)])


def test_first_acknowledgement_after_reset():
    result = run(bare(0, 0, 1, 0) + load(2, mask=0x38) + geometry_packet(2, 3))
    assert statuses(result) == [(1, OPCODE_FAULT), (2, OK), (3, OK)]
    assert tables(result) == [0, 0x38, 0x38]


def test_acknowledgement_word():
    ack = encoder.Ack(0xA5, TABLE_FAULT, packets.CDF_LOAD, 0x2B)
    assert ack.word == 0x2B << 20 | packets.CDF_LOAD << 16 | TABLE_FAULT << 8 | 0xA5
    result = run(setup() + bare(15, 0, 0xFF, 0))
    assert [ack.word for ack in result.acks] == [0x3F20000, 0x3F30001, 0x3FF01FF]
    assert all(ack.word >> 26 == 0 for ack in result.acks)
    assert [ack.user for ack in result.acks] == [0x03, 0x03, 0x03]


def test_row_check():
    assert all(packets.row_ok(row) for row in TABLE)
    assert len(TABLE) == 32 and all(high - low >= 1 for row in TABLE for low, high in row)
    row = list(TABLE[0])
    row[3], row[4] = row[4], row[3]
    assert not packets.row_ok(row)
    assert not packets.row_ok(row[:31])


def test_resync_and_recovery():
    tile = rows(2, seed=14)
    beats = setup() + param_packet(tile[:40], 2)
    beats += bare(packets.PARAMETERS, 0x3F, 3, 23, payload=23)
    beats += param_packet(tile[40:], 4) + load(5)
    beats += geometry_packet(4, 6)
    second = rows(4, seed=15)
    beats += param_packet(second, 7)
    result = run(beats)
    assert statuses(result)[2:] == [(3, LENGTH_FAULT), (4, RESYNC), (5, INSIDE_TILE), (6, OK)]
    check_tiles(result, [(2, tile[:40] + pad_positions(24)), (4, second)])


def test_geometry_in_resync_at_boundary():
    tile = rows(2, seed=16)
    beats = setup() + param_packet(tile, 2) + bare(packets.PARAMETERS, 0x01, 3, 24, payload=24)
    beats += param_packet(tile, 4) + geometry_packet(2, 5) + param_packet(tile, 6)
    result = run(beats)
    assert statuses(result)[2:] == [(3, MASK_FAULT), (4, RESYNC), (5, OK)]
    check_tiles(result, [(2, tile), (2, tile)])


def test_long_geometry():
    beats = setup() + [Beat(header(packets.GEOMETRY, 0x3F, 9, 0, height=4), False), Beat(0, True)]
    tile = rows(4, seed=17)
    result = run(beats + param_packet(tile, 10))
    assert statuses(result)[2:] == [(9, LONG)]
    check_tiles(result, [(4, tile)])


def test_tile_numbers_wrap():
    beats = setup()
    count = 65
    for seq in range(count):
        padded = [Beat(header(packets.PARAMETERS, 0x3F, seq, 64 * 24), True)]
        beats += padded
    result = encoder.simulate(beats, cycle_accurate=False)
    assert result.tiles == count and len(result.acks) == 2 + count
    tiles = [word.tile for word in result.words[0] if word.start]
    assert tiles == [number % 64 for number in range(count)]


def test_partial_tile_symbols():
    tile = rows(2, seed=18)
    result = run(setup() + param_packet(tile[:36], 2))
    assert result.tiles == 0
    assert result.symbols == 6 * 32 * 12


def test_word_bytes():
    data = bytes(range(1, 40))
    words = encoder.pack_words(data, 65)
    assert [word.count for word in words] == [16, 16, 7]
    assert words[0].data & 0xFF == 1 and words[2].data >> 48 == 39
    assert [word.tile for word in words] == [1, 1, 1]
    assert encoder.tile_bytes(words) == [(1, data)]
    assert [word.user for word in words] == [0x06, 0x04, 0x05]
    assert [word.user for word in encoder.pack_words(data[:5], 63)] == [0xFF]
