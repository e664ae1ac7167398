from dataclasses import dataclass

ADDRESS_MASK = (1 << 48) - 1
LENGTH_MASK = (1 << 24) - 1
SIZE_MASK = (1 << 23) - 1
WORD_MASK = (1 << 64) - 1
LINE_BYTES = 32
BLOCK_BYTES = 256
TYPE_COUNT = 512
DESCRIPTOR_COUNT = 2048
FRAME_LIMIT = 128
ZERO_LINE = bytes(LINE_BYTES)

# statuses
OK = 0
OVERFLOW = 1
READ_ERROR = 2
WRITE_ERROR = 3
FRAME_OVERFLOW = 4
BAD_OBJECT = 5
BAD_SCHEMA = 6
STATUS_NAMES = ("OK", "OVERFLOW", "READ_ERROR", "WRITE_ERROR", "FRAME_OVERFLOW", "BAD_OBJECT",
                "BAD_SCHEMA")

# kinds
DOUBLE = 1
FLOAT = 2
INT64 = 3
UINT64 = 4
INT32 = 5
FIXED64 = 6
FIXED32 = 7
BOOL = 8
STRING = 9
MESSAGE = 11
BYTES = 12
UINT32 = 13
ENUM = 14
SFIXED32 = 15
SFIXED64 = 16
SINT32 = 17
SINT64 = 18

# kind: (memory width, wire type)
KINDS = {
    DOUBLE: (8, 1),
    FLOAT: (4, 5),
    INT64: (8, 0),
    UINT64: (8, 0),
    INT32: (4, 0),
    FIXED64: (8, 1),
    FIXED32: (4, 5),
    BOOL: (1, 0),
    STRING: (16, 2),
    MESSAGE: (8, 2),
    BYTES: (16, 2),
    UINT32: (4, 0),
    ENUM: (4, 0),
    SFIXED32: (4, 5),
    SFIXED64: (8, 1),
    SINT32: (4, 0),
    SINT64: (8, 0),
}
SCALAR_KINDS = frozenset(kind for kind in KINDS if kind not in (STRING, MESSAGE, BYTES))


def width(kind):
    return KINDS[kind][0]


def varint(value):
    out = bytearray()
    while value >= 0x80:
        out.append(value & 0x7F | 0x80)
        value >>= 7
    out.append(value)
    return bytes(out)


def key(number, wire):
    return varint(number << 3 | wire)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def encode_scalar(kind, raw):
    size, wire = KINDS[kind]
    if wire != 0:
        return raw.to_bytes(size, "little")
    if kind == BOOL:
        return b"\x01" if raw else b"\x00"
    if kind in (INT32, ENUM):
        return varint(signed(raw, 32) & WORD_MASK)
    if kind == SINT32:
        number = signed(raw, 32)
        return varint(((number << 1) ^ (number >> 31)) & 0xFFFFFFFF)
    if kind == SINT64:
        number = signed(raw, 64)
        return varint(((number << 1) ^ (number >> 63)) & WORD_MASK)
    return varint(raw)


@dataclass(frozen=True)
class Descriptor:
    number: int
    kind: int
    repeated: bool
    packed: bool
    offset: int
    child: int
    valid: bool

    @classmethod
    def decode(cls, word):
        return cls(
            number=word & 0x1FFFFFFF,
            kind=word >> 29 & 0x1F,
            repeated=bool(word >> 34 & 1),
            packed=bool(word >> 35 & 1),
            offset=word >> 36 & 0xFFFF,
            child=word >> 52 & 0x1FF,
            valid=bool(word >> 63 & 1),
        )

    def is_valid(self):
        if not self.valid or self.number == 0 or self.kind not in KINDS:
            return False
        return not self.packed or (self.repeated and self.kind in SCALAR_KINDS)


def decode_header(word):
    first = word & 0x7FF
    count = word >> 11 & 0xFFF
    valid = bool(word >> 31 & 1) and first + count <= DESCRIPTOR_COUNT
    return first, count, valid


def bursts(start, end):
    """Write bursts of the message [start, end), highest block first, as lists of line addresses."""
    result = []
    if start >= end:
        return result
    block = (end - 1) & ~(BLOCK_BYTES - 1)
    while block + BLOCK_BYTES > start:
        low = max(start, block) & ~(LINE_BYTES - 1)
        high = min(end, block + BLOCK_BYTES)
        result.append(list(range(low, high, LINE_BYTES)))
        block -= BLOCK_BYTES
    return result


class WalkError(Exception):
    def __init__(self, status):
        super().__init__(STATUS_NAMES[status])
        self.status = status


@dataclass
class Result:
    completion: int
    status: int
    start: int
    end: int
    message: bytes  # empty unless the status is OK
    reads: list  # line addresses in walk order
    placements: list  # (bytes, is a stream chunk) in placement order


