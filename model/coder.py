"""Range coder of one coder state, its decoder and a byte-serial form of the encoder.

An item is a Symbol(bin, low, high), a Bit(value) or FLUSH. encode_items() codes a
list of items into the bytes of one state and decode() takes them back, given for
each item either the CDF row of a symbol (32 pairs of low and high), BIT or FLUSH.
"""

from dataclasses import dataclass

TOTAL = 32767
BINS = 32
START_RANGE = 32768


class CoderError(Exception):
    pass


@dataclass(frozen=True)
class Symbol:
    bin: int
    low: int
    high: int


@dataclass(frozen=True)
class Bit:
    value: int


FLUSH = "flush"
BIT = "bit"


def share(span, frequency):
    return ((span >> 8) * (frequency >> 6)) >> 1


def interval(span, s, low, high):
    """Return (u, v) of bin s for the range span."""
    v = share(span, TOTAL - high) + 2 * (BINS - 1 - s)
    if s == 0:
        u = span
    else:
        u = share(span, TOTAL - low) + 2 * (BINS - s)
    return u, v


def flush_size(count):
    """Return (p, B) of a flush after count bits."""
    pad = (8 - (count + 16) % 8) % 8
    return pad, (count + 16 + pad) // 8


class Encoder:
    """Exact integer state: range R, code value C and bit count n."""

    def __init__(self):
        self.start()

    def start(self):
        self.range = START_RANGE
        self.code = 0
        self.count = 0

    def symbol(self, s, low, high):
        u, v = interval(self.range, s, low, high)
        if u > self.range or u - v < 2:
            raise CoderError(f"bin {s} ({low}, {high}) gives u {u} v {v} at R {self.range}")
        self.code += self.range - u
        self.range = u - v
        self.normalize()

    def bit(self, value):
        half = self.range >> 1
        if value:
            self.code += self.range - half
            self.range = half
        else:
            self.range -= half
        self.normalize()

    def normalize(self):
        shift = 16 - self.range.bit_length()
        self.range <<= shift
        self.code <<= shift
        self.count += shift

    def flush(self):
        pad, size = flush_size(self.count)
        data = (self.code << pad).to_bytes(size, "big")
        self.start()
        return data


class Decoder:
    """Follows an Encoder through the bytes of one or more tiles.

    The decoder keeps D = V - C, where V is the leading n + 16 bits of the tile's
    bytes, so D stays below R and takes d new bits at every renormalization.
    """

    def __init__(self, data):
        self.data = bytes(data)
        self.offset = 0
        self.start()

    def start(self):
        self.range = START_RANGE
        self.count = 0
        self.position = 8 * self.offset
        self.value = self.take(16)

    def take(self, width):
        if width == 0:
            return 0
        end = self.position + width
        if end > 8 * len(self.data):
            raise CoderError("stream ends inside a tile")
        first = self.position >> 3
        last = (end + 7) >> 3
        chunk = int.from_bytes(self.data[first:last], "big")
        self.position = end
        return chunk >> (8 * last - end) & ((1 << width) - 1)

    def symbol(self, row):
        target = self.range - self.value
        for s in range(BINS):
            u, v = interval(self.range, s, *row[s])
            if v < target:
                break
        else:
            raise CoderError("no bin holds the code value")
        if target > u:
            raise CoderError("code value above the bin's interval")
        self.value -= self.range - u
        self.range = u - v
        self.normalize()
        return s

    def bit(self):
        half = self.range >> 1
        value = int(self.value >= self.range - half)
        if value:
            self.value -= self.range - half
            self.range = half
        else:
            self.range -= half
        self.normalize()
        return value

    def normalize(self):
        shift = 16 - self.range.bit_length()
        self.range <<= shift
        self.count += shift
        self.value = self.value << shift | self.take(shift)

    def flush(self):
        self.offset += flush_size(self.count)[1]
        if self.offset < len(self.data):
            self.start()

    def at_end(self):
        return self.offset == len(self.data)


class WindowEncoder:
    """Byte-serial encoder with the registers of the hardware coder state.

    C is held as a window of 16 + waiting bits and a carry. Whole bytes above the
    window are formed as soon as eight bits wait. A formed 0xFF byte joins the
    pending run, any other byte releases the cached byte and the run with the carry
    added, and becomes the cached byte. It gives the bytes of Encoder.
    """

    def __init__(self):
        self.longest_run = 0
        self.start()

    def start(self):
        self.range = START_RANGE
        self.window = 0
        self.waiting = 0
        self.cache = None
        self.pending = 0
        self.output = bytearray()

    def symbol(self, s, low, high):
        u, v = interval(self.range, s, low, high)
        self.window += self.range - u
        self.range = u - v
        self.normalize()

    def bit(self, value):
        half = self.range >> 1
        if value:
            self.window += self.range - half
            self.range = half
        else:
            self.range -= half
        self.normalize()

    def normalize(self):
        shift = 16 - self.range.bit_length()
        self.range <<= shift
        self.window <<= shift
        self.waiting += shift
        while self.waiting >= 8:
            self.form_byte()

    def form_byte(self):
        position = self.waiting + 8
        top = self.window >> position
        self.window &= (1 << position) - 1
        self.waiting -= 8
        if top == 0xFF:
            self.pending += 1
            self.longest_run = max(self.longest_run, self.pending)
            return
        carry = top >> 8
        if top > 0x1FF:
            raise CoderError("second carry into one byte")
        if self.cache is None:
            if carry:
                raise CoderError("carry out of the first byte")
        else:
            if self.cache + carry > 0xFF:
                raise CoderError("carry into a cached 0xFF byte")
            self.output.append(self.cache + carry)
        self.output.extend([(0xFF + carry) & 0xFF] * self.pending)
        self.pending = 0
        self.cache = top & 0xFF

    def flush(self):
        pad = (8 - (self.waiting + 16) % 8) % 8
        self.window <<= pad + 16
        self.waiting += pad + 16
        while self.waiting >= 8:
            self.form_byte()
        self.output.append(self.cache)
        self.output.extend([0xFF] * self.pending)
        data = bytes(self.output)
        self.start()
        return data


def encode_items(items, encoder=None):
    """Code items into one state and return the bytes of every flush in order.

    A FLUSH is added when the list does not end with one.
    """
    encoder = encoder or Encoder()
    data = bytearray()
    closed = False
    for item in items:
        closed = item is FLUSH
        if closed:
            data += encoder.flush()
        elif isinstance(item, Bit):
            encoder.bit(item.value)
        else:
            encoder.symbol(item.bin, item.low, item.high)
    if not closed:
        data += encoder.flush()
    return bytes(data)


def decode(data, kinds):
    """Decode one item per kind: a CDF row gives a bin, BIT a bit, FLUSH None."""
    decoder = Decoder(data)
    result = []
    for kind in kinds:
        if kind is FLUSH:
            decoder.flush()
            result.append(None)
        elif kind is BIT:
            result.append(decoder.bit())
        else:
            result.append(decoder.symbol(kind))
    return result
