#!/usr/bin/env python3
import argparse
import re
import sys


def read_slacks(path):
    slacks = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            try:
                slacks.append((float(fields[0]), fields[1]))
            except (ValueError, IndexError):
                sys.exit(f"register_group_slacks: {path}:{number}: not understood")
    if not slacks:
        sys.exit(f"register_group_slacks: {path} holds no endpoints")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--slacks", action="append", required=True, help="label=file of endpoint slacks, once per list")
    parser.add_argument("groups", nargs="+", help="register group, such as u_order_queue.next_entry")
    args = parser.parse_args()

    tables = []
    for item in args.slacks:
        label, _, path = item.partition("=")
        tables.append((label, read_slacks(path)))

    print(f"{'register group':30} {'flops':>6}" + "".join(f" {label + ' worst':>16} {label + ' 10%':>12}" for label, _ in tables))
    status = 0
    for group in args.groups:
        pattern = re.compile(re.escape(group) + r"(\[[0-9]+\])*\$_[A-Z0-9_]+_/D$")
        row = f"{group:30}"
        counts = set()
        cells = ""
        for label, slacks in tables:
            found = sorted(slack for slack, endpoint in slacks if pattern.match(endpoint))
            counts.add(len(found))
            if not found:
                cells += f" {'none':>16} {'':>12}"
                continue
            cells += f" {found[0]:16.1f} {found[len(found) // 10]:12.1f}"
        if counts == {0}:
            print(f"register_group_slacks: no D pin of {group} in any list", file=sys.stderr)
            status = 1
        print(f"{row} {max(counts):6d}{cells}")
    return status


if __name__ == "__main__":
    sys.exit(main())
