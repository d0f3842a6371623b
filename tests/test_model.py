# ===========================================================================
# test_model.py  Self-checks of the reference model
# ===========================================================================

import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import make_cases
import stromac_model as model

CASES = ROOT / "tests" / "cases"
SECTOR = model.SECTOR_BEATS


# ---------------------------------------------------------------------------
# Descriptor
# ---------------------------------------------------------------------------

def test_descriptor_fields():
    command = model.Command(tag=0xA5, first=3, count=2, opcode=1, drive=0x42,
                            sector=0x123456789A, row=0xCAFEF00D)
    word = (0xCAFEF00D << 64 | 0x123456789A << 24 | 0x42 << 16
            | 1 << 14 | 2 << 11 | 3 << 8 | 0xA5)
    assert command.encode() == word
    assert f"{word:024x}" == "cafef00d123456789a4253a5"
    assert model.Command.decode(word) == command


def test_descriptor_limits():
    with pytest.raises(ValueError):
        model.Command(first=8)
    with pytest.raises(ValueError):
        model.Command(sector=1 << 40)
    with pytest.raises(ValueError):
        model.Command.decode(1 << 96)


# ---------------------------------------------------------------------------
# Reject rules
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("fields, code", [
    (dict(), 0),
    (dict(first=0, count=7), 0),
    (dict(first=7, count=0), 0),
    (dict(first=4, count=3), 0),
    (dict(opcode=1), 1),
    (dict(opcode=2), 1),
    (dict(opcode=3), 1),
    (dict(drive=1), 2),
    (dict(drive=0xFF), 2),
    (dict(first=5, count=3), 3),
    (dict(first=7, count=7), 3),
    (dict(opcode=1, drive=1, first=7, count=7), 1),
    (dict(opcode=2, first=1, count=7), 1),
    (dict(drive=3, first=6, count=2), 2),
])
def test_reject_code(fields, code):
    assert model.reject_code(model.Command(**fields)) == code


def test_range_rule_exhaustive():
    for first in range(8):
        for count in range(8):
            command = model.Command(first=first, count=count)
            legal = first + count <= 7
            assert model.reject_code(command) == (0 if legal else 3)
            if legal:
                expected = sum(1 << s for s in range(first, first + count + 1))
                assert model.valid_mask(command) == expected
                assert model.host_beats(command) == (count + 1) * 32
            else:
                assert model.host_beats(command) == 0


# ---------------------------------------------------------------------------
# Merge and parity by hand
# ---------------------------------------------------------------------------

def test_single_subsector_by_hand():
    command = model.Command(first=1, count=0)
    host = [0x100 + h for h in range(32)]
    old_data = list(range(SECTOR))
    old_parity = [0xFF] * SECTOR
    new_data, new_parity = model.update(command, host, old_data, old_parity)

    assert new_data[0] == 0
    assert new_data[31] == 31
    assert new_data[32] == 0x100
    assert new_data[63] == 0x11F
    assert new_data[64] == 64
    assert new_parity[31] == 0xFF
    assert new_parity[32] == 0x1DF
    assert new_parity[33] == 0x1DF
    assert new_parity[63] == 0x1DF
    assert new_parity[64] == 0xFF


def test_two_subsectors_full_width_by_hand():
    ones = model.BEAT_MASK
    command = model.Command(first=6, count=1)
    host = [ones] * 32 + [0] * 32
    old_data = [0x0F0F0F0F_0F0F0F0F_0F0F0F0F_0F0F0F0F] * SECTOR
    old_parity = [0x00000000_00000000_00000000_00000001] * SECTOR
    new_data, new_parity = model.update(command, host, old_data, old_parity)

    assert new_data[191] == 0x0F0F0F0F_0F0F0F0F_0F0F0F0F_0F0F0F0F
    assert new_data[192] == ones
    assert new_data[224] == 0
    assert new_parity[191] == 1
    assert new_parity[192] == 0xF0F0F0F0_F0F0F0F0_F0F0F0F0_F0F0F0F1
    assert new_parity[255] == 0x0F0F0F0F_0F0F0F0F_0F0F0F0F_0F0F0F0E


