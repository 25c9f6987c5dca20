# Clock tree picture

# Run: EDGES=... PNG=... klayout -z -nc -rx -r scripts/clock_tree_picture.py
import os
import pya

# Read the dump
print("Picture: reading " + os.environ["EDGES"])
die = None
macros = []
edges = []
with open(os.environ["EDGES"]) as dump:
    for line in dump:
        field = line.split()
        if field[0] == "die" and len(field) == 5:
            die = pya.DBox(*[float(value) for value in field[1:]])
        elif field[0] == "macro" and len(field) == 5:
            macros.append(pya.DBox(*[float(value) for value in field[1:]]))
        elif field[0] == "edge" and len(field) == 8:
            edges.append((field[1], int(field[2]), field[3], [float(value) for value in field[4:]]))
        else:
            raise RuntimeError("Picture: cannot parse line: " + line.strip())
if die is None or not edges:
    raise RuntimeError("Picture: no die or no clock connections in " + os.environ["EDGES"])
deepest = max(stage for clock, stage, kind, points in edges if clock == "clk")
print("Picture: %d connections, %d stages on clk" % (len(edges), deepest + 1))

# Place the die 1600 pixels across
width, margin = 1600, 20
scale = (width - 2 * margin) / die.width()
height = 2 * margin + round(die.height() * scale) + 40

def point(x, y):
    return pya.QPoint(int(margin + (x - die.left) * scale), int(margin + (die.top - y) * scale))

image = pya.QImage(width, height, pya.QImage.Format_RGB32)
image.fill(0xffffff)
painter = pya.QPainter(image)
font = pya.QFont("DejaVu Sans")
font.setPixelSize(16)
painter.setFont(font)

# Outline the die and the SRAMs
pen = pya.QPen(pya.QColor(0x909090))
pen.setWidth(2)
painter.setPen(pen)
for box in [die] + macros:
    painter.drawRect(pya.QRect(point(box.left, box.top), point(box.right, box.bottom)))

# Draw the leaf connections light, then each level above them darker
# The registers' own wires are left out, because they would cover the
# picture; every other connection is a straight line from driver to load.
palette = [0x000000, 0x7b1fa2, 0x1565c0, 0x00838f, 0x2e7d32, 0x9e9d24, 0xef6c00, 0xc62828, 0x6d4c41, 0x9e9e9e]
for clock, stage, kind, (x0, y0, x1, y1) in sorted(edges, key=lambda edge: -edge[1]):
    if kind == "register":
        continue
    color = pya.QColor(palette[min(stage, len(palette) - 1)] if clock == "clk" else 0xd81b60)
    pen = pya.QPen(color)
    pen.setWidth(3 if stage < 6 else 1)
    painter.setPen(pen)
    painter.drawLine(point(x0, y0), point(x1, y1))

# Label the stages
x = margin
y = height - 14
for stage in range(min(deepest, len(palette))):
    painter.fillRect(x, y - 14, 16, 16, pya.QColor(palette[stage]))
    painter.setPen(pya.QPen(pya.QColor(0)))
    painter.drawText(x + 20, y, "stage %d" % (stage + 1))
    x += 110
painter.fillRect(x, y - 14, 16, 16, pya.QColor(0xd81b60))
painter.drawText(x + 20, y, "pclk")
painter.end()

if not image.save(os.environ["PNG"]):
    raise RuntimeError("Picture: cannot write " + os.environ["PNG"])
print("Picture: wrote %s (%d x %d)" % (os.environ["PNG"], width, height))
