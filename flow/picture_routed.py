"""Draws the routed block as a PNG: units, macros with their names, channels and M7 straps.

Usage: picture_routed.py FINAL.gds OUT.png FINAL.def SCOPES MACRO.lef...
"""

import os
import re
import struct
import sys
import zlib

import numpy
import klayout.db as db

# Top-level units of synth.scopes, with a legend name and colour each
UNITS = {
    "srg_slot_demux": ("demultiplexer", 0xe15759),
    "srg_stream_unpacker": ("unpacker", 0x4e79a7),
    "srg_line_buffer": ("line buffer", 0x59a14f),
    "srg_rate_loop": ("rate loop", 0xedc948),
    "srg_sst_reframer": ("reframer", 0xb07aa1),
    "srg_regs": ("registers", 0xf28e2b),
}
MACRO_FILL = 0x8c8c8c
SPARE_MARK = 0x000000
MACRO_EDGE = 0x202020
STRAPS = {"VDD": 0xc62828, "VSS": 0x1f3fbf}
SIGNAL_LAYERS = [40, 50, 60, 70]
TEXT = 0x000000
HALO = 0xffffff
LEGEND_HEIGHT = 44
UNIT_ALPHA = 0.6
SIGNAL_ALPHA = 0.3

# One pixel is SUB units of the picture grid, so shapes keep their fractional cover
SUB = 64


def fail(message):
    print(f"picture_routed: {message}")
    sys.exit(1)


def rgb(colour):
    return numpy.array([(colour >> 16) & 255, (colour >> 8) & 255, colour & 255], float)


def macro_sizes(lef_files):
    sizes = {}
    for name in lef_files:
        text = open(name).read()
        for match in re.finditer(r"^MACRO (\S+)(.*?)^END \1", text, re.S | re.M):
            if re.search(r"CLASS BLOCK", match.group(2)):
                size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", match.group(2))
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)))
    return sizes


def unit_scopes(scopes_file):
    scopes = []
    for line in open(scopes_file):
        words = line.split()
        if len(words) == 2 and words[1] in UNITS:
            scopes.append((words[0] + ".", words[1]))
    return scopes