def test_chain_by_hand():
    first = model.Command(tag=1, first=0, count=0, sector=5, row=9)
    second = model.Command(tag=2, first=0, count=1, sector=5, row=9)
    drive = model.Drive({5: [0x3] * SECTOR}, {9: [0x10] * SECTOR})
    result = model.run([first, second], [[0x5] * 32, [0x6] * 64], drive)

    data = result.drive.data[5]
    parity = result.drive.parity[9]
    assert data[0] == 0x6 and data[40] == 0x6 and data[64] == 0x3
    assert parity[0] == 0x10 ^ 0x3 ^ 0x6
    assert parity[40] == 0x10 ^ 0x3 ^ 0x6
    assert parity[64] == 0x10
    assert result.new_sectors[0][1][0] == 0x10 ^ 0x3 ^ 0x5
    assert drive.data[5][0] == 0x3


def test_update_checks_inputs():
    command = model.Command(first=0, count=0)
    sector = [0] * SECTOR
    with pytest.raises(ValueError):
        model.update(command, [0] * 31, sector, sector)
    with pytest.raises(ValueError):
        model.update(command, [1 << 128] * 32, sector, sector)
    with pytest.raises(ValueError):
        model.update(model.Command(opcode=1), [], sector, sector)
    with pytest.raises(KeyError):
        model.run([command], [[0] * 32], model.Drive({}, {0: sector}))
    with pytest.raises(ValueError):
        model.run([model.Command(drive=1)], [[0] * 32], model.Drive())


def test_rejected_command_changes_nothing():
    drive = model.Drive({0: [1] * SECTOR}, {0: [2] * SECTOR})
    commands = [model.Command(opcode=1), model.Command(drive=4), model.Command(first=4, count=4)]
    result = model.run(commands, [[], [], []], drive)
    assert result.rejects == [1, 2, 3]
    assert result.new_sectors == [None, None, None]
    assert result.drive == drive


# ---------------------------------------------------------------------------
# Parity identity
# ---------------------------------------------------------------------------

def test_stripe_parity_identity():
    generator = random.Random(11)
    stripes = {row: [generator.getrandbits(40) for _ in range(4)] for row in (3, 8)}
    drive = model.Drive()
    for row, sectors in stripes.items():
        parity = [0] * SECTOR
        for sector in sectors:
            beats = [generator.getrandbits(128) for _ in range(SECTOR)]
            drive.data[sector] = beats
            parity = [p ^ d for p, d in zip(parity, beats)]
        drive.parity[row] = parity

    commands = []
    host = []
    for index in range(60):
        row = generator.choice(list(stripes))
        first = generator.randrange(8)
        command = model.Command(tag=index, first=first, count=generator.randrange(8 - first),
                                sector=generator.choice(stripes[row]), row=row)
        commands.append(command)
        host.append([generator.getrandbits(128) for _ in range(model.host_beats(command))])
    result = model.run(commands, host, drive)

    for row, sectors in stripes.items():
        total = list(result.drive.parity[row])
        for sector in sectors:
            total = [t ^ d for t, d in zip(total, result.drive.data[sector])]
        assert total == [0] * SECTOR
    for command, (new_data, new_parity) in zip(commands, result.new_sectors):
        assert len(new_data) == SECTOR and len(new_parity) == SECTOR


