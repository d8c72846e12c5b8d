#!/usr/bin/env python3
import argparse
import os
import re
import sys

# report, path type and title of each table
SELECTIONS = [
    ("func", "SS", "setup.rpt", "max", "Worst setup paths, functional mode at SS"),
    ("func", "FF", "hold.rpt", "min", "Worst hold paths, functional mode at FF"),
    ("shift", "FF", "hold.rpt", "min", "Worst hold paths, scan shift at FF"),
]

# What limits a path, judged from its start and end points, first match wins:
#   scan path   from a scan_in port, to a scan_out port, or into a scan flop's SI or SE pin
#   crossing    launched and captured by different clocks
#   SRAM read   starts at an SRAM macro (the u_macro instance of a wrapper)
#   port        starts at an input port or ends at an output port
#   accumulator starts and ends inside u_accum (lanes, forwarding and write-back)
#   filter      starts or ends inside u_dup_filter
#   other       anything else
RULES = [
    ("scan path", lambda path: path["start"].startswith("scan_in") or path["end"].startswith("scan_out")
        or path["end_pin"].rsplit("/", 1)[-1] in ("SI", "SE")),
    ("crossing", lambda path: path["launch"] and path["capture"] and path["launch"] != path["capture"]),
    ("SRAM read", lambda path: path["start"].endswith(".u_macro")),
    ("port", lambda path: path["start_kind"] == "input port" or path["end_kind"] == "output port"),
    ("accumulator read-add-write", lambda path: unit_instance(path["start"]) == "u_accum"
        and unit_instance(path["end"]) == "u_accum"),
    ("filter match", lambda path: "u_dup_filter" in (unit_instance(path["start"]), unit_instance(path["end"]))),
]

POINT = re.compile(r"^\s*(?:\d+\s+)?(?:-?[\d.]+\s+)*[\^v]\s+(\S+)\s+\(([^)]*)\)\s*$")
SLACK = re.compile(r"^\s*(-?\d+(?:\.\d+)?)\s+slack \((MET|VIOLATED)\)\s*$")
CLOCKED = re.compile(r"\((.*?)(?: clocked by (\S+?))?\)\s*$")
NOISE = re.compile(r"^\[(WARNING|INFO) [A-Z]+-\d+\]")
ROW = re.compile(r"^\s*(?:-?[\d.]+\s+)+\S.*$|^\s*\(.*\)\s*$|^-+$|^Fanout\s+Cap\s+Slew\s+Delay\s+Time\s+Description$|^\s*$")


class ReportError(Exception):
    pass


def unit_instance(name):
    first = name.split("/")[0].split(".")[0]
    return first if first.startswith("u_") else ""


def read_units(top):
    text = open(top).read()
    text = re.sub(r"//.*", "", text)
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    found = re.findall(r"^\s*(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\)\s*)?(u_\w+)\s*\(", text, flags=re.M)
    if not found:
        raise ReportError(f"{top} names no unit instances")
    return {instance: module for module, instance in found}


def end_of(lines, index, label):
    # the point's name is on the label line, its kind and clock in parentheses on the same or the next line
    text = lines[index][len(label):].strip()
    if "(" not in text and index + 1 < len(lines):
        text += " " + lines[index + 1].strip()
    match = re.match(r"^(\S+)\s*(.*)$", text)
    if not match:
        raise ReportError(f"line {index + 1}: no name after {label}")
    name, rest = match.groups()
    kind, clock = "", ""
    described = CLOCKED.search(rest)
    if described:
        kind = re.sub(r"^rising |^falling ", "", described.group(1))
        kind = "input port" if kind.startswith("input port") else "output port" if kind.startswith("output port") else kind
        clock = described.group(2) or ""
    return name, kind, clock


