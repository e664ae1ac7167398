import filecmp
import random
import struct
from pathlib import Path

import pytest
from google.protobuf import descriptor_pb2, descriptor_pool, message_factory

import cygnus_model as model
import gen_cases
from cygnus_model import (BOOL, DOUBLE, ENUM, FIXED32, FIXED64, FLOAT, INT32, INT64, MESSAGE, SFIXED32,
                          SFIXED64, SINT32, SINT64, STRING, UINT32, UINT64)
from gen_cases import At, Case, Field, MessageType, Obj, Schema

CASES_FOLDER = Path(__file__).resolve().parents[1] / "tests" / "cases"


def new_case(*types):
    schema = Schema()
    for message_type in types:
        schema.add(message_type)
    return Case("test", schema, random.Random(0))


def run(case, message_type, root, size=model.SIZE_MASK, end=0x4000_0000_1000):
    index = message_type.index if isinstance(message_type, MessageType) else message_type
    return case.run(model.job_word(index, case.root(root), end, size))


# ENCODINGS

@pytest.mark.parametrize("value, encoded", [
    (0, "00"),
    (1, "01"),
    (127, "7f"),
    (128, "80 01"),
    (300, "ac 02"),
    (1 << 28, "80 80 80 80 01"),
    ((1 << 64) - 1, "ff ff ff ff ff ff ff ff ff 01"),
])
def test_varint(value, encoded):
    assert model.varint(value) == bytes.fromhex(encoded)


@pytest.mark.parametrize("kind, raw, encoded", [
    (INT32, 0xFFFFFFFF, "ff ff ff ff ff ff ff ff ff 01"),
    (INT32, 0x80000000, "80 80 80 80 f8 ff ff ff ff 01"),
    (ENUM, 0xFFFFFFFE, "fe ff ff ff ff ff ff ff ff 01"),
    (UINT32, 0xFFFFFFFF, "ff ff ff ff 0f"),
    (SINT32, 0xFFFFFFFF, "01"),
    (SINT32, 0x80000000, "ff ff ff ff 0f"),
    (SINT32, 0x7FFFFFFF, "fe ff ff ff 0f"),
    (SINT64, 1 << 63, "ff ff ff ff ff ff ff ff ff 01"),
    (SINT64, (1 << 63) - 1, "fe ff ff ff ff ff ff ff ff 01"),
    (INT64, (1 << 64) - 1, "ff ff ff ff ff ff ff ff ff 01"),
    (BOOL, 0x80, "01"),
    (BOOL, 0, "00"),
    (FIXED32, 0x12345678, "78 56 34 12"),
    (SFIXED64, 0x0102030405060708, "08 07 06 05 04 03 02 01"),
    (FLOAT, 0x3F800000, "00 00 80 3f"),
])
def test_scalar(kind, raw, encoded):
    assert model.encode_scalar(kind, raw) == bytes.fromhex(encoded)


# DIRECTED MESSAGES

REVIEW_MESSAGES = {
    0: "08 01 12 02 08 05 18 07",
    1: "0a 04 08 01 08 02 0a 02 08 03",
    2: "0a 0d 01 ac 02 ff ff ff ff ff ff ff ff ff 01"
       " 12 17 01 02 ff ff ff ff ff ff ff ff ff 01 fe ff ff ff ff ff ff ff ff 01 00"
       " 1a 0b fe ff ff ff ff ff ff ff ff 01 03"
       " 22 04 00 01 01 01",
    5: "0a 00 12 01 61 12 00 12 01 62",
    6: "0a 02 40 55 10 09",
    7: "40 55",
    8: "1a 08 08 01 10 02 18 03 20 04",
    9: "98 08 2a",
    10: "c0 0c fb ff ff ff ff ff ff ff ff 01",
    29: "",
}

REVIEW_STATUSES = [model.OK] * 12 + [model.FRAME_OVERFLOW] + [model.BAD_OBJECT] * 5 + [model.BAD_SCHEMA] * 6 \
    + [model.OK] + [model.BAD_SCHEMA] * 4 + [model.OK]


@pytest.fixture(scope="module")
def review():
    return gen_cases.case_review(2)


def test_review_messages(review):
    for index, expected in REVIEW_MESSAGES.items():
        assert review.jobs[index][1].message == bytes.fromhex(expected), index


def test_review_statuses(review):
    assert [result.status for job, result in review.jobs] == REVIEW_STATUSES


