#!/usr/bin/env python3
# ===========================================================================
# make_cases.py  Writes the reference model's test cases
# ===========================================================================

import argparse
import dataclasses
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

import stromac_model as model

ROOT = pathlib.Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"
COMMAND = "python3 model/make_cases.py"
RANDOM_SEED = 7
RANDOM_COMMANDS = 40
RAID6_SEED = 61
RAID6_RANDOM_COMMANDS = 14

# ---------------------------------------------------------------------------
# Beat values
# ---------------------------------------------------------------------------

def drive_sector(generator, kind, key_index):
    return [(kind << 24 | key_index << 16 | beat) << 96 | generator.getrandbits(96)
            for beat in range(model.SECTOR_BEATS)]


def host_data(generator, index, command, revision=model.BASE):
    return [((0x80 | index) << 24 | 0xA5 << 16 | beat) << 96 | generator.getrandbits(96)
            for beat in range(model.host_beats(command, revision))]


# ---------------------------------------------------------------------------
# Directed case
# ---------------------------------------------------------------------------

SECTOR_A = 0x0000001000
SECTOR_B = 0x0000001001
SECTOR_C = 0xFFFFFFFFFF
SECTOR_D = 0x0000000007
ROW_R = 0x00000100
ROW_S = 0xFFFFFFFF
ROW_T = 0x00000007


def directed_commands():
    c = model.Command
    return [
        # chains on sector A and row R
        c(tag=0x10, first=0, count=0, sector=SECTOR_A, row=ROW_R),
        c(tag=0x11, first=1, count=2, sector=SECTOR_A, row=ROW_R),
        c(tag=0x12, first=0, count=7, sector=SECTOR_B, row=ROW_R),
        c(tag=0x13, first=3, count=4, sector=SECTOR_A, row=ROW_S),

        # rejects, on keys in use
        c(tag=0x14, first=0, count=0, opcode=1, sector=SECTOR_A, row=ROW_R),
        c(tag=0x15, first=2, count=1, opcode=2, sector=SECTOR_A, row=ROW_R),
        c(tag=0x16, first=7, count=7, opcode=3, drive=0x01, sector=SECTOR_A, row=ROW_R),
        c(tag=0x17, first=6, count=2, drive=0x80, sector=SECTOR_B, row=ROW_R),
        c(tag=0x18, first=0, count=0, drive=0xFF, sector=SECTOR_A, row=ROW_S),
        c(tag=0x19, first=5, count=3, sector=SECTOR_A, row=ROW_R),
        c(tag=0x1A, first=7, count=7, sector=SECTOR_B, row=ROW_S),

        # more chain links, an independent pair and a full overwrite
        c(tag=0x1B, first=7, count=0, sector=SECTOR_C, row=ROW_R),
        c(tag=0x1C, first=1, count=6, sector=SECTOR_A, row=ROW_R),
        c(tag=0x1D, first=0, count=3, sector=SECTOR_D, row=ROW_T),
        c(tag=0x1E, first=4, count=1, sector=SECTOR_C, row=ROW_S),
        c(tag=0xFF, first=0, count=7, sector=SECTOR_A, row=ROW_R),
        c(tag=0x00, first=1, count=5, sector=SECTOR_B, row=ROW_T),
    ]


# ---------------------------------------------------------------------------
# Random case
# ---------------------------------------------------------------------------

def random_command(generator, sectors, rows):
    fields = {
        "tag": generator.getrandbits(8),
        "sector": generator.choice(sectors),
        "row": generator.choice(rows),
    }
    legal = [(first, count) for first in range(8) for count in range(8 - first)]
    fields["first"], fields["count"] = generator.choice(legal)
    if generator.random() < 0.2:
        faults = generator.choice([{"opcode"}, {"drive"}, {"range"},
                                   {"opcode", "drive"}, {"drive", "range"},
                                   {"opcode", "range"}, {"opcode", "drive", "range"}])
        if "opcode" in faults:
            fields["opcode"] = generator.randint(1, 3)
        if "drive" in faults:
            fields["drive"] = generator.randint(1, 255)
        if "range" in faults:
            illegal = [(first, count) for first in range(8) for count in range(8)
                       if first + count > 7]
            fields["first"], fields["count"] = generator.choice(illegal)
    return model.Command(**fields)