def test_update_delta_identity():
    generator = random.Random(5)
    for _ in range(20):
        first = generator.randrange(8)
        command = model.Command(first=first, count=generator.randrange(8 - first))
        host = [generator.getrandbits(128) for _ in range(model.host_beats(command))]
        old_data = [generator.getrandbits(128) for _ in range(SECTOR)]
        old_parity = [generator.getrandbits(128) for _ in range(SECTOR)]
        new_data, new_parity = model.update(command, host, old_data, old_parity)
        mask = model.valid_mask(command)
        for beat in range(SECTOR):
            assert new_parity[beat] ^ new_data[beat] == old_parity[beat] ^ old_data[beat]
            if not mask >> (beat // 32) & 1:
                assert new_data[beat] == old_data[beat]


# ---------------------------------------------------------------------------
# Order
# ---------------------------------------------------------------------------

def test_order_of_independent_commands_is_free():
    generator = random.Random(3)
    commands = [model.Command(tag=i, first=0, count=0, sector=i % 3, row=10 + i % 2)
                for i in range(6)]
    commands.append(model.Command(tag=6, first=2, count=1, sector=7, row=20))
    host = [[generator.getrandbits(128) for _ in range(model.host_beats(c))] for c in commands]
    drive = model.Drive({key: [generator.getrandbits(128) for _ in range(SECTOR)] for key in (0, 1, 2, 7)},
                        {key: [generator.getrandbits(128) for _ in range(SECTOR)] for key in (10, 11, 20)})
    reference = model.run(commands, host, drive).drive

    order = [6, 0, 1, 2, 3, 4, 5]
    assert model.legal_order(commands, order)
    reordered = model.run([commands[i] for i in order], [host[i] for i in order], drive).drive
    assert reordered == reference

    swapped = [3, 1, 2, 0, 4, 5, 6]
    assert not model.legal_order(commands, swapped)
    assert model.run([commands[i] for i in swapped], [host[i] for i in swapped], drive).drive != reference

    # A swap on a common row alone keeps the final parity but changes the emitted one
    swapped = [2, 1, 0, 3, 4, 5, 6]
    assert not model.legal_order(commands, swapped)
    result = model.run([commands[i] for i in swapped], [host[i] for i in swapped], drive)
    assert result.drive == reference
    assert result.new_sectors[0][1] != model.run(commands, host, drive).new_sectors[2][1]


# ---------------------------------------------------------------------------
# Completion messages
# ---------------------------------------------------------------------------

def test_message_encodings_by_hand():
    assert model.encode_verdict(5, 0xAB, sector_hit=1) == 0x016AE000
    assert model.encode_verdict(0, 0x33, reject=3) == 0x000CCC00
    assert model.encode_start(0x7F, 0x01) == 0x5FC04000
    assert model.encode_done(0x9F, 0xFF, status=5) == 0xA7FFD400
    assert model.encode_done(0, 0, status=model.STATUS_OLD_PARITY) == 0x80001000

    message = model.decode_message(0x016AE000)
    assert (message.kind, message.entry, message.tag) == (0, 5, 0xAB)
    assert (message.sector_hit, message.row_hit, message.reject) == (1, 0, 0)
    assert model.decode_message(0xA7FFD400).status == 5
    assert model.decode_message(0x80002000).spare != 0
    assert model.decode_message(0x40000001).spare != 0
    with pytest.raises(ValueError):
        model.encode_verdict(3, 0, reject=1)


def serial_messages(commands):
    words = []
    for command in commands:
        code = model.reject_code(command)
        words.append(model.encode_verdict(0, command.tag, reject=code))
        if code == 0:
            words.append(model.encode_start(0, command.tag))
            words.append(model.encode_done(0, command.tag))
    return words


def verdicts_first_messages(commands):
    """Every verdict first, then the latest runnable command each time."""
    words = []
    entries = {}
    accepted = [i for i, c in enumerate(commands) if model.reject_code(c) == 0]
    for index, command in enumerate(commands):
        code = model.reject_code(command)
        if code:
            words.append(model.encode_verdict(0, command.tag, reject=code))
            continue
        entries[index] = len(entries)
        earlier = [commands[i] for i in accepted if i < index]
        sector_hit = int(any(c.sector == command.sector for c in earlier))
        row_hit = int(any(c.row == command.row for c in earlier))
        words.append(model.encode_verdict(entries[index], command.tag, sector_hit, row_hit))
    waiting = list(accepted)
    while waiting:
        runnable = [i for i in waiting
                    if not any(j < i and model.conflicts(commands[j], commands[i]) for j in waiting)]
        index = runnable[-1]
        waiting.remove(index)
        words.append(model.encode_start(entries[index], commands[index].tag))
        words.append(model.encode_done(entries[index], commands[index].tag))
    return words


def case_commands(name):
    lines = (CASES / name / "cmds.hex").read_text().split()
    return [model.Command.decode(int(line, 16)) for line in lines]


@pytest.mark.parametrize("name", ["directed", "random"])
def test_legal_sequences_pass(name):
    commands = case_commands(name)
    assert model.check_completions(commands, serial_messages(commands)) == []
    assert model.check_completions(commands, verdicts_first_messages(commands)) == []


def test_illegal_sequences_fail():
    a = model.Command(tag=1, sector=4, row=1)
    b = model.Command(tag=2, sector=4, row=2)
    c = model.Command(tag=3, sector=5, row=3)
    v, s, d = model.encode_verdict, model.encode_start, model.encode_done
    commands = [a, b, c]

    legal = [v(0, 1), v(1, 2, 1, 0), v(2, 3), s(2, 3), s(0, 1), d(0, 1), d(2, 3), s(1, 2), d(1, 2)]
    assert model.check_completions(commands, legal) == []

    cases = {
        "conflict order": [v(0, 1), v(1, 2, 1, 0), v(2, 3), s(0, 1), s(1, 2), d(0, 1), d(1, 2), s(2, 3), d(2, 3)],
        "wrong tag": [v(0, 1), v(1, 9, 1, 0), v(2, 3), s(0, 1), d(0, 1), s(1, 2), d(1, 2), s(2, 3), d(2, 3)],
        "hit without holder": [v(0, 1), v(1, 2), v(2, 3, 0, 1), s(0, 1), d(0, 1), s(1, 2), d(1, 2), s(2, 3), d(2, 3)],
        "hit after done": [v(0, 1), s(0, 1), d(0, 1), v(1, 2, 1, 0), v(2, 3), s(1, 2), d(1, 2), s(2, 3), d(2, 3)],
        "entry reused": [v(0, 1), v(0, 2, 1, 0), v(2, 3), s(0, 1), d(0, 1), s(0, 2), d(0, 2), s(2, 3), d(2, 3)],
        "start before verdict": [v(0, 1), s(0, 1), d(0, 1), s(1, 2), v(1, 2), v(2, 3), d(1, 2), s(2, 3), d(2, 3)],
        "missing done": [v(0, 1), v(1, 2, 1, 0), v(2, 3), s(0, 1), d(0, 1), s(1, 2), d(1, 2), s(2, 3)],
        "error status": [v(0, 1), v(1, 2, 1, 0), v(2, 3), s(0, 1), d(0, 1, 2), s(1, 2), d(1, 2), s(2, 3), d(2, 3)],
        "kind 3": [v(0, 1), v(1, 2, 1, 0), v(2, 3), s(0, 1), d(0, 1), s(1, 2), d(1, 2), s(2, 3), d(2, 3), 0xC0000000],
        "entry range": [v(0, 1), v(1, 2, 1, 0), v(200, 3), s(0, 1), d(0, 1), s(1, 2), d(1, 2), s(200, 3), d(200, 3)],
    }
    for name, words in cases.items():
        assert model.check_completions(commands, words), name

    rejected = [model.Command(tag=7, opcode=2)]
    assert model.check_completions(rejected, [v(0, 7, reject=1)]) == []
    assert model.check_completions(rejected, [v(0, 7)])
    assert model.check_completions(rejected, [0x01C1C400])

    status = [v(0, 1), s(0, 1), d(0, 1, model.STATUS_HOST)]
    assert model.check_completions([a], status, statuses={0: model.STATUS_HOST}) == []
    assert model.check_completions([a], status[:2], complete=False) == []


# ---------------------------------------------------------------------------
# Register ring
# ---------------------------------------------------------------------------

def test_ring_frames_by_hand():
    request = model.encode_request(0x02, write=True, data=0xDEADBEEF)
    assert request == 0x102DEADBEEF
    assert model.decode_request(request) == (0x02, True, 0xDEADBEEF)
    bits = model.frame_bits(request)
    assert len(bits) == 41
    assert bits[:4] == [1, 1, 1, 1]
    assert bits[4:8] == [0, 1, 1, 1]
    assert bits[32:41] == [0, 1, 0, 0, 0, 0, 0, 0, 1]
    assert model.bits_frame(bits) == request

    assert model.encode_result(model.RING_DONE, 0x524D0100) == 0x1524D0100
    assert model.decode_result(0x2_00000000) == (model.RING_BUSY, 0)
    assert model.decode_result(0x3_00000000) == (model.RING_ABORTED, 0)
    with pytest.raises(ValueError):
        model.decode_result(1 << 34)
    with pytest.raises(ValueError):
        model.encode_result(model.RING_BUSY, 1)


def test_registers():
    registers = model.Registers(entries=128)
    read = lambda address: model.decode_result(registers.access(model.encode_request(address)))
    assert read(0x00) == (model.RING_DONE, 0x524D0100)
    assert read(0x01) == (model.RING_DONE, 128)
    assert read(0x02) == (model.RING_DONE, 0)

    assert registers.access(model.encode_request(0x02, True, 0x12345678)) == 0x1_00000000
    registers.access(model.encode_request(0x00, True, 0xFFFFFFFF))
    registers.access(model.encode_request(0x03, True, 0xFFFFFFFF))
    registers.access(model.encode_request(0x05, True, 0xFFFFFFFF))
    assert read(0x02) == (model.RING_DONE, 0x12345678)
    assert read(0x00)[1] == 0x524D0100
    assert read(0x03)[1] == 0
    assert read(0x05)[1] == 0
    assert read(0xFF)[1] == 0

    registers.verdict(0)
    registers.verdict(0)
    registers.verdict(2)
    assert read(0x04)[1] == 2
    registers.release(0)
    registers.release(model.STATUS_OLD_DATA)
    assert [read(a)[1] for a in (0x04, 0x05, 0x06, 0x07)] == [0, 2, 1, 1]

    registers.reset()
    assert [read(a)[1] for a in (0x02, 0x04, 0x05, 0x06, 0x07)] == [0, 0, 0, 0, 0]
    assert model.Registers(entries=64).read(0x01) == 64
    with pytest.raises(ValueError):
        model.Registers(entries=200)


# ---------------------------------------------------------------------------
# Stream ports
# ---------------------------------------------------------------------------

A = 5
B = 9


def send(port, entry, kind, length, last_at=None, wrong=None):
    """Send one sector; ``wrong`` maps a beat number to its (TID, TUSER)."""
    last_at = length - 1 if last_at is None else last_at
    outcomes = []
    for beat in range(length):
        tid, tuser = (wrong or {}).get(beat, (entry, kind))
        outcomes.append(port.beat(tid, tuser, beat == last_at, data=entry << 16 | kind << 12 | beat))
    return outcomes


def drive_port(*entries):
    port = model.StreamPort()
    sectors = {entry: port.start(entry) for entry in entries}
    return port, sectors


def flags(sectors):
    return [(sector.ended, sector.failed) for sector in sectors]


def test_clean_sectors_are_kept_in_order():
    port, sectors = drive_port(A, B)
    for entry in (A, B):
        assert send(port, entry, 0, SECTOR) == [model.KEPT] * SECTOR
        assert send(port, entry, 1, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A] + sectors[B]) == [(True, False)] * 4
    assert sorted(sectors[B][1].beats) == list(range(SECTOR))
    assert port.expected == [] and not port.discarding


