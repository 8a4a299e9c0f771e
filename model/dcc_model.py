from dataclasses import dataclass, field

# 8B10B CODE TABLES
# Clause 36 5b/6b and 3b/4b tables, (RD-, RD+) columns, bits in transmit order
TABLE_5B6B = {
    0: ("100111", "011000"),
    1: ("011101", "100010"),
    2: ("101101", "010010"),
    3: ("110001", "110001"),
    4: ("110101", "001010"),
    5: ("101001", "101001"),
    6: ("011001", "011001"),
    7: ("111000", "000111"),
    8: ("111001", "000110"),
    9: ("100101", "100101"),
    10: ("010101", "010101"),
    11: ("110100", "110100"),
    12: ("001101", "001101"),
    13: ("101100", "101100"),
    14: ("011100", "011100"),
    15: ("010111", "101000"),
    16: ("011011", "100100"),
    17: ("100011", "100011"),
    18: ("010011", "010011"),
    19: ("110010", "110010"),
    20: ("001011", "001011"),
    21: ("101010", "101010"),
    22: ("011010", "011010"),
    23: ("111010", "000101"),
    24: ("110011", "001100"),
    25: ("100110", "100110"),
    26: ("010110", "010110"),
    27: ("110110", "001001"),
    28: ("001110", "001110"),
    29: ("101110", "010001"),
    30: ("011110", "100001"),
    31: ("101011", "010100"),
}

TABLE_3B4B = {
    0: ("1011", "0100"),
    1: ("1001", "1001"),
    2: ("0101", "0101"),
    3: ("1100", "0011"),
    4: ("1101", "0010"),
    5: ("1010", "1010"),
    6: ("0110", "0110"),
    7: ("1110", "0001"),
}

ALTERNATE_7 = ("0111", "1000")
ALTERNATE_7_NEGATIVE = (17, 18, 20)
ALTERNATE_7_POSITIVE = (11, 13, 14)

K28_5 = ("0011111010", "1100000101")
COMMA_PATTERNS = ("0011111", "1100000")

RD_NEGATIVE = 0
RD_POSITIVE = 1


def sub_block_rd(block, rd):
    ones = block.count("1")
    zeros = len(block) - ones
    if ones > zeros or block in ("000111", "0011"):
        return RD_POSITIVE
    if zeros > ones or block in ("111000", "1100"):
        return RD_NEGATIVE
    return rd


def group_rd(group, rd):
    return sub_block_rd(group[6:], sub_block_rd(group[:6], rd))


def encode_byte(byte, rd):
    low = byte & 0x1F
    high = byte >> 5
    six = TABLE_5B6B[low][rd]
    rd_mid = sub_block_rd(six, rd)
    alternate = (rd_mid == RD_NEGATIVE and low in ALTERNATE_7_NEGATIVE) or \
                (rd_mid == RD_POSITIVE and low in ALTERNATE_7_POSITIVE)
    if high == 7 and alternate:
        four = ALTERNATE_7[rd_mid]
    else:
        four = TABLE_3B4B[high][rd_mid]
    group = six + four
    return group, sub_block_rd(four, rd_mid)


def encode_comma(rd):
    group = K28_5[rd]
    return group, group_rd(group, rd)


def build_decode_tables():
    tables = ({}, {})
    for rd in (RD_NEGATIVE, RD_POSITIVE):
        for byte in range(256):
            group, rd_end = encode_byte(byte, rd)
            tables[rd][group] = (byte, rd_end)
    return tables


DECODE_TABLES = build_decode_tables()

SYMBOL_COMMA = "comma"
SYMBOL_DATA = "data"
SYMBOL_CODE_ERROR = "code_error"
SYMBOL_DISPARITY_ERROR = "disparity_error"


def decode_group(group, rd):
    """Return (kind, byte, rd_after) for one 10-bit group at running disparity rd."""
    if group in K28_5:
        return SYMBOL_COMMA, None, group_rd(group, K28_5.index(group))
    if group in DECODE_TABLES[rd]:
        byte, rd_end = DECODE_TABLES[rd][group]
        return SYMBOL_DATA, byte, rd_end
    if group in DECODE_TABLES[1 - rd]:
        byte, rd_end = DECODE_TABLES[1 - rd][group]
        return SYMBOL_DISPARITY_ERROR, byte, rd_end
    return SYMBOL_CODE_ERROR, None, rd


