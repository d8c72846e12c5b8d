#!/usr/bin/env python3
"""Histogram of endpoint setup slacks written by endpoint_slacks.tcl, with the failing endpoints by unit."""
import argparse
import collections
import re
import sys


def read_slacks(path):
    title, rows = "", []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#"):
                title = line[1:].strip()
                continue
            fields = line.split()
            if len(fields) != 3:
                sys.exit(f"slack_histogram: {path}:{number}: cannot read '{line.rstrip()}'")
            rows.append((float(fields[0]), fields[1], fields[2]))
    if not rows:
        sys.exit(f"slack_histogram: {path} holds no endpoint")

    # an endpoint timed in several path groups counts once, at its worst
    worst = {}
    for row in rows:
        if row[1] not in worst or row[0] < worst[row[1]][0]:
            worst[row[1]] = row
    return title, list(worst.values())


def unit_of(pin):
    name = pin.replace("\\", "")
    match = re.match(r"(u_[a-z_]+)", name)
    return match.group(1) if match else "ports"


def compare(path, other_path):
    title, rows = read_slacks(path)
    other_title, other_rows = read_slacks(other_path)
    other = {end: slack for slack, end, _ in other_rows}
    missing = [end for _, end, _ in rows if end not in other]
    if missing:
        sys.exit(f"slack_histogram: {len(missing)} endpoints of {path} are not in {other_path}, such as {missing[0]}")
    print(f"{title}\nagainst {other_title}")
    differences = sorted((slack - other[end], end) for slack, end, _ in rows)
    mean = sum(difference for difference, _ in differences) / len(differences)
    print(f"{len(differences)} endpoints, slack difference mean {mean:+.1f} ps, "
          f"from {differences[0][0]:+.1f} to {differences[-1][0]:+.1f} ps")
    units = collections.defaultdict(list)
    for difference, end in differences:
        units[unit_of(end)].append(difference)
    for unit, values in sorted(units.items(), key=lambda item: sum(item[1]) / len(item[1])):
        print(f"  {unit:18} {len(values):6d}  mean {sum(values) / len(values):+6.1f} ps, most {min(values):+6.1f} ps")
    worst = sorted(rows)[:10]
    print("worst endpoints here, and their slack on the other parasitics:")
    for slack, end, start in worst:
        print(f"  {slack:7.1f} {other[end]:7.1f}  {end}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("slacks")
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--low", type=float, default=-60.0)
    parser.add_argument("--high", type=float, default=100.0)
    parser.add_argument("--target", type=float, default=0.0, help="slack that an endpoint must reach")
    parser.add_argument("--against", help="slacks of the same layout on other parasitics, compared endpoint by endpoint")
    args = parser.parse_args()
    if args.against:
        compare(args.slacks, args.against)
        return

    title, rows = read_slacks(args.slacks)
    print(title)
    print(f"{len(rows)} endpoints, worst {min(r[0] for r in rows):.1f} ps")

    bins = collections.Counter()
    for slack, _, _ in rows:
        edge = max(args.low - args.bin, min(args.high, args.bin * (slack // args.bin)))
        bins[edge] += 1
    edge = args.low - args.bin
    while edge <= args.high:
        label = f"< {args.low:.0f}" if edge < args.low else (f">= {args.high:.0f}" if edge >= args.high else f"{edge:.0f} to {edge + args.bin:.0f}")
        print(f"  {label:>14} ps  {bins[edge]:6d}")
        edge += args.bin

    short = [row for row in rows if row[0] < args.target]
    print(f"{len(short)} endpoints below {args.target:.0f} ps")
    units = collections.defaultdict(list)
    for slack, end, start in short:
        units[unit_of(end)].append(slack)
    for unit, slacks in sorted(units.items(), key=lambda item: min(item[1])):
        print(f"  {unit:18} {len(slacks):6d}  worst {min(slacks):7.1f} ps")


if __name__ == "__main__":
    main()
