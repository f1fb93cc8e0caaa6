"""Tests of the reference model."""

import pathlib
import random
import sys

import pytest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent.parent / "model"))

import dcmp_model as model  # noqa: E402
from dcmp_model import CRC_ERR, FORMAT_ERR, OK, lz4_decode  # noqa: E402

BASE = 0x10_0000_0000


def sample(seed, size):
    rng = random.Random(seed)
    out = bytearray(rng.randbytes(16))
    while len(out) < size:
        out += rng.randbytes(rng.randint(0, 30))
        offset = rng.randint(1, min(len(out), 8192))
        for _ in range(rng.randint(4, 300)):
            out.append(out[-offset])
    return bytes(out[:size])


def test_crc32c_check_value():
    assert model.crc32c(b"123456789") == 0xE3069283


@pytest.mark.parametrize("seed", range(6))
def test_round_trip(seed):
    data = sample(seed, 20000)
    for knobs in ({}, {"min_match": 8, "max_match": 64}, {"max_offset": 40}):
        block = model.lz4_compress(data, **knobs)
        assert lz4_decode(block, len(data)) == (OK, data)
    assert lz4_decode(model.lz4_store(data), len(data)) == (OK, data)


def matches(block):
    """(output position, offset, length) of every match in a block."""
    found = []
    pos = produced = 0

    def extension(value):
        nonlocal pos
        while True:
            byte = block[pos]
            pos += 1
            value += byte
            if byte != 255:
                return value

    while True:
        token = block[pos]
        pos += 1
        literals = token >> 4
        if literals == 15:
            literals = extension(literals)
        pos += literals
        produced += literals
        if pos == len(block):
            return found
        offset = block[pos] | block[pos + 1] << 8
        pos += 2
        length = token & 15
        if length == 15:
            length = extension(length)
        found.append((produced, offset, length + 4))
        produced += length + 4


def test_forced_offsets():
    rng = random.Random(5)
    data = bytearray(rng.randbytes(100))
    forced = {}
    for offset, length in ((1, 4), (7, 30), (40, 9), (100, 100)):
        forced[len(data)] = (offset, length)
        for _ in range(length):
            data.append(data[-offset])
        data += rng.randbytes(3)
    data += rng.randbytes(16)
    block = model.lz4_compress(bytes(data), forced=forced)
    assert lz4_decode(block, len(data)) == (OK, bytes(data))
    found = matches(block)
    for position, (offset, length) in forced.items():
        assert (position, offset, length) in found


def test_largest_offset_and_overlap():
    head = random.Random(7).randbytes(8192)
    block = model.lz4_encode_sequences([(head, 8192, 9000)], b"tail!")
    data = head + (head * 2)[:9000] + b"tail!"
    assert lz4_decode(block, len(data)) == (OK, data)


LITERALS = bytes(range(64, 104))


@pytest.mark.parametrize("block, dlen", [
    # offset of 0, beyond the bytes produced, above 8192
    (bytes([0x14]) + LITERALS[:1] + b"\x00\x00" + b"\x10!", 10),
    (bytes([0x54]) + LITERALS[:5] + b"\x06\x00" + b"\x10!", 14),
    (model.lz4_encode_sequences([(bytes(9000), 8193, 4)], b"12345"), 9009),
    # output would pass dlen, by a match and by literals
    (model.lz4_encode_sequences([(LITERALS[:10], 3, 40)], b"12345"), 30),
    (model.lz4_store(LITERALS), 39),
    # input ends before dlen, in a length extension, in an offset
    (model.lz4_store(LITERALS), 41),
    (b"\xf0\xff", 500),
    (bytes([0x54]) + LITERALS[:5] + b"\x03", 40),
    (bytes([0x5f]) + LITERALS[:5] + b"\x03\x00", 40),
    # dlen produced before the input ends
    (model.lz4_encode_sequences([(LITERALS[:10], 3, 40)], b"12345"), 50),
    (model.lz4_encode_sequences([(LITERALS[:10], 3, 40)], b"12345"), 10),
    # literal count asks for more input than there is
    (b"\xf0\xff\xff\x10" + LITERALS, 1000),
])
def test_format_errors(block, dlen):
    status, out = lz4_decode(block, dlen)
    assert status == FORMAT_ERR
    assert len(out) <= dlen


def test_corrupted_block_is_caught():
    data = sample(11, 4000)
    block = bytearray(model.lz4_compress(data))
    memory = model.Memory(BASE, 1 << 20)
    for seed in range(40):
        rng = random.Random(seed)
        bad = bytearray(block)
        bad[rng.randrange(len(bad))] ^= 1 << rng.randrange(8)
        memory.write(BASE + 0x1000, bad)
        descriptor = model.Descriptor(src=BASE + 0x1000, dst=BASE + 0x40000, clen=len(bad),
                                      dlen=len(data), crc=model.crc32c(data))
        memory.write(BASE, descriptor.to_bytes())
        result = model.run([model.Submit(1, 1, BASE)], memory)
        status = result.requests[0].status
        assert status in (FORMAT_ERR, CRC_ERR)


def test_requests_and_cancel():
    memory = model.Memory(BASE, 1 << 20)
    data = sample(3, 3000)
    block = model.lz4_compress(data)
    memory.write(BASE + 0x1000, block)
    good = model.Descriptor(BASE + 0x1000, BASE + 0x10000, len(block), len(data), model.crc32c(data))
    bad = model.Descriptor(BASE + 0x1000, BASE + 0x20010, len(block), len(data), model.crc32c(data))
    memory.write(BASE, good.to_bytes() + bad.to_bytes() + good.to_bytes())
    commands = [model.Submit(5, 3, BASE), model.Submit(6, 0, 0), model.Submit(7, 1, BASE),
                model.Cancel(7, completed=2)]
    result = model.run(commands, memory)
    first, empty, cancelled = result.requests
    assert (first.status, first.good, first.first_bad) == (model.DESC_ERR, 2, 1)
    assert (empty.status, empty.count, empty.good, empty.first_bad) == (OK, 0, 0, 0xFFFF)
    assert cancelled.status == model.CANCELLED
    assert result.memory.read(BASE + 0x10000, len(data)) == data
    assert not any(result.defined[0x10000:0x10000 + len(data)])