def parse_report(path):
    if not os.path.exists(path):
        raise ReportError(f"{path} does not exist")
    lines = open(path).read().split("\n")
    paths = []
    current = None
    for index, line in enumerate(lines):
        if line.startswith("Startpoint:"):
            if current is not None:
                raise ReportError(f"{path}:{index + 1}: a path starts before the last one has a slack")
            current = {"points": []}
            current["start"], current["start_kind"], current["launch"] = end_of(lines, index, "Startpoint:")
        elif current is None:
            if line.strip() and not NOISE.match(line):
                raise ReportError(f"{path}:{index + 1}: unparsed line outside a path: {line.strip()}")
        elif line.startswith("Endpoint:"):
            current["end"], current["end_kind"], current["capture"] = end_of(lines, index, "Endpoint:")
        elif line.startswith("Path Group:"):
            current["group"] = line.split(":", 1)[1].strip()
        elif line.startswith("Path Type:"):
            current["type"] = line.split(":", 1)[1].strip()
        elif "data arrival time" in line and "end_pin" not in current:
            if not current["points"]:
                raise ReportError(f"{path}:{index + 1}: data arrival without a path")
            current["end_pin"] = current["points"][-1]
        elif SLACK.match(line):
            current["slack"] = float(SLACK.match(line).group(1))
            missing = [key for key in ("end", "group", "type", "end_pin") if key not in current]
            if missing:
                raise ReportError(f"{path}:{index + 1}: path without {', '.join(missing)}")
            del current["points"]
            paths.append(current)
            current = None
        elif POINT.match(line):
            current["points"].append(POINT.match(line).group(1))
        elif not ROW.match(line):
            raise ReportError(f"{path}:{index + 1}: unparsed line in a path: {line.strip()}")
    if current is not None:
        raise ReportError(f"{path}: the last path has no slack, so the report is cut short")
    if not paths:
        raise ReportError(f"{path} holds no paths")
    return paths


def classify(path):
    for name, test in RULES:
        if test(path):
            return name
    return "other"


def unit_of(name, units):
    instance = unit_instance(name)
    if instance:
        if instance not in units:
            raise ReportError(f"{name} lies in {instance}, which the top module does not instantiate")
        return units[instance]
    return "port" if "/" not in name and "." not in name else "cavally_egr"


def select(paths, count, report):
    seen = set()
    chosen = []
    for path in sorted(paths, key=lambda path: path["slack"]):
        key = (path["start"], path["end"])
        if key not in seen:
            seen.add(key)
            chosen.append(path)
    if len(chosen) < count:
        # The timer lists up to the asked number of endpoints in each group, so a short list in every group means
        # the design has no more endpoints there, and a full group with repeated paths means a faulty report.
        per_group = {}
        for path in paths:
            per_group.setdefault(path["group"], []).append(path)
        if any(len(group) >= count for group in per_group.values()) or len(seen) < len(paths):
            raise ReportError(f"{report} holds only {len(chosen)} distinct paths, fewer than {count}")
        print(f"{report} holds only {len(chosen)} endpoints, so its table is shorter than {count} rows.\n")
    return chosen[:count]


def rst_table(title, rows):
    out = [f".. list-table:: {title}", "   :header-rows: 1", ""]
    header = ["slack (ns)", "start point", "end point", "RTL unit", "limited by"]
    for row in [header] + rows:
        out.append(f"   * - {row[0]}")
        out += [f"     - {cell}" for cell in row[1:]]
    return "\n".join(out)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", help="the sign-off command's output folder, which holds timing/MODE/CORNER")
    parser.add_argument("--top", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "cavally_egr.sv"))
    parser.add_argument("--count", type=int, default=5)
    arguments = parser.parse_args()

    try:
        units = read_units(arguments.top)
        tables = []
        for mode, corner, name, kind, title in SELECTIONS:
            report = os.path.join(arguments.reports, "timing", mode, corner, name)
            paths = parse_report(report)
            wrong = [path for path in paths if path["type"] != kind]
            if wrong:
                raise ReportError(f"{report} holds {wrong[0]['type']} paths where {kind} paths belong")
            rows = []
            for path in select(paths, arguments.count, report):
                start_unit = unit_of(path["start"], units)
                end_unit = unit_of(path["end"], units)
                unit = start_unit if start_unit == end_unit else f"{start_unit} to {end_unit}"
                rows.append([f"{path['slack']:.4f}", f"``{path['start']}``", f"``{path['end_pin']}``", unit, classify(path)])
            tables.append(rst_table(title, rows))
    except (ReportError, OSError) as error:
        sys.exit(f"worst_paths: {error}")
    print("\n\n".join(tables))


if __name__ == "__main__":
    main()
