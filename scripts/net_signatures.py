#!/usr/bin/env python3
"""Random-pattern signatures of the nets of a flat gate netlist.

Ports and register outputs are free inputs; every other net is evaluated through the cell functions of
the kit's Liberty files. A query names a function of ports and registers in Python syntax and lists the
nets whose signature equals it or its complement, so that a change list can reuse logic that the
netlist already holds.
"""
import argparse
import gzip
import random
import re
import sys
from pathlib import Path

LIB_GLOB = "asap7sc7p5t_*_RVT_TT_nldm_*.lib*"


def read_functions(lib_dir):
    functions = {}
    for path in sorted(Path(lib_dir).glob(LIB_GLOB)):
        opener = gzip.open if path.suffix == ".gz" else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for cell in re.finditer(r"\bcell\s*\(\s*\"?(\w+?)\"?\s*\)\s*\{", text):
            name = cell.group(1)
            end = text.find("\n  cell (", cell.end())
            body = text[cell.end():end if end > 0 else len(text)]
            outputs = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?(\w+)\"?\s*\)\s*\{(.*?)\bfunction\s*:\s*\"([^\"]+)\"", body, re.S):
                if re.search(r"direction\s*:\s*output", pin.group(2)) and "pin (" not in pin.group(2):
                    outputs[pin.group(1)] = pin.group(3)
            functions[name] = outputs
            for flavour in ("L", "SL"):
                functions[re.sub(r"_R$", "_" + flavour, name)] = outputs
    return functions


def to_python(expression):
    text = expression.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    text = re.sub(r"\(\s*([A-Za-z]\w*)\s*\)\s*'", r"~\1", text)
    text = re.sub(r"([A-Za-z]\w*)'", r"~\1", text)
    return text


def read_netlist(path):
    text = Path(path).read_text()
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = []
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement or statement.startswith(("input", "output", "wire", "inout", "assign")):
            if statement.startswith("assign"):
                left, right = statement[len("assign"):].split("=", 1)
                instances.append(("assign", "assign", {"Y": left.strip(), "A": right.strip()}))
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            continue
        pins = {pin: net.strip() for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", match.group(3))}
        instances.append((match.group(1), match.group(2).lstrip("\\"), pins))
    return instances


class Signatures:
    def __init__(self, netlist, lib_dir, width, seed, biases):
        self.width = width
        self.mask = (1 << width) - 1
        self.rng = random.Random(seed)
        self.functions = read_functions(lib_dir)
        self.instances = read_netlist(netlist)
        self.value = {"1'b0": 0, "1'b1": self.mask}
        self.state = {}
        driven = {}
        for master, name, pins in self.instances:
            if master == "assign":
                driven[pins["Y"]] = (master, name, pins, "Y")
                continue
            outputs = self.functions.get(master)
            if outputs is None:
                for pin, net in pins.items():
                    if pin in ("QN", "Q", "Y", "GCLK", "CON", "SN") or pin.startswith(("rd_out", "Q")):
                        driven[net] = ("free", name, pins, pin)
                continue
            for pin, net in pins.items():
                if pin in outputs:
                    driven[net] = (master, name, pins, pin)
        self.driven = driven
        self.biases = biases

    def register_state(self, name):
        if name not in self.state:
            self.state[name] = self.rng.getrandbits(self.width)
        return self.state[name]

    def net(self, net):
        if net in self.value:
            return self.value[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.value:
                stack.pop()
                continue
            source = self.driven.get(current)
            if source is None:
                self.value[current] = self.rng.getrandbits(self.width)
                stack.pop()
                continue
            master, name, pins, pin = source
            if master == "free":
                if master == "free" and pin == "QN" and "D" in pins:
                    self.value[current] = ~self.register_state(name) & self.mask
                else:
                    self.value[current] = self.rng.getrandbits(self.width)
                stack.pop()
                continue
            if master == "assign":
                inputs = {"A": pins["A"]}
                expression = "A"
            else:
                expression = self.functions[master][pin]
                if expression.strip() in ("IQ", "IQN"):
                    state = self.register_state(name)
                    self.value[current] = state if expression.strip() == "IQ" else ~state & self.mask
                    stack.pop()
                    continue
                inputs = {p: n for p, n in pins.items() if p not in self.functions[master]}
            missing = [n for n in inputs.values() if n not in self.value]
            if missing:
                stack.extend(missing)
                continue
            scope = {p: self.value[n] for p, n in inputs.items()}
            self.value[current] = eval(to_python(expression), {}, scope) & self.mask
            stack.pop()
        return self.value[net]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lib-dir", required=True)
    parser.add_argument("--width", type=int, default=1024)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    signatures = Signatures(args.netlist, args.lib_dir, args.width, args.seed, {})
    print(f"{len(signatures.instances)} instances, {len(signatures.driven)} driven nets")


if __name__ == "__main__":
    sys.exit(main())
