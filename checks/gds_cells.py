"""Cells of a merged GDS: the hard blocks placed in the top, and which cells hold no layout."""
import re
import sys

import klayout.db as db


def main():
    if len(sys.argv) < 4:
        print("usage: gds_cells.py GDS TOP EMPTY_PATTERN [CELL=COUNT ...]")
        return 2
    path, top_name, empty_pattern = sys.argv[1:4]
    expected = {}
    for item in sys.argv[4:]:
        name, count = item.split("=")
        expected[name] = int(count)

    layout = db.Layout()
    layout.read(path)
    failures = []

    tops = [cell.name for cell in layout.top_cells()]
    print(f"GDS {path}")
    print(f"Top cells: {', '.join(tops)}")
    if tops != [top_name]:
        failures.append(f"top cell is {', '.join(tops) or 'missing'}, expected {top_name} alone")
        top = layout.cell(top_name)
    else:
        top = layout.top_cells()[0]

    # Direct placements in the top
    placed = {}
    if top is not None:
        for instance in top.each_inst():
            name = layout.cell(instance.cell_index).name
            placed[name] = placed.get(name, 0) + instance.size()

    print()
    print(f"{'cell':<24} {'placed':>7} {'expected':>9} {'width um':>10} {'height um':>10}  layout")
    for name, count in expected.items():
        cell = layout.cell(name)
        if cell is None:
            print(f"{name:<24} {0:>7} {count:>9} {'-':>10} {'-':>10}  missing")
            failures.append(f"{name} is not in the GDS")
            continue
        box = cell.dbbox()
        empty = box.empty()
        allowed = re.fullmatch(empty_pattern, name) is not None
        state = "none (abstract only)" if empty and allowed else "none" if empty else "drawn"
        width = "-" if empty else f"{box.width():.3f}"
        height = "-" if empty else f"{box.height():.3f}"
        print(f"{name:<24} {placed.get(name, 0):>7} {count:>9} {width:>10} {height:>10}  {state}")
        if placed.get(name, 0) != count:
            failures.append(f"{name} is placed {placed.get(name, 0)} times in {top_name}, expected {count}")
        if empty and not allowed:
            failures.append(f"{name} holds no layout")

    # Every other cell must hold layout, unless the pattern allows it to be empty
    empty_cells = []
    for cell in layout.each_cell():
        if cell.dbbox().empty():
            empty_cells.append(cell.name)
    unexpected = [name for name in empty_cells if re.fullmatch(empty_pattern, name) is None]
    print()
    print(f"Cells: {layout.cells()}, without layout: {len(empty_cells)} ({', '.join(empty_cells) or 'none'})")
    for name in unexpected:
        if name not in expected:
            failures.append(f"{name} holds no layout")

    print()
    for failure in failures:
        print(f"FAIL {failure}")
    print("GDS FAIL" if failures else "GDS PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
