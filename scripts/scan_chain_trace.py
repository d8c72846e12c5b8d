#!/usr/bin/env python3
import argparse
import re
import sys
import traceback

REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")
TIE = re.compile(r"^TIE")
INVERTER = re.compile(r"^(INV|CKINV)")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}:;,.=]")
SPARE_COLUMNS = ["instance", "kind", "cluster", "x_um", "y_um", "tie_net"]
SHOWN_NAMES = 10


class InputError(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def read_lef_directions(paths):
    directions = {}
    for path in paths:
        master = None
        pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    master = words[1]
                    directions.setdefault(master, {})
                elif words[0] == "PIN" and master is not None and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin is not None and len(words) > 1:
                    directions[master][pin] = words[1]
                elif words[0] == "USE" and pin is not None and len(words) > 1 and words[1] in ("POWER", "GROUND"):
                    del directions[master][pin]
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
                elif words[0] == "END" and len(words) > 1 and words[1] == master:
                    master = None
                    pin = None
    if not directions:
        raise InputError("the LEF files hold no cells")
    return directions


class Netlist:
    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.ports = {}
        self.instances = {}
        self.order = []
        self.aliases = []
        self.line_of = {}
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.tokens = []
        line = 1
        position = 0
        for match in TOKEN.finditer(text):
            skipped = text[position:match.start()]
            if skipped.strip():
                raise InputError(f"{path}:{line + skipped.count(chr(10))}: not understood: {skipped.strip()[:40]}")
            line += skipped.count("\n")
            self.tokens.append((match.group(0), line))
            line += match.group(0).count("\n")
            position = match.end()
        if text[position:].strip():
            raise InputError(f"{path}:{line}: not understood: {text[position:].strip()[:40]}")
        self.index = 0
        self.parse()

    def error(self, message):
        line = self.tokens[min(self.index, len(self.tokens) - 1)][1] if self.tokens else 0
        raise InputError(f"{self.path}:{line}: {message}")

    def peek(self):
        return self.tokens[self.index][0] if self.index < len(self.tokens) else None

    def take(self):
        if self.index >= len(self.tokens):
            self.error("unexpected end of file")
        token = self.tokens[self.index][0]
        self.index += 1
        return token

    def expect(self, expected):
        token = self.take()
        if token != expected:
            self.index -= 1
            self.error(f"expected '{expected}', found '{token}'")

    def parse(self):
        modules = 0
        while self.peek() is not None:
            if self.take() != "module":
                self.index -= 1
                self.error(f"expected 'module', found '{self.peek()}'")
            modules += 1
            if modules > 1:
                self.error("more than one module; the trace needs a flat netlist")
            self.module = plain(self.take())
            self.expect("(")
            while self.take() != ")":
                pass
            self.expect(";")
            while True:
                keyword = self.take()
                if keyword == "endmodule":
                    break
                if keyword in ("input", "output", "inout", "wire"):
                    self.declaration(keyword)
                elif keyword == "assign":
                    self.assignment()
                else:
                    self.instance(keyword)
        if modules == 0:
            self.error("no module")

    def declaration(self, kind):
        bits = None
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            self.expect(":")
            low = int(self.take())
            self.expect("]")
            bits = (high, low)
        while True:
            name = plain(self.take())
            if bits is not None:
                self.ranges[name] = bits
            if kind != "wire":
                self.ports[name] = kind
            separator = self.take()
            if separator == ";":
                return
            if separator != ",":
                self.index -= 1
                self.error(f"expected ',' or ';', found '{separator}'")

    def bit_list(self, name, high, low):
        step = -1 if high >= low else 1
        return [f"{name}[{bit}]" for bit in range(high, low + step, step)]

    def expression(self):
        token = self.take()
        if token == "{":
            bits = []
            while True:
                bits.extend(self.expression())
                separator = self.take()
                if separator == "}":
                    return bits
                if separator != ",":
                    self.index -= 1
                    self.error(f"expected ',' or '}}', found '{separator}'")
        if CONSTANT.match(token):
            width, value = token.split("'")
            digits = value[1:].replace("_", "")
            base = {"b": 2, "h": 16, "d": 10}[value[0].lower()]
            count = int(width) if width else 1
            if any(digit in "xXzZ" for digit in digits):
                return ["constant x"] * count
            number = int(digits, base)
            return [f"constant {(number >> bit) & 1}" for bit in range(count - 1, -1, -1)]
        if re.match(r"^[A-Za-z_\\]", token) is None:
            self.index -= 1
            self.error(f"expected a net, found '{token}'")
        name = plain(token)
        if self.peek() == "[":
            self.take()
            high = int(self.take())
            if self.peek() == ":":
                self.take()
                low = int(self.take())
                self.expect("]")
                return self.bit_list(name, high, low)
            self.expect("]")
            return [f"{name}[{high}]"]
        if name in self.ranges:
            return self.bit_list(name, *self.ranges[name])
        return [name]

    def assignment(self):
        target = self.expression()
        self.expect("=")
        source = self.expression()
        self.expect(";")
        if len(target) != len(source):
            self.error("assignment of unequal widths")
        self.aliases.extend(zip(target, source))

    def instance(self, master):
        line = self.tokens[self.index - 1][1]
        name = plain(self.take())
        pins = {}
        self.expect("(")
        if self.peek() != ")":
            while True:
                self.expect(".")
                pin = plain(self.take())
                self.expect("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if self.peek() != ",":
                    break
                self.take()
        self.expect(")")
        self.expect(";")
        if name in self.instances:
            self.error(f"instance {name} is declared twice")
        self.instances[name] = (master, pins)
        self.order.append(name)
        self.line_of[name] = line


class Trace:
    def __init__(self, netlist, directions, scan_in, scan_out):
        self.netlist = netlist
        self.directions = directions
        self.faults = []
        self.driver = {}
        self.inputs_of = {}
        self.outputs_of = {}
        self.masters = {}
        for name in netlist.order:
            master, pins = netlist.instances[name]
            if master not in directions:
                raise InputError(f"{netlist.path}:{netlist.line_of[name]}: cell {master} of {name} is in no LEF file")
            self.masters[name] = master
            inputs = []
            outputs = []
            for pin, bits in pins.items():
                if pin in directions[master]:
                    pin_bits = [pin]
                else:
                    width = len([other for other in directions[master] if other.startswith(pin + "[")])
                    pin_bits = [f"{pin}[{bit}]" for bit in range(width - 1, -1, -1)]
                if bits and len(bits) != len(pin_bits):
                    raise InputError(f"{netlist.path}:{netlist.line_of[name]}: {len(bits)} nets on pin {pin} of {master}")
                for pin_bit, net in zip(pin_bits, bits):
                    direction = directions[master][pin_bit]
                    if direction == "OUTPUT":
                        outputs.append((pin_bit, net))
                        self.drive(net, ("cell", name, pin_bit))
                    else:
                        inputs.append((pin_bit, net))
            self.inputs_of[name] = inputs
            self.outputs_of[name] = outputs
        for port, kind in netlist.ports.items():
            if kind == "input":
                for bit in self.port_bits(port):
                    self.drive(bit, ("port", bit))
        for target, source in netlist.aliases:
            self.drive(target, ("alias", source))

        self.registers = [name for name in netlist.order if REGISTER.match(self.masters[name])]
        self.scan_in = sorted(self.port_bits(scan_in), key=self.bit_number)
        self.scan_out = sorted(self.port_bits(scan_out), key=self.bit_number)
        if netlist.ports.get(scan_in) != "input" or netlist.ports.get(scan_out) != "output":
            raise InputError(f"{netlist.path}: no input port {scan_in} or no output port {scan_out}")
        if len(self.scan_in) != len(self.scan_out):
            raise InputError(f"{netlist.path}: {scan_in} and {scan_out} differ in width")

    def port_bits(self, port):
        if port in self.netlist.ranges:
            return self.netlist.bit_list(port, *self.netlist.ranges[port])
        return [port]

    @staticmethod
    def bit_number(bit):
        match = re.search(r"\[(\d+)\]$", bit)
        return int(match.group(1)) if match else 0

    def drive(self, net, source):
        if net.startswith("constant"):
            return
        if net in self.driver:
            self.faults.append(f"net {net} has two drivers")
        self.driver[net] = source

    def source(self, net):
        # back through buffers, inverters and assignments to a register, a port, a tie or a constant
        path = []
        seen = set()
        while True:
            if net.startswith("constant"):
                return ("constant", net.split()[1]), path
            if net in seen:
                return ("loop", net), path
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return ("undriven", net), path
            if driver[0] == "port":
                return driver, path
            if driver[0] == "alias":
                net = driver[1]
                continue
            name = driver[1]
            master = self.masters[name]
            if REGISTER.match(master):
                return ("register", name), path
            if TIE.match(master):
                return ("tie", name), path
            inputs = self.inputs_of[name]
            if len(inputs) != 1 or len(self.outputs_of[name]) != 1:
                return ("logic", name), path
            path.append(name)
            net = inputs[0][1]

    def scan_input(self, name):
        for pin, net in self.inputs_of[name]:
            if pin == "SI":
                return net
        return None

    def run(self):
        head_of = {}
        next_of = {}
        self.tied = []
        for name in self.registers:
            net = self.scan_input(name)
            if net is None:
                continue
            source, _ = self.source(net)
            if source[0] == "port" and source[1] in self.scan_in:
                if source[1] in head_of:
                    self.faults.append(f"{source[1]} reaches the scan input of {head_of[source[1]]} and {name}")
                head_of.setdefault(source[1], name)
            elif source[0] == "register":
                if source[1] in next_of:
                    self.faults.append(f"the output of {source[1]} reaches the scan input of {next_of[source[1]]} and {name}")
                next_of.setdefault(source[1], name)
            elif source[0] in ("tie", "constant"):
                self.tied.append(name)
            else:
                self.faults.append(f"the scan input of {name} comes from {source[0]} {source[1]}")

        self.chains = []
        self.chain_of = {}
        for index, (first, last) in enumerate(zip(self.scan_in, self.scan_out)):
            chain = []
            name = head_of.get(first)
            if name is None:
                self.faults.append(f"{first} reaches no scan input")
            while name is not None and name not in self.chain_of:
                chain.append(name)
                self.chain_of[name] = index
                name = next_of.get(name)
            if name is not None:
                self.faults.append(f"chain {index} runs into {name} of chain {self.chain_of[name]} again")
            self.chains.append(chain)
            end, _ = self.source(last)
            if not chain:
                continue
            if end != ("register", chain[-1]):
                self.faults.append(f"chain {index} ends at {chain[-1]}, but {last} comes from {end[0]} {end[1]}")
        self.outside = [name for name in self.registers if name not in self.chain_of]


def read_spare_list(path):
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != SPARE_COLUMNS:
        raise InputError(f"{path}:1: the header is not {' '.join(SPARE_COLUMNS)}")
    spares = {}
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(SPARE_COLUMNS) or not all(fields):
            raise InputError(f"{path}:{number}: not understood")
        instance = plain(fields[0])
        if instance in spares:
            raise InputError(f"{path}:{number}: {instance} is listed twice")
        spares[instance] = fields[1]
    return spares


def names(items):
    shown = ", ".join(items[:SHOWN_NAMES])
    return shown + (f" and {len(items) - SHOWN_NAMES} more" if len(items) > SHOWN_NAMES else "")


def take_out(netlist_path, trace, position, output):
    chain_text, _, place_text = position.partition(":")
    chain = trace.chains[int(chain_text)]
    place = int(place_text)
    if not 0 < place < len(chain) - 1:
        raise InputError(f"no flop inside chain {chain_text} at {place}")
    flop = chain[place]
    successor = chain[place + 1]
    with open(netlist_path) as handle:
        lines = handle.read().split("\n")

    # the flop's own scan input tied low, its successor's joined to the net before it
    def rewire(name, text):
        line = trace.netlist.line_of[name] - 1
        while line < len(lines):
            match = re.search(r"\.SI\(([^)]*)\)", lines[line])
            if match:
                lines[line] = lines[line][:match.start(1)] + text + lines[line][match.end(1):]
                return match.group(1)
            if ";" in lines[line]:
                break
            line += 1
        raise InputError(f"no scan input of {name} found in {netlist_path}")

    incoming = rewire(flop, "1'b0")
    rewire(successor, incoming)
    with open(output, "w") as handle:
        handle.write("\n".join(lines))
    print(f"scan_chain_trace: took {flop} out of chain {chain_text}, {successor} now follows its predecessor")
    return flop


def main():
    parser = argparse.ArgumentParser(description="Trace the scan chains of a flat gate netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEF files, for pin directions")
    parser.add_argument("--spare-list", help="spare list; its flops are to be outside the chains")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--chains", help="listing of every register by chain and place, outside ones last")
    parser.add_argument("--count", help="file for the number of flops in chains")
    parser.add_argument("--take-out", metavar="CHAIN:PLACE", help="write a copy with that flop taken out of its chain")
    parser.add_argument("--output", help="the copy for --take-out")
    parser.add_argument("--taken-out-name", help="file for the name of the flop taken out")
    arguments = parser.parse_args()

    try:
        directions = read_lef_directions(arguments.lef)
        netlist = Netlist(arguments.netlist)
        trace = Trace(netlist, directions, arguments.scan_in, arguments.scan_out)
        trace.run()
        if arguments.take_out:
            if not arguments.output:
                raise InputError("--take-out needs --output")
            flop = take_out(arguments.netlist, trace, arguments.take_out, arguments.output)
            if arguments.taken_out_name:
                with open(arguments.taken_out_name, "w") as handle:
                    handle.write(flop + "\n")
            return 0
        spares = read_spare_list(arguments.spare_list) if arguments.spare_list else {}
    except InputError as error:
        print(f"scan_chain_trace: ERROR {error}", file=sys.stderr)
        return 2
    except OSError as error:
        print(f"scan_chain_trace: ERROR {error.filename}: {error.strerror}", file=sys.stderr)
        return 2

    faults = list(trace.faults)
    spare_flops = {name: kind for name, kind in spares.items() if REGISTER.match(kind)}
    outside = set(trace.outside)
    for name, kind in spare_flops.items():
        if name not in trace.masters:
            faults.append(f"listed spare {name} is not in the netlist")
        elif trace.masters[name] != kind:
            faults.append(f"listed spare {name} is a {trace.masters[name]}, not a {kind}")
        elif name in trace.chain_of:
            faults.append(f"listed spare {name} is in chain {trace.chain_of[name]}")
    unlisted = [name for name in trace.outside if name not in spare_flops]
    if unlisted:
        faults.append(f"{len(unlisted)} flops outside the chains are not listed spares: {names(unlisted)}")

    in_chains = sum(len(chain) for chain in trace.chains)
    spare_outside = len([name for name in spare_flops if name in outside])
    for index, chain in enumerate(trace.chains):
        ends = f"{chain[0]} to {chain[-1]}" if chain else "empty"
        print(f"SCAN chain {index} traced: {len(chain)} flops, {trace.scan_in[index]} -> {ends} -> {trace.scan_out[index]}")
    print(f"SCAN chains {len(trace.chains)}, flops in chains {in_chains}, spare flops outside {spare_outside}"
          + (f" (spare list {arguments.spare_list})" if arguments.spare_list else ""))

    if arguments.chains:
        with open(arguments.chains, "w") as handle:
            handle.write("chain\tplace\tinstance\tmaster\n")
            for index, chain in enumerate(trace.chains):
                for place, name in enumerate(chain):
                    handle.write(f"{index}\t{place}\t{name}\t{trace.masters[name]}\n")
            for name in trace.outside:
                handle.write(f"outside\t-\t{name}\t{trace.masters[name]}\n")

    for fault in faults:
        print(f"SCAN trace: {fault}")
    if faults:
        print(f"SCAN trace FAIL: {len(faults)} faults")
        return 1
    if arguments.count:
        with open(arguments.count, "w") as handle:
            handle.write(f"{in_chains}\n")
    print("SCAN trace PASS")
    return 0


if __name__ == "__main__":
    # An uncaught error would exit 1 like a fault, so it leaves with the usage code instead.
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc()
        print("scan_chain_trace: ERROR internal error", file=sys.stderr)
        sys.exit(2)
