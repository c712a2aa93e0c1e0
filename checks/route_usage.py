#!/usr/bin/env python3
"""Track usage of M4 to M7 over the spine and over the partitions, from the routed DEFs and
the global router's congestion data."""

import argparse
import collections
import re
import sys

from size_report import plain_name, read_lefs, read_netlist, synthesized_rows

LAYERS = ["M4", "M5", "M6", "M7"]
TILE_UM = 10.0


# Technology
def read_directions(path):
    directions = {}
    layer = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "LAYER":
                layer = words[1]
            elif len(words) >= 2 and words[0] == "DIRECTION" and layer:
                directions[layer] = words[1]
    return directions


# Layout
POINT = re.compile(r"\(\s*(\S+)\s+(\S+)(?:\s+\S+)?\s*\)")
RECT = re.compile(r"RECT\s*\([^)]*\)")


def read_routed(path):
    """Units, die, track steps, component placements, net connections and the signal wire
    segments of every net, as (layer, x1, y1, x2, y2) in database units."""
    layout = {"units": 1000, "die": None, "tracks": {}, "places": {}, "masters": {},
              "connections": {}, "segments": collections.defaultdict(list)}
    section = None
    net = None
    pins_open = False
    with open(path) as lines:
        for line in lines:
            if section is None:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    layout["units"] = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    layout["die"] = (numbers[0], numbers[1], numbers[2], numbers[3])
                elif line.startswith("TRACKS"):
                    words = line.split()
                    layout["tracks"][(words[1], words[-2])] = int(words[6])
                elif line.startswith("COMPONENTS"):
                    section = "components"
                elif line.startswith("NETS"):
                    section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    name = plain_name(words[1])
                    layout["masters"][name] = words[2]
                    match = re.search(r"\+ (?:PLACED|FIXED) \(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                    if match:
                        layout["places"][name] = (int(match.group(1)), int(match.group(2)))
                continue
            stripped = line.strip()
            if stripped.startswith("- "):
                words = stripped.split()
                net = plain_name(words[1])
                layout["connections"][net] = []
                pins_open = True
                stripped = stripped[stripped.index(words[1]) + len(words[1]):]
            if net is None:
                continue
            if pins_open:
                routing = stripped.find("+")
                head = stripped if routing < 0 else stripped[:routing]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
                    layout["connections"][net].append((plain_name(instance), plain_name(pin)))
                if routing >= 0 or stripped.endswith(";"):
                    pins_open = False
            match = re.search(r"\b(?:ROUTED|NEW)\s+(\S+)\s+(.*)", stripped)
            if match:
                layer = match.group(1)
                body = RECT.sub("", match.group(2))
                previous = None
                for x_text, y_text in POINT.findall(body):
                    if previous is None:
                        x, y = int(x_text), int(y_text)
                    else:
                        x = previous[0] if x_text == "*" else int(x_text)
                        y = previous[1] if y_text == "*" else int(y_text)
                        if (x, y) != previous:
                            layout["segments"][net].append((layer, previous[0], previous[1], x, y))
                    previous = (x, y)
            if stripped.endswith(";"):
                net = None
    return layout


# Regions
class Region:
    def __init__(self, name, box):
        self.name = name
        self.box = box
        self.length = collections.Counter()
        self.focus = collections.Counter()
        self.tiles = collections.defaultdict(float)


def clip(segment, box):
    """Length of the segment inside the box, with the clipped end points."""
    _, x1, y1, x2, y2 = segment
    xl, yl, xh, yh = box
    if x1 == x2:
        if not xl <= x1 <= xh:
            return 0, None
        low, high = max(min(y1, y2), yl), min(max(y1, y2), yh)
        return max(0, high - low), (x1, low, x1, high)
    low, high = max(min(x1, x2), xl), min(max(x1, x2), xh)
    if not yl <= y1 <= yh:
        return 0, None
    return max(0, high - low), (low, y1, high, y1)


def add_tiles(region, layer, piece, tile):
    x1, y1, x2, y2 = piece
    xl, yl = region.box[0], region.box[1]
    if x1 == x2:
        column = int((x1 - xl) // tile)
        position = y1
        while position < y2:
            row = int((position - yl) // tile)
            end = min(y2, yl + (row + 1) * tile)
            region.tiles[(layer, column, row)] += end - position
            position = end
    else:
        row = int((y1 - yl) // tile)
        position = x1
        while position < x2:
            column = int((position - xl) // tile)
            end = min(x2, xl + (column + 1) * tile)
            region.tiles[(layer, column, row)] += end - position
            position = end


def measure(layout, regions, focus_nets, tile):
    for net, segments in layout["segments"].items():
        in_focus = net in focus_nets
        for segment in segments:
            layer = segment[0]
            if layer not in LAYERS:
                continue
            for region in regions:
                length, piece = clip(segment, region.box)
                if length <= 0:
                    continue
                region.length[layer] += length
                if in_focus:
                    region.focus[layer] += length
                add_tiles(region, layer, piece, tile)


def usage_rows(layout, regions, directions, layers, tile):
    """Usage in percent of the tracks: wire length over the region's track length."""
    rows = []
    for region in regions:
        xl, yl, xh, yh = region.box
        row = [region.name, f"{(xh - xl) / layout['units']:.1f} x {(yh - yl) / layout['units']:.1f}"]
        for layer in layers:
            horizontal = directions.get(layer) == "HORIZONTAL"
            step = layout["tracks"][("Y" if horizontal else "X", layer)]
            capacity = (xh - xl) * (yh - yl) / step
            # A tile at the region's edge is cut to the region
            peak = 0.0
            for (name, column, tile_row), value in region.tiles.items():
                if name != layer:
                    continue
                width = min(tile, xh - xl - column * tile)
                height = min(tile, yh - yl - tile_row * tile)
                peak = max(peak, value * step / (width * height))
            row.append(f"{100.0 * region.length[layer] / capacity:.1f} ({100.0 * region.focus[layer] / capacity:.1f}), "
                       f"peak {100.0 * peak:.0f}")
        rows.append(row)
    return rows


# Global router
def global_route_table(path):
    rows = []
    with open(path) as log:
        text = log.read()
    start = text.rfind("Final congestion report")
    if start < 0:
        return rows
    for line in text[start:].splitlines()[3:]:
        words = line.split()
        if not words or words[0].startswith("-"):
            continue
        if words[0] == "Total":
            break
        rows.append([words[0], words[1], words[2], words[3], words[-1]])
    return rows


def global_route_overflow(path, regions, units):
    """Tracks over capacity from the router's congestion report, by region and direction."""
    overflow = {region.name: collections.Counter() for region in regions}
    direction = None
    with open(path) as report:
        for line in report:
            if line.startswith("violation type:"):
                direction = line.split(":")[1].split()[0]
            match = re.search(r"congestion:(\d+)", line)
            if match:
                amount = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                x = (float(match.group(1)) + float(match.group(3))) / 2 * units
                y = (float(match.group(2)) + float(match.group(4))) / 2 * units
                for region in regions:
                    xl, yl, xh, yh = region.box
                    if xl <= x <= xh and yl <= y <= yh:
                        overflow[region.name][direction] += amount
    return overflow


# Nets of interest
def bus_nets(layout, macros):
    """Nets of the broadcast bus: every net that reaches a partition's bus_block or bus_trib
    pin, and every net behind it up to the dispatch registers."""
    drivers = {}
    inputs = collections.defaultdict(list)
    for net, pins in layout["connections"].items():
        for instance, pin in pins:
            direction = macros.get(layout["masters"].get(instance), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drivers[net] = instance
            else:
                inputs[instance].append(net)
    frontier = [net for net, pins in layout["connections"].items()
                if any(re.match(r"u_port\d+$", instance) and re.match(r"bus_(block|trib)\[", pin)
                       for instance, pin in pins)]
    found = set(frontier)
    while frontier:
        next_frontier = []
        for net in frontier:
            driver = drivers.get(net)
            if driver is None or driver.startswith("u_dispatch."):
                continue
            for upstream in inputs[driver]:
                if upstream not in found:
                    found.add(upstream)
                    next_frontier.append(upstream)
        frontier = next_frontier
    return found


def unit_nets(layout, rows, unit):
    cells = {name for name, row in rows.items() if row == unit}
    return {net for net, pins in layout["connections"].items()
            if any(instance in cells for instance, _ in pins)}


def band(layout, cells, share=0.05):
    """The rows in which the middle 90% of the cells lie, across the whole die."""
    heights = sorted(layout["places"][name][1] for name in cells if name in layout["places"])
    if not heights:
        return None
    low = heights[int(share * (len(heights) - 1))]
    high = heights[int((1 - share) * (len(heights) - 1))]
    die = layout["die"]
    return (die[0], low, die[2], high + 270)


def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--port-routed", required=True)
    parser.add_argument("--top-routed", required=True)
    parser.add_argument("--port-global-log", required=True)
    parser.add_argument("--top-global-log", required=True)
    parser.add_argument("--top-congestion", required=True)
    parser.add_argument("--runs", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    directions = read_directions(arguments.tech_lef)
    macros = read_lefs(arguments.lefs)
    failures = []
    lines = []

    # Top
    top = read_routed(arguments.top_routed)
    units = top["units"]
    for index in range(8):
        if f"u_port{index}" not in top["places"]:
            failures.append(f"rockling_tcd: no placed u_port{index} in {arguments.top_routed}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
    size = read_partition_size(arguments.lefs, units)
    boxes = {index: (top["places"][f"u_port{index}"][0], top["places"][f"u_port{index}"][1],
                     top["places"][f"u_port{index}"][0] + size[0], top["places"][f"u_port{index}"][1] + size[1])
             for index in range(8)}
    spine_low = max(boxes[index][3] for index in range(4, 8))
    spine_high = min(boxes[index][1] for index in range(4))
    die = top["die"]
    top_regions = [Region("spine", (die[0], spine_low, die[2], spine_high))]
    for column in range(4):
        top_regions.append(Region(f"spine beside u_port{column} and u_port{column + 4}",
                                  (boxes[column][0], spine_low, boxes[column][2], spine_high)))
    for index in range(8):
        top_regions.append(Region(f"over u_port{index}", boxes[index]))
    bus = bus_nets(top, macros)
    if not bus:
        failures.append("rockling_tcd: no net reaches a partition's bus pins")
    measure(top, top_regions, bus, TILE_UM * units)

    # Partition
    port = read_routed(arguments.port_routed)
    instances = read_netlist(arguments.port_netlist)
    rows = synthesized_rows("tcd_port", instances, macros)
    crossbar = unit_nets(port, rows, "P2 crossbar")
    crossbar_cells = [name for name, row in rows.items() if row == "P2 crossbar"]
    crossbar_band = band(port, crossbar_cells)
    if not crossbar or crossbar_band is None:
        failures.append("tcd_port: no crossbar cell found in the routed partition")
    port_regions = [Region("whole partition", port["die"])]
    if crossbar_band is not None:
        port_regions.append(Region("crossbar band", crossbar_band))
    measure(port, port_regions, crossbar, TILE_UM * port["units"])

    for level, layout, regions in (("rockling_tcd", top, top_regions), ("tcd_port", port, port_regions)):
        for region in regions:
            if not region.name.startswith("over") and sum(region.length.values()) == 0:
                failures.append(f"{level}: no routed wire on M4 to M7 in {region.name}")
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)

    lines += ["Routing layers over the spine and the partitions", "=" * 48, "",
              ".. Generated by checks/route_usage.py (make route-usage). Do not edit.", "",
              f"Runs: {arguments.runs}. Usage is the routed signal wire length on a layer inside "
              "a region, over the region's track length on that layer (tracks in the preferred "
              "direction times the region's length along them), in percent. The figure in "
              "parentheses is the part of the broadcast bus at the top and of the crossbar in the "
              f"partition. Peak is the highest usage of a {TILE_UM:.0f} x {TILE_UM:.0f} um tile in the region. "
              "Power straps, blockages and the free M6 bands are not subtracted from the tracks.", ""]
    lines += table("Top: usage of the tracks in percent (broadcast bus), peak tile",
                   ["region", "size (um)"] + LAYERS,
                   usage_rows(top, top_regions, directions, LAYERS, TILE_UM * units))
    port_layers = ["M4", "M5", "M6"]
    lines += table("Partition: usage of the tracks in percent (crossbar), peak tile",
                   ["region", "size (um)"] + port_layers,
                   usage_rows(port, port_regions, directions, port_layers, TILE_UM * port["units"]))

    # Global router
    for label, path in (("Top", arguments.top_global_log), ("Partition", arguments.port_global_log)):
        global_rows = global_route_table(path)
        if not global_rows:
            failures.append(f"no congestion table in {path}")
            continue
        lines += table(f"{label}: global routing, whole level",
                       ["layer", "resource", "demand", "usage", "overflow"], global_rows)
    overflow = global_route_overflow(arguments.top_congestion, top_regions, units)
    body = [[region.name, str(overflow[region.name]["Horizontal"]), str(overflow[region.name]["Vertical"])]
            for region in top_regions]
    lines += table("Top: tracks over capacity after global routing, by region",
                   ["region", "horizontal (M2, M4, M6)", "vertical (M3, M5, M7)"], body)
    if failures:
        for failure in failures:
            print(f"FAIL {failure}", file=sys.stderr)
        sys.exit(1)
    with open(arguments.output, "w") as report:
        report.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))


def read_partition_size(paths, units):
    for path in paths:
        with open(path) as lef:
            text = lef.read()
        match = re.search(r"MACRO tcd_port\s.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text, re.S)
        if match:
            return (round(float(match.group(1)) * units), round(float(match.group(2)) * units))
    raise SystemExit("FAIL no tcd_port macro among the LEFs")


if __name__ == "__main__":
    main()
