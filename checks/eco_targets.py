#!/usr/bin/env python3
"""Targets of functional ECO 1: the size of the change at each level and release 1.4's margins."""

import argparse
import json
import re
import sys

# Size of the change at each level
CHANGED_CELLS_MAX = 30
REROUTED_SHARE_MAX = 0.01

# Release 1.4 (run clean-7) and how far each figure may move
ALLOWANCE_PS = 2.0
POWER_MW = 99.5
POWER_ALLOWANCE_MW = 0.5
RELEASE_14 = [
    # name, figure, better when
    ("partition setup", 28.8, "higher"),
    ("partition hold", 7.5, "higher"),
    ("top setup", 14.2, "higher"),
    ("top hold", 4.9, "higher"),
    ("core_clk OCV skew, slow", 89.5, "lower"),
    ("lane margin, partition pins, slow", 14.3, "higher"),
    ("lane margin, partition pins, fast", 32.0, "higher"),
    ("lane margin, top pins, slow", 9.4, "higher"),
    ("lane margin, top pins, fast", 30.5, "higher"),
]
FROZEN_KEPT = ["ports", "pins", "pin_order", "outline", "clock_tree"]


class Refused(Exception):
    pass


def read_report(level, path):
    try:
        with open(path) as handle:
            return json.load(handle)
    except (OSError, ValueError) as error:
        raise Refused(f"{level}: cannot read {path}: {error}")


def figure(level, report, path, name):
    figures = report.get("figures", {})
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise Refused(f"{level}: {path} has no figure {name}")
    return float(figures[name])


def frozen_items(level, report, path):
    try:
        items = report["checks"]["frozen"]["items"]
    except (KeyError, TypeError):
        raise Refused(f"{level}: {path} has no frozen check")
    return {item["name"]: item["status"] for item in items}


def def_nets(level, path):
    try:
        with open(path) as handle:
            for line in handle:
                match = re.match(r"^NETS (\d+) ;", line)
                if match:
                    return int(match.group(1))
    except OSError as error:
        raise Refused(f"{level}: cannot read {path}: {error}")
    raise Refused(f"{level}: {path} has no NETS section")


def ocv_skew(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")
    block = re.search(r"^Clock tree, mode func, corner slow \(ps\)\n(.*?)^CLOCK (PASS|FAIL)$",
                      text, re.S | re.M)
    if not block:
        raise Refused(f"{path} has no functional slow-corner section")
    row = re.search(r"^core_clk\s+\d+\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s", block.group(1), re.M)
    if not row:
        raise Refused(f"{path} has no core_clk row in its functional slow-corner section")
    return float(row.group(3))


def lane_margins(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Refused(f"cannot read {path}: {error}")
    result = re.search(r"^Result\n-+\n(.*?)\n\n", text, re.S | re.M)
    if not result:
        raise Refused(f"{path} has no Result section")
    words = " ".join(result.group(1).split())
    margins = {}
    for corner, level, value in re.findall(
            r"At the (slow|fast) corner every lane at the (partition|top)'s pins is inside the "
            r"window, with at least (-?[\d.]+) ps of margin", words):
        margins[(level, corner)] = float(value)
    for level in ("partition", "top"):
        for corner in ("slow", "fast"):
            if (level, corner) not in margins:
                raise Refused(f"{path} does not put every lane at the {level}'s pins inside the "
                              f"window at the {corner} corner")
    return margins


def change_rows(level, report_path, def_path):
    report = read_report(level, report_path)
    added = figure(level, report, report_path, "cells_added")
    removed = figure(level, report, report_path, "cells_removed")
    resized = figure(level, report, report_path, "cells_resized")
    moved = figure(level, report, report_path, "cells_moved")
    rerouted = figure(level, report, report_path, "nets_rerouted")
    items = frozen_items(level, report, report_path)
    nets = def_nets(level, def_path)
    changed = added + removed + resized
    rows = [
        (f"{level}: cells added, removed or resized", f"{changed:.0f}",
         f"at most {CHANGED_CELLS_MAX}", changed <= CHANGED_CELLS_MAX),
        (f"{level}: start cells moved", f"{moved:.0f}", "none", moved == 0),
        (f"{level}: nets rerouted", f"{rerouted:.0f} of {nets:,}",
         f"under {100 * REROUTED_SHARE_MAX:.0f}% ({REROUTED_SHARE_MAX * nets:.0f})",
         rerouted < REROUTED_SHARE_MAX * nets),
    ]
    for name in FROZEN_KEPT:
        if name not in items:
            raise Refused(f"{level}: the frozen check of {report_path} has no item {name}")
        rows.append((f"{level}: frozen {name}", items[name], "pass", items[name] == "pass"))
    return report, rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--port-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--lane-table", required=True)
    options = parser.parse_args()

    try:
        port, rows = change_rows("tcd_port", options.port_report, options.port_def)
        top, top_rows = change_rows("rockling_tcd", options.top_report, options.top_def)
        rows += top_rows
        power = figure("rockling_tcd", top, options.top_report, "power_mw")
        measured = {
            "partition setup": 1000 * figure("tcd_port", port, options.port_report, "setup_slack_ns"),
            "partition hold": 1000 * figure("tcd_port", port, options.port_report, "hold_slack_ns"),
            "top setup": 1000 * figure("rockling_tcd", top, options.top_report, "setup_slack_ns"),
            "top hold": 1000 * figure("rockling_tcd", top, options.top_report, "hold_slack_ns"),
            "core_clk OCV skew, slow": ocv_skew(options.clock_tree),
        }
        lanes = lane_margins(options.lane_table)
    except Refused as error:
        print(f"FAIL {error}")
        print("ECO FAIL")
        return 1
    for level in ("partition", "top"):
        for corner in ("slow", "fast"):
            measured[f"lane margin, {level} pins, {corner}"] = lanes[(level, corner)]

    rows.append(("power at the workload (mW)", f"{power:.1f}",
                 f"{POWER_MW - POWER_ALLOWANCE_MW:.1f} to {POWER_MW + POWER_ALLOWANCE_MW:.1f}",
                 abs(power - POWER_MW) <= POWER_ALLOWANCE_MW))
    for name, release, better in RELEASE_14:
        value = measured[name]
        if better == "higher":
            bound = release - ALLOWANCE_PS
            met = value >= bound
            text = f"at least {bound:.1f} ({release:.1f} in 1.4)"
        else:
            bound = release + ALLOWANCE_PS
            met = value <= bound
            text = f"at most {bound:.1f} ({release:.1f} in 1.4)"
        rows.append((name + " (ps)", f"{value:.1f}", text, met))

    print("Functional ECO 1 targets")
    print(f"{'target':44} {'measured':>14}  {'bound':28} verdict")
    for name, value, bound, met in rows:
        print(f"{name:44} {value:>14}  {bound:28} {'met' if met else 'MISSED'}")
    missed = [name for name, _, _, met in rows if not met]
    if missed:
        print("missed: " + "; ".join(missed))
        print("ECO FAIL")
        return 1
    print("ECO PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
