# ===========================================================================
# stromac_model.py  Transaction-level reference model of Stromac-RMW
# ===========================================================================

import functools
from dataclasses import dataclass, field

# ---------------------------------------------------------------------------
# Sizes
# ---------------------------------------------------------------------------

BEAT_BITS = 128
BEAT_MASK = (1 << BEAT_BITS) - 1
SUBSECTOR_BEATS = 32
SUBSECTORS = 8
SECTOR_BEATS = SUBSECTOR_BEATS * SUBSECTORS
DESCRIPTOR_BITS = 96
SECTOR_KEY_BITS = 40
ROW_KEY_BITS = 32

# The base revision takes RAID-5 updates alone, the final revision RAID-6
# updates as well. Every function that differs takes the revision.
BASE = "base"
FINAL = "final"
REVISIONS = (BASE, FINAL)

OPCODE_RAID5 = 0
OPCODE_RAID6 = 1

REJECT_NONE = 0
REJECT_OPCODE = 1
REJECT_DRIVE_INDEX = 2
REJECT_RANGE = 3

KIND_DATA = 0
KIND_PARITY = 1
KIND_Q = 2

# ---------------------------------------------------------------------------
# Command descriptor
# ---------------------------------------------------------------------------

# name, low bit, width
DESCRIPTOR_FIELDS = (
    ("tag", 0, 8),
    ("first", 8, 3),
    ("count", 11, 3),
    ("opcode", 14, 2),
    ("drive", 16, 8),
    ("sector", 24, SECTOR_KEY_BITS),
    ("row", 64, ROW_KEY_BITS),
)


@dataclass(frozen=True)
class Command:
    """One command descriptor. ``count`` is the count-less-one field."""

    tag: int = 0
    first: int = 0
    count: int = 0
    opcode: int = OPCODE_RAID5
    drive: int = 0
    sector: int = 0
    row: int = 0

    def __post_init__(self):
        for name, _, width in DESCRIPTOR_FIELDS:
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise ValueError(f"{name} {value:#x} does not fit {width} bits")

    def encode(self):
        word = 0
        for name, low, _ in DESCRIPTOR_FIELDS:
            word |= getattr(self, name) << low
        return word

    @classmethod
    def decode(cls, word):
        if not 0 <= word < (1 << DESCRIPTOR_BITS):
            raise ValueError(f"descriptor {word:#x} is wider than 96 bits")
        values = {}
        for name, low, width in DESCRIPTOR_FIELDS:
            values[name] = (word >> low) & ((1 << width) - 1)
        return cls(**values)


def _check_revision(revision):
    if revision not in REVISIONS:
        raise ValueError(f"revision {revision!r} is not one of {REVISIONS}")


def is_raid6(command, revision=BASE):
    _check_revision(revision)
    return revision == FINAL and command.opcode == OPCODE_RAID6


def reject_code(command, revision=BASE):
    raid6 = is_raid6(command, revision)
    if command.opcode != OPCODE_RAID5 and not raid6:
        return REJECT_OPCODE
    if command.drive > (DRIVE_INDEX_LAST if raid6 else 0):
        return REJECT_DRIVE_INDEX
    if command.first + command.count > SUBSECTORS - 1:
        return REJECT_RANGE
    return REJECT_NONE


def valid_mask(command):
    mask = 0
    for subsector in range(command.first, command.first + command.count + 1):
        mask |= 1 << subsector
    return mask & ((1 << SUBSECTORS) - 1)


def host_beats(command, revision=BASE):
    if reject_code(command, revision) != REJECT_NONE:
        return 0
    return (command.count + 1) * SUBSECTOR_BEATS


def conflicts(first, second):
    return first.sector == second.sector or first.row == second.row


# ---------------------------------------------------------------------------
# Q arithmetic
# ---------------------------------------------------------------------------

# GF(2^8) with bit j of a byte as the coefficient of x^j
GF_POLYNOMIAL = 0x11D
GF_GENERATOR = 0x02
DRIVE_INDEX_LAST = 254
BEAT_BYTES = BEAT_BITS // 8


def gf_multiply(a, b):
    """Product of two bytes: the carry-less product reduced by the polynomial."""
    _check_range("factor", a, 8)
    _check_range("factor", b, 8)
    product = 0
    for bit in range(8):
        if b >> bit & 1:
            product ^= a << bit
    for bit in range(14, 7, -1):
        if product >> bit & 1:
            product ^= GF_POLYNOMIAL << (bit - 8)
    return product


