# ==========================================================================
# picture_draw.py : layout, clock, spare and net pictures as PNG
# ==========================================================================

# Usage: klayout -z -nc -rx -r flow/picture_draw.py -rd data=FILE -rd png=FILE
#        -rd kind=layout|clock|spare|nets [-rd title=TEXT] [-rd width=800]
# The data comes from flow/picture_db.tcl. Text needs Qt's font database,
# which batch mode (-b) lacks, so the script runs with hidden views (-z)
# under QT_QPA_PLATFORM=offscreen.

import os
import pya

# --------------------------------------------------------------------------
# Colours
# --------------------------------------------------------------------------

BACKGROUND    = "#ffffff"
DIE           = "#808080"
MACRO_FILL    = "#d4d4d4"
MACRO_EDGE    = "#5a5a5a"
MACRO_TEXT    = "#505050"
KEEPOUT       = "#9a9a9a"
REGION        = "#0b3d91"
REGION_FAINT  = "#8fb0e0"
TEXT          = "#202020"

# Cell density, one colour a tenth, empty bins white
DENSITY = ["#ffffcc", "#ffeda0", "#fed976", "#feb24c", "#fd8d3c",
           "#fc4e2a", "#e31a1c", "#bd0026", "#800026", "#4d0013"]

TRUNK_NET     = "#1f3a93"
LEAF_NET      = "#9fd49f"
TRUNK_BUFFER  = "#19a7d8"
LEAF_BUFFER   = "#2a9d4b"
SRAM_BUFFER   = "#d62728"
SKEW_CELL     = "#f08c00"
CLOCK_GATE    = "#8e2dc5"
CLOCK_PORT    = "#000000"

# Spare groups by place, red kept for the groups in use
PLACES = [("stage1", "stage 1", "#1f77b4"), ("stage2", "stage 2", "#17becf"),
          ("stage3", "stage 3", "#2ca02c"), ("stage4", "stage 4", "#bcbd22"),
          ("stage5", "stage 5", "#9467bd"), ("spine",  "spine",   "#ff7f0e"),
          ("out",    "output",  "#8c564b"), ("table",  "tables",  "#e377c2"),
          ("stats",  "statistics", "#7f7f7f"), ("input", "input", "#004d4d"),
          ("regs",   "registers", "#d4a017")]
OTHER_PLACE   = "#c0c0c0"
SPARE_USED    = "#e3001b"
SPARE_EDGE    = "#000000"
SPARE_IDLE    = "#6e6e6e"

# Nets one colour each up to this list's length, by layer beyond it
NET_COLORS = ["#1f4fd8", "#ff7f0e", "#2ca02c", "#9467bd", "#8c564b", "#e377c2",
              "#17becf", "#7a7a00", "#0b2a5b", "#d4a017", "#505050", "#00a087"]
LAYER_COLORS = {"Metal1": "#7f7f7f", "Metal2": "#1f4fd8", "Metal3": "#2ca02c",
                "Metal4": "#ff7f0e", "Metal5": "#9467bd", "TopMetal1": "#8c564b",
                "TopMetal2": "#e377c2"}

# --------------------------------------------------------------------------
# Data
# --------------------------------------------------------------------------

def read_records(path):
    records = {}
    with open(path) as file:
        for line in file:
            fields = line.rstrip("\n").split("\t")
            records.setdefault(fields[0], []).append(fields[1:])
    return records


def numbers(fields):
    return [float(field) for field in fields]


def fail(message):
    raise RuntimeError(f"picture_draw.py: {message}")


records = read_records(data)
kind    = globals().get("kind", "layout")
title   = globals().get("title", "")
width   = int(globals().get("width", 800))

if kind not in ("layout", "clock", "spare", "nets"):
    fail(f"unknown picture kind {kind}")
for needed in ("die", "macro", "region"):
    if needed not in records:
        fail(f"no {needed} records in {data}")

die     = numbers(records["die"][0])
macros  = [(fields[0], numbers(fields[1:])) for fields in records["macro"]]
keepout = [numbers(fields) for fields in records.get("keepout", [])]
regions = {}
for fields in records["region"]:
    regions.setdefault(fields[0], []).append(numbers(fields[1:]))

expected_regions = [f"stage {index}" for index in range(1, 6)] + ["tables"]
missing = [name for name in expected_regions if name not in regions]
if missing:
    fail(f"regions missing: {', '.join(missing)}")

