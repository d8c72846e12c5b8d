#!/usr/bin/env python3
"""Distance from each port pin to its registers, reached through buffers and inverters only, in a DEF."""
import argparse
import re
import statistics
import sys

COMPONENT = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
PIN_PLACE = re.compile(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)")
CONNECTION = re.compile(r"\( (\S+) (\S+) \)")


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    cells = {}
    for line in text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")].splitlines():
        match = COMPONENT.match(line)
        if match:
            cells[match.group(1)] = (match.group(2), int(match.group(3)) / units, int(match.group(4)) / units)
    pins = {}
    for entry in text[text.index("\nPINS"):text.index("END PINS")].split(";"):
        name = re.search(r"- (\S+) \+ NET", entry)
        place = PIN_PLACE.search(entry)
        if name and place:
            pins[name.group(1)] = (int(place.group(1)) / units, int(place.group(2)) / units)
    nets, pin_net, driven = {}, {}, {}
    section = text[text.index("\nNETS"):text.index("END NETS")]
    for entry in section.split(";"):
        head = re.search(r"- (\S+)", entry)
        if not head:
            continue
        ends = CONNECTION.findall(entry.split("+ ROUTED")[0].split("+ USE")[0])
        nets[head.group(1)] = ends
        for instance, pin in ends:
            pin_net[(instance, pin)] = head.group(1)
    return cells, pins, nets, pin_net


def registers_reached(start_net, cells, nets, pin_net):
    found, queue, seen = [], [start_net], set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for instance, pin in nets.get(net, []):
            if instance == "PIN" or instance not in cells:
                continue
            master = cells[instance][0]
            if master.startswith(("SDF", "DFF")):
                found.append(instance)
            elif master.startswith(("BUF", "INV", "HB")) and pin == "A":
                output = pin_net.get((instance, "Y"))
                if output:
                    queue.append(output)
    return found


def register_driving(net, cells, nets, pin_net):
    for _ in range(32):
        driver = next(((instance, pin) for instance, pin in nets.get(net, [])
                       if instance in cells and pin in ("Y", "QN", "Q")), None)
        if driver is None:
            return None
        master = cells[driver[0]][0]
        if master.startswith(("SDF", "DFF")):
            return driver[0]
        if not master.startswith(("BUF", "INV", "HB")):
            return None
        net = pin_net.get((driver[0], "A"))
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("patterns", nargs="+", help="port name prefixes, such as lk_ po_")
    args = parser.parse_args()
    cells, pins, nets, pin_net = read_def(args.def_file)
    for prefix in args.patterns:
        distances = []
        for name, (px, py) in pins.items():
            if not name.startswith(prefix) or name not in nets:
                continue
            registers = registers_reached(name, cells, nets, pin_net)
            driver = register_driving(name, cells, nets, pin_net)
            if driver:
                registers.append(driver)
            for register in registers:
                _, x, y = cells[register]
                distances.append(abs(x - px) + abs(y - py))
        if not distances:
            sys.exit(f"port_registers: no register reached from ports {prefix}*")
        distances.sort()
        print(f"{prefix}*: {len(distances)} port-register pairs, distance median {statistics.median(distances):.1f} um, "
              f"90% within {distances[int(0.9 * (len(distances) - 1))]:.1f} um, worst {distances[-1]:.1f} um")


if __name__ == "__main__":
    main()
