import sys
from collections import Counter, defaultdict

import klayout.db as db
import klayout.lay as lay

UNIT_COLOURS = ["#1f77b4", "#ff7f0e", "#2ca02c", "#d62728", "#9467bd", "#8c564b", "#e377c2",
                "#bcbd22", "#17becf", "#393b79", "#637939", "#ad494a", "#7b4173", "#8c6d31"]
DEPTH_COLOURS = ["#5e3c99", "#3b4cc0", "#1b9e77", "#66a61e", "#e6ab02", "#d95f02", "#e7298a", "#a50f15"]
OWN = "top module"
CLOCK = "clock tree"
OTHER = "other units"
UNASSIGNED = "unassigned"
HALVES = ", west half above and east half below"


def read_dump(path):
    dump = {"die": None, "ports": [], "cells": [], "macros": [], "nets": [], "flylines": [],
            "path": [], "worst": None}
    with open(path) as lines:
        for number, line in enumerate(lines, 1):
            field = line.split()
            kind = field[0] if field else ""
            if kind == "die":
                dump["die"] = db.DBox(*map(float, field[1:5]))
            elif kind == "port":
                dump["ports"].append((field[1], float(field[2]), float(field[3])))
            elif kind == "cell":
                depth = None if field[2] == "-" else int(field[2])
                dump["cells"].append((field[1], depth, db.DBox(*map(float, field[3:7]))))
            elif kind == "macro":
                dump["macros"].append((field[1].replace("\\", ""), field[2], db.DBox(*map(float, field[3:7]))))
            elif kind == "net":
                dump["nets"].append(field[1:])
            elif kind == "flyline":
                dump["flylines"].append((int(field[1]), *map(float, field[2:6])))
            elif kind == "path":
                dump["path"].append((field[1], field[2], float(field[3]), float(field[4])))
            elif kind == "worst":
                dump["worst"] = (float(field[1]), field[2], field[3])
            else:
                raise SystemExit(f"{path}:{number}: unknown record {line.strip()!r}")
    if dump["die"] is None or not dump["cells"] or not dump["flylines"] or not dump["path"] or not dump["worst"]:
        raise SystemExit(f"{path}: die, cells, clock flylines or worst path missing")
    return dump


# units
# Synthesis keeps the hierarchy in register names (u_packer.head_select[44]_reg)
# and names most other cells by number only (_147631_). Those take the unit
# that most of their neighbours on small nets belong to, wave by wave.
def named_unit(name):
    if "." in name and name.startswith("u_"):
        return name.split(".")[0]
    if name.endswith("_reg"):
        return OWN
    return None


def assign_units(dump):
    unit = {}
    for name, depth, box in dump["cells"]:
        unit[name] = CLOCK if depth is not None else named_unit(name)
    named = Counter(value for value in unit.values() if value not in (None, CLOCK))

    neighbours = defaultdict(list)
    for members in dump["nets"]:
        for member in members:
            if member in unit:
                neighbours[member].extend(other for other in members if other != member and other in unit)

    open_cells = [name for name, value in unit.items() if value is None]
    while open_cells:
        found = {}
        for name in open_cells:
            votes = Counter(unit[other] for other in neighbours[name] if unit[other] not in (None, CLOCK))
            if votes:
                found[name] = votes.most_common(1)[0][0]
        if not found:
            break
        unit.update(found)
        open_cells = [name for name in open_cells if name not in found]
    for name in open_cells:
        unit[name] = UNASSIGNED

    # units of a few cells, such as reset synchronizers, would only crowd the legend
    small = {value for value, count in Counter(unit.values()).items() if count < 20}
    unit = {name: OTHER if value in small else value for name, value in unit.items()}
    total = Counter(unit.values())
    for value, count in total.most_common():
        print(f"{value:24} {count:7} cells, {named.get(value, 0):6} named")
    for value in sorted(small):
        print(f"{value:24} {named.get(value, 0):7} named cells, shown as {OTHER}")
    return unit, total