def gf_power(exponent):
    """The generator raised to ``exponent``, by repeated multiplication."""
    if exponent < 0:
        raise ValueError(f"exponent {exponent} is negative")
    value = 1
    for _ in range(exponent):
        value = gf_multiply(value, GF_GENERATOR)
    return value


def q_coefficient(drive):
    """Multiplier g^i of drive index i in a RAID-6 update."""
    if not 0 <= drive <= DRIVE_INDEX_LAST:
        raise ValueError(f"drive index {drive} outside 0 to {DRIVE_INDEX_LAST}")
    return gf_power(drive)


@functools.lru_cache(maxsize=None)
def _products(coefficient):
    return bytes(gf_multiply(coefficient, value) for value in range(256))


def gf_scale(coefficient, beat):
    """Every byte of a beat (byte k is bits 8k+7:8k) multiplied by ``coefficient``."""
    _check_range("coefficient", coefficient, 8)
    if not 0 <= beat <= BEAT_MASK:
        raise ValueError(f"beat {beat:#x} is wider than 128 bits")
    products = _products(coefficient)
    scaled = bytes(products[value] for value in beat.to_bytes(BEAT_BYTES, "little"))
    return int.from_bytes(scaled, "little")


# ---------------------------------------------------------------------------
# Merge, parity and Q
# ---------------------------------------------------------------------------

def _check_sector(name, beats):
    if len(beats) != SECTOR_BEATS:
        raise ValueError(f"{name} has {len(beats)} beats, not {SECTOR_BEATS}")
    for beat in beats:
        if not 0 <= beat <= BEAT_MASK:
            raise ValueError(f"{name} beat {beat:#x} is wider than 128 bits")


def _check_host(command, host, revision):
    if reject_code(command, revision) != REJECT_NONE:
        raise ValueError("a rejected command makes no update")
    needed = host_beats(command, revision)
    if len(host) != needed:
        raise ValueError(f"command needs {needed} host beats, got {len(host)}")
    for staged in host:
        if not 0 <= staged <= BEAT_MASK:
            raise ValueError(f"host beat {staged:#x} is wider than 128 bits")


