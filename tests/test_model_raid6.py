# ===========================================================================
# test_model_raid6.py  Reference model checks of the RAID-6 update
# ===========================================================================

import pathlib
import random
import sys

import pytest

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import stromac_model as model

CASES = ROOT / "tests" / "cases"
SECTOR = model.SECTOR_BEATS
FINAL = model.FINAL
RAID6 = model.OPCODE_RAID6


def random_sector(generator):
    return [generator.getrandbits(128) for _ in range(SECTOR)]


def bytes_of(beat):
    return list(beat.to_bytes(16, "little"))


# ---------------------------------------------------------------------------
# GF(2^8) with polynomial 0x11D
# ---------------------------------------------------------------------------

# Products and powers typed in from the exponent and logarithm tables of
# GF(2^8) with polynomial 0x11D and generator 2.
@pytest.mark.parametrize("a, b, product", [
    (0x02, 0x80, 0x1D),
    (0x80, 0x02, 0x1D),
    (0x80, 0x80, 0x13),
    (0x03, 0x03, 0x05),
    (0x1D, 0x02, 0x3A),
    (0x8E, 0x02, 0x01),
    (0xFF, 0xFF, 0xE2),
    (0x00, 0xA7, 0x00),
    (0x01, 0xA7, 0xA7),
])
def test_products_from_tables(a, b, product):
    assert model.gf_multiply(a, b) == product


@pytest.mark.parametrize("exponent, power", [
    (0, 0x01), (1, 0x02), (7, 0x80), (8, 0x1D), (9, 0x3A), (12, 0xCD),
    (25, 0x03), (100, 0x11), (175, 0xFF), (254, 0x8E), (255, 0x01),
])
def test_generator_powers_from_tables(exponent, power):
    assert model.gf_power(exponent) == power


def test_polynomial_is_not_the_aes_one():
    # {57} x {83} is {c1} under the AES polynomial 0x11B
    assert model.gf_multiply(0x57, 0x83) != 0xC1


def test_generator_powers_are_distinct_over_the_drive_range():
    powers = [model.gf_power(i) for i in range(model.DRIVE_INDEX_LAST + 1)]
    assert len(set(powers)) == 255
    assert 0 not in powers
    assert model.gf_power(255) == model.gf_power(0)
    assert [model.q_coefficient(i) for i in range(255)] == powers
    for drive in (-1, 255, 256):
        with pytest.raises(ValueError):
            model.q_coefficient(drive)


def test_field_laws():
    generator = random.Random(17)
    for _ in range(500):
        a, b, c = (generator.randrange(256) for _ in range(3))
        assert model.gf_multiply(a, b) == model.gf_multiply(b, a)
        assert model.gf_multiply(a, b ^ c) == model.gf_multiply(a, b) ^ model.gf_multiply(a, c)
        assert model.gf_multiply(model.gf_multiply(a, b), c) == \
            model.gf_multiply(a, model.gf_multiply(b, c))
    # every non-zero byte has an inverse
    for a in range(1, 256):
        assert sum(model.gf_multiply(a, b) == 1 for b in range(256)) == 1
    with pytest.raises(ValueError):
        model.gf_multiply(0x100, 1)


def test_scale_acts_on_each_byte_alone():
    # byte 0 (bits 7:0) 0x80, byte 5 0x01, byte 15 (bits 127:120) 0xFF
    beat = 0xFF << 120 | 0x01 << 40 | 0x80
    scaled = model.gf_scale(0x02, beat)
    assert scaled == 0xE3 << 120 | 0x02 << 40 | 0x1D
    assert model.gf_scale(0x01, beat) == beat
    assert model.gf_scale(0x00, beat) == 0

    generator = random.Random(23)
    for _ in range(50):
        coefficient = generator.randrange(256)
        beat = generator.getrandbits(128)
        expected = [model.gf_multiply(coefficient, value) for value in bytes_of(beat)]
        assert bytes_of(model.gf_scale(coefficient, beat)) == expected
    with pytest.raises(ValueError):
        model.gf_scale(2, 1 << 128)


