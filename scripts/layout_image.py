# ==========================================================================
# layout_image.py : floorplan picture of a routed layout
# ==========================================================================

# This runs inside KLayout, whose Qt painter draws the text:
#   klayout -z -nc -rx -r layout_image.py

import os
import re
import sys
from collections import Counter

import pya

# --------------------------------------------------------------------------
# Picture settings
# --------------------------------------------------------------------------

IMAGE_WIDTH  = 1000
FONT_FAMILY  = "DejaVu Sans"
POWER_LAYERS = ("M8", "M9")

# Units in data-flow order, each with its colour and top-level instances
UNIT_GROUPS = [
    ("ingress, decoder, configuration", "#f28e2b", ["u_cmd_ingress", "u_die_decoder", "u_config_regs"]),
    ("window engine",                   "#e15759", ["u_window_engine"]),
    ("slot store",                      "#59a14f", ["u_slot_store"]),
    ("dispatcher",                      "#9c755f", ["u_dispatcher"]),
    ("channels 0, 2, 4, 6",             "#4e79a7", ["g_channel[0]", "g_channel[2]", "g_channel[4]", "g_channel[6]"]),
    ("channels 1, 3, 5, 7",             "#a0cbe8", ["g_channel[1]", "g_channel[3]", "g_channel[5]", "g_channel[7]"]),
    ("completion units",                "#b07aa1", ["u_cpl_north", "u_cpl_south"]),
    ("parent counter",                  "#ff9da7", ["u_parent_counter"]),
    ("completion egress",               "#edc948", ["u_cpl_egress"]),
]
OTHER_GROUP = ("clock tree, resets, scan", "#bab0ac")

# Nets wider than this (clocks, resets, scan enable) give a cell no unit
MAX_VOTING_PINS   = 16
MAX_VOTING_ROUNDS = 40

BACKGROUND    = "#ffffff"
CORE_FILL     = "#f0f0f0"
DIE_EDGE      = "#404040"
MACRO_FILL    = "#3a3a3a"
MACRO_PINS    = "#ffd23f"
MACRO_TEXT    = "#ffffff"
TEXT          = "#202020"
HOST_PINS     = "#505050"
STRAP_COLOURS = {"M8": "#7b3f00", "M9": "#303060"}
STRAP_ALPHA   = 150
TRUNK_COLOURS = ["#000000", "#d0008c"]
SPARE_COLOUR  = "#c00000"
USED_COLOUR   = "#0070ff"

# Sizes in pixels
MARGIN         = 8
PIN_TICK       = 10
TRUNK_WIDTH    = 3.0
BUFFER_SIZE    = 11
SPARE_MARK     = 16
MACRO_EDGE     = 4
LABEL_SIZE     = 13
MACRO_SIZE     = 11
LEGEND_SIZE    = 12
LEGEND_ROW     = 20
LEGEND_COLUMNS = 4
SCALE_BAR_UM   = 10


class InputError(Exception):
    pass


# --------------------------------------------------------------------------
# LEF
# --------------------------------------------------------------------------

class Master:
    def __init__(self, name):
        self.name = name
        self.kind = ""
        self.width = 0.0
        self.height = 0.0
        self.signal_pins = None


def grow(box, other):
    if box is None:
        return other
    return (min(box[0], other[0]), min(box[1], other[1]), max(box[2], other[2]), max(box[3], other[3]))