def update(command, host, old_data, old_parity, revision=BASE):
    """New data and new parity sectors of one accepted command."""
    _check_host(command, host, revision)
    _check_sector("old data", old_data)
    _check_sector("old parity", old_parity)

    mask = valid_mask(command)
    offset = command.first * SUBSECTOR_BEATS
    new_data = []
    new_parity = []
    for beat in range(SECTOR_BEATS):
        data = old_data[beat]
        parity = old_parity[beat]
        if mask >> (beat // SUBSECTOR_BEATS) & 1:
            staged = host[beat - offset]
            new_data.append(staged)
            new_parity.append(parity ^ staged ^ data)
        else:
            new_data.append(data)
            new_parity.append(parity)
    return new_data, new_parity


def update_q(command, host, old_data, old_q):
    """New Q sector of one accepted RAID-6 command (final revision)."""
    if not is_raid6(command, FINAL):
        raise ValueError("only a RAID-6 command makes a new Q sector")
    _check_host(command, host, FINAL)
    _check_sector("old data", old_data)
    _check_sector("old Q", old_q)

    coefficient = q_coefficient(command.drive)
    mask = valid_mask(command)
    offset = command.first * SUBSECTOR_BEATS
    new_q = []
    for beat in range(SECTOR_BEATS):
        if mask >> (beat // SUBSECTOR_BEATS) & 1:
            delta = host[beat - offset] ^ old_data[beat]
            new_q.append(old_q[beat] ^ gf_scale(coefficient, delta))
        else:
            new_q.append(old_q[beat])
    return new_q


def syndromes(sectors):
    """P and Q of a row from its data sectors, given by drive index."""
    parity = [0] * SECTOR_BEATS
    q = [0] * SECTOR_BEATS
    for drive, beats in sectors.items():
        _check_sector(f"data sector of drive {drive}", beats)
        coefficient = q_coefficient(drive)
        parity = [p ^ d for p, d in zip(parity, beats)]
        q = [s ^ gf_scale(coefficient, d) for s, d in zip(q, beats)]
    return parity, q


# ---------------------------------------------------------------------------
# Drive and command sequence
# ---------------------------------------------------------------------------

_STORE_NAMES = {KIND_DATA: "data sector", KIND_PARITY: "parity row", KIND_Q: "Q row"}


@dataclass
class Drive:
    """Data sectors by sector key, parity and Q sectors by row key."""

    data: dict = field(default_factory=dict)
    parity: dict = field(default_factory=dict)
    q: dict = field(default_factory=dict)

    def copy(self):
        return Drive({key: list(beats) for key, beats in self.data.items()},
                     {key: list(beats) for key, beats in self.parity.items()},
                     {key: list(beats) for key, beats in self.q.items()})

    def store(self, kind):
        if kind not in _STORE_NAMES:
            raise ValueError(f"sector kind {kind} is not stored on a drive")
        return {KIND_DATA: self.data, KIND_PARITY: self.parity, KIND_Q: self.q}[kind]

    def sector(self, kind, key):
        store = self.store(kind)
        if key not in store:
            raise KeyError(f"{_STORE_NAMES[kind]} {key:#x} has no contents")
        return store[key]


@dataclass
class Result:
    rejects: list
    new_sectors: list
    drive: Drive


def run(commands, host, drive, revision=BASE):
    """Apply the commands in acceptance order.

    ``host`` holds one list of beats per command, empty for a rejected one.
    The result lists, per command, its reject code and its output sectors in
    drive write order, (new data, new parity) or for a RAID-6 update (new
    data, new parity, new Q), or None, and gives the final drive without
    touching ``drive``.
    """
    if len(host) != len(commands):
        raise ValueError("host data must be given for every command")
    final = drive.copy()
    rejects = []
    new_sectors = []
    for command, beats in zip(commands, host):
        code = reject_code(command, revision)
        rejects.append(code)
        if code != REJECT_NONE:
            if beats:
                raise ValueError("a rejected command carries no host beats")
            new_sectors.append(None)
            continue
        old_data = final.sector(KIND_DATA, command.sector)
        old_parity = final.sector(KIND_PARITY, command.row)
        sectors = update(command, beats, old_data, old_parity, revision)
        if is_raid6(command, revision):
            old_q = final.sector(KIND_Q, command.row)
            sectors += (update_q(command, beats, old_data, old_q),)
            final.q[command.row] = sectors[2]
        final.data[command.sector] = sectors[0]
        final.parity[command.row] = sectors[1]
        new_sectors.append(sectors)
    return Result(rejects, new_sectors, final)


def used_keys(commands, revision=BASE):
    """(kind, key) of every accepted command, in order of first use."""
    keys = []
    for command in commands:
        if reject_code(command, revision) != REJECT_NONE:
            continue
        kinds = [(KIND_DATA, command.sector), (KIND_PARITY, command.row)]
        if is_raid6(command, revision):
            kinds.append((KIND_Q, command.row))
        for key in kinds:
            if key not in keys:
                keys.append(key)
    return keys


# ---------------------------------------------------------------------------
# Stream ports
# ---------------------------------------------------------------------------

KIND_FAILED = 3

KEPT = "kept"
DROPPED = "dropped"
DISCARDED = "discarded"


@dataclass
class Sector:
    """One expected input sector: a host transfer, or an old data or parity sector."""

    entry: int
    kind: int
    length: int
    beats: dict = field(default_factory=dict)
    ended: bool = False
    failed: bool = False


class StreamPort:
    """Expected sectors and beat checks of the host or drive read port.

    The host port checks TID alone (``check_kind`` false), the drive read
    port TID and TUSER. ``beat`` returns what the port does with one beat.
    """

    def __init__(self, check_kind=True):
        self.check_kind = check_kind
        self.reset()

    def reset(self):
        self.expected = []
        self.current = None
        self.position = 0
        self.discarding = False
        self.discarded = None
        self.spent = False

    def start(self, entry, host_length=None, raid6=False):
        """Add the sectors of a started entry, a host transfer when a length is given.

        A RAID-6 entry (final revision) adds its old Q sector to the drive
        read sectors.
        """
        _check_range("entry", entry, 8)
        if host_length is None:
            kinds = (KIND_DATA, KIND_PARITY, KIND_Q) if raid6 else (KIND_DATA, KIND_PARITY)
            sectors = [Sector(entry, kind, SECTOR_BEATS) for kind in kinds]
        elif raid6:
            raise ValueError("a host transfer has no Q sector")
        else:
            sectors = [Sector(entry, KIND_DATA, host_length)]
        if len({sector.entry for sector in self.expected} | {entry}) > 2:
            raise ValueError("at most two entries wait on a stream")
        self.expected.extend(sectors)
        return sectors

    def _matches(self, sector, tid, tuser):
        return sector.entry == tid and (not self.check_kind or sector.kind == tuser)

    def _discard(self, tid, tuser, last, spent):
        self.discarding = not last
        self.discarded = (tid, tuser if self.check_kind else 0)
        self.spent = spent

    def _end(self, sector, failed):
        sector.ended = True
        sector.failed = sector.failed or failed
        self.expected.remove(sector)
        if sector is self.current:
            self.current = None

    def beat(self, tid, tuser=0, last=False, data=0):
        # A discard takes the beats of one sector. A beat of another TID or
        # TUSER ends it and is a first beat. So does a beat that the first
        # expected sector matches while the discard has dropped nothing: a
        # later command on the index of a sector that lacked its TLAST. Once
        # it has dropped a beat, it drops the rest of a malformed sector
        # through its TLAST.
        if self.discarding:
            awaited = bool(self.expected) and self._matches(self.expected[0], tid, tuser)
            if self.discarded == (tid, tuser if self.check_kind else 0) and (self.spent or not awaited):
                self.discarding = not last
                self.spent = True
                return DISCARDED
            self.discarding = False

        # a beat of another sector ends the one under way and is a first beat
        if self.current is not None and not self._matches(self.current, tid, tuser):
            self._end(self.current, True)

        # first beat of a sector, dropped when no started entry awaits one
        if self.current is None:
            matched = [sector for sector in self.expected if self._matches(sector, tid, tuser)]
            if not matched:
                self._discard(tid, tuser, last, True)
                return DROPPED
            while self.expected[0] is not matched[0]:
                self._end(self.expected[0], True)
            self.current = matched[0]
            self.position = 0

        # beat of the sector under way
        sector = self.current
        sector.beats[self.position] = data
        final = self.position == sector.length - 1
        if last or final:
            self._end(sector, last != final)
            if final and not last:
                self._discard(tid, tuser, False, False)
        else:
            self.position += 1
        return KEPT


PARITY_SLOTS = 2
Q_SLOT = 1


def parity_slot(kind, busy):
    """Parity slot that the first beat of an old parity or old Q sector takes.

    ``busy`` gives each slot's state. Old parity takes the lowest free slot
    and old Q always the Q slot. None means that ``drd_tready`` stays low at
    that beat until the slot is free.
    """
    if len(busy) != PARITY_SLOTS:
        raise ValueError(f"{len(busy)} slot states, not {PARITY_SLOTS}")
    if kind == KIND_PARITY:
        free = [slot for slot in range(PARITY_SLOTS) if not busy[slot]]
        return free[0] if free else None
    if kind == KIND_Q:
        return None if busy[Q_SLOT] else Q_SLOT
    raise ValueError(f"sector kind {kind} takes no parity slot")


def done_status(host, old_data, old_parity, old_q=None):
    """Done status flags of an entry from its input sectors, old Q for RAID-6."""
    return ((STATUS_HOST if host.failed else 0)
            | (STATUS_OLD_DATA if old_data.failed else 0)
            | (STATUS_OLD_PARITY if old_parity.failed else 0)
            | (STATUS_OLD_Q if old_q is not None and old_q.failed else 0))


def output_kind(kind, last, failed):
    """TUSER of a drive write beat, given whether its entry has failed by then."""
    return KIND_FAILED if last and failed else kind


def update_partial(command, host, old_data, old_parity):
    """New sectors from the beats that arrived, as dicts by beat number.

    A beat that depends on a missing input beat is None.
    """
    mask = valid_mask(command)
    offset = command.first * SUBSECTOR_BEATS
    new_data = []
    new_parity = []
    for beat in range(SECTOR_BEATS):
        data = old_data.get(beat)
        parity = old_parity.get(beat)
        if mask >> (beat // SUBSECTOR_BEATS) & 1:
            staged = host.get(beat - offset)
            new_data.append(staged)
            if None in (staged, data, parity):
                new_parity.append(None)
            else:
                new_parity.append(parity ^ staged ^ data)
        else:
            new_data.append(data)
            new_parity.append(parity)
    return new_data, new_parity


def update_q_partial(command, host, old_data, old_q):
    """New Q sector from the beats that arrived, None where one is missing."""
    coefficient = q_coefficient(command.drive)
    mask = valid_mask(command)
    offset = command.first * SUBSECTOR_BEATS
    new_q = []
    for beat in range(SECTOR_BEATS):
        q = old_q.get(beat)
        if mask >> (beat // SUBSECTOR_BEATS) & 1:
            staged = host.get(beat - offset)
            data = old_data.get(beat)
            if None in (staged, data, q):
                q = None
            else:
                q ^= gf_scale(coefficient, staged ^ data)
        new_q.append(q)
    return new_q


# ---------------------------------------------------------------------------
# Completion messages
# ---------------------------------------------------------------------------

MESSAGE_VERDICT = 0
MESSAGE_START = 1
MESSAGE_DONE = 2

STATUS_HOST = 0x1
STATUS_OLD_DATA = 0x2
STATUS_OLD_PARITY = 0x4
STATUS_OLD_Q = 0x8


@dataclass(frozen=True)
class Message:
    kind: int
    entry: int
    tag: int
    sector_hit: int = 0
    row_hit: int = 0
    reject: int = 0
    status: int = 0
    spare: int = 0


def _check_range(name, value, width):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} {value:#x} does not fit {width} bits")


def encode_verdict(entry, tag, sector_hit=0, row_hit=0, reject=REJECT_NONE):
    _check_range("entry", entry, 8)
    _check_range("tag", tag, 8)
    _check_range("sector hit", sector_hit, 1)
    _check_range("row hit", row_hit, 1)
    _check_range("reject code", reject, 2)
    if reject != REJECT_NONE and entry != 0:
        raise ValueError("a rejecting verdict carries entry 0")
    return (MESSAGE_VERDICT << 30 | entry << 22 | tag << 14
            | sector_hit << 13 | row_hit << 12 | reject << 10)


def encode_start(entry, tag):
    _check_range("entry", entry, 8)
    _check_range("tag", tag, 8)
    return MESSAGE_START << 30 | entry << 22 | tag << 14


def _status_bits(revision):
    _check_revision(revision)
    return 4 if revision == FINAL else 3


def encode_done(entry, tag, status=0, revision=BASE):
    _check_range("entry", entry, 8)
    _check_range("tag", tag, 8)
    _check_range("status", status, _status_bits(revision))
    return MESSAGE_DONE << 30 | entry << 22 | tag << 14 | status << 10


def decode_message(word, revision=BASE):
    """Fields of a 32-bit message. ``spare`` holds every bit that must be zero."""
    _check_range("message", word, 32)
    status_mask = (1 << _status_bits(revision)) - 1
    kind = word >> 30
    entry = (word >> 22) & 0xFF
    tag = (word >> 14) & 0xFF
    low = word & 0x3FFF
    if kind == MESSAGE_VERDICT:
        return Message(kind, entry, tag, sector_hit=(low >> 13) & 1,
                       row_hit=(low >> 12) & 1, reject=(low >> 10) & 0x3,
                       spare=low & 0x3FF)
    if kind == MESSAGE_START:
        return Message(kind, entry, tag, spare=low)
    if kind == MESSAGE_DONE:
        # status bit 13 is zero in the base revision
        return Message(kind, entry, tag, status=(low >> 10) & status_mask,
                       spare=low & ~(status_mask << 10))
    return Message(kind, entry, tag, spare=low)


# ---------------------------------------------------------------------------
# Completion order check
# ---------------------------------------------------------------------------

@dataclass
class _Progress:
    verdict: int = -1
    entry: int = -1
    start: int = -1
    done: int = -1


def check_completions(commands, messages, entries=128, statuses=None, complete=True,
                      revision=BASE):
    """Rule violations of an observed completion message sequence.

    ``messages`` are the 32-bit words in transfer order. ``statuses`` maps a
    command index to its expected done status (0 when absent). With
    ``complete`` false, commands still in flight at the end are not reported.
    """
    statuses = statuses or {}
    errors = []
    progress = [_Progress() for _ in commands]
    accepted = [reject_code(command, revision) == REJECT_NONE for command in commands]
    next_verdict = 0

    for position, word in enumerate(messages):
        message = decode_message(word, revision)
        where = f"message {position} ({word:08x})"
        if message.spare:
            errors.append(f"{where}: unused bits not zero")

        if message.kind == MESSAGE_VERDICT:
            if next_verdict >= len(commands):
                errors.append(f"{where}: verdict with no command left")
                continue
            index = next_verdict
            next_verdict += 1
            command = commands[index]
            state = progress[index]
            state.verdict = position
            if message.tag != command.tag:
                errors.append(f"{where}: verdict of command {index} has tag "
                              f"{message.tag:#x}, expected {command.tag:#x}")
            expected = reject_code(command, revision)
            if message.reject != expected:
                errors.append(f"{where}: command {index} reject code "
                              f"{message.reject}, expected {expected}")
            if expected != REJECT_NONE:
                if message.entry != 0:
                    errors.append(f"{where}: rejecting verdict with entry {message.entry}")
                continue
            if message.entry >= entries:
                errors.append(f"{where}: entry {message.entry} out of range")
            for other in range(index):
                held = progress[other]
                if accepted[other] and held.entry == message.entry and held.start < 0:
                    errors.append(f"{where}: entry {message.entry} given to command "
                                  f"{index} while command {other} has not started")
            state.entry = message.entry

        elif message.kind == MESSAGE_START:
            owners = [index for index in range(next_verdict)
                      if accepted[index] and progress[index].entry == message.entry
                      and progress[index].start < 0]
            if not owners:
                errors.append(f"{where}: start of entry {message.entry}, "
                              f"which no waiting command holds")
                continue
            index = owners[-1]
            state = progress[index]
            state.start = position
            if message.tag != commands[index].tag:
                errors.append(f"{where}: start of command {index} has tag {message.tag:#x}")
            for other in range(index):
                if accepted[other] and progress[other].entry == message.entry \
                        and progress[other].start >= 0 and progress[other].done < 0:
                    errors.append(f"{where}: entry {message.entry} started for command "
                                  f"{index} before command {other} is done")
            for other in range(index):
                if accepted[other] and conflicts(commands[other], commands[index]) \
                        and progress[other].done < 0:
                    errors.append(f"{where}: command {index} started before the done "
                                  f"of conflicting command {other}")

        elif message.kind == MESSAGE_DONE:
            owners = [index for index in range(next_verdict)
                      if accepted[index] and progress[index].entry == message.entry
                      and progress[index].start >= 0 and progress[index].done < 0]
            if not owners:
                errors.append(f"{where}: done of entry {message.entry}, "
                              f"which no started command holds")
                continue
            index = owners[0]
            state = progress[index]
            state.done = position
            if message.tag != commands[index].tag:
                errors.append(f"{where}: done of command {index} has tag {message.tag:#x}")
            expected = statuses.get(index, 0)
            if message.status != expected:
                errors.append(f"{where}: command {index} status {message.status:#x}, "
                              f"expected {expected:#x}")

        else:
            errors.append(f"{where}: message kind 3")

    # Hits need an earlier holder whose done follows the verdict
    for index, command in enumerate(commands):
        state = progress[index]
        if not accepted[index] or state.verdict < 0:
            continue
        message = decode_message(messages[state.verdict], revision)
        for hit, name, same in ((message.sector_hit, "sector",
                                 lambda other: other.sector == command.sector),
                                (message.row_hit, "row",
                                 lambda other: other.row == command.row)):
            if not hit:
                continue
            holders = [other for other in range(index)
                       if accepted[other] and same(commands[other])
                       and (progress[other].done < 0
                            or progress[other].done > state.verdict)]
            if not holders:
                errors.append(f"command {index}: {name} hit with no earlier "
                              f"{name} holder still in flight")

    if complete:
        if next_verdict < len(commands):
            errors.append(f"{len(commands) - next_verdict} verdicts missing")
        for index, state in enumerate(progress):
            if accepted[index] and state.verdict >= 0:
                if state.start < 0:
                    errors.append(f"command {index} never started")
                elif state.done < 0:
                    errors.append(f"command {index} never done")
    return errors


def legal_order(commands, order):
    """True when ``order`` (command indexes) keeps every conflicting pair in acceptance order."""
    seen = []
    for index in order:
        for earlier in seen:
            if earlier > index and conflicts(commands[earlier], commands[index]):
                return False
        seen.append(index)
    return True


# ---------------------------------------------------------------------------
# Update interval figures
# ---------------------------------------------------------------------------

def update_interval(done_cycles, pairs=False):
    """Mean number of cycles between consecutive done messages.

    With ``pairs`` the mean is taken over an even number of intervals, so
    over whole RAID-5 and RAID-6 pairs of an alternating run. The last done
    message is left out when the number of intervals is odd.
    """
    cycles = list(done_cycles)
    if any(later <= earlier for earlier, later in zip(cycles, cycles[1:])):
        raise ValueError("done cycles must rise")
    intervals = len(cycles) - 1
    if pairs:
        intervals -= intervals % 2
    if intervals < 1:
        raise ValueError("too few done messages for an interval")
    return (cycles[intervals] - cycles[0]) / intervals


# ---------------------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------------------

RING_BITS = 41
RING_MASK = (1 << RING_BITS) - 1

RING_IDLE = 0
RING_DONE = 1
RING_BUSY = 2
RING_ABORTED = 3


def encode_request(address, write=False, data=0):
    _check_range("address", address, 8)
    _check_range("write data", data, 32)
    return int(bool(write)) << 40 | address << 32 | data


def decode_request(frame):
    _check_range("frame", frame, RING_BITS)
    return (frame >> 32) & 0xFF, bool(frame >> 40), frame & 0xFFFFFFFF


def encode_result(status, data=0):
    _check_range("status", status, 2)
    _check_range("read data", data, 32)
    if status != RING_DONE and data != 0:
        raise ValueError("only a done result carries read data")
    return status << 32 | data


def decode_result(frame):
    """Status and read data of a result frame. Non-zero spare bits raise."""
    _check_range("frame", frame, RING_BITS)
    if frame >> 34:
        raise ValueError(f"result frame {frame:#x} has bits 40:34 set")
    return (frame >> 32) & 0x3, frame & 0xFFFFFFFF


def frame_bits(frame):
    """Bits of a frame in shift order, bit 0 first, for ring_si or from ring_so."""
    _check_range("frame", frame, RING_BITS)
    return [(frame >> bit) & 1 for bit in range(RING_BITS)]


def bits_frame(bits):
    if len(bits) != RING_BITS:
        raise ValueError(f"a frame has {RING_BITS} bits, got {len(bits)}")
    frame = 0
    for position, bit in enumerate(bits):
        frame |= (bit & 1) << position
    return frame


# ---------------------------------------------------------------------------
# Core registers
# ---------------------------------------------------------------------------

REG_ID = 0x00
REG_CONFIG = 0x01
REG_SCRATCH = 0x02
REG_IN_USE = 0x04
REG_DONE_COUNT = 0x05
REG_REJECT_COUNT = 0x06
REG_ERROR_COUNT = 0x07

ID_VALUE = 0x524D0100
ID_VALUE_FINAL = 0x524D0200


class Registers:
    """Core registers as seen through the ring, updated by block events."""

    def __init__(self, entries=128, revision=BASE):
        if not 64 <= entries <= 160:
            raise ValueError(f"ENTRIES {entries} outside 64 to 160")
        _check_revision(revision)
        self.entries = entries
        self.identity = ID_VALUE_FINAL if revision == FINAL else ID_VALUE
        self.reset()

    def reset(self):
        self.scratch = 0
        self.in_use = 0
        self.done_count = 0
        self.reject_count = 0
        self.error_count = 0

    def read(self, address):
        _check_range("address", address, 8)
        values = {
            REG_ID: self.identity,
            REG_CONFIG: self.entries,
            REG_SCRATCH: self.scratch,
            REG_IN_USE: self.in_use,
            REG_DONE_COUNT: self.done_count,
            REG_REJECT_COUNT: self.reject_count,
            REG_ERROR_COUNT: self.error_count,
        }
        return values.get(address, 0)

    def write(self, address, data):
        _check_range("address", address, 8)
        _check_range("write data", data, 32)
        if address == REG_SCRATCH:
            self.scratch = data

    def access(self, request):
        """Perform one request frame and return the done result frame."""
        address, write, data = decode_request(request)
        if write:
            self.write(address, data)
            return encode_result(RING_DONE, 0)
        return encode_result(RING_DONE, self.read(address))

    # block events
    def verdict(self, reject):
        if reject != REJECT_NONE:
            self.reject_count = (self.reject_count + 1) & 0xFFFFFFFF
        else:
            self.in_use += 1

    def release(self, status=0):
        if self.in_use == 0:
            raise ValueError("release with no entry held")
        self.in_use -= 1
        self.done_count = (self.done_count + 1) & 0xFFFFFFFF
        if status:
            self.error_count = (self.error_count + 1) & 0xFFFFFFFF
