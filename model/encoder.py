"""Reference model of the encoder: packet handling, lanes, coded substreams and the cycle model."""

from collections import deque
from dataclasses import dataclass

from . import coder, mapper, packets

OK = 0
OPCODE_FAULT = 1
MASK_FAULT = 2
LENGTH_FAULT = 3
HEIGHT_FAULT = 4
INSIDE_TILE = 5
SHORT = 6
LONG = 7
TABLE_FAULT = 8
NO_TABLE = 9
RESYNC = 10

PARAMETER_BEAT = 0
CDF_WORD = 1
CONFIG_HEADER = 2

LANES = packets.LANES
COLUMNS = packets.COLUMNS
BEATS_PER_POSITION = packets.BEATS_PER_POSITION
RESET_HEIGHT = 2
MAX_HEIGHT = 254
WORD_BYTES = 16

# an acknowledgement is a message of one word, so it carries both the first and the last word flag
ACK_USER = 0x03

FIFO_DEPTH = 4
CREDITS = 4
LANDING_DEPTH = 4
DISPATCH_LATENCY = 2
ACK_DEPTH = 8
ACK_SERVICE = 4

NEVER = 1 << 62


class ModelError(Exception):
    pass


@dataclass(frozen=True)
class Word:
    data: int
    count: int
    start: bool
    end: bool
    tile: int

    @property
    def user(self):
        return (self.tile & 0x3F) << 2 | self.start << 1 | self.end


@dataclass(frozen=True)
class Ack:
    seq: int
    status: int
    opcode: int
    tables: int

    @property
    def word(self):
        return self.seq & 0xFF | (self.status & 0xFF) << 8 | (self.opcode & 0xF) << 16 | (self.tables & 0x3F) << 20

    @property
    def user(self):
        return ACK_USER


@dataclass
class Result:
    """Outcome of a stimulus.

    words maps each tag (0 to 11) to its words in order, and acks lists the
    acknowledgements in order. symbols and escapes count the bins that reach a
    coder, and tiles counts the tiles coded in each lane. The cycle model adds
    the cycle of each beat's acceptance (cycle 0 is the first with npu_ready
    high) and of each acknowledgement, the acceptance cycle of the first coded
    parameter payload beat, the cycle in which the last bin was accepted by its
    coder, the FIGURE counts and, when asked, a per-lane trace of reorder writes
    and reads and of bin acceptances.
    """

    words: dict
    acks: list
    symbols: int
    escapes: int = 0
    tiles: int = 0
    cycles: int | None = None
    accept: list | None = None
    first_parameter: int | None = None
    last_symbol: int | None = None
    throughput: int | None = None
    ack_cycles: list | None = None
    ack_queue_peak: int | None = None
    trace: list | None = None


@dataclass
class Header:
    data: int
    last: bool
    opcode: int
    mask: int
    seq: int
    length: int
    first_scale: int
    height: int


def decode_header(beat):
    data = beat.data
    return Header(
        data=data,
        last=beat.last,
        opcode=data & 0xF,
        mask=data >> 4 & 0x3F,
        seq=data >> 16 & 0xFF,
        length=data >> 32 & 0xFFFF,
        first_scale=data >> 48 & 0x1F,
        height=data >> 64 & 0xFFFF,
    )


def header_fault(header):
    opcode = header.opcode
    if opcode not in (packets.PARAMETERS, packets.CDF_LOAD, packets.GEOMETRY):
        return OPCODE_FAULT

    if opcode == packets.CDF_LOAD:
        if header.mask == 0:
            return MASK_FAULT
    elif header.mask != packets.ALL_LANES:
        return MASK_FAULT

    length = header.length
    if opcode == packets.PARAMETERS:
        if length == 0 or length % BEATS_PER_POSITION:
            return LENGTH_FAULT
    elif opcode == packets.CDF_LOAD:
        if length == 0 or length % 8 or header.first_scale + length // 8 > 32:
            return LENGTH_FAULT
    elif length:
        return LENGTH_FAULT

    if opcode == packets.GEOMETRY:
        height = header.height
        if height % 2 or height < 2 or height > MAX_HEIGHT:
            return HEIGHT_FAULT
    return OK


