#!/usr/bin/env python3
import argparse
import dataclasses
import random
import string
import struct
import sys
from pathlib import Path

import cygnus_model as model
from cygnus_model import (BOOL, BYTES, DOUBLE, ENUM, FIXED32, FIXED64, FLOAT, INT32, INT64, KINDS, MESSAGE,
                          SCALAR_KINDS, SFIXED32, SFIXED64, SINT32, SINT64, STRING, UINT32, UINT64, width)

OBJECT_BASE = 0x0000_1000_0000
BUFFER_BASE = 0x4000_0000_0000
BUFFER_STRIDE = 1 << 24
MAX_SIZE = model.SIZE_MASK

# bench array sizes, terminator included
LIMITS = {"tables": 8192, "memory": 32768, "jobs": 256, "expect": 32768, "faults": 64}

READ_FAULT = 1
WRITE_FAULT = 2
REREAD_FAULT = 3  # the first read of the line in a job passes, every later one fails


def align(value, alignment):
    return (value + alignment - 1) & ~(alignment - 1)


# SCHEMA

class Field:
    def __init__(self, number, kind, repeated=False, packed=False, child=None, offset=None):
        self.number = number
        self.kind = kind
        self.repeated = repeated
        self.packed = packed
        self.child = child
        self.offset = offset
        self.stray = 0  # low offset bits that the engine clears

    @property
    def slot_size(self):
        if self.repeated or self.kind in (STRING, BYTES):
            return 16
        return width(self.kind)

    @property
    def alignment(self):
        if self.kind in SCALAR_KINDS and not self.repeated:
            return width(self.kind)
        return 8

    def word(self):
        child = self.child.index if isinstance(self.child, MessageType) else self.child or 0
        return (1 << 63 | child << 52 | ((self.offset or 0) | self.stray) << 36 | self.packed << 35
                | self.repeated << 34 | self.kind << 29 | self.number)


class MessageType:
    def __init__(self, fields):
        self.fields = list(fields)
        self.index = None
        self.first = None

    @property
    def words(self):
        return (len(self.fields) + 63) // 64

    @property
    def size(self):
        ends = [field.offset + field.slot_size for field in self.fields]
        return align(max(ends + [8 * self.words, 8]), 8)

    def arrange(self, rng=None):
        order = list(self.fields)
        if rng:
            rng.shuffle(order)
        cursor = 8 * self.words
        for field in order:
            if field.offset is not None:
                continue
            if rng and rng.random() < 0.2:
                cursor += rng.randrange(1, 9)
            cursor = align(cursor, field.alignment)
            field.offset = cursor
            cursor += field.slot_size
            if rng and field.alignment > 1 and rng.random() < 0.15:
                field.stray = rng.randrange(1, field.alignment)


class Schema:
    def __init__(self):
        self.types = {}
        self.next_descriptor = 0
        self.header_override = {}
        self.descriptor_override = {}

    def add(self, message_type, index=None, rng=None):
        if index is None:
            index = min(set(range(model.TYPE_COUNT)) - set(self.types))
        message_type.index = index
        message_type.first = self.next_descriptor
        self.next_descriptor += len(message_type.fields)
        if self.next_descriptor > model.DESCRIPTOR_COUNT:
            raise ValueError("descriptor table full")
        message_type.arrange(rng)
        self.types[index] = message_type
        return message_type

    def tables(self):
        headers = [0] * model.TYPE_COUNT
        descriptors = [0] * model.DESCRIPTOR_COUNT
        for index, message_type in self.types.items():
            headers[index] = 1 << 31 | len(message_type.fields) << 11 | message_type.first
            for position, field in enumerate(message_type.fields):
                descriptors[message_type.first + position] = field.word()
        for index, word in self.header_override.items():
            headers[index] = word
        for index, word in self.descriptor_override.items():
            descriptors[index] = word
        return headers, descriptors

    def break_descriptor(self, message_type, position, word):
        self.descriptor_override[message_type.first + position] = word


def register_writes(headers, descriptors):
    writes = []
    for index, word in enumerate(headers):
        if word:
            writes.append((0x1000 + 4 * index, word))
    for index, word in enumerate(descriptors):
        if word:
            writes.append((0x4000 + 8 * index, word & 0xFFFFFFFF))
            writes.append((0x4000 + 8 * index + 4, word >> 32))
    writes.append((0x0000, 0))
    return writes


# OBJECT GRAPH

class Obj:
    def __init__(self, message_type, values=None, present=None, address=None):
        self.type = message_type
        self.values = dict(values or {})
        self.present = set(self.values) if present is None else set(present)
        self.address = address


class At:
    """String, bytes or array data placed at a fixed address."""

    def __init__(self, value, address):
        self.value = value
        self.address = address


class Pointer:
    def __init__(self, word):
        self.word = word


def unwrap(value):
    if isinstance(value, At):
        return value.value, value.address
    return value, None


def scalar_bytes(kind, value):
    if isinstance(value, float):
        return struct.pack("<d" if kind == DOUBLE else "<f", value)
    size = width(kind)
    return (value & ((1 << 8 * size) - 1)).to_bytes(size, "little")