def test_first_beat_of_a_later_sector_fails_those_ahead():
    port, sectors = drive_port(A, B)
    assert send(port, A, 1, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A]) == [(True, True), (True, False)]

    port, sectors = drive_port(A, B)
    send(port, B, 0, SECTOR)
    assert flags(sectors[A]) == [(True, True), (True, True)]
    assert flags(sectors[B]) == [(True, False), (False, False)]

    port, sectors = drive_port(A, B)
    send(port, B, 1, SECTOR)
    assert flags(sectors[A] + sectors[B]) == [(True, True)] * 3 + [(True, False)]
    assert model.done_status(model.Sector(B, 0, 32), *sectors[B]) == model.STATUS_OLD_DATA


@pytest.mark.parametrize("tid, tuser", [(A, 2), (A, 3), (B, 0), (0x7F, 0), (A, 1)])
def test_first_beat_matching_nothing_is_dropped_through_tlast(tid, tuser):
    port, sectors = drive_port(A, B)
    if (tid, tuser) == (A, 1):
        # the rest of a parity sector that has already failed
        send(port, A, 0, SECTOR)
        send(port, A, 1, 51, last_at=50, wrong={50: (0x7F, 1)})
        assert flags(sectors[A]) == [(True, False), (True, True)]
    elif (tid, tuser) == (B, 0):
        # the second entry's data sector is expected, so drop B's Q sector
        tuser = 2
    waiting = list(port.expected)
    outcomes = [port.beat(tid, tuser, beat == 40) for beat in range(41)]
    assert outcomes == [model.DROPPED] + [model.DISCARDED] * 40
    assert not port.discarding
    assert port.expected == waiting
    assert not any(sector.ended for sector in waiting)
    head = port.expected[0]
    assert send(port, head.entry, head.kind, SECTOR) == [model.KEPT] * SECTOR
    assert (head.ended, head.failed) == (True, False)