def read_order(height):
    """Positions (row, column) of a tile in the order the reorder buffer reads them."""
    order = []
    for row in range(0, height, 2):
        for step in range(COLUMNS + 3):
            if step < COLUMNS:
                order.append((row, step))
            if 0 <= step - 3 < COLUMNS:
                order.append((row + 1, step - 3))
    return order


def pack_words(data, tile):
    words = []
    for first in range(0, len(data), WORD_BYTES):
        chunk = data[first:first + WORD_BYTES]
        words.append(Word(
            data=int.from_bytes(chunk, "little"),
            count=len(chunk),
            start=first == 0,
            end=first + WORD_BYTES >= len(data),
            tile=tile % 64,
        ))
    return words


def tile_bytes(words):
    """Cut one tag's words at tile ends into (tile number, bytes) pairs."""
    tiles = []
    data = bytearray()
    for word in words:
        if word.start:
            data = bytearray()
        data += word.data.to_bytes(WORD_BYTES, "little")[:word.count]
        if word.end:
            tiles.append((word.tile, bytes(data)))
    return tiles


def decode_tile(streams, scales, table):
    """Decode one lane's tile from its two substreams.

    scales holds the scale index of every symbol in read order. Returns the
    residuals in the same order.
    """
    decoders = [coder.Decoder(data) for data in streams]
    residuals = []
    for number, scale in enumerate(scales):
        decoder = decoders[number % 2]
        s = decoder.symbol(table[min(scale, mapper.SCALES - 1)])
        z = s if s < mapper.ESCAPE else mapper.ESCAPE + mapper.read_tail(decoder.bit)
        residuals.append(mapper.unzigzag(z))
    for decoder in decoders:
        decoder.flush()
        if not decoder.at_end():
            raise coder.CoderError("substream longer than its tile")
    return residuals


class LaneFunction:
    """What a lane computes: CDF table, row checks, tiles and their substreams."""

    def __init__(self):
        self.table = [[(0, 0)] * 32 for _ in range(32)]
        self.row_valid = [False] * 32
        self.load_fault = False
        self.load_pointer = 0
        self.height = RESET_HEIGHT
        self.tile = 0
        self.positions = []
        self.partial = []
        self.substreams = ([], [])
        self.symbols = 0
        self.escapes = 0

    @property
    def table_valid(self):
        return all(self.row_valid)

    def receive(self, kind, data):
        if kind == PARAMETER_BEAT:
            self.partial += packets.unpack_entries(data)
            if len(self.partial) == 32:
                self.positions.append(self.partial)
                self.partial = []
                if len(self.positions) == COLUMNS * self.height:
                    self.code_tile()
        elif kind == CDF_WORD:
            self.write_cdf(data)
        elif kind == CONFIG_HEADER:
            header = decode_header(packets.Beat(data, True))
            if header.opcode == packets.CDF_LOAD:
                self.load_pointer = header.first_scale * 8
                self.load_fault = False
            elif header.opcode == packets.GEOMETRY:
                self.height = header.height

    def write_cdf(self, data):
        row, word = divmod(self.load_pointer & 0xFF, 8)
        if word == 0:
            self.row_valid[row] = False
        self.table[row][4 * word:4 * word + 4] = packets.unpack_bins(data)
        if word == 7:
            self.row_valid[row] = packets.row_ok(self.table[row])
            if not self.row_valid[row]:
                self.load_fault = True
        self.load_pointer += 1

    def symbol_entries(self, count=None):
        order = read_order(self.height)
        if count is not None:
            order = order[:count]
        for row, column in order:
            yield from self.positions[row * COLUMNS + column]

    def code_tile(self):
        encoders = (coder.Encoder(), coder.Encoder())
        for number, value in enumerate(self.symbol_entries()):
            scale, s, bits = mapper.map_entry(value)
            encoder = encoders[number % 2]
            encoder.symbol(s, *self.table[scale][s])
            for bit in bits:
                encoder.bit(bit)
            self.symbols += 1
            self.escapes += s == mapper.ESCAPE
        for state, encoder in enumerate(encoders):
            self.substreams[state].extend(pack_words(encoder.flush(), self.tile))
        self.tile += 1
        self.positions = []

    def readable(self):
        """Symbols and escapes of the open tile that the reader can reach with the data held."""
        present = len(self.positions)
        count = 0
        for row, column in read_order(self.height):
            if row * COLUMNS + column >= present:
                break
            count += 1
        entries = list(self.symbol_entries(count))
        escapes = sum(mapper.map_entry(value)[1] == mapper.ESCAPE for value in entries)
        return len(entries), escapes