# pictures
# Each panel is a window of the die, shifted to its place in the picture.
# A wide strip is cut into two panels set one above the other.
class Picture:
    def __init__(self, panels, width):
        self.layout = db.Layout()
        self.layout.dbu = 0.001
        self.top = self.layout.create_cell("picture")
        self.panels = panels
        self.width = width
        area = db.DBox()
        for window, shift in panels:
            area += window.moved(shift)
        margin = area.width() * 0.01
        self.scale = (area.width() + 2 * margin) / width
        self.view_box = db.DBox(area.left - margin, area.bottom - margin - self.px(70),
                                area.right + margin, area.top + margin + self.px(40))
        self.styles = []
        self.ink = self.layer("#000000")
        self.backing = self.layer("#ffffff")

    def px(self, pixels):
        return pixels * self.scale

    def layer(self, colour, pattern=0, frame=None, line=1):
        index = self.layout.layer(len(self.styles) + 1, 0)
        self.styles.append((index, colour, pattern, frame or colour, line))
        return self.top.shapes(index)

    def put(self, shapes, shape):
        for window, shift in self.panels:
            if isinstance(shape, db.DEdge):
                part = shape.clipped(window)
            else:
                part = shape & window if shape.overlaps(window) else None
            if part is not None:
                shapes.insert(part.moved(shift))

    def where(self, x, y):
        for window, shift in self.panels:
            if window.contains(db.DPoint(x, y)):
                return db.DPoint(x, y) + shift
        return None

    def mark(self, shapes, x, y, pixels):
        half = self.px(pixels / 2)
        self.put(shapes, db.DBox(x - half, y - half, x + half, y + half))

    def text_region(self, string, x, y, pixels):
        generator = db.TextGenerator.default_generator()
        region = generator.text(string, self.layout.dbu, self.px(pixels))
        return region.moved(db.DVector(x, y).to_itype(self.layout.dbu))

    def text(self, string, x, y, pixels, backing=False):
        region = self.text_region(string, x, y, pixels)
        self.ink.insert(region)
        if backing:
            self.backing.insert(region.bbox().to_dtype(self.layout.dbu).enlarged(self.px(3), self.px(3)))

    def text_width(self, string, pixels):
        return self.text_region(string, 0, 0, pixels).bbox().to_dtype(self.layout.dbu).width()

    def title(self, string):
        self.text(string, self.view_box.left + self.px(10), self.view_box.top - self.px(30), 20)

    def legend(self, entries, pixels=18):
        # swatches left to right, wrapping at the right edge of the view
        x = self.view_box.left + self.px(10)
        y = self.view_box.bottom + self.px(40)
        for label, shapes in entries:
            step = self.px(pixels * 1.6) + self.text_width(label, pixels) + self.px(pixels * 2)
            if x + step > self.view_box.right:
                x = self.view_box.left + self.px(10)
                y -= self.px(pixels * 1.8)
            shapes.insert(db.DBox(x, y, x + self.px(pixels), y + self.px(pixels)))
            self.text(label, x + self.px(pixels * 1.6), y, pixels)
            x += step
        self.view_box.bottom = min(self.view_box.bottom, y - self.px(pixels))

    def outlines(self, dump, colour, pixels):
        shapes = self.layer(colour, pattern=1, line=2)
        for name, master, box in dump["macros"]:
            label = f"{name} ({master})" if master == "ray_engine" else block_label(name)
            for window, shift in self.panels:
                shown = box & window
                if shown.empty():
                    continue
                shapes.insert(shown.moved(shift))
                width = self.text_width(label, pixels)
                if width > shown.width() or self.px(pixels * 1.5) > shown.height():
                    continue
                if shown.height() < 0.3 * dump["die"].height():
                    y = shown.center().y - self.px(pixels / 2)
                else:
                    y = shown.top - self.px(pixels * 1.8)
                self.text(label, shown.center().x - width / 2 + shift.x, y + shift.y, pixels)

    def save(self, png):
        view = lay.LayoutView()
        view.set_config("background-color", "#ffffff")
        view.set_config("grid-visible", "false")
        view.set_config("text-visible", "false")
        index = view.create_layout(True)
        cellview = view.cellview(index)
        cellview.layout().assign(self.layout)
        cellview.cell = cellview.layout().top_cell()
        # the last layer in the list is drawn on top, so the list is built in
        # reverse and the first layer made covers the others
        for layer, colour, pattern, frame, line in reversed(self.styles):
            node = lay.LayerPropertiesNode()
            info = self.layout.get_info(layer)
            node.source = f"{info.layer}/{info.datatype}@{index + 1}"
            node.fill_color = int(colour[1:], 16)
            node.frame_color = int(frame[1:], 16)
            node.dither_pattern = pattern
            node.width = line
            view.insert_layer(view.end_layers(), node)
        view.max_hier()
        view.zoom_box(self.view_box)
        height = round(self.view_box.height() / self.scale)
        view.save_image(png, self.width, height)
        print(f"{png}: {self.width} x {height} pixels")


def block_label(name):
    if "g_bank[" in name:
        return "bank " + name.split("g_bank[")[1][0]
    if "g_ram[" in name:
        return "staging buffer " + name.split("g_ram[")[1][0]
    return name


def panels_for(area):
    # a window over five times as wide as it is high is cut in two halves
    if area.width() < 5 * area.height():
        return [(area, db.DVector())]
    middle = area.center().x
    west = db.DBox(area.left, area.bottom, middle, area.top)
    east = db.DBox(middle, area.bottom, area.right, area.top)
    return [(west, db.DVector()), (east, db.DVector(area.left - middle, -area.height() * 1.12))]


def width_for(panels):
    area = db.DBox()
    for window, shift in panels:
        area += window.moved(shift)
    if area.width() > 2 * area.height():
        return 2400
    return min(1600, round(1600 * area.width() / area.height()))


