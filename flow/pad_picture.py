# Pad-ring picture of the routed chip, drawn with KLayout's Qt from the same pinout as the hand-off
# Run from the project's root: klayout -z -r flow/pad_picture.py -rd def_file=... -rd lefs="..." -rd output=...

import os
import sys

import pya

sys.path.insert(0, os.path.join(os.getcwd(), "flow"))
import pinout

SIZE = 1200
MARGIN = 20
COLOURS = {
    "in": "#9dc3e6",
    "out16": "#f8cbad",
    "out30": "#f4a460",
    "core": "#ff8c8c",
    "io": "#a9d18e",
    "corner": "#c8c8c8",
    "bond": "#ffd966",
}
LEGEND = (
    ("in", "signal in (sg13g2_IOPadIn)"),
    ("out16", "signal out, 16 mA (sg13g2_IOPadOut16mA)"),
    ("out30", "signal out, 30 mA (sg13g2_IOPadOut30mA)"),
    ("core", "core supply, VDD and VSS"),
    ("io", "I/O supply, IOVDD and IOVSS"),
    ("corner", "corner (sg13g2_Corner)"),
    ("bond", "70 um bond pad with the pad number"),
)

chip = pinout.pinout(def_file, lefs.split())
die = chip["die"]
scale = (SIZE - 2 * MARGIN) / max(die[2] - die[0], die[3] - die[1])


def point(x, y):
    return pya.QPointF(MARGIN + (x - die[0]) * scale, SIZE - MARGIN - (y - die[1]) * scale)


def rectangle(box):
    return pya.QRectF(point(box[0], box[3]), point(box[2], box[1]))


def kind_of(pad):
    if pad["domain"] == "ring":
        return "corner"
    if pad["domain"] in ("core", "io"):
        return pad["domain"]
    if pad["direction"] == "out":
        return "out30" if pad["drive_ma"] == "30" else "out16"
    return "in"


def pen(colour, width=1.0, style=None):
    drawn = pya.QPen(pya.QColor(colour))
    drawn.setWidthF(width)
    if style is not None:
        drawn.setStyle(style)
    return drawn


def font(pixels, bold=False):
    face = pya.QFont("DejaVu Sans")
    face.setPixelSize(pixels)
    face.setBold(bold)
    return face


def text_in(painter, box, angle, text):
    # centred in the cell along its length, and squeezed where a long name would overrun it
    centre_point = box.center()
    length = box.height if angle else box.width
    painter.save()
    painter.translate(centre_point.x, centre_point.y)
    painter.rotate(angle)
    metrics = painter.fontMetrics()
    width = metrics.horizontalAdvance(text)
    squeeze = min(1.0, (length - 6) / width)
    painter.scale(squeeze, 1.0)
    height = metrics.ascent() - metrics.descent()
    painter.drawText(pya.QPointF(-width / 2, height / 2), text)
    painter.restore()


image = pya.QImage(SIZE, SIZE, pya.QImage.Format_RGB32)
image.fill(pya.QColor("#ffffff"))
painter = pya.QPainter(image)
painter.setRenderHint(pya.QPainter.Antialiasing)
painter.setRenderHint(pya.QPainter.TextAntialiasing)
outline = pen("#404040")

# die and core
painter.setPen(pen("#000000", 2))
painter.setBrush(pya.QBrush())
painter.drawRect(rectangle(die))
painter.setPen(pen("#808080", 1, pya.Qt.DashLine))
painter.drawRect(rectangle(chip["core"]))

# pad cells and corners
painter.setPen(outline)
for pad in chip["pads"] + chip["corners"]:
    painter.setBrush(pya.QBrush(pya.QColor(COLOURS[kind_of(pad)])))
    painter.drawRect(rectangle(pad["cell_box"]))

# bond pads and their numbers
painter.setFont(font(11, bold=True))
for pad in chip["pads"]:
    painter.setBrush(pya.QBrush(pya.QColor(COLOURS["bond"])))
    painter.setPen(outline)
    box = rectangle(pad["bond_box"])
    painter.drawRect(box)
    painter.setPen(pen("#000000"))
    painter.drawText(box, pad["pad"], pya.QTextOption(pya.Qt.AlignCenter))

# names inside the cells
painter.setFont(font(11))
painter.setPen(pen("#000000"))
for pad in chip["pads"]:
    angle = -90 if pad["side"] in ("north", "south") else 0
    text_in(painter, rectangle(pad["cell_box"]), angle, pad["name"])

# title and legend inside the core
core = rectangle(chip["core"])
left = core.left + 150
top = core.top + 200
counts = {side: sum(pad["side"] == side for pad in chip["pads"]) for side in pinout.SIDES}
painter.setFont(font(20, bold=True))
painter.drawText(pya.QPointF(left, top), "Morioka-IRT pad ring")
painter.setFont(font(13))
lines = (
    f"die {die[2] - die[0]:,.0f} um square, {len(chip['pads'])} pads: "
    + ", ".join(f"{side} {count}" for side, count in counts.items()),
    "pad 1 is the first pad south of the north-west corner,",
    "numbered counter-clockwise; dashed: core outline",
)
for index, line in enumerate(lines):
    painter.drawText(pya.QPointF(left, top + 30 + 20 * index), line)
for index, (kind, label) in enumerate(LEGEND):
    row = top + 120 + 28 * index
    painter.setPen(outline)
    painter.setBrush(pya.QBrush(pya.QColor(COLOURS[kind])))
    painter.drawRect(pya.QRectF(left, row - 14, 30, 18))
    painter.setPen(pen("#000000"))
    painter.drawText(pya.QPointF(left + 42, row), label)
painter.setFont(font(11))
painter.drawText(pya.QPointF(left, top + 120 + 28 * len(LEGEND) + 20),
                 f"drawn by flow/pad_picture.py from {def_file}")
painter.end()

# few colours, so an 8-bit palette keeps the file small without visible loss
small = image.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither)
if not small.save(output, "PNG"):
    raise RuntimeError(f"cannot write {output}")
print(f"pad picture: {output}, {SIZE} px")