class Parser:
    """Ingress parser. step() does the work of one cycle and says whether it did any."""

    def __init__(self, port):
        self.port = port
        self.state = "header"
        self.after = "header"
        self.height = RESET_HEIGHT
        self.raster = 0
        self.beat = 0
        self.resync = False
        self.packet = None
        self.remaining = 0
        self.status = OK
        self.first_parameter = None

    def step(self):
        return getattr(self, "on_" + self.state)()

    def inside_tile(self):
        return self.raster != 0 or self.beat != 0

    def acknowledge(self, status):
        self.port.ack(Ack(self.packet.seq, status, self.packet.opcode, self.port.table_bits()))

    def discard_then(self, after, last):
        if last:
            self.state = after
        else:
            self.state = "discard"
            self.after = after

    def reject(self, status):
        self.acknowledge(status)
        self.discard_then("header", self.packet.last)

    def count_beat(self):
        self.beat += 1
        if self.beat == BEATS_PER_POSITION:
            self.beat = 0
            self.raster += 1
            if self.raster == COLUMNS * self.height:
                self.raster = 0

    # headers

    def on_header(self):
        beat = self.port.head()
        if beat is None:
            return False
        self.port.pop()
        self.packet = decode_header(beat)
        fault = header_fault(self.packet)
        if fault:
            if self.packet.opcode == packets.PARAMETERS:
                self.resync = True
            self.reject(fault)
        elif self.packet.opcode == packets.PARAMETERS:
            self.start_parameters()
        elif self.packet.opcode == packets.CDF_LOAD:
            self.start_load()
        else:
            self.start_geometry()
        return True

    # parameter packets

    def start_parameters(self):
        if self.resync:
            self.reject(RESYNC)
        elif not self.port.tables_valid():
            self.resync = True
            self.reject(NO_TABLE)
        else:
            self.remaining = self.packet.length
            if self.packet.last:
                self.acknowledge(SHORT)
                self.state = "pad"
                self.after = "header"
            else:
                self.state = "payload"

    def on_payload(self):
        beat = self.port.head()
        if beat is None:
            return False
        lane = 1 << self.beat // 4
        if not self.port.credit(lane):
            return False
        index = self.port.pop()
        if self.first_parameter is None:
            self.first_parameter = index
        self.port.issue(lane, PARAMETER_BEAT, beat.data)
        self.count_beat()
        self.remaining -= 1
        if self.remaining == 0:
            if not beat.last:
                self.acknowledge(LONG)
            self.discard_then("header", beat.last)
        elif beat.last:
            self.acknowledge(SHORT)
            self.state = "pad"
            self.after = "header"
        return True

    def on_pad(self):
        lane = 1 << self.beat // 4
        if not self.port.credit(lane):
            return False
        self.port.issue(lane, PARAMETER_BEAT, 0)
        self.count_beat()
        self.remaining -= 1
        if self.remaining == 0:
            self.state = self.after
        return True

    def on_discard(self):
        beat = self.port.head()
        if beat is None:
            return False
        self.port.pop()
        if beat.last:
            self.state = self.after
        return True

    # CDF loads

    def start_load(self):
        if self.inside_tile():
            self.reject(INSIDE_TILE)
            return
        self.status = OK
        self.remaining = self.packet.length
        self.state = "load_drain"
        # the drain can end in the cycle in which the header is taken
        self.on_load_drain()

    def on_load_drain(self):
        if not self.port.drained():
            return False
        self.port.issue(self.packet.mask, CONFIG_HEADER, self.packet.data)
        if self.packet.last:
            self.status = SHORT
            self.state = "load_zero"
        else:
            self.state = "load_words"
        return True

    def on_load_words(self):
        beat = self.port.head()
        if beat is None:
            return False
        if not self.port.credit(self.packet.mask):
            return False
        self.port.pop()
        self.port.issue(self.packet.mask, CDF_WORD, beat.data)
        self.remaining -= 1
        if self.remaining == 0:
            if not beat.last:
                self.status = LONG
            self.discard_then("load_end", beat.last)
        elif beat.last:
            self.status = SHORT
            self.state = "load_zero"
        return True

    def on_load_zero(self):
        if not self.port.credit(self.packet.mask):
            return False
        self.port.issue(self.packet.mask, CDF_WORD, 0)
        self.remaining -= 1
        if self.remaining == 0:
            self.state = "load_end"
        return True

    def on_load_end(self):
        # a second drain lets every lane finish its row checks before the status and table bits are read
        if not self.port.drained():
            return False
        status = self.status
        if status == OK and self.port.load_fault(self.packet.mask):
            status = TABLE_FAULT
        self.acknowledge(status)
        self.state = "header"
        return True

    # geometry

    def start_geometry(self):
        if self.resync and self.inside_tile():
            self.remaining = (COLUMNS * self.height - self.raster) * BEATS_PER_POSITION - self.beat
            self.state = "pad"
            self.after = "geometry_drain"
        elif self.inside_tile():
            self.reject(INSIDE_TILE)
        else:
            self.state = "geometry_drain"
            self.on_geometry_drain()

    def on_geometry_drain(self):
        if not self.port.drained():
            return False
        self.port.issue(packets.ALL_LANES, CONFIG_HEADER, self.packet.data)
        self.acknowledge(OK if self.packet.last else LONG)
        self.height = self.packet.height
        self.resync = False
        self.discard_then("header", self.packet.last)
        return True


