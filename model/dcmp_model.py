"""Reference model of dcmp: LZ4 blocks, CRC-32C, requests and completions."""

from dataclasses import dataclass, field

WINDOW_SIZE = 8192
MAX_LENGTH = 65536
LINE_BYTES = 64
BEAT_BYTES = 32

OK = 0
CANCELLED = 1
CRC_ERR = 2
FORMAT_ERR = 3
DESC_ERR = 4
READ_ERR = 5
WRITE_ERR = 6

STATUS_NAMES = {
    OK: "OK",
    CANCELLED: "CANCELLED",
    CRC_ERR: "CRC_ERR",
    FORMAT_ERR: "FORMAT_ERR",
    DESC_ERR: "DESC_ERR",
    READ_ERR: "READ_ERR",
    WRITE_ERR: "WRITE_ERR",
}


# CRC-32C

def _crc32c_table():
    table = []
    for byte in range(256):
        value = byte
        for _ in range(8):
            value = (value >> 1) ^ 0x82F63B78 if value & 1 else value >> 1
        table.append(value)
    return table


_CRC_TABLE = _crc32c_table()


def crc32c(data, crc=0):
    value = crc ^ 0xFFFFFFFF
    for byte in data:
        value = _CRC_TABLE[(value ^ byte) & 0xFF] ^ (value >> 8)
    return value ^ 0xFFFFFFFF


# LZ4 block decoding

def lz4_decode(block, dlen):
    """Decode one chunk. Returns (status, output) with status OK or FORMAT_ERR.

    On a format error the output holds the bytes produced before the error,
    never more than dlen.
    """
    clen = len(block)
    out = bytearray()
    pos = 0

    def extension(value):
        nonlocal pos
        while True:
            if pos >= clen:
                return None
            byte = block[pos]
            pos += 1
            value += byte
            if byte != 255:
                return value

    while True:
        if pos >= clen:
            return FORMAT_ERR, bytes(out)

        # literal run
        token = block[pos]
        pos += 1
        literals = token >> 4
        if literals == 15:
            literals = extension(literals)
            if literals is None:
                return FORMAT_ERR, bytes(out)
        if len(out) + literals > dlen:
            take = min(dlen - len(out), clen - pos)
            out += block[pos:pos + take]
            return FORMAT_ERR, bytes(out)
        if pos + literals > clen:
            out += block[pos:clen]
            return FORMAT_ERR, bytes(out)
        out += block[pos:pos + literals]
        pos += literals

        # end of input after literals is the only clean end
        if pos == clen:
            return (OK if len(out) == dlen else FORMAT_ERR), bytes(out)
        if len(out) == dlen:
            return FORMAT_ERR, bytes(out)

        # match
        if pos + 2 > clen:
            return FORMAT_ERR, bytes(out)
        offset = block[pos] | (block[pos + 1] << 8)
        pos += 2
        if offset == 0 or offset > WINDOW_SIZE or offset > len(out):
            return FORMAT_ERR, bytes(out)
        length = token & 15
        if length == 15:
            length = extension(length)
            if length is None:
                return FORMAT_ERR, bytes(out)
        length += 4
        if len(out) + length > dlen:
            length = dlen - len(out)
            error = True
        else:
            error = False
        start = len(out) - offset
        for index in range(length):
            out.append(out[start + index])
        if error:
            return FORMAT_ERR, bytes(out)

        # a match that ends exactly at dlen with no input left is accepted
        if pos == clen and len(out) == dlen:
            return OK, bytes(out)
        if len(out) == dlen:
            return FORMAT_ERR, bytes(out)


# LZ4 block encoding

def _length_bytes(value):
    out = bytearray()
    while value >= 255:
        out.append(255)
        value -= 255
    out.append(value)
    return out


def lz4_encode_sequences(sequences, tail=b""):
    """Build a block from (literals, offset, length) sequences and the final literals."""
    block = bytearray()
    for literals, offset, length in sequences:
        if length < 4 or not 1 <= offset <= 0xFFFF:
            raise ValueError("match must be at least 4 bytes with an offset of 1 to 65535")
        lit_code = min(len(literals), 15)
        len_code = min(length - 4, 15)
        block.append((lit_code << 4) | len_code)
        if lit_code == 15:
            block += _length_bytes(len(literals) - 15)
        block += literals
        block += bytes((offset & 0xFF, offset >> 8))
        if len_code == 15:
            block += _length_bytes(length - 4 - 15)
    lit_code = min(len(tail), 15)
    block.append(lit_code << 4)
    if lit_code == 15:
        block += _length_bytes(len(tail) - 15)
    block += tail
    return bytes(block)


def lz4_store(data):
    """Encode data as one literal run."""
    return lz4_encode_sequences([], bytes(data))