# ---------------------------------------------------------------------------
# Descriptor checks of the final revision
# ---------------------------------------------------------------------------

@pytest.mark.parametrize("fields, base, final", [
    (dict(), 0, 0),
    (dict(opcode=RAID6), 1, 0),
    (dict(opcode=RAID6, drive=1), 1, 0),
    (dict(opcode=RAID6, drive=254), 1, 0),
    (dict(opcode=RAID6, drive=255), 1, 2),
    (dict(opcode=RAID6, drive=255, first=7, count=7), 1, 2),
    (dict(opcode=RAID6, drive=100, first=7, count=1), 1, 3),
    (dict(drive=1), 2, 2),
    (dict(drive=254), 2, 2),
    (dict(opcode=2), 1, 1),
    (dict(opcode=3, drive=255), 1, 1),
    (dict(first=4, count=4), 3, 3),
])
def test_reject_codes_by_revision(fields, base, final):
    command = model.Command(**fields)
    assert model.reject_code(command) == base
    assert model.reject_code(command, model.BASE) == base
    assert model.reject_code(command, FINAL) == final


def test_revision_is_checked():
    with pytest.raises(ValueError):
        model.reject_code(model.Command(), "raid6")


def test_every_descriptor_outside_raid6_keeps_its_base_code():
    for opcode in range(4):
        for drive in (0, 1, 77, 254, 255):
            for first, count in ((0, 0), (3, 4), (4, 4), (7, 7)):
                command = model.Command(opcode=opcode, drive=drive, first=first, count=count)
                if opcode != RAID6:
                    assert model.reject_code(command, FINAL) == model.reject_code(command)


# ---------------------------------------------------------------------------
# RAID-6 update
# ---------------------------------------------------------------------------

def test_raid6_update_by_hand():
    # drive 8 has the coefficient 0x1D
    command = model.Command(first=1, count=0, opcode=RAID6, drive=8)
    ones = int.from_bytes(bytes([0x01] * 16), "little")
    host = [ones] * 32
    old_data = [0] * SECTOR
    old_q = [0x5A] * SECTOR
    new_q = model.update_q(command, host, old_data, old_q)
    assert new_q[31] == 0x5A
    assert new_q[32] == 0x5A ^ int.from_bytes(bytes([0x1D] * 16), "little")
    assert new_q[63] == new_q[32]
    assert new_q[64] == 0x5A

    # drive 1, a delta of 0x80 in the top byte only
    command = model.Command(first=0, count=0, opcode=RAID6, drive=1)
    host = [0x80 << 120] * 32
    new_q = model.update_q(command, host, [0] * SECTOR, [0] * SECTOR)
    assert new_q[0] == 0x1D << 120
    assert new_q[32] == 0


def test_raid6_data_and_parity_follow_raid5():
    generator = random.Random(29)
    for _ in range(10):
        first = generator.randrange(8)
        count = generator.randrange(8 - first)
        raid5 = model.Command(first=first, count=count)
        raid6 = model.Command(first=first, count=count, opcode=RAID6,
                              drive=generator.randrange(255))
        host = [generator.getrandbits(128) for _ in range(model.host_beats(raid5))]
        old_data, old_parity = random_sector(generator), random_sector(generator)
        assert model.update(raid6, host, old_data, old_parity, FINAL) == \
            model.update(raid5, host, old_data, old_parity)