def read_lef(path, masters, routing_layers, sites):
    master = None
    layer = None
    site = None
    properties = False
    pin = None
    pin_use = "SIGNAL"
    pin_box = None
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            keyword = words[0]
            if properties or keyword == "PROPERTYDEFINITIONS":
                properties = words != ["END", "PROPERTYDEFINITIONS"]
                continue
            if master is None:
                if keyword == "MACRO":
                    master = Master(words[1])
                    masters[master.name] = master
                elif keyword == "LAYER" and len(words) == 2:
                    layer = words[1]
                elif keyword == "TYPE" and words[1] == "ROUTING" and layer:
                    routing_layers.append(layer)
                elif keyword == "SITE":
                    site = words[1]
                elif keyword == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif keyword == "END" and len(words) > 1 and words[1] == site:
                    site = None
                continue
            if keyword == "CLASS" and pin is None:
                master.kind = " ".join(words[1:])
            elif keyword == "SIZE":
                master.width = float(words[1])
                master.height = float(words[3])
            elif keyword == "PIN":
                pin = words[1]
                pin_use = "SIGNAL"
                pin_box = None
            elif keyword == "USE" and pin:
                pin_use = words[1]
            elif keyword == "RECT" and pin:
                pin_box = grow(pin_box, tuple(float(word) for word in words[1:5]))
            elif keyword == "END" and len(words) > 1 and words[1] == pin:
                if pin_use == "SIGNAL" and pin_box:
                    master.signal_pins = grow(master.signal_pins, pin_box)
                pin = None
            elif keyword == "END" and len(words) > 1 and words[1] == master.name:
                master = None


# --------------------------------------------------------------------------
# DEF
# --------------------------------------------------------------------------