def random_commands(generator):
    sectors = [generator.getrandbits(model.SECTOR_KEY_BITS) for _ in range(5)]
    rows = [generator.getrandbits(model.ROW_KEY_BITS) for _ in range(3)]
    return [random_command(generator, sectors, rows) for _ in range(RANDOM_COMMANDS)]


# ---------------------------------------------------------------------------
# RAID-6 case, final revision
# ---------------------------------------------------------------------------

ROW_Q = 0x00000600
ROW_U = 0x80000001
SECTOR_E = 0x0000002000
SECTOR_F = 0x8000000001
SECTOR_G = 0x0000002001
SECTOR_H = 0x0000002002
SECTOR_I = 0x0000002003
SECTOR_J = 0x0000003000

# Data drives of the rows that keep Q, by sector key: row and drive index.
# A row that keeps Q takes RAID-6 updates alone, so the RAID-5 updates use
# a row of their own.
Q_MEMBERS = {
    SECTOR_A: (ROW_Q, 0),
    SECTOR_B: (ROW_Q, 1),
    SECTOR_I: (ROW_Q, 2),
    SECTOR_C: (ROW_Q, 7),
    SECTOR_D: (ROW_Q, 8),
    SECTOR_H: (ROW_Q, 127),
    SECTOR_G: (ROW_Q, 253),
    SECTOR_E: (ROW_Q, 254),
    SECTOR_F: (ROW_U, 128),
}
RAID5_MEMBERS = {SECTOR_J: ROW_R}


def raid6_update(tag, sector, first, count):
    row, drive = Q_MEMBERS[sector]
    return model.Command(tag=tag, first=first, count=count, opcode=model.OPCODE_RAID6,
                         drive=drive, sector=sector, row=row)


def raid6_directed_commands():
    c = model.Command
    r6 = model.OPCODE_RAID6
    u = raid6_update
    return [
        # drive indexes at both ends and around powers of two, chained by row
        u(0x20, SECTOR_A, 0, 0),
        u(0x21, SECTOR_B, 1, 1),
        u(0x22, SECTOR_C, 7, 0),
        u(0x23, SECTOR_D, 2, 1),
        u(0x24, SECTOR_E, 0, 7),
        u(0x25, SECTOR_G, 5, 1),

        # rejects of the final revision, with their precedence
        c(tag=0x26, first=0, count=0, opcode=r6, drive=255, sector=SECTOR_A, row=ROW_Q),
        c(tag=0x27, first=3, count=0, drive=5, sector=SECTOR_J, row=ROW_R),
        c(tag=0x28, first=0, count=0, opcode=2, drive=9, sector=SECTOR_A, row=ROW_Q),
        c(tag=0x29, first=6, count=3, opcode=3, drive=255, sector=SECTOR_F, row=ROW_U),
        c(tag=0x2A, first=6, count=3, opcode=r6, drive=255, sector=SECTOR_F, row=ROW_U),
        c(tag=0x2B, first=4, count=4, opcode=r6, drive=128, sector=SECTOR_F, row=ROW_U),

        # RAID-5 updates of a row without Q between RAID-6 updates
        c(tag=0x2C, first=3, count=1, sector=SECTOR_J, row=ROW_R),
        u(0x2D, SECTOR_H, 3, 0),
        u(0x2E, SECTOR_F, 1, 0),
        u(0x2F, SECTOR_I, 6, 1),
        c(tag=0x30, first=0, count=1, sector=SECTOR_J, row=ROW_R),
    ]