def test_shared_line(review):
    text = review.jobs[3][1].message
    assert text[:4] == bytes.fromhex("08 0b 10 16")
    assert text[4:7] == bytes.fromhex("1a ac 02")
    assert text[-2:] == bytes.fromhex("20 2c")
    assert len(text) == 4 + 3 + 300 + 2


def test_frame_limit(review):
    deep = review.jobs[11][1].message
    assert deep.endswith(bytes.fromhex("0a 02 10 01"))
    assert deep.count(0x0A) >= model.FRAME_LIMIT


def test_completion_layout():
    sub = MessageType([Field(1, INT32)])
    case = new_case(sub)
    end = 0x1234_5678_9AB0
    result = run(case, sub, Obj(sub, {0: 300}), size=3, end=end)
    assert result.completion == 0 << 80 | model.OK << 72 | 3 << 48 | (end - 3)
    result = run(case, sub, Obj(sub, {0: 300}), size=2, end=end)
    assert result.completion == model.OVERFLOW << 72 | end
    case.schema.types.pop(0)
    case.schema.add(sub, index=0x1AB)
    result = run(case, 0x1AB, Obj(sub, {0: 1}), end=end)
    assert result.completion >> 80 == 0x1AB
    assert result.completion >> 89 == 0


# ERROR ORDER

def test_header_before_root():
    sub = MessageType([Field(1, INT32)])
    case = new_case(sub)
    assert run(case, 5, 0).status == model.BAD_SCHEMA
    assert run(case, sub, 0).status == model.BAD_OBJECT
    assert run(case, sub, 0x1004).status == model.BAD_OBJECT


def test_presence_words_in_order():
    wide = MessageType([Field(position + 1, INT32, offset=64 + 4 * position) for position in range(130)])
    case = new_case(wide)
    line = case.image.allocate(wide.size + 24, 32)
    root = line + 24
    case.image.place(Obj(wide, {0: 1}, address=root))
    case.read_errors = {line}
    result = run(case, wide, root)
    assert (result.status, result.reads) == (model.READ_ERROR, [line])
    case.read_errors = {line + 32}
    result = run(case, wide, root)
    assert (result.status, result.reads) == (model.READ_ERROR, [line, line + 32])
    case.read_errors = set()
    result = run(case, wide, root)
    assert result.reads == [line, line + 32, line + 32, line + 64]


def test_descriptor_before_read():
    pair = MessageType([Field(1, INT32, offset=64), Field(2, INT32, offset=32)])
    case = new_case(pair)
    root = case.image.allocate(pair.size, 32)
    case.image.place(Obj(pair, {0: 1, 1: 2}, address=root))
    case.schema.break_descriptor(pair, 1, 0)
    case.read_errors.add(root + 32)
    assert run(case, pair, root).status == model.BAD_SCHEMA
    case.schema.descriptor_override.clear()
    assert run(case, pair, root).status == model.READ_ERROR
    case.schema.break_descriptor(pair, 0, 0)
    case.read_errors = {root + 64}
    assert run(case, pair, root).status == model.BAD_SCHEMA


def test_overflow_against_read_error():
    pair = MessageType([Field(1, INT32, offset=64), Field(2, STRING, offset=8)])
    case = new_case(pair)
    root = case.image.allocate(pair.size, 32)
    case.image.place(Obj(pair, {0: 1, 1: bytes(200)}, address=root))
    case.read_errors.add(root + 64)
    assert run(case, pair, root, size=100).status == model.OVERFLOW
    assert run(case, pair, root, size=300).status == model.READ_ERROR


def test_stream_lines_highest_first():
    text = MessageType([Field(1, STRING, offset=8)])
    case = new_case(text)
    root = case.image.allocate(text.size, 32)
    data = case.image.allocate(128, 32) + 20
    case.image.place(Obj(text, {0: At(bytes(range(100)), data)}, address=root))
    result = run(case, text, root)
    assert result.reads == [root, root, root, data + 76, data + 44, data + 12, data - 20]
    assert [count for count, stream in result.placements] == [24, 32, 32, 12, 2]
    case.read_errors.add(data + 44)
    result = run(case, text, root, size=55)
    assert result.status == model.READ_ERROR
    result = run(case, text, root, size=24)
    assert result.status == model.READ_ERROR
    result = run(case, text, root, size=23)
    assert result.status == model.OVERFLOW


