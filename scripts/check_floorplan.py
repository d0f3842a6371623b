#!/usr/bin/env python3
# ===========================================================================
# check_floorplan.py  Placed layout held to the floorplan targets
# ===========================================================================

import argparse
import math
import re
import sys

from layout_data import Def, Lef, netlist_cells, turn, turned_size

SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
FILL_TOLERANCE = 0.01
BAND_FILL = 0.87
NOT_LOGIC = re.compile(r"^sky130_(fd|ef)_sc_hd__(tapvpwrvgnd|fill|decap)")
ASPECT = 1.4
ASPECT_TOLERANCE = 0.02
KEEP_OUT = 4.0
CAPTURE_REACH = 50.0
ROUTING_CELL = 6.9
TOP_EDGE_ABOVE = (0.6, 1.6)
ROTATED = ("W", "E", "FW", "FE")
ROW_ORDER = {"north": ["s0", "s1", "d0", "d1", "p0", "p1"], "south": ["s2", "s3", "d2", "d3", "p2", "p3"]}
PIN_LAYERS = {"met2", "met3"}

WEST = re.compile(r"^(host_|cmd_|cpl_)")
EAST = re.compile(r"^(drd_|dwr_)")
SOUTH = re.compile(r"^(ring_|scan_|test_mode$|clk$|rst_n$)")
CENTRE = re.compile(r"^(clk|rst_n)$")
PLAIN_FLOP = re.compile(r"^sky130_fd_sc_hd__(df|edf)\w+$")

# hazard table arrays: descriptors, keys and dependency matrix
TABLE_REGISTER = re.compile(r"^u_hazard_table\.gen_entry\\?\[(\d+)\\?\]\.(\w+)\\?\[(\d+)\\?\]")
TABLE_ARRAYS = {"descriptor": 0, "sector_key": 1, "row_key": 1, "wait_row": 2}
COLUMN_WIDTH = 40.0
ROW_STEP = 5.44
IN_ORDER = 0.95
TIER_STARTS = 0.25


class Check:
    def __init__(self):
        self.failures = []
        self.passes = 0

    def expect(self, condition, item, text):
        if condition:
            self.passes += 1
            print("pass  %-18s %s" % (item, text))
        else:
            self.failures.append(item)
            print("FAIL  %-18s %s" % (item, text))