@pytest.mark.parametrize("stray, outcome, parity", [
    # B's old data, a later expected sector: A's parity fails, and B's data
    # fails at A's next beat
    ((B, 0), model.KEPT, (True, True)),
    # matches nothing, then A's next beat matches nothing either
    ((A, 2), model.DROPPED, (False, False)),
    # A's own parity, which fails at A's next beat
    ((A, 1), model.KEPT, (True, True)),
])
def test_beat_of_another_sector_ends_the_sector_and_is_a_first_beat(stray, outcome, parity):
    port, sectors = drive_port(A, B)
    outcomes = send(port, A, 0, SECTOR, wrong={77: stray})
    assert outcomes == ([model.KEPT] * 77 + [outcome, model.DROPPED]
                        + [model.DISCARDED] * (SECTOR - 79))
    assert flags(sectors[A]) == [(True, True), parity]
    assert sorted(sectors[A][0].beats) == list(range(77))
    if stray == (B, 0):
        assert flags(sectors[B]) == [(True, True), (False, False)]
        assert send(port, B, 1, SECTOR) == [model.KEPT] * SECTOR
    elif stray == (A, 2):
        assert send(port, A, 1, SECTOR) == [model.KEPT] * SECTOR
        assert flags(sectors[A] + sectors[B]) == [(True, True), (True, False), (False, False), (False, False)]
    else:
        assert send(port, A, 1, SECTOR) == [model.DROPPED] + [model.DISCARDED] * (SECTOR - 1)
        assert send(port, B, 0, SECTOR) == [model.KEPT] * SECTOR