spares = [(fields[0], fields[1], int(float(fields[2])), int(float(fields[3])), numbers(fields[4:8]))
          for fields in records.get("spare", [])]
spare_uses = {}
for group, cell, _ in records.get("spare_use", []):
    spare_uses.setdefault(group, []).append(cell)
if kind == "spare" and not spares:
    fail(f"no spare groups in {data}")

signals = [(int(float(fields[0])), fields[1], fields[2], float(fields[3]))
           for fields in records.get("signal", [])]
if kind == "nets" and not signals:
    fail(f"no nets in {data}")
by_layer = len(signals) > len(NET_COLORS)

# --------------------------------------------------------------------------
# Page
# --------------------------------------------------------------------------

margin        = 8
title_height  = 22 if title else 0
scale         = (width - 2 * margin) / (die[2] - die[0])
die_height    = (die[3] - die[1]) * scale
die_top       = margin + title_height


def point(x, y):
    return pya.QPointF(margin + (x - die[0]) * scale, die_top + (die[3] - y) * scale)


def rect(box):
    x0, y0, x1, y1 = box
    return pya.QRectF(point(x0, y1), point(x1, y0))


def pixel_rect(box):
    top_left, bottom_right = point(box[0], box[3]), point(box[2], box[1])
    left, top = round(top_left.x), round(top_left.y)
    return pya.QRect(left, top, round(bottom_right.x) - left, round(bottom_right.y) - top)


def color(name, alpha=255):
    value = pya.QColor(name)
    value.setAlpha(alpha)
    return value


def pen(name, line_width=1.0, alpha=255):
    return pya.QPen(pya.QBrush(color(name, alpha)), line_width)


def font(pixels, bold=False):
    result = pya.QFont("DejaVu Sans")
    result.setPixelSize(pixels)
    result.setBold(bold)
    return result


def text_width(text, pixels, bold=False):
    return pya.QFontMetricsF(font(pixels, bold)).width(text)


# --------------------------------------------------------------------------
# Legend entries of the spare and net pictures
# --------------------------------------------------------------------------

# An entry is (symbol, colour, text). Entries run left to right and wrap
# at the page edge, below one heading line.
def spare_legend():
    total_cells = sum(cells for _, _, cells, _, _ in spares)
    used = [group for group in spares if group[3]]
    heading = (f"Spare groups by place, {len(spares)} groups of {total_cells} cells, "
               f"in red where a cell drives logic")
    entries = []
    for place, label, name in PLACES:
        count = sum(1 for group in spares if group[1] == place)
        if count:
            entries.append(("box", name, f"{label} ({count})"))
    others = sum(1 for group in spares if group[1] not in [place for place, _, _ in PLACES])
    if others:
        entries.append(("box", OTHER_PLACE, f"other place ({others})"))
    entries.append(("used", SPARE_USED, f"in use ({len(used)} groups, {sum(group[3] for group in used)} cells)"))
    return heading, entries


def nets_legend():
    wires = {}
    for fields in records.get("wire", []):
        wires.setdefault(fields[1], 0)
        wires[fields[1]] += 1
    unrouted = [signal for signal in signals if signal[2] != "routed"]
    if by_layer:
        heading = f"{len(signals)} listed nets, wires coloured by layer, drivers square, other pins round"
        entries = [("line", LAYER_COLORS.get(layer, TEXT), layer) for layer in LAYER_COLORS if layer in wires]
        entries += [("line", TEXT, layer) for layer in sorted(wires) if layer not in LAYER_COLORS]
        if unrouted:
            entries.append(("dash", TEXT, f"no wire, driver to pins ({len(unrouted)})"))
    else:
        heading = f"{len(signals)} listed nets, wire centre lines, numbered at the driver (square)"
        if unrouted:
            heading += ", dashed from driver to pins where a net has no wire"
        entries = []
        for index, name, state, length in signals:
            symbol = "line" if state == "routed" else "dash"
            measure = "um" if state == "routed" else "um straight"
            entries.append((symbol, NET_COLORS[index], f"{index + 1} {name.replace(chr(92), '')} ({length:.0f} {measure})"))
    used = sum(1 for group in spares if group[3])
    if spares:
        entries.append(("used", SPARE_USED, f"spare group in use ({used})"))
        entries.append(("idle", SPARE_IDLE, f"spare group, unused ({len(spares) - used})"))
    else:
        entries.append(("none", TEXT, "no spare groups in the database"))
    return heading, entries


