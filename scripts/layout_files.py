"""Reading of the LEF macros and DEF sections that the own checks need."""

import os
import re
from pathlib import Path

KIT_LEFS = ("asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
            "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeregfile_128x64.lef", "fakeregfile_64x64.lef")


def kit_lef_dir():
    return Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms/asap7/lef"


def read_lef_macros(paths):
    """Size and class of every MACRO: {name: (width, height, class)}."""
    macros = {}
    for path in paths:
        text = Path(path).read_text()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.M | re.S):
            body = match.group(2)
            width, height = map(float, re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body).groups())
            kind = re.search(r"CLASS ([A-Z]+(?: [A-Z]+)?)", body)
            macros[match.group(1)] = (width, height, kind.group(1) if kind else "CORE")
    return macros


def kit_macros(extra=()):
    return read_lef_macros([kit_lef_dir() / name for name in KIT_LEFS] + list(extra))


def kit_site_heights():
    text = (kit_lef_dir() / KIT_LEFS[0]).read_text()
    return {match.group(1): float(match.group(3))
            for match in re.finditer(r"^SITE (\S+).*?SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S)}


class Layout:
    """Die, rows, components and clock nets of one DEF, in microns."""

    def __init__(self, path, with_nets=False, site_heights=None):
        self.path = path
        self.site_heights = site_heights if site_heights is not None else kit_site_heights()
        self.unit = 1000.0
        self.die = None
        self.rows = []
        self.components = {}
        self.clock_components = set()
        self._read(path, with_nets)

    def _read(self, path, with_nets):
        section = None
        entry = ""
        with open(path) as stream:
            for line in stream:
                if section is None:
                    if line.startswith("UNITS DISTANCE MICRONS"):
                        self.unit = float(line.split()[3])
                    elif line.startswith("DIEAREA"):
                        points = [float(value) / self.unit for value in re.findall(r"-?\d+", line)]
                        self.die = points
                    elif line.startswith("ROW "):
                        self._row(line.split())
                    elif line.startswith("COMPONENTS "):
                        section = "components"
                    elif line.startswith("NETS ") and with_nets:
                        section = "nets"
                    continue
                if line.startswith("END "):
                    section = None
                    continue
                entry += line
                if not line.rstrip().endswith(";"):
                    continue
                if section == "components":
                    self._component(entry)
                else:
                    self._net(entry)
                entry = ""

    def _row(self, fields):
        x, y = float(fields[3]) / self.unit, float(fields[4]) / self.unit
        count_x, count_y = int(fields[7]), int(fields[9])
        step_x, step_y = float(fields[11]) / self.unit, float(fields[12]) / self.unit
        height = self.site_heights[fields[2]]
        self.rows.append((x, y, x + count_x * step_x, y + (count_y - 1) * step_y + height))

    def _component(self, entry):
        fields = entry.split()
        if len(fields) < 3 or fields[0] != "-":
            return
        placement = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", entry)
        if placement:
            x, y, orient = placement.groups()
            self.components[fields[1]] = (fields[2], int(x) / self.unit, int(y) / self.unit, orient)
        else:
            self.components[fields[1]] = (fields[2], None, None, None)

    def _net(self, entry):
        if "+ USE CLOCK" not in entry:
            return
        for instance, _ in re.findall(r"\( (\S+) (\S+) \)", entry):
            if instance != "PIN":
                self.clock_components.add(instance.replace("\\", ""))

    def die_box(self):
        """Lower left and upper right corner, or None where the outline is not a rectangle."""
        points = self.die
        if len(points) == 4:
            return tuple(points)
        xs, ys = sorted(set(points[0::2])), sorted(set(points[1::2]))
        if len(points) == 8 and len(xs) == 2 and len(ys) == 2:
            return xs[0], ys[0], xs[1], ys[1]
        return None

    def row_box(self):
        return (min(row[0] for row in self.rows), min(row[1] for row in self.rows),
                max(row[2] for row in self.rows), max(row[3] for row in self.rows))