def raid6_random_command(generator):
    tag = generator.getrandbits(8)
    first = generator.randrange(8)
    # one sub-sector each keeps the case small
    if generator.random() < 0.6:
        command = raid6_update(tag, generator.choice(list(Q_MEMBERS)), first, 0)
    else:
        sector, row = generator.choice(list(RAID5_MEMBERS.items()))
        command = model.Command(tag=tag, first=first, sector=sector, row=row)
    if generator.random() < 0.15:
        fault = generator.choice(["opcode", "drive"])
        if fault == "opcode":
            return dataclasses.replace(command, opcode=generator.randint(2, 3))
        if command.opcode == model.OPCODE_RAID6:
            return dataclasses.replace(command, drive=255)
        return dataclasses.replace(command, drive=generator.randint(1, 255))
    return command


def raid6_commands(generator):
    commands = raid6_directed_commands()
    commands += [raid6_random_command(generator) for _ in range(RAID6_RANDOM_COMMANDS)]
    return commands


# ---------------------------------------------------------------------------
# Case files
# ---------------------------------------------------------------------------

def hex_lines(values, digits):
    return "".join(f"{value:0{digits}x}\n" for value in values)


def case_files(commands, generator, revision=model.BASE):
    keys = model.used_keys(commands, revision)
    drive = model.Drive()
    for index, (kind, key) in enumerate(keys):
        drive.store(kind)[key] = drive_sector(generator, kind, index)
    host = [host_data(generator, index, command, revision)
            for index, command in enumerate(commands)]
    result = model.run(commands, host, drive, revision)

    beats = [beat for beats in host for beat in beats]
    before = [beat for kind, key in keys for beat in drive.sector(kind, key)]
    after = [beat for kind, key in keys for beat in result.drive.sector(kind, key)]
    return {
        "meta.hex": hex_lines([len(commands), len(keys), len(beats)], 8),
        "cmds.hex": hex_lines([command.encode() for command in commands], 24),
        "rejects.hex": hex_lines(result.rejects, 1),
        "host.hex": hex_lines(beats, 32),
        "keys.hex": hex_lines([kind << 40 | key for kind, key in keys], 12),
        "before.hex": hex_lines(before, 32),
        "after.hex": hex_lines(after, 32),
    }


CASES_README = f"""\
.. ===========================================================================
.. README.rst  Test cases of the project
.. ===========================================================================

The folders ``directed``, ``random`` and ``raid6`` and this file are
generated by ``{COMMAND}``, run from the repository root,
and must not be edited by hand. Their format and contents are described in
the model's README. The folder ``floorplan_bad`` is written by hand and
described in its own README.

``raid6`` follows the final revision's rules. Every data sector in it
belongs to one row, and a row that keeps Q takes RAID-6 updates alone, each
data sector with one drive index. It has {len(raid6_directed_commands())} directed commands (RAID-6
updates at drive indexes 0, 1, 2, 7, 8, 127, 128, 253 and 254 on two rows
that keep Q, RAID-5 updates of a third row without Q between them, and
every reject of the final revision with its precedence) and
{RAID6_RANDOM_COMMANDS} random ones of one sub-sector each (seed {RAID6_SEED}), most of them
RAID-6. Its ``keys.hex`` also lists Q row keys, with kind 2, after
the parity row key of the same row, and ``rejects.hex`` holds the final
revision's codes.
"""


def all_cases():
    cases = {
        "directed": case_files(directed_commands(), random.Random(1)),
    }
    generator = random.Random(RANDOM_SEED)
    cases["random"] = case_files(random_commands(generator), generator)
    generator = random.Random(RAID6_SEED)
    cases["raid6"] = case_files(raid6_commands(generator), generator, model.FINAL)
    return cases


def write_cases(out):
    out = pathlib.Path(out)
    out.mkdir(parents=True, exist_ok=True)
    (out / "README.rst").write_text(CASES_README)
    for name, files in all_cases().items():
        folder = out / name
        folder.mkdir(exist_ok=True)
        for file_name, text in files.items():
            (folder / file_name).write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Write the reference model's test cases.")
    parser.add_argument("--out", default=str(CASES), help="case folder (default tests/cases)")
    arguments = parser.parse_args()
    write_cases(arguments.out)


if __name__ == "__main__":
    main()