def lz4_compress(data, max_offset=WINDOW_SIZE, min_match=4, max_match=None, forced=None):
    """Greedy LZ4 compressor with a one-entry hash table.

    forced maps an output position to (offset, length): a match is emitted there
    with exactly that offset and length, and the data must agree with it. The
    last 5 bytes stay literals and no match starts in the last 12, as usual
    decoders expect.
    """
    data = bytes(data)
    size = len(data)
    forced = dict(forced or {})
    match_limit = size - 12
    sequences = []
    table = {}
    anchor = 0
    pos = 0
    while pos < match_limit:
        offset = length = 0
        if pos in forced:
            offset, length = forced[pos]
            source = pos - offset
            if source < 0 or data[pos:pos + length] != bytes(
                    data[source + index % offset] for index in range(length)):
                raise ValueError("forced match at %d does not agree with the data" % pos)
        else:
            key = data[pos:pos + 4]
            candidate = table.get(key)
            table[key] = pos
            if candidate is not None and 0 < pos - candidate <= max_offset:
                limit = size - 5 - pos
                if max_match is not None:
                    limit = min(limit, max_match)
                next_forced = min((p for p in forced if p > pos), default=size)
                limit = min(limit, next_forced - pos)
                run = 0
                while run < limit and data[candidate + run] == data[pos + run]:
                    run += 1
                if run >= max(4, min_match):
                    offset, length = pos - candidate, run
        if length:
            sequences.append((data[anchor:pos], offset, length))
            for index in range(pos + 1, min(pos + length, match_limit)):
                table[data[index:index + 4]] = index
            pos += length
            anchor = pos
        else:
            pos += 1
    return lz4_encode_sequences(sequences, data[anchor:])


# Descriptors and commands

@dataclass
class Descriptor:
    src: int
    dst: int
    clen: int
    dlen: int
    crc: int
    flags: int = 0

    def to_bytes(self):
        return (self.src.to_bytes(8, "little") + self.dst.to_bytes(8, "little")
                + self.clen.to_bytes(4, "little") + self.dlen.to_bytes(4, "little")
                + self.crc.to_bytes(4, "little") + self.flags.to_bytes(4, "little"))

    @classmethod
    def from_bytes(cls, raw):
        raw = bytes(raw)
        return cls(src=int.from_bytes(raw[0:8], "little"),
                   dst=int.from_bytes(raw[8:16], "little"),
                   clen=int.from_bytes(raw[16:20], "little"),
                   dlen=int.from_bytes(raw[20:24], "little"),
                   crc=int.from_bytes(raw[24:28], "little"),
                   flags=int.from_bytes(raw[28:32], "little"))

    @property
    def fence(self):
        return bool(self.flags & 1)


@dataclass
class Submit:
    id: int
    count: int
    table: int


@dataclass
class Cancel:
    """A cancel of an ID.

    completed is the number of requests that the requester has seen complete
    before it sends the cancel, so every earlier submit of the ID beyond those
    is still in the request table. early means the cancel is accepted before
    any descriptor of the marked requests has returned, so none of their
    chunks may start.
    """
    id: int
    completed: int = 0
    early: bool = False


def command_word(command, filler=0):
    """The 128-bit cmd_data of a command. filler fills the ignored bits."""
    ignored = (0xFE | (0xFFFFFFFF << 32) | (0xFFFFFF << 104)) & filler
    if isinstance(command, Submit):
        word = (command.id << 8) | (command.count << 16) | (command.table << 64)
    else:
        word = 1 | (command.id << 8)
    return word | ignored


def completion_word(request_id, status, count, good, first_bad):
    return request_id | (status << 8) | (count << 16) | (good << 32) | (first_bad << 48)


# Memory

class Memory:
    """A byte image of one window of the 40-bit address space."""

    def __init__(self, base, size):
        self.base = base
        self.size = size
        self.data = bytearray(size)

    def offset(self, address, length=1):
        address &= (1 << 40) - 1
        offset = address - self.base
        if offset < 0 or offset + length > self.size:
            raise ValueError("address 0x%x is outside the memory" % address)
        return offset

    def read(self, address, length):
        offset = self.offset(address, length)
        return bytes(self.data[offset:offset + length])

    def write(self, address, data):
        offset = self.offset(address, len(data))
        self.data[offset:offset + len(data)] = data


@dataclass
class ErrorRange:
    """Addresses [start, end) that answer with SLVERR (write=True: on B)."""
    start: int
    end: int
    write: bool = False
    decerr: bool = False

    def hits(self, start, end):
        return start < self.end and self.start < end


@dataclass
class Chunk:
    request: int
    index: int
    descriptor_address: int
    descriptor: Descriptor = None
    status: int = OK
    output: bytes = b""
    cancelled: bool = False
    started: bool = True
    outcome: int = OK

    @property
    def writable(self):
        """The chunk may write its destination buffer."""
        return self.started and self.descriptor is not None and self.outcome != DESC_ERR