class Image:
    def __init__(self, start, rng=None):
        self.memory = {}
        self.cursor = start
        self.rng = rng  # scatters data and sets unused bits

    def allocate(self, size, alignment=8):
        if self.rng and self.rng.random() < 0.3:
            self.cursor += self.rng.randrange(1, 48)
        address = align(self.cursor, alignment)
        self.cursor = address + size
        return address

    def boundary(self, alignment=256):
        self.cursor = align(self.cursor + 1, alignment)
        return self.cursor

    def write(self, address, data):
        offset = 0
        while offset < len(data):
            line = (address + offset) & ~(model.LINE_BYTES - 1)
            start = address + offset - line
            count = min(model.LINE_BYTES - start, len(data) - offset)
            buffer = self.memory.setdefault(line, bytearray(model.LINE_BYTES))
            buffer[start:start + count] = data[offset:offset + count]
            offset += count

    def write_word(self, address, value):
        self.write(address, (value & model.WORD_MASK).to_bytes(8, "little"))

    def unused(self, low):
        if self.rng and self.rng.random() < 0.2:
            return self.rng.getrandbits(64 - low) << low
        return 0

    def place(self, obj):
        message_type = obj.type
        base = obj.address if obj.address is not None else self.allocate(message_type.size)

        # presence bitmap
        words = [0] * message_type.words
        for position in obj.present:
            words[position // 64] |= 1 << position % 64
        spare = len(message_type.fields) % 64
        if words and spare:
            words[-1] |= self.unused(spare)
        for index, word in enumerate(words):
            self.write_word(base + 8 * index, word)

        for position in sorted(obj.values):
            field = message_type.fields[position]
            slot = base + field.offset
            if field.repeated:
                self.array(slot, field, obj.values[position])
            else:
                self.element(slot, field.kind, obj.values[position])
        return base

    def element(self, slot, kind, value):
        if kind in SCALAR_KINDS:
            self.write(slot, scalar_bytes(kind, value))
        elif kind == MESSAGE:
            self.write_word(slot, self.pointer(value))
        else:
            data, address = unwrap(value)
            if address is None:
                address = self.allocate(len(data), 1)
            self.write(address, data)
            self.write_word(slot, address | self.unused(48))
            self.write_word(slot + 8, len(data) | self.unused(24))

    def pointer(self, value):
        if value is None:
            return 0
        if isinstance(value, Pointer):
            return value.word
        return self.place(value) | self.unused(48)

    def array(self, slot, field, value):
        items, address = unwrap(value)
        stride = width(field.kind)
        alignment = min(stride, 8)
        if address is None:
            address = self.allocate(stride * len(items), alignment)
        if field.kind in SCALAR_KINDS:
            self.write(address, b"".join(scalar_bytes(field.kind, item) for item in items))
        else:
            for index, item in enumerate(items):
                self.element(address + index * stride, field.kind, item)
        low = self.rng.randrange(alignment) if self.rng and self.rng.random() < 0.2 else 0
        self.write_word(slot, address | low | self.unused(48))
        self.write_word(slot + 8, len(items) | self.unused(24))


# CASE

def error_result(job, result, status):
    end = job & model.ADDRESS_MASK
    completion = (job >> 119 & 0x1FF) << 80 | status << 72 | end
    return dataclasses.replace(result, completion=completion, status=status, start=end, message=b"")


class Case:
    def __init__(self, name, schema, rng, scatter=False):
        self.name = name
        self.schema = schema
        self.rng = rng
        self.image = Image(OBJECT_BASE, rng if scatter else None)
        self.read_errors = set()
        self.reread_errors = set()
        self.write_errors = set()
        self.jobs = []  # (job word, result)
        self.forced = {}  # job index: status
        self.read_once = set()  # jobs that read each of their lines once, faults on a second read beside them

    def run(self, job):
        headers, descriptors = self.schema.tables()
        return model.run_job(headers, descriptors, self.image.memory, self.read_errors,
                             self.write_errors, job)

    def next_end(self):
        return BUFFER_BASE + (len(self.jobs) + 1) * BUFFER_STRIDE - self.rng.randrange(64)

    def root(self, value):
        return self.image.place(value) if isinstance(value, Obj) else value

    def probe(self, message_type, root, end):
        index = message_type.index if isinstance(message_type, MessageType) else message_type
        walk = model.Walk(*self.schema.tables(), self.image.memory, self.read_errors, MAX_SIZE)
        try:
            walk.run(index, root)
        except model.WalkError:
            pass
        return walk

    def submit(self, message_type, root, status=model.OK, size=None, slack=0, end=None, forced=False):
        index = message_type.index if isinstance(message_type, MessageType) else message_type
        root = self.root(root)
        if end is None:
            end = self.next_end()
        if size is None:
            size = self.probe(index, root, end).placed + slack
        job = model.job_word(index, root, end, size)
        result = self.run(job)
        meant = model.OK if forced else status
        if result.status != meant:
            raise AssertionError(f"{self.name} job {len(self.jobs)}: {model.STATUS_NAMES[result.status]}"
                                 f", meant {model.STATUS_NAMES[meant]}")

        # The model has no line buffer and cannot tell which uses of a line read it again. A job with
        # a fault on a second read is given its status here, and its walk must pass in the model.
        if forced:
            self.forced[len(self.jobs)] = status
            result = error_result(job, result, status)
        self.jobs.append((job, result))
        return result

    def expect_lines(self):
        lines = []
        for index, (job, result) in enumerate(self.jobs):
            if result.status != model.OK:
                continue
            line = result.start & ~(model.LINE_BYTES - 1)
            while line < result.end:
                data = bytearray(model.LINE_BYTES)
                mask = 0
                for offset in range(model.LINE_BYTES):
                    address = line + offset
                    if result.start <= address < result.end:
                        data[offset] = result.message[address - result.start]
                        mask |= 1 << offset
                lines.append((index, line, int.from_bytes(data, "little"), mask))
                line += model.LINE_BYTES
        return lines

    def write(self, folder):
        # results against the final memory
        for index, (job, result) in enumerate(self.jobs):
            final = self.run(job)
            if index in self.forced:
                final = error_result(job, final, self.forced[index])
            elif self.reread_errors & set(final.reads) and index not in self.read_once:
                raise AssertionError(f"{self.name} job {index} reads a line that fails when read again")
            if (final.completion, final.message) != (result.completion, result.message):
                raise AssertionError(f"{self.name} job {index} changed by a later placement")
        if any(line >= BUFFER_BASE for line in self.image.memory):
            raise AssertionError(f"{self.name}: object memory reaches the buffers")

        files = {
            "tables": (12, [f"{address:04x}{data:08x}" for address, data in register_writes(*self.schema.tables())]),
            "memory": (76, [f"{line:012x}{int.from_bytes(data, 'little'):064x}"
                            for line, data in sorted(self.image.memory.items())]),
            "jobs": (64, [f"{job:032x}{result.completion:032x}" for job, result in self.jobs]),
            "expect": (86, [f"{index:02x}{line:012x}{data:064x}{mask:08x}"
                            for index, line, data, mask in self.expect_lines()]),
            "faults": (13, [f"{READ_FAULT:x}{line:012x}" for line in sorted(self.read_errors)]
                       + [f"{WRITE_FAULT:x}{line:012x}" for line in sorted(self.write_errors)]
                       + [f"{REREAD_FAULT:x}{line:012x}" for line in sorted(self.reread_errors)]),
        }
        folder.mkdir(parents=True, exist_ok=True)
        for name, (digits, lines) in files.items():
            if len(lines) + 1 > LIMITS[name]:
                raise AssertionError(f"{self.name}: {name}.hex has {len(lines)} lines")
            (folder / f"{name}.hex").write_text("".join(line + "\n" for line in lines + ["f" * digits]))
        return {name: len(lines) for name, (digits, lines) in files.items()}

    def summary(self):
        statuses = [result.status for job, result in self.jobs]
        return {
            "message_bytes": sum(len(result.message) for job, result in self.jobs),
            "line_reads": sum(len(result.reads) for job, result in self.jobs),
            "ok": statuses.count(model.OK),
        }


# RANDOM GRAPHS

ALL_KINDS = sorted(KINDS)
TEXT = string.ascii_letters + string.digits + " "


def random_number(rng, used):
    while True:
        choice = rng.random()
        if choice < 0.7:
            number = rng.randint(1, 40)
        elif choice < 0.95:
            number = rng.randint(16, 1 << 14)
        else:
            number = rng.choice([(1 << 29) - 1, rng.randint(1 << 21, (1 << 29) - 1)])
        if number not in used:
            used.add(number)
            return number


def random_field(rng, kind, repeated, later):
    packed = repeated and kind in SCALAR_KINDS and rng.random() < 0.5
    child = rng.choice(later) if kind == MESSAGE else None
    return Field(0, kind, repeated, packed, child)


def random_schema(rng, schema, type_count, ordered=False):
    """Type 0 holds every kind, singular, repeated and packed, each type has a child of the next, and
    one type has more than 64 fields."""
    types = [MessageType([]) for _ in range(type_count)]
    wide = type_count // 2
    for index, message_type in enumerate(types):
        later = types[index + 1:]
        kinds = [kind for kind in ALL_KINDS if later or kind != MESSAGE]
        fields = []
        if index == 0:
            for kind in kinds:
                fields.append(random_field(rng, kind, False, later))
                fields.append(Field(0, kind, True, False, fields[-1].child))
                if kind in SCALAR_KINDS:
                    fields.append(Field(0, kind, True, True))
        if later:
            fields.append(Field(0, MESSAGE, child=later[0]))
            fields.append(Field(0, MESSAGE, True, child=rng.choice(later)))
        count = rng.randint(70, 130) if index == wide else rng.randint(1, 12)
        for _ in range(count):
            fields.append(random_field(rng, rng.choice(kinds), rng.random() < 0.3, later))
        rng.shuffle(fields)

        used = set()
        numbers = [random_number(rng, used) for _ in fields]
        if ordered:
            numbers.sort()
        for field, number in zip(fields, numbers):
            field.number = number
        message_type.fields = fields
        schema.add(message_type, rng=rng)
    return types


def random_float(rng, kind):
    if rng.random() < 0.1:
        return rng.choice([0.0, -0.0])
    bits = 64 if kind == DOUBLE else 32
    exponent = 11 if kind == DOUBLE else 8
    value = rng.getrandbits(bits)
    top = (1 << exponent) - 1
    if (value >> (bits - 1 - exponent)) & top == top:
        value ^= 1 << (bits - 2)
    return value


def random_scalar(rng, kind):
    if kind in (INT32, ENUM):
        return rng.choice([rng.randint(0, 127), rng.randint(-(1 << 31), -1), -(1 << 31), (1 << 31) - 1,
                           rng.randint(-(1 << 31), (1 << 31) - 1), -1])
    if kind == SINT32:
        return rng.choice([-(1 << 31), (1 << 31) - 1, -1, 0, 1, rng.randint(-(1 << 31), (1 << 31) - 1)])
    if kind == SINT64:
        return rng.choice([-(1 << 63), (1 << 63) - 1, -1, rng.randint(-(1 << 63), (1 << 63) - 1),
                           rng.randint(-1000, 1000)])
    if kind == INT64:
        magnitude = rng.getrandbits(rng.randint(0, 63))
        return -magnitude if rng.random() < 0.3 else magnitude
    if kind == UINT64:
        return rng.getrandbits(rng.randint(0, 64))
    if kind == UINT32:
        return rng.getrandbits(rng.randint(0, 32))
    if kind == BOOL:
        return rng.choice([0, 1, 0, 1, 2, 0x80, 0xFF, 0x7F])
    if kind in (DOUBLE, FLOAT):
        return random_float(rng, kind)
    return rng.getrandbits(8 * width(kind))


def random_length(rng):
    choice = rng.random()
    if choice < 0.1:
        return 0
    if choice < 0.6:
        return rng.randint(1, 12)
    return rng.randint(13, 100)


class RandomGraph:
    def __init__(self, rng, max_depth=4, rate=0.6, wide_rate=0.12):
        self.rng = rng
        self.max_depth = max_depth
        self.rate = rate
        self.wide_rate = wide_rate

    def item(self, field, depth):
        rng = self.rng
        if field.kind in SCALAR_KINDS:
            return random_scalar(rng, field.kind)
        if field.kind == STRING:
            return "".join(rng.choice(TEXT) for _ in range(random_length(rng))).encode()
        if field.kind == BYTES:
            return bytes(rng.getrandbits(8) for _ in range(random_length(rng)))
        if rng.random() < 0.15:
            return Obj(field.child)
        return self.object(field.child, depth + 1)

    def object(self, message_type, depth=0):
        rng = self.rng
        rate = self.wide_rate if len(message_type.fields) > 64 else self.rate
        values = {}
        for position, field in enumerate(message_type.fields):
            if field.kind == MESSAGE and depth >= self.max_depth:
                continue
            if rng.random() >= rate:
                continue
            if not field.repeated:
                values[position] = self.item(field, depth)
                continue
            if field.packed:
                count = rng.choice([0, 1, 2, rng.randint(3, 20)])
            elif field.kind == MESSAGE:
                count = rng.randint(0, 3 if depth < 2 else 1)
            else:
                count = rng.randint(0, 4)
            values[position] = [self.item(field, depth) for _ in range(count)]
        return Obj(message_type, values)


def random_jobs(case, types, count, graph):
    for _ in range(count):
        case.submit(types[0], graph.object(types[0]), slack=case.rng.choice([0, 0, 1, 7, 100]))


# CASES

def case_random(seed):
    rng = random.Random(seed)
    schema = Schema()
    types = random_schema(rng, schema, 6)
    case = Case("random", schema, rng, scatter=True)
    random_jobs(case, types, 40, RandomGraph(rng))
    return case


def case_stalls(seed):
    rng = random.Random(seed)
    schema = Schema()
    types = random_schema(rng, schema, 5)
    case = Case("stalls", schema, rng, scatter=True)
    graph = RandomGraph(rng, max_depth=3, rate=0.4)
    random_jobs(case, types, 20, graph)

    # Objects whose upper address bits take both values, for reads held in the AR skid.
    for region in [0x2AAA_5000_0000, 0x1555_6000_0000]:
        case.image.cursor = region
        random_jobs(case, types, 3, graph)
    return case


def chain(chain_type, depth):
    obj = Obj(chain_type, {1: 1})
    for _ in range(depth):
        obj = Obj(chain_type, {0: obj})
    return obj


def case_review(seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case("review", schema, rng)
    image = case.image

    # nested submessage with a later sibling
    sub = schema.add(MessageType([Field(1, INT32)]))
    outer = schema.add(MessageType([Field(1, INT32), Field(2, MESSAGE, child=sub), Field(3, INT32)]))
    case.submit(outer, Obj(outer, {0: 1, 1: Obj(sub, {0: 5}), 2: 7}))

    # repeated submessages holding repeated fields
    inner = schema.add(MessageType([Field(1, INT32, repeated=True)]))
    holder = schema.add(MessageType([Field(1, MESSAGE, repeated=True, child=inner)]))
    case.submit(holder, Obj(holder, {0: [Obj(inner, {0: [1, 2]}), Obj(inner, {0: [3]})]}))

    # packed varints with negative values
    packed = schema.add(MessageType([
        Field(1, INT32, repeated=True, packed=True),
        Field(2, SINT64, repeated=True, packed=True),
        Field(3, ENUM, repeated=True, packed=True),
        Field(4, BOOL, repeated=True, packed=True),
    ]))
    case.submit(packed, Obj(packed, {
        0: [1, 300, -1],
        1: [-1, 1, -(1 << 63), (1 << 63) - 1, 0],
        2: [-2, 3],
        3: [0, 0xFF, 0x80, 1],
    }))

    # scalars around a string slot in one line, the string starting in that line
    shared = schema.add(MessageType([
        Field(1, INT32, offset=24),
        Field(2, INT32, offset=28),
        Field(3, STRING, offset=8),
        Field(4, INT32, offset=32),
    ]), index=511)
    region = image.allocate(64 + 300, 32)
    text = bytes(rng.choice(TEXT.encode()) for _ in range(300))
    case.submit(shared, Obj(shared, {0: 11, 1: 22, 2: At(text, region + 60), 3: 44}, address=region + 24))
    case.submit(shared, Obj(shared, {0: -3, 1: 1 << 20, 2: text * 3, 3: 0}))

    # empty strings
    strings = schema.add(MessageType([Field(1, STRING), Field(2, STRING, repeated=True)]))
    case.submit(strings, Obj(strings, {0: b"", 1: [b"a", b"", b"b"]}))

    # only the last of eight fields set
    eight = schema.add(MessageType([Field(number, INT32) for number in range(1, 9)]))
    parent = schema.add(MessageType([Field(1, MESSAGE, child=eight), Field(2, INT32)]))
    case.submit(parent, Obj(parent, {0: Obj(eight, {7: 0x55}), 1: 9}))
    case.submit(eight, Obj(eight, {7: 0x55}))

    # child whose fields evict the parent's line
    spread = schema.add(MessageType([Field(number, INT32, offset=32 * number) for number in range(1, 5)]))
    lone = schema.add(MessageType([Field(1, INT32), Field(2, INT32), Field(3, MESSAGE, child=spread),
                                   Field(4, INT32)]))
    child = Obj(spread, {0: 1, 1: 2, 2: 3, 3: 4}, address=image.allocate(spread.size, 32))
    case.submit(lone, Obj(lone, {0: 7, 2: child, 3: 8}, present={2}))

    # upper bitmap words only
    wide = schema.add(MessageType([Field(position + 1, INT32) for position in range(200)]))
    case.submit(wide, Obj(wide, {130: 0x2A}))
    case.submit(wide, Obj(wide, {199: -5, 64: 1}, present={199}))

    # frame limit
    chained = MessageType([Field(1, MESSAGE), Field(2, INT32)])
    chained.fields[0].child = chained
    schema.add(chained)
    case.submit(chained, chain(chained, model.FRAME_LIMIT))
    case.submit(chained, chain(chained, model.FRAME_LIMIT + 1), status=model.FRAME_OVERFLOW)

    # bad pointers
    case.submit(outer, Obj(outer, {0: 1, 1: None, 2: 7}), status=model.BAD_OBJECT)
    case.submit(outer, Obj(outer, {1: Pointer(image.allocate(16) + 4)}), status=model.BAD_OBJECT)
    case.submit(holder, Obj(holder, {0: [Obj(inner, {0: [1]}), None]}), status=model.BAD_OBJECT)
    case.submit(outer, 0, status=model.BAD_OBJECT)
    case.submit(outer, image.place(Obj(outer, {0: 1})) + 4, status=model.BAD_OBJECT)

    # bad descriptors, present and absent
    breaks = [
        Field(2, INT32).word() & ~(1 << 63),
        Field(2, INT32).word() & ~0x1FFFFFFF,
        Field(2, INT32).word() & ~(0x1F << 29) | 10 << 29,
        Field(2, INT32).word() & ~(0x1F << 29),
        Field(2, STRING, repeated=True, packed=True).word(),
        Field(2, INT32, packed=True).word(),
    ]
    for word in breaks:
        broken = schema.add(MessageType([Field(1, INT32), Field(2, INT32), Field(3, INT32)]))
        schema.break_descriptor(broken, 1, word | broken.fields[1].offset << 36)
        case.submit(broken, Obj(broken, {0: 1, 1: 2, 2: 3}), status=model.BAD_SCHEMA)
    case.submit(broken, Obj(broken, {0: 1, 2: 3}))

    # bad headers
    case.submit(300, image.place(Obj(outer, {0: 1})), status=model.BAD_SCHEMA)
    schema.header_override[301] = 1 << 31 | 100 << 11 | 2000
    case.submit(301, image.place(Obj(outer, {0: 1})), status=model.BAD_SCHEMA)
    case.submit(300, 0, status=model.BAD_SCHEMA)
    orphan = schema.add(MessageType([Field(1, MESSAGE, child=302)]))
    case.submit(orphan, Obj(orphan, {0: Obj(sub, {0: 1})}), status=model.BAD_SCHEMA)

    # empty type
    empty = schema.add(MessageType([]))
    case.submit(empty, Obj(empty))
    return case


def case_overflow(seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case("overflow", schema, rng)
    inner = schema.add(MessageType([Field(1, SINT32), Field(2, BYTES)]))
    small = schema.add(MessageType([
        Field(1, INT32),
        Field(2, STRING),
        Field(3, MESSAGE, child=inner),
        Field(4, INT32, repeated=True, packed=True),
        Field(5, FIXED64),
        Field(6, STRING, repeated=True),
        Field(7, BOOL),
    ]))
    text = bytes(rng.choice(TEXT.encode()) for _ in range(70))
    root = case.image.place(Obj(small, {
        0: 150,
        1: At(text, case.image.allocate(80) + 5),
        2: Obj(inner, {0: -70, 1: bytes(range(40))}),
        3: [rng.randint(-300, 1 << 20) for _ in range(20)],
        4: 0x0123456789ABCDEF,
        5: [b"xy", b"", b"z" * 20],
        6: 1,
    }))

    # cut at every placement and inside every chunk
    walk = case.probe(small, root, 0)
    sizes = {0}
    placed = 0
    for count, stream in walk.placements:
        if stream and count > 1:
            sizes.add(placed + count // 2)
        placed += count
        sizes.update((placed - 1, placed))
    for size in sorted(sizes):
        status = model.OK if size >= walk.placed else model.OVERFLOW
        case.submit(small, root, status=status, size=size)
    return case


def faulty_job(case, message_type, obj, status, read_lines=(), size=None, write_lines=None, reread_lines=(),
               read_once=False):
    case.image.boundary()
    root = case.image.place(obj)
    case.image.boundary()
    case.read_errors.update(read_lines)
    case.reread_errors.update(reread_lines)
    end = case.next_end()
    if write_lines:
        message = case.probe(message_type, root, end).message()
        case.write_errors.update(write_lines(end - len(message), end))
    if read_once:
        case.read_once.add(len(case.jobs))
    return case.submit(message_type, root, status=status, size=size, end=end,
                       forced=bool(reread_lines) and not read_once)


def line_of(address):
    return address & ~(model.LINE_BYTES - 1)


def case_errors(seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case("errors", schema, rng)
    image = case.image
    text = bytes(rng.choice(TEXT.encode()) for _ in range(600))

    # presence word
    wide = schema.add(MessageType([Field(position + 1, INT32, offset=64 + 4 * position) for position in range(70)]))
    base = image.allocate(wide.size + 24, 256) + 24
    faulty_job(case, wide, Obj(wide, {0: 1, 69: 2}, address=base), model.READ_ERROR, [line_of(base + 8)])

    # scalar line, the fields above it placed
    spread = schema.add(MessageType([Field(number, INT32, offset=32 * number) for number in range(1, 5)]))
    base = image.allocate(spread.size, 256)
    faulty_job(case, spread, Obj(spread, {0: 1, 1: 2, 2: 3, 3: 4}, address=base), model.READ_ERROR,
               [base + 64])

    # middle of a long string, middle of a packed array
    streams = schema.add(MessageType([Field(1, STRING), Field(2, INT32, repeated=True, packed=True),
                                      Field(3, FIXED32)]))
    address = image.allocate(503, 256) + 3
    faulty_job(case, streams, Obj(streams, {0: At(text[:500], address), 2: 5}), model.READ_ERROR,
               [line_of(address + 250)])
    address = image.allocate(800, 256)
    values = [rng.randint(-(1 << 31), (1 << 31) - 1) for _ in range(200)]
    faulty_job(case, streams, Obj(streams, {1: At(values, address), 2: 5}), model.READ_ERROR,
               [address + 7 * 32])

    # write errors on the last burst, the first burst and a line next to the message
    long = Obj(streams, {0: text, 1: values[:50], 2: 6})
    faulty_job(case, streams, long, model.WRITE_ERROR,
               write_lines=lambda start, end: [line_of(start)])
    faulty_job(case, streams, long, model.WRITE_ERROR,
               write_lines=lambda start, end: [line_of(end - 1)])
    faulty_job(case, streams, Obj(streams, {0: text[:40], 2: 6}), model.OK,
               write_lines=lambda start, end: [line_of(start) - 32])
    case.submit(streams, long)

    # overflow ahead of a read error and the reverse
    pair = schema.add(MessageType([Field(1, INT32, offset=64), Field(2, STRING, offset=8)]))
    base = image.allocate(pair.size, 256)
    faulty_job(case, pair, Obj(pair, {0: 1, 1: text[:200]}, address=base), model.OVERFLOW,
               [base + 64], size=100)
    swapped = schema.add(MessageType([Field(1, STRING, offset=8), Field(2, INT32, offset=64)]))
    base = image.allocate(swapped.size, 256)
    faulty_job(case, swapped, Obj(swapped, {0: text[:200], 1: 1}, address=base), model.READ_ERROR,
               [base + 64], size=100)

    # the same within one string and across two strings
    two = schema.add(MessageType([Field(1, STRING), Field(2, STRING)]))
    address = image.allocate(300, 256)
    faulty_job(case, two, Obj(two, {0: At(text[:300], address)}), model.OVERFLOW,
               [address], size=200)
    address = image.allocate(300, 256)
    faulty_job(case, two, Obj(two, {0: At(text[:300], address)}), model.READ_ERROR,
               [address + 288], size=200)
    address = image.allocate(100, 256)
    faulty_job(case, two, Obj(two, {0: At(text[:100], address), 1: text[:300]}), model.OVERFLOW,
               [address + 64], size=250)

    # schema error against a read error
    mixed = schema.add(MessageType([Field(1, INT32, offset=64), Field(2, INT32, offset=8)]))
    schema.break_descriptor(mixed, 1, 0)
    base = image.allocate(mixed.size, 256)
    faulty_job(case, mixed, Obj(mixed, {0: 1, 1: 2}, address=base), model.BAD_SCHEMA, [base + 64])
    flipped = schema.add(MessageType([Field(1, INT32, offset=8), Field(2, INT32, offset=64)]))
    schema.break_descriptor(flipped, 0, 0)
    base = image.allocate(flipped.size, 256)
    faulty_job(case, flipped, Obj(flipped, {0: 1, 1: 2}, address=base), model.READ_ERROR, [base + 64])

    # a child's presence word
    holder = schema.add(MessageType([Field(1, INT32), Field(2, MESSAGE, child=spread)]))
    child = Obj(spread, {0: 1}, address=image.allocate(spread.size, 256))
    faulty_job(case, holder, Obj(holder, {0: 3, 1: child}), model.READ_ERROR, [child.address])

    # faulty lines that the job does not read
    base = image.allocate(spread.size, 256)
    faulty_job(case, spread, Obj(spread, {0: 1, 3: 4}, address=base), model.OK, [base + 64, base + 96])
    address = image.allocate(32, 256)
    faulty_job(case, two, Obj(two, {0: At(b"", address), 1: b"tail"}), model.OK, [address])

    # walk errors beside write errors
    faulty_job(case, streams, Obj(streams, {0: text, 2: 6}), model.OVERFLOW, size=300,
               write_lines=lambda start, end: [line_of(end - 1)])
    address = image.allocate(600, 256)
    faulty_job(case, streams, Obj(streams, {0: At(text, address), 2: 6}), model.READ_ERROR,
               [address + 64], write_lines=lambda start, end: [line_of(end - 1)])
    case.submit(streams, long)

    # Presence reload. The bitmap of 18 words fills lines 0 to 4 of the object and the slots lie in
    # lines 5 and 6. The entry reads and the first slots evict lines 0 to 2, and the reload of word 7
    # then reads line 1 a second time. The same type follows without a fault.
    reload = schema.add(MessageType([
        Field(position + 1, INT32 if position % 2 == 0 else FIXED32, offset=160 + 4 * (position % 16))
        for position in range(1100)
    ]))
    slot_values = [rng.choice([1, 300, 70000, -5]) if slot % 2 == 0 else rng.getrandbits(32)
                   for slot in range(16)]
    values = {position: slot_values[position % 16] for position in range(1100)}
    base = image.allocate(reload.size, 256)
    faulty_job(case, reload, Obj(reload, values, address=base), model.READ_ERROR, reread_lines=[base + 32])
    faulty_job(case, reload, Obj(reload, values, address=image.allocate(reload.size, 256)), model.OK)

    # Slot line read again. The top field and the string at position 0 share line 1, which the four
    # fields between them in lines 2 to 5 evict. The same type follows without a fault.
    rotation = schema.add(MessageType([Field(1, STRING, offset=48)] +
                                      [Field(number, INT32, offset=32 * (7 - number)) for number in range(2, 7)]))
    values = {0: text[:40], 1: 2, 2: 3, 3: 4, 4: 5, 5: 6}
    base = image.allocate(rotation.size, 256)
    faulty_job(case, rotation, Obj(rotation, values, address=base), model.READ_ERROR, reread_lines=[base + 32])
    faulty_job(case, rotation, Obj(rotation, values, address=image.allocate(rotation.size, 256)), model.OK)

    # Use counts of the line buffer. The walk needs exactly four lines at a time, and every line of the
    # object and of its string fails when read a second time, so the job passes only if no live line is
    # evicted. Lines 0, 1 and 2 of the object take buffer lines 0, 1 and 2 in turn. The string's slot
    # reads are the only use of buffer line 2, and line 4 must then replace it while lines 0, 1 and 3
    # stay. The list gives the object line of each field in walk order, from the last field down.
    order = [1, 2, 0, 1, 3, 4] + [0, 1, 3, 4] * 2
    cursor = {0: 8, 1: 32, 3: 96, 4: 128}
    fields = []
    for position, line in enumerate(reversed(order)):
        if line == 2:
            fields.append(Field(position + 1, STRING, offset=64))
        else:
            fields.append(Field(position + 1, FIXED32, offset=cursor[line]))
            cursor[line] += 4
    buffered = schema.add(MessageType(fields))
    image.boundary()
    address = image.allocate(32, 256)
    values = {position: rng.getrandbits(32) for position in range(len(fields))}
    values[len(fields) - 2] = At(text[:24], address)
    base = image.allocate(buffered.size, 256)
    lines = [base + 32 * line for line in range(5)] + [address]
    faulty_job(case, buffered, Obj(buffered, values, address=base), model.OK, reread_lines=lines, read_once=True)
    return case


def case_workload(seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case("workload", schema, rng)
    image = case.image

    # scalars resident in two lines
    scalar_count = 1024
    scalars = schema.add(MessageType([
        Field(position + 1, INT32 if position % 2 == 0 else FIXED32, offset=128 + 4 * (position % 16))
        for position in range(scalar_count)
    ]))
    slot_values = {position: rng.choice([1, 2, 100, 127, 300, 70000]) if position % 2 == 0
                   else rng.getrandbits(32) for position in range(16)}
    values = {position: slot_values[position % 16] for position in range(scalar_count)}
    obj = Obj(scalars, values, address=image.allocate(scalars.size, 256))
    case.submit(scalars, obj, slack=16)

    # streams
    streams = schema.add(MessageType([
        Field(1, STRING),
        Field(2, BYTES),
        Field(3, FIXED32, repeated=True, packed=True),
        Field(4, FIXED64, repeated=True, packed=True),
        Field(5, DOUBLE, repeated=True, packed=True),
        Field(6, FLOAT, repeated=True, packed=True),
        Field(7, SFIXED32, repeated=True, packed=True),
        Field(8, SFIXED64, repeated=True, packed=True),
        Field(9, BOOL, repeated=True, packed=True),
    ]))
    image.boundary()
    obj = Obj(streams, {
        0: bytes(rng.choice(TEXT.encode()) for _ in range(4500)),
        1: bytes(rng.getrandbits(8) for _ in range(4321)),
        2: [rng.getrandbits(32) for _ in range(1100)],
        3: [rng.getrandbits(64) for _ in range(560)],
        4: [random_float(rng, DOUBLE) for _ in range(530)],
        5: [random_float(rng, FLOAT) for _ in range(1050)],
        6: [rng.getrandbits(32) for _ in range(1040)],
        7: [rng.getrandbits(64) for _ in range(520)],
        8: [rng.choice([0, 1, 1, 2, 0xFF]) for _ in range(4200)],
    })
    case.submit(streams, obj, slack=16)

    # packed varints of four and eight bytes
    varints = schema.add(MessageType([
        Field(1, INT32, repeated=True, packed=True),
        Field(2, INT64, repeated=True, packed=True),
        Field(3, INT32, repeated=True, packed=True),
        Field(4, INT64, repeated=True, packed=True),
    ]))
    image.boundary()
    obj = Obj(varints, {
        0: [rng.randint(1 << 21, (1 << 28) - 1) for _ in range(2048)],
        1: [rng.randint(1 << 49, (1 << 56) - 1) for _ in range(1024)],
        2: [rng.randint(1 << 21, (1 << 28) - 1) for _ in range(2048)],
        3: [rng.randint(1 << 49, (1 << 56) - 1) for _ in range(1024)],
    })
    case.submit(varints, obj, slack=16)
    return case


def case_deep(seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case("deep", schema, rng, scatter=True)
    image = case.image

    node = MessageType([
        Field(1, INT64),
        Field(2, MESSAGE),
        Field(3, SINT32),
        Field(4, STRING),
        Field(5, MESSAGE, repeated=True),
        Field(6, FIXED32, repeated=True, packed=True),
        Field(7, UINT32, repeated=True),
    ])
    node.fields[1].child = node
    node.fields[4].child = node
    schema.add(node, rng=rng)

    # Bulk data first or last around a child, for runs with the write side held.
    bulk = MessageType([Field(1, BYTES), Field(2, MESSAGE), Field(3, INT32), Field(4, BYTES)])
    bulk.fields[1].child = bulk
    schema.add(bulk, rng=rng)

    def tree(depth, limit):
        values = {0: rng.getrandbits(63) | 1, 2: rng.randint(-(1 << 31), -1)}
        if depth < limit:
            values[1] = tree(depth + 1, limit)
        if rng.random() < 0.5:
            values[3] = bytes(rng.choice(TEXT.encode()) for _ in range(rng.randint(0, 40)))
        if depth < 3 and rng.random() < 0.4:
            values[4] = [tree(depth + 1, min(limit, depth + 3)) for _ in range(rng.randint(1, 2))]
        if rng.random() < 0.5:
            values[5] = [rng.getrandbits(32) for _ in range(rng.randint(1, 9))]
        if rng.random() < 0.4:
            values[6] = [rng.getrandbits(32) for _ in range(rng.randint(1, 4))]
        return Obj(node, values)

    def chain(levels, top=None, bottom=None, tail=None, marks=True, top_level=1):
        obj = Obj(bulk, {0: bottom} if bottom else {2: 7})
        for level in range(levels, 0, -1):
            values = {1: obj, 2: level} if marks else {1: obj}
            if level == top_level and top:
                values[3] = top
            if level == 1 and tail:
                values[0] = tail
            obj = Obj(bulk, values)
        return obj

    def data(length):
        return At(bytes(rng.getrandbits(8) for _ in range(length)), image.allocate(length, 4096))

    def end_at(low):
        end = BUFFER_BASE + (len(case.jobs) + 1) * BUFFER_STRIDE - 256
        return end + (low - end) % 256

    # Objects spread over regions whose address bits 39 to 46 differ.
    regions = [OBJECT_BASE, 0x0080_1000_0000, 0x3F00_2000_0000, 0x1555_3000_0000, 0x2AAA_4000_0000]
    for index in range(10):
        image.cursor = regions[index % len(regions)] + index * 0x10_0000
        case.submit(node, tree(0, 5 + index % 6))

    # With the write side held, the ring fills just as the child at depth five closes. The lengths
    # were found by simulation for this buffer end and change with the ring's margin.
    for index, length in enumerate([15864, 15896]):
        image.cursor = regions[1] + (index + 1) * 0x100_0000
        case.submit(bulk, chain(5, bottom=data(length), tail=bytes(1000)), end=end_at(0xC4))

    # The ring fills during the top bytes while the walker descends through pointers alone, from
    # each of the four flop slots in turn.
    for level in range(1, 5):
        image.cursor = regions[2] + level * 0x100_0000
        chained = chain(8 + level, top=data(15920 + 8 * level), tail=bytes(1000), marks=False, top_level=level)
        case.submit(bulk, chained, end=end_at(0xC4))
    return case


# SCALAR LAYOUTS
# The workload's scalar job again with a bitmap of 22 words in six lines, and its slots chosen inside
# the 64 or 96 bytes after the bitmap (rounded up to 192 bytes), so that they lie in two or three lines.
SCALAR_LAYOUT_FIELDS = 1400
SCALAR_LAYOUT_KINDS = [INT32, FIXED32, INT64, UINT32, UINT64, SINT32, SINT64, FIXED64, SFIXED32, SFIXED64,
                       DOUBLE, FLOAT, BOOL, ENUM]


def case_scalar_lines(name, slot_lines, seed):
    rng = random.Random(seed)
    schema = Schema()
    case = Case(name, schema, rng)
    slots = 192
    span = slot_lines * model.LINE_BYTES
    fields = []
    for position in range(SCALAR_LAYOUT_FIELDS):
        kind = rng.choice(SCALAR_LAYOUT_KINDS)
        size = width(kind)
        fields.append(Field(position + 1, kind, offset=slots + size * rng.randrange(span // size)))
    scalars = schema.add(MessageType(fields))
    if scalars.words != 22 or align(8 * scalars.words, model.LINE_BYTES) != slots:
        raise AssertionError(f"{name}: bitmap of {scalars.words} words")
    lines = {(field.offset + offset) // model.LINE_BYTES for field in fields for offset in range(field.slot_size)}
    if len(lines) != slot_lines:
        raise AssertionError(f"{name}: slots in {len(lines)} lines")

    # 32-byte aligned, every field present, the slots filled with bytes of every size of value
    base = case.image.allocate(scalars.size + 256, 256) + model.LINE_BYTES
    case.image.place(Obj(scalars, present=range(SCALAR_LAYOUT_FIELDS), address=base))
    data = bytearray()
    for _ in range(span):
        data.append(rng.choice([rng.getrandbits(8), rng.randrange(4), 0, 0xFF]))
    case.image.write(base + slots, bytes(data))
    case.submit(scalars, base, size=40_000)
    return case


# CLOSE CHAINS
# A chain of objects of one type, the root and DEPTH levels below it, each object holding a child of
# the next, so that every frame from the fifth on is spilled. Each depth is run at each of the 64 buffer
# end offsets of a 64-byte block in a row, three depths a case. The shapes differ in what follows the
# child in its parent: a scalar, nothing (so that closes follow one another), a
# string, another submessage, or the next element of a repeated submessage. Beside the scalar, depth
# 128 takes eight of the offsets, for the bench's time.
CHAIN_DEPTHS = (5, 6, 7, 8, 128)
CHAIN_SHAPES = ("scalar", "close", "string", "sibling", "repeated")
CHAIN_SIZE = 1000


def chain_parts():
    parts = {}
    for shape in CHAIN_SHAPES:
        for index, start in enumerate(range(0, len(CHAIN_DEPTHS), 3)):
            parts[f"chains_{shape}_{index + 1}"] = (shape, CHAIN_DEPTHS[start:start + 3])
    return parts


CHAIN_PARTS = chain_parts()


def case_chains(name, seed):
    shape, depths = CHAIN_PARTS[name]
    rng = random.Random(seed)
    schema = Schema()
    case = Case(name, schema, rng)
    image = case.image

    # type 5: position 0 a sint32 (field 1), position 1 a message of type 5 (field 2)
    if shape in ("scalar", "close"):
        chained = MessageType([Field(1, SINT32), Field(2, MESSAGE)])
    elif shape == "string":
        chained = MessageType([Field(1, STRING), Field(2, MESSAGE)])
    elif shape == "sibling":
        leaf = schema.add(MessageType([Field(1, SINT32)]), index=6)
        chained = MessageType([Field(1, MESSAGE, child=leaf), Field(2, MESSAGE)])
    else:
        chained = MessageType([Field(1, SINT32), Field(2, MESSAGE, repeated=True)])
    chained.fields[1].child = chained
    schema.add(chained, index=5)
    text = At(b"tail", image.allocate(4))

    def first(level):
        if shape == "string":
            return text
        if shape == "sibling":
            return Obj(leaf, {0: -level})
        return rng.randint(-60, 60)

    def chain(depth):
        obj = Obj(chained, {0: first(depth)})  # the deepest, with bit 0 only
        for level in range(depth - 1, -1, -1):
            if shape == "repeated":
                values = {1: [Obj(chained, {0: first(level)}), obj, Obj(chained, {0: first(level)})]}
            elif shape == "close":
                values = {1: obj}
            else:
                values = {0: first(level), 1: obj}
            obj = Obj(chained, values)
        return image.place(obj)

    for depth in depths:
        # the sibling below the deepest object is a frame deeper, within the frame limit
        root = chain(min(depth, model.FRAME_LIMIT - 1) if shape == "sibling" else depth)
        size = max(CHAIN_SIZE, case.probe(chained, root, 0).placed)
        offsets = range(0, 64, 9) if depth == 128 and shape != "scalar" else range(64)
        for offset in offsets:
            end = BUFFER_BASE + (len(case.jobs) + 1) * BUFFER_STRIDE - 64 + offset
            case.submit(chained, root, size=size, end=end)
    return case


CASES = {
    "random": (case_random, 1),
    "review": (case_review, 2),
    "overflow": (case_overflow, 3),
    "errors": (case_errors, 4),
    "workload": (case_workload, 5),
    "stalls": (case_stalls, 6),
    "deep": (case_deep, 7),
    "scalar_two_lines": (lambda seed: case_scalar_lines("scalar_two_lines", 2, seed), 8),
    "scalar_three_lines": (lambda seed: case_scalar_lines("scalar_three_lines", 3, seed), 9),
}
for _number, _name in enumerate(CHAIN_PARTS):
    CASES[_name] = (lambda seed, name=_name: case_chains(name, seed), 10 + _number)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", type=Path, default=Path("tests/cases"))
    parser.add_argument("cases", nargs="*", default=list(CASES))
    arguments = parser.parse_args()
    for name in arguments.cases:
        build, seed = CASES[name]
        case = build(seed)
        counts = case.write(arguments.out / name)
        summary = case.summary()
        print(f"{name}: {counts['jobs']} jobs ({summary['ok']} ok), {counts['memory']} memory lines, "
              f"{counts['expect']} expect lines, {counts['tables']} register writes, "
              f"{counts['faults']} faults, {summary['message_bytes']} message bytes, "
              f"{summary['line_reads']} line reads")
    return 0


if __name__ == "__main__":
    sys.exit(main())
