#!/usr/bin/env python3
import argparse
import re
import sys


def read_table(path):
    rows = []
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "total_w" not in header:
            sys.exit(f"group_power: {path}: not a per-instance power table")
        total = header.index("total_w")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                sys.exit(f"group_power: {path}:{number}: {len(fields)} fields where {len(header)} are expected")
            rows.append((fields[0], fields[1], float(fields[total])))
    return rows


def main():
    parser = argparse.ArgumentParser(description="power of register groups and their clock gates in per-instance tables")
    parser.add_argument("--table", action="append", required=True, help="label=per-instance power table, once per table")
    parser.add_argument("groups", nargs="+", help="register group, such as u_order_queue.next_entry")
    args = parser.parse_args()

    tables = []
    for item in args.table:
        label, _, path = item.partition("=")
        tables.append((label, read_table(path)))

    print(f"{'register group':30}" + "".join(f" {label + ' flops':>14} {label + ' uW':>12}" for label, _ in tables))
    sums = [0.0] * len(tables)
    status = 0
    for group in args.groups:
        pattern = re.compile(re.escape(group) + r"(\[[0-9]+\])*\$_[A-Z0-9_]+_$")
        line = f"{group:30}"
        for index, (label, rows) in enumerate(tables):
            flops = [power for name, cell, power in rows if pattern.match(name)]
            if not flops:
                print(f"group_power: no flop of {group} in the {label} table", file=sys.stderr)
                status = 1
            sums[index] += sum(flops)
            line += f" {len(flops):14d} {sum(flops) * 1e6:12.1f}"
        print(line)
    print(f"{'all groups':30}" + "".join(f" {'':>14} {total * 1e6:12.1f}" for total in sums))
    for label, rows in tables:
        gates = [power for name, cell, power in rows if cell.startswith("ICG")]
        print(f"clock gates in the {label} table: {len(gates)}, {sum(gates) * 1e6:.1f} uW")
    return status


if __name__ == "__main__":
    sys.exit(main())
