from dataclasses import dataclass, field

# RECORD AND REGISTER CODES
VERTEX = 0
PRIMITIVE = 1
CONFIG = 2
RESERVED = 3

REG_FLUSH = 0x00
REG_HEAD_BASE = 0x01
REG_HEAP_BASE = 0x02
REG_HEAP_BUDGET = 0x03
REG_HEAP_END = 0x04
REG_SIZE_LIMITS = 0x05
REG_STATUS_CLEAR = 0x06

FLUSH_DONE = 1 << 0
FLUSH_BUSY = 1 << 1
SWEEP = 1 << 2
OVERFLOW = 1 << 3
TYPE_ERROR = 1 << 4
REG_ERROR = 1 << 5
DATA_LOST = 1 << 6
AXI_ERROR = 1 << 7
STICKY_BITS = FLUSH_DONE | OVERFLOW | TYPE_ERROR | REG_ERROR | DATA_LOST | AXI_ERROR

BINS = 1024
BANKS = 4
ADDRESS_MASK = (1 << 40) - 1
UNITS_BY_SIZE_CODE = {1: 1, 2: 2, 3: 4}
SIZE_CODE_BY_UNITS = {1: 1, 2: 2, 4: 3}
FIELD_WIDTH = {VERTEX: 24, PRIMITIVE: 16}
TYPE_CODE = {VERTEX: 1, PRIMITIVE: 2}
KIND_BY_TYPE_CODE = {1: VERTEX, 2: PRIMITIVE}


class ModelError(Exception):
    pass


class DecodeError(Exception):
    pass


# RECORD FIELDS
def record_type(record):
    return (record >> 94) & 3


def record_bin(record):
    return (record >> 84) & 0x3FF


def record_fields(record):
    kind = record_type(record)
    if kind == VERTEX:
        return ((record >> 48) & 0xFFFFFF, (record >> 24) & 0xFFFFFF, record & 0xFFFFFF)
    if kind == PRIMITIVE:
        return ((record >> 32) & 0xFFFF, (record >> 16) & 0xFFFF, record & 0xFFFF)
    raise ModelError("record has no fields")


def make_vertex(bin_index, x, y, z, junk=0):
    """Vertex record; junk fills the bits that the format ignores (83:72)."""
    return (VERTEX << 94) | (bin_index << 84) | ((junk & 0xFFF) << 72) | (x << 48) | (y << 24) | z


def make_primitive(bin_index, i0, i1, i2, junk=0):
    """Primitive record; junk fills bits 83:48."""
    return ((PRIMITIVE << 94) | (bin_index << 84) | ((junk & ((1 << 36) - 1)) << 48)
            | (i0 << 32) | (i1 << 16) | i2)


def make_config(address, data, junk=0):
    """Configuration record; junk fills bits 93:40."""
    return (CONFIG << 94) | ((junk & ((1 << 54) - 1)) << 40) | ((address & 0xFF) << 32) | (data & 0xFFFFFFFF)


def make_reserved(junk=0):
    return (RESERVED << 94) | (junk & ((1 << 94) - 1))


def normal_record(kind, bin_index, fields):
    """The record as a reader decodes it, with every ignored bit zero."""
    if kind == VERTEX:
        return make_vertex(bin_index, *fields)
    return make_primitive(bin_index, *fields)


# CODES
def zigzag(value, previous, width):
    delta = (value - previous) % (1 << width)
    if delta >> (width - 1):
        delta -= 1 << width
    return 2 * delta if delta >= 0 else -2 * delta - 1


def unzigzag(value, previous, width):
    delta = value >> 1 if value & 1 == 0 else -((value + 1) >> 1)
    return (previous + delta) % (1 << width)


def encode_fields(kind, fields, previous):
    """Code and length of one record against the three previous values of its fields."""
    width = FIELD_WIDTH[kind]
    code = TYPE_CODE[kind]
    position = 2
    for value, prior in zip(fields, previous):
        zigzagged = zigzag(value, prior, width)
        significant = zigzagged.bit_length()
        code |= significant << position
        position += 5
        code |= zigzagged << position
        position += significant
    return code, position


