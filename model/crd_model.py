import itertools
from dataclasses import dataclass, field

import numpy as np

# SIZES
HOSTS = 4
CHANNELS = 4
SLOTS = 32                 # per channel
BEATS = 4
VALUES = 16
WINDOWS = 32
QUEUE_ENTRIES = 256
CHUNK_BYTES = 256
BEAT_BYTES = 64
MASK64 = (1 << 64) - 1

# FP32
CANONICAL_NAN = 0x7FC00000
NEGATIVE_ZERO = 0x80000000

# COMPLETION FIELDS
TYPE_COMPLETION = 0b01010
FMT_WITH_DATA = 0b010
FMT_NO_DATA = 0b000
STATUS_SUCCESS = 0
STATUS_UR = 0b001
STATUS_CA = 0b100

# REJECT CODES
REJECT_ALIGN = 1
REJECT_COUNT_ZERO = 2
REJECT_SOURCE = 3
REJECT_DESTINATION = 4

# RING
NODE_TOP = 0
ID_TOP = 0x43524400
ID_CHANNEL = 0x43524410
CPL_TIMEOUT_RESET = 256
EGRESS_WAIT_RESET = 16

REG_ID = 0x00
REG_CTRL = 0x01
REG_STATUS = 0x02
REG_DESC_STAGE = 0x04
REG_DESC_PUSH = 0x08
REG_WIN_STAGE = 0x0C
REG_WIN_WRITE = 0x10
REG_WIN_READ = 0x11
REG_DONE_COUNT = 0x12
REG_REJECT_COUNT = 0x13
REG_LAST_REJECT = 0x14
REG_DROP_COUNT = 0x15
REG_POISON_COUNT = 0x16
REG_CPL_TIMEOUT = 0x17
REG_UNSUCCESS_COUNT = 0x18

REG_ECC_INJECT = 0x01
REG_ECC_CORRECTED = 0x02
REG_ECC_UNCORRECTABLE = 0x03
REG_CHANNEL_DROP_COUNT = 0x04
REG_CHANNEL_STATUS = 0x05
REG_EGRESS_WAIT = 0x06

STATUS_QUEUED = 0x1FF
STATUS_IN_FLIGHT = 0x3E00
STATUS_QUARANTINE = 1 << 16
STATUS_EPOCH = 0x3 << 17

# Window readback leaves base bits 7:0 and the reserved bits unchecked,
# because the interface says only that they are ignored.
WIN_STAGE_MASK = [0xFFFFFF00, 0xFFFFFFFF, 0xFFFFFFFF, 0x800007FF]

STALE_NONE = 0
STALE_TOP = 1
STALE_CHANNEL = 2


class SpecificationGap(ValueError):
    """Raised where the interface leaves the outcome open."""


# FP32 ARITHMETIC

def as_float(bits):
    return np.asarray(bits, dtype=np.uint32).view(np.float32)


def as_bits(values):
    return np.asarray(values, dtype=np.float32).view(np.uint32)


def canonical(bits):
    bits = np.array(bits, dtype=np.uint32)
    bits[np.isnan(as_float(bits))] = CANONICAL_NAN
    return bits


def fp32_add(a, b):
    with np.errstate(all="ignore"):
        total = as_float(a) + as_float(b)
    return canonical(as_bits(total))


def ordered_sum(values, order):
    """Sum rows of values (hosts x lanes) in the given host order, starting from -0.0."""
    values = np.asarray(values, dtype=np.uint32)
    total = np.full(values.shape[1], NEGATIVE_ZERO, dtype=np.uint32)
    for host in order:
        total = fp32_add(total, values[host])
    return total


ORDERS = np.array(list(itertools.permutations(range(HOSTS))))


def sum_candidates(values):
    """Every distinct beat result under the free order, one order for all lanes."""
    values = np.asarray(values, dtype=np.uint32)
    totals = np.full((len(ORDERS), values.shape[1]), NEGATIVE_ZERO, dtype=np.uint32)
    for step in range(HOSTS):
        totals = fp32_add(totals, values[ORDERS[:, step]])
    seen = {}
    for row in totals:
        seen.setdefault(row.tobytes(), row)
    return list(seen.values())