def read_def(def_file, sizes):
    """Reads the die, guides, macros, cell origins and supply wires, up to the signal nets."""
    units = 1000
    die = None
    macros = []
    cells = []
    supply = []
    guides = []
    section = None
    net = None
    for line in open(def_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(words[i]) / units for i in (2, 3, 6, 7)]
        elif words[0] in ("REGIONS", "COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif words[0] == "NETS":
            break
        elif section == "REGIONS" and words[0] == "-":
            corners = [int(value) / units for value in re.findall(r"-?\d+", line.split(None, 2)[2])[:4]]
            guides.append(db.DBox(*corners))
        elif section == "COMPONENTS" and words[0] == "-":
            place = re.search(r"\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)", line)
            if not place:
                continue
            name = words[1].replace("\\", "")
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            if words[2] in sizes:
                width, height = sizes[words[2]]
                if place.group(3) in ("E", "W", "FE", "FW"):
                    width, height = height, width
                macros.append((name, db.DBox(x, y, x + width, y + height)))
            else:
                cells.append((name, x, y))
        elif section == "SPECIALNETS":
            if words[0] == "-":
                net = words[1]
            wire = re.search(r"(M\d) (\d+) \+ SHAPE \S+ \( (-?\d+) (-?\d+) \) \( (\S+) (\S+) \)", line)
            if wire and int(wire.group(2)) > 0:
                half = int(wire.group(2)) / 2
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                box = db.DBox(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)
                supply.append((net, wire.group(1), box * (1 / units)))
    if die is None:
        fail(f"{def_file} has no DIEAREA")
    return die, guides, macros, cells, supply


def macro_label(name, common):
    """Keeps the parts of the instance path that differ between macros, e.g. bank0 / stream 0."""
    words = []
    for part in name.split("."):
        if part in common:
            continue
        part = re.sub(r"^[ug]_", "", part)
        index = re.match(r"(\w+)\[(\d+)\]$", part)
        words.append(f"{index.group(1)} {index.group(2)}" if index else part.replace("_", " "))
    return list(reversed(words))


def channels(macros):
    """Gaps wider than 5 um between facing macro columns."""
    found = []
    for _, west in macros:
        east = [box for _, box in macros if box.left >= west.right
                and min(box.top, west.top) > max(box.bottom, west.bottom)]
        if not east:
            continue
        nearest = min(east, key=lambda box: box.left)
        if nearest.left - west.right > 5.0:
            found.append(db.DBox(west.right, max(west.bottom, nearest.bottom),
                                 nearest.left, min(west.top, nearest.top)))
    return found


def smooth(image, radius):
    padded = numpy.pad(image, radius + 1)
    total = padded.cumsum(0).cumsum(1)
    size = 2 * radius + 1
    window = total[size:, size:] - total[:-size, size:] - total[size:, :-size] + total[:-size, :-size]
    return window[:image.shape[0], :image.shape[1]] / size ** 2


class Picture:
    def __init__(self, die, width, legend_height):
        self.scale = width / (die[2] - die[0])
        self.width = width
        self.height = int(round((die[3] - die[1]) * self.scale))
        self.pixels = numpy.full((self.height + legend_height, width, 3), 255.0)
        self.to_grid = db.DCplxTrans(self.scale * SUB, 0, False, -die[0] * self.scale * SUB, -die[1] * self.scale * SUB)

    def grid(self, *boxes):
        return db.Region([(self.to_grid * box).to_itype(1) for box in boxes])

    def cover(self, region):
        """Share of each pixel that a region on the picture grid covers, top row first."""
        height = self.pixels.shape[0]
        origin = db.Point(0, (self.height - height) * SUB)
        cover = numpy.array(region.rasterize(origin, db.Vector(SUB, SUB), self.width, height))
        return numpy.flipud(cover) / SUB ** 2

    def paint(self, region, colour, alpha=1.0):
        self.blend(numpy.clip(self.cover(region), 0, 1), colour, alpha)

    def blend(self, cover, colour, alpha=1.0):
        weight = (cover * alpha)[..., None]
        rows = len(cover)
        self.pixels[:rows] = self.pixels[:rows] * (1 - weight) + rgb(colour) * weight

    def outline(self, region, colour, alpha=1.0):
        self.paint(region - region.sized(-SUB), colour, alpha)

    def text(self, string, size, x, y, vertical=False):
        """Text with its lower left corner at pixel (x, y), y counted up from the die bottom."""
        region = db.TextGenerator.default_generator().text(string, 1.0 / SUB, size)
        if vertical:
            region.transform(db.ICplxTrans(1.0, 90, False, 0, 0))
        box = region.bbox()
        region.move(int(x * SUB) - box.left, int(y * SUB) - box.bottom)
        return region.sized(int(0.03 * size * SUB))

    def label(self, text, background=None):
        if background is not None:
            self.paint(db.Region(text.bbox()).sized(2 * SUB), background)
        self.paint(text, TEXT)

    def save(self, out):
        data = numpy.clip(self.pixels, 0, 255).astype(numpy.uint8)
        raw = b"".join(b"\x00" + row.tobytes() for row in data)

        def chunk(kind, body):
            return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

        header = struct.pack(">IIBBBBB", data.shape[1], data.shape[0], 8, 2, 0, 0, 0)
        with open(out, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                       + chunk(b"IEND", b""))


def text_width(string, size):
    return db.TextGenerator.default_generator().text(string, 1.0 / SUB, size).bbox().width() / SUB


def main():
    if len(sys.argv) < 6:
        print(__doc__)
        return 1
    gds, out, def_file, scopes_file = sys.argv[1:5]
    lef_files = sys.argv[5:]
    for name in [gds, def_file, scopes_file] + lef_files:
        if not os.path.isfile(name):
            fail(f"input {name} not found")

    sizes = macro_sizes(lef_files)
    if not sizes:
        fail("no CLASS BLOCK macro in " + " ".join(lef_files))
    die, guides, macros, cells, supply = read_def(def_file, sizes)
    if not macros:
        fail(f"no instance of {', '.join(sorted(sizes))} in {def_file}")
    straps = [(net, box) for net, layer, box in supply if layer == "M7"]
    if not straps:
        fail(f"no M7 supply wire in {def_file}")
    scopes = unit_scopes(scopes_file)
    if not scopes:
        fail(f"no unit of {', '.join(UNITS)} in {scopes_file}")

    width = int(os.environ.get("PICTURE_WIDTH", "800"))
    picture = Picture(die, width, LEGEND_HEIGHT)

    # Units
    # Combinational cells lose their scope in flat synthesis, so each unit is drawn from its flip-flops and
    # clock gates, spread over 4 um so that it reads as an area.
    counts = {module: numpy.zeros((picture.height, width)) for _, module in scopes}
    for name, x, y in cells:
        for prefix, module in scopes:
            if name.startswith(prefix):
                column = min(width - 1, int((x - die[0]) * picture.scale))
                row = min(picture.height - 1, picture.height - 1 - int((y - die[1]) * picture.scale))
                counts[module][row, column] += 1
                break
    modules = [module for module in UNITS if module in counts and counts[module].any()]
    if not modules:
        fail(f"no placed cell in {def_file} belongs to a unit of {scopes_file}")
    density = numpy.array([smooth(counts[module], int(picture.scale * 4)) for module in modules])
    dominant = density.argmax(0)
    strength = numpy.clip(density.max(0) / numpy.percentile(density.max(0), 60), 0, 1)
    for index, module in enumerate(modules):
        picture.blend((dominant == index) * strength, UNITS[module][1], UNIT_ALPHA)

    # Signal metal, faint, without the supply grid
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map = db.LayerMap()
    for number in SIGNAL_LAYERS:
        options.layer_map.map(db.LayerInfo(number, 0), layout.layer(number, 0))
    options.create_other_layers = False
    layout.read(gds, options)
    metal = db.Region()
    for number in SIGNAL_LAYERS:
        metal += db.Region(layout.top_cell().begin_shapes_rec(layout.layer(number, 0)))
    metal.transform(db.ICplxTrans(picture.to_grid * db.DCplxTrans(layout.dbu), 1))
    grid = picture.grid(*[box for _, _, box in supply])

    # The supply is taken off by cover, not by a boolean, because merging every wire takes longer than the rest
    metal.merged_semantics = False
    grid.merged_semantics = False
    signal = numpy.clip(picture.cover(metal) - picture.cover(grid), 0, 1)
    picture.blend(signal, 0x000000, SIGNAL_ALPHA)

    # Placement guides
    edges = db.Region()
    for box in guides:
        edges += picture.grid(box) - picture.grid(box).sized(-SUB)
    picture.paint(edges.merged(), 0x000000, 0.5)

    # Macros
    picture.paint(picture.grid(*[box for _, box in macros]), MACRO_FILL)

    # M7 straps
    for net in sorted({net for net, _ in straps}):
        wires = picture.grid(*[box for name, box in straps if name == net])
        picture.paint(wires, STRAPS.get(net, 0x000000))

    # Spare clusters, one mark at each tie cell
    spares = [(x, y) for name, x, y in cells if re.fullmatch(r"spare_\d+_tie", name)]
    marks = [db.DBox(x - 1.0, y - 0.6, x + 5.0, y + 2.4) for x, y in spares]
    if marks:
        picture.paint(picture.grid(*marks), SPARE_MARK)

    # Channels between macro columns
    for box in channels(macros):
        size = 10
        across = box.width() * picture.scale
        x = (box.left - die[0]) * picture.scale + (across - text_width("CHANNEL", size)) / 2
        if box.center().y > (die[1] + die[3]) / 2:
            y = (box.top - die[1]) * picture.scale - size - 4
        else:
            y = (box.bottom - die[1]) * picture.scale + 6
        picture.label(picture.text("channel", size, x, y), HALO)

    # Macro names
    common = set.intersection(*(set(name.split(".")) for name, _ in macros)) if len(macros) > 1 else set()
    for name, box in macros:
        picture.outline(picture.grid(box), MACRO_EDGE)
        lines = macro_label(name, common)
        across = box.width() * picture.scale
        along = box.height() * picture.scale
        size = min(11, (along - 8) / max(text_width(line, 1) for line in lines), (across - 4) / (0.8 * len(lines)))
        x = (box.left - die[0]) * picture.scale + (across - size * 0.8 * len(lines) + size * 0.1) / 2
        text = db.Region()
        for line in lines:
            along = text_width(line, size)
            y = (box.center().y - die[1]) * picture.scale - along / 2
            text += picture.text(line, size, x, y, vertical=True)
            x += size * 0.8
        picture.label(text, MACRO_FILL)

    picture.outline(picture.grid(db.DBox(*die)), 0x000000)

    # Legend
    entries = [(UNITS[module][0], UNITS[module][1], UNIT_ALPHA) for module in modules]
    entries += [None, ("macro", MACRO_FILL, 1.0)] + [(f"M7 {net} strap", colour, 1.0) for net, colour in STRAPS.items()]
    entries += [("signal M4-M7", 0x000000, SIGNAL_ALPHA), ("placement guide", None, 1.0)]
    if marks:
        entries.append(("spare cluster", SPARE_MARK, 1.0))
    x = 4
    y = -18
    for entry in entries:
        if entry is None or x + 18 + text_width(entry[0], 10) > width:
            x = 4
            y -= 18
        if entry is None:
            continue
        label, colour, alpha = entry
        swatch = db.Region(db.Box(x * SUB, y * SUB, (x + 14) * SUB, (y + 9) * SUB))
        if colour is None:
            picture.outline(swatch, 0x000000, 0.5)
        else:
            picture.paint(swatch, colour, alpha)
        picture.label(picture.text(label, 10, x + 18, y + 1))
        x += 18 + text_width(label, 10) + 16

    picture.save(out)
    print(f"picture_routed: {out} {picture.pixels.shape[1]} x {picture.pixels.shape[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