@pytest.mark.parametrize("drive", range(model.DRIVE_INDEX_LAST + 1))
def test_raid6_update_keeps_the_row_syndromes(drive):
    """A row of data drives whose P and Q are recomputed in full after the update."""
    generator = random.Random(1000 + drive)
    others = generator.sample([i for i in range(255) if i != drive], 2)
    data = {index: random_sector(generator) for index in [drive] + others}

    def syndromes():
        parity = [0] * SECTOR
        q = [0] * SECTOR
        for index, sector in data.items():
            coefficient = model.gf_power(index)
            parity = [p ^ d for p, d in zip(parity, sector)]
            q = [s ^ model.gf_scale(coefficient, d) for s, d in zip(q, sector)]
        return parity, q

    old_parity, old_q = syndromes()
    first = generator.randrange(8)
    command = model.Command(first=first, count=generator.randrange(8 - first),
                            opcode=RAID6, drive=drive, sector=1, row=2)
    host = [generator.getrandbits(128) for _ in range(model.host_beats(command, FINAL))]
    drive_before = model.Drive({1: data[drive]}, {2: old_parity}, {2: old_q})
    result = model.run([command], [host], drive_before, FINAL)

    new_data, new_parity, new_q = result.new_sectors[0]
    data[drive] = new_data
    assert (new_parity, new_q) == syndromes()
    assert result.drive.q[2] == new_q and result.drive.data[1] == new_data
    assert drive_before.q[2] == old_q

    mask = model.valid_mask(command)
    for beat in range(SECTOR):
        if not mask >> (beat // 32) & 1:
            assert new_q[beat] == old_q[beat]


def test_raid6_update_checks_inputs():
    command = model.Command(opcode=RAID6, drive=3)
    sector = [0] * SECTOR
    with pytest.raises(ValueError):
        model.update_q(model.Command(), [0] * 32, sector, sector)
    with pytest.raises(ValueError):
        model.update_q(model.Command(opcode=RAID6, drive=255), [0] * 32, sector, sector)
    with pytest.raises(ValueError):
        model.update_q(command, [0] * 31, sector, sector)
    with pytest.raises(ValueError):
        model.update_q(command, [0] * 32, sector, sector[:-1])
    with pytest.raises(ValueError):
        model.update(command, [0] * 32, sector, sector)
    with pytest.raises(KeyError):
        model.run([command], [[0] * 32], model.Drive({0: sector}, {0: sector}), FINAL)


def test_mixed_run_and_keys():
    generator = random.Random(31)
    commands = [
        model.Command(tag=1, first=0, count=1, opcode=RAID6, drive=4, sector=10, row=20),
        model.Command(tag=2, first=2, count=0, sector=11, row=20),
        model.Command(tag=3, first=0, count=0, opcode=RAID6, drive=255, sector=10, row=20),
        model.Command(tag=4, first=7, count=0, opcode=RAID6, drive=0, sector=11, row=20),
    ]
    drive = model.Drive({10: random_sector(generator), 11: random_sector(generator)},
                        {20: random_sector(generator)}, {20: random_sector(generator)})
    host = [[generator.getrandbits(128) for _ in range(model.host_beats(c, FINAL))]
            for c in commands]
    result = model.run(commands, host, drive, FINAL)

    assert result.rejects == [0, 0, 2, 0]
    assert [None if s is None else len(s) for s in result.new_sectors] == [3, 2, None, 3]
    assert model.used_keys(commands, FINAL) == [
        (model.KIND_DATA, 10), (model.KIND_PARITY, 20), (model.KIND_Q, 20), (model.KIND_DATA, 11)]
    assert model.used_keys(commands) == [(model.KIND_DATA, 11), (model.KIND_PARITY, 20)]

    # the RAID-5 update leaves Q alone, and the last RAID-6 update builds on the first
    first_q = result.new_sectors[0][2]
    expected = model.update_q(commands[3], host[3], result.new_sectors[1][0], first_q)
    assert result.new_sectors[3][2] == expected
    assert result.drive.q[20] == expected

    with pytest.raises(ValueError):
        model.Drive().store(model.KIND_FAILED)


def test_final_revision_keeps_raid5_results():
    """Without RAID-6 commands both revisions give the same results."""
    for name in ("directed", "random"):
        lines = (CASES / name / "cmds.hex").read_text().split()
        commands = [model.Command.decode(int(line, 16)) for line in lines]
        commands = [c for c in commands if c.opcode != RAID6]
        generator = random.Random(37)
        drive = model.Drive()
        for kind, key in model.used_keys(commands):
            drive.store(kind)[key] = random_sector(generator)
        host = [[generator.getrandbits(128) for _ in range(model.host_beats(c))] for c in commands]
        assert model.used_keys(commands, FINAL) == model.used_keys(commands)
        assert model.run(commands, host, drive, FINAL) == model.run(commands, host, drive)


def test_partial_q_update_marks_dependent_beats():
    generator = random.Random(41)
    command = model.Command(first=1, count=1, opcode=RAID6, drive=200)
    host = [generator.getrandbits(128) for _ in range(64)]
    old_data, old_q = random_sector(generator), random_sector(generator)
    full = model.update_q(command, host, old_data, old_q)
    as_dict = lambda beats: dict(enumerate(beats))
    assert model.update_q_partial(command, as_dict(host), as_dict(old_data), as_dict(old_q)) == full

    new_q = model.update_q_partial(command, as_dict(host[:40]), as_dict(old_data),
                                   as_dict(old_q[:150]))
    for beat in range(SECTOR):
        merged = 32 <= beat < 96
        known = beat < 150 and (not merged or beat - 32 < 40)
        assert (new_q[beat] is not None) == known, beat
        if known:
            assert new_q[beat] == full[beat]


# ---------------------------------------------------------------------------
# Streams and messages of the final revision
# ---------------------------------------------------------------------------

A = 5
B = 9


def send(port, entry, kind, length, last_at=None, wrong=None):
    last_at = length - 1 if last_at is None else last_at
    outcomes = []
    for beat in range(length):
        tid, tuser = (wrong or {}).get(beat, (entry, kind))
        outcomes.append(port.beat(tid, tuser, beat == last_at, data=beat))
    return outcomes


def test_raid6_entry_expects_three_sectors():
    port = model.StreamPort()
    sectors = port.start(A, raid6=True) + port.start(B)
    assert [(s.entry, s.kind) for s in sectors] == [(A, 0), (A, 1), (A, 2), (B, 0), (B, 1)]
    for entry, kind in ((A, 0), (A, 1), (A, 2), (B, 0), (B, 1)):
        assert send(port, entry, kind, SECTOR) == [model.KEPT] * SECTOR
    assert all(s.ended and not s.failed for s in sectors)
    with pytest.raises(ValueError):
        port.start(A, host_length=32, raid6=True)


def test_q_sector_for_a_raid5_entry_is_dropped():
    port = model.StreamPort()
    sectors = port.start(A) + port.start(B, raid6=True)
    send(port, A, 0, SECTOR)
    send(port, A, 1, SECTOR)
    # A has no Q sector, and B's Q is not due before its data and parity
    assert send(port, A, 2, SECTOR) == [model.DROPPED] + [model.DISCARDED] * (SECTOR - 1)
    assert not any(s.failed for s in sectors)
    for kind in (0, 1, 2):
        assert send(port, B, kind, SECTOR) == [model.KEPT] * SECTOR
    assert all(s.ended and not s.failed for s in sectors)


def test_stray_q_sector_is_dropped_while_no_started_entry_waits():
    """A Q sector for a RAID-5 entry after that entry's own sectors."""
    port = model.StreamPort()
    port.start(A)
    send(port, A, 0, SECTOR)
    send(port, A, 1, SECTOR)
    assert send(port, A, 2, SECTOR) == [model.DROPPED] + [model.DISCARDED] * (SECTOR - 1)

    # A RAID-6 command takes the same index, and its own sectors are kept
    sectors = port.start(A, raid6=True)
    for kind in (0, 1, 2):
        assert send(port, A, kind, SECTOR) == [model.KEPT] * SECTOR
    assert not any(s.failed for s in sectors)

    # the stray sector still streams in when that command starts
    port = model.StreamPort()
    assert port.beat(A, 2, False, data=0) == model.DROPPED
    sectors = port.start(A, raid6=True)
    assert send(port, A, 2, SECTOR - 1) == [model.DISCARDED] * (SECTOR - 1)
    for kind in (0, 1, 2):
        assert send(port, A, kind, SECTOR) == [model.KEPT] * SECTOR
    assert not any(s.failed for s in sectors)


@pytest.mark.parametrize("kind, busy, slot", [
    (model.KIND_PARITY, (False, False), 0),
    (model.KIND_PARITY, (True, False), 1),
    (model.KIND_PARITY, (False, True), 0),
    (model.KIND_PARITY, (True, True), None),
    (model.KIND_Q, (False, False), 1),
    (model.KIND_Q, (True, False), 1),
    # the RAID-6 entry's own old parity holds the Q slot: old Q waits
    (model.KIND_Q, (False, True), None),
    (model.KIND_Q, (True, True), None),
])
def test_parity_slot_binding(kind, busy, slot):
    assert model.parity_slot(kind, busy) == slot


def test_parity_slot_binding_checks_inputs():
    with pytest.raises(ValueError):
        model.parity_slot(model.KIND_DATA, (False, False))
    with pytest.raises(ValueError):
        model.parity_slot(model.KIND_Q, (False,))


@pytest.mark.parametrize("fault", ["skipped", "early tlast", "wrong tid", "missing tlast"])
def test_failed_q_sector_sets_its_own_flag(fault):
    port = model.StreamPort()
    sectors = port.start(A, raid6=True) + port.start(B)
    send(port, A, 0, SECTOR)
    send(port, A, 1, SECTOR)
    if fault == "skipped":
        send(port, B, 0, SECTOR)
    elif fault == "early tlast":
        send(port, A, 2, SECTOR, last_at=99)
    elif fault == "wrong tid":
        send(port, A, 2, SECTOR, wrong={10: (B, 2)})
    else:
        send(port, A, 2, SECTOR, last_at=-1)
        assert send(port, B, 0, SECTOR) == [model.KEPT] * SECTOR
    host = model.Sector(A, 0, 32)
    assert model.done_status(host, *sectors[:3]) == model.STATUS_OLD_Q
    assert sectors[2].ended and sectors[2].failed
    assert not sectors[3].failed


def test_done_status_of_the_final_revision():
    word = model.encode_done(0x12, 0x34, model.STATUS_OLD_Q | model.STATUS_HOST, revision=FINAL)
    assert word == 0x848D2400
    message = model.decode_message(word, FINAL)
    assert (message.status, message.spare) == (0x9, 0)
    assert model.decode_message(word).spare != 0
    with pytest.raises(ValueError):
        model.encode_done(0, 0, model.STATUS_OLD_Q)
    assert model.output_kind(model.KIND_Q, True, True) == model.KIND_FAILED
    assert model.output_kind(model.KIND_Q, False, True) == model.KIND_Q


def test_completion_check_of_the_final_revision():
    v, s = model.encode_verdict, model.encode_start
    d = lambda entry, tag, status=0: model.encode_done(entry, tag, status, revision=FINAL)
    commands = [model.Command(tag=1, opcode=RAID6, drive=9, sector=1, row=1),
                model.Command(tag=2, opcode=RAID6, drive=255, sector=2, row=2),
                model.Command(tag=3, sector=3, row=1)]
    words = [v(0, 1), v(0, 2, reject=2), v(1, 3, 0, 1), s(0, 1), d(0, 1, 8), s(1, 3), d(1, 3)]
    assert model.check_completions(commands, words, statuses={0: 8}, revision=FINAL) == []
    assert model.check_completions(commands, words, statuses={0: 8})
    assert model.check_completions(commands, words, revision=FINAL)


def test_identity_register_of_the_final_revision():
    assert model.Registers().read(model.REG_ID) == 0x524D0100
    assert model.Registers(revision=FINAL).read(model.REG_ID) == 0x524D0200
    with pytest.raises(ValueError):
        model.Registers(revision="next")


# ---------------------------------------------------------------------------
# Update interval figures
# ---------------------------------------------------------------------------

def alternating_done_cycles(updates, raid6_first):
    """Done cycles of a block that takes exactly 512 or 768 cycles per update."""
    cycles = [1000]
    for update in range(1, updates):
        raid6 = (update % 2 == 0) == raid6_first
        cycles.append(cycles[-1] + (768 if raid6 else 512))
    return cycles


@pytest.mark.parametrize("updates", [32, 33, 65])
@pytest.mark.parametrize("raid6_first", [False, True])
def test_mixed_interval_over_whole_pairs(updates, raid6_first):
    done = alternating_done_cycles(updates, raid6_first)
    assert model.update_interval(done, pairs=True) == 640


def test_mixed_interval_over_consecutive_dones_misses_the_goal():
    assert round(model.update_interval(alternating_done_cycles(32, False)), 1) == 644.1
    assert round(model.update_interval(alternating_done_cycles(32, True)), 1) == 635.9
    assert model.update_interval(alternating_done_cycles(33, False)) == 640


def test_update_interval_of_one_kind():
    done = [100 + 768 * k for k in range(33)]
    assert model.update_interval(done) == model.update_interval(done, pairs=True) == 768
    with pytest.raises(ValueError):
        model.update_interval([5])
    with pytest.raises(ValueError):
        model.update_interval([5, 600], pairs=True)
    with pytest.raises(ValueError):
        model.update_interval([5, 5, 600])


# ---------------------------------------------------------------------------
# Committed RAID-6 case
# ---------------------------------------------------------------------------

def read_hex(path, digits):
    lines = path.read_text().split("\n")
    assert lines[-1] == ""
    for line in lines[:-1]:
        assert len(line) == digits and all(ch in "0123456789abcdef" for ch in line), line
    return [int(line, 16) for line in lines[:-1]]


def load_case(name):
    folder = CASES / name
    commands_count, keys_count, beats_count = read_hex(folder / "meta.hex", 8)
    commands = [model.Command.decode(word) for word in read_hex(folder / "cmds.hex", 24)]
    beats = read_hex(folder / "host.hex", 32)
    keys = read_hex(folder / "keys.hex", 12)
    before = read_hex(folder / "before.hex", 32)
    assert len(commands) == commands_count
    assert len(keys) == keys_count and len(beats) == beats_count

    drive = model.Drive()
    for index, word in enumerate(keys):
        kind, key = word >> 40, word & ((1 << 40) - 1)
        assert key not in drive.store(kind)
        drive.store(kind)[key] = before[index * SECTOR:(index + 1) * SECTOR]
    host = []
    position = 0
    for command in commands:
        count = model.host_beats(command, FINAL)
        host.append(beats[position:position + count])
        position += count
    assert position == beats_count
    return commands, host, drive, keys


def test_raid6_case_agrees_with_model():
    folder = CASES / "raid6"
    assert sum(p.stat().st_size for p in folder.iterdir()) < 300_000

    commands, host, drive, keys = load_case("raid6")
    rejects = read_hex(folder / "rejects.hex", 1)
    after = read_hex(folder / "after.hex", 32)
    assert rejects == [model.reject_code(c, FINAL) for c in commands]
    assert len(commands) <= 256 and len(keys) <= 64 and len(host) == len(commands)
    assert sum(len(beats) for beats in host) <= 8192

    result = model.run(commands, host, drive, FINAL)
    for index, word in enumerate(keys):
        kind, key = word >> 40, word & ((1 << 40) - 1)
        assert result.drive.sector(kind, key) == after[index * SECTOR:(index + 1) * SECTOR]
    assert model.used_keys(commands, FINAL) == [(w >> 40, w & ((1 << 40) - 1)) for w in keys]


def row_layout(commands):
    """Row of every data sector, and the drive index of those in RAID-6 updates."""
    rows = {}
    indexes = {}
    for command in commands:
        if model.reject_code(command, FINAL) != 0:
            continue
        assert rows.setdefault(command.sector, command.row) == command.row, command
        if command.opcode == RAID6:
            assert indexes.setdefault(command.sector, command.drive) == command.drive, command
    return rows, indexes


def syndrome_faults(rows, indexes, q_rows, before, after):
    """Beats in which a row's change of P or Q is not the syndrome of its data change.

    The change of P must be the XOR of the changes of the row's data
    sectors, and in a row that keeps Q the change of Q must be their sum
    scaled by each drive's g^i.
    """
    faults = {}
    for row in set(rows.values()):
        members = [sector for sector, member_row in rows.items() if member_row == row]
        changes = {sector: [b ^ a for b, a in zip(before.data[sector], after.data[sector])]
                   for sector in members}
        parity = [0] * SECTOR
        for change in changes.values():
            parity = [p ^ c for p, c in zip(parity, change)]
        stored = [b ^ a for b, a in zip(before.parity[row], after.parity[row])]
        faults[(model.KIND_PARITY, row)] = sum(p != s for p, s in zip(parity, stored))
        if row in q_rows:
            _, q = model.syndromes({indexes[sector]: changes[sector] for sector in members})
            stored = [b ^ a for b, a in zip(before.q[row], after.q[row])]
            faults[(model.KIND_Q, row)] = sum(p != s for p, s in zip(q, stored))
    return {key: count for key, count in faults.items() if count}


def test_syndromes_by_hand():
    generator = random.Random(43)
    sectors = {0: random_sector(generator), 5: random_sector(generator)}
    parity, q = model.syndromes(sectors)
    assert parity == [a ^ b for a, b in zip(sectors[0], sectors[5])]
    assert q == [a ^ model.gf_scale(model.gf_power(5), b) for a, b in zip(sectors[0], sectors[5])]
    assert model.syndromes({}) == ([0] * SECTOR, [0] * SECTOR)
    with pytest.raises(ValueError):
        model.syndromes({255: sectors[0]})


def test_raid6_case_keeps_every_row_consistent():
    commands, host, drive, _ = load_case("raid6")
    result = model.run(commands, host, drive, FINAL)
    rows, indexes = row_layout(commands)
    q_rows = set(drive.q)
    for sector, row in rows.items():
        if row in q_rows:
            assert sector in indexes
    for command in commands:
        if model.reject_code(command, FINAL) == 0 and command.row in q_rows:
            assert command.opcode == RAID6, command
    assert syndrome_faults(rows, indexes, q_rows, drive, result.drive) == {}


def test_raid5_update_of_a_q_row_leaves_q_stale():
    """One RAID-5 update of one sub-sector among the RAID-6 updates of a row."""
    commands, host, drive, _ = load_case("raid6")
    rows, indexes = row_layout(commands)
    q_rows = set(drive.q)
    sector = next(s for s in indexes if rows[s] in q_rows)
    stray = model.Command(tag=0x99, first=4, count=0, sector=sector, row=rows[sector])
    generator = random.Random(47)
    commands = commands[:3] + [stray] + commands[3:]
    host = host[:3] + [[generator.getrandbits(128) for _ in range(32)]] + host[3:]
    result = model.run(commands, host, drive, FINAL)
    assert syndrome_faults(rows, indexes, q_rows, drive, result.drive) == \
        {(model.KIND_Q, rows[sector]): 32}


def test_raid6_case_coverage():
    commands, _, _, _ = load_case("raid6")
    raid6 = [c for c in commands if c.opcode == RAID6 and model.reject_code(c, FINAL) == 0]
    raid5 = [c for c in commands if c.opcode == 0 and model.reject_code(c, FINAL) == 0]
    assert {0, 1, 2, 7, 8, 127, 128, 253, 254} <= {c.drive for c in raid6}
    assert len({c.row for c in raid6}) >= 2
    assert raid5 and not {c.row for c in raid5} & {c.row for c in raid6}
    assert any(c.count == 7 for c in raid6)
    sectors = [c.sector for c in raid6]
    assert max(sectors.count(s) for s in sectors) >= 3
    codes = [model.reject_code(c, FINAL) for c in commands]
    assert {1, 2, 3} <= set(codes)
    assert any(c.opcode == RAID6 and c.drive == 255 for c in commands)
    assert any(c.opcode == 0 and c.drive != 0 and code == 2 for c, code in zip(commands, codes))