def test_sector_cut_short_ends_at_the_first_beat_of_the_next():
    # old data cut after beat 199, its own old parity at once behind it
    port, sectors = drive_port(A, B)
    assert send(port, A, 0, 200, last_at=-1) == [model.KEPT] * 200
    assert send(port, A, 1, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A]) == [(True, True), (True, False)]
    assert model.done_status(model.Sector(A, 0, 32), *sectors[A]) == model.STATUS_OLD_DATA

    # old parity cut, the next entry's old data at once behind it
    port, sectors = drive_port(A, B)
    send(port, A, 0, SECTOR)
    assert send(port, A, 1, 200, last_at=-1) == [model.KEPT] * 200
    assert send(port, B, 0, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A] + sectors[B]) == [(True, False), (True, True), (True, False), (False, False)]

    # host transfer cut after beat 40
    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=64)[0]
    second = port.start(B, host_length=64)[0]
    assert send(port, A, 0, 41, last_at=-1) == [model.KEPT] * 41
    assert send(port, B, 0, 64) == [model.KEPT] * 64
    assert (first.ended, first.failed, second.ended, second.failed) == (True, True, True, False)


def test_later_command_on_the_index_of_a_transfer_without_tlast():
    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=64)[0]
    assert send(port, A, 0, 64, last_at=-1) == [model.KEPT] * 64
    assert (first.ended, first.failed) == (True, True)
    assert port.discarding

    # nothing more of the failed transfer comes, and the next command on
    # its index sends its own
    again = port.start(A, host_length=64)[0]
    assert send(port, A, 0, 64) == [model.KEPT] * 64
    assert (again.ended, again.failed) == (True, False)
    assert not port.discarding


def test_overlong_transfer_is_discarded_while_the_next_command_on_its_index_starts():
    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=64)[0]
    assert send(port, A, 0, 64, last_at=-1) == [model.KEPT] * 64
    assert send(port, A, 0, 10, last_at=-1) == [model.DISCARDED] * 10
    assert (first.ended, first.failed) == (True, True)

    # the entry completes and the next command gets its index while the
    # extra beats still come; they are dropped through their TLAST
    again = port.start(A, host_length=64)[0]
    assert send(port, A, 0, 64) == [model.DISCARDED] * 64
    assert not port.discarding and again.beats == {}
    assert send(port, A, 0, 64) == [model.KEPT] * 64
    assert (again.ended, again.failed) == (True, False)


def test_copy_of_a_sector_is_discarded_while_the_next_command_on_its_index_starts():
    port, sectors = drive_port(A)
    send(port, A, 0, SECTOR)
    send(port, A, 1, SECTOR)
    assert flags(sectors[A]) == [(True, False), (True, False)]

    # a second copy of the old data sector: its first beat matches nothing
    copy = send(port, A, 0, 20, last_at=-1)
    assert copy == [model.DROPPED] + [model.DISCARDED] * 19
    again = port.start(A)
    assert send(port, A, 0, SECTOR - 20) == [model.DISCARDED] * (SECTOR - 20)
    assert not port.discarding
    for kind in (0, 1):
        assert send(port, A, kind, SECTOR) == [model.KEPT] * SECTOR
    assert flags(again) == [(True, False), (True, False)]


def test_early_tlast_ends_the_sector_at_that_beat():
    port, sectors = drive_port(A, B)
    send(port, A, 0, SECTOR)
    assert send(port, A, 1, 101, last_at=100) == [model.KEPT] * 101
    assert flags(sectors[A]) == [(True, False), (True, True)]
    assert sorted(sectors[A][1].beats) == list(range(101))
    assert send(port, B, 0, SECTOR) == [model.KEPT] * SECTOR


