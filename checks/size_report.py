#!/usr/bin/env python3
"""Cells and area of both levels by unit, from the synthesized netlists and the layouts."""

import argparse
import collections
import re
import sys

# Units
# The first pattern that matches an instance name gives its row. Clock gates and
# synchronizers have rows of their own, but the logic in front of them counts to the unit
# that holds them, which is the owner pattern's unit.
TOP_UNITS = [
    ("clock gates", r"(^|\.)u_\w*gate\.u_icg$"),
    ("synchronizers", r"(^|\.)u_\w*(reset|sync)\w*\."),
    ("ingress R0: skid buffer", r"^u_ingress\.skid_"),
    ("ingress R0: register, binding lookup, credits, slots", r"^u_ingress\."),
    ("aligner R1 to R4", r"^u_aligner\."),
    ("lock R5", r"^u_lock\."),
    ("dispatch R6", r"^u_dispatch\."),
    ("control: binding table", r"^u_ctrl\.u_regs\.u_bind\."),
    ("control: AHB slave, registers, counters", r"^u_ctrl\."),
    ("context RAM wrappers", r"^u_ctx_ram\d+\."),
    ("partition status registers", r"^(credit|port_up)\["),
    ("partition pins", r"^u_port\d+$"),
]

PORT_UNITS = [
    ("clock gates", r"(^|\.)u_\w*gate\.u_icg$"),
    ("synchronizers", r"(^|\.)u_\w*(reset|sync)\w*\."),
    ("link: port_up, credit", r"^u_link\."),
    ("P0 input register", r"^u_input\."),
    ("P1 rebuild", r"^u_rebuild\."),
    ("P2 crossbar", r"^u_xbar\."),
    ("P3 order check", r"^u_check\."),
    ("FIFO entries", r"^u_fifo\.g_entry"),
    ("FIFO pointers", r"^u_fifo\."),
    ("output stage", r"^u_output\."),
    ("lane clocks", r"^u_lane\d_clock\."),
]

# Owner of the logic in front of a clock gate or a synchronizer
OWNER_PATTERNS = [(name, pattern) for name, pattern in TOP_UNITS + PORT_UNITS
                  if name not in ("clock gates", "synchronizers")]

UNMATCHED = "other named cells"
UNATTRIBUTED = "logic with no register in reach"

# Cells that the layout adds, by name. Cells are also told apart by master first.
ADDED_KINDS = [
    ("clock tree", r"^(clkbuf|clkload|clkinv|clkgate)"),
    ("hold buffers", r"^hold\d"),
    ("input buffers", r"^input\d"),
    ("output buffers", r"^output\d"),
    ("repair buffers and gates", r"^(rebuffer|split|load_slew|max_length|max_cap|wire|remap|gate_clone|place)\d"),
]

PHYSICAL_KINDS = [
    ("tap cells", lambda master, name: master.startswith("TAPCELL")),
    ("row end cells", lambda master, name: name.startswith("PHY_EDGE_ROW")),
    ("fill and decap", lambda master, name: master.startswith(("FILLER", "DECAP"))),
]


def compile_rules(rules):
    return [(name, re.compile(pattern)) for name, pattern in rules]


def first_match(rules, name, default):
    for unit, pattern in rules:
        if pattern.search(name):
            return unit
    return default


