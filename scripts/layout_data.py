# ===========================================================================
# layout_data.py  DEF, LEF and netlist readers for the own checks
# ===========================================================================

import re
from collections import Counter


class Lef:
    def __init__(self, paths):
        self.sizes = {}
        self.pins = {}
        for path in paths:
            with open(path) as handle:
                self._read(handle.read())

    def _read(self, text):
        for macro in re.finditer(r"^\s*MACRO (\S+)(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
            name, body = macro.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            self.sizes[name] = (float(size.group(1)), float(size.group(2)))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
                rects = re.findall(r"LAYER (\S+) ;\s*RECT\s+([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)",
                                   pin.group(2))
                if rects:
                    layer, x0, y0, x1, y1 = rects[0]
                    pins[pin.group(1)] = (layer, float(x0), float(y0), float(x1), float(y1))
            self.pins[name] = pins

    def area(self, master):
        width, height = self.sizes[master]
        return width * height


# Placed position of a master's point (x, y) for a DEF orientation, with
# the placed outline's lower left at the origin.
def turn(orient, x, y, width, height):
    return {
        "N": (x, y),
        "S": (width - x, height - y),
        "W": (height - y, x),
        "E": (y, width - x),
        "FN": (width - x, y),
        "FS": (x, height - y),
        "FW": (y, x),
        "FE": (height - y, width - x),
    }[orient]


def turned_size(orient, width, height):
    return (height, width) if orient in ("W", "E", "FW", "FE") else (width, height)


class Def:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        self.dbu = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text)
        self.die = tuple(int(value) / self.dbu for value in die.groups())

        self.rows = []
        for row in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)",
                               text, re.M):
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups())
            self.rows.append((x / self.dbu, y / self.dbu, (x + count_x * step_x) / self.dbu))

        self.components = {}
        section = self._section(text, "COMPONENTS")
        for item in re.finditer(r"- (\S+) (\S+)(.*?);", section, re.S):
            name, master, rest = item.groups()
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", rest)
            if place:
                status, x, y, orient = place.groups()
                self.components[self.plain(name)] = (master, status, int(x) / self.dbu,
                                                     int(y) / self.dbu, orient)
            else:
                self.components[self.plain(name)] = (master, "UNPLACED", None, None, None)

        self.pins = {}
        section = self._section(text, "PINS")
        for item in re.finditer(r"- (\S+) \+ NET (\S+)(.*?);", section, re.S):
            name, net, rest = item.groups()
            if "+ SPECIAL" in rest:
                continue
            layer = re.search(r"\+ LAYER (\S+)", rest)
            place = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", rest)
            self.pins[self.plain(name)] = (layer.group(1) if layer else None,
                                           int(place.group(1)) / self.dbu if place else None,
                                           int(place.group(2)) / self.dbu if place else None)

        self.soft_blockages = []
        section = self._section(text, "BLOCKAGES")
        for item in re.finditer(r"- PLACEMENT([^;]*?)RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                section):
            if "SOFT" in item.group(1):
                self.soft_blockages.append(tuple(int(value) / self.dbu for value in item.groups()[1:]))

        self.wire_layers = Counter(re.findall(r"(?:ROUTED|NEW) (met\d|li1)", self._section(text, "NETS")))

    @staticmethod
    def plain(name):
        return name.replace("\\", "")

    @staticmethod
    def _section(text, name):
        match = re.search(r"^%s \d+ ;(.*?)^END %s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    # the rows fill the core, and a sky130hd row is 2.72 um high
    def core(self, row_height=2.72):
        x0 = min(row[0] for row in self.rows)
        x1 = max(row[2] for row in self.rows)
        y0 = min(row[1] for row in self.rows)
        y1 = max(row[1] for row in self.rows) + row_height
        return (x0, y0, x1, y1)


def netlist_cells(path):
    with open(path) as handle:
        return Counter(re.findall(r"^\s+(sky130_\w+) ", handle.read(), re.M))
