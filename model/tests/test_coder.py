import random

import pytest

from model import coder, mapper


def row_from(frequencies):
    assert len(frequencies) == 32 and sum(frequencies) == coder.TOTAL
    row = []
    low = 0
    for frequency in frequencies:
        row.append((low, low + frequency))
        low += frequency
    return row


def spread(weights, total=coder.TOTAL):
    frequencies = [1 + weight * (total - len(weights)) // sum(weights) for weight in weights]
    frequencies[max(range(len(weights)), key=frequencies.__getitem__)] += total - sum(frequencies)
    return frequencies


def dominant(index):
    frequencies = [1] * 32
    frequencies[index] = coder.TOTAL - 31
    return frequencies


TABLES = {
    "uniform": spread([1] * 32),
    "laplacian": spread([int(1000 * 0.7 ** z) + 1 for z in range(32)]),
    "head heavy": dominant(0),
    "middle heavy": dominant(13),
    "escape heavy": dominant(31),
    "unit tails": [1] * 8 + spread([1] * 16, coder.TOTAL - 16) + [1] * 8,
    "two peaks": spread([5000 if z in (2, 29) else 1 for z in range(32)]),
}


def random_items(rng, row, count, bit_share=0.1):
    weights = [high - low for low, high in row]
    items = []
    for _ in range(count):
        if rng.random() < bit_share:
            items.append(coder.Bit(rng.randint(0, 1)))
        elif rng.random() < 0.8:
            s = rng.choices(range(32), weights)[0]
            items.append(coder.Symbol(s, *row[s]))
        else:
            s = rng.randrange(32)
            items.append(coder.Symbol(s, *row[s]))
    return items


def kinds_of(items, row):
    return [coder.BIT if isinstance(item, coder.Bit) else coder.FLUSH if item is coder.FLUSH else row for item in items]


def values_of(items):
    return [item.value if isinstance(item, coder.Bit) else None if item is coder.FLUSH else item.bin for item in items]


def test_zigzag_and_bins():
    assert [mapper.zigzag(r) for r in (0, -1, 1, -2, 2)] == [0, 1, 2, 3, 4]
    assert all(mapper.unzigzag(mapper.zigzag(r)) == r for r in range(-512, 512))
    assert mapper.bin_of(30) == 30 and mapper.bin_of(31) == 31 and mapper.bin_of(1023) == 31
    assert mapper.map_entry(mapper.entry(5, 15)) == (5, 30, [])
    assert mapper.map_entry(mapper.entry(63, -16)) == (31, 31, [1])
    assert mapper.map_entry(mapper.entry(0, -512))[2] == [0] * 9 + [1, 1, 1, 1, 1, 0, 0, 0, 0, 1]


def test_escape_tail():
    assert mapper.tail_bits(0) == [1]
    assert mapper.tail_bits(1) == [0, 1, 0]
    assert mapper.tail_bits(6) == [0, 0, 1, 1, 1]
    for z in range(31, 1024):
        bits = mapper.tail_bits(z - 31)
        assert len(bits) == mapper.tail_length(z) <= 19
        stream = iter(bits)
        assert mapper.read_tail(lambda: next(stream)) == z - 31
    assert mapper.tail_length(30) == 0


@pytest.mark.parametrize("name", sorted(TABLES))
def test_round_trip(name):
    rng = random.Random(name)
    row = row_from(TABLES[name])
    items = []
    for _ in range(4):
        items += random_items(rng, row, rng.randint(1, 3000)) + [coder.FLUSH]
    # the encoder raises CoderError on any step with u above R or u - v below 2
    data = coder.encode_items(items)
    assert coder.decode(data, kinds_of(items, row)) == values_of(items)
    assert coder.encode_items(items, coder.WindowEncoder()) == data


def test_escape_symbols_with_tails():
    rng = random.Random(7)
    row = row_from(TABLES["laplacian"])
    entries = [mapper.entry(rng.randrange(64), rng.randint(-512, 511)) for _ in range(2000)]
    items = []
    for value in entries:
        _, s, bits = mapper.map_entry(value)
        items.append(coder.Symbol(s, *row[s]))
        items += [coder.Bit(bit) for bit in bits]
    decoder = coder.Decoder(coder.encode_items(items))
    for value in entries:
        s = decoder.symbol(row)
        z = s if s < 31 else 31 + mapper.read_tail(decoder.bit)
        assert mapper.unzigzag(z) == mapper.residual(value)


def range_corners():
    for top in range(128, 256):
        yield top << 8
        yield top << 8 | 0xFF


@pytest.mark.parametrize("name", sorted(TABLES))
def test_interval_bounds(name):
    row = row_from(TABLES[name])
    for span in range_corners():
        previous_v = None
        for s in range(32):
            u, v = coder.interval(span, s, *row[s])
            assert u <= span and u - v >= 2
            assert previous_v is None or u == previous_v
            previous_v = v
        assert previous_v == 0


def av1_interval(span, s, low, high):
    v = coder.share(span, coder.TOTAL - high) + 4 * (31 - s)
    u = span if s == 0 else coder.share(span, coder.TOTAL - low) + 4 * (32 - s)
    return u, v


def test_minimum_share_at_lowest_range():
    span = coder.START_RANGE
    for frequencies in (dominant(31), dominant(0), [1] * 31 + [coder.TOTAL - 31]):
        row = row_from(frequencies)
        for s in (0, 1, 30, 31):
            u, v = coder.interval(span, s, *row[s])
            assert u <= span and u - v >= 2
    u, v = av1_interval(span, 0, *row_from(dominant(31))[0])
    assert u - v < 2
    encoder = coder.Encoder()
    encoder.symbol(0, *row_from(dominant(31))[0])
    encoder.symbol(31, *row_from(dominant(0))[31])
    assert coder.decode(encoder.flush(), [row_from(dominant(31)), row_from(dominant(0))]) == [0, 31]


def test_reversed_pair_is_refused():
    row = row_from(TABLES["uniform"])
    with pytest.raises(coder.CoderError):
        coder.Encoder().symbol(5, row[5][1], row[5][0])


def test_flush_size():
    encoder = coder.Encoder()
    assert encoder.flush() == b"\x00\x00"
    encoder.bit(1)
    assert encoder.count == 1 and encoder.flush() == bytes([0x40, 0x00, 0x00])