def units_picture(dump, level, png, area):
    unit, total = assign_units(dump)
    order = [value for value, count in total.most_common() if value not in (CLOCK, OTHER, UNASSIGNED)]
    colours = {value: UNIT_COLOURS[number % len(UNIT_COLOURS)] for number, value in enumerate(order)}
    colours.update({OTHER: "#f0e442", CLOCK: "#505050", UNASSIGNED: "#c8c8c8"})

    panels = panels_for(area) if area else [(dump["die"], db.DVector())]
    picture = Picture(panels, width_for(panels))
    picture.outlines(dump, "#000000", 22)
    layers = {value: picture.layer(colours[value]) for value in order + [OTHER, CLOCK, UNASSIGNED]
              if total.get(value)}
    for name, depth, box in dump["cells"]:
        picture.put(layers[unit[name]], box)

    picture.title(f"{level} placement by unit, final database" + (HALVES if len(panels) > 1 else ""))
    names = {OWN: f"{level} {OWN}"}
    picture.legend([(f"{names.get(value, value)} ({total[value]:,} cells)", shapes) for value, shapes in layers.items()])
    picture.save(png)


def clock_picture(dump, level, png, area):
    deepest = max([depth for depth, *points in dump["flylines"]]
                  + [depth for name, depth, box in dump["cells"] if depth is not None])
    size = -(-(deepest + 1) // len(DEPTH_COLOURS))
    bins = [(low, min(low + size - 1, deepest)) for low in range(0, deepest + 1, size)]

    panels = panels_for(area) if area else [(dump["die"], db.DVector())]
    picture = Picture(panels, width_for(panels))
    marks = [picture.layer(DEPTH_COLOURS[number], frame="#000000") for number in range(len(bins))]
    # the trunk is drawn thicker than the branches to the registers
    lines = [picture.layer(DEPTH_COLOURS[number], line=2 if number < len(bins) // 2 else 1)
             for number in range(len(bins))]
    picture.outlines(dump, "#a0a0a0", 20)

    for depth, x0, y0, x1, y1 in dump["flylines"]:
        picture.put(lines[depth // size], db.DEdge(x0, y0, x1, y1))
    for name, depth, box in dump["cells"]:
        if depth is not None:
            picture.mark(marks[depth // size], box.center().x, box.center().y, 5)
    for number, (port, x, y) in enumerate(dump["ports"]):
        point = picture.where(x, y)
        if point:
            picture.text(port, point.x - picture.text_width(port, 18) - picture.px(8),
                         point.y - picture.px(24 * (number + 1)), 18, backing=True)

    picture.title(f"{level} clock tree, final database, flylines from driver to load by depth from the clock port"
                  + (HALVES if len(panels) > 1 else ""))
    picture.legend([(f"depth {low}" if low == high else f"depth {low} to {high}", marks[number])
                    for number, (low, high) in enumerate(bins)])
    picture.save(png)


def path_picture(dump, level, png):
    # the view is cut down to the path's extent with a margin
    die = dump["die"]
    area = db.DBox()
    for step, pin, x, y in dump["path"]:
        area += db.DPoint(x, y)
    area = area.enlarged(die.width() * 0.05, die.width() * 0.05) & die
    panels = [(area, db.DVector())]
    picture = Picture(panels, width_for(panels))
    colours = {"data": "#d62728", "launch": "#1f5fbf", "capture": "#2ca02c"}
    marks = {kind: picture.layer(colour, frame="#000000") for kind, colour in colours.items()}
    lines = {kind: picture.layer(colour, line=3) for kind, colour in colours.items()}
    picture.outlines(dump, "#808080", 20)
    background = picture.layer("#e0e0e0")
    for name, depth, box in dump["cells"]:
        picture.put(background, box)

    for kind in colours:
        points = [db.DPoint(x, y) for step, pin, x, y in dump["path"] if step == kind]
        for start, end in zip(points, points[1:]):
            if start != end:
                picture.put(lines[kind], db.DEdge(start, end))
        for point in points:
            picture.mark(marks[kind], point.x, point.y, 8)

    slack, startpoint, endpoint = dump["worst"]
    port = next(pin for step, pin, x, y in dump["path"] if step == "launch")
    for label, pin in (("start", startpoint), ("end", endpoint), ("port", port)):
        x, y = next((x, y) for step, name, x, y in dump["path"] if name == pin)
        width = picture.text_width(f"{label} {pin}", 18)
        if x + picture.px(10) + width > picture.view_box.right:
            x -= width + picture.px(20)
        picture.text(f"{label} {pin}", x + picture.px(10), y + picture.px(8), 18, backing=True)

    picture.title(f"{level} worst setup path, slow corner, slack {slack:.3f} ns")
    picture.legend([("data path", marks["data"]), ("launch clock path", marks["launch"]),
                    ("capture clock path, where it leaves the launch path", marks["capture"]),
                    ("placed cells", background)])
    picture.save(png)


kind, dump_path, level, png = sys.argv[1:5]
area = db.DBox(*map(float, sys.argv[5:9])) if len(sys.argv) > 5 else None
dump = read_dump(dump_path)
if kind == "units":
    units_picture(dump, level, png, area)
elif kind == "clock":
    clock_picture(dump, level, png, area)
elif kind == "path":
    path_picture(dump, level, png)
else:
    raise SystemExit(f"unknown picture {kind}")