def code_length(kind, fields, previous):
    return encode_fields(kind, fields, previous)[1]


# STALE MEMORY
def stale_byte(address):
    """Background of the memory models: never zero, so an unwritten byte cannot read as an end code."""
    mixed = (address * 0x9E3779B97F4A7C15) & ((1 << 64) - 1)
    return ((mixed >> 56) & 0xFF) | 0x11


# CONFIGURATION
@dataclass
class Config:
    head_base: int = 0
    heap_base: int = 0x10
    heap_budget: int = 0x3FFFFF
    heap_end: int = 0x3FFFFF
    small_limit: int = 3
    large_limit: int = 5

    def head_address(self, bin_index):
        return ((self.head_base << 12) + 4 * bin_index) & ADDRESS_MASK

    def block_address(self, pointer):
        return ((self.heap_base << 8) + 64 * pointer) & ADDRESS_MASK


# BIN STATE
class BinState:
    __slots__ = ("last_x", "last_y", "last_z", "last_index", "ratio", "seen", "open", "pointer",
                 "size_code", "fill", "bits", "full")

    def __init__(self):
        self.last_x = 0
        self.last_y = 0
        self.last_z = 0
        self.last_index = 0
        self.ratio = 0
        self.seen = False
        self.open = False
        self.pointer = 0
        self.size_code = 0
        self.fill = 0
        self.bits = 0
        self.full = False

    def copy(self):
        other = BinState()
        for name in BinState.__slots__:
            setattr(other, name, getattr(self, name))
        return other

    @property
    def block_bytes(self):
        return 64 * UNITS_BY_SIZE_CODE[self.size_code]

    @property
    def payload_bits(self):
        return 8 * self.block_bytes - 32

    @property
    def chunks(self):
        return self.block_bytes // 16


@dataclass
class Write:
    address: int
    data: bytes
    strobe: int
    kind: str
    bin: int = -1


@dataclass
class Epoch:
    """Everything the model expects between two flushes, or between a flush and a reset."""
    index: int
    config: Config = None
    writes: list = field(default_factory=list)
    kept: dict = field(default_factory=dict)
    flushed: bool = False
    aborted: bool = False
    status_at_flush: int = 0
    flush_request_before_flush: bool = False
    records: int = 0
    dropped: int = 0


@dataclass
class RecordResult:
    kind: int
    bin: int = -1
    length: int = 0
    beats: int = 0
    dropped: bool = False
    placed: bool = False
    flush: bool = False
    kinds: tuple = ()


