#!/usr/bin/env python3
# ===========================================================================
# kit_views.py  Run-time copies of the SRAM's kit views
# ===========================================================================

import argparse
import os
import re
import sys

MACRO = "sky130_sram_2kbyte_1rw1r_32x512_8"
KIT = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "sky130A", "libs.ref",
                   "sky130_sram_macros")
LIBERTY = os.path.join(KIT, "lib", MACRO + "_TT_1p8V_25C.lib")
LEF = os.path.join(KIT, "lef", MACRO + ".lef")

# The kit sets 0.04 ns on these buses, which no cell of the library meets at
# the slow corner. The constraints hold the pins to their own limit instead.
SLEW_BUSES = ("addr0", "wmask0", "addr1")

# The LEF has no antenna figures, so the router would see no gate behind the
# pins. This value stands for the input stage of a small cell.
GATE_AREA = "0.06"


def strip_slew_limits(text):
    removed = []
    for bus in SLEW_BUSES:
        pattern = re.compile(r"(bus\(%s\)\{.*?)\n\s*max_transition\s*:\s*0\.04\s*;" % bus,
                             re.S)
        text, count = pattern.subn(r"\1", text, count=1)
        if count != 1:
            sys.exit("kit_views: no 0.04 ns limit found on bus %s" % bus)
        removed.append(bus)
    return text, removed


def add_gate_areas(text):
    pattern = re.compile(r"(\n(\s*)PIN (\S+)\n\s*DIRECTION INPUT ;\n)")
    pins = []

    def insert(match):
        pins.append(match.group(3))
        return match.group(1) + "%s   ANTENNAGATEAREA %s ;\n" % (match.group(2), GATE_AREA)

    text = pattern.sub(insert, text)
    if not pins:
        sys.exit("kit_views: no input pins found in %s" % LEF)
    return text, pins


def write(path, text):
    with open(path + ".tmp", "w") as handle:
        handle.write(text)
    os.replace(path + ".tmp", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    args = parser.parse_args()
    os.makedirs(args.folder, exist_ok=True)

    with open(LIBERTY) as handle:
        liberty, buses = strip_slew_limits(handle.read())
    liberty = ("/* Copy of %s made by scripts/kit_views.py: max_transition removed on %s */\n"
               % (os.path.basename(LIBERTY), ", ".join(buses))) + liberty
    write(os.path.join(args.folder, MACRO + ".lib"), liberty)

    with open(LEF) as handle:
        lef, pins = add_gate_areas(handle.read())
    lef = ("# Copy of %s made by scripts/kit_views.py: ANTENNAGATEAREA %s on %d inputs\n"
           % (os.path.basename(LEF), GATE_AREA, len(pins))) + lef
    write(os.path.join(args.folder, MACRO + ".lef"), lef)
    print("kit_views: %s.lib without the limit on %s, %s.lef with %d gate areas"
          % (MACRO, ", ".join(buses), MACRO, len(pins)))


if __name__ == "__main__":
    main()