def beat_to_int(values):
    word = 0
    for lane, value in enumerate(values):
        word |= int(value) << (32 * lane)
    return word


# DESCRIPTORS AND WINDOWS

@dataclass
class Descriptor:
    source: int
    destination: int
    count: int

    def encode(self):
        return ((self.source & ((1 << 48) - 1))
                | (self.destination & ((1 << 48) - 1)) << 48
                | (self.count & 0xFFFF) << 96)

    @classmethod
    def decode(cls, value):
        return cls(value & ((1 << 48) - 1), (value >> 48) & ((1 << 48) - 1),
                   (value >> 96) & 0xFFFF)


@dataclass
class Window:
    base: int = 0
    length: int = 0
    valid: bool = False
    reserved: int = 0

    def encode(self):
        return ((self.base & MASK64)
                | (self.length & ((1 << 43) - 1)) << 64
                | (self.reserved & ((1 << 20) - 1)) << 107
                | int(self.valid) << 127)

    @classmethod
    def decode(cls, value):
        return cls(value & MASK64, (value >> 64) & ((1 << 43) - 1),
                   bool(value >> 127 & 1), (value >> 107) & ((1 << 20) - 1))


def window_index(virtual):
    return (virtual >> 43) & 0x1F


def window_offset(virtual):
    return virtual & ((1 << 43) - 1)


@dataclass
class Translation:
    code: int
    source_bases: list = field(default_factory=list)
    destination_bases: list = field(default_factory=list)


def translate(descriptor, windows):
    """Check a descriptor against every host's windows, in reject code order."""
    if descriptor.source % CHUNK_BYTES or descriptor.destination % CHUNK_BYTES:
        return Translation(REJECT_ALIGN)
    if descriptor.count == 0:
        return Translation(REJECT_COUNT_ZERO)
    span = CHUNK_BYTES * descriptor.count

    bases = {}
    for code, virtual in ((REJECT_SOURCE, descriptor.source),
                          (REJECT_DESTINATION, descriptor.destination)):
        bases[code] = []
        offset = window_offset(virtual)
        for host in range(HOSTS):
            window = windows[host][window_index(virtual)]
            if not window.valid or offset + span > window.length:
                return Translation(code)
            bases[code].append(((window.base & ~0xFF) + offset) & MASK64)
    return Translation(0, bases[REJECT_SOURCE], bases[REJECT_DESTINATION])


# HEADERS

def make_tag(slot, channel, generation, epoch):
    return slot | channel << 5 | generation << 7 | epoch << 8


def read_request_header(address, tag):
    return (address & MASK64) | tag << 64 | CHUNK_BYTES << 74


def write_header(address, poisoned):
    return (address & MASK64) | BEAT_BYTES << 74 | 0b001 << 85 | int(poisoned) << 88


def completion_header(length, byte_count, lower_address, status=STATUS_SUCCESS,
                      poisoned=False, fmt=FMT_WITH_DATA, kind=TYPE_COMPLETION, tag=0):
    return ((length & 0x3FF)
            | int(poisoned) << 14
            | ((tag >> 8) & 1) << 19
            | ((tag >> 9) & 1) << 23
            | (kind & 0x1F) << 24
            | (fmt & 0x7) << 29
            | (byte_count & 0xFFF) << 32
            | (status & 0x7) << 45
            | (lower_address & 0x7F) << 64
            | (tag & 0xFF) << 72)


def header_tag(header):
    return ((header >> 72) & 0xFF) | ((header >> 19) & 1) << 8 | ((header >> 23) & 1) << 9


@dataclass
class Completion:
    """One completion a host sends for a read, in the order of its delay."""
    length: int
    byte_count: int
    lower_address: int
    beats: int
    position: int = 0          # memory beat of the first data word
    status: int = STATUS_SUCCESS
    poisoned: bool = False
    fmt: int = FMT_WITH_DATA
    kind: int = TYPE_COMPLETION
    tag_xor: int = 0
    delay: int = 100
    gate: int = 0
    start: int = 0             # cycles from the gate's release to the first beat
    gap: int = 0               # idle cycles between beats

    def header(self, tag=0):
        return completion_header(self.length, self.byte_count, self.lower_address,
                                 self.status, self.poisoned, self.fmt, self.kind, tag)