def test_empty_stream_reads_nothing():
    text = MessageType([Field(1, STRING, offset=8), Field(2, INT32, repeated=True, packed=True, offset=32)])
    case = new_case(text)
    root = case.image.allocate(text.size, 32)
    nowhere = case.image.allocate(64, 32)
    case.image.place(Obj(text, {0: At(b"", nowhere), 1: At([], nowhere + 32)}, address=root))
    case.read_errors.update({nowhere, nowhere + 32})
    result = run(case, text, root)
    assert result.status == model.OK
    assert result.message == bytes.fromhex("0a 00")
    assert set(result.reads) == {root, root + 32}


def test_pointer_before_frame_before_header():
    holder = MessageType([Field(1, MESSAGE, child=300)])
    case = new_case(holder)
    root = case.image.place(Obj(holder, {0: Obj(holder)}))
    headers, descriptors = case.schema.tables()
    for depth, status in [(model.FRAME_LIMIT - 1, model.BAD_SCHEMA), (model.FRAME_LIMIT, model.FRAME_OVERFLOW)]:
        walk = model.Walk(headers, descriptors, case.image.memory, set(), model.SIZE_MASK)
        walk.depth = depth
        with pytest.raises(model.WalkError) as error:
            walk.run(holder.index, root)
        assert error.value.status == status
    null = case.image.place(Obj(holder, {0: None}))
    walk = model.Walk(headers, descriptors, case.image.memory, set(), model.SIZE_MASK)
    walk.depth = model.FRAME_LIMIT
    with pytest.raises(model.WalkError) as error:
        walk.run(holder.index, null)
    assert error.value.status == model.BAD_OBJECT


def test_write_error_rules():
    text = MessageType([Field(1, STRING)])
    case = new_case(text)
    root = case.image.place(Obj(text, {0: bytes(600)}))
    end = 0x4000_0000_1010
    start = end - 603
    assert [burst[0] for burst in model.bursts(start, end)] == [0x4000_0000_1000, 0x4000_0000_0F00,
                                                               0x4000_0000_0E00, 0x4000_0000_0DA0]
    case.write_errors = {start & ~31}
    assert run(case, text, root, end=end).status == model.WRITE_ERROR
    assert run(case, text, root, end=end, size=602).status == model.OVERFLOW
    case.write_errors = {(start & ~31) - 32}
    assert run(case, text, root, end=end).status == model.OK
    case.write_errors = {end & ~31}
    assert run(case, text, root, end=end).status == model.WRITE_ERROR
    assert run(case, text, root, end=end & ~31).status == model.OK


# PROTOBUF CROSS-CHECK

def enum_values(obj, found):
    for position in obj.present:
        field = obj.type.fields[position]
        items = obj.values[position] if field.repeated else [obj.values[position]]
        for item in items:
            if field.kind == ENUM:
                found.add(model.signed(item, 32))
            elif field.kind == MESSAGE:
                enum_values(item, found)


def protobuf_pool(types, codes):
    file = descriptor_pb2.FileDescriptorProto(name="check.proto", package="check", syntax="proto2")
    enum = file.enum_type.add(name="Code")
    for code in sorted(codes | {0}):
        enum.value.add(name=f"CODE_{code}".replace("-", "MINUS_"), number=code)
    for message_type in types:
        message = file.message_type.add(name=f"T{message_type.index}")
        for position, field in enumerate(message_type.fields):
            # kinds are the descriptor type numbers
            proto = message.field.add(name=f"f{position}", number=field.number, type=field.kind)
            proto.label = proto.LABEL_REPEATED if field.repeated else proto.LABEL_OPTIONAL
            if field.kind == MESSAGE:
                proto.type_name = f".check.T{field.child.index}"
            elif field.kind == ENUM:
                proto.type_name = ".check.Code"
            if field.packed:
                proto.options.packed = True
    pool = descriptor_pool.DescriptorPool()
    pool.Add(file)
    return pool


def python_value(kind, raw):
    if kind in (DOUBLE, FLOAT):
        return struct.unpack("<d" if kind == DOUBLE else "<f", gen_cases.scalar_bytes(kind, raw))[0]
    if kind in (INT32, ENUM, SFIXED32, SINT32):
        return model.signed(raw, 32)
    if kind in (INT64, SFIXED64, SINT64):
        return model.signed(raw, 64)
    if kind in (UINT32, FIXED32):
        return raw & 0xFFFFFFFF
    if kind in (UINT64, FIXED64):
        return raw & model.WORD_MASK
    if kind == BOOL:
        return bool(raw & 0xFF)
    if kind == STRING:
        return raw.decode()
    return raw


