#!/usr/bin/env python3
"""Table of the ECO's change by unit, from the 1.0 and ECO DEFs and the patch stage's reports.

Logic cells count in the unit of their name; synthesis names cells at the top level where no module owns them.
Unnamed buffers and cells of the router count in the unit of the first named cell that they drive.
"""
import collections
import re
import sys

OUTPUTS = {"Y", "QN", "H", "L", "GCLK", "CON", "SN"}
PHYSICAL = re.compile(r"^(FILLER|TAPCELL|DECAP)")


def fail(message):
    print(f"report_eco_units: FAIL {message}")
    sys.exit(1)


def unit_of(name):
    match = re.match(r"(u_[^.]+)\.", name)
    return match.group(1) if match else None


def read_def(path):
    components = {}
    nets = {}
    routes = {}
    section = None
    name = None
    try:
        lines = open(path)
    except OSError as error:
        fail(f"no file {path}: {error.strerror}")
    for line in lines:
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
            match = re.match(r"\s*-\s+(\S+)\s+(\S+)", line)
            if match and not PHYSICAL.match(match.group(2)):
                components[match.group(1).replace("\\", "")] = match.group(2)
        elif section == "nets":
            match = re.match(r"\s*-\s+(\S+)", line)
            if match:
                name = match.group(1).replace("\\", "")
                nets[name] = []
                routes[name] = []
                line = line[match.end():]
            if name is None:
                continue
            nets[name] += [(cell.replace("\\", ""), pin) for cell, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", line)]
            if re.search(r"\b(ROUTED|NEW)\b", line) or routes[name]:
                routes[name].append(line.strip())
            if line.rstrip().endswith(";"):
                name = None
    if not components or not nets:
        fail(f"no components or nets in {path}")
    return components, nets, routes


def cell_unit(cell, drives, nets, depth=0):
    """A cell's own unit, or for an unnamed buffer or gate the unit of the first named cell that it drives."""
    unit = unit_of(cell)
    if unit or depth > 40:
        return unit or "top"
    for net in drives.get(cell, []):
        for load, pin in nets[net]:
            if load == cell or pin in OUTPUTS:
                continue
            if load == "PIN":
                return "top"
            found = cell_unit(load, drives, nets, depth + 1)
            if found != "top":
                return found
    return "top"


def section_names(path, title):
    names = []
    inside = False
    try:
        lines = open(path)
    except OSError as error:
        fail(f"no file {path}: {error.strerror}")
    for line in lines:
        if not line.startswith("  "):
            inside = line.strip() == title
            continue
        if inside:
            names.append(line.split()[0])
    return names


def main():
    if len(sys.argv) != 5:
        fail("usage: report_eco_units.py START_DEF FINAL_DEF CHANGES_REPORT CELLS_REPORT")
    start_def, final_def, changes_report, cells_report = sys.argv[1:]
    start, start_nets, start_routes = read_def(start_def)
    final, final_nets, final_routes = read_def(final_def)

    drives = collections.defaultdict(list)
    for net, pins in final_nets.items():
        for cell, pin in pins:
            if pin in OUTPUTS:
                drives[cell].append(net)

    # Changed compare points, by the unit of the point
    points = collections.Counter()
    differs = collections.Counter()
    point_lines = 0
    for line in open(changes_report):
        match = re.match(r"^  (differs|unproved) (register|pin|output) \{?([^ }]+)", line)
        if match:
            point_lines += 1
            points[unit_of(match.group(3)) or "top"] += 1
            if match.group(1) == "differs":
                differs[unit_of(match.group(3)) or "top"] += 1
    if not point_lines:
        fail(f"no changed compare points in {changes_report}")
    held = collections.Counter(unit_of(name) or "top" for name in section_names(cells_report,
                                                                              "registers held in front of their old data input"))

    # Cells added, by kind: logic of the patch, and buffers of the electrical repair and the timing rounds
    added = collections.Counter()
    for cell, master in final.items():
        if cell in start:
            continue
        unit = cell_unit(cell, drives, final_nets)
        if re.search(r"(^|\.)eco1_\d+$", cell) or master.startswith("SDFH"):
            unit = unit_of(cell) or "top"
            kind = "logic"
        elif cell.startswith("load_slew"):
            kind = "repair"
        else:
            kind = "timing"
        added[(unit, kind)] += 1
    start_drives = collections.defaultdict(list)
    for net, pins in start_nets.items():
        for cell, pin in pins:
            if pin in OUTPUTS:
                start_drives[cell].append(net)
    removed = collections.Counter(cell_unit(cell, start_drives, start_nets) for cell in start if cell not in final)
    resized = collections.Counter(cell_unit(cell, drives, final_nets) for cell in start
                                  if cell in final and start[cell] != final[cell])

    # Nets whose pins or wires changed, by the unit of their driver
    rerouted = collections.Counter()
    for net, pins in final_nets.items():
        if net in start_nets and sorted(start_nets[net]) == sorted(pins) and start_routes.get(net) == final_routes[net]:
            continue
        driver = next((cell for cell, pin in pins if pin in OUTPUTS), None)
        rerouted[cell_unit(driver, drives, final_nets) if driver else "top"] += 1

    units = sorted(set(points) | {unit for unit, _ in added} | set(removed) | set(rerouted))
    header = ("unit", "points changed", "seen to differ", "held registers", "logic added", "repair buffers", "timing cells",
              "removed", "resized", "nets rerouted")
    rows = [header]
    for unit in units:
        rows.append((unit, points[unit], differs[unit], held[unit], added[(unit, "logic")], added[(unit, "repair")],
                     added[(unit, "timing")], removed[unit], resized[unit], rerouted[unit]))
    rows.append(("total", sum(points.values()), sum(differs.values()), sum(held.values()),
                 sum(v for (u, k), v in added.items() if k == "logic"),
                 sum(v for (u, k), v in added.items() if k == "repair"),
                 sum(v for (u, k), v in added.items() if k == "timing"),
                 sum(removed.values()), sum(resized.values()), sum(rerouted.values())))
    widths = [max(len(str(row[i])) for row in rows) for i in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    print(rule)
    for index, row in enumerate(rows):
        print(" ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
        if index == 0 or index == len(rows) - 2:
            print(rule)
    print(rule)


main()