def legend_places(entries):
    placed = []
    x = margin
    row = 17
    for entry in entries:
        entry_width = 24 + text_width(entry[2], 12) + 18
        if x + entry_width > width - margin and x > margin:
            x = margin
            row += 20
        placed.append((x, row, entry))
        x += entry_width
    return placed, row + 20


if kind in ("spare", "nets"):
    legend_heading, legend_entries = spare_legend() if kind == "spare" else nets_legend()
    legend_placed, legend_height = legend_places(legend_entries)
else:
    legend_height = 46 if kind == "layout" else 52
height = int(round(title_height + die_height + legend_height + 2 * margin))

image = pya.QImage(width, height, pya.QImage.Format_ARGB32)
image.fill(color(BACKGROUND))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing, True)
painter.setRenderHint(pya.QPainter.TextAntialiasing, True)


def draw_text(x, y, text, pixels=12, name=TEXT, bold=False):
    painter.setFont(font(pixels, bold))
    painter.setPen(pen(name))
    painter.drawText(pya.QPointF(x, y), text)


def draw_label(centre, text, pixels, name, plate_alpha=225):
    label_width = text_width(text, pixels, True)
    plate = pya.QRectF(centre.x - label_width / 2 - 3, centre.y - pixels / 2 - 3,
                       label_width + 6, pixels + 6)
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    painter.setBrush(pya.QBrush(color(BACKGROUND, plate_alpha)))
    painter.drawRoundedRect(plate, 3, 3)
    draw_text(plate.left + 3, plate.bottom - 3 - 0.2 * pixels, text, pixels, name, True)


def region_outlines(boxes):
    merged = pya.Region()
    for box in boxes:
        merged.insert(pya.DBox(*box).to_itype(0.001))
    merged.merge()
    outlines = []
    for polygon in merged.each():
        contours = [polygon.each_point_hull()] + [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
        for contour in contours:
            outlines.append(pya.QPolygonF([point(corner.x * 0.001, corner.y * 0.001) for corner in contour]))
    return outlines


def label_point(boxes):
    x0, y0, x1, y1 = max(boxes, key=lambda box: (box[2] - box[0]) * (box[3] - box[1]))
    return point((x0 + x1) / 2, (y0 + y1) / 2)


def short_name(name):
    parts = name.replace("\\", "").split(".")
    return parts[-2] if len(parts) > 1 else name

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

def draw_die():
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pen(DIE, 1.0))
    painter.drawRect(rect(die))


def draw_macros(fill_alpha, labels):
    painter.setPen(pen(MACRO_EDGE, 1.0, 200 if labels else 140))
    painter.setBrush(pya.QBrush(color(MACRO_FILL, fill_alpha)))
    for _, box in macros:
        painter.drawRect(rect(box))
    if labels:
        for name, box in macros:
            centre = rect(box).center()
            label = short_name(name)
            draw_text(centre.x - text_width(label, 11) / 2, centre.y + 4, label, 11, MACRO_TEXT)


def draw_keepout():
    for box in keepout:
        painter.setPen(pen(KEEPOUT, 1.0))
        painter.setBrush(pya.QBrush(color(KEEPOUT), pya.Qt.BDiagPattern))
        painter.drawRect(rect(box))


def draw_regions(name, line_width, labels):
    for label, boxes in regions.items():
        painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
        for outline in region_outlines(boxes):
            # A white edge under the outline keeps it apart from dark bins.
            if labels:
                painter.setPen(pen(BACKGROUND, line_width + 2.5))
                painter.drawPolygon(outline)
            painter.setPen(pen(name, line_width))
            painter.drawPolygon(outline)
        if labels:
            draw_label(label_point(boxes), label, 12, name)

# --------------------------------------------------------------------------
# Cell density
# --------------------------------------------------------------------------

def density_color(density):
    if density <= 0.0:
        return None
    return DENSITY[min(int(density * len(DENSITY)), len(DENSITY) - 1)]


def draw_density():
    bins = [numbers(fields) for fields in records.get("bin", [])]
    if not bins:
        fail(f"no density bins in {data}")

    # Bins mostly under a macro or the keep-out would show the few cells at
    # their edge against a sliver of free area, so they are left blank.
    shown = 0
    painter.setRenderHint(pya.QPainter.Antialiasing, False)
    painter.setPen(pya.QPen(pya.Qt.NoPen))
    for x0, y0, x1, y1, used, free in bins:
        if free < 0.25 * (x1 - x0) * (y1 - y0):
            continue
        name = density_color(used / free)
        if name is None:
            continue
        painter.setBrush(pya.QBrush(color(name)))
        painter.drawRect(pixel_rect((x0, y0, x1, y1)))
        shown += 1
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    if not shown:
        fail(f"every density bin in {data} is empty")