def is_comma_pattern(bits7):
    return bits7 in COMMA_PATTERNS


# Its 6b sub-block is in no table, and it makes no comma with any neighbour group
CODE_ERROR_GROUP = "0010001011"

# LINK TRANSMITTER
HIT_TYPE = 0x1
EPOCH_TYPE = 0x2


def hit_frame(data, fine):
    return [(HIT_TYPE << 4) | ((data >> 8) & 0xF), data & 0xFF, fine & 0xFF]


def epoch_frame(value, unused_low=0, unused_last=0):
    return [(EPOCH_TYPE << 4) | (unused_low & 0xF), value & 0xFF, unused_last & 0xFF]


class LinkTransmitter:
    """Items: ("comma",), ("byte", b), ("frame", [b0, b1, b2]), ("code_error",),
    ("disparity_error", b). A disparity error sends b from the other column and
    continues from the running disparity that follows that group."""

    def __init__(self, rd=RD_NEGATIVE):
        self.rd = rd

    def group(self, item):
        kind = item[0]
        if kind == "comma":
            group, self.rd = encode_comma(self.rd)
            return [group]
        if kind == "byte":
            group, self.rd = encode_byte(item[1], self.rd)
            return [group]
        if kind == "frame":
            groups = []
            for byte in item[1]:
                group, self.rd = encode_byte(byte, self.rd)
                groups.append(group)
            return groups
        if kind == "code_error":
            return [CODE_ERROR_GROUP]
        if kind == "disparity_error":
            group, self.rd = encode_byte(item[1], 1 - self.rd)
            return [group]
        raise ValueError(f"unknown link item {item!r}")

    def groups(self, items):
        result = []
        for item in items:
            result.extend(self.group(item))
        return result

    def bits(self, items):
        return [int(bit) for group in self.groups(items) for bit in group]


def comma_filler(shift):
    # Tail of an RD+ comma, so that an RD- comma may follow
    return [int(bit) for bit in K28_5[RD_POSITIVE][10 - shift:]] if shift else []


# LINK RECEIVER AND DEFRAMER
@dataclass
class LinkResult:
    link: int
    words: list = field(default_factory=list)
    line_errors: int = 0
    aligned: bool = False
    epoch: int = 0
    realignments: int = 0
    symbols: list = field(default_factory=list)


class LinkReceiver:
    """Bit-serial receiver: push_bit returns (kind, byte) at the end of each symbol while aligned."""

    def __init__(self):
        self.window = ""
        self.phase = None
        self.aligned = False
        self.rd = RD_NEGATIVE
        self.code_error_run = 0
        self.bit_count = 0
        self.realignments = 0

    def push_bit(self, bit):
        self.window = (self.window + str(bit))[-10:]
        self.bit_count += 1
        if len(self.window) < 10:
            return None
        position = self.bit_count % 10

        # comma search at every offset
        if is_comma_pattern(self.window[:7]):
            if self.phase is not None and self.phase != position:
                self.realignments += 1
            self.phase = position
            if self.window in K28_5:
                self.aligned = True
            elif not self.aligned:
                return None
        elif self.phase != position or not self.aligned:
            return None

        kind, byte, self.rd = decode_group(self.window, self.rd)
        if kind == SYMBOL_CODE_ERROR:
            self.code_error_run += 1
            if self.code_error_run >= 4:
                self.aligned = False
        else:
            self.code_error_run = 0
        return kind, byte


class Deframer:
    def __init__(self, link, masked=False):
        self.link = link
        self.masked = masked
        self.epoch = 0
        self.frame = []
        self.discarding = False
        self.line_errors = 0
        self.hits = []

    def count_error(self):
        self.line_errors = min(self.line_errors + 1, 255)

    def symbol(self, kind, byte):
        if kind == SYMBOL_COMMA:
            if self.frame:
                self.count_error()
            self.frame = []
            self.discarding = False
            return
        if kind in (SYMBOL_CODE_ERROR, SYMBOL_DISPARITY_ERROR):
            self.count_error()
            self.frame = []
            self.discarding = True
            return
        if self.discarding:
            return
        self.frame.append(byte)
        if len(self.frame) == 3:
            self.complete(self.frame)
            self.frame = []

    def complete(self, frame):
        frame_type = frame[0] >> 4
        if frame_type == HIT_TYPE:
            if not self.masked:
                data = ((frame[0] & 0xF) << 8) | frame[1]
                self.hits.append(hit_word(self.link, data, self.epoch, frame[2]))
        elif frame_type == EPOCH_TYPE:
            self.epoch = (self.epoch + 1) & 0xFF
            if frame[1] != self.epoch:
                self.count_error()
                self.epoch = frame[1]
        else:
            self.count_error()