def lanes_of(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


def table_bits(lanes):
    return sum(lane.table_valid << number for number, lane in enumerate(lanes))


class FunctionalPort:
    """Parser surroundings without timing: every credit is there and every drain is over."""

    def __init__(self, beats):
        self.beats = beats
        self.next = 0
        self.lanes = [LaneFunction() for _ in range(LANES)]
        self.acks = []

    def head(self):
        return self.beats[self.next] if self.next < len(self.beats) else None

    def pop(self):
        self.next += 1
        return self.next - 1

    def credit(self, mask):
        return True

    def drained(self):
        return True

    def issue(self, mask, kind, data):
        for lane in lanes_of(mask):
            self.lanes[lane].receive(kind, data)

    def tables_valid(self):
        return all(lane.table_valid for lane in self.lanes)

    def table_bits(self):
        return table_bits(self.lanes)

    def load_fault(self, mask):
        return any(self.lanes[lane].load_fault for lane in lanes_of(mask))

    def ack(self, ack):
        self.acks.append(ack)


def functional_result(port):
    words = {}
    symbols = escapes = 0
    for index, lane in enumerate(port.lanes):
        for state in (0, 1):
            words[2 * index + state] = lane.substreams[state]
        readable, readable_escapes = lane.readable()
        symbols += lane.symbols + readable
        escapes += lane.escapes + readable_escapes
    return Result(
        words=words,
        acks=port.acks,
        symbols=symbols,
        escapes=escapes,
        tiles=port.lanes[0].tile,
    )


class LandingEntry:
    __slots__ = ("kind", "data", "key", "row", "bank", "last_beat", "written")

    def __init__(self, kind, data):
        self.kind = kind
        self.data = data
        self.written = 0


def coder_items(entry):
    if entry is None:
        return None
    state, tail, tile_end = entry
    items = deque([(state, True)])
    items.extend([(state, False)] * tail)
    if tile_end:
        items.extend([(0, False), (1, False)])
    return items


class LaneTiming:
    """Registers of one lane that fix its schedule, from the landing buffer to the coder input."""

    def __init__(self, trace=False):
        self.inbox = deque()
        self.landing = deque()
        self.height = RESET_HEIGHT

        # writer
        self.write_row = 0
        self.write_column = 0
        self.write_beat = 0
        self.tails = {}
        self.written = {}
        self.read_done = {}
        self.words_written = 0
        self.words_read = 0

        # reader
        self.tile_row = 0
        self.order = None
        self.order_index = 0
        self.read_word = 0

        # stage 1 holds a word as four (state, tail, tile end) entries, stage 2 one entry
        self.stage1 = None
        self.stage1_entry = 0
        self.stage2 = None
        self.coder_input = None
        self.accepted = (False, False)

        self.symbols = 0
        self.last_symbol = None
        self.trace = {"writes": [], "reads": [], "symbols": []} if trace else None

    def admit(self, cycle):
        while self.inbox and self.inbox[0][0] <= cycle:
            _, kind, data = self.inbox.popleft()
            entry = LandingEntry(kind, data)
            if kind == PARAMETER_BEAT:
                entry.key = self.write_row * COLUMNS + self.write_column
                entry.row = self.write_row
                entry.bank = self.write_row & 1
                entry.last_beat = self.write_beat == 3
                tails = self.tails.setdefault(entry.key, [])
                for value in packets.unpack_entries(data):
                    tails.append(mapper.tail_length(mapper.zigzag(mapper.residual(value))))
                self.write_beat += 1
                if self.write_beat == 4:
                    self.write_beat = 0
                    self.write_column += 1
                    if self.write_column == COLUMNS:
                        self.write_column = 0
                        self.write_row += 1
            self.landing.append(entry)
            if len(self.landing) > LANDING_DEPTH:
                raise ModelError("landing buffer overflow")

    def busy(self):
        return bool(
            self.landing
            or self.words_written != self.words_read
            or self.stage1 is not None
            or self.stage2 is not None
            or self.coder_input
        )

    def quiet(self):
        return not (self.inbox or self.landing or self.stage1 or self.stage2 or self.coder_input)

    def step(self, cycle):
        """One cycle of the lane. Returns (entry freed, anything happened)."""
        advance = True
        accepted = [False, False]
        if self.coder_input:
            state, is_bin = self.coder_input[0]
            if self.accepted[state]:
                advance = False
            else:
                self.coder_input.popleft()
                accepted[state] = True
                if is_bin:
                    self.symbols += 1
                    self.last_symbol = cycle
                    if self.trace is not None:
                        self.trace["symbols"].append(cycle)
                advance = not self.coder_input
        self.accepted = accepted

        word = None
        read_bank = None
        if advance and (self.stage1 is None or self.stage1_entry == 3):
            word, read_bank = self.read(cycle)

        freed, wrote = self.write(cycle, read_bank)

        # pipeline advance
        if advance:
            self.coder_input = coder_items(self.stage2)
            self.stage2 = None if self.stage1 is None else self.stage1[self.stage1_entry]
            if self.stage1 is None or self.stage1_entry == 3:
                self.stage1 = word
                self.stage1_entry = 0
            else:
                self.stage1_entry += 1

        return freed, any(accepted) or word is not None or wrote

    def read(self, cycle):
        if self.order is None:
            if self.written.get(self.tile_row * COLUMNS, NEVER) >= cycle:
                return None, None
            self.order = [(self.tile_row + row) * COLUMNS + column for row, column in read_order(self.height)]
            self.order_index = 0
        key = self.order[self.order_index]
        if self.written.get(key, NEVER) >= cycle:
            return None, None

        number = self.read_word
        tails = self.tails[key][4 * number:4 * number + 4]
        tile_end = number == 7 and self.order_index == len(self.order) - 1
        word = [(index & 1, tails[index], tile_end and index == 3) for index in range(4)]
        self.words_read += 1
        if self.trace is not None:
            self.trace["reads"].append((cycle, key // COLUMNS, key % COLUMNS, number))

        if number < 7:
            self.read_word += 1
        else:
            self.read_done[key] = cycle
            del self.tails[key]
            self.read_word = 0
            self.order_index += 1
            if self.order_index == len(self.order):
                self.tile_row += self.height
                self.order = None
        return word, key // COLUMNS & 1

    def write(self, cycle, read_bank):
        """Serve the landing buffer head. Returns (entry freed, word written)."""
        if not self.landing:
            return False, False
        entry = self.landing[0]
        if entry.kind == PARAMETER_BEAT:
            if entry.bank == read_bank:
                return False, False
            if entry.row >= 2 and self.read_done.get(entry.key - 2 * COLUMNS, NEVER) >= cycle:
                return False, False
            entry.written += 1
            self.words_written += 1
            if self.trace is not None:
                self.trace["writes"].append((cycle, entry.row, entry.key % COLUMNS))
            if entry.written == 1:
                return False, True
            if entry.last_beat:
                self.written[entry.key] = cycle
        elif entry.kind == CONFIG_HEADER:
            header = decode_header(packets.Beat(entry.data, True))
            if header.opcode == packets.GEOMETRY:
                self.height = header.height
        self.landing.popleft()
        return True, True


def ack_queue_peak(cycles):
    """Largest acknowledgement queue if the merger takes the head entry ACK_SERVICE cycles after it is at the head."""
    queue = deque()
    departure = 0
    peak = 0
    for arrival in cycles:
        while queue and queue[0] <= arrival:
            queue.popleft()
        departure = max(arrival, departure) + ACK_SERVICE
        queue.append(departure)
        peak = max(peak, len(queue))
    return peak


class CycleModel:
    """Per-cycle model from the ingress pins to the coder's acceptance of each item."""

    def __init__(self, beats, trace=False):
        self.beats = beats
        self.lanes = [LaneFunction() for _ in range(LANES)]
        self.timing = [LaneTiming(trace) for _ in range(LANES)]
        self.parser = Parser(self)
        self.cycle = 0

        # ingress
        self.npu_ready = True
        self.input_register = None
        self.fifo = deque()
        self.accept = []

        # dispatch and drain
        self.credits = [CREDITS] * LANES
        self.credit_returns = deque()
        idle = (False,) * LANES
        self.busy_states = deque([idle, idle], maxlen=3)

        self.acks = []
        self.ack_cycles = []
        self.trace = trace

    # parser surroundings

    def head(self):
        return self.fifo[0][1] if self.fifo else None

    def pop(self):
        return self.fifo.popleft()[0]

    def credit(self, mask):
        return all(self.credits[lane] for lane in lanes_of(mask))

    def issue(self, mask, kind, data):
        for lane in lanes_of(mask):
            self.credits[lane] -= 1
            self.timing[lane].inbox.append((self.cycle + DISPATCH_LATENCY + 1, kind, data))
            self.lanes[lane].receive(kind, data)

    def drained(self):
        return all(count == CREDITS for count in self.credits) and not any(self.busy_states[0])

    def tables_valid(self):
        return all(lane.table_valid for lane in self.lanes)

    def table_bits(self):
        return table_bits(self.lanes)

    def load_fault(self, mask):
        return any(self.lanes[lane].load_fault for lane in lanes_of(mask))

    def ack(self, ack):
        self.acks.append(ack)
        self.ack_cycles.append(self.cycle)

    # cycles

    def present(self, index):
        previous = self.accept[-1] + 1 if self.accept else 0
        return previous + self.beats[index].gap

    def finished(self, active):
        return (
            not active
            and len(self.accept) == len(self.beats)
            and self.input_register is None
            and not self.fifo
            and self.parser.state in ("header", "payload", "discard", "load_words")
            and not self.credit_returns
            and all(lane.quiet() for lane in self.timing)
        )

    def step(self):
        cycle = self.cycle

        # registered inputs of this cycle
        while self.credit_returns and self.credit_returns[0][0] == cycle:
            self.credits[self.credit_returns.popleft()[1]] += 1
        for lane in self.timing:
            lane.admit(cycle)
        self.busy_states.append(tuple(lane.busy() for lane in self.timing))

        # the ready register is loaded from the next state of the FIFO count and the input register
        self.npu_ready = len(self.fifo) + (self.input_register is not None) <= 3

        active = self.parser.step()

        # ingress handshake and input register
        index = len(self.accept)
        accepted = index < len(self.beats) and self.npu_ready and cycle >= self.present(index)
        if self.input_register is not None:
            self.fifo.append(self.input_register)
            if len(self.fifo) > FIFO_DEPTH:
                raise ModelError(f"ingress FIFO overflow in cycle {cycle}")
        self.input_register = None
        if accepted:
            self.input_register = (index, self.beats[index])
            self.accept.append(cycle)

        for number, lane in enumerate(self.timing):
            freed, lane_active = lane.step(cycle)
            if freed:
                self.credit_returns.append((cycle + 3, number))
            active = active or lane_active

        self.cycle += 1
        return active or accepted

    def run(self):
        stall_limit = 1000 + max((beat.gap for beat in self.beats), default=0)
        idle = 0
        while True:
            active = self.step()
            if self.finished(active):
                break
            idle = 0 if active else idle + 1
            if idle > stall_limit:
                raise ModelError(f"no progress since cycle {self.cycle - idle} in parser state {self.parser.state}")
        return self.result()

    def result(self):
        result = functional_result(self)
        timed = sum(lane.symbols for lane in self.timing)
        if timed != result.symbols:
            raise ModelError(f"cycle model accepted {timed} symbols, the lanes coded {result.symbols}")

        result.accept = self.accept
        result.ack_cycles = self.ack_cycles
        result.ack_queue_peak = ack_queue_peak(self.ack_cycles)
        if result.ack_queue_peak > ACK_DEPTH:
            raise ModelError(f"acknowledgement queue would hold {result.ack_queue_peak} entries")

        if self.parser.first_parameter is not None:
            first = self.accept[self.parser.first_parameter]
            result.first_parameter = first
            result.cycles = self.accept[-1] - first + 1
            ends = [lane.last_symbol for lane in self.timing if lane.last_symbol is not None]
            if ends:
                result.last_symbol = max(ends)
                result.throughput = result.symbols * 1000 // (result.last_symbol - first + 1)
        if self.trace:
            result.trace = [lane.trace for lane in self.timing]
        return result


def simulate(beats, cycle_accurate=True, trace=False):
    """Run a stimulus, a list of packets.Beat, through the encoder.

    With cycle_accurate=False only words, acks, symbols, escapes and tiles are
    filled in. The cycle model assumes that the merger takes an acknowledgement
    within ACK_SERVICE cycles and raises ModelError for a stimulus that would then
    fill the acknowledgement queue.
    """
    if cycle_accurate:
        return CycleModel(beats, trace).run()
    port = FunctionalPort(beats)
    parser = Parser(port)
    while parser.step():
        pass
    return functional_result(port)