def test_overlong_sector_is_discarded_to_its_tlast_and_the_port_stays_in_step():
    port, sectors = drive_port(A, B)
    outcomes = send(port, A, 0, 300)
    assert outcomes == [model.KEPT] * SECTOR + [model.DISCARDED] * 44
    assert flags(sectors[A]) == [(True, True), (False, False)]
    for entry, kind in ((A, 1), (B, 0), (B, 1)):
        assert send(port, entry, kind, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A] + sectors[B]) == [(True, True)] + [(True, False)] * 3


def test_missing_tlast_leaves_the_next_sector_alone():
    port, sectors = drive_port(A, B)
    send(port, A, 0, SECTOR, last_at=-1)
    assert send(port, A, 1, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A]) == [(True, True), (True, False)]
    assert model.done_status(model.Sector(A, 0, 32), *sectors[A]) == model.STATUS_OLD_DATA

    # the next sector on the stream is another entry's
    port, sectors = drive_port(A, B)
    send(port, A, 0, SECTOR)
    send(port, A, 1, SECTOR, last_at=-1)
    assert send(port, B, 0, SECTOR) == [model.KEPT] * SECTOR
    assert flags(sectors[A] + sectors[B]) == [(True, False), (True, True), (True, False), (False, False)]

    # host transfers
    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=32)[0]
    second = port.start(B, host_length=32)[0]
    send(port, A, 0, 32, last_at=-1)
    assert send(port, B, 0, 32) == [model.KEPT] * 32
    assert (first.failed, second.ended, second.failed) == (True, True, False)


def test_beats_with_no_sector_expected_are_dropped_and_reset_clears():
    port = model.StreamPort()
    outcomes = [port.beat(A, 0, beat == 9) for beat in range(10)]
    assert outcomes == [model.DROPPED] + [model.DISCARDED] * 9
    port.start(A)
    assert send(port, A, 0, 20) == [model.KEPT] * 20
    port.reset()
    assert port.expected == [] and port.current is None and not port.discarding
    assert port.beat(A, 0, False) == model.DROPPED


def test_rest_of_a_failed_sector_is_dropped_before_the_index_is_reused():
    port, sectors = drive_port(A)
    send(port, A, 0, SECTOR)
    assert send(port, A, 1, 101, last_at=100) == [model.KEPT] * 101
    assert flags(sectors[A]) == [(True, False), (True, True)]

    # beats 101 to 104 arrive with no entry waiting, and the DMA then
    # stops; the next command on the same index sends its own sectors
    assert send(port, A, 1, 4, last_at=-1) == [model.DROPPED] + [model.DISCARDED] * 3
    again = port.start(A)
    for kind in (0, 1):
        assert send(port, A, kind, SECTOR) == [model.KEPT] * SECTOR
    assert flags(again) == [(True, False), (True, False)]
    with pytest.raises(ValueError):
        for entry in (1, 2, 3):
            port.start(entry)


def test_host_port_checks_tid_and_length():
    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=64)[0]
    second = port.start(B, host_length=32)[0]
    assert send(port, B, 3, 32) == [model.KEPT] * 32
    assert (first.ended, first.failed, second.ended, second.failed) == (True, True, True, False)

    port = model.StreamPort(check_kind=False)
    first = port.start(A, host_length=64)[0]
    second = port.start(B, host_length=32)[0]
    assert send(port, A, 0, 70) == [model.KEPT] * 64 + [model.DISCARDED] * 6
    assert send(port, B, 0, 32) == [model.KEPT] * 32
    assert (first.failed, second.failed) == (True, False)


def test_failed_output_sector_marks_its_last_beat():
    assert model.output_kind(model.KIND_DATA, False, True) == model.KIND_DATA
    assert model.output_kind(model.KIND_DATA, True, False) == model.KIND_DATA
    assert model.output_kind(model.KIND_DATA, True, True) == model.KIND_FAILED
    assert model.output_kind(model.KIND_PARITY, True, True) == 3