def legend_density(top):
    bin_size = numbers(records["bin_size"][0])[0] if "bin_size" in records else 20.0
    left = margin
    draw_text(left, top + 11, f"Cell density per {bin_size:g} um bin, placed cell area over free area (%)", 12)
    swatch = 26
    row = top + 17
    painter.setPen(pen(MACRO_EDGE, 0.6))
    for index, name in enumerate(DENSITY):
        painter.setBrush(pya.QBrush(color(name)))
        painter.drawRect(pya.QRectF(left + index * swatch, row, swatch, 11))
    for percent in range(0, 101, 20):
        label_width = text_width(str(percent), 10)
        x = left + percent / 100 * len(DENSITY) * swatch - label_width / 2
        x = min(max(x, left), left + len(DENSITY) * swatch - label_width)
        draw_text(x, row + 23, str(percent), 10)

    x = left + len(DENSITY) * swatch + 36
    x = legend_swatch(x, row, "SRAM macro", pen(MACRO_EDGE, 1.0), pya.QBrush(color(MACRO_FILL)))
    x = legend_swatch(x, row, "stage placement region", pen(REGION, 2.0), pya.QBrush(pya.Qt.NoBrush))
    legend_swatch(x, row, "keep-out", pen(KEEPOUT, 1.0), pya.QBrush(color(KEEPOUT), pya.Qt.BDiagPattern))


def legend_swatch(x, row, label, outline, fill):
    painter.setPen(outline)
    painter.setBrush(fill)
    painter.drawRect(pya.QRectF(x, row, 22, 11))
    draw_text(x + 28, row + 10, label, 12)
    return x + 28 + text_width(label, 12) + 22

# --------------------------------------------------------------------------
# Clock tree
# --------------------------------------------------------------------------

def draw_clock():
    lines = {}
    for fields in records.get("line", []):
        lines.setdefault(fields[0], []).append(numbers(fields[1:]))
    cells = {}
    for fields in records.get("cell", []):
        cells.setdefault(fields[0], []).append(numbers(fields[2:]))
    if "port" not in records:
        fail(f"no clock port in {data}")
    if not lines.get("trunk") or not cells.get("leaf"):
        fail(f"no clock tree in {data}")

    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    for net, name, line_width in (("leaf", LEAF_NET, 0.7), ("trunk", TRUNK_NET, 1.1)):
        painter.setPen(pen(name, line_width))
        for x0, y0, x1, y1 in lines.get(net, []):
            painter.drawLine(pya.QLineF(point(x0, y0), point(x1, y1)))

    markers = (("trunk", TRUNK_BUFFER, 3.6, False),
               ("leaf",  LEAF_BUFFER,  3.2, False),
               ("skew",  SKEW_CELL,    3.6, False),
               ("sram",  SRAM_BUFFER,  7.0, True),
               ("gate",  CLOCK_GATE,   9.0, True))
    for cell, name, size, framed in markers:
        painter.setPen(pen("#000000", 1.0) if framed else pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(color(name)))
        for box in cells.get(cell, []):
            centre = rect(box).center()
            if cell == "gate":
                painter.drawPolygon(pya.QPolygonF([
                    pya.QPointF(centre.x, centre.y - size / 2 - 1),
                    pya.QPointF(centre.x + size / 2 + 1, centre.y),
                    pya.QPointF(centre.x, centre.y + size / 2 + 1),
                    pya.QPointF(centre.x - size / 2 - 1, centre.y)]))
            else:
                painter.drawRect(pya.QRectF(centre.x - size / 2, centre.y - size / 2, size, size))

    name, x, y = records["port"][0][0], *numbers(records["port"][0][1:3])
    tip = point(x, y)
    painter.setPen(pen(CLOCK_PORT, 1.0))
    painter.setBrush(pya.QBrush(color(CLOCK_PORT)))
    painter.drawPolygon(pya.QPolygonF([pya.QPointF(tip.x - 6, tip.y - 2), pya.QPointF(tip.x + 6, tip.y - 2),
                                       pya.QPointF(tip.x, tip.y + 8)]))
    draw_label(pya.QPointF(tip.x + 22, tip.y + 10), name, 12, CLOCK_PORT)
    return cells