@dataclass
class Request:
    seq: int
    id: int
    count: int
    table: int
    cancelled: bool = False
    early_cancel: bool = False
    chunks: list = field(default_factory=list)
    status: int = OK
    good: int = 0
    first_bad: int = 0xFFFF

    @property
    def completion(self):
        return completion_word(self.id, self.status, self.count, self.good, self.first_bad)

    @property
    def completion_mask(self):
        """Fields a bench must compare: good and first_bad of a cancel are informative only."""
        return 0xFFFFFFFF if self.cancelled else (1 << 64) - 1


@dataclass
class Result:
    memory: Memory
    defined: bytearray
    requests: list
    chunks: list

    @property
    def completions(self):
        return [request.completion for request in self.requests]


def _overlaps(error_ranges, start, end, write):
    return any(r.write == write and r.hits(start, end) for r in error_ranges)


def run(commands, memory, error_ranges=()):
    """Run a command stream to completion.

    Returns the memory after the run, a per-byte flag telling which bytes have a
    defined final value, the requests with their completions, and the chunks in
    window order. A byte whose final value the interface leaves open (error
    chunks, cancelled requests, overlaps that no fence orders) is undefined.
    """
    memory_after = Memory(memory.base, memory.size)
    memory_after.data[:] = memory.data
    defined = bytearray(b"\x01") * memory.size
    writers = bytearray(memory.size)
    requests = []
    chunks = []

    # cancels mark requests
    for command in commands:
        if isinstance(command, Submit):
            requests.append(Request(seq=len(requests), id=command.id, count=command.count,
                                    table=command.table & ~0x1F & ((1 << 40) - 1)))
        else:
            for request in requests[command.completed:]:
                if request.id == command.id:
                    request.cancelled = True
                    request.early_cancel = request.early_cancel or command.early

    # chunks in window order
    for request in requests:
        for index in range(request.count):
            address = request.table + BEAT_BYTES * index
            chunk = Chunk(request=request.seq, index=index, descriptor_address=address,
                          cancelled=request.cancelled)
            request.chunks.append(chunk)
            chunks.append(chunk)
            if request.early_cancel:
                chunk.started = False
                chunk.status = CANCELLED
                continue
            _run_chunk(chunk, memory, error_ranges)
            chunk.outcome = chunk.status
            if chunk.cancelled:
                chunk.status = CANCELLED

    # memory and defined bytes in window order
    for chunk in chunks:
        descriptor = chunk.descriptor
        if not chunk.writable:
            continue
        start = memory.offset(descriptor.dst, descriptor.dlen)
        end = start + descriptor.dlen
        if chunk.status == OK:
            for offset in range(start, end):
                if writers[offset] and not descriptor.fence:
                    defined[offset] = 0
                else:
                    defined[offset] = 1
                writers[offset] = 1
            memory_after.data[start:end] = chunk.output
        else:
            defined[start:end] = bytes(end - start)
            writers[start:end] = b"\x01" * (end - start)

    # completions
    for request in requests:
        for chunk in request.chunks:
            if chunk.status == OK:
                request.good += 1
            elif chunk.status != CANCELLED and request.first_bad == 0xFFFF:
                request.first_bad = chunk.index
                request.status = chunk.status
        if request.cancelled:
            request.status = CANCELLED
    return Result(memory=memory_after, defined=defined, requests=requests, chunks=chunks)


def _run_chunk(chunk, memory, error_ranges):
    address = chunk.descriptor_address
    if _overlaps(error_ranges, address, address + BEAT_BYTES, write=False):
        chunk.status = READ_ERR
        return
    descriptor = Descriptor.from_bytes(memory.read(address, BEAT_BYTES))
    descriptor.src &= (1 << 40) - 1
    descriptor.dst &= (1 << 40) - 1
    chunk.descriptor = descriptor
    if (descriptor.dst % LINE_BYTES or not 1 <= descriptor.clen <= MAX_LENGTH
            or not 1 <= descriptor.dlen <= MAX_LENGTH):
        chunk.status = DESC_ERR
        return

    read_start = descriptor.src - descriptor.src % LINE_BYTES
    read_end = -(-(descriptor.src + descriptor.clen) // LINE_BYTES) * LINE_BYTES
    status, output = lz4_decode(memory.read(descriptor.src, descriptor.clen), descriptor.dlen)
    chunk.output = output
    if _overlaps(error_ranges, read_start, read_end, write=False):
        chunk.status = READ_ERR
    elif status != OK:
        chunk.status = status
    elif crc32c(output) != descriptor.crc:
        chunk.status = CRC_ERR
    elif _overlaps(error_ranges, descriptor.dst, descriptor.dst + descriptor.dlen, write=True):
        chunk.status = WRITE_ERR


def lines(dlen):
    return -(-dlen // LINE_BYTES)


def read_bursts(src, clen):
    start = src - src % LINE_BYTES
    return -(-(src + clen - start) // LINE_BYTES)
