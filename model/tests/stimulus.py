import random

from model import encoder, mapper, packets

TABLE = packets.default_table()


def random_positions(rng, count, escape_rate=0.0):
    positions = []
    for _ in range(count):
        position = []
        for _ in range(packets.CHANNELS):
            if rng.random() < escape_rate:
                value = rng.choice([-1, 1]) * rng.randint(16, 511)
            else:
                value = rng.randint(-15, 15)
            position.append(mapper.entry(rng.randrange(64), value))
        positions.append(position)
    return positions


def load(seq=0, table=TABLE, mask=packets.ALL_LANES):
    return packets.cdf_load_packet(table, 0, mask, seq)


def setup(height=2, seq=0):
    return load(seq) + packets.geometry_packet(height, seq + 1)


def rows(count, seed=1, escape_rate=0.0):
    return random_positions(random.Random(seed), count * packets.COLUMNS, escape_rate)


def lane_tiles(result, lane):
    """(tile number, stream 0, stream 1) of every tile of a lane."""
    first = encoder.tile_bytes(result.words[2 * lane])
    second = encoder.tile_bytes(result.words[2 * lane + 1])
    assert [tile for tile, _ in first] == [tile for tile, _ in second]
    return [(tile, data0, data1) for (tile, data0), (_, data1) in zip(first, second)]


def check_tiles(result, tiles, table=TABLE):
    """Decode every lane's tiles and compare them with tiles, a list of (height, positions)."""
    for lane in range(packets.LANES):
        coded = lane_tiles(result, lane)
        assert len(coded) == len(tiles)
        for number, ((tile, stream0, stream1), (height, positions)) in enumerate(zip(coded, tiles)):
            assert tile == number % 64
            entries = []
            for row, column in encoder.read_order(height):
                entries += positions[row * packets.COLUMNS + column][32 * lane:32 * lane + 32]
            decoded = encoder.decode_tile((stream0, stream1), [mapper.scale(value) for value in entries], table)
            assert decoded == [mapper.residual(value) for value in entries]


def pad_positions(count):
    return [[0] * packets.CHANNELS for _ in range(count)]


def statuses(result):
    return [(ack.seq, ack.status) for ack in result.acks]


def tables(result):
    return [ack.tables for ack in result.acks]