def data_completion(first, beats, delay=100, poisoned=False, gate=0, tag_xor=0, start=0,
                    gap=0):
    byte_count = CHUNK_BYTES - BEAT_BYTES * first
    return Completion(length=16 * beats, byte_count=byte_count,
                      lower_address=(CHUNK_BYTES - byte_count) % 128, beats=beats,
                      position=first, poisoned=poisoned, delay=delay, gate=gate,
                      tag_xor=tag_xor, start=start, gap=gap)


def unsuccessful_completion(byte_count, status=STATUS_UR, delay=100, gate=0, start=0):
    return Completion(length=0, byte_count=byte_count,
                      lower_address=(CHUNK_BYTES - byte_count) % 128, beats=1,
                      status=status, fmt=FMT_NO_DATA, delay=delay, gate=gate, start=start)


def is_malformed(completion):
    byte_count = completion.byte_count
    length = completion.length
    if completion.kind != TYPE_COMPLETION or completion.fmt != FMT_WITH_DATA:
        return True
    if byte_count == 0 or byte_count > CHUNK_BYTES or byte_count % BEAT_BYTES:
        return True
    if completion.lower_address != (CHUNK_BYTES - byte_count) % 128:
        return True
    if length == 0 or length % 16 or length // 16 > byte_count // BEAT_BYTES:
        return True
    return False


@dataclass
class Landing:
    position: int
    poisoned: bool
    source_position: int       # memory beat whose data it carries


@dataclass
class Outcome:
    landings: list = field(default_factory=list)
    top_drops: int = 0
    channel_drops: int = 0
    unsuccessful: int = 0


def place(completion):
    """Beats a completion makes at the west station, or the number it drops there."""
    xor = completion.tag_xor
    if xor & ~0x380:
        raise SpecificationGap("a completion for another slot or channel has no fixed outcome")
    outcome = Outcome()
    if xor & 0x300:
        if completion.status != STATUS_SUCCESS:
            raise SpecificationGap("whether a dropped unsuccessful completion counts is not said")
        outcome.top_drops = completion.beats
        return outcome

    if completion.status != STATUS_SUCCESS:
        valid_count = (completion.byte_count in (64, 128, 192, 256)
                       and completion.fmt == FMT_NO_DATA
                       and completion.kind == TYPE_COMPLETION
                       and completion.beats == 1)
        if not valid_count or xor:
            raise SpecificationGap("unsuccessful completion outside the stated rules")
        first = (CHUNK_BYTES - completion.byte_count) // BEAT_BYTES
        outcome.landings = [Landing(p, True, p) for p in range(first, BEATS)]
        outcome.unsuccessful = 1
        return outcome

    if is_malformed(completion):
        outcome.top_drops = completion.beats
        return outcome
    if completion.beats != completion.length // 16:
        raise SpecificationGap("a well-formed completion is sent as Length/16 beats")
    first = (CHUNK_BYTES - completion.byte_count) // BEAT_BYTES
    outcome.landings = [Landing(first + k, completion.poisoned,
                                (completion.position + k) % BEATS)
                        for k in range(completion.beats)]
    if xor & 0x080:
        outcome.channel_drops = len(outcome.landings)
        outcome.landings = []
    return outcome


def send_order(completions):
    """Gated completions follow the others, because a gate opens only after they are sent."""
    order = sorted(range(len(completions)),
                   key=lambda i: (completions[i].gate != 0, completions[i].delay, i))
    return [completions[i] for i in order]


