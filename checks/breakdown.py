#!/usr/bin/env python3
"""Routed cells and sign-off power of both levels by class and unit."""

import argparse
import bisect
import collections
import gzip
import json
import re
import sys
import tomllib
from pathlib import Path

sys.dont_write_bytecode = True
sys.path.insert(0, str(Path(__file__).resolve().parent))
import size_report  # noqa: E402

LEVELS = (("tcd_port", "Partition"), ("rockling_tcd", "Top"))
PLACEMENTS = 8

# Classes
CLASSES = [
    ("registers", "registers"),
    ("clock gates", "clock gates"),
    ("logic", "logic gates"),
    ("inverters", "inverters"),
    ("repair gates", "gates made by repair"),
    ("clock tree", "clock tree cells"),
    ("repair buffers", "repair buffers"),
    ("hold cells", "hold cells"),
    ("input buffers", "input buffers"),
    ("output buffers", "output buffers"),
    ("tie cells", "tie cells"),
]
LABEL = dict(CLASSES)
NO_LOGIC = ("clock tree", "repair buffers", "hold cells", "input buffers", "output buffers", "tie cells")
UNCLASSIFIED = "unclassified"

# Cells that the layout adds, by name
ADDED_CLASSES = [
    ("clock tree", r"^(clkbuf|clkload|clkinv|clkgate)"),
    ("hold cells", r"^(hold|ingress_hold|hold_eco)\d"),
    ("input buffers", r"^input\d"),
    ("output buffers", r"^output\d"),
    ("repair gates", r"^(remap|gate_clone)\d"),
    ("repair buffers", r"^(rebuffer|split|load_slew|max_length|max_cap|wire|place)\d"),
]

REGISTER_MASTERS = ("DFF", "SDF", "DHL", "DLL", "ASYNC")
CLOCK_TREE_UNIT = "clock tree"

# The power table holds no slew, so every clock pin's energy is read at this slew. The
# flops' clock pin tables change by about 1% between 5 and 20 ps.
CLOCK_PIN_SLEW_PS = 10.0


def fail_all(failures):
    for line in failures:
        print(f"FAIL {line}", file=sys.stderr)
    sys.exit(1)


# Inputs
def def_design(path):
    with open(path) as layout:
        for line in layout:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                return words[1]
            if words[:1] == ["COMPONENTS"]:
                break
    return None


