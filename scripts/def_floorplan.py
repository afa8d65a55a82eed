import re

MACRO = re.compile(r"^MACRO (\S+)\s.*?^\s*SIZE ([\d.]+) BY ([\d.]+)", re.M | re.S)
TURNED = ("E", "W", "FE", "FW")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        with open(path) as handle:
            for name, width, height in MACRO.findall(handle.read()):
                sizes[name] = (float(width), float(height))
    return sizes


class Floorplan:
    """Die, regions, placed instances and pins of a DEF, read up to the end of its PINS section.
    Lengths are in um and names lose their escapes."""

    def __init__(self, path, sizes):
        self.path, self.sizes = path, sizes
        self.units, self.die = None, None
        self.regions, self.instances, self.pins, self.rows = {}, [], [], set()
        readers = {"REGIONS": self.add_region, "COMPONENTS": self.add_instance, "PINS": self.add_pin}
        section, words = None, []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                line_words = line.split()
                if not line_words or line_words[0] == "#":
                    continue
                if section:
                    if line_words[:2] == ["END", section]:
                        if words:
                            self.fail(number, "statement without its ';'")
                        if section == "PINS":
                            break
                        section = None
                        continue
                    words += line_words
                    if words[-1] == ";":
                        if words[0] != "-":
                            self.fail(number, " ".join(words))
                        try:
                            readers[section](words)
                        except (IndexError, ValueError, KeyError) as error:
                            self.fail(number, f"{' '.join(words)} ({error})")
                        words = []
                elif line_words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    self.units = float(line_words[3])
                elif line_words[0] == "DIEAREA":
                    self.die = self.box(line_words)
                elif line_words[0] == "ROW" and self.units:
                    self.rows.add(float(line_words[4]) / self.units)
                elif line_words[0] in readers:
                    section = line_words[0]
        if self.units is None or self.die is None or len(self.rows) < 2 or not self.instances or not self.pins:
            raise SystemExit(f"{path}: no units, die area, rows, components or pins read")
        ys = sorted(self.rows)
        self.row_height = min(b - a for a, b in zip(ys, ys[1:]))

    def fail(self, number, text):
        raise SystemExit(f"{self.path}:{number}: cannot read {text[:300]}")

    def box(self, words):
        """The first two points of a statement as (x0, y0, x1, y1)."""
        at = words.index("(")
        x0, y0, x1, y1 = (float(value) / self.units for value in (words[at + 1], words[at + 2], words[at + 5], words[at + 6]))
        return min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)

    def add_region(self, words):
        boxes, at = [], 2
        while at < len(words) and words[at] == "(":
            boxes.append(self.box(words[at:at + 8]))
            at += 8
        if not boxes:
            raise ValueError("no rectangle")
        self.regions[words[1]] = boxes

    def add_instance(self, words):
        name, master = words[1].replace("\\", ""), words[2]
        status = [word for word in ("PLACED", "FIXED", "COVER") if word in words]
        if not status:
            raise ValueError("not placed")
        at = words.index(status[0])
        if master not in self.sizes:
            raise KeyError(f"master {master} is in no LEF")
        width, height = self.sizes[master]
        if words[at + 5] in TURNED:
            width, height = height, width
        x, y = float(words[at + 2]) / self.units, float(words[at + 3]) / self.units
        self.instances.append((name, master, x, y, x + width, y + height))

    def add_pin(self, words):
        fields = {words[at + 1]: words[at + 2] for at in range(len(words) - 2) if words[at] == "+"}
        at = next(at for at, word in enumerate(words) if word in ("PLACED", "FIXED", "COVER"))
        if words[at + 5] != "N":
            raise ValueError(f"pin orientation {words[at + 5]} is not read")
        x, y = float(words[at + 2]) / self.units, float(words[at + 3]) / self.units
        x0, y0, x1, y1 = self.box(words[words.index("LAYER"):])
        self.pins.append({"name": words[1].replace("\\", ""), "net": fields["NET"], "use": fields.get("USE", "SIGNAL"),
                          "layer": fields["LAYER"], "box": (x + x0, y + y0, x + x1, y + y1)})
