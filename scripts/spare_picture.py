"""Layout picture of a fix: the GDS with the spares that it uses marked.

spare_picture.py GDS SPARE_MAP LEF... --out PNG --zoom PNG

SPARE_MAP is the hand-off spare map with its use column. The first picture
shows the whole die, the second the region around the used spares.
"""
import argparse
import re
import sys

import klayout.db as db
import klayout.lay as lay

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("spare_map")
parser.add_argument("lefs", nargs="+")
parser.add_argument("--out", required=True)
parser.add_argument("--zoom", required=True)
args = parser.parse_args()

sizes = {}
for lef in args.lefs:
    master = None
    for line in open(lef):
        found = re.match(r"\s*MACRO\s+(\S+)", line)
        if found:
            master = found.group(1)
        found = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if found and master:
            sizes[master] = (float(found.group(1)), float(found.group(2)))

used = []
with open(args.spare_map) as channel:
    header = channel.readline().rstrip("\n").split("\t")
    for line in channel:
        row = dict(zip(header, line.rstrip("\n").split("\t")))
        if row.get("use") == "used":
            if row["master"] not in sizes:
                sys.exit(f"no size for {row['master']}")
            width, height = sizes[row["master"]]
            x, y = float(row["x_um"]), float(row["y_um"])
            used.append((row["cell"], db.DBox(x, y, x + width, y + height)))
if not used:
    sys.exit("the spare map lists no used spare")

view = lay.LayoutView()
view.load_layout(args.gds, True)
view.max_hier()

def mark(box, width):
    marker = lay.Marker(view)
    marker.set(box)
    marker.color = 0xff2020
    marker.frame_color = 0xff2020
    marker.line_width = width
    return marker

markers = [mark(box.enlarged(0.6, 0.6), 2) for name, box in used]
view.zoom_fit()
view.save_image(args.out, 1600, 1060)

region = used[0][1]
for name, box in used:
    region = region + box
region = region.enlarged(4.0, 4.0)
view.zoom_box(region)
markers = [mark(box, 3) for name, box in used]
view.save_image(args.zoom, 1600, int(1600 * region.height() / region.width()))
print(f"spare_picture: {len(used)} used spares marked, region {region}")
