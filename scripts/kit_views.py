#!/usr/bin/env python3
# ===========================================================================
# kit_views.py  Run-time copies of the SRAM's kit views and the stream map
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
PLATFORM = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "sky130hd")
TECH = os.path.join(PLATFORM, "sky130hd.lyt")

# The platform's stream map has no entry for the metal fill that the flow
# draws, so its shapes would leave on layers of their own. The kit puts
# each metal's fill on the number of its mask layer with datatype 28.
FILL_LAYERS = {"met1": 36, "met2": 41, "met3": 34, "met4": 51, "met5": 59}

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


def add_fill_layers(text):
    pattern = re.compile(r"(<lefdef>.*?<layer-map>layer_map\()(.*?)(\)</layer-map>)", re.S)
    entries = ";".join("'%s.FILL : %d/28'" % (name, number)
                       for name, number in sorted(FILL_LAYERS.items()))
    text, count = pattern.subn(lambda m: m.group(1) + m.group(2) + ";" + entries + m.group(3),
                               text, count=1)
    if count != 1:
        sys.exit("kit_views: no LEF/DEF layer map found in %s" % TECH)
    return text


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

    with open(TECH) as handle:
        tech = add_fill_layers(handle.read())
    tech = tech.replace("<technology>", "<!-- Copy of %s made by scripts/kit_views.py: "
                        "metal fill mapped to datatype 28 -->\n<technology>" % os.path.basename(TECH), 1)
    write(os.path.join(args.folder, "sky130hd.lyt"), tech)
    print("kit_views: %s.lib without the limit on %s, %s.lef with %d gate areas, "
          "sky130hd.lyt with fill on %s"
          % (MACRO, ", ".join(buses), MACRO, len(pins), ", ".join(sorted(FILL_LAYERS))))


if __name__ == "__main__":
    main()