def read_power(path):
    rows = {}
    with open(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header[:6] != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            return None
        for line in table:
            words = line.rstrip("\n").split("\t")
            rows[words[0]] = (words[1], float(words[2]), float(words[3]), float(words[4]))
    return rows


ACTIVITY = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')


def read_activity(path):
    """Density and static probability of every pin, by instance, with the ports under ""."""
    pins = collections.defaultdict(dict)
    with open(path) as activity:
        for line in activity:
            match = ACTIVITY.match(line)
            if not match:
                continue
            name = match.group(1).replace("\\", "")
            instance, pin = name.rsplit(".", 1) if "." in name else ("", name)
            pins[instance][pin] = (float(match.group(2)), float(match.group(3)))
    return pins


# Liberty
LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\\n|[(){}:;,]|[^\s(){}:;,"]+', re.S)


def read_liberty(path):
    """Groups as (name, arguments, statements), attributes as (name, value)."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as liberty:
        tokens = [token for token in LIBERTY_TOKEN.findall(liberty.read())
                  if not token.startswith("/*") and token != "\\\n"]
    position = 0

    def statements():
        nonlocal position
        items = []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if tokens[position] == ":":
                value = []
                position += 1
                while tokens[position] != ";":
                    value.append(tokens[position])
                    position += 1
                position += 1
                items.append((name, " ".join(value).strip('"')))
            elif tokens[position] == "(":
                arguments = []
                position += 1
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    body = statements()
                    position += 1
                    items.append((name, arguments, body))
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    items.append((name, arguments))
        return items

    return statements()


def groups(items, name):
    return [item for item in items if len(item) == 3 and item[0] == name]


def attribute_value(items, name):
    for item in items:
        if len(item) == 2 and item[0] == name and isinstance(item[1], str):
            return item[1]
    return None


def complex_value(items, name):
    for item in items:
        if len(item) == 2 and item[0] == name and isinstance(item[1], list):
            return item[1]
    return None


def numbers(arguments):
    return [float(value) for text in arguments for value in text.replace("\\", "").split(",") if value.strip()]


def lookup(index, values, point):
    if index is None or len(values) == 1:
        return values[0]
    if point <= index[0]:
        slot = 0
    elif point >= index[-1]:
        slot = len(index) - 2
    else:
        slot = bisect.bisect_right(index, point) - 1
    low, high = index[slot], index[slot + 1]
    return values[slot] + (values[slot + 1] - values[slot]) * (point - low) / (high - low)


def unit_scale(text, units):
    match = re.match(r"^\s*([\d.]+)\s*([a-zA-Z]+)", text)
    return float(match.group(1)) * units[match.group(2).lower()]


def clock_pin_models(paths):
    """Energy of every clock pin's internal power groups, in joules at CLOCK_PIN_SLEW_PS."""
    models = {}
    for path in paths:
        for library in read_liberty(path):
            body = library[2]
            time_unit = unit_scale(attribute_value(body, "time_unit") or "1ns", {"ps": 1e-12, "ns": 1e-9})
            voltage_unit = unit_scale(attribute_value(body, "voltage_unit") or "1V", {"v": 1.0, "mv": 1e-3})
            load = complex_value(body, "capacitive_load_unit") or ["1", "pf"]
            energy_unit = float(load[0]) * {"ff": 1e-15, "pf": 1e-12}[load[1].lower()] * voltage_unit ** 2
            slew = CLOCK_PIN_SLEW_PS * 1e-12 / time_unit
            for cell in groups(body, "cell"):
                pins = {}
                for pin in groups(cell[2], "pin"):
                    if attribute_value(pin[2], "clock") != "true":
                        continue
                    terms = []
                    for power in groups(pin[2], "internal_power"):
                        if attribute_value(power[2], "related_pin"):
                            continue
                        energies = []
                        for edge in ("rise_power", "fall_power"):
                            for table in groups(power[2], edge):
                                index = complex_value(table[2], "index_1")
                                energies.append(lookup(numbers(index) if index else None,
                                                       numbers(complex_value(table[2], "values")), slew))
                        if energies:
                            terms.append((attribute_value(power[2], "when"),
                                          sum(energies) / len(energies) * energy_unit))
                    pins[pin[1][0]] = terms
                if pins:
                    models[cell[1][0]] = pins
    return models


def probability(expression, pins):
    """Chance that a Liberty condition holds, with its pins taken as independent."""
    tokens = re.findall(r"[A-Za-z_]\w*|[()!*&+|^']", expression)
    position = 0

    def either():
        nonlocal position
        value = both()
        while position < len(tokens) and tokens[position] in ("+", "|", "^"):
            operator = tokens[position]
            position += 1
            other = both()
            if operator == "^":
                value = value * (1 - other) + other * (1 - value)
            else:
                value = value + other - value * other
        return value

    def both():
        nonlocal position
        value = single()
        while position < len(tokens) and tokens[position] in ("*", "&"):
            position += 1
            value *= single()
        return value

    def single():
        nonlocal position
        if tokens[position] == "!":
            position += 1
            return 1 - single()
        if tokens[position] == "(":
            position += 1
            value = either()
            position += 1
        else:
            value = pins[tokens[position]][1]
            position += 1
        while position < len(tokens) and tokens[position] == "'":
            position += 1
            value = 1 - value
        return value

    return either()


def clock_pin_power(model, pins):
    total = 0.0
    for pin, terms in model.items():
        density = pins[pin][0]
        for when, energy in terms:
            total += energy * density * (probability(when, pins) if when else 1.0)
    return total


# Classes
def cell_class(name, master, macros, synthesized):
    if macros.get(master, {}).get("class") == "BLOCK":
        return "blocks"
    for kind, test in size_report.PHYSICAL_KINDS:
        if test(master, name):
            return "physical"
    if master.startswith(("TIEHI", "TIELO")):
        return "tie cells"
    if name in synthesized:
        if master.startswith("ICG"):
            return "clock gates"
        if master.startswith(REGISTER_MASTERS):
            return "registers"
        if master.startswith("INV"):
            return "inverters"
        return "logic"
    for kind, pattern in ADDED_CLASSES:
        if re.search(pattern, name):
            return kind
    return UNCLASSIFIED


def name_pattern(name):
    return re.sub(r"\d+", "*", name)


def level_cells(level, def_path, netlist_path, macros):
    """Class, unit and group of every component of a routed layout."""
    instances = size_report.read_netlist(netlist_path)
    unknown = sorted({master for master, _ in instances.values() if master not in macros})
    if unknown:
        return None, [f"{level}: no LEF for {master}" for master in unknown]
    rows = size_report.synthesized_rows(level, instances, macros)

    # Register group of every synthesized cell, unnamed gates by the registers they feed
    named = {name: size_report.register_group(name) for name, (master, _) in instances.items()
             if not size_report.UNNAMED.match(name) and macros[master]["class"] != "BLOCK"}
    register_groups = size_report.attribute(instances, macros, named, named)

    components, nets = size_report.read_def(def_path)
    classes = {name: cell_class(name, master, macros, instances) for name, master in components.items()}
    kinds = {name: kind if kind in ("blocks", CLOCK_TREE_UNIT) else "added" for name, kind in classes.items()}

    loads = collections.defaultdict(list)
    nets_of = collections.defaultdict(list)
    inputs_of = collections.defaultdict(list)
    drivers = {}
    for net, pins in nets.items():
        for instance, pin in pins:
            direction = macros.get(components.get(instance), {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                nets_of[instance].append(net)
                drivers[net] = instance
            else:
                loads[net].append(instance)
                inputs_of[instance].append(net)
    rows_here = {name: rows[name] for name in components if name in rows}

    cells = {}
    for name, master in components.items():
        cell = classes[name]
        if cell == "physical":
            continue
        if name in rows_here:
            unit = rows_here[name]
        elif cell == "clock tree":
            unit = CLOCK_TREE_UNIT
        else:
            unit = size_report.added_unit(name, nets_of, loads, rows_here, kinds)
            if unit is None:
                unit = size_report.driver_unit(name, inputs_of, drivers, rows_here, kinds)
        if name in instances:
            group = register_groups.get(name, size_report.UNATTRIBUTED)
            if size_report.UNNAMED.match(name) and group != size_report.UNATTRIBUTED:
                group = f"gates before {group}"
        else:
            group = name_pattern(name)
            if cell not in ("clock tree", "blocks"):
                group = f"{group} ({unit})"
        cells[name] = {"master": master, "class": cell, "unit": unit, "group": group}

    # Inverters whose only load is a register's data input, at once or through buffers that
    # hold or repair put in between
    for name, cell in cells.items():
        cell["inverter_to_d"] = None
        if cell["class"] != "inverters":
            continue
        current = name
        hops = 0
        while len(nets_of.get(current, [])) == 1:
            sinks = [(instance, pin) for instance, pin in nets[nets_of[current][0]] if instance != current]
            if len(sinks) != 1:
                break
            sink, pin = sinks[0]
            sink_cell = cells.get(sink, {})
            if pin == "D" and sink_cell.get("class") == "registers":
                cell["inverter_to_d"] = "buffered" if hops else "direct"
                break
            if sink_cell.get("class") not in ("hold cells", "repair buffers") or \
                    not sink_cell["master"].startswith(("BUF", "HB")):
                break
            current = sink
            hops += 1

    # Register clock pins by their driver
    clock_drivers = collections.Counter()
    for net, pins in nets.items():
        for instance, pin in pins:
            if pin == "CLK" and cells.get(instance, {}).get("class") in ("registers", "clock gates"):
                driver = drivers.get(net)
                clock_drivers[cells[driver]["class"] if driver in cells else "port"] += 1
    return {"cells": cells, "clock_drivers": clock_drivers}, []


# Power
def attach_power(level, figures, power, activity, models):
    failures = []
    cells = figures["cells"]
    for name in sorted(set(cells) - set(power)):
        cell = cells[name]
        if cell["class"] == "blocks":
            failures.append(f"{level}: {name} ({cell['master']}) of the layout has no row in the power table")
    missing = [name for name in cells if name not in power and cells[name]["class"] != "blocks"]
    if missing:
        failures.append(f"{level}: {len(missing)} cells of the layout have no row in the power table, "
                        f"such as {missing[0]}")
    unknown = [name for name in set(power) - set(cells) if power[name][1] + power[name][2] + power[name][3] > 0
               or not power[name][0].startswith(("TAPCELL", "FILLER", "DECAP"))]
    if unknown:
        failures.append(f"{level}: {len(unknown)} rows of the power table are not cells of the layout, "
                        f"such as {sorted(unknown)[0]}")
    changed = [name for name in cells if name in power and power[name][0] != cells[name]["master"]]
    if changed:
        failures.append(f"{level}: {len(changed)} cells have another master in the power table, "
                        f"such as {changed[0]}")
    if failures:
        return failures

    no_model = set()
    no_activity = []
    for name, cell in cells.items():
        _, internal, switching, leakage = power[name]
        cell["internal"] = internal
        cell["switching"] = switching
        cell["leakage"] = leakage
        cell["clock_pins"] = 0.0
        model = models.get(cell["master"])
        if cell["class"] == "registers" and model is None:
            no_model.add(cell["master"])
            continue
        if cell["class"] in ("registers", "blocks") and model is not None:
            pins = activity.get(name, {})
            needed = set(model)
            for terms in model.values():
                for when, _ in terms:
                    needed |= set(re.findall(r"[A-Za-z_]\w*", when or ""))
            if needed - set(pins):
                no_activity.append(f"{name} ({', '.join(sorted(needed - set(pins)))})")
                continue
            cell["clock_pins"] = clock_pin_power(model, pins)
    if no_model:
        failures.append(f"{level}: no clock pin in the Liberty files for {', '.join(sorted(no_model))}")
    if no_activity:
        failures.append(f"{level}: {len(no_activity)} cells lack the activity of their clock pin or its "
                        f"conditions, such as {no_activity[0]}")
    return failures


def quiet_registers(cells, activity, models):
    """Estimate over the table's internal power, on registers whose other pins never toggle."""
    ratios = []
    for name, cell in cells.items():
        if cell["class"] != "registers" or cell["internal"] <= 0:
            continue
        clock = set(models[cell["master"]])
        pins = activity[name]
        if all(density == 0 for pin, (density, _) in pins.items() if pin not in clock):
            ratios.append(cell["clock_pins"] / cell["internal"])
    return sorted(ratios)


# Report
def number(value):
    return f"{value:,}"


def milliwatts(value):
    return f"{value * 1e3:,.3f}"


def percent(part, whole):
    return f"{100.0 * part / whole:.1f}" if whole else "0.0"


def total_power(cell):
    return cell["internal"] + cell["switching"] + cell["leakage"]


def largest(counter, count=3):
    items = sorted(counter.items(), key=lambda item: -item[1])[:count]
    return ", ".join(f"{name} {value * 1e3:,.3f}" for name, value in items if value > 0)


def cell_rows(cells):
    counts = collections.Counter()
    for cell in cells.values():
        if cell["class"] != "blocks":
            counts[cell["class"]] += 1
    return counts


def cell_table(results):
    port = results["tcd_port"]["cells"]
    top = results["rockling_tcd"]["cells"]
    port_counts = cell_rows(port)
    top_counts = cell_rows(top)
    body = []
    for key, label in CLASSES + [(UNCLASSIFIED, UNCLASSIFIED)]:
        if key == UNCLASSIFIED and not port_counts[key] and not top_counts[key]:
            continue
        body.append([label, number(port_counts[key]), number(top_counts[key]),
                     number(PLACEMENTS * port_counts[key] + top_counts[key])])
        if key == "registers":
            scan = [sum(1 for cell in cells.values() if cell["class"] == "registers" and
                        cell["master"].startswith("SDF")) for cells in (port, top)]
            body.append(["of which scan flops", number(scan[0]), number(scan[1]),
                         number(PLACEMENTS * scan[0] + scan[1])])
        if key == "inverters":
            for kind, text in (("direct", "of which the only load is a register's D input"),
                               ("buffered", "of which the only load is a hold cell or repair buffer "
                                            "before a register's D input")):
                to_d = [sum(1 for cell in cells.values() if cell["inverter_to_d"] == kind)
                        for cells in (port, top)]
                body.append([text, number(to_d[0]), number(to_d[1]), number(PLACEMENTS * to_d[0] + to_d[1])])
    port_total = sum(port_counts.values())
    top_total = sum(top_counts.values())
    body.append(["total", number(port_total), number(top_total), number(PLACEMENTS * port_total + top_total)])
    return size_report.table("Routed standard cells by class",
                             ["class", "partition", "top", f"whole block ({PLACEMENTS} partitions and the top)"],
                             body), \
        (port_total, top_total)


UNIT_COLUMNS = [
    ("registers", ("registers",)),
    ("clock gates", ("clock gates",)),
    ("logic gates", ("logic", "repair gates")),
    ("inverters", ("inverters",)),
    ("clock tree", ("clock tree",)),
    ("repair buffers", ("repair buffers",)),
    ("hold cells", ("hold cells",)),
    ("input and output buffers", ("input buffers", "output buffers")),
    ("tie cells", ("tie cells",)),
]


def unit_order(level):
    units = [name for name, _ in (size_report.TOP_UNITS if level == "rockling_tcd" else size_report.PORT_UNITS)]
    return units + [size_report.UNMATCHED, size_report.UNATTRIBUTED, "ports and partition pins", CLOCK_TREE_UNIT]


def unit_cell_table(level, label, cells):
    counts = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        if cell["class"] != "blocks":
            counts[cell["unit"]][cell["class"]] += 1
    body = []
    totals = collections.Counter()
    for unit in unit_order(level) + sorted(set(counts) - set(unit_order(level))):
        if not counts.get(unit):
            continue
        row = [unit]
        for column, keys in UNIT_COLUMNS:
            value = sum(counts[unit][key] for key in keys)
            totals[column] += value
            row.append(number(value))
        row.append(number(sum(counts[unit].values())))
        body.append(row)
    body.append(["total"] + [number(totals[column]) for column, _ in UNIT_COLUMNS] +
                [number(sum(totals.values()))])
    return size_report.table(f"{label}: routed standard cells by unit",
                             ["unit"] + [column for column, _ in UNIT_COLUMNS] + ["total"], body)


def power_classes(cells):
    """Power of every class, with the registers' clock pins apart, as [cells, internal, switching,
    leakage] and the groups that carry it."""
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    carriers = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        key = cell["class"]
        if key == "blocks":
            continue
        row = rows[key]
        row[0] += 1
        row[1] += cell["internal"] - cell["clock_pins"]
        row[2] += cell["switching"]
        row[3] += cell["leakage"]
        carriers[key][cell["group"]] += total_power(cell) - cell["clock_pins"]
        if cell["clock_pins"]:
            rows["register clock pins"][1] += cell["clock_pins"]
            carriers["register clock pins"][cell["group"]] += cell["clock_pins"]
    return rows, carriers


POWER_ROWS = [
    ("clock tree", ("clock tree",)),
    ("clock gates", ("clock gates",)),
    ("register clock pins (estimate)", ("register clock pins",)),
    ("registers without clock pins", ("registers",)),
    ("logic gates and inverters", ("logic", "inverters", "repair gates", "tie cells")),
    ("repair buffers", ("repair buffers",)),
    ("hold cells", ("hold cells",)),
    ("input and output buffers", ("input buffers", "output buffers")),
    ("unclassified", (UNCLASSIFIED,)),
]


def power_class_table(label, cells):
    rows, carriers = power_classes(cells)
    whole = sum(total_power(cell) for cell in cells.values() if cell["class"] != "blocks")
    body = []
    summary = {}
    for name, keys in POWER_ROWS:
        count = sum(rows[key][0] for key in keys if key != "register clock pins")
        internal, switching, leakage = (sum(rows[key][index] for key in keys) for index in (1, 2, 3))
        if not count and not internal and name == "unclassified":
            continue
        groups_here = collections.Counter()
        for key in keys:
            groups_here.update(carriers[key])
        summary[name] = (internal + switching + leakage, groups_here, leakage)
        body.append([name, number(count) if count else "", milliwatts(internal), milliwatts(switching),
                     milliwatts(leakage), milliwatts(internal + switching + leakage),
                     percent(internal + switching + leakage, whole), largest(groups_here)])
    body.append(["total", number(sum(1 for cell in cells.values() if cell["class"] != "blocks")),
                 milliwatts(sum(cell["internal"] for cell in cells.values() if cell["class"] != "blocks")),
                 milliwatts(sum(cell["switching"] for cell in cells.values() if cell["class"] != "blocks")),
                 milliwatts(sum(cell["leakage"] for cell in cells.values() if cell["class"] != "blocks")),
                 milliwatts(whole), "100.0", ""])
    lines = size_report.table(f"{label}: power of its own standard cells by class",
                              ["class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)",
                               "total (mW)", "share (%)", "largest groups (mW)"], body)
    return lines, summary, whole


def power_unit_table(level, label, cells):
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    carriers = collections.defaultdict(collections.Counter)
    for cell in cells.values():
        if cell["class"] == "blocks":
            continue
        row = rows[cell["unit"]]
        row[0] += 1
        row[1] += cell["internal"] + cell["switching"]
        row[2] += cell["leakage"]
        row[3] += cell["clock_pins"]
        carriers[cell["unit"]][cell["group"]] += total_power(cell)
    whole = sum(row[1] + row[2] for row in rows.values())
    body = []
    summary = {}
    for unit in unit_order(level) + sorted(set(rows) - set(unit_order(level))):
        if unit not in rows:
            continue
        count, dynamic, leakage, clock_pins = rows[unit]
        summary[unit] = (dynamic + leakage, carriers[unit])
        body.append([unit, number(count), milliwatts(dynamic), milliwatts(leakage), milliwatts(dynamic + leakage),
                     milliwatts(clock_pins), percent(dynamic + leakage, whole), largest(carriers[unit])])
    body.append(["total", number(sum(row[0] for row in rows.values())),
                 milliwatts(sum(row[1] for row in rows.values())), milliwatts(sum(row[2] for row in rows.values())),
                 milliwatts(whole), milliwatts(sum(row[3] for row in rows.values())), "100.0", ""])
    lines = size_report.table(f"{label}: power of its own standard cells by unit",
                              ["unit", "cells", "dynamic (mW)", "leakage (mW)", "total (mW)",
                               "of which register clock pins (mW)", "share (%)", "largest groups (mW)"], body)
    return lines, summary


def group_table(label, cells, count=12):
    groups_here = collections.defaultdict(lambda: [0, 0.0, collections.Counter(), collections.Counter()])
    whole = 0.0
    for cell in cells.values():
        if cell["class"] == "blocks":
            continue
        entry = groups_here[cell["group"]]
        entry[0] += 1
        entry[1] += total_power(cell)
        entry[2][LABEL.get(cell["class"], cell["class"])] += 1
        entry[3][cell["unit"]] += 1
        whole += total_power(cell)
    body = []
    ranked = sorted(groups_here.items(), key=lambda item: -item[1][1])[:count]
    for group, (cells_here, power, classes, units) in ranked:
        body.append([group, ", ".join(name for name, _ in classes.most_common(2)), units.most_common(1)[0][0],
                     number(cells_here), milliwatts(power), percent(power, whole)])
    return size_report.table(f"{label}: groups of cells that carry the most power",
                             ["group", "classes", "unit", "cells", "total (mW)", "share (%)"], body)


def class_phrase(name):
    phrases = {"SRAM, fixed figure": "the SRAMs' fixed figure",
               "SRAM, other Liberty power": "the rest of the SRAMs' power",
               "registers without clock pins": "the registers without their clock pins"}
    return phrases.get(name, re.sub(r" \(.*\)$", "", name))


def sentence_list(items):
    items = list(items)
    if len(items) < 2:
        return "".join(items)
    return ", ".join(items[:-1]) + " and " + items[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True, help="TT Liberty of the registers and the SRAM")
    parser.add_argument("--limits", required=True, help="the top's limits, for the fixed power of each macro")
    for level in ("port", "top"):
        parser.add_argument(f"--{level}-netlist", required=True)
        parser.add_argument(f"--{level}-def", required=True)
        parser.add_argument(f"--{level}-power", required=True)
        parser.add_argument(f"--{level}-activity", required=True)
        parser.add_argument(f"--{level}-report", required=True)
    parser.add_argument("--runs", required=True, help="name of the run that made the inputs")
    parser.add_argument("--command", default="make breakdown")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    failures = []
    for path in [getattr(arguments, f"{level}_{kind}") for level in ("port", "top")
                 for kind in ("netlist", "def", "power", "activity", "report")] + \
            arguments.lefs + arguments.liberty + [arguments.limits]:
        if not Path(path).is_file():
            failures.append(f"missing input {path}")
    if failures:
        fail_all(failures)

    # Layout and power table of each level agree
    inputs = {"tcd_port": "port", "rockling_tcd": "top"}
    for level, prefix in inputs.items():
        design = def_design(getattr(arguments, f"{prefix}_def"))
        if design != level:
            failures.append(f"{level}: the layout {getattr(arguments, f'{prefix}_def')} is of design {design}")
    if failures:
        fail_all(failures)
    macros = size_report.read_lefs(arguments.lefs)
    models = clock_pin_models(arguments.liberty)
    with open(arguments.limits, "rb") as limits:
        macro_mw = tomllib.load(limits).get("power", {}).get("macro_mw", {})

    results = {}
    reports = {}
    activities = {}
    for level, prefix in inputs.items():
        power = read_power(getattr(arguments, f"{prefix}_power"))
        if power is None:
            failures.append(f"{level}: {getattr(arguments, f'{prefix}_power')} is not a power table "
                            "(instance, cell, internal_w, switching_w, leakage_w, total_w)")
            continue
        with open(getattr(arguments, f"{prefix}_report")) as report:
            reports[level] = json.load(report)
        if reports[level].get("name") != level:
            failures.append(f"{level}: the sign-off report {getattr(arguments, f'{prefix}_report')} "
                            f"is of {reports[level].get('name')}")
            continue
        figures, problems = level_cells(level, getattr(arguments, f"{prefix}_def"),
                                        getattr(arguments, f"{prefix}_netlist"), macros)
        if problems:
            failures += problems
            continue
        activities[level] = read_activity(getattr(arguments, f"{prefix}_activity"))
        failures += attach_power(level, figures, power, activities[level], models)
        results[level] = figures
    if failures:
        fail_all(failures)

    port_cells = results["tcd_port"]["cells"]
    top_cells = results["rockling_tcd"]["cells"]
    port_figure = reports["tcd_port"]["figures"]["power_mw"] * 1e-3
    top_figure = reports["rockling_tcd"]["figures"]["power_mw"] * 1e-3

    # Partition sum against its own figure
    port_sum = sum(total_power(cell) for cell in port_cells.values())
    if abs(port_sum - port_figure) > 1e-6 * max(port_figure, 1e-3):
        failures.append(f"tcd_port: the power table adds up to {port_sum * 1e3:.4f} mW, "
                        f"the sign-off figure is {port_figure * 1e3:.4f} mW")

    # The top's figure from its parts
    partitions = sorted(name for name, cell in top_cells.items()
                        if cell["class"] == "blocks" and cell["master"] == "tcd_port")
    srams = sorted(name for name, cell in top_cells.items()
                   if cell["class"] == "blocks" and cell["master"] != "tcd_port")
    own = sum(total_power(cell) for cell in top_cells.values() if cell["class"] != "blocks")
    sram_liberty = sum(total_power(top_cells[name]) for name in srams)
    sram_fixed = sum(macro_mw.get(top_cells[name]["master"], 0.0) * 1e-3 for name in srams)
    partition_power = len(partitions) * port_figure
    parts = own + sram_liberty + sram_fixed + partition_power
    for name in srams:
        absent = {"ren_in", "wen_in"} - set(activities["rockling_tcd"].get(name, {}))
        if absent:
            failures.append(f"rockling_tcd: no activity for {name} pins {sorted(absent)}")
    if len(partitions) != PLACEMENTS:
        failures.append(f"rockling_tcd: {len(partitions)} partition instances in the layout, not {PLACEMENTS}")
    if abs(parts - top_figure) > 1e-6 * top_figure:
        failures.append(f"rockling_tcd: the parts add up to {parts * 1e3:.4f} mW, "
                        f"the sign-off figure is {top_figure * 1e3:.4f} mW")
    if failures:
        fail_all(failures)

    # Cells
    top_activity = activities["rockling_tcd"]
    lines = [f".. Generated by checks/breakdown.py ({arguments.command}) from run {arguments.runs}.",
             ".. Do not edit.", "",
             "Cells and power by class and unit", "=================================", "",
             f"Rockling-TCD is the top rockling_tcd with eight placements of the port partition tcd_port "
             f"and nine SRAMs. This record counts the routed standard cells of both levels of run "
             f"{arguments.runs} by what they do and by the unit they serve, and splits the sign-off power "
             f"at the workload in the same way.", "",
             "Each level is read from its routed layout (6_final.def) and its synthesized netlist, and the "
             "power from the sign-off power check of that level (power/instances.tsv, the activity "
             "annotation of the workload in activity/activity.tcl, and report.json). The units are those "
             "of the cell report (runs/size.rst), found the same way.", "",
             "Cells", "-----", "",
             "Cells are counted as the specification's estimate counts them, without tap cells, row end "
             "cells, fill and decap, and without the SRAMs and the partitions. A cell that synthesis made "
             "is classed by its master, and a cell that the layout added by its name:", ""]
    rules = [
        ["registers", "synthesized flops and latches (DFF, SDF, DHL, DLL and ASYNC masters), of which SDF "
                      "are the scan flops"],
        ["clock gates", "synthesized ICG cells"],
        ["logic gates", "every other synthesized cell"],
        ["inverters", "synthesized INV cells"],
        ["gates made by repair", "remap*, gate_clone*"],
        ["clock tree cells", "clkbuf*, clkload*, clkinv*, clkgate* (the clock tree and the SRAM clock taps)"],
        ["repair buffers", "rebuffer*, split*, load_slew*, max_length*, max_cap*, wire*, place*"],
        ["hold cells", "hold* (hold repair), ingress_hold* (the top's ingress hold step), "
                       "hold_eco* (the top's hold ECO)"],
        ["input buffers, output buffers", "input*, output*"],
        ["tie cells", "TIEHI and TIELO masters"],
    ]
    lines += size_report.table("How cells are classed", ["class", "rule"], rules)
    table_lines, (port_total, top_total) = cell_table(results)
    lines += table_lines

    port_placed = reports["tcd_port"]["figures"].get("placed_cells")
    top_placed = reports["rockling_tcd"]["figures"].get("placed_cells")
    missing = [f"{level}: the sign-off report has no figure placed_cells"
               for level, value in (("tcd_port", port_placed), ("rockling_tcd", top_placed))
               if value is None]
    if missing:
        fail_all(missing)
    if (port_placed, top_placed) == (port_total, top_total):
        lines.append(f"These totals are the sign-off figures of the run (placed_cells {number(port_placed)} "
                     f"and {number(top_placed)}), so the whole block has {PLACEMENTS} x {number(port_total)} + "
                     f"{number(top_total)} = {number(PLACEMENTS * port_total + top_total)} cells.")
    else:
        lines.append(f"These totals differ from the sign-off figures of the run, placed_cells "
                     f"{number(port_placed)} and {number(top_placed)}.")
    lines.append("")

    unclassified = collections.Counter(name_pattern(name) for cells in (port_cells, top_cells)
                                       for name, cell in cells.items() if cell["class"] == UNCLASSIFIED)
    if unclassified:
        listed = ", ".join(f"{name} {count}" for name, count in unclassified.most_common())
        lines += [f"Cells that no rule classes: {listed}.", ""]
    else:
        lines += ["Every cell of both layouts falls in one of these classes.", ""]

    for level, label in LEVELS:
        drivers = results[level]["clock_drivers"]
        lines.append(f"In the {label.lower()}, the clock pins of the registers and clock gates are driven by "
                     + sentence_list(f"{LABEL.get(key, key)} ({number(count)})"
                                     for key, count in drivers.most_common())
                     + ".")
    lines.append("")

    # Cells that do no logic
    idle = collections.Counter()
    idle_total = 0
    for level, cells in (("tcd_port", port_cells), ("rockling_tcd", top_cells)):
        copies = PLACEMENTS if level == "tcd_port" else 1
        owner = "the partition's" if level == "tcd_port" else "the top's"
        for cell in cells.values():
            if cell["class"] in NO_LOGIC:
                key = f"{LABEL[cell['class']]} of {owner} {cell['unit']}"
                idle[key] += copies
                idle_total += copies
    whole_cells = PLACEMENTS * port_total + top_total
    inverters_to_d = sum((PLACEMENTS if cells is port_cells else 1) for cells in (port_cells, top_cells)
                         for cell in cells.values() if cell["inverter_to_d"])
    lines += [f"Of the {number(whole_cells)} cells of the whole block, {number(idle_total)} "
              f"({percent(idle_total, whole_cells)}%) do no logic: clock tree cells, repair buffers, hold "
              f"cells, input and output buffers and tie cells. The largest groups of them (partition cells "
              f"counted {PLACEMENTS} times) are "
              + sentence_list(f"{name} ({number(count)})" for name, count in idle.most_common(4)) + ". "
              f"A further {number(inverters_to_d)} inverters only drive a register's D input, at once or "
              f"through hold cells and repair buffers.", ""]

    for level, label in LEVELS:
        lines += unit_cell_table(level, label, results[level]["cells"])
    lines.append("Clock tree cells serve no unit and have a row of their own. The column of logic gates "
                 "includes the gates made by repair.")
    lines.append("")

    # Power, whole block
    lines += ["Power", "-----", "",
              f"The sign-off power check reports {top_figure * 1e3:.1f} mW for the top at the workload "
              f"({reports['rockling_tcd']['figures'].get('workload_ns', 0):,.0f} ns, mode func, corner TT). "
              f"It adds the Liberty power of the top's own cells and of its SRAMs from its table, a fixed "
              f"figure for every SRAM (power.macro_mw in the top's limits), and each partition instance at "
              f"the partition's own sign-off figure. The notes of the two power checks read:", ""]
    notes = []
    for level, _ in LEVELS:
        for note in reports[level]["checks"].get("power", {}).get("notes", []):
            if note not in notes:
                notes.append(note)
    lines += [f"* {note}" for note in notes] + [""]
    fixed_each = sram_fixed / max(len(srams), 1)
    lines += size_report.table(f"The sign-off figure from its parts", ["part", "power (mW)"], [
        ["the top's own cells, from the top's table", milliwatts(own)],
        [f"{len(srams)} SRAMs, from the top's table", milliwatts(sram_liberty)],
        [f"{len(srams)} SRAMs at the fixed {fixed_each * 1e3:.1f} mW each", milliwatts(sram_fixed)],
        [f"{len(partitions)} partitions at {port_figure * 1e3:.3f} mW each", milliwatts(partition_power)],
        ["total", milliwatts(parts)],
        ["sign-off figure (report.json)", milliwatts(top_figure)]])

    port_summary = power_class_table("Partition", port_cells)[1]
    top_summary = power_class_table("Top", top_cells)[1]
    sram_clock = sum(top_cells[name]["clock_pins"] for name in srams)
    sram_leakage = sum(top_cells[name]["leakage"] for name in srams)
    split = []
    for name, _ in POWER_ROWS:
        port_value, _, port_leakage = port_summary.get(name, (0.0, None, 0.0))
        top_value, _, top_leakage = top_summary.get(name, (0.0, None, 0.0))
        if name == "unclassified" and not port_value and not top_value:
            continue
        split.append((name, len(partitions) * port_value, top_value, 0.0,
                      len(partitions) * port_leakage + top_leakage))
    split += [("SRAM clock pins (rclk, wclk)", 0.0, 0.0, sram_clock, 0.0),
              ("SRAM, other Liberty power", 0.0, 0.0, sram_liberty - sram_clock, sram_leakage),
              ("SRAM, fixed figure", 0.0, 0.0, sram_fixed, 0.0)]
    body = [[name, milliwatts(ports), milliwatts(top), milliwatts(memories), milliwatts(ports + top + memories),
             milliwatts(leakage), percent(ports + top + memories, top_figure)]
            for name, ports, top, memories, leakage in split]
    body.append(["total", milliwatts(partition_power), milliwatts(own), milliwatts(sram_liberty + sram_fixed),
                 milliwatts(parts), milliwatts(sum(row[4] for row in split)), "100.0"])
    lines += size_report.table(f"Sign-off power of the whole block by class",
                               ["class", f"{len(partitions)} partitions (mW)", "top's own cells (mW)",
                                "SRAMs (mW)", "whole block (mW)", "of which leakage (mW)", "share (%)"], body)

    ranked = sorted(split, key=lambda row: -(row[1] + row[2] + row[3]))
    clock_network = sum(row[1] + row[2] + row[3] for row in split
                        if row[0] in ("clock tree", "clock gates", "register clock pins (estimate)",
                                      "SRAM clock pins (rclk, wclk)"))
    core_density = top_activity.get("", {}).get("core_clk", (None, None))[0]
    free_running = all(top_activity[name][pin][0] == core_density for name in srams for pin in ("rclk", "wclk"))
    largest_classes = sentence_list(f"{class_phrase(row[0])} ({(row[1] + row[2] + row[3]) * 1e3:.2f} mW)"
                                    for row in ranked[:4])
    lines += [f"In the power tables, the logic gates include the gates made by repair and the tie cells. "
              f"The largest classes of the whole block are {largest_classes}. "
              f"The SRAMs take {(sram_fixed + sram_liberty) * 1e3:.2f} mW in all "
              f"({percent(sram_fixed + sram_liberty, top_figure)}%), and "
              f"{percent(sram_clock, sram_liberty)}% of their Liberty power is the internal power of their "
              f"clock pins"
              + (", which toggle with core_clk in every cycle whether or not the SRAM is read or written"
                 if free_running else "")
              + f". Counted with these pins, the clock network (clock tree cells, clock gates and the clock "
              f"pins of registers and SRAMs) takes {clock_network * 1e3:.2f} mW "
              f"({percent(clock_network, top_figure)}%). Leakage is "
              f"{sum(row[4] for row in split) * 1e3:.2f} mW, {sram_leakage * 1e3:.2f} mW of it in the SRAMs.", ""]

    # SRAMs
    body = []
    for name in srams:
        cell = top_cells[name]
        pins = top_activity[name]
        body.append([name, f"{pins['ren_in'][1]:.3f}", f"{pins['wen_in'][1]:.3f}", milliwatts(cell["clock_pins"]),
                     milliwatts(cell["internal"] + cell["switching"] - cell["clock_pins"]),
                     milliwatts(cell["leakage"]),
                     milliwatts(total_power(cell)), f"{macro_mw.get(cell['master'], 0.0):.3f}",
                     milliwatts(total_power(cell) + macro_mw.get(cell["master"], 0.0) * 1e-3)])
    body.append(["total", "", "", milliwatts(sram_clock), milliwatts(sram_liberty - sram_clock - sram_leakage),
                 milliwatts(sram_leakage), milliwatts(sram_liberty), f"{sram_fixed * 1e3:.3f}",
                 milliwatts(sram_liberty + sram_fixed)])
    lines += ["SRAMs", "~~~~~", "",
              "The duty of ren_in and wen_in is their static probability in the workload's activity. The "
              "clock pins' internal power is the Liberty energy of rclk and wclk at every edge that the "
              "activity gives them.", ""]
    lines += size_report.table("SRAM power at the workload", ["SRAM", "ren_in duty", "wen_in duty",
                               "rclk and wclk internal (mW)", "other dynamic (mW)", "leakage (mW)",
                               "Liberty total (mW)", "fixed figure (mW)", "counted (mW)"], body)

    # Each level by class and unit
    for level, label in LEVELS:
        cells = results[level]["cells"]
        heading = f"{label} ({level})"
        lines += [heading, "~" * len(heading), ""]
        class_lines, summary, whole = power_class_table(label, cells)
        unit_lines, unit_summary = power_unit_table(level, label, cells)
        ranked = sorted(summary.items(), key=lambda item: -item[1][0])
        first, second = ranked[0], ranked[1]
        clock_network = sum(summary[name][0] for name in ("clock tree", "clock gates",
                                                           "register clock pins (estimate)"))
        units_ranked = sorted(unit_summary.items(), key=lambda item: -item[1][0])
        lines += [f"The {label.lower()}'s own cells take {whole * 1e3:.3f} mW. The largest class is "
                  f"{class_phrase(first[0])}, with {first[1][0] * 1e3:.3f} mW ({percent(first[1][0], whole)}%), "
                  f"mostly in {sentence_list(name for name, _ in first[1][1].most_common(2))}, followed by "
                  f"{class_phrase(second[0])} "
                  f"with {second[1][0] * 1e3:.3f} mW ({percent(second[1][0], whole)}%). The clock network "
                  f"(clock tree cells, clock gates and the registers' clock pins) takes "
                  f"{clock_network * 1e3:.3f} mW ({percent(clock_network, whole)}%). By unit, "
                  f"{sentence_list(f'{unit} ({value[0] * 1e3:.3f} mW)' for unit, value in units_ranked[:3])} "
                  f"carry the most.", ""]
        lines += class_lines + unit_lines + group_table(label, cells)
        if level == "rockling_tcd":
            lines.append("The SRAMs are left out of these tables. Their power is given above.")
            lines.append("")

    # Clock pin estimate
    body = []
    for level, label in LEVELS:
        ratios = quiet_registers(results[level]["cells"], activities[level], models)
        if ratios:
            body.append([label, number(len(ratios)), f"{100 * ratios[len(ratios) // 2]:.1f}",
                         f"{100 * ratios[0]:.1f} to {100 * ratios[-1]:.1f}"])
        else:
            body.append([label, "0", "", ""])
    lines += ["Clock pins", "~~~~~~~~~~", "",
              "The power table gives each cell's internal power as one figure, so the clock pins' share is "
              "estimated from Liberty (TT) as the mean of the rise and fall energy of every internal power "
              "group of the clock pin, weighted by the chance that its condition holds and multiplied by "
              "the pin's toggle rate in the activity. "
              f"The slew at the pin is not in the table, so the energy is read at {CLOCK_PIN_SLEW_PS:.0f} ps. "
              "Registers whose data, scan and output pins never toggle in the workload show how close the "
              "estimate comes, since the table's internal power of such a register is that of its clock pin "
              "alone:", ""]
    lines += size_report.table("Clock pin estimate on registers whose other pins never toggle",
                               ["level", "registers", "median estimate over table (%)", "range (%)"], body)
    lines += ["The switching power of the clock nets counts to the cells that drive them, the clock tree "
              "cells and the clock gates. Glitch power is not in the figures, and the SRAM figures rest on "
              "the macro's Liberty model and the fixed figure, so they are estimates.", ""]

    with open(arguments.output, "w") as document:
        document.write("\n".join(lines).rstrip() + "\n")
    print(f"breakdown: {number(port_total)} partition cells, {number(top_total)} top cells, "
          f"{top_figure * 1e3:.1f} mW from its parts")


if __name__ == "__main__":
    main()
