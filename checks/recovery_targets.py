#!/usr/bin/env python3
"""Release 1.4 targets: routed cells, power at the workload and the margins of release 1.3."""

import argparse
import json
import re
import sys

# Release 1.3 (run clean-6) and how far each figure may move
CELLS_MAX = 240000
POWER_MAX_MW = 116.0
ALLOWANCE_PS = 2.0
RELEASE_13 = [
    # name, figure, better when
    ("partition setup", 27.1, "higher"),
    ("partition hold", 7.8, "higher"),
    ("top setup", 12.4, "higher"),
    ("top hold", 5.7, "higher"),
    ("core_clk OCV skew, slow", 93.8, "lower"),
    ("lane margin, partition pins, slow", 12.6, "higher"),
    ("lane margin, partition pins, fast", 30.6, "higher"),
    ("lane margin, top pins, slow", 5.2, "higher"),
    ("lane margin, top pins, fast", 28.4, "higher"),
]
COPIES = 8


class Refused(Exception):
    pass


def figure(report, path, name):
    try:
        with open(path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        raise Refused(f"{report}: cannot read the figures of {path}: {error}")
    if name not in figures or not isinstance(figures[name], (int, float)):
        raise Refused(f"{report}: {path} has no figure {name}")
    return float(figures[name])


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
                raise Refused(f"{path} gives no margin for every lane at the {level}'s pins "
                              f"at the {corner} corner")
    return margins


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--port-report", required=True)
    parser.add_argument("--top-report", required=True)
    parser.add_argument("--clock-tree", required=True)
    parser.add_argument("--lane-table", required=True)
    options = parser.parse_args()

    try:
        port_cells = figure("tcd_port", options.port_report, "placed_cells")
        top_cells = figure("rockling_tcd", options.top_report, "placed_cells")
        power = figure("rockling_tcd", options.top_report, "power_mw")
        measured = {
            "partition setup": 1000 * figure("tcd_port", options.port_report, "setup_slack_ns"),
            "partition hold": 1000 * figure("tcd_port", options.port_report, "hold_slack_ns"),
            "top setup": 1000 * figure("rockling_tcd", options.top_report, "setup_slack_ns"),
            "top hold": 1000 * figure("rockling_tcd", options.top_report, "hold_slack_ns"),
            "core_clk OCV skew, slow": ocv_skew(options.clock_tree),
        }
        lanes = lane_margins(options.lane_table)
    except Refused as error:
        print(f"FAIL {error}")
        print("RECOVERY FAIL")
        return 1
    for level, label in (("partition", "partition"), ("top", "top")):
        for corner in ("slow", "fast"):
            measured[f"lane margin, {label} pins, {corner}"] = lanes[(level, corner)]

    rows = []
    cells = COPIES * port_cells + top_cells
    rows.append(("routed cells, 8 x partition + top", f"{cells:,.0f}",
                 f"at most {CELLS_MAX:,}", cells <= CELLS_MAX))
    rows.append(("power at the workload (mW)", f"{power:.1f}", f"at most {POWER_MAX_MW:.1f}",
                 power <= POWER_MAX_MW))
    for name, release, better in RELEASE_13:
        value = measured[name]
        if better == "higher":
            bound = release - ALLOWANCE_PS
            met = value >= bound
            text = f"at least {bound:.1f} ({release:.1f} in 1.3)"
        else:
            bound = release + ALLOWANCE_PS
            met = value <= bound
            text = f"at most {bound:.1f} ({release:.1f} in 1.3)"
        rows.append((name + " (ps)", f"{value:.1f}", text, met))

    print("Release 1.4 targets")
    print(f"{'target':44} {'measured':>10}  {'bound':32} verdict")
    for name, value, bound, met in rows:
        print(f"{name:44} {value:>10}  {bound:32} {'met' if met else 'MISSED'}")
    missed = [name for name, _, _, met in rows if not met]
    if missed:
        print("missed: " + "; ".join(missed))
        print("RECOVERY FAIL")
        return 1
    print("RECOVERY PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