def config_values(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                values[match.group(1)] = match.group(2)
    return values


def macros(layout):
    found = {}
    for name, (master, status, x, y, orient) in layout.components.items():
        if master == SRAM:
            lane = re.search(r"u_sram_([sdp]\d)\.", name)
            found[lane.group(1) if lane else name] = (name, x, y, orient)
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--fill", type=float, default=0.52, help="target fill of the core less the SRAMs")
    parser.add_argument("--routed", help="routed DEF whose middle band is held to its fill limit")
    parser.add_argument("--start", help="DEF whose SRAM places the layout must keep")
    parser.add_argument("--pending", help="open-items list whose floorplan-* rows excuse a failure")
    args = parser.parse_args()

    layout = Def(args.layout)
    lef = Lef(args.lef)
    config = config_values(args.config)
    check = Check()
    die_x0, die_y0, die_x1, die_y1 = layout.die
    core_x0, core_y0, core_x1, core_y1 = layout.core()
    sram_width, sram_height = lef.sizes[SRAM]

    # -----------------------------------------------------------------------
    # Outline and utilization
    # -----------------------------------------------------------------------

    cells = netlist_cells(args.netlist)
    cell_area = sum(count * lef.area(master) for master, count in cells.items() if master != SRAM)
    macro_area = cells[SRAM] * sram_width * sram_height
    core_area = (core_x1 - core_x0) * (core_y1 - core_y0)
    fill = cell_area / (core_area - macro_area)
    check.expect(abs(fill - args.fill) <= FILL_TOLERANCE, "utilization",
                 "netlist cells %.0f um2 fill %.2f%% of the core less the SRAMs (target %.1f%%)"
                 % (cell_area, 100 * fill, 100 * args.fill))
    aspect = (die_x1 - die_x0) / (die_y1 - die_y0)
    check.expect(abs(aspect - ASPECT) <= ASPECT_TOLERANCE, "outline",
                 "die %.2f x %.2f um, %.3f to 1" % (die_x1 - die_x0, die_y1 - die_y0, aspect))
    margins = (core_x0 - die_x0, core_y0 - die_y0, die_x1 - core_x1, die_y1 - core_y1)
    check.expect(min(margins) >= 10.0 - 1e-6, "core margin", "least margin %.2f um" % min(margins))

    # -----------------------------------------------------------------------
    # Macros
    # -----------------------------------------------------------------------

    placed = macros(layout)
    check.expect(len(placed) == 12, "macro count", "%d SRAMs" % len(placed))
    for lane, (name, x, y, orient) in sorted(placed.items()):
        check.expect(orient in ROTATED, "macro orientation", "%s %s" % (name, orient))
    for row, lanes in ROW_ORDER.items():
        present = [placed.get(lane) for lane in lanes]
        if None in present:
            check.expect(False, "macro rows", "%s row lacks one of %s" % (row, " ".join(lanes)))
            continue
        xs = [entry[1] for entry in present]
        check.expect(xs == sorted(xs), "macro rows", "%s row west to east: %s" % (row, " ".join(lanes)))
        for name, x, y, orient in present:
            width, height = turned_size(orient, sram_width, sram_height)
            top = y + height
            flush = abs(top - core_y1) < 0.01 if row == "north" else abs(y - core_y0) < 0.01
            above = math.fmod(top + 1e-6, ROUTING_CELL)
            check.expect(flush, "macro rows", "%s flush with the %s core edge" % (name, row))
            check.expect(TOP_EDGE_ABOVE[0] <= above <= TOP_EDGE_ABOVE[1], "macro grid line",
                         "%s top edge %.2f um, %.2f above a 6.9 um line" % (name, top, above))

    if args.start:
        kept = macros(Def(args.start))
        moved = [name for lane, (name, x, y, orient) in sorted(placed.items())
                 if lane not in kept or kept[lane][1:] != (x, y, orient)]
        check.expect(len(kept) == 12 and not moved, "macro places",
                     "%d of %d SRAMs moved against %s%s" % (len(moved), len(kept), args.start,
                                                            (" (first %s)" % moved[0]) if moved else ""))

    # -----------------------------------------------------------------------
    # Keep-outs
    # -----------------------------------------------------------------------

    outlines = []
    for name, x, y, orient in placed.values():
        width, height = turned_size(orient, sram_width, sram_height)
        outlines.append((x, y, x + width, y + height))
    intruders = []
    for name, (master, status, x, y, orient) in layout.components.items():
        if master == SRAM or x is None or master not in lef.sizes:
            continue
        width, height = turned_size(orient, *lef.sizes[master])
        for x0, y0, x1, y1 in outlines:
            if x < x1 + KEEP_OUT - 1e-6 and x + width > x0 - KEEP_OUT + 1e-6 and \
                    y < y1 + KEEP_OUT - 1e-6 and y + height > y0 - KEEP_OUT + 1e-6:
                intruders.append(name)
    check.expect(not intruders, "keep-out",
                 "%d cells within %.0f um of an SRAM%s" % (len(intruders), KEEP_OUT,
                                                           (" (first %s)" % intruders[0]) if intruders else ""))
    channels = [box for box in layout.soft_blockages
                if any(abs(box[1] - y0) < 0.01 and abs(box[3] - y1) < 0.01 and
                       (abs(box[2] - x0) < 0.01 or abs(box[0] - x1) < 0.01)
                       for x0, y0, x1, y1 in outlines)]
    check.expect(len(channels) >= 14, "channel blockages", "%d soft blockages over the channels" % len(channels))

    # -----------------------------------------------------------------------
    # Pins
    # -----------------------------------------------------------------------

    north_bottom = min((box[1] for box in outlines if box[1] > (core_y0 + core_y1) / 2), default=core_y1)
    south_top = max((box[3] for box in outlines if box[1] < (core_y0 + core_y1) / 2), default=core_y0)
    south_outlines = sorted(box for box in outlines if box[1] < (core_y0 + core_y1) / 2)
    centre = (south_outlines[2][2], south_outlines[3][0]) if len(south_outlines) == 6 else (0, 0)
    wrong = []
    for name, (layer, x, y) in sorted(layout.pins.items()):
        if x is None:
            wrong.append("%s unplaced" % name)
            continue
        if layer not in PIN_LAYERS:
            wrong.append("%s on %s" % (name, layer))
        if WEST.match(name):
            good = abs(x - die_x0) < 1.0 and south_top <= y <= north_bottom
        elif EAST.match(name):
            good = abs(x - die_x1) < 1.0 and south_top <= y <= north_bottom
        elif SOUTH.match(name):
            good = abs(y - die_y0) < 1.0
            if CENTRE.match(name):
                good = good and centre[0] <= x <= centre[1]
        else:
            good = False
        if not good:
            wrong.append("%s at %.1f %.1f" % (name, x, y))
    check.expect(not wrong, "pin sides", "%d of %d pins on the wrong edge or layer%s"
                 % (len(wrong), len(layout.pins), (" (first %s)" % wrong[0]) if wrong else ""))

    # -----------------------------------------------------------------------
    # Routing layers
    # -----------------------------------------------------------------------

    lowest, highest = config.get("MIN_ROUTING_LAYER"), config.get("MAX_ROUTING_LAYER")
    check.expect(lowest == "met1" and highest == "met4", "routing layers",
                 "signal routing %s to %s" % (lowest, highest))
    above = {layer: count for layer, count in layout.wire_layers.items() if layer == "met5"}
    check.expect(not above, "routing layers", "%d signal wire segments on met5" % sum(above.values()))

    # -----------------------------------------------------------------------
    # Band fill after routing
    # -----------------------------------------------------------------------

    # Logic cells standing in the middle band between the two SRAM rows, taps,
    # fill and decaps left out, against the band's area.
    if args.routed:
        routed = Def(args.routed)
        logic = 0.0
        for name, (master, status, x, y, orient) in routed.components.items():
            if x is None or master == SRAM or NOT_LOGIC.match(master) or master not in lef.sizes:
                continue
            if south_top - 1e-6 <= y < north_bottom - 1e-6:
                logic += lef.area(master)
        band = (core_x1 - core_x0) * (north_bottom - south_top)
        check.expect(band > 0 and logic / band <= BAND_FILL, "band fill",
                     "%.0f um2 of logic cells in the %.2f um middle band after routing, %.1f%% (limit %.0f%%)"
                     % (logic, north_bottom - south_top, 100 * logic / band if band else 0, 100 * BAND_FILL))

    # -----------------------------------------------------------------------
    # Capture registers
    # -----------------------------------------------------------------------

    pins = lef.pins[SRAM]
    worst = (0.0, "none")
    count = 0
    for name, (master, status, x, y, orient) in layout.components.items():
        match = re.search(r"u_sram_([sdp]\d)\.read_capture\[(\d+)\]", name)
        if not match or match.group(1) not in placed:
            continue
        count += 1
        macro_name, macro_x, macro_y, macro_orient = placed[match.group(1)]
        layer, px0, py0, px1, py1 = pins["dout1[%s]" % match.group(2)]
        pin_x, pin_y = turn(macro_orient, (px0 + px1) / 2, (py0 + py1) / 2, sram_width, sram_height)
        width, height = turned_size(orient, *lef.sizes[master])
        distance = math.hypot(x + width / 2 - macro_x - pin_x, y + height / 2 - macro_y - pin_y)
        worst = max(worst, (distance, name))
    check.expect(count == 32 * len(placed) and worst[0] <= CAPTURE_REACH, "capture reach",
                 "%d capture registers, farthest %.1f um from its dout1 pin (%s)" % (count, worst[0], worst[1]))

    # -----------------------------------------------------------------------
    # Table arrays
    # -----------------------------------------------------------------------

    # Each entry's registers of one array stand in one column. Along each
    # register bit, the next entry stands east of the last within a column
    # step and two rows, except where a new tier starts further west.
    columns = {}
    bits = {}
    expected = netlist_table(args.netlist)
    for name, (master, status, x, y, orient) in layout.components.items():
        match = TABLE_REGISTER.match(name)
        if not match or match.group(2) not in TABLE_ARRAYS or x is None:
            continue
        entry, register, bit = int(match.group(1)), match.group(2), int(match.group(3))
        width, height = turned_size(orient, *lef.sizes[master])
        centre = (x + width / 2, y + height / 2)
        columns.setdefault((entry, TABLE_ARRAYS[register]), []).append(centre[0])
        bits.setdefault((register, bit), {})[entry] = centre
    found = sum(len(entries) for entries in bits.values())
    widest = max(((max(xs) - min(xs), entry) for (entry, array), xs in columns.items()), default=(0.0, None))
    check.expect(found > 0 and found == expected and widest[0] <= COLUMN_WIDTH, "table columns",
                 "%d of %d table registers placed, widest entry column %.1f um (entry %s)"
                 % (found, expected, widest[0], widest[1]))
    pairs = 0
    ordered = 0
    tiers = 0
    for entries in bits.values():
        order = sorted(entries)
        for first, second in zip(order, order[1:]):
            step = entries[second][0] - entries[first][0]
            rise = abs(entries[second][1] - entries[first][1])
            pairs += 1
            if step < -COLUMN_WIDTH:
                tiers += 1
            elif 0.0 < step <= COLUMN_WIDTH and rise <= ROW_STEP + 1e-6:
                ordered += 1
    share = ordered / (pairs - tiers) if pairs > tiers else 0.0
    check.expect(pairs > 0 and tiers <= pairs * TIER_STARTS and share >= IN_ORDER, "table order",
                 "%.1f%% of %d neighbouring entries in order along their bit rows, %d new tiers"
                 % (100 * share, pairs - tiers, tiers))

    # -----------------------------------------------------------------------
    # Scan
    # -----------------------------------------------------------------------

    plain = [name for name, entry in layout.components.items() if PLAIN_FLOP.match(entry[0])]
    check.expect(not plain, "scan flops", "%d flops without scan%s"
                 % (len(plain), (" (first %s)" % plain[0]) if plain else ""))

    print("%d passed, %d failed" % (check.passes, len(check.failures)))
    listed = pending_keys(args.pending) if args.pending else set()
    unlisted = [item for item in check.failures if "floorplan-" + item.replace(" ", "-") not in listed]
    for item in sorted(set(check.failures) - set(unlisted)):
        print("listed miss: %s" % item)
    return 1 if unlisted else 0


def netlist_table(path):
    count = 0
    with open(path) as handle:
        for match in re.finditer(r"^\s+sky130_\w+ \\?(\S+)", handle.read(), re.M):
            register = TABLE_REGISTER.match(match.group(1))
            if register and register.group(2) in TABLE_ARRAYS:
                count += 1
    return count


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


if __name__ == "__main__":
    sys.exit(main())