class Model:
    def __init__(self):
        self.config = Config()
        self.bins = [BinState() for _ in range(BINS)]
        self.bump = 0
        self.open_bins = 0
        self.status = 0
        self.flush_request = False
        self.grants = 0
        self.epochs = []
        self._new_epoch()

    # EPOCHS
    def _new_epoch(self):
        epoch = Epoch(index=len(self.epochs), config=Config(**vars(self.config)))
        self.epochs.append(epoch)
        self.epoch = epoch

    def _clear_bins(self):
        self.bins = [BinState() for _ in range(BINS)]
        self.bump = 0
        self.open_bins = 0
        self.grants = 0

    def reset(self):
        """g_rst_n, alone or with f_rst_n: the epoch is lost and the registers return to reset values."""
        self.epoch.aborted = True
        self.config = Config()
        self.status = 0
        self.flush_request = False
        self._clear_bins()
        self._new_epoch()

    def raise_status(self, bits):
        """Status set from outside the record stream (DATA_LOST, AXI_ERROR)."""
        self.status |= bits

    @property
    def projected_use(self):
        return self.bump + 4 * self.open_bins

    # WRITES
    def _write(self, address, data, strobe, kind, bin_index=-1):
        if address & 15:
            raise ModelError("unaligned write")
        self.epoch.writes.append(Write(address & ADDRESS_MASK, bytes(data), strobe, kind, bin_index))

    def _chunk(self, state, chunk, link=None):
        value = (state.bits >> (128 * chunk)) & ((1 << 128) - 1)
        if link is not None:
            value &= (1 << 96) - 1
            value |= link << 96
        return value.to_bytes(16, "little")

    def _write_chunk(self, bin_index, state, chunk, kind, link=None, zero=False):
        address = self.config.block_address(state.pointer) + 16 * chunk
        data = bytes(16) if zero else self._chunk(state, chunk, link)
        self._write(address, data, 0xFFFF, kind, bin_index)

    def _write_head(self, bin_index, word):
        address = self.config.head_address(bin_index)
        lane = address & 15
        data = bytearray(16)
        data[lane:lane + 4] = word.to_bytes(4, "little")
        self._write(address & ~15, data, 0xF << lane, "head", bin_index)

    # ALLOCATION
    def _grant(self, state):
        limits = self.config
        if state.ratio < limits.small_limit:
            units = 1
        elif state.ratio < limits.large_limit:
            units = 2
        else:
            units = 4
        start = -(-self.bump // units) * units
        if start + units > self.config.heap_end:
            return None
        self.bump = start + units
        self.grants += 1
        return start, SIZE_CODE_BY_UNITS[units]

    def _check_budget(self):
        if self.projected_use > self.config.heap_budget:
            self.flush_request = True

    # PLACEMENT
    def _coded_record(self, record):
        kind = record_type(record)
        bin_index = record_bin(record)
        fields = record_fields(record)
        state = self.bins[bin_index]
        if kind == VERTEX:
            previous = (state.last_x, state.last_y, state.last_z)
        else:
            previous = (state.last_index, fields[0], fields[1])
        code, length = encode_fields(kind, fields, previous)
        return kind, bin_index, fields, code, length

    def _update_previous(self, state, kind, fields):
        if kind == VERTEX:
            state.last_x, state.last_y, state.last_z = fields
        else:
            state.last_index = fields[2]

    def _place(self, record):
        kind, bin_index, fields, code, length = self._coded_record(record)
        state = self.bins[bin_index]
        result = RecordResult(kind=kind, bin=bin_index, length=length)
        self.epoch.records += 1
        first_write = len(self.epoch.writes)

        quantum = length >> 3
        state.ratio = quantum if not state.seen else (state.ratio + quantum + 1) >> 1
        state.seen = True

        if state.full:
            result.dropped = True
        elif not state.open:
            grant = self._grant(state)
            if grant is None:
                state.full = True
                self.status |= OVERFLOW
                result.dropped = True
            else:
                state.pointer, state.size_code = grant
                state.open = True
                state.fill = 0
                state.bits = 0
                self.open_bins += 1
                self._write_head(bin_index, state.pointer << 2 | state.size_code)
                self._check_budget()
        elif state.fill + length > state.payload_bits:
            grant = self._grant(state)
            if grant is None:
                state.full = True
                self.status |= OVERFLOW
                result.dropped = True
            else:
                pointer, size_code = grant
                chunk = state.fill >> 7
                if chunk != state.chunks - 1:
                    raise ModelError("block end outside the last chunk")
                self._write_chunk(bin_index, state, chunk, "seal", link=pointer << 2 | size_code)
                state.pointer, state.size_code = pointer, size_code
                state.fill = 0
                state.bits = 0
                self._check_budget()

        if not result.dropped:
            start = state.fill
            state.bits |= code << start
            state.fill = start + length
            for chunk in range((start >> 7), state.fill >> 7):
                self._write_chunk(bin_index, state, chunk, "fill")
            self._update_previous(state, kind, fields)
            self.epoch.kept.setdefault(bin_index, []).append(normal_record(kind, bin_index, fields))
            result.placed = True
        else:
            self.epoch.dropped += 1

        result.kinds = tuple(write.kind for write in self.epoch.writes[first_write:])
        result.beats = len(result.kinds)
        return result

    # FLUSH
    def _flush(self):
        self.status &= ~FLUSH_DONE
        self.epoch.flush_request_before_flush = self.flush_request
        groups = {}
        for bin_index, state in enumerate(self.bins):
            if not state.open:
                groups[bin_index >> 2] = groups.get(bin_index >> 2, 0) | (0xF << (4 * (bin_index & 3)))
                continue
            last = state.chunks - 1
            chunk = state.fill >> 7
            if chunk == last:
                self._write_chunk(bin_index, state, chunk, "flush_tail", link=0)
            else:
                self._write_chunk(bin_index, state, chunk, "flush_tail")
            if state.fill % 128 == 127 and chunk + 1 < last:
                self._write_chunk(bin_index, state, chunk + 1, "flush_end", zero=True)
            if chunk < last:
                self._write_chunk(bin_index, state, last, "flush_link", zero=True)
        for group in sorted(groups):
            address = ((self.config.head_base << 12) + 16 * group) & ADDRESS_MASK
            self._write(address, bytes(16), groups[group], "flush_head")
        self.epoch.flushed = True
        self._clear_bins()
        self.flush_request = False
        self.status |= FLUSH_DONE
        self.epoch.status_at_flush = self.status
        self._new_epoch()

    # CONFIGURATION
    def _configure(self, record):
        address = (record >> 32) & 0xFF
        data = record & 0xFFFFFFFF
        result = RecordResult(kind=CONFIG)
        if address == REG_FLUSH:
            first_write = len(self.epoch.writes)
            epoch = self.epoch
            self._flush()
            result.flush = True
            result.beats = len(epoch.writes) - first_write
        elif address in (REG_HEAD_BASE, REG_HEAP_BASE):
            if self.grants:
                raise ModelError("base register written while blocks are granted")
            if address == REG_HEAD_BASE:
                self.config.head_base = data & 0xFFFFFFF
            else:
                self.config.heap_base = data
            self.epoch.config = Config(**vars(self.config))
        elif address == REG_HEAP_BUDGET:
            self.config.heap_budget = data & 0x3FFFFF
        elif address == REG_HEAP_END:
            self.config.heap_end = data & 0x3FFFFF
        elif address == REG_SIZE_LIMITS:
            self.config.small_limit = data & 0xF
            self.config.large_limit = (data >> 4) & 0xF
        elif address == REG_STATUS_CLEAR:
            self.status &= ~(data & STICKY_BITS)
        else:
            self.status |= REG_ERROR
        return result

    # LINK
    def record(self, record):
        kind = record_type(record)
        if kind in (VERTEX, PRIMITIVE):
            return self._place(record)
        if kind == CONFIG:
            return self._configure(record)
        self.status |= TYPE_ERROR
        return RecordResult(kind=RESERVED, dropped=True)

    def beat(self, valid, record0, record1):
        """One accepted beat; returns the result of each record taken."""
        if valid == 0b10:
            self.status |= TYPE_ERROR
            return []
        results = []
        if valid & 1:
            results.append(self.record(record0))
        if valid & 2:
            results.append(self.record(record1))
        return results

    # SNAPSHOTS
    def save(self, bins):
        """State needed to undo the records of the given bins, for a generator trying a beat."""
        return (self.bump, self.open_bins, self.status, self.flush_request, self.grants,
                len(self.epoch.writes), self.epoch.records, self.epoch.dropped,
                {b: self.bins[b].copy() for b in bins},
                {b: len(self.epoch.kept.get(b, [])) for b in bins})

    def restore(self, saved):
        (self.bump, self.open_bins, self.status, self.flush_request, self.grants, writes,
         self.epoch.records, self.epoch.dropped, states, kept) = saved
        del self.epoch.writes[writes:]
        for bin_index, state in states.items():
            self.bins[bin_index] = state
            if bin_index in self.epoch.kept:
                del self.epoch.kept[bin_index][kept[bin_index]:]
                if not self.epoch.kept[bin_index]:
                    del self.epoch.kept[bin_index]


# MEMORY IMAGE
def apply_writes(image, writes):
    """Writes into a byte dictionary; returns the addresses written twice."""
    twice = []
    for write in writes:
        for lane in range(16):
            if write.strobe >> lane & 1:
                address = write.address + lane
                if address in image:
                    twice.append(address)
                image[address] = write.data[lane]
    return twice


def epoch_image(epoch):
    image = {}
    twice = apply_writes(image, epoch.writes)
    if twice:
        raise ModelError("epoch %d writes 0x%x twice" % (epoch.index, twice[0]))
    return image


def image_reader(image):
    return lambda address: image.get(address, stale_byte(address))


# DECODER
class BitReader:
    def __init__(self, read_byte, base):
        self.read_byte = read_byte
        self.base = base

    def bits(self, offset, count):
        value = 0
        for index in range(count):
            position = offset + index
            byte = self.read_byte(self.base + (position >> 3))
            value |= ((byte >> (position & 7)) & 1) << index
        return value


def read_word(read_byte, address):
    return sum(read_byte(address + lane) << (8 * lane) for lane in range(4))


def decode_bin(read_byte, config, bin_index, max_blocks=4096):
    """Walks one chain from the head table and returns its records in order."""
    records = []
    word = read_word(read_byte, config.head_address(bin_index))
    blocks = 0
    previous_vertex = (0, 0, 0)
    previous_index = 0
    while word:
        blocks += 1
        if blocks > max_blocks:
            raise DecodeError("bin %d: chain longer than %d blocks" % (bin_index, max_blocks))
        if word >> 24:
            raise DecodeError("bin %d: link word 0x%08x has bits above the pointer" % (bin_index, word))
        size_code = word & 3
        if size_code == 0:
            raise DecodeError("bin %d: link word 0x%08x has size code 0" % (bin_index, word))
        pointer = word >> 2
        block_bytes = 64 * UNITS_BY_SIZE_CODE[size_code]
        if pointer % UNITS_BY_SIZE_CODE[size_code]:
            raise DecodeError("bin %d: block %d not aligned to its size" % (bin_index, pointer))
        base = config.block_address(pointer)
        payload = 8 * block_bytes - 32
        reader = BitReader(read_byte, base)
        offset = 0
        while offset + 2 <= payload:
            type_code = reader.bits(offset, 2)
            if type_code == 0:
                break
            if type_code == 3:
                raise DecodeError("bin %d: type code 3 at bit %d of block 0x%x" % (bin_index, offset, base))
            kind = KIND_BY_TYPE_CODE[type_code]
            width = FIELD_WIDTH[kind]
            offset += 2
            values = []
            for field_index in range(3):
                significant = reader.bits(offset, 5)
                offset += 5
                if significant > width:
                    raise DecodeError("bin %d: length %d over the field width" % (bin_index, significant))
                values.append(reader.bits(offset, significant))
                offset += significant
            if offset > payload:
                raise DecodeError("bin %d: code runs into the link word of block 0x%x" % (bin_index, base))
            if kind == VERTEX:
                fields = tuple(unzigzag(v, p, width) for v, p in zip(values, previous_vertex))
                previous_vertex = fields
            else:
                first = unzigzag(values[0], previous_index, width)
                second = unzigzag(values[1], first, width)
                third = unzigzag(values[2], second, width)
                fields = (first, second, third)
                previous_index = third
            records.append(normal_record(kind, bin_index, fields))
        word = read_word(read_byte, base + block_bytes - 4)
    return records


def decode(read_byte, config):
    """Every bin's records, for the bins that have any."""
    decoded = {}
    for bin_index in range(BINS):
        records = decode_bin(read_byte, config, bin_index)
        if records:
            decoded[bin_index] = records
    return decoded


def check_epoch(epoch):
    """Decodes a flushed epoch from its own writes over stale memory and compares with the records kept."""
    if not epoch.flushed:
        raise ModelError("epoch %d was not flushed" % epoch.index)
    decoded = decode(image_reader(epoch_image(epoch)), epoch.config)
    if decoded != epoch.kept:
        for bin_index in sorted(set(decoded) | set(epoch.kept)):
            found = decoded.get(bin_index, [])
            sent = epoch.kept.get(bin_index, [])
            if found != sent:
                raise DecodeError("epoch %d bin %d: %d records decoded, %d kept" % (
                    epoch.index, bin_index, len(found), len(sent)))
    return decoded
