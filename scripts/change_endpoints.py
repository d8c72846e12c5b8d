#!/usr/bin/env python3
import argparse
import re
import sys

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
DRIVERS = ("Y", "QN", "Q", "GCLK")


def read_def(path):
    cells = {}
    nets = {}
    units = 1000
    section = None
    net = None
    for line in open(path):
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = int(line.split()[3])
        if line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END COMPONENTS") or line.startswith("END NETS"):
            section = None
        elif section == "components":
            match = COMPONENT.match(line)
            if match:
                name, master, x, y = match.groups()
                cells[name] = (master, int(x) / units, int(y) / units)
        elif section == "nets":
            if line.lstrip().startswith("- "):
                net = line.split()[1]
                nets[net] = []
            if net is not None:
                for inst, pin in PIN.findall(line.split("+")[0]):
                    if inst != "PIN":
                        nets[net].append((inst, pin))
            if line.rstrip().endswith(";"):
                net = None
    return cells, nets


def main():
    parser = argparse.ArgumentParser(description="endpoints that a layout change touches or sits beside")
    parser.add_argument("--def", dest="def_file", required=True, help="the changed layout")
    parser.add_argument("--released", required=True, help="instance names of the released layout, one a line")
    parser.add_argument("--radius", type=float, default=10.0, help="um from a new cell that counts as beside")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    cells, nets = read_def(args.def_file)
    released = set(line.strip() for line in open(args.released) if line.strip())
    if not released:
        sys.exit("change_endpoints: no released instance in " + args.released)
    new = {name for name in cells if name not in released and not name.startswith("FILLER_")}
    if not new:
        sys.exit("change_endpoints: the layout adds no cell to the released one")

    def flop(name):
        return name in cells and cells[name][0].startswith("SDF")

    touched = set()
    for name in new:
        if flop(name):
            touched.update({(name, "D"), (name, "SI")})
    for pins in nets.values():
        if any(inst in new and pin in DRIVERS for inst, pin in pins):
            touched.update((inst, pin) for inst, pin in pins if flop(inst) and pin in ("D", "SI"))

    beside = set()
    for name, (master, x, y) in cells.items():
        if not flop(name) or name in new:
            continue
        for other in new:
            _, new_x, new_y = cells[other]
            if abs(x - new_x) + abs(y - new_y) <= args.radius:
                beside.update({(name, "D"), (name, "SI")} - touched)
                break

    with open(args.out, "w") as out:
        for kind, pins in (("touched", touched), ("beside", beside)):
            for inst, pin in sorted(pins):
                # names keep the DEF's escaped brackets, which the timer's patterns need
                out.write(f"{kind} {{{inst}/{pin}}}\n")
    print(f"change_endpoints: {len(new)} new cells, {len(touched)} touched and {len(beside)} neighbouring endpoints")


if __name__ == "__main__":
    main()