def hit_word(link, data, epoch, fine):
    return ((link & 0xF) << 28) | ((data & 0xFFF) << 16) | ((epoch & 0xFF) << 8) | (fine & 0xFF)


def receive_link(link, bits, masked=False, keep_symbols=False):
    receiver = LinkReceiver()
    deframer = Deframer(link, masked)
    result = LinkResult(link)
    for bit in bits:
        symbol = receiver.push_bit(bit)
        if symbol is None:
            continue
        if keep_symbols:
            result.symbols.append(symbol)
        deframer.symbol(*symbol)
    result.words = deframer.hits
    result.line_errors = deframer.line_errors
    result.aligned = receiver.aligned
    result.epoch = deframer.epoch
    result.realignments = receiver.realignments
    return result


def receive_links(bits_per_link, link_mask=0):
    return [receive_link(link, bits, bool((link_mask >> link) & 1))
            for link, bits in enumerate(bits_per_link)]


# LANE DATA
def lane_words(bits_per_link):
    """Pack 16 link bit lists into per-cycle 32-bit lane words."""
    length = len(bits_per_link[0])
    if any(len(bits) != length for bits in bits_per_link) or length % 2:
        raise ValueError("links need one even length")
    words = []
    for cycle in range(length // 2):
        word = 0
        for link, bits in enumerate(bits_per_link):
            lane_offset = 16 if link >= 8 else 0
            line = link % 8
            word |= bits[2 * cycle] << (lane_offset + line)
            word |= bits[2 * cycle + 1] << (lane_offset + 8 + line)
        words.append(word)
    return words


def split_lane_words(words):
    bits_per_link = [[] for _ in range(16)]
    for word in words:
        for link in range(16):
            lane_offset = 16 if link >= 8 else 0
            line = link % 8
            bits_per_link[link].append((word >> (lane_offset + line)) & 1)
            bits_per_link[link].append((word >> (lane_offset + 8 + line)) & 1)
    return bits_per_link


# LINK FIFO
FIFO_DEPTH = 512


@dataclass
class FifoResult:
    words: list
    drops: int
    high_water: int


def link_fifo(arrivals, drain_times, depth=FIFO_DEPTH):
    """arrivals: (time, word) in time order; drain_times: times at which one word
    may leave. At equal times the drain is taken first."""
    events = [(time, 0, None) for time in drain_times]
    events += [(time, 1, word) for time, word in arrivals]
    events.sort(key=lambda event: (event[0], event[1]))
    stored = []
    delivered = []
    drops = 0
    high_water = 0
    for _, kind, word in events:
        if kind == 0:
            if stored:
                high_water = max(high_water, len(stored))
                delivered.append(stored.pop(0))
        elif len(stored) >= depth:
            drops = min(drops + 1, 255)
        else:
            stored.append(word)
    return FifoResult(delivered, drops, high_water)


# OUTPUT RECORDS
RECORD_DATA = 0xA
RECORD_STATUS = 0xC
RECORD_WORDS = 8
IDLE_WORD = 0x00000000


@dataclass
class Record:
    kind: int
    count: int
    sequence: int
    epoch: int
    words: list

    def header(self):
        return (self.kind << 28) | (self.count << 24) | ((self.sequence & 0xFF) << 16) | (self.epoch & 0xFFFF)

    def all_words(self):
        return [self.header()] + list(self.words)


def data_record_words(hits):
    if not 1 <= len(hits) <= RECORD_WORDS:
        raise ValueError("a data record holds 1 to 8 hits")
    return list(hits) + [0] * (RECORD_WORDS - len(hits))


def status_record_words(registers, address):
    return [(((address + i) & 0xFF) << 16) | (registers.read((address + i) & 0xFF) & 0xFFFF)
            for i in range(RECORD_WORDS)]


def words_to_half_words(words):
    half_words = []
    for word in words:
        half_words.append((word >> 16) & 0xFFFF)
        half_words.append(word & 0xFFFF)
    return half_words


def half_words_to_lanes(half_words):
    return [half & 0xFF for half in half_words], [(half >> 8) & 0xFF for half in half_words]


def lanes_to_half_words(tx0, tx1):
    if len(tx0) != len(tx1):
        raise ValueError("lanes differ in length")
    return [(high << 8) | low for low, high in zip(tx0, tx1)]


class RecordPacker:
    """Core-cycle model of the record stage and output framer.

    Hits arrive at the record stage by cycle; status requests carry their
    eight data words. A word starts on every even cycle."""

    def __init__(self, flush_cycles=0x0100, epoch=0):
        self.flush_cycles = flush_cycles
        self.epoch = epoch
        self.open_hits = []
        self.timer = 0
        self.closed = []
        self.status_waiting = None
        self.sequence = 0
        self.sending = []
        self.cycle = 0
        self.records = []

    def flush_limit(self):
        return max(16, self.flush_cycles)

    def step(self, hits=(), status_words=None):
        # record stage
        if status_words is not None:
            self.status_waiting = list(status_words)
        if self.open_hits:
            self.timer += 1
        for word in hits:
            self.open_hits.append(word)
            self.timer = 0
            if len(self.open_hits) == RECORD_WORDS:
                self.closed.append(self.open_hits)
                self.open_hits = []
        if self.open_hits and self.timer >= self.flush_limit():
            self.closed.append(self.open_hits)
            self.open_hits = []
            self.timer = 0

        # output framer
        if not self.sending and self.cycle % 2 == 0:
            record = None
            if self.status_waiting is not None:
                record = Record(RECORD_STATUS, RECORD_WORDS, self.sequence, self.epoch, self.status_waiting)
                self.status_waiting = None
            elif self.closed:
                hits = self.closed.pop(0)
                record = Record(RECORD_DATA, len(hits), self.sequence, self.epoch, data_record_words(hits))
            if record is None:
                self.sending = words_to_half_words([IDLE_WORD])
            else:
                self.records.append(record)
                self.sequence = (self.sequence + 1) & 0xFF
                self.sending = words_to_half_words(record.all_words())
        self.cycle += 1
        return self.sending.pop(0)

    def busy(self):
        return bool(self.open_hits or self.closed or self.status_waiting is not None or self.sending)


def pack_output(arrivals, flush_cycles=0x0100, epoch=0, status_requests=(), tail_cycles=0):
    """arrivals: (cycle, word); status_requests: (cycle, words). Returns half-words."""
    packer = RecordPacker(flush_cycles, epoch)
    by_cycle = {}
    for cycle, word in arrivals:
        by_cycle.setdefault(cycle, []).append(word)
    status_by_cycle = dict(status_requests)
    last = max([cycle for cycle, _ in arrivals] + [cycle for cycle, _ in status_requests] + [0])
    half_words = []
    cycle = 0
    while cycle <= last or packer.busy():
        half_words.append(packer.step(by_cycle.get(cycle, ()), status_by_cycle.get(cycle)))
        cycle += 1
    for _ in range(tail_cycles):
        half_words.append(packer.step())
    return half_words


class OutputFormatError(Exception):
    pass


def parse_output(half_words, first_sequence=0, epoch=None):
    """Turn a half-word stream into records. Word alignment is taken from the
    first non-zero half-word, which must be a header's bits 31:16."""
    records = []
    errors = []
    sequence = first_sequence
    index = 0
    while index < len(half_words) and half_words[index] == 0:
        index += 1
    while index + 1 < len(half_words):
        word = (half_words[index] << 16) | half_words[index + 1]
        if word == IDLE_WORD:
            index += 2
            continue
        if index + 18 > len(half_words):
            errors.append(f"half-word {index}: record cut at the end of the stream")
            break
        words = [(half_words[index + 2 * i] << 16) | half_words[index + 2 * i + 1] for i in range(9)]
        header = words[0]
        kind = header >> 28
        count = (header >> 24) & 0xF
        record_sequence = (header >> 16) & 0xFF
        record_epoch = header & 0xFFFF
        data = words[1:]
        where = f"half-word {index}"
        if kind not in (RECORD_DATA, RECORD_STATUS):
            errors.append(f"{where}: record type {kind:#x}")
        if record_sequence != sequence:
            errors.append(f"{where}: sequence {record_sequence} where {sequence} expected")
        if epoch is not None and record_epoch != epoch:
            errors.append(f"{where}: epoch {record_epoch:#06x} where {epoch:#06x} expected")
        if kind == RECORD_DATA:
            if not 1 <= count <= RECORD_WORDS:
                errors.append(f"{where}: data record count {count}")
            if any(data[count:]):
                errors.append(f"{where}: data words beyond count {count} are not zero")
        if kind == RECORD_STATUS:
            if count != RECORD_WORDS:
                errors.append(f"{where}: status record count {count}")
            address = (data[0] >> 16) & 0xFF
            for i, value in enumerate(data):
                if value >> 24:
                    errors.append(f"{where}: status word {i} bits 31:24 not zero")
                if (value >> 16) & 0xFF != (address + i) & 0xFF:
                    errors.append(f"{where}: status word {i} address {(value >> 16) & 0xFF:#04x}")
        records.append(Record(kind, count, record_sequence, record_epoch, data))
        sequence = (record_sequence + 1) & 0xFF
        index += 18
    if index < len(half_words) and any(half_words[index:]):
        errors.append(f"half-word {index}: odd half-word at the end of the stream")
    return records, errors


def parse_lanes(tx0, tx1, first_sequence=0, epoch=None):
    return parse_output(lanes_to_half_words(tx0, tx1), first_sequence, epoch)


def hits_by_link(records):
    per_link = [[] for _ in range(16)]
    for record in records:
        if record.kind == RECORD_DATA:
            for word in record.words[:record.count]:
                per_link[word >> 28].append(word)
    return per_link


# COMMAND LINE
CRC_POLYNOMIAL = 0x07


def crc8_bits(bits):
    crc = 0
    for bit in bits:
        feedback = ((crc >> 7) & 1) ^ bit
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= CRC_POLYNOMIAL
    return crc


def to_bits(value, width):
    return [(value >> (width - 1 - i)) & 1 for i in range(width)]


def from_bits(bits):
    value = 0
    for bit in bits:
        value = (value << 1) | bit
    return value


def crc8(address, data):
    return crc8_bits(to_bits(address, 8) + to_bits(data, 16))


def stuff(bits):
    result = []
    run = 0
    for bit in bits:
        result.append(bit)
        run = run + 1 if bit else 0
        if run == 3:
            result.append(0)
            run = 0
    return result


def destuff(bits):
    result = []
    run = 0
    expect_zero = False
    for bit in bits:
        if expect_zero:
            if bit:
                raise ValueError("four ones in a row")
            expect_zero = False
            run = 0
            continue
        result.append(bit)
        run = run + 1 if bit else 0
        if run == 3:
            expect_zero = True
    if expect_zero:
        raise ValueError("stuffed zero missing at the end")
    return result


def packet_payload(address, data, crc=None):
    if crc is None:
        crc = crc8(address, data)
    return to_bits(address, 8) + to_bits(data, 16) + to_bits(crc, 8)


def encode_packet(address, data, crc=None):
    return [0] + stuff(packet_payload(address, data, crc))


@dataclass
class CommandEvent:
    sample: int
    kind: str             # "write", "crc_error" or "abort"
    address: int = 0
    data: int = 0


class CommandDecoder:
    def __init__(self):
        self.idle_run = 0
        self.armed = False
        self.in_packet = False
        self.bits = []
        self.run = 0
        self.sample_count = 0

    def push(self, sample):
        """Take one cmd_in sample; return a CommandEvent or None."""
        index = self.sample_count
        self.sample_count += 1
        if not self.in_packet:
            if sample:
                self.idle_run += 1
                if self.idle_run >= 4:
                    self.armed = True
                return None
            self.idle_run = 0
            if self.armed:
                self.in_packet = True
                self.bits = []
                self.run = 0
            return None

        if self.run == 3:
            if sample:
                self.end_packet(armed=True)
                return CommandEvent(index, "abort")
            self.run = 0
            if len(self.bits) == 32:
                return self.finish(index)
            return None
        self.bits.append(sample)
        self.run = self.run + 1 if sample else 0
        if len(self.bits) == 32 and self.run < 3:
            return self.finish(index)
        return None

    def end_packet(self, armed):
        self.in_packet = False
        self.armed = armed
        self.idle_run = 0

    def finish(self, index):
        self.end_packet(armed=True)
        address = from_bits(self.bits[0:8])
        data = from_bits(self.bits[8:24])
        crc = from_bits(self.bits[24:32])
        if crc != crc8(address, data):
            return CommandEvent(index, "crc_error", address, data)
        return CommandEvent(index, "write", address, data)


def decode_samples(samples):
    decoder = CommandDecoder()
    events = []
    for sample in samples:
        event = decoder.push(sample)
        if event is not None:
            events.append(event)
    return events


# REGISTERS
ADDRESS_ID = 0x00
ADDRESS_CONTROL = 0x01
ADDRESS_LINK_MASK = 0x02
ADDRESS_EPOCH = 0x03
ADDRESS_FLUSH_CYCLES = 0x04
ADDRESS_STATUS_REQUEST = 0x05
ADDRESS_LANE_STATUS = 0x06
ADDRESS_CMD_ERRORS = 0x07
ADDRESS_HIGH_WATER = 0x08
ADDRESS_ALIGNED = 0x09
ADDRESS_LINK_COUNT = 0x10

ID_VALUE = 0xDCC1
FLUSH_CYCLES_RESET = 0x0100
HIGH_WATER_TOP = 512


class RegisterFile:
    def __init__(self):
        self.control = 0
        self.link_mask = 0
        self.epoch = 0
        self.flush_cycles = FLUSH_CYCLES_RESET
        self.lane_status = 0
        self.crc_errors = 0
        self.aborted = 0
        self.high_water = 0
        self.aligned = 0
        self.line_errors = [0] * 16
        self.drops = [0] * 16
        self.status_records = []

    def read(self, address):
        address &= 0xFF
        if address == ADDRESS_ID:
            return ID_VALUE
        if address == ADDRESS_CONTROL:
            return self.control
        if address == ADDRESS_LINK_MASK:
            return self.link_mask
        if address == ADDRESS_EPOCH:
            return self.epoch
        if address == ADDRESS_FLUSH_CYCLES:
            return self.flush_cycles
        if address == ADDRESS_LANE_STATUS:
            return self.lane_status
        if address == ADDRESS_CMD_ERRORS:
            return (self.aborted << 8) | self.crc_errors
        if address == ADDRESS_HIGH_WATER:
            return self.high_water
        if address == ADDRESS_ALIGNED:
            return self.aligned
        if ADDRESS_LINK_COUNT <= address < ADDRESS_LINK_COUNT + 16:
            link = address - ADDRESS_LINK_COUNT
            return (self.drops[link] << 8) | self.line_errors[link]
        return 0

    def cycle(self, write=None, crc_error=False, aborted=False, line_errors=(), drops=(), fill=None):
        """One core cycle: this cycle's counter events and an optional
        (address, data) write. The write is applied last, so a clear wins. A
        status request reads the registers as they were at the start of the cycle."""
        if write is not None and write[0] & 0xFF == ADDRESS_STATUS_REQUEST:
            self.status_records.append(status_record_words(self, write[1] & 0xFF))

        if crc_error:
            self.crc_errors = min(self.crc_errors + 1, 255)
        if aborted:
            self.aborted = min(self.aborted + 1, 255)
        if fill is not None:
            self.high_water = min(max(self.high_water, fill), HIGH_WATER_TOP)
        for link in line_errors:
            self.line_errors[link] = min(self.line_errors[link] + 1, 255)
        for link in drops:
            self.drops[link] = min(self.drops[link] + 1, 255)

        if write is None:
            return
        address, data = write[0] & 0xFF, write[1] & 0xFFFF
        if address == ADDRESS_CONTROL:
            self.control = data & 0x3
        elif address == ADDRESS_LINK_MASK:
            self.link_mask = data
        elif address == ADDRESS_EPOCH:
            self.epoch = data
        elif address == ADDRESS_FLUSH_CYCLES:
            self.flush_cycles = data
        elif address == ADDRESS_CMD_ERRORS:
            self.crc_errors = 0
            self.aborted = 0
        elif address == ADDRESS_HIGH_WATER:
            self.high_water = 0
        elif ADDRESS_LINK_COUNT <= address < ADDRESS_LINK_COUNT + 16:
            self.line_errors[address - ADDRESS_LINK_COUNT] = 0
            self.drops[address - ADDRESS_LINK_COUNT] = 0

    def flush_limit(self):
        return max(16, self.flush_cycles)


def run_commands(samples, registers=None):
    """Feed cmd_in samples through the decoder into the register file."""
    registers = registers or RegisterFile()
    for event in decode_samples(samples):
        if event.kind == "write":
            registers.cycle(write=(event.address, event.data))
        elif event.kind == "crc_error":
            registers.cycle(crc_error=True)
        else:
            registers.cycle(aborted=True)
    return registers
