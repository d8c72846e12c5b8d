#!/usr/bin/env python3
import argparse
import fnmatch
import re
import sys


def net_entries(lines):
    start = next((i for i, line in enumerate(lines) if line.startswith("NETS ")), None)
    end = next((i for i, line in enumerate(lines) if line.startswith("END NETS")), None)
    if start is None or end is None:
        sys.exit("splice_nets: no NETS section")
    entries = {}
    order = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip():
            index += 1
            continue
        if not line.lstrip().startswith("- "):
            sys.exit(f"splice_nets: unparsed line {index + 1}: {line.strip()[:80]}")
        name = line.split()[1]
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
            if index >= end:
                sys.exit(f"splice_nets: net {name} does not end")
        entries[name] = (first, index + 1)
        order.append(name)
        index += 1
    return start, end, entries, order


def connections(block):
    head = " ".join(block).split("+")[0]
    return sorted(re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--into", required=True)
    parser.add_argument("--wiring", required=True)
    parser.add_argument("--nets", help="a pattern of net names")
    parser.add_argument("--nets-file", help="a file of net names, one a line")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    with open(args.into) as handle:
        target = handle.read().split("\n")
    with open(args.wiring) as handle:
        source = handle.read().split("\n")
    _, _, target_entries, target_order = net_entries(target)
    _, _, source_entries, _ = net_entries(source)

    if args.nets_file:
        with open(args.nets_file) as handle:
            listed = [line.strip() for line in handle if line.strip()]
        missing = [name for name in listed if name not in target_entries]
        if missing:
            sys.exit(f"splice_nets: {len(missing)} listed nets are not in {args.into}, first {missing[0]}")
        chosen = [name for name in target_order if name in set(listed)]
    elif args.nets:
        chosen = [name for name in target_order if fnmatch.fnmatchcase(name, args.nets)]
    else:
        sys.exit("splice_nets: give --nets or --nets-file")
    if not chosen:
        sys.exit(f"splice_nets: no net matches {args.nets or args.nets_file}")
    replaced = {}
    for name in chosen:
        if name not in source_entries:
            sys.exit(f"splice_nets: {name} has no wiring in {args.wiring}")
        first, last = source_entries[name]
        block = source[first:last]
        if not any("ROUTED" in line for line in block):
            sys.exit(f"splice_nets: {name} is not routed in {args.wiring}")
        old_first, old_last = target_entries[name]
        old = target[old_first:old_last]
        if any("ROUTED" in line for line in old):
            sys.exit(f"splice_nets: {name} is routed already in {args.into}")
        if connections(old) != connections(block):
            sys.exit(f"splice_nets: {name} connects other pins in {args.wiring}")
        replaced[old_first] = (old_last, block)

    output = []
    index = 0
    while index < len(target):
        if index in replaced:
            last, block = replaced[index]
            output.extend(block)
            index = last
        else:
            output.append(target[index])
            index += 1
    with open(args.out, "w") as handle:
        handle.write("\n".join(output))
    print(f"splice_nets: {len(chosen)} nets spliced into {args.out}")


if __name__ == "__main__":
    main()