POINT      = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)")
CONNECTION = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
PLACEMENT  = re.compile(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
STRIPE     = re.compile(r"(?:ROUTED|NEW)\s+(\S+)\s+(\d+)\s+\+\s+SHAPE\s+STRIPE\s+"
                        r"\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)")
PATCH      = re.compile(r"RECT\s*\([^)]*\)")
WIRE_START = re.compile(r"\+\s+ROUTED\s|\sNEW\s")
ROW        = re.compile(r"ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+(\S+)"
                        r"(?:\s+DO\s+(\d+)\s+BY\s+\d+(?:\s+STEP\s+(\d+)\s+\d+)?)?")
TRUNK      = re.compile(r"^(\w+)_trunk_(\d+)$")
SPARE      = re.compile(r"^spare_(\d+)_")
USED_SPARE = re.compile(r"\bspare_\d+_[a-z0-9]+_\d+\b")


def unescape(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.units = 0
        self.die = None
        self.rows = []
        self.components = []
        self.pins = []
        self.straps = []
        self.trunk_buffers = {}
        self.trunk_wires = {}
        self.connections = []
        self.spares = {}
        self.used = set()


def handle_component(design, text):
    words = text.split()
    placement = PLACEMENT.search(text)
    if placement is None:
        return
    name = unescape(words[1])
    design.components.append((name, words[2], int(placement.group(2)), int(placement.group(3)),
                              placement.group(4)))
    trunk = TRUNK.match(name)
    if trunk:
        design.trunk_buffers[name] = trunk.group(1)
    spare = SPARE.match(name)
    if spare:
        design.spares[name] = int(spare.group(1))


def handle_pin(design, text):
    words = text.split()
    placement = PLACEMENT.search(text)
    if placement is None:
        return
    use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
    if use in ("POWER", "GROUND"):
        return
    design.pins.append((unescape(words[1]), int(placement.group(2)), int(placement.group(3))))


def handle_special_net(design, text):
    name = text.split()[1]
    for match in STRIPE.finditer(text):
        layer = match.group(1)
        if layer not in POWER_LAYERS:
            continue
        x0, y0 = int(match.group(3)), int(match.group(4))
        x1 = x0 if match.group(5) == "*" else int(match.group(5))
        y1 = y0 if match.group(6) == "*" else int(match.group(6))
        design.straps.append((name, layer, x0, y0, x1, y1))


def handle_net(design, text):
    head = text.split(" + ", 1)[0]
    name = unescape(head.split()[1])
    pins = [(unescape(inst), pin) for inst, pin in CONNECTION.findall(head)]
    clock = re.search(r"\+\s+USE\s+CLOCK", text) is not None
    design.connections.append((name, pins, clock))

    # A trunk net joins only the clock pin and trunk buffers. The net
    # after the last buffer is the root of the tree and is left out.
    ports = sorted({design.trunk_buffers[inst] for inst, _ in pins if inst in design.trunk_buffers})
    if not ports or any(inst != "PIN" and inst not in design.trunk_buffers for inst, _ in pins):
        return
    routed = text.find("+ ROUTED")
    if routed < 0:
        raise InputError(f"trunk net {name} has no routing")
    segments = []
    for part in WIRE_START.split(text[routed:])[1:]:
        points = []
        for x, y in POINT.findall(PATCH.sub(" ", part)):
            last_x, last_y = points[-1] if points else (None, None)
            points.append((last_x if x == "*" else int(x), last_y if y == "*" else int(y)))
        segments += [(points[k], points[k + 1]) for k in range(len(points) - 1)]
    design.trunk_wires[name] = (ports[0], segments)


HANDLERS = {
    "COMPONENTS":  handle_component,
    "PINS":        handle_pin,
    "SPECIALNETS": handle_special_net,
    "NETS":        handle_net,
}


def read_def(path):
    design = Design()
    section = None
    statement = []
    with open(path) as stream:
        for line in stream:
            text = line.strip()
            if section is None:
                words = text.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    design.units = int(words[3])
                elif words[0] == "DIEAREA":
                    design.die = tuple(int(value) for value in re.findall(r"-?\d+", text)[:4])
                elif words[0] == "ROW":
                    row = ROW.match(text)
                    if row is None:
                        raise InputError(f"{path}: unreadable row {text}")
                    count, step = int(row.group(5) or 1), int(row.group(6) or 0)
                    design.rows.append((row.group(1), int(row.group(2)), int(row.group(3)), (count - 1) * step))
                elif words[0] in HANDLERS:
                    section = words[0]
                continue
            if text.startswith("END " + section):
                section = None
                continue
            statement.append(text)
            if text.endswith(";"):
                HANDLERS[section](design, " ".join(statement))
                statement = []
    if not design.units or design.die is None or not design.rows:
        raise InputError(f"{path} has no units, die area or rows")
    return design


# --------------------------------------------------------------------------
# Units of the standard cells
# --------------------------------------------------------------------------

def unit_groups_of_cells(design, masters):
    top_level = {}
    for index, (_, _, members) in enumerate(UNIT_GROUPS):
        for member in members:
            top_level[member] = index
    other = len(UNIT_GROUPS)

    group = {}
    for name, master, _, _, _ in design.components:
        kind = masters[master].kind
        if kind.startswith("CORE") and "SPACER" not in kind and "WELLTAP" not in kind:
            group[name] = top_level.get(name.split(".")[0]) if "." in name else None

    # A cell without a hierarchical name takes the most common unit of
    # the cells it shares narrow nets with, repeated until nothing changes.
    neighbours = {name: [] for name in group}
    for _, pins, clock in design.connections:
        if clock or len(pins) > MAX_VOTING_PINS:
            continue
        cells = sorted({inst for inst, _ in pins if inst in group})
        for cell in cells:
            neighbours[cell] += [other_cell for other_cell in cells if other_cell != cell]
    for _ in range(MAX_VOTING_ROUNDS):
        found = {}
        for name in sorted(name for name, index in group.items() if index is None):
            votes = Counter(group[cell] for cell in neighbours[name] if group[cell] is not None)
            if votes:
                found[name] = min(votes, key=lambda index: (-votes[index], index))
        if not found:
            break
        group.update(found)
    return {name: other if index is None else index for name, index in group.items()}


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

# Point of a master in a placed instance, origin at its lower left
def orient(x, y, width, height, orientation):
    return {
        "N":  (x, y),                  "S":  (width - x, height - y),
        "FN": (width - x, y),          "FS": (x, height - y),
        "W":  (height - y, x),         "E":  (y, width - x),
        "FW": (height - y, width - x), "FE": (y, x),
    }[orientation]


def placed_box(master, x, y, orientation, box=None):
    left, bottom, right, top = box or (0.0, 0.0, master.width, master.height)
    corners = [orient(px, py, master.width, master.height, orientation) for px, py in ((left, bottom), (right, top))]
    return (x + min(corners[0][0], corners[1][0]), y + min(corners[0][1], corners[1][1]),
            x + max(corners[0][0], corners[1][0]), y + max(corners[0][1], corners[1][1]))


# --------------------------------------------------------------------------
# Drawing
# --------------------------------------------------------------------------

def colour(name, alpha=255):
    result = pya.QColor(name)
    result.setAlpha(alpha)
    return result


def pen(ink, width, alpha=255):
    return pya.QPen(pya.QBrush(colour(ink, alpha)), width)


def font(size, bold=False):
    result = pya.QFont(FONT_FAMILY)
    result.setPixelSize(size)
    result.setBold(bold)
    return result


class Canvas:
    def __init__(self, die, top_space, bottom_space):
        self.die = die
        left_space = MARGIN + PIN_TICK + LABEL_SIZE * 2
        self.scale = (IMAGE_WIDTH - left_space - MARGIN - PIN_TICK) / (die[2] - die[0])
        self.left = left_space
        self.top = top_space
        self.height = round(top_space + (die[3] - die[1]) * self.scale + bottom_space)
        self.image = pya.QImage(IMAGE_WIDTH, self.height, pya.QImage.Format_RGB32)
        self.image.fill(colour(BACKGROUND))
        self.painter = pya.QPainter(self.image)
        self.painter.setRenderHint(pya.QPainter.Antialiasing, True)
        self.painter.setRenderHint(pya.QPainter.TextAntialiasing, True)

    def x(self, value):
        return self.left + (value - self.die[0]) * self.scale

    def y(self, value):
        return self.top + (self.die[3] - value) * self.scale

    def rect(self, box):
        return pya.QRectF(self.x(box[0]), self.y(box[3]),
                          (box[2] - box[0]) * self.scale, (box[3] - box[1]) * self.scale)

    def fill(self, box, fill, edge=None, width=1.0):
        self.painter.setPen(pen(edge, width) if edge else pya.QPen(pya.Qt.NoPen))
        self.painter.setBrush(pya.QBrush(colour(fill)) if fill else pya.QBrush(pya.Qt.NoBrush))
        self.painter.drawRect(box if isinstance(box, pya.QRectF) else self.rect(box))

    def line(self, x0, y0, x1, y1, stroke):
        self.painter.setPen(stroke)
        self.painter.drawLine(pya.QLineF(x0, y0, x1, y1))

    # Text centred on a pixel point, with a halo to keep it readable
    def text(self, string, x, y, size, ink=TEXT, halo=BACKGROUND, angle=0, align="centre", bold=False):
        metrics = pya.QFontMetricsF(font(size, bold))
        width = metrics.horizontalAdvance(string)
        shift = {"left": 0.0, "centre": width / 2, "right": width}[align]
        path = pya.QPainterPath()
        path.addText(pya.QPointF(-shift, metrics.ascent() / 2 - metrics.descent() / 2), font(size, bold), string)
        self.painter.save()
        self.painter.translate(x, y)
        self.painter.rotate(-angle)
        if halo:
            self.painter.strokePath(path, pen(halo, 3.0))
        self.painter.fillPath(path, pya.QBrush(colour(ink)))
        self.painter.restore()
        return width

    def text_width(self, string, size):
        return pya.QFontMetricsF(font(size)).horizontalAdvance(string)


def legend_entries(ports, spares, used):
    entries = [("cells", fill, text) for text, fill, _ in UNIT_GROUPS] + [("cells", OTHER_GROUP[1], OTHER_GROUP[0])]
    if spares:
        entries += [("spare", SPARE_COLOUR, "spare cluster and its cells")]
    if used:
        entries += [("spare", USED_COLOUR, "cluster with spares in use, and those spares")]
    entries += [("macro", MACRO_FILL, "macro, named by instance"), ("edge", MACRO_PINS, "macro pin edge")]
    entries += [("strap", STRAP_COLOURS[layer], f"{layer} power straps") for layer in POWER_LAYERS]
    entries += [("trunk", TRUNK_COLOURS[number % len(TRUNK_COLOURS)], f"{port} trunk and its buffers")
                for number, port in enumerate(ports)]
    return entries


def draw(design, masters, sites, groups, path, spares):
    die = tuple(value / design.units for value in design.die)
    ports = sorted(set(design.trunk_buffers.values()))
    entries = legend_entries(ports, spares, bool(design.used))
    rows = (len(entries) + LEGEND_COLUMNS - 1) // LEGEND_COLUMNS
    top_space = MARGIN + PIN_TICK + LABEL_SIZE + 6
    bottom_space = PIN_TICK + LABEL_SIZE + 16 + rows * LEGEND_ROW + MARGIN
    canvas = Canvas(die, top_space, bottom_space)
    try:
        paint(canvas, design, masters, sites, groups, ports, entries, rows, spares)
    finally:
        canvas.painter.end()
    if not canvas.image.save(path, "PNG"):
        raise InputError(f"could not write {path}")


def paint(canvas, design, masters, sites, groups, ports, entries, rows, spares):
    scale = 1.0 / design.units
    die = canvas.die

    # Die and core
    core = None
    for site, x, y, length in design.rows:
        width, height = sites[site]
        core = grow(core, (x * scale, y * scale, x * scale + length * scale + width, y * scale + height))
    canvas.fill(die, BACKGROUND)
    canvas.fill(core, CORE_FILL)

    # Standard cells by unit
    fills = [pya.QBrush(colour(fill)) for _, fill, _ in UNIT_GROUPS] + [pya.QBrush(colour(OTHER_GROUP[1]))]
    canvas.painter.setPen(pya.QPen(pya.Qt.NoPen))
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, False)
    spare_fill = pya.QBrush(colour(SPARE_COLOUR))
    used_fill = pya.QBrush(colour(USED_COLOUR))
    for name, master, x, y, orientation in design.components:
        if name in groups:
            if spares and name in design.used:
                canvas.painter.setBrush(used_fill)
            else:
                canvas.painter.setBrush(spare_fill if spares and name in design.spares else fills[groups[name]])
            canvas.painter.drawRect(canvas.rect(placed_box(masters[master], x * scale, y * scale, orientation)))
    canvas.painter.setRenderHint(pya.QPainter.Antialiasing, True)

    # Macros and their pin edges
    macros = [(name, masters[master], x * scale, y * scale, orientation)
              for name, master, x, y, orientation in design.components if masters[master].kind == "BLOCK"]
    if not macros:
        raise InputError("the layout has no macros")
    edge = MACRO_EDGE / canvas.scale
    for name, master, x, y, orientation in macros:
        canvas.fill(placed_box(master, x, y, orientation), MACRO_FILL, "#000000", 1.0)
        pins = master.signal_pins
        if pins:
            if pins[2] - pins[0] < pins[3] - pins[1]:
                side = (0.0, pins[1], edge, pins[3]) if pins[0] < master.width / 2 \
                    else (master.width - edge, pins[1], master.width, pins[3])
            else:
                side = (pins[0], 0.0, pins[2], edge) if pins[1] < master.height / 2 \
                    else (pins[0], master.height - edge, pins[2], master.height)
            canvas.fill(placed_box(master, x, y, orientation, side), MACRO_PINS)

    # M8 and M9 straps, which cross the macros
    for _, layer, x0, y0, x1, y1 in design.straps:
        stroke = pen(STRAP_COLOURS[layer], 1.0, STRAP_ALPHA)
        canvas.line(canvas.x(x0 * scale), canvas.y(y0 * scale), canvas.x(x1 * scale), canvas.y(y1 * scale), stroke)
    canvas.fill(die, None, DIE_EDGE, 1.5)

    # Macro names, two levels of hierarchy
    for name, master, x, y, orientation in macros:
        box = placed_box(master, x, y, orientation)
        lines = [part[2:] if part.startswith("u_") else part for part in name.split(".")[:2]]
        tall = box[3] - box[1] > box[2] - box[0]
        centre_x, centre_y = canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2)
        step = MACRO_SIZE + 2
        for number, line in enumerate(lines):
            offset = (number - (len(lines) - 1) / 2) * step
            if tall:
                canvas.text(line, centre_x + offset, centre_y, MACRO_SIZE, MACRO_TEXT, MACRO_FILL, 90)
            else:
                canvas.text(line, centre_x, centre_y + offset, MACRO_SIZE, MACRO_TEXT, MACRO_FILL)

    # Pins, as ticks outside the die edge
    channel_spans = {}
    host_span = None
    for name, x, y in design.pins:
        x, y = x * scale, y * scale
        distances = {"west": x - die[0], "east": die[2] - x, "south": y - die[1], "north": die[3] - y}
        side = min(distances, key=lambda key: (distances[key], key))
        channel = re.match(r"ch(\d+)_", name)
        if channel:
            number = int(channel.group(1))
            ink = UNIT_GROUPS[4 + number % 2][1]
            channel_spans[(number, side)] = grow(channel_spans.get((number, side)), (x, y, x, y))
        else:
            ink = HOST_PINS
            host_span = grow(host_span, (x, y, x, y))
        stroke = pen(ink, 1.0)
        px, py = canvas.x(x), canvas.y(y)
        if side == "west":
            canvas.line(px - PIN_TICK, py, px, py, stroke)
        elif side == "east":
            canvas.line(px, py, px + PIN_TICK, py, stroke)
        elif side == "north":
            canvas.line(px, py - PIN_TICK, px, py, stroke)
        else:
            canvas.line(px, py, px, py + PIN_TICK, stroke)
    for (number, side), span in sorted(channel_spans.items()):
        centre = canvas.x((span[0] + span[2]) / 2)
        if side == "north":
            canvas.text(f"channel {number}", centre, canvas.y(die[3]) - PIN_TICK - LABEL_SIZE / 2 - 3, LABEL_SIZE)
        elif side == "south":
            canvas.text(f"channel {number}", centre, canvas.y(die[1]) + PIN_TICK + LABEL_SIZE / 2 + 3, LABEL_SIZE)
    if host_span:
        canvas.text("command, completion, scan, clocks, resets", canvas.x(die[0]) - PIN_TICK - LABEL_SIZE / 2 - 3,
                    canvas.y((host_span[1] + host_span[3]) / 2), LABEL_SIZE, angle=90)

    # Clock trunks, over a white casing
    for casing in (True, False):
        for net, (port, segments) in sorted(design.trunk_wires.items()):
            ink = "#ffffff" if casing else TRUNK_COLOURS[ports.index(port) % len(TRUNK_COLOURS)]
            stroke = pen(ink, TRUNK_WIDTH + (2.0 if casing else 0.0))
            stroke.setCapStyle(pya.Qt.RoundCap)
            for start, end in segments:
                canvas.line(canvas.x(start[0] * scale), canvas.y(start[1] * scale),
                            canvas.x(end[0] * scale), canvas.y(end[1] * scale), stroke)
    last_buffer = {}
    for name, master, x, y, orientation in design.components:
        if name in design.trunk_buffers:
            port = design.trunk_buffers[name]
            box = placed_box(masters[master], x * scale, y * scale, orientation)
            centre_x, centre_y = canvas.x((box[0] + box[2]) / 2), canvas.y((box[1] + box[3]) / 2)
            ink = TRUNK_COLOURS[ports.index(port) % len(TRUNK_COLOURS)]
            canvas.fill(pya.QRectF(centre_x - BUFFER_SIZE / 2, centre_y - BUFFER_SIZE / 2, BUFFER_SIZE, BUFFER_SIZE),
                        "#ffffff", ink, 2.5)
            index = int(TRUNK.match(name).group(2))
            if index >= last_buffer.get(port, (-1,))[0]:
                last_buffer[port] = (index, centre_x, centre_y)

    # Spare clusters, numbered at the centre of their cells
    if spares:
        centres = {}
        for name, master, x, y, orientation in design.components:
            if name in design.spares:
                box = placed_box(masters[master], x * scale, y * scale, orientation)
                sums = centres.setdefault(design.spares[name], [0.0, 0.0, 0])
                sums[0] += (box[0] + box[2]) / 2
                sums[1] += (box[1] + box[3]) / 2
                sums[2] += 1
        in_use = {design.spares[name] for name in design.used}
        for number, (sum_x, sum_y, count) in sorted(centres.items()):
            centre_x, centre_y = canvas.x(sum_x / count), canvas.y(sum_y / count)
            ink = USED_COLOUR if number in in_use else SPARE_COLOUR
            canvas.painter.setPen(pen(ink, 2.5))
            canvas.painter.setBrush(pya.QBrush(colour("#ffffff")))
            canvas.painter.drawEllipse(pya.QPointF(centre_x, centre_y), SPARE_MARK / 2, SPARE_MARK / 2)
            canvas.text(str(number), centre_x, centre_y, LEGEND_SIZE - 2, ink, None, bold=True)

    # Each trunk's name at its end, on the side away from the other trunks
    middle = sum(end[2] for end in last_buffer.values()) / len(last_buffer)
    for number, port in enumerate(ports):
        _, centre_x, centre_y = last_buffer[port]
        below = centre_y >= middle
        canvas.text(port, centre_x, centre_y + (1 if below else -1) * (BUFFER_SIZE / 2 + LABEL_SIZE / 2 + 2),
                    LABEL_SIZE, TRUNK_COLOURS[number % len(TRUNK_COLOURS)], bold=True)

    # Legend
    legend_top = canvas.y(die[1]) + PIN_TICK + LABEL_SIZE + 16 + LEGEND_ROW / 2
    swatch = LEGEND_SIZE * 2
    widths = [0.0] * LEGEND_COLUMNS
    for number, (_, _, text) in enumerate(entries):
        column = number // rows
        widths[column] = max(widths[column], swatch + 6 + canvas.text_width(text, LEGEND_SIZE))
    gap = (IMAGE_WIDTH - 2 * MARGIN - sum(widths)) / (LEGEND_COLUMNS - 1)
    for number, (kind, ink, text) in enumerate(entries):
        column, row = number // rows, number % rows
        x = MARGIN + sum(widths[:column]) + gap * column
        y = legend_top + row * LEGEND_ROW
        box = pya.QRectF(x, y - LEGEND_SIZE / 2, swatch, LEGEND_SIZE)
        if kind == "cells":
            canvas.fill(box, ink)
        elif kind == "macro":
            canvas.fill(box, ink, "#000000")
        elif kind == "edge":
            canvas.fill(box, MACRO_FILL, "#000000")
            canvas.fill(pya.QRectF(x, y - LEGEND_SIZE / 2, MACRO_EDGE, LEGEND_SIZE), ink)
        elif kind == "spare":
            canvas.fill(box, CORE_FILL)
            canvas.painter.setPen(pen(ink, 2.5))
            canvas.painter.setBrush(pya.QBrush(colour("#ffffff")))
            canvas.painter.drawEllipse(pya.QPointF(x + swatch / 2, y), SPARE_MARK / 2, SPARE_MARK / 2)
        elif kind == "strap":
            canvas.fill(box, CORE_FILL)
            vertical = any(strap[2] == strap[4] for strap in design.straps if text.startswith(strap[1] + " "))
            for step in (0.25, 0.5, 0.75) if vertical else (0.3, 0.7):
                if vertical:
                    canvas.line(x + step * swatch, y - LEGEND_SIZE / 2, x + step * swatch, y + LEGEND_SIZE / 2,
                                pen(ink, 1.0, STRAP_ALPHA))
                else:
                    canvas.line(x, y - LEGEND_SIZE / 2 + step * LEGEND_SIZE, x + swatch,
                                y - LEGEND_SIZE / 2 + step * LEGEND_SIZE, pen(ink, 1.0, STRAP_ALPHA))
        else:
            canvas.line(x, y, x + swatch, y, pen(ink, TRUNK_WIDTH))
            canvas.fill(pya.QRectF(x + swatch / 2 - BUFFER_SIZE / 2, y - BUFFER_SIZE / 2, BUFFER_SIZE, BUFFER_SIZE),
                        "#ffffff", ink, 2.5)
        canvas.text(text, x + swatch + 6, y, LEGEND_SIZE, halo=None, align="left")

    # Scale bar
    bar = SCALE_BAR_UM * canvas.scale
    bar_x = canvas.x(die[0])
    bar_y = MARGIN + LABEL_SIZE / 2
    canvas.line(bar_x, bar_y, bar_x + bar, bar_y, pen(TEXT, 3.0))
    canvas.text(f"{SCALE_BAR_UM} um", bar_x + bar + 6, bar_y, LABEL_SIZE, align="left")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    names = ["TECH_LEF", "SC_LEF", "ADDITIONAL_LEFS", "LAYOUT_DEF", "LAYOUT_IMAGE"]
    settings = {name: os.environ.get(name, "").split() for name in names}
    spares = os.environ.get("LAYOUT_SPARES", "") not in ("", "0")
    used_table = os.environ.get("LAYOUT_USED_SPARES", "")
    try:
        for name in names:
            if not settings[name]:
                raise InputError(f"{name} is not set")
        tech_lef, = settings["TECH_LEF"]
        def_file, = settings["LAYOUT_DEF"]
        image, = settings["LAYOUT_IMAGE"]
        for path in [tech_lef, def_file] + settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]:
            if not os.path.isfile(path):
                raise InputError(f"{path} is missing")

        masters = {}
        routing_layers = []
        sites = {}
        read_lef(tech_lef, masters, routing_layers, sites)
        for layer in POWER_LAYERS:
            if layer not in routing_layers:
                raise InputError(f"{tech_lef} has no routing layer {layer}")
        for path in settings["SC_LEF"] + settings["ADDITIONAL_LEFS"]:
            read_lef(path, masters, routing_layers, sites)

        design = read_def(def_file)
        unknown = sorted({row[0] for row in design.rows if row[0] not in sites})
        unknown += sorted({master for _, master, _, _, _ in design.components if master not in masters})
        if unknown:
            raise InputError(f"no LEF for {', '.join(unknown[:5])}")
        for layer in POWER_LAYERS:
            if not any(strap[1] == layer for strap in design.straps):
                raise InputError(f"{def_file} has no {layer} straps")
        if not design.trunk_buffers:
            raise InputError(f"{def_file} has no clock trunk buffers")
        routed = {port for port, _ in design.trunk_wires.values()}
        missing = sorted(port for port in set(design.trunk_buffers.values()) if port not in routed)
        if missing:
            raise InputError(f"no routed trunk net for {', '.join(missing)}")

        if spares and not design.spares:
            raise InputError(f"{def_file} has no spare cells to mark")
        if used_table:
            if not spares or not os.path.isfile(used_table):
                raise InputError(f"used spares {used_table}: missing, or spares are not marked")
            design.used = set(USED_SPARE.findall(open(used_table).read()))
            unknown_used = sorted(design.used - set(design.spares))
            if not design.used or unknown_used:
                raise InputError(f"{used_table} names no spare of {def_file}: {unknown_used[:3]}")
            print(f"layout_image: {len(design.used):6d} spare cells in use, marked")

        groups = unit_groups_of_cells(design, masters)
        counts = Counter(groups.values())
        for index, text in enumerate([text for text, _, _ in UNIT_GROUPS] + [OTHER_GROUP[0]]):
            print(f"layout_image: {counts[index]:6d} cells  {text}")
        if spares:
            print(f"layout_image: {len(design.spares):6d} spare cells in {len(set(design.spares.values()))} clusters, marked")

        if os.path.exists(image):
            os.remove(image)
        draw(design, masters, sites, groups, image, spares)
        if not os.path.isfile(image) or os.path.getsize(image) == 0:
            raise InputError(f"no image written to {image}")
    except InputError as error:
        print(f"layout_image: {error}", file=sys.stderr)
        return 1
    print(f"layout_image: wrote {image}")
    return 0


sys.exit(main())
