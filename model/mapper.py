"""Entry fields, residual to bin mapping and the Exp-Golomb escape tail."""

BINS = 32
ESCAPE = BINS - 1
SCALES = 32


def entry(scale, residual):
    """Pack a 6-bit scale index and a 10-bit residual into a 16-bit entry."""
    return ((scale & 0x3F) << 10) | (residual & 0x3FF)


def residual(value):
    raw = value & 0x3FF
    return raw - 0x400 if raw & 0x200 else raw


def scale(value):
    return min((value >> 10) & 0x3F, SCALES - 1)


def zigzag(r):
    return 2 * r if r >= 0 else -2 * r - 1


def unzigzag(z):
    return z // 2 if z % 2 == 0 else -(z + 1) // 2


def bin_of(z):
    return z if z < ESCAPE else ESCAPE


def tail_bits(n):
    """Order-0 Exp-Golomb code of n, most significant bit first."""
    k = (n + 1).bit_length() - 1
    return [0] * k + [(n + 1) >> i & 1 for i in range(k, -1, -1)]


def tail_length(z):
    if z < ESCAPE:
        return 0
    return 2 * (z - ESCAPE + 1).bit_length() - 1


def map_entry(value):
    """Return (scale, bin, tail bits) of a 16-bit entry."""
    z = zigzag(residual(value))
    bits = tail_bits(z - ESCAPE) if z >= ESCAPE else []
    return scale(value), bin_of(z), bits


def read_tail(read_bit):
    """Decode an Exp-Golomb tail with read_bit() and return n."""
    k = 0
    while read_bit() == 0:
        k += 1
        if k > 9:
            raise ValueError("escape tail longer than any residual")
    value = 1
    for _ in range(k):
        value = value << 1 | read_bit()
    return value - 1