def test_partial_update_marks_dependent_beats():
    generator = random.Random(3)
    command = model.Command(first=2, count=1)
    host = [generator.getrandbits(128) for _ in range(64)]
    old_data = [generator.getrandbits(128) for _ in range(SECTOR)]
    old_parity = [generator.getrandbits(128) for _ in range(SECTOR)]
    full = model.update(command, host, old_data, old_parity)
    as_dict = lambda beats: dict(enumerate(beats))
    assert model.update_partial(command, as_dict(host), as_dict(old_data),
                                as_dict(old_parity)) == full

    # host beats from 10 on, old data from 200 on and old parity from 100 on missing
    new_data, new_parity = model.update_partial(
        command, as_dict(host[:10]), as_dict(old_data[:200]), as_dict(old_parity[:100]))
    for beat in range(SECTOR):
        merged = 64 <= beat < 128
        data_known = (beat - 64 < 10) if merged else beat < 200
        parity_known = beat < 100 and (not merged or (beat - 64 < 10 and beat < 200))
        assert (new_data[beat] is not None) == data_known, beat
        assert (new_parity[beat] is not None) == parity_known, beat
        if data_known:
            assert new_data[beat] == full[0][beat]
        if parity_known:
            assert new_parity[beat] == full[1][beat]


# ---------------------------------------------------------------------------
# Committed cases
# ---------------------------------------------------------------------------

def test_cases_regenerate_exactly(tmp_path):
    make_cases.write_cases(tmp_path)
    made = sorted(p.relative_to(tmp_path) for p in tmp_path.rglob("*") if p.is_file())
    folders = {relative.parts[0] for relative in made}
    committed = sorted(p.relative_to(CASES) for p in CASES.rglob("*")
                       if p.is_file() and p.relative_to(CASES).parts[0] in folders)
    assert made == committed
    assert made, "no case files were generated"
    for relative in made:
        assert (tmp_path / relative).read_bytes() == (CASES / relative).read_bytes(), relative


def read_hex(path, digits):
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    for line in lines[:-1]:
        assert len(line) == digits and all(ch in "0123456789abcdef" for ch in line), line
    return [int(line, 16) for line in lines[:-1]]


@pytest.mark.parametrize("name", ["directed", "random"])
def test_case_files_agree_with_model(name):
    folder = CASES / name
    assert sum(p.stat().st_size for p in folder.iterdir()) < 300_000

    commands_count, keys_count, beats_count = read_hex(folder / "meta.hex", 8)
    commands = [model.Command.decode(word) for word in read_hex(folder / "cmds.hex", 24)]
    rejects = read_hex(folder / "rejects.hex", 1)
    beats = read_hex(folder / "host.hex", 32)
    keys = read_hex(folder / "keys.hex", 12)
    before = read_hex(folder / "before.hex", 32)
    after = read_hex(folder / "after.hex", 32)

    assert len(commands) == len(rejects) == commands_count
    assert len(keys) == keys_count
    assert len(beats) == beats_count
    assert len(before) == len(after) == keys_count * SECTOR
    assert rejects == [model.reject_code(c) for c in commands]

    drive = model.Drive()
    for index, word in enumerate(keys):
        kind, key = word >> 40, word & ((1 << 40) - 1)
        store = drive.data if kind == model.KIND_DATA else drive.parity
        assert kind in (model.KIND_DATA, model.KIND_PARITY)
        assert key not in store
        store[key] = before[index * SECTOR:(index + 1) * SECTOR]
        assert all(beat >> 96 == kind << 24 | index << 16 | b for b, beat in enumerate(store[key]))

    host = []
    position = 0
    for command in commands:
        count = model.host_beats(command)
        host.append(beats[position:position + count])
        position += count
    assert position == beats_count
    result = model.run(commands, host, drive)

    for index, word in enumerate(keys):
        kind, key = word >> 40, word & ((1 << 40) - 1)
        assert result.drive.sector(kind, key) == after[index * SECTOR:(index + 1) * SECTOR]
    assert [(k, key) for k, key in model.used_keys(commands)] == [(w >> 40, w & ((1 << 40) - 1)) for w in keys]


def test_directed_case_coverage():
    commands = case_commands("directed")
    accepted = [c for c in commands if model.reject_code(c) == 0]
    codes = {model.reject_code(c) for c in commands}
    assert codes == {0, 1, 2, 3}
    assert {c.count + 1 for c in accepted} == set(range(1, 9))
    assert {c.first for c in accepted} >= {0, 7}
    sectors = [c.sector for c in accepted]
    rows = [c.row for c in accepted]
    assert max(sectors.count(s) for s in sectors) >= 3
    assert max(rows.count(r) for r in rows) >= 3
    assert set(sectors) & set(rows)
    assert any(model.reject_code(model.Command(**{**c.__dict__, "opcode": 0})) != 0
               for c in commands if c.opcode)