def land_host(completions):
    """Landings of one host for one chunk, with its drop and unsuccessful counts.

    A beat for a position the host has already landed is dropped in the channel,
    whether the chunk is still open or its slot has been released. Cases must send
    such a beat before the slot can be used twice more, or it could match again."""
    landed = {}
    total = Outcome()
    for completion in send_order(completions):
        outcome = place(completion)
        total.top_drops += outcome.top_drops
        total.channel_drops += outcome.channel_drops
        total.unsuccessful += outcome.unsuccessful
        for landing in outcome.landings:
            if landing.position in landed:
                total.channel_drops += 1
            else:
                landed[landing.position] = landing
    if sorted(landed) != list(range(BEATS)):
        raise SpecificationGap("a chunk that never lands every beat never closes")
    total.landings = [landed[p] for p in range(BEATS)]
    return total


def default_completions():
    return [data_completion(0, BEATS)]


# HOST MEMORY

class HostMemory:
    """Source regions of each host; regions may point at the same words."""

    def __init__(self):
        self.regions = []      # (host, base, words array [n, 16])

    def add(self, host, base, words):
        words = np.asarray(words, dtype=np.uint32).reshape(-1, VALUES)
        for other_host, other_base, other in self.regions:
            if other_host == host and other_base < base + BEAT_BYTES * len(words) \
                    and base < other_base + BEAT_BYTES * len(other):
                raise ValueError("host memory regions overlap")
        self.regions.append((host, base, words))

    def beat(self, host, address):
        for region_host, base, words in self.regions:
            if region_host == host and base <= address < base + BEAT_BYTES * len(words):
                return words[(address - base) // BEAT_BYTES]
        raise KeyError(f"host {host} has no memory at {address:#x}")


# ENGINE

@dataclass
class DescriptorRecord:
    index: int
    descriptor: Descriptor
    push_number: int
    segment: int
    translation: Translation = None
    first_chunk: int = 0
    optional: bool = False
    translated: bool = False   # model has fixed its windows
    confirmed: bool = False    # a read or its finish proves it has been translated

    @property
    def code(self):
        return self.translation.code

    @property
    def write_beats(self):
        return BEATS * self.descriptor.count if self.code == 0 else 0


@dataclass
class ReadRecord:
    index: int
    descriptor: int
    chunk: int
    addresses: list
    channel: int
    optional: bool = False


@dataclass
class Register:
    """Expected response of a ring read."""
    data: int = 0
    mask: int = 0xFFFFFFFF
    error: bool = False
    returned: bool = False
    stale: int = STALE_NONE


@dataclass
class BeatResult:
    descriptor: int
    chunk: int
    beat: int
    addresses: list
    poisoned: bool
    candidates: list
    optional: bool


@dataclass
class Segment:
    """Engine state between two core resets."""
    number: int
    epoch: int
    pushes: int = 0
    chunks: int = 0
    done_confirmed: int = 0
    descriptors: list = field(default_factory=list)


class Engine:
    def __init__(self):
        self.windows = [[Window() for _ in range(WINDOWS)] for _ in range(HOSTS)]
        self.memory = HostMemory()
        self.descriptors = []
        self.reads = []
        self.plans = {}        # (descriptor, chunk, host) -> [Completion]
        self.ecc = {}          # (descriptor, chunk, beat) -> double flag
        self.segments = []
        self.epoch = 0
        self._results = {}
        self.core_reset(joint=True)

    # RESETS

    def core_reset(self, joint=False):
        if self.segments:
            segment = self.segments[-1]
            for record in segment.descriptors[segment.done_confirmed:]:
                record.optional = True
                for read in self.reads:
                    if read.descriptor == record.index:
                        read.optional = True
        self.epoch = 0 if joint else (self.epoch + 1) % 4
        self.segments.append(Segment(len(self.segments), self.epoch))
        self.run = False
        self.cpl_timeout = CPL_TIMEOUT_RESET
        self.egress_wait = [EGRESS_WAIT_RESET] * CHANNELS
        self.ecc_inject = [0] * CHANNELS
        self.held = []
        # Whether a core reset clears the staging registers is not stated.
        self.desc_stage = [None] * 4
        self.win_stage = [None] * 4

    def ring_reset(self):
        # The staging registers are treated as unknown after a ring reset as well.
        self.desc_stage = [None] * 4
        self.win_stage = [None] * 4

    @property
    def segment(self):
        return self.segments[-1]

    # DESCRIPTORS

    def _push(self):
        if any(word is None for word in self.desc_stage):
            raise ValueError("descriptor stage not written since the last reset")
        segment = self.segment
        queued = len(self.held) if not self.run else 0
        if queued >= QUEUE_ENTRIES:
            return True
        value = sum(word << (32 * i) for i, word in enumerate(self.desc_stage))
        record = DescriptorRecord(len(self.descriptors), Descriptor.decode(value),
                                  segment.pushes, segment.number)
        segment.pushes += 1
        segment.descriptors.append(record)
        self.descriptors.append(record)
        if self.run:
            self._translate(record)
        else:
            self.held.append(record)
        return False

    def _translate(self, record):
        record.translation = translate(record.descriptor, self.windows)
        record.translated = True
        if record.code:
            return
        segment = self.segment
        record.first_chunk = segment.chunks
        for chunk in range(record.descriptor.count):
            addresses = [base + CHUNK_BYTES * chunk
                         for base in record.translation.source_bases]
            channel = (segment.chunks + chunk) % CHANNELS
            self.reads.append(ReadRecord(len(self.reads), record.index, chunk,
                                         addresses, channel))
        segment.chunks += record.descriptor.count

    def confirm_translated(self, index):
        """Translation is in queue order, so every earlier descriptor is fixed too."""
        for record in self.segment.descriptors:
            if record.index <= index:
                if not record.translated:
                    raise ValueError("descriptor confirmed before the model translated it")
                record.confirmed = True

    def confirm_done(self, count):
        segment = self.segment
        if count > len(segment.descriptors):
            raise ValueError("more descriptors done than pushed")
        segment.done_confirmed = max(segment.done_confirmed, count)
        if count:
            self.confirm_translated(segment.descriptors[count - 1].index)

    def done_count(self, finished):
        """DONE_COUNT once exactly the given accepted descriptors of the segment have finished."""
        count = 0
        for record in self.segment.descriptors:
            if record.translation is None:
                raise ValueError("done count asked for while descriptors are held")
            if record.code == 0 and record.index not in finished:
                break
            count += 1
        return count

    def quiet(self):
        segment = self.segment
        return not self.held and segment.done_confirmed == len(segment.descriptors)

    # WINDOWS

    def _write_window(self, host, index):
        if any(word is None for word in self.win_stage):
            raise ValueError("window stage not written since the last reset")
        for record in self.segment.descriptors:
            if record.confirmed or not record.translated:
                continue
            if record.code in (REJECT_ALIGN, REJECT_COUNT_ZERO):
                continue
            used = (window_index(record.descriptor.source),
                    window_index(record.descriptor.destination))
            if index in used:
                raise SpecificationGap("window rewritten while a descriptor may be in translation")
        value = sum(word << (32 * i) for i, word in enumerate(self.win_stage))
        self.windows[host][index] = Window.decode(value)
        self._results.clear()

    # RING WRITES

    def write(self, node, address, data):
        """Apply a ring write and return the expected error and return flags."""
        data &= 0xFFFFFFFF
        if node > 4:
            return Register(returned=True)
        if node == NODE_TOP:
            return self._write_top(address, data)
        channel = node - 1
        if address == REG_ECC_INJECT:
            self.ecc_inject[channel] = data
        elif address == REG_EGRESS_WAIT:
            self.egress_wait[channel] = data
        elif address not in (REG_ID, REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE,
                             REG_CHANNEL_DROP_COUNT, REG_CHANNEL_STATUS):
            return Register(error=True)
        return Register()

    def _write_top(self, address, data):
        if address == REG_CTRL:
            if data & ~1:
                raise SpecificationGap("CTRL bits above bit 0 are not defined")
            self.run = bool(data & 1)
            if self.run:
                for record in self.held:
                    self._translate(record)
                self.held = []
        elif REG_DESC_STAGE <= address < REG_DESC_STAGE + 4:
            self.desc_stage[address - REG_DESC_STAGE] = data
        elif address == REG_DESC_PUSH:
            return Register(error=self._push())
        elif REG_WIN_STAGE <= address < REG_WIN_STAGE + 4:
            self.win_stage[address - REG_WIN_STAGE] = data
        elif address == REG_WIN_WRITE:
            self._write_window((data >> 5) & 3, data & 0x1F)
        elif address == REG_WIN_READ:
            value = self.windows[(data >> 5) & 3][data & 0x1F].encode()
            self.win_stage = [(value >> (32 * i)) & 0xFFFFFFFF for i in range(4)]
        elif address == REG_CPL_TIMEOUT:
            self.cpl_timeout = data
        elif address not in (REG_ID, REG_STATUS, REG_DONE_COUNT, REG_REJECT_COUNT,
                             REG_LAST_REJECT, REG_DROP_COUNT, REG_POISON_COUNT,
                             REG_UNSUCCESS_COUNT):
            return Register(error=True)
        return Register()

    # RING READS

    def read(self, node, address):
        """Expected response of a ring read; mask 0 where the value depends on timing."""
        if node > 4:
            return Register(returned=True)
        if node == NODE_TOP:
            return self._read_top(address)
        return self._read_channel(node - 1, address)

    def _read_top(self, address):
        quiet = self.quiet()
        counters = self.counters() if quiet else None
        if address == REG_ID:
            return Register(ID_TOP)
        if address == REG_CTRL:
            return Register(int(self.run))
        if address == REG_STATUS:
            mask = STATUS_EPOCH
            value = self.epoch << 17
            if quiet:
                mask |= STATUS_QUEUED | STATUS_IN_FLIGHT
            return Register(value, mask)
        if REG_DESC_STAGE <= address < REG_DESC_STAGE + 4:
            word = self.desc_stage[address - REG_DESC_STAGE]
            return Register(word or 0, 0 if word is None else 0xFFFFFFFF)
        if REG_WIN_STAGE <= address < REG_WIN_STAGE + 4:
            word = self.win_stage[address - REG_WIN_STAGE]
            mask = WIN_STAGE_MASK[address - REG_WIN_STAGE]
            return Register((word or 0) & mask, 0 if word is None else mask)
        if address == REG_CPL_TIMEOUT:
            return Register(self.cpl_timeout)
        names = {REG_DONE_COUNT: "done", REG_REJECT_COUNT: "reject",
                 REG_LAST_REJECT: "last_reject", REG_DROP_COUNT: "drop",
                 REG_POISON_COUNT: "poison", REG_UNSUCCESS_COUNT: "unsuccess"}
        if address in names:
            stale = STALE_TOP if address == REG_DROP_COUNT else STALE_NONE
            if counters is None:
                return Register(0, 0, stale=stale)
            return Register(counters[names[address]], stale=stale)
        if address in (REG_DESC_PUSH, REG_WIN_WRITE, REG_WIN_READ):
            raise SpecificationGap("a read of a write-only register is not defined")
        return Register(0, error=True)

    def _read_channel(self, channel, address):
        quiet = self.quiet()
        counters = self.counters() if quiet else None
        if address == REG_ID:
            return Register(ID_CHANNEL + channel)
        if address == REG_ECC_INJECT:
            armed = self.ecc_inject[channel] & 1
            # The slot in bits 8:4 is the engine's choice, so only the other fields are compared.
            return Register(self.ecc_inject[channel], 0 if armed or not quiet else 0xFFFFFE0F)
        if address == REG_EGRESS_WAIT:
            return Register(self.egress_wait[channel])
        names = {REG_ECC_CORRECTED: "corrected", REG_ECC_UNCORRECTABLE: "uncorrectable",
                 REG_CHANNEL_DROP_COUNT: "channel_drop", REG_CHANNEL_STATUS: "open"}
        if address in names:
            stale = STALE_CHANNEL if address == REG_CHANNEL_DROP_COUNT else STALE_NONE
            if counters is None:
                return Register(0, 0, stale=stale)
            return Register(counters[names[address]][channel], stale=stale)
        return Register(0, error=True)

    # PLANS AND ERRORS

    def read_of(self, descriptor, chunk):
        for read in self.reads:
            if read.descriptor == descriptor and read.chunk == chunk:
                return read
        raise KeyError((descriptor, chunk))

    def plan(self, descriptor, chunk, host, completions):
        self.plans[(descriptor, chunk, host)] = list(completions)
        self._results.clear()

    def arm_ecc(self, descriptor, chunk, beat, word, bit, double):
        """Record an injection whose corrupted word is read once before it is rewritten.

        That holds when only the beat's last landing is left, or when the next update
        reads the word and the one after it takes a forward."""
        read = self.read_of(descriptor, chunk)
        self.ecc[(descriptor, chunk, beat)] = double
        value = 1 | int(double) << 1 | beat << 2 | word << 9 | bit << 12
        self.ecc_inject[read.channel] = value & ~1
        self._results.clear()
        return read, value

    # RESULTS

    def chunk_result(self, descriptor, chunk):
        key = (descriptor, chunk)
        if key not in self._results:
            self._results[key] = self._chunk_result(descriptor, chunk)
        return self._results[key]

    def _chunk_result(self, descriptor, chunk):
        record = self.descriptors[descriptor]
        read = self.read_of(descriptor, chunk)
        values = np.zeros((HOSTS, BEATS, VALUES), dtype=np.uint32)
        poison = np.zeros(BEATS, dtype=bool)
        drops = {"top": 0, "channel": 0, "unsuccess": 0}
        for host in range(HOSTS):
            completions = self.plans.get((descriptor, chunk, host), default_completions())
            outcome = land_host(completions)
            drops["top"] += outcome.top_drops
            drops["channel"] += outcome.channel_drops
            drops["unsuccess"] += outcome.unsuccessful
            for landing in outcome.landings:
                address = read.addresses[host] + BEAT_BYTES * landing.source_position
                values[host, landing.position] = self.memory.beat(host, address)
                poison[landing.position] |= landing.poisoned

        beats = []
        for beat in range(BEATS):
            double = self.ecc.get((descriptor, chunk, beat))
            poisoned = bool(poison[beat]) or double is True
            candidates = [] if poisoned else sum_candidates(values[:, beat])
            addresses = [base + CHUNK_BYTES * chunk + BEAT_BYTES * beat
                         for base in record.translation.destination_bases]
            beats.append(BeatResult(descriptor, chunk, beat, addresses, poisoned,
                                    candidates, record.optional))
        return beats, drops

    def results(self):
        beats = []
        for record in self.descriptors:
            if record.translation is None or record.code:
                continue
            for chunk in range(record.descriptor.count):
                beats.extend(self.chunk_result(record.index, chunk)[0])
        return beats

    def counters(self, segment=None):
        """Counter values once every descriptor of the segment has finished."""
        segment = self.segment if segment is None else segment
        count = {"done": 0, "reject": 0, "last_reject": 0, "drop": 0, "poison": 0,
                 "unsuccess": 0, "corrected": [0] * CHANNELS,
                 "uncorrectable": [0] * CHANNELS, "channel_drop": [0] * CHANNELS,
                 "open": [0] * CHANNELS}
        for record in segment.descriptors:
            if record.translation is None:
                raise ValueError("counters asked for while descriptors are held")
            count["done"] += 1
            if record.code:
                count["reject"] += 1
                count["last_reject"] = (record.push_number % QUEUE_ENTRIES) | record.code << 8
                continue
            for chunk in range(record.descriptor.count):
                channel = (record.first_chunk + chunk) % CHANNELS
                beats, drops = self.chunk_result(record.index, chunk)
                count["drop"] += drops["top"]
                count["channel_drop"][channel] += drops["channel"]
                count["unsuccess"] += drops["unsuccess"]
                count["poison"] += sum(beat.poisoned for beat in beats)
                for beat in range(BEATS):
                    double = self.ecc.get((record.index, chunk, beat))
                    if double is True:
                        count["uncorrectable"][channel] += 1
                    elif double is False:
                        count["corrected"][channel] += 1
        for key in ("done", "reject", "drop", "poison", "unsuccess"):
            count[key] &= 0xFFFFFFFF
        return count
