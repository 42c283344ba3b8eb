from dataclasses import dataclass, field

SLICES = 16
STREAMS = 4
TOKEN_WIDTH = 6

OP_WRITE = 0
OP_READ = 1
OP_FETCH_ADD = 2
OP_SWAP = 3
OP_COMPARE_SWAP = 4

POSTED = "posted"
NON_POSTED = "non_posted"


# HEADER

@dataclass(frozen=True)
class Header:
    op: int
    last: int
    length: int
    tag: int
    address: int


def decode(hdr):
    return Header(op=hdr & 0x7,
                  last=(hdr >> 3) & 0x1,
                  length=(hdr >> 4) & 0x3F,
                  tag=(hdr >> 10) & 0xFF,
                  address=(hdr >> 18) & ((1 << 46) - 1))


def encode(op, last, length, tag, address):
    if not 0 <= address < (1 << 46):
        raise ValueError(f"address {address:#x} is wider than 46 bits")
    if not (0 <= op < 8 and last in (0, 1) and 0 <= length < 64 and 0 <= tag < 256):
        raise ValueError("header field out of range")
    return op | (last << 3) | (length << 4) | (tag << 10) | (address << 18)


# A write's length field is never read, so any value is legal and passes on unchanged.
def is_illegal(header):
    if header.op >= 5:
        return True
    if header.op == OP_READ:
        return (header.address & 0x3F) + header.length > 63
    if header.op in (OP_FETCH_ADD, OP_SWAP, OP_COMPARE_SWAP):
        return header.length > 1 or (header.length == 1 and header.op != OP_COMPARE_SWAP)
    return False


# SPLIT AND HASH

def granule_bytes(granule):
    return 64 << min(granule, 6)


def slice_of(address, granule, hash_select):
    line = (address >> (6 + min(granule, 6))) & ((1 << 40) - 1)
    if hash_select:
        return line & 0xF
    result = 0
    for group in range(10):
        result ^= (line >> (4 * group)) & 0xF
    return result


# RESULTS

@dataclass(frozen=True)
class Beat:
    stream: int
    hdr: int
    be: int
    data: int


@dataclass(frozen=True)
class SliceBeat:
    slice: int
    stream: int
    token: int
    last: int
    hdr: int
    be: int
    data: int

    @property
    def kind(self):
        return POSTED if self.hdr & 0x7 == OP_WRITE else NON_POSTED


@dataclass
class Piece:
    stream: int
    slice: int
    token: int                 # modulo 2^W
    sequence: int              # plain count of earlier pieces of the stream at the slice
    beats: list = field(default_factory=list)


@dataclass
class Ordered:
    stream: int
    slice: int
    hdr: int
    snapshot: list             # earlier write pieces of the stream per slice, plain counts
    beats: list = field(default_factory=list)


@dataclass
class Result:
    pieces: list
    ordered: list
    dropped: list
    beat_slices: list          # (beat, slice) for every legal beat, in input order per stream
    requests: dict             # (slice, stream, kind) -> list of SliceBeat in pin order

    def snapshots(self, stream):
        return [entry.snapshot for entry in self.ordered if entry.stream == stream]


# STREAM MODEL

class StreamModel:
    def __init__(self, stream, granule, hash_select, width):
        self.stream = stream
        self.granule = granule
        self.hash_select = hash_select
        self.modulus = 1 << width
        self.issue = [0] * SLICES
        self.write_open = False
        self.next_address = None
        self.piece = None
        self.atomic = None
        self.request_granule = granule
        self.request_hash = hash_select

    def fail(self, text):
        raise ValueError(f"stream {self.stream}: {text}")

    def take(self, beat, result):
        header = decode(beat.hdr)
        if is_illegal(header):
            result.dropped.append(beat)
            return

        # mapping is latched at the first beat of a request
        if not self.write_open and self.atomic is None:
            self.request_granule = self.granule
            self.request_hash = self.hash_select
        target = slice_of(header.address, self.request_granule, self.request_hash)
        result.beat_slices.append((beat, target))

        if header.op == OP_WRITE:
            self.take_write(beat, header, target, result)
        elif header.op == OP_READ:
            self.take_read(beat, header, target, result)
        else:
            self.take_atomic(beat, header, target, result)

    def take_write(self, beat, header, target, result):
        if self.atomic is not None:
            self.fail("write beat inside a compare-and-swap")
        if header.address & 0xF:
            self.fail(f"write beat at {header.address:#x} is not 16-byte aligned")
        if self.write_open and header.address != self.next_address:
            self.fail(f"write beat at {header.address:#x}, expected {self.next_address:#x}")

        size = granule_bytes(self.request_granule)
        starts = not self.write_open or header.address % size == 0
        ends = header.last == 1 or (header.address + 16) % size == 0
        if starts:
            sequence = self.issue[target]
            self.issue[target] += 1
            self.piece = Piece(self.stream, target, sequence % self.modulus, sequence)
            result.pieces.append(self.piece)
        elif self.piece.slice != target:
            self.fail(f"piece changes slice at {header.address:#x}")

        self.piece.beats.append(SliceBeat(target, self.stream, self.piece.token, int(ends),
                                          beat.hdr, beat.be, beat.data))
        if ends:
            self.piece = None
        self.write_open = header.last == 0
        self.next_address = header.address + 16

    def take_read(self, beat, header, target, result):
        self.check_idle("read")
        if not header.last:
            self.fail("read without last")
        entry = Ordered(self.stream, target, beat.hdr, list(self.issue))
        entry.beats.append(SliceBeat(target, self.stream, 0, 1, beat.hdr, 0, 0))
        result.ordered.append(entry)

    def take_atomic(self, beat, header, target, result):
        if self.atomic is not None:
            if self.atomic.slice != target:
                self.fail("compare-and-swap beats map to two slices")
            if not header.last:
                self.fail("compare-and-swap longer than two beats")
            self.atomic.beats.append(SliceBeat(target, self.stream, 0, 1, beat.hdr, beat.be, beat.data))
            self.atomic = None
            return

        self.check_idle("atomic")
        if header.last != (header.length == 0):
            self.fail("atomic last flag does not match its length")
        entry = Ordered(self.stream, target, beat.hdr, list(self.issue))
        entry.beats.append(SliceBeat(target, self.stream, 0, header.last, beat.hdr, beat.be, beat.data))
        result.ordered.append(entry)
        if not header.last:
            self.atomic = entry

    def check_idle(self, what):
        if self.write_open or self.atomic is not None:
            self.fail(f"{what} inside an unfinished request")


# TOP

def run(beats, granule=2, hash_select=0, width=TOKEN_WIDTH):
    # only the order within each stream matters
    result = Result(pieces=[], ordered=[], dropped=[], beat_slices=[], requests={})
    streams = [StreamModel(stream, granule, hash_select, width) for stream in range(STREAMS)]
    for beat in beats:
        if not 0 <= beat.stream < STREAMS:
            raise ValueError(f"stream {beat.stream} does not exist")
        if not (0 <= beat.hdr < (1 << 64) and 0 <= beat.be < (1 << 16) and 0 <= beat.data < (1 << 128)):
            raise ValueError("beat field out of range")
        streams[beat.stream].take(beat, result)

    for stream in streams:
        if stream.write_open or stream.atomic is not None:
            stream.fail("request without its last beat")

    # pin order per slice, stream and class
    for piece in result.pieces:
        result.requests.setdefault((piece.slice, piece.stream, POSTED), []).extend(piece.beats)
    for entry in result.ordered:
        result.requests.setdefault((entry.slice, entry.stream, NON_POSTED), []).extend(entry.beats)
    return result