def legend_clock(top, cells):
    nets = [fields[0] for fields in records.get("net", [])]
    entries = [("line", TRUNK_NET, "trunk net", nets.count("trunk")),
               ("line", LEAF_NET, "leaf net", nets.count("leaf")),
               ("box", TRUNK_BUFFER, "trunk buffer", len(cells.get("trunk", []))),
               ("box", LEAF_BUFFER, "leaf buffer", len(cells.get("leaf", []))),
               ("box", SRAM_BUFFER, "SRAM leaf buffer", len(cells.get("sram", []))),
               ("box", SKEW_CELL, "balance delay cell", len(cells.get("skew", []))),
               ("diamond", CLOCK_GATE, "clock gate", len(cells.get("gate", [])))]
    x = margin
    row = top + 4
    for shape, name, label, count in entries:
        text = f"{label} ({count})"
        entry_width = 24 + text_width(text, 12) + 18
        if x + entry_width > width - margin:
            x = margin
            row += 20
        if shape == "line":
            painter.setPen(pen(name, 2.0))
            painter.drawLine(pya.QLineF(x, row + 6, x + 18, row + 6))
        elif shape == "diamond":
            painter.setPen(pen("#000000", 1.0))
            painter.setBrush(pya.QBrush(color(name)))
            painter.drawPolygon(pya.QPolygonF([pya.QPointF(x + 9, row), pya.QPointF(x + 15, row + 6),
                                               pya.QPointF(x + 9, row + 12), pya.QPointF(x + 3, row + 6)]))
        else:
            painter.setPen(pya.QPen(pya.Qt.NoPen))
            painter.setBrush(pya.QBrush(color(name)))
            painter.drawRect(pya.QRectF(x + 4, row + 1, 10, 10))
        draw_text(x + 24, row + 11, text, 12)
        x += entry_width

# --------------------------------------------------------------------------
# Spare groups and nets
# --------------------------------------------------------------------------

# A group's cells span about 35 x 8 um, a few pixels high, so the marker is
# grown to at least min_size around the centre of the group.
def group_rect(box, min_size):
    outline = rect(box)
    centre = outline.center()
    group_width, group_height = max(outline.width, min_size), max(outline.height, min_size)
    return pya.QRectF(centre.x - group_width / 2, centre.y - group_height / 2, group_width, group_height)


# A label that would cover an earlier one moves a line down or up, then
# two, and so on.
placed_labels = []


def free_label(centre, text, pixels, name):
    label_width = text_width(text, pixels, True) + 6
    label_height = pixels + 6
    for step in [0] + [sign * lines for lines in range(1, 9) for sign in (1, -1)]:
        plate = pya.QRectF(centre.x - label_width / 2, centre.y - label_height / 2 + step * (label_height + 1),
                           label_width, label_height)
        if not any(plate.intersects(other) for other in placed_labels):
            break
    placed_labels.append(plate)
    draw_label(plate.center(), text, pixels, name)


def place_color(place):
    return next((name for key, _, name in PLACES if key == place), OTHER_PLACE)


def draw_spares(colored):
    for name, place, _, used, box in spares:
        if used:
            continue
        if colored:
            painter.setPen(pen(SPARE_EDGE, 0.8, 160))
            painter.setBrush(pya.QBrush(color(place_color(place))))
            painter.drawRect(group_rect(box, 8))
        else:
            painter.setPen(pen(SPARE_IDLE, 1.0))
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(group_rect(box, 6))

    # Groups in use go on top, each named with the cells it uses.
    for name, place, _, used, box in spares:
        if not used:
            continue
        marker = group_rect(box, 10)
        painter.setPen(pen(SPARE_EDGE, 1.4))
        painter.setBrush(pya.QBrush(color(SPARE_USED)))
        painter.drawRect(marker)
        label = name.replace("spare_", "", 1) + ": " + " ".join(spare_uses.get(name, []))
        label_width = text_width(label, 11, True)
        x = marker.right + 6 + label_width / 2
        if x + label_width / 2 > width - margin:
            x = marker.left - 6 - label_width / 2
        free_label(pya.QPointF(x, marker.center().y), label, 11, SPARE_USED)


