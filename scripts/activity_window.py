#!/usr/bin/env python3
import argparse
import re
import sys

NET_LINE = re.compile(r"^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\) \(TC (\d+)\)\)$")


def fail(message):
    sys.exit(f"activity_window: {message}")


def plain(name):
    return name.replace("\\", "")


def escaped(name):
    return re.sub(r"([^A-Za-z0-9_])", r"\\\1", name)


def read_saif(path, scope):
    nets = {}
    duration = None
    timescale = None
    stack = []
    with open(path) as handle:
        for number, raw in enumerate(handle, 1):
            line = raw.strip()
            if not line:
                continue
            if line.startswith("(DURATION"):
                duration = int(line.split()[1].rstrip(")"))
            elif line.startswith("(TIMESCALE"):
                timescale = line[len("(TIMESCALE"):].rstrip(")").replace(" ", "")
            elif line.startswith("(INSTANCE "):
                stack.append(plain(line.split(None, 1)[1]))
            elif line == "(NET":
                stack.append(None)
            elif line == ")":
                if stack:
                    stack.pop()
            elif line.startswith("(") and stack and stack[-1] is None:
                match = NET_LINE.match(line)
                if not match:
                    fail(f"{path}:{number}: net line not understood: {line}")
                if [name for name in stack[:-1]] == scope:
                    name, t0, t1, tx, tc = match.groups()
                    nets[plain(name)] = (int(t0), int(t1), int(tx), int(tc))
            elif line.startswith(("(SAIFILE", "(SAIFVERSION", "(DIRECTION", "(DESIGN", "(PROGRAM_NAME", "(DIVIDER")):
                continue
            else:
                fail(f"{path}:{number}: line not understood: {line}")
    if duration is None or timescale != "1ps":
        fail(f"{path}: no duration or a time scale other than 1 ps ({timescale})")
    if stack:
        fail(f"{path}: groups left open at the end")
    return duration, nets


def read_def_pins(path):
    pins = {}
    in_nets = False
    current = None
    tokens = []
    with open(path) as handle:
        for line in handle:
            if not in_nets:
                in_nets = line.startswith("NETS ")
                continue
            if line.startswith("END NETS"):
                break
            words = line.split()
            if words and words[0] == "-":
                current = plain(words[1])
                tokens = words[2:]
            elif current is not None:
                tokens += words
            else:
                continue
            if "+" in tokens or ";" in tokens:
                end = min(tokens.index(mark) for mark in ("+", ";") if mark in tokens)
                listed = " ".join(tokens[:end])
                pins[current] = [(plain(inst), plain(pin)) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", listed)]
                current = None
    if not pins:
        fail(f"{path}: no NETS section")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--from-start", required=True)
    parser.add_argument("--from-end", required=True)
    parser.add_argument("--start-ps", type=int, required=True)
    parser.add_argument("--end-ps", type=int, required=True)
    parser.add_argument("--scope", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    scope = args.scope.split("/")

    start_duration, start_nets = read_saif(args.from_start, scope)
    end_duration, end_nets = read_saif(args.from_end, scope)
    window = args.end_ps - args.start_ps
    if window <= 0:
        fail("the window ends before it starts")
    # Both runs must be the same simulation, so they end at the same time.
    if args.start_ps + start_duration != args.end_ps + end_duration:
        fail(f"the runs end at {args.start_ps + start_duration} and {args.end_ps + end_duration} ps")
    if set(start_nets) != set(end_nets):
        fail("the two runs name different nets")
    if not start_nets:
        fail(f"no nets under {args.scope}")

    activity = {}
    unknown_time = 0
    for name, first in start_nets.items():
        last = end_nets[name]
        t0, t1, tx, tc = (a - b for a, b in zip(first, last))
        if min(t0, t1, tx, tc) < 0 or t0 + t1 + tx != window:
            fail(f"net {name} does not add up to the window ({t0} {t1} {tx} {tc})")
        activity[name] = (t0, t1, tx, tc)
        unknown_time += tx

    pins = read_def_pins(args.def_file)
    by_instance = {}
    ports = []
    missing = [name for name in pins if name not in activity]
    for name, members in pins.items():
        if name not in activity:
            continue
        for inst, pin in members:
            if inst == "PIN":
                ports.append((pin, activity[name]))
            else:
                by_instance.setdefault(inst, []).append((pin, activity[name]))

    def net_line(name, values):
        t0, t1, tx, tc = values
        return f"({escaped(name)} (T0 {t0}) (T1 {t1}) (TX {tx}) (TC {tc}))\n"

    with open(args.out, "w") as out:
        out.write('(SAIFILE\n(SAIFVERSION "2.0")\n(DIRECTION "backward")\n(DESIGN )\n')
        out.write(f'(PROGRAM_NAME "scripts/activity_window.py")\n(DIVIDER / )\n(TIMESCALE 1 ps)\n(DURATION {window})\n')
        for name in scope:
            out.write(f"(INSTANCE {escaped(name)}\n")
        out.write("(NET\n")
        out.writelines(net_line(port, values) for port, values in ports)
        out.write(")\n")
        for inst in sorted(by_instance):
            out.write(f"(INSTANCE {escaped(inst)}\n(NET\n")
            out.writelines(net_line(pin, values) for pin, values in by_instance[inst])
            out.write(")\n)\n")
        out.write(")\n" * (len(scope) + 1))

    pin_count = sum(len(members) for members in by_instance.values()) + len(ports)
    print(f"window {args.start_ps} to {args.end_ps} ps ({window} ps)")
    print(f"nets simulated {len(activity)}, nets in the layout {len(pins)}, layout nets without activity {len(missing)}")
    print(f"pins written {pin_count} on {len(by_instance)} instances and {len(ports)} ports")
    print(f"unknown time {100.0 * unknown_time / (window * len(activity)):.4f}% of net time")
    for name in missing[:10]:
        print(f"no activity: {name}")


if __name__ == "__main__":
    main()
