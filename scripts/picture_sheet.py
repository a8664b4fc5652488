import os
import sys

import pya

# PANELS
# Each panel is one picture, with its label in a column on the left where it
# has one (LABEL=PATH). The sheet is written with a palette, which keeps a
# congestion map a fifth of the size that the viewer writes.
panels = []
for item in os.environ["PANELS"].split():
    label, path = item.split("=", 1) if "=" in item else ("", item)
    image = pya.QImage(path)
    if image.isNull():
        sys.exit(f"picture: cannot read panel {path}")
    panels.append((label, image))
if not panels:
    sys.exit("picture: no panels given")

label_width = 60 if any(label for label, _ in panels) else 0
gap = 6
width = label_width + max(image.width() for _, image in panels)
height = sum(image.height() for _, image in panels) + gap * (len(panels) - 1)
sheet = pya.QImage(width, height, pya.QImage.Format_RGB32)
sheet.fill(pya.QColor(0, 0, 0))

painter = pya.QPainter(sheet)
font = painter.font
font.setPixelSize(18)
painter.setFont(font)
painter.setPen(pya.QColor(255, 255, 255))
top = 0
for label, image in panels:
    painter.drawImage(label_width, top, image)
    if label:
        painter.drawText(10, top + image.height() // 2 + 6, label)
    top += image.height() + gap
painter.end()

output = os.environ["IMAGE"]
palette = sheet.convertToFormat(pya.QImage.Format_Indexed8, pya.Qt.ThresholdDither | pya.Qt.AvoidDither)
if not palette.save(output, "PNG"):
    sys.exit(f"picture: cannot write {output}")
print(f"picture: {output}, {len(panels)} panels, {width} x {height} pixels")