def draw_nets():
    wires, flights, terminals = {}, {}, {}
    for fields in records.get("wire", []):
        wires.setdefault(int(float(fields[0])), []).append((fields[1], numbers(fields[2:6])))
    for fields in records.get("flight", []):
        flights.setdefault(int(float(fields[0])), []).append(numbers(fields[1:5]))
    for fields in records.get("terminal", []):
        terminals.setdefault(int(float(fields[0])), []).append((fields[1], numbers(fields[2:4])))

    layers = list(LAYER_COLORS)
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    for index, name, _, _ in signals:
        if not wires.get(index) and not flights.get(index):
            fail(f"net {name} has nothing to draw in {data}")
        net_color = TEXT if by_layer else NET_COLORS[index]
        for x0, y0, x1, y1 in flights.get(index, []):
            line = pen(net_color, 1.4)
            line.setStyle(pya.Qt.DashLine)
            painter.setPen(line)
            painter.drawLine(pya.QLineF(point(x0, y0), point(x1, y1)))
        segments = sorted(wires.get(index, []), key=lambda wire: layers.index(wire[0]) if wire[0] in layers else 0)
        for layer, (x0, y0, x1, y1) in segments:
            line = pen(LAYER_COLORS.get(layer, TEXT) if by_layer else net_color, 1.8)
            line.setCapStyle(pya.Qt.RoundCap)
            painter.setPen(line)
            painter.drawLine(pya.QLineF(point(x0, y0), point(x1, y1)))

    labels = []
    for index, name, _, _ in signals:
        net_color = TEXT if by_layer else NET_COLORS[index]
        painter.setPen(pya.QPen(pya.Qt.NoPen))
        painter.setBrush(pya.QBrush(color(net_color)))
        for role, (x, y) in terminals.get(index, []):
            centre = point(x, y)
            if role == "driver":
                painter.setPen(pen(SPARE_EDGE, 0.8))
                painter.drawRect(pya.QRectF(centre.x - 2.5, centre.y - 2.5, 5, 5))
                painter.setPen(pya.QPen(pya.Qt.NoPen))
                labels.append((pya.QPointF(centre.x - 10, centre.y - 10), str(index + 1), net_color))
            else:
                painter.drawEllipse(centre, 1.8, 1.8)
    return [] if by_layer else labels


def draw_legend(top, heading, placed):
    draw_text(margin, top + 11, heading, 12)
    for x, row, (symbol, name, text) in placed:
        row += top
        if symbol in ("line", "dash"):
            line = pen(name, 2.0)
            if symbol == "dash":
                line.setStyle(pya.Qt.DashLine)
            painter.setPen(line)
            painter.drawLine(pya.QLineF(x, row + 6, x + 18, row + 6))
        elif symbol == "used":
            painter.setPen(pen(SPARE_EDGE, 1.4))
            painter.setBrush(pya.QBrush(color(name)))
            painter.drawRect(pya.QRectF(x + 3, row, 12, 12))
        elif symbol == "idle":
            painter.setPen(pen(name, 1.0))
            painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
            painter.drawRect(pya.QRectF(x + 4, row + 1, 10, 10))
        elif symbol == "box":
            painter.setPen(pen(SPARE_EDGE, 0.8, 160))
            painter.setBrush(pya.QBrush(color(name)))
            painter.drawRect(pya.QRectF(x + 4, row + 1, 10, 10))
        draw_text(x + 24, row + 11, text, 12)

# --------------------------------------------------------------------------
# Picture
# --------------------------------------------------------------------------

if title:
    draw_text(margin, margin + 13, title, 13, TEXT, True)

legend_top = die_top + die_height + 10
if kind == "layout":
    draw_density()
    draw_keepout()
    draw_macros(255, True)
    draw_regions(REGION, 2.0, True)
    draw_die()
    legend_density(legend_top)
elif kind == "clock":
    draw_macros(110, False)
    draw_regions(REGION_FAINT, 1.0, False)
    draw_die()
    legend_clock(legend_top, draw_clock())
else:
    draw_keepout()
    draw_macros(110, False)
    draw_regions(REGION_FAINT, 1.0, False)
    draw_die()
    draw_spares(kind == "spare")
    net_labels = draw_nets() if kind == "nets" else []
    for centre, text, name in net_labels:
        free_label(centre, text, 11, name)
    draw_legend(legend_top, legend_heading, legend_placed)

painter.end()

# The picture is written beside its target and renamed, so a failed run
# leaves no PNG behind.
partial = png + ".part.png"
if not image.save(partial, "PNG"):
    fail(f"cannot write {partial}")
check = pya.QImage(partial)
if check.isNull() or check.width() != width or check.height() != height:
    os.remove(partial)
    fail(f"{partial} did not read back as a {width} x {height} image")
os.replace(partial, png)
print(f"Wrote {png}, {width} x {height} px")
