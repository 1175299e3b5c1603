# Drop maps of the core rails, drawn with KLayout's Qt: klayout -z -nc -rx -r ir_map.py -rd plan_file=FILE.json

import csv
import json

import numpy
import pya

MAP_PX = 480
# pins are binned in squares of this many pixels (about 23 um), wider than a row
BIN_PX = 4
LEFT = 10
TOP = 52
WIDTH = 600
HEIGHT = TOP + MAP_PX + 14
BAR_LEFT = LEFT + MAP_PX + 24
BAR_WIDTH = 18
# viridis, from no drop to the top of the scale
COLOURS = numpy.array([(68, 1, 84), (59, 82, 139), (33, 145, 140), (94, 201, 98), (253, 231, 37)], float)
EMPTY = (232, 232, 232)


def colour(fraction):
    position = numpy.clip(fraction, 0, 1) * (len(COLOURS) - 1)
    index = numpy.minimum(position.astype(int), len(COLOURS) - 2)
    weight = (position - index)[..., None]
    return COLOURS[index] * (1 - weight) + COLOURS[index + 1] * weight


def argb(rgb):
    rgb = numpy.asarray(rgb).astype(numpy.uint32)
    return (0xFF000000 | (rgb[..., 0] << 16) | (rgb[..., 1] << 8) | rgb[..., 2]).astype(numpy.uint32)


def tick_step(scale):
    for step in (0.1, 0.2, 0.5, 1, 2, 5, 10, 20, 50):
        if scale / step <= 7:
            return step
    return scale / 5


with open(plan_file) as source:
    plan = json.load(source)
die = plan["die"]
um_per_px = max(die[2] - die[0], die[3] - die[1]) / MAP_PX


def to_px(x, y):
    return LEFT + (x - die[0]) / um_per_px, TOP + (die[3] - y) / um_per_px


def rect(box):
    left, top = to_px(box[0], box[3])
    right, bottom = to_px(box[2], box[1])
    return pya.QRectF(left, top, right - left, bottom - top)


for picture in plan["pictures"]:
    with open(picture["voltages"]) as table:
        rows = list(csv.DictReader(table))
    x = numpy.array([float(row["X location"]) for row in rows])
    y = numpy.array([float(row["Y location"]) for row in rows])
    volts = numpy.array([float(row["Voltage"]) for row in rows])
    drop_mv = 1000 * (plan["volts"] - volts if picture["rail"] == "VDD" else volts)

    # worst drop in each bin
    bins = MAP_PX // BIN_PX
    grid = numpy.full((bins, bins), -1.0)
    column = numpy.clip(((x - die[0]) / um_per_px / BIN_PX).astype(int), 0, bins - 1)
    row = numpy.clip(((die[3] - y) / um_per_px / BIN_PX).astype(int), 0, bins - 1)
    numpy.maximum.at(grid, (row, column), drop_mv)
    grid = grid.repeat(BIN_PX, axis=0).repeat(BIN_PX, axis=1)
    pixels = numpy.where(grid[..., None] >= 0, colour(grid / plan["scale_mv"]), EMPTY)
    canvas = numpy.full((HEIGHT, WIDTH), 0xFFFFFFFF, numpy.uint32)
    canvas[TOP:TOP + MAP_PX, LEFT:LEFT + MAP_PX] = argb(pixels)

    # colour bar
    steps = numpy.linspace(1, 0, MAP_PX)[:, None].repeat(BAR_WIDTH, axis=1)
    canvas[TOP:TOP + MAP_PX, BAR_LEFT:BAR_LEFT + BAR_WIDTH] = argb(colour(steps))
    data = canvas.tobytes()
    image = pya.QImage(data, WIDTH, HEIGHT, pya.QImage.Format_RGB32).copy()

    painter = pya.QPainter(image)
    painter.setRenderHint(pya.QPainter.Antialiasing, True)
    black = pya.QColor(0, 0, 0)
    font = pya.QFont("DejaVu Sans")
    font.setPixelSize(15)
    painter.setFont(font)
    painter.setPen(black)
    painter.drawText(LEFT, 20, picture["title"])
    font.setPixelSize(11)
    painter.setFont(font)
    painter.drawText(LEFT, 40, f"at the mode's own current; black: {picture['rail']} supply pads and their"
                               " current; ring: worst pin; grey: SRAM")

    # die, core and the rail's supply pads
    painter.setBrush(pya.QBrush(pya.Qt.NoBrush))
    painter.setPen(pya.QPen(pya.QBrush(black), 1))
    painter.drawRect(rect(die))
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(90, 90, 90)), 1, pya.Qt.DashLine))
    painter.drawRect(rect(plan["core"]))
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(140, 140, 140)), 1))
    for macro in plan["macros"]:
        painter.drawRect(rect(macro))
    painter.setPen(pya.QPen(pya.QBrush(black), 1))
    for pad in plan["pads"]:
        if pad["rail"] != picture["rail"]:
            continue
        painter.fillRect(rect(pad["box"]), black)
        painter.fillRect(rect(pad["bond"]), black)
        label = picture["labels"][pad["name"]]
        box = rect(pad["box"])
        centre = box.center()
        width = painter.fontMetrics().horizontalAdvance(label)
        shift = {"north": (-width / 2, 30), "south": (-width / 2, -22), "east": (box.right - centre.x - width, -12),
                 "west": (box.left - centre.x, -12)}[pad["side"]]
        painter.drawText(pya.QPointF(centre.x + shift[0], centre.y + shift[1]), label)

    left, top = to_px(picture["worst"]["x"], picture["worst"]["y"])
    painter.setPen(pya.QPen(pya.QBrush(pya.QColor(255, 255, 255)), 2))
    painter.drawEllipse(pya.QPointF(left, top), 6, 6)
    painter.setPen(pya.QPen(pya.QBrush(black), 1))
    painter.drawEllipse(pya.QPointF(left, top), 8, 8)

    # scale in mV
    step = tick_step(plan["scale_mv"])
    painter.drawRect(pya.QRectF(BAR_LEFT, TOP, BAR_WIDTH, MAP_PX))
    painter.drawText(BAR_LEFT, TOP + MAP_PX + 13, "mV")
    tick = 0.0
    while tick <= plan["scale_mv"] + 1e-9:
        height = TOP + MAP_PX * (1 - tick / plan["scale_mv"])
        painter.drawLine(pya.QLineF(BAR_LEFT + BAR_WIDTH, height, BAR_LEFT + BAR_WIDTH + 4, height))
        painter.drawText(pya.QPointF(BAR_LEFT + BAR_WIDTH + 7, height + 4), f"{tick:g}")
        tick += step
    painter.end()

    if not image.save(picture["file"], "PNG"):
        raise RuntimeError(f"could not write {picture['file']}")
    print(f"wrote {picture['file']}")