# LEF
def read_lefs(paths):
    """Size, class and pin directions of every macro."""
    macros = {}
    for path in paths:
        current = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    current = {"area": 0.0, "class": "", "pins": {}}
                    macros[words[1]] = current
                elif current is None:
                    continue
                elif words[0] == "CLASS" and not current["class"]:
                    current["class"] = words[1]
                elif words[0] == "SIZE":
                    current["area"] = float(words[1]) * float(words[3])
                elif words[0] == "PIN":
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None:
                    current["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


# Netlists
def plain_name(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.replace("\\", "")


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(\s*$")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*,?\s*$")


def read_netlist(path):
    """Instances with their masters and pin connections, of a flat netlist."""
    instances = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                    current = (plain_name(match.group(2)), match.group(1), {})
                continue
            if line.strip().startswith(");"):
                instances[current[0]] = (current[1], current[2])
                current = None
                continue
            match = CONNECTION.search(line)
            if match and match.group(2):
                current[2][match.group(1)] = plain_name(match.group(2))
    return instances


def read_def(path):
    """Components with their masters, and the connections of every signal net."""
    components = {}
    nets = {}
    section = None
    net = None
    with open(path) as layout:
        for line in layout:
            if line.startswith("COMPONENTS"):
                section = "components"
                continue
            if line.startswith("NETS"):
                section = "nets"
                continue
            if line.startswith("END COMPONENTS") or line.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                words = line.split()
                if len(words) > 2 and words[0] == "-":
                    components[plain_name(words[1])] = words[2]
            elif section == "nets":
                stripped = line.strip()
                if stripped.startswith("- "):
                    words = stripped.split()
                    net = plain_name(words[1])
                    nets[net] = []
                    stripped = " ".join(words[2:])
                elif net is None:
                    continue
                routing = stripped.find("+")
                if routing >= 0:
                    stripped = stripped[:routing]
                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", stripped):
                    if instance != "PIN":
                        nets[net].append((plain_name(instance), pin))
                if routing >= 0 or line.rstrip().endswith(";"):
                    net = None
    return components, nets


def connectivity(instances, macros):
    """Driver and loads of every net, as instance names."""
    drivers = {}
    loads = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = macros.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                drivers[net] = name
            else:
                loads[net].append(name)
    return drivers, loads


# Attribution
def attribute(instances, macros, named_row, named_owner):
    """Row of every instance. A named cell takes its own row. An unnamed cell counts to the
    unit whose registers or macros it reaches first through its loads, with the unit that
    owns most of those endpoints winning, and a cell that reaches none counts to the unit
    that drives it first."""
    drivers, loads = connectivity(instances, macros)
    outputs = collections.defaultdict(list)
    inputs = collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        directions = macros.get(master, {}).get("pins", {})
        for pin, net in pins.items():
            if directions.get(pin) == "OUTPUT":
                outputs[name].append(net)
            else:
                inputs[name].append(net)

    owner = {}
    rows = {}
    for name in instances:
        if name in named_row:
            rows[name] = named_row[name]
            owner[name] = named_owner[name]

    # Backward from every named endpoint
    frontier = [name for name in owner]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in inputs[name]:
                driver = drivers.get(net)
                if driver is not None and driver not in owner:
                    votes[driver][owner[name]] += 1
        frontier = []
        for driver, counter in votes.items():
            owner[driver] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(driver)

    # Forward from the named sources, for cells that reach no endpoint
    frontier = [name for name in named_row]
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for name in frontier:
            for net in outputs[name]:
                for load in loads.get(net, []):
                    if load not in owner:
                        votes[load][owner[name]] += 1
        frontier = []
        for load, counter in votes.items():
            owner[load] = sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
            frontier.append(load)

    for name in instances:
        if name not in rows:
            rows[name] = owner.get(name, UNATTRIBUTED)
    return rows


def named_rules(level):
    return compile_rules(TOP_UNITS if level == "rockling_tcd" else PORT_UNITS)


UNNAMED = re.compile(r"^_\d+_$")


def synthesized_rows(level, instances, macros):
    rules = named_rules(level)
    owners = compile_rules(OWNER_PATTERNS)
    named_row = {}
    named_owner = {}
    for name in instances:
        if UNNAMED.match(name):
            continue
        named_row[name] = first_match(rules, name, UNMATCHED)
        named_owner[name] = first_match(owners, name, named_row[name])
    return attribute(instances, macros, named_row, named_owner)


def register_group(name):
    """u_aligner.r3_window[17]$_DFF_P_ gives u_aligner.r3_window."""
    name = name.split("$")[0]
    return re.sub(r"\[\d+\]", "", name)


# Layout
def layout_kind(name, master, macros, synthesized):
    info = macros.get(master, {})
    if info.get("class") == "BLOCK":
        return "blocks"
    for kind, test in PHYSICAL_KINDS:
        if test(master, name):
            return kind
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name in synthesized:
        return "synthesized"
    return first_match(compile_rules(ADDED_KINDS), name, "other added cells")


def added_unit(name, nets_of, loads, rows, kinds):
    """Unit of an added buffer: that of the synthesized cells it feeds, most first."""
    counter = collections.Counter()
    frontier = [name]
    seen = {name}
    while frontier and not counter:
        next_frontier = []
        for instance in frontier:
            for net in nets_of.get(instance, []):
                for load in loads.get(net, []):
                    if load in seen:
                        continue
                    seen.add(load)
                    if load in rows:
                        counter[rows[load]] += 1
                    elif kinds.get(load) not in (None, "blocks", "clock tree"):
                        next_frontier.append(load)
        frontier = next_frontier
    if counter:
        return sorted(counter.items(), key=lambda item: (-item[1], item[0]))[0][0]
    return None


def driver_unit(name, inputs_of, drivers, rows, kinds):
    """Unit of a buffer that feeds only ports or partition pins: that of its first synthesized
    driver, or the ports when an input port drives it."""
    instance = name
    seen = set()
    while instance not in seen:
        seen.add(instance)
        driver = None
        for net in inputs_of.get(instance, []):
            driver = drivers.get(net)
            if driver is not None:
                break
        if driver is None or kinds.get(driver) in ("blocks", "clock tree"):
            return "ports and partition pins"
        if driver in rows:
            return rows[driver]
        instance = driver
    return "ports and partition pins"


def layout_figures(path, macros, rows, synthesized):
    components, nets = read_def(path)
    kinds = {name: layout_kind(name, master, macros, synthesized) for name, master in components.items()}

    # Loads and driven nets of every component, from the pin directions
    loads = collections.defaultdict(list)
    nets_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            master = components.get(instance)
            direction = macros.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                nets_of[instance].append(net)
                drivers[net] = instance
            else:
                loads[net].append(instance)
                inputs_of[instance].append(net)

    figures = {"kinds": collections.defaultdict(lambda: [0, 0.0]),
               "units": collections.defaultdict(lambda: [0, 0.0]),
               "added_units": collections.defaultdict(lambda: [0, 0.0]),
               "scan": [0, 0.0],
               "other_names": collections.Counter(),
               "names": set(components)}
    synthesized_rows_here = {name: rows[name] for name in components if name in rows}
    for name, master in components.items():
        kind = kinds[name]
        area = macros.get(master, {}).get("area", 0.0)
        figures["kinds"][kind][0] += 1
        figures["kinds"][kind][1] += area
        if kind == "synthesized":
            unit = rows[name]
            figures["units"][unit][0] += 1
            figures["units"][unit][1] += area
            original = synthesized[name]
            if master.startswith("SDF") and not original.startswith("SDF"):
                figures["scan"][0] += 1
                figures["scan"][1] += area - macros.get(original, {}).get("area", 0.0)
        elif kind in ("hold buffers", "repair buffers and gates", "input buffers", "output buffers"):
            unit = added_unit(name, nets_of, loads, synthesized_rows_here, kinds)
            if unit is None:
                unit = driver_unit(name, inputs_of, drivers, synthesized_rows_here, kinds)
            figures["added_units"][(kind, unit)][0] += 1
            figures["added_units"][(kind, unit)][1] += area
        elif kind == "other added cells":
            figures["other_names"][re.sub(r"\d+$", "", name)] += 1
    return figures


# Report
def table(title, header, rows):
    lines = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append(f"   * - {row[0]}")
        for cell in row[1:]:
            lines.append(f"     - {cell}")
    lines.append("")
    return lines


def number(value):
    return f"{value:,}"


def square_um(value):
    return f"{value:,.1f}"


def level_tables(level, label, synthesized, rows, macros, placed, routed):
    lines = []
    units = [name for name, _ in (TOP_UNITS if level == "rockling_tcd" else PORT_UNITS)]
    units += [UNMATCHED, UNATTRIBUTED]
    counts = collections.defaultdict(lambda: [0, 0.0, 0])
    blocks = collections.Counter()
    for name, (master, _) in synthesized.items():
        if macros[master]["class"] == "BLOCK":
            blocks[master] += 1
            continue
        unit = rows[name]
        counts[unit][0] += 1
        counts[unit][1] += macros.get(master, {}).get("area", 0.0)
        if not UNNAMED.match(name) and master.startswith(("DFF", "SDF", "DH", "DL", "ASYNC")):
            counts[unit][2] += 1

    body = []
    total = [0, 0.0, 0, 0, 0.0, 0, 0.0]
    for unit in units:
        if unit not in counts and unit not in placed["units"] and unit not in routed["units"]:
            continue
        if unit == "partition pins" and counts[unit][0] == 0:
            continue
        cells, area, registers = counts[unit]
        placed_cells, placed_area = placed["units"].get(unit, [0, 0.0])
        routed_cells, routed_area = routed["units"].get(unit, [0, 0.0])
        body.append([unit, number(cells), number(registers), square_um(area),
                     number(placed_cells), square_um(placed_area),
                     number(routed_cells), square_um(routed_area)])
        for index, value in enumerate((cells, area, registers, placed_cells, placed_area,
                                       routed_cells, routed_area)):
            total[index] += value
    body.append(["total", number(total[0]), number(total[2]), square_um(total[1]),
                 number(total[3]), square_um(total[4]), number(total[5]), square_um(total[6])])
    lines += table(f"{label}: synthesized standard cells by unit",
                   ["unit", "synthesized cells", "of which registers", "area (um2)",
                    "placed", "placed area (um2)", "routed", "routed area (um2)"], body)
    if blocks:
        listed = ", ".join(f"{count} {master} of {square_um(macros[master]['area'])} um2 each"
                           for master, count in sorted(blocks.items()))
        lines.append(f"Blocks and macros, left out of the table: {listed}.")
        lines.append("")

    # Layout cells by kind
    kinds = ["synthesized", "clock tree", "hold buffers", "repair buffers and gates",
             "input buffers", "output buffers", "other added cells", "tie cells", "blocks",
             "tap cells", "row end cells", "fill and decap"]
    body = []
    for kind in kinds:
        placed_cells, placed_area = placed["kinds"].get(kind, [0, 0.0])
        routed_cells, routed_area = routed["kinds"].get(kind, [0, 0.0])
        if placed_cells == 0 and routed_cells == 0:
            continue
        body.append([kind, number(placed_cells), square_um(placed_area),
                     number(routed_cells), square_um(routed_area)])
    for stage, figures in (("placed", placed), ("routed", routed)):
        counted = sum(figures["kinds"][kind][0] for kind in figures["kinds"]
                      if kind not in ("blocks", "tap cells", "row end cells", "fill and decap"))
        figures["standard"] = counted
    body.append(["standard cells without blocks, taps, row ends and fill",
                 number(placed["standard"]), "", number(routed["standard"]), ""])
    lines += table(f"{label}: layout cells by kind",
                   ["kind", "placed", "area (um2)", "routed", "area (um2)"], body)

    # Inverters whose only load is a register's data input
    _, loads = connectivity(synthesized, macros)
    inverters = 0
    inverter_area = 0.0
    for name, (master, pins) in synthesized.items():
        if not master.startswith("INV") or not UNNAMED.match(name):
            continue
        net = pins.get("Y")
        sinks = loads.get(net, [])
        if len(sinks) == 1 and not UNNAMED.match(sinks[0]) and \
                synthesized[sinks[0]][0].startswith("DFF") and synthesized[sinks[0]][1].get("D") == net:
            inverters += 1
            inverter_area += macros[master]["area"]
    lines.append(f"Inverters in the synthesized {label.lower()} that only drive a register's D input: "
                 f"{number(inverters)} ({square_um(inverter_area)} um2).")
    lines.append("")

    scan_cells, scan_area = routed["scan"]
    lines.append(f"Scan flops in the routed {label.lower()}: {number(scan_cells)}, adding "
                 f"{square_um(scan_area)} um2 over the flops they replace.")
    lines.append("")
    if routed["other_names"]:
        names = ", ".join(f"{name}* {count}" for name, count in routed["other_names"].most_common())
        lines.append(f"Other added cells in the routed {label.lower()}: {names}.")
        lines.append("")

    # Added cells by the unit that they feed
    body = []
    for (kind, unit), (cells, area) in sorted(routed["added_units"].items(),
                                              key=lambda item: (item[0][0], -item[1][0])):
        body.append([kind, unit, number(cells), square_um(area)])
    if body:
        lines += table(f"{label}: buffers added by the layout, by the unit they feed (routed)",
                       ["kind", "unit", "cells", "area (um2)"], body)

    # Largest register groups, each with the gates in front of it
    named_row = {}
    for name, (master, _) in synthesized.items():
        if not UNNAMED.match(name) and macros[master]["class"] != "BLOCK":
            named_row[name] = register_group(name)
    groups = attribute(synthesized, macros, named_row, named_row)
    totals = collections.defaultdict(lambda: [0, 0, 0.0, ""])
    for name, group in groups.items():
        master = synthesized[name][0]
        if macros[master]["class"] == "BLOCK" or group == UNATTRIBUTED:
            continue
        totals[group][0 if name in named_row else 1] += 1
        totals[group][2] += macros[master]["area"]
        totals[group][3] = rows.get(name, "") if name in named_row else totals[group][3]
    body = [[group, unit, number(registers), number(gates), square_um(area)]
            for group, (registers, gates, area, unit) in
            sorted(totals.items(), key=lambda item: -(item[1][0] + item[1][1]))[:15]]
    lines += table(f"{label}: largest register groups with the gates in front of them",
                   ["register", "unit", "registers", "gates", "area (um2)"], body)
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--port-netlist", required=True)
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--port-placed", required=True)
    parser.add_argument("--port-routed", required=True)
    parser.add_argument("--top-placed", required=True)
    parser.add_argument("--top-routed", required=True)
    parser.add_argument("--runs", required=True, help="names of the runs that made the inputs")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    macros = read_lefs(arguments.lefs)
    missing = []
    results = {}
    for level, netlist, placed, routed in (
            ("tcd_port", arguments.port_netlist, arguments.port_placed, arguments.port_routed),
            ("rockling_tcd", arguments.top_netlist, arguments.top_placed, arguments.top_routed)):
        instances = read_netlist(netlist)
        unknown = sorted({master for master, _ in instances.values() if master not in macros})
        missing += [f"{level}: no LEF for {master}" for master in unknown]
        rows = synthesized_rows(level, instances, macros)
        masters = {name: master for name, (master, _) in instances.items()}
        placed_figures = layout_figures(placed, macros, rows, masters)
        routed_figures = layout_figures(routed, macros, rows, masters)
        # Every register of the netlist keeps its name through the layout
        registers = [name for name, (master, _) in instances.items()
                     if not UNNAMED.match(name) and master.startswith(("DFF", "SDF"))]
        for stage, figures in ((placed, placed_figures), (routed, routed_figures)):
            lost = [name for name in registers if name not in figures["names"]]
            if lost:
                missing.append(f"{level}: {len(lost)} of {len(registers)} registers missing from {stage}, "
                               f"such as {lost[0]}")
        results[level] = (instances, rows, placed_figures, routed_figures)
    if missing:
        for line in missing:
            print(f"FAIL {line}", file=sys.stderr)
        sys.exit(1)

    lines = ["Cells by unit", "=============", "",
             ".. Generated by checks/size_report.py (make size-report). Do not edit.", "",
             f"Runs: {arguments.runs}. Each level is counted in its synthesized netlist, its "
             "placed layout (3_place.def) and its routed layout (6_final.def).", "",
             "A named cell (a register, clock gate, synchronizer flop or macro) counts to the unit "
             "of its hierarchical name. An unnamed gate counts to the unit whose registers or macros "
             "it reaches first through its loads, the unit with most of those endpoints winning, "
             "and a gate that reaches none counts to the unit that drives it. Areas are the cells' "
             "outlines from their LEF. A buffer added by the layout counts to the unit whose "
             "synthesized cells it feeds.", ""]
    for level, label in (("tcd_port", "Partition"), ("rockling_tcd", "Top")):
        instances, rows, placed_figures, routed_figures = results[level]
        heading = f"{label} ({level})"
        lines += [heading, "-" * len(heading), ""]
        lines += level_tables(level, label, instances, rows, macros, placed_figures, routed_figures)

    # Whole block
    port_routed = results["tcd_port"][3]["standard"]
    port_placed = results["tcd_port"][2]["standard"]
    top_routed = results["rockling_tcd"][3]["standard"]
    top_placed = results["rockling_tcd"][2]["standard"]
    port_synth = sum(1 for master, _ in results["tcd_port"][0].values()
                     if macros[master]["class"] == "CORE")
    top_synth = sum(1 for master, _ in results["rockling_tcd"][0].values()
                    if macros[master]["class"] == "CORE")
    lines += ["Whole block", "-----------", ""]
    lines += table("Standard cells of the whole block (8 partitions and the top's own)",
                   ["stage", "partition", "top", "whole block"],
                   [["synthesized", number(port_synth), number(top_synth), number(8 * port_synth + top_synth)],
                    ["placed", number(port_placed), number(top_placed), number(8 * port_placed + top_placed)],
                    ["routed", number(port_routed), number(top_routed), number(8 * port_routed + top_routed)]])
    with open(arguments.output, "w") as report:
        report.write("\n".join(lines).rstrip() + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    main()