class Walk:
    def __init__(self, headers, descriptors, memory, read_errors, size):
        self.headers = headers
        self.descriptors = descriptors
        self.memory = memory
        self.read_errors = read_errors
        self.size = size
        self.placed = 0
        self.depth = 0
        self.chunks = []
        self.reads = []
        self.placements = []

    def message(self):
        return b"".join(reversed(self.chunks))

    # PLACEMENT

    def place(self, data, stream=False):
        self.placed += len(data)
        self.placements.append((len(data), stream))
        if self.placed > self.size:
            raise WalkError(OVERFLOW)
        self.chunks.append(data)

    # MEMORY

    def line(self, address):
        address &= ADDRESS_MASK & ~(LINE_BYTES - 1)
        self.reads.append(address)
        if address in self.read_errors:
            raise WalkError(READ_ERROR)
        return self.memory.get(address, ZERO_LINE)

    def read(self, address, size):
        data = self.line(address)
        offset = address & (LINE_BYTES - 1)
        return int.from_bytes(data[offset:offset + size], "little")

    # SCHEMA

    def header(self, message_type):
        first, count, valid = decode_header(self.headers[message_type])
        if not valid:
            raise WalkError(BAD_SCHEMA)
        return first, count

    def descriptor(self, index):
        descriptor = Descriptor.decode(self.descriptors[index])
        if not descriptor.is_valid():
            raise WalkError(BAD_SCHEMA)
        return descriptor

    # WALK

    def run(self, message_type, root):
        first, count = self.header(message_type)
        if root == 0 or root & 7:
            raise WalkError(BAD_OBJECT)
        self.object(root, first, count)

    def object(self, base, first, count):
        words = [self.read(base + 8 * index, 8) for index in range((count + 63) // 64)]
        for position in reversed(range(count)):
            if words[position // 64] >> (position % 64) & 1:
                self.field(base, self.descriptor(first + position))

    def field(self, base, descriptor):
        kind = descriptor.kind
        scalar = kind in SCALAR_KINDS
        alignment = width(kind) if scalar and not descriptor.repeated else 8
        slot = (base + (descriptor.offset & ~(alignment - 1))) & ADDRESS_MASK
        if not descriptor.repeated:
            self.element(slot, descriptor)
            return

        array = self.read(slot, 8) & ADDRESS_MASK
        count = self.read(slot + 8, 8) & LENGTH_MASK
        if descriptor.packed:
            if count:
                self.packed(array & ~(width(kind) - 1), count, descriptor)
            return

        stride = width(kind)
        array &= ~(min(stride, 8) - 1)
        for index in reversed(range(count)):
            self.element((array + index * stride) & ADDRESS_MASK, descriptor)

    def element(self, slot, descriptor):
        kind = descriptor.kind
        if kind in SCALAR_KINDS:
            value = self.read(slot, width(kind))
            self.place(key(descriptor.number, KINDS[kind][1]) + encode_scalar(kind, value))
        elif kind == MESSAGE:
            self.submessage(slot, descriptor)
        else:
            address = self.read(slot, 8) & ADDRESS_MASK
            length = self.read(slot + 8, 8) & LENGTH_MASK
            self.stream(address, length, bytes)
            self.place(key(descriptor.number, 2) + varint(length))

    def submessage(self, slot, descriptor):
        pointer = self.read(slot, 8) & ADDRESS_MASK
        if pointer == 0 or pointer & 7:
            raise WalkError(BAD_OBJECT)
        if self.depth == FRAME_LIMIT:
            raise WalkError(FRAME_OVERFLOW)
        self.depth += 1
        first, count = self.header(descriptor.child)
        mark = self.placed
        self.object(pointer, first, count)
        self.place(key(descriptor.number, 2) + varint(self.placed - mark))
        self.depth -= 1

    def packed(self, array, count, descriptor):
        kind = descriptor.kind
        size = width(kind)

        def encode(data):
            elements = (int.from_bytes(data[i:i + size], "little") for i in range(0, len(data), size))
            return b"".join(encode_scalar(kind, element) for element in elements)

        mark = self.placed
        self.stream(array, count * size, encode)
        self.place(key(descriptor.number, 2) + varint(self.placed - mark))

    def stream(self, address, length, encode):
        end = address + length
        line = (end - 1) & ~(LINE_BYTES - 1)
        while length and line + LINE_BYTES > address:
            data = self.line(line)
            low = max(address, line)
            high = min(end, line + LINE_BYTES)
            self.place(encode(data[low - line:high - line]), stream=True)
            line -= LINE_BYTES


def job_word(message_type, root, end, size):
    return message_type << 119 | size << 96 | root << 48 | end


def run_job(headers, descriptors, memory, read_errors, write_errors, job):
    end = job & ADDRESS_MASK
    root = job >> 48 & ADDRESS_MASK
    size = job >> 96 & SIZE_MASK
    message_type = job >> 119 & 0x1FF

    walk = Walk(headers, descriptors, memory, read_errors, size)
    try:
        walk.run(message_type, root)
        status = OK
    except WalkError as error:
        status = error.status

    # write responses
    message = walk.message()
    start = (end - len(message)) & ADDRESS_MASK
    if status == OK:
        lines = (line for burst in bursts(start, end) for line in burst)
        if any(line in write_errors for line in lines):
            status = WRITE_ERROR

    if status != OK:
        message = b""
        start = end
    completion = message_type << 80 | status << 72 | len(message) << 48 | start
    return Result(completion, status, start, end, message, walk.reads, walk.placements)
