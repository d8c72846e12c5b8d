#!/usr/bin/env python3
"""Register and macro input pins reached from a list of nets through combinational cells, for the path report."""
import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from net_signatures import read_functions, read_netlist  # noqa: E402


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--nets-file", required=True)
    parser.add_argument("--kind", default="touched")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    functions = read_functions(args.lib_dir)
    if not functions:
        sys.exit(f"net_endpoints: no cell functions in {args.lib_dir}")
    loads = {}
    for master, name, pins in read_netlist(args.netlist):
        outputs = functions.get(master)
        for pin, net in pins.items():
            if outputs is not None and pin in outputs:
                continue
            loads.setdefault(net, []).append((master, name, pin, pins))
    nets = [line.strip() for line in open(args.nets_file) if line.strip()]
    missing = [net for net in nets if net not in loads and not net.startswith("spare_tie_")]
    ends, seen, queue = set(), set(nets), list(nets)
    while queue:
        net = queue.pop()
        for master, name, pin, pins in loads.get(net, []):
            outputs = functions.get(master)
            sequential = outputs is None or any(text.strip() in ("IQ", "IQN") for text in outputs.values()) \
                or not outputs
            if sequential:
                if not pin.startswith("CLK") and pin not in ("clk",):
                    ends.add(f"{name}/{pin}")
                continue
            for output in outputs:
                driven = pins.get(output)
                if driven and driven not in seen:
                    seen.add(driven)
                    queue.append(driven)
    with open(args.out, "w") as handle:
        for end in sorted(ends):
            escaped = end.replace("[", "\\[").replace("]", "\\]")
            handle.write(f"{args.kind} {{{escaped}}}\n")
    print(f"net_endpoints: {len(nets)} nets, {len(ends)} endpoints"
          + (f", {len(missing)} nets without loads: {' '.join(missing)}" if missing else ""))


if __name__ == "__main__":
    main()
