"""Pictures of an ECO'd layout around each of its new cells, framed in red (KLayout)."""
import argparse
import re

import klayout.db as db
import klayout.lay as lay


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--cells", required=True, help="prefix of the new cells' names")
    parser.add_argument("--margin", type=float, default=5.0, help="microns around the cells")
    parser.add_argument("--output", required=True, help="prefix of the pictures, one per cell")
    options = parser.parse_args()

    # Sizes of the library cells
    sizes = {}
    for lef in options.lefs:
        text = open(lef).read()
        for name, width, height in re.findall(
                r"^MACRO (\S+)\n(?:.*\n)*?\s*SIZE ([\d.]+) BY ([\d.]+) ;", text, re.M):
            sizes[name] = (float(width), float(height))

    # Places of the new cells
    text = open(options.def_file).read()
    units = float(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = {}
    for name, master, x, y in re.findall(
            r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
        if name.startswith(options.cells):
            width, height = sizes[master]
            left, bottom = int(x) / units, int(y) / units
            boxes[name] = db.DBox(left, bottom, left + width, bottom + height)
    if not boxes:
        raise SystemExit(f"no cell named {options.cells}* in {options.def_file}")

    view = lay.LayoutView()
    view.load_layout(options.gds)
    view.max_hier()
    for name, box in sorted(boxes.items()):
        view.zoom_box(box.enlarged(options.margin, options.margin))
        marker = lay.Marker(view)
        marker.set(box)
        marker.color = 0xff0000
        marker.frame_color = 0xff0000
        marker.line_width = 3
        output = f"{options.output}{name}.png"
        view.save_image(output, 800, 800)
        del marker
        print(f"{name} at {box.left:.3f} {box.bottom:.3f}: {output}")

if __name__ == "__main__":
    main()