def fill(message, obj):
    for position in obj.present:
        field = obj.type.fields[position]
        value = obj.values[position]
        name = f"f{position}"
        if field.repeated:
            target = getattr(message, name)
            for item in value:
                if field.kind == MESSAGE:
                    fill(target.add(), item)
                else:
                    target.append(python_value(field.kind, item))
        elif field.kind == MESSAGE:
            child = getattr(message, name)
            child.SetInParent()
            fill(child, value)
        else:
            setattr(message, name, python_value(field.kind, value))


@pytest.mark.parametrize("seed", range(6))
def test_against_protobuf(seed):
    rng = random.Random(1000 + seed)
    schema = Schema()
    types = gen_cases.random_schema(rng, schema, 5, ordered=True)
    case = Case("check", schema, rng, scatter=True)
    graph = gen_cases.RandomGraph(rng)
    objects = [graph.object(types[0]) for _ in range(50)]
    codes = set()
    for obj in objects:
        enum_values(obj, codes)
    pool = protobuf_pool(types, codes)
    message_class = message_factory.GetMessageClass(pool.FindMessageTypeByName("check.T0"))

    for obj in objects:
        result = run(case, types[0], obj)
        assert result.status == model.OK
        message = message_class()
        fill(message, obj)
        assert result.message == message.SerializeToString()


# CASE FILES

WIDTHS = {"tables": 12, "memory": 76, "jobs": 64, "expect": 86, "faults": 13}


def read_hex(folder, name):
    lines = (folder / f"{name}.hex").read_text().splitlines()
    digits = WIDTHS[name]
    assert lines[-1] == "f" * digits
    for line in lines:
        assert len(line) == digits and line == line.lower()
        int(line, 16)
    assert len(lines) <= gen_cases.LIMITS[name]
    return [int(line, 16) for line in lines[:-1]]


def replay(folder):
    """Rebuild every job of a case from its files alone and check its completion and bytes."""
    headers = [0] * model.TYPE_COUNT
    descriptors = [0] * model.DESCRIPTOR_COUNT
    staged = 0
    writes = read_hex(folder, "tables")
    assert writes[-1] == 0
    for word in writes:
        address, data = word >> 32, word & 0xFFFFFFFF
        if 0x1000 <= address < 0x1800:
            headers[(address - 0x1000) // 4] = data
        elif 0x4000 <= address < 0x8000 and address % 8 == 0:
            staged = data
        elif 0x4000 <= address < 0x8000:
            descriptors[(address - 0x4000) // 8] = data << 32 | staged
        else:
            assert address == 0
    memory = {}
    for word in read_hex(folder, "memory"):
        line = word >> 256
        assert line % 32 == 0 and line not in memory
        memory[line] = (word & ((1 << 256) - 1)).to_bytes(32, "little")
    faults = {1: set(), 2: set(), 3: set()}
    for word in read_hex(folder, "faults"):
        faults[word >> 48].add(word & model.ADDRESS_MASK)
    expect = {}
    for word in read_hex(folder, "expect"):
        index = word >> 336
        expect.setdefault(index, []).append(word & ((1 << 336) - 1))

    jobs = read_hex(folder, "jobs")
    for index, word in enumerate(jobs):
        job, completion = word >> 128, word & ((1 << 128) - 1)
        result = model.run_job(headers, descriptors, memory, faults[1], faults[2], job)

        # A job on a line that fails when read again passes in the model. It ends with READ_ERROR,
        # or as in the model where the line buffer reads each of its lines once.
        if faults[3] & set(result.reads):
            assert result.status == model.OK, index
            if completion != result.completion:
                result = gen_cases.error_result(job, result, model.READ_ERROR)
        assert result.completion == completion, index
        covered = bytearray()
        for entry in expect.pop(index, []):
            line = entry >> 288
            data = (entry >> 32 & ((1 << 256) - 1)).to_bytes(32, "little")
            mask = entry & 0xFFFFFFFF
            for offset in range(32):
                if mask >> offset & 1:
                    assert line + offset == result.start + len(covered)
                    covered.append(data[offset])
        assert bytes(covered) == result.message, index
        end = job & model.ADDRESS_MASK
        assert max(memory) + 32 <= end - (job >> 96 & model.SIZE_MASK), index
    assert not expect
    return len(jobs)


@pytest.mark.parametrize("name", list(gen_cases.CASES))
def test_case_files(name, tmp_path):
    build, seed = gen_cases.CASES[name]
    build(seed).write(tmp_path / name)
    assert replay(tmp_path / name) > 0
    committed = CASES_FOLDER / name
    for file in sorted((tmp_path / name).iterdir()):
        assert filecmp.cmp(file, committed / file.name, shallow=False), f"{committed / file.name} is stale"
