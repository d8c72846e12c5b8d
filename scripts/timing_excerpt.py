#!/usr/bin/env python3
import argparse
import hashlib
import os
import sys

MODES = ["func", "shift"]
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["core_clk", "fabric_clk"]
PORT_GROUPS = ["north", "south", "west"]


def fail(message):
    sys.exit(f"timing_excerpt: {message}")


def read_summary(path):
    if not os.path.exists(path):
        fail(f"{path} does not exist")
    rows = {}
    with open(path) as summary:
        for number, line in enumerate(summary, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] not in ("session", "annotation", "group", "endpoints", "registers", "pair", "port", "delay", "latency"):
                fail(f"{path}:{number}: unparsed line")
            rows.setdefault(fields[0], []).append(fields[1:])
    for kind in ("session", "annotation", "group", "endpoints", "registers", "port", "delay", "latency"):
        if kind not in rows:
            fail(f"{path} has no {kind} rows")
    return rows


def group_row(rows, side, group, path):
    for fields in rows["group"]:
        if fields[0] == side and fields[1] == group:
            return fields[2:5]
    if group in CLOCKS:
        fail(f"{path} has no {side} paths of {group}")
    return ["-", "-", "-"]


def table(header, lines):
    widths = [max(len(str(row[index])) for row in [header] + lines) for index in range(len(header))]
    text = ["  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip()]
    text.append("  ".join("-" * width for width in widths))
    text += ["  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip() for row in lines]
    return text


def number(text, digits=2):
    return text if text == "-" else f"{float(text):.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--commit", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--spef", required=True)
    parser.add_argument("--target", required=True)
    parser.add_argument("folder")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.layout):
        fail(f"{arguments.layout} does not exist")
    digest = hashlib.sha256()
    with open(arguments.layout, "rb") as layout:
        for block in iter(lambda: layout.read(1 << 20), b""):
            digest.update(block)
    parasitics = arguments.spef or "extracted in each session"

    out = [
        f"Written by scripts/timing_excerpt.py from the reports of '{arguments.target}' at commit {arguments.commit}, "
        f"on the layout {arguments.layout} (sha256 {digest.hexdigest()[:16]}) with parasitics {parasitics}.",
        "",
        "Times are in ps. WNS is the worst slack, also where it is positive. TNS and count cover failing endpoints only.",
        "Latency is the insertion delay at the flops' clock pins, midway between early and late arrival (min/mean/max),",
        "and skew is its spread. Each port group has the SDC's largest input and output delay and the worst slack at",
        "its ports. The west group holds the AHB ports, resets and scan, so its input setup slack can be that of the",
        "max-delay bound on the resets and scan inputs in the functional mode.",
    ]

    for mode in MODES:
        clock_lines = []
        port_lines = []
        notes = []
        for corner in CORNERS:
            path = os.path.join(arguments.folder, mode, corner, "summary.tsv")
            rows = read_summary(path)
            session = rows["session"][0]
            if session[0] != mode or session[1] != corner:
                fail(f"{mode}/{corner} holds the reports of {session[0]} {session[1]}")
            latency = {fields[0]: fields[1:] for fields in rows["latency"]}
            for clock in CLOCKS:
                setup = group_row(rows, "max", clock, path)
                hold = group_row(rows, "min", clock, path)
                if clock not in latency:
                    fail(f"{path} has no latency of {clock}")
                flops, least, mean, most, skew = latency[clock][:5]
                clock_lines.append([corner, clock, number(setup[0]), number(setup[1]), setup[2],
                                    number(hold[0]), number(hold[1]), hold[2],
                                    f"{number(least, 1)}/{number(mean, 1)}/{number(most, 1)}", number(skew, 1), flops])
            setup = group_row(rows, "max", "path delay", path)
            endpoints = {fields[0]: fields[1] for fields in rows["endpoints"]}
            registers, unclocked = rows["registers"][0][:2]
            notes.append(f"{corner}: {endpoints.get('max', '-')} setup and {endpoints.get('min', '-')} hold endpoints timed, "
                         f"{unclocked} of {registers} register clock pins reached by no clock, "
                         f"max-delay paths at worst {number(setup[0])} ps, {rows['annotation'][0][0]} drivers without parasitics")
            ports = {(fields[0], fields[1], fields[2]): fields[3] for fields in rows["port"]}
            delays = {}
            for fields in rows["delay"]:
                if fields[2] == "max":
                    delays.setdefault((fields[0], fields[1]), set()).add(f"{float(fields[5]):.0f}")
            for group in PORT_GROUPS:
                budget = "/".join("+".join(sorted(delays.get((group, direction), {"-"}))) for direction in ("input", "output"))
                port_lines.append([corner, group, budget,
                                   number(ports.get((group, "input", "max"), "-")), number(ports.get((group, "input", "min"), "-")),
                                   number(ports.get((group, "output", "max"), "-")), number(ports.get((group, "output", "min"), "-"))])
        out += ["", f"Mode {mode}", ""]
        out += table(["corner", "clock", "setup WNS", "TNS", "count", "hold WNS", "TNS", "count", "latency", "skew", "flops"],
                     clock_lines)
        out += [""] + notes + [""]
        out += table(["corner", "ports", "delay in/out", "input setup", "input hold", "output setup", "output hold"], port_lines)
    print("\n".join(out))


if __name__ == "__main__":
    main()
