# Picture of the floorplan as built, run inside KLayout
# (klayout -zz -r flow/picture_floorplan.py -rd def_file=... -rd png_file=...).

import os
import re

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
lef_files = [os.path.join(platform, "lef", f"asap7sc7p5t_28_{vt}_1x_220121a.lef") for vt in ("L", "R", "SL")]
lef_files.append(os.path.join(platform, "lef", "fakeregfile_128x64.lef"))

# cell sizes
sizes = {}
for name in lef_files:
    with open(name) as lef:
        macro = None
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
                macro = None

# DEF: die, cells, pins and the special nets, which all come before the signal nets
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)")
not_drawn = re.compile(r"^(FILLER|DECAP|TAPCELL)")
cells = []
macros = []
pins = []
straps = []
section = None
with open(def_file) as design:  # noqa: F821 (given by -rd)
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            dbu = 1 / float(words[3])
        elif words[0] == "DIEAREA":
            die = pya.DBox(*[float(value) * dbu for value in re.findall(r"-?\d+", line)])
        elif words[0] in ("COMPONENTS", "PINS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and words[1:] == [section]:
            section = None
        elif words[0] == "NETS":
            break
        elif section == "COMPONENTS":
            match = component.match(line)
            if not match or not_drawn.match(match.group(2)):
                continue
            name, master, x, y, orient = match.groups()
            width, height = sizes[master]
            if orient in ("E", "W", "FE", "FW"):
                width, height = height, width
            box = pya.DBox(int(x) * dbu, int(y) * dbu, int(x) * dbu + width, int(y) * dbu + height)
            if master.startswith("fakeregfile"):
                macros.append((name, box))
            else:
                cells.append((name.split(".")[0] if "." in name else None, box))
        elif section == "PINS":
            if words[0] == "-":
                pin_name = None if re.search(r"USE (POWER|GROUND)", line) else words[1]
            elif words[:2] in (["+", "PLACED"], ["+", "FIXED"]) and pin_name:
                x, y = point.search(line).groups()
                pins.append((pin_name, int(x) * dbu, int(y) * dbu))
        elif section == "SPECIALNETS":
            layer = re.search(r"(?:ROUTED|NEW)\s+(M8|M9)\s+(\d+)", line)
            ends = point.findall(line)
            if layer and int(layer.group(2)) > 0 and len(ends) == 2:
                (x1, y1), (x2, y2) = ends
                x2, y2 = (x1 if x2 == "*" else x2), (y1 if y2 == "*" else y2)
                straps.append(pya.DBox(int(x1) * dbu, int(y1) * dbu, int(x2) * dbu, int(y2) * dbu))
print(f"[INFO] {len(cells)} cells, {len(macros)} SRAMs, {len(pins)} pins, {len(straps)} straps on M8 and M9")

# Units and their colours. The members of a numbered family alternate between two shades of one hue, so that
# neighbours stay apart.
units = [
    ("u_port0", r"u_port0", ["#2c6bb0"]),
    ("u_port1", r"u_port1", ["#8dbbe6"]),
    ("u_read_tracker0,1", r"u_read_tracker[01]", ["#17877b", "#72c7bb"]),
    ("u_map, u_issue", r"u_(map|issue)[01]", ["#b09ad6"]),
    ("u_write_tracker0,1", r"u_write_tracker[01]", ["#dca9cf"]),
    ("u_request_xbar", r"u_request_xbar", ["#5a3e8e"]),
    ("u_merge_xbar", r"u_merge_xbar", ["#f08a24"]),
    ("u_migration", r"u_migration", ["#8c5a2b"]),
    ("u_region", r"u_region", ["#d8b365"]),
    ("u_station", r"u_station", ["#e0607e"]),
    ("u_bank0-3", r"u_bank[0-3]", ["#b8322a", "#e8857c"]),
    ("u_write_mover0-3", r"u_write_mover[0-3]", ["#c2a91a", "#efe07a"]),
    ("u_channel0-3", r"u_channel[0-3]", ["#3f8a2f", "#98d184"]),
]
no_unit = "#c4c4c4"
control = re.compile(r"u_(fclk_occ|mclk_occ|rclk_mux|reset_\w+)")


def unit_colour(unit):
    for label, pattern, shades in units:
        if re.fullmatch(pattern, unit):
            number = re.search(r"\d$", unit)
            return shades[int(number.group(0)) % len(shades) if number else 0]
    print(f"[WARNING] unit {unit} has no colour and is drawn as a cell without a unit")
    return no_unit


# Cell area per colour in bins of four rows. The cells are far smaller than a pixel, and drawn one by one the
# last unit drawn would win.
bin_size = 1.08
columns = int(die.width() / bin_size) + 1
rows = int(die.height() / bin_size) + 1
areas = {}
control_cells = []
colours = {}
for unit, box in cells:
    if unit and control.fullmatch(unit):
        control_cells.append(box.center())
        continue
    if unit not in colours:
        colours[unit] = unit_colour(unit) if unit else no_unit
    grid = areas.setdefault(colours[unit], [[0.0] * (columns + 1) for _ in range(rows + 1)])
    centre = box.center()
    grid[int(centre.y / bin_size) + 1][int(centre.x / bin_size) + 1] += box.area()

# running sums, so that the area of a block of bins takes four look-ups
for grid in areas.values():
    for y in range(1, rows + 1):
        for x in range(1, columns + 1):
            grid[y][x] += grid[y - 1][x] + grid[y][x - 1] - grid[y - 1][x - 1]


def around(grid, x, y, reach):
    low_x, high_x = max(0, x - reach), min(columns, x + reach + 1)
    low_y, high_y = max(0, y - reach), min(rows, y + reach + 1)
    return grid[high_y][high_x] - grid[low_y][high_x] - grid[high_y][low_x] + grid[low_y][low_x]


# view and its layers, drawn in the order made
view = pya.LayoutView()
layout = view.cellview(view.create_layout(True)).layout()
layout.dbu = dbu
top = layout.create_cell("floorplan")
view.select_cell(top.cell_index(), 0)
layers = {}


def shapes(name, fill=None, frame=None, width=1):
    if name not in layers:
        number = len(layers) + 1
        layers[name] = layout.layer(number, 0)
        properties = pya.LayerPropertiesNode()
        properties.source = f"{number}/0@1"
        properties.dither_pattern = 0 if fill else 1
        properties.fill_color = int((fill or frame)[1:], 16)
        properties.frame_color = int((frame or fill)[1:], 16)
        properties.width = width
        view.insert_layer(view.end_layers(), properties)
    return top.shapes(layers[name])


# Synthesis runs flat, so only the flops keep their unit's name: the logic between them, the clock trees and the
# repair buffers have none. A bin takes the unit with the most area within three bins of it, and is grey only where
# the cells without a unit hold more than 70% of that area. Bins less than 15% full around them stay blank.
reach = 3
regions = {}
for y in range(rows):
    for x in range(columns):
        if sum(around(grid, x, y, 1) for grid in areas.values()) < 0.15 * 9 * bin_size ** 2:
            continue
        near = {colour: around(grid, x, y, reach) for colour, grid in areas.items()}
        unnamed = near.pop(no_unit, 0.0)
        colour = max(near, key=near.get)
        if unnamed > 0.7 * (unnamed + sum(near.values())):
            colour = no_unit
        box = pya.DBox(x * bin_size, y * bin_size, (x + 1) * bin_size, (y + 1) * bin_size)
        regions.setdefault(colour, pya.Region()).insert(box.to_itype(dbu))

# The M8 and M9 straps lie about 6 um apart both ways. In a colour of their own they would hide the units behind a
# grid, so each is a thin line in a paler shade of the colour below it.
strap_lines = pya.Region()
for strap in straps:
    strap_lines.insert(strap.enlarged(0.2, 0.2).to_itype(dbu))


def paler(colour):
    return "#" + "".join(f"{round(int(colour[index:index + 2], 16) * 0.7 + 255 * 0.3):02x}" for index in (1, 3, 5))


for colour, region in regions.items():
    shapes(colour, fill=colour).insert(region.merged())
for colour, region in regions.items():
    shapes(f"straps over {colour}", fill=paler(colour)).insert(region & strap_lines)

for centre in control_cells:
    shapes("control", fill="#000000").insert(pya.DBox(centre.x - 0.9, centre.y - 0.9, centre.x + 0.9, centre.y + 0.9))

shapes("die", frame="#404040").insert(die)

# Text from KLayout's stroke font, as shapes, so that its size follows the layout. The font has capitals only.
font = pya.TextGenerator.default_generator()


def write(text, x, y, centre=False, rotate=False, size=9, colour="#202020"):
    glyphs = font.text(text, dbu, size, False, 0.12)
    offset = -len(text) * font.dwidth() * size / 2 if centre else 0
    height = font.dheight() * size * 7 / 8
    if rotate:
        placement = pya.DCplxTrans(1, 90, False, x + height / 2, y + offset)
    else:
        placement = pya.DCplxTrans(1, 0, False, x + offset, y - height / 2)
    shapes(f"text {colour}", fill=colour).insert(glyphs.transformed(placement.to_itrans(dbu)))


# SRAMs, labelled with their bank and half
for name, box in macros:
    bank, half = re.match(r"u_bank(\d)\.u_sram_(low|high)", name).groups()
    shapes("macros", fill="#f6f6f6", frame="#202020", width=2).insert(box)
    write(f"{bank} {half}", box.center().x, box.center().y, centre=True, rotate=True, size=8)

# Pin groups as bands outside the die, in the colour of the unit behind them. A bus, or a run of pins more than
# 3 um from the next, makes a band of its own, so that the buses of a port or channel stand apart.
pin_patterns = [
    (r"fab([01])_(aw|w|b|ar|r)", lambda m: (f"fabric port {m[1]}", m[2], unit_colour(f"u_port{m[1]}"))),
    (r"ch([0-3])_(cmd|w|r)", lambda m: (f"channel {m[1]}", m[2], unit_colour(f"u_channel{m[1]}"))),
    (r"ring_(in|out)_", lambda m: ("ring", m[1], "#505050")),
    (r"(fclk|mclk|rclk|tclk|rst_)", lambda m: (None, "", "#000000")),
    (r"", lambda m: ("test", "", "#8c8c8c")),
]
pin_groups = {}
for name, x, y in pins:
    for pattern, group in pin_patterns:
        match = re.match(pattern, name)
        if match:
            label, bus, colour = group(match)
            edge = "north" if y > die.top - 1 else "south" if y < die.bottom + 1 else "west"
            pin_groups.setdefault((edge, label, colour), {}).setdefault(bus, []).append(y if edge == "west" else x)
            break

band = 3.0
gap = 1.0
for (edge, label, colour), buses in pin_groups.items():
    for along in buses.values():
        along.sort()
        start = along[0]
        for here, after in zip(along, along[1:] + [None]):
            if after is not None and after - here < 3:
                continue
            middle, length = (start + here) / 2, max(here - start - gap, 1.2)
            low, high = middle - length / 2, middle + length / 2
            box = {
                "north": pya.DBox(low, die.top + gap, high, die.top + gap + band),
                "south": pya.DBox(low, die.bottom - gap - band, high, die.bottom - gap),
                "west": pya.DBox(die.left - gap - band, low, die.left - gap, high),
            }[edge]
            shapes(f"pins {colour}", fill=colour).insert(box)
            start = after
    if not label:
        continue
    ends = [value for along in buses.values() for value in along]
    middle = (min(ends) + max(ends)) / 2
    if edge == "north":
        write(label, middle, die.top + band + 6, centre=True)
    elif edge == "south":
        write(label, middle, die.bottom - band - 6, centre=True)
    else:
        write(label, die.left - band - 6, middle, centre=True, rotate=True, colour=colour)

# legend
left = die.right + 8
line = die.top
swatch = 7.0
pitch = 9.5
for label, pattern, shades in units:
    width = swatch / len(shades)
    for index, shade in enumerate(shades):
        shapes(shade, fill=shade).insert(pya.DBox(left + index * width, line - swatch / 2,
                                                   left + (index + 1) * width, line + swatch / 2))
    write(label, left + swatch + 3, line)
    line -= pitch
shapes(no_unit, fill=no_unit).insert(pya.DBox(left, line - swatch / 2, left + swatch, line + swatch / 2))
write("no unit name", left + swatch + 3, line)
line -= pitch
shapes("control", fill="#000000").insert(pya.DBox(left + 2.6, line - 0.9, left + 4.4, line + 0.9))
write("OCC, reset cells", left + swatch + 3, line)
line -= pitch
shapes("pins #000000", fill="#000000").insert(pya.DBox(left, line - 0.6, left + band, line + 0.6))
write("clock, reset pins", left + swatch + 3, line)
line -= pitch
shapes("macros", fill="#f6f6f6", frame="#202020", width=2).insert(pya.DBox(left + 1, line - swatch / 2 - 1,
                                                                         left + swatch - 1, line + swatch / 2 + 1))
write("SRAM: bank, half", left + swatch + 3, line)
line -= pitch
shapes(no_unit, fill=no_unit).insert(pya.DBox(left, line - swatch / 2, left + swatch, line + swatch / 2))
shapes(f"straps over {no_unit}", fill=paler(no_unit)).insert(pya.DBox(left + swatch / 2 - 0.2, line - swatch / 2,
                                                                      left + swatch / 2 + 0.2, line + swatch / 2))
write("M8, M9 straps", left + swatch + 3, line)

# image, 1200 pixels wide and as high as the drawing
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.max_hier()
frame = top.dbbox().enlarged(4, 4)
view.save_image_with_options(png_file, 1200, round(1200 * frame.height() / frame.width()), 0, 2, 0, frame,  # noqa: F821
                             False)
print(f"[INFO] wrote {png_file}")  # noqa: F821
