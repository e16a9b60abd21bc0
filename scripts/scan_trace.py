#!/usr/bin/env python3
# usage: scan_trace.py CELLS_V OUT_DIR NETLIST [NETLIST ...]
# the last netlist is the level under test, and the modules of the earlier ones
# are its partitions, whose chains a chain of the level may cross

import re
import sys
from pathlib import Path

TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|\S")
KEYWORDS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


class Module:
    def __init__(self, name):
        self.name = name
        self.direction = {}
        self.ranges = {}
        self.instances = {}
        self.aliases = []


def parse_range(toks, i):
    if toks[i] != "[":
        return None, i
    msb = int(toks[i + 1])
    lsb = int(toks[i + 3])
    return (msb, lsb), i + 5


def bits_of(module, name, index=None):
    if index is not None:
        return [(name, index)]
    if name in module.ranges:
        msb, lsb = module.ranges[name]
        step = -1 if msb >= lsb else 1
        return [(name, bit) for bit in range(msb, lsb + step, step)]
    return [(name, None)]


def parse_expr(module, toks, i):
    # bits of one connection, most significant first
    if toks[i] == ")":
        return [], i
    if toks[i] == "{":
        bits = []
        i += 1
        while toks[i] != "}":
            part, i = parse_expr(module, toks, i)
            bits += part
            if toks[i] == ",":
                i += 1
        return bits, i + 1
    word = toks[i]
    if "'" in word:
        width, value = word.split("'")
        digits = value[1:].replace("_", "")
        if value[0] in "bB":
            text = digits.rjust(int(width), "0")
        else:
            text = bin(int(digits, 16 if value[0] in "hH" else 10))[2:].rjust(int(width), "0")
        return [("'const", int(bit)) for bit in text], i + 1
    if toks[i + 1] == "[":
        if toks[i + 3] == ":":
            msb, lsb = int(toks[i + 2]), int(toks[i + 4])
            step = -1 if msb >= lsb else 1
            return [(word, bit) for bit in range(msb, lsb + step, step)], i + 6
        return [(word, int(toks[i + 2]))], i + 4
    return bits_of(module, word), i + 1


def parse_netlist(path):
    toks = tokens(Path(path).read_text())
    modules = {}
    i = 0
    while i < len(toks):
        if toks[i] != "module":
            i += 1
            continue
        module = Module(toks[i + 1])
        i += 2
        while toks[i] != ";":
            i += 1
        i += 1

        # declarations, assigns and instances
        while toks[i] != "endmodule":
            word = toks[i]
            if word in KEYWORDS:
                i += 1
                span, i = parse_range(toks, i)
                while True:
                    name = toks[i]
                    if span:
                        module.ranges[name] = span
                    if word in ("input", "output", "inout"):
                        module.direction[name] = word
                    i += 1
                    if toks[i] == ";":
                        break
                    i += 1
                i += 1
            elif word == "assign":
                left, i = parse_expr(module, toks, i + 1)
                right, i = parse_expr(module, toks, i + 1)
                module.aliases += list(zip(left, right))
                i += 1
            else:
                cell = word
                i += 1
                if toks[i] == "#":
                    depth = 0
                    while True:
                        depth += {"(": 1, ")": -1}.get(toks[i], 0)
                        i += 1
                        if depth == 0 and toks[i - 1] == ")":
                            break
                name = toks[i]
                pins = {}
                i += 2
                while toks[i] != ")":
                    if toks[i] == ".":
                        pin = toks[i + 1]
                        bits, i = parse_expr(module, toks, i + 3)
                        pins[pin] = bits
                        i += 1
                    else:
                        i += 1
                module.instances[name] = (cell, pins)
                i += 2
        modules[module.name] = module
        i += 1
    return modules


def cell_library(path):
    # buffers and inverters, with their input and output pins
    kinds = {}
    text = Path(path).read_text()
    for match in re.finditer(r"^module (\w+)\(.*?^endmodule", text, re.S | re.M):
        body = match.group(0)
        inputs = re.findall(r"^\s*input (\w+);", body, re.M)
        outputs = re.findall(r"^\s*output (\w+);", body, re.M)
        if len(inputs) != 1 or len(outputs) != 1:
            continue
        assigns = dict((left, right) for left, right in re.findall(r"assign (\w+) = (~?\w+);", body))
        signal = outputs[0]
        inverted = False
        while signal in assigns:
            signal = assigns[signal]
            if signal.startswith("~"):
                signal = signal[1:]
                inverted = not inverted
        if signal == inputs[0]:
            kinds[match.group(1)] = ("inverter" if inverted else "buffer", inputs[0], outputs[0])
    return kinds


class Level:
    def __init__(self, module, kinds, partitions):
        self.module = module
        self.kinds = kinds
        self.partitions = partitions
        self.parent = {}
        for left, right in module.aliases:
            self.union(left, right)
        self.loads = {}
        self.scan_flops = []
        for name, (cell, pins) in module.instances.items():
            if "SCD" in pins and "Q" in pins:
                self.scan_flops.append(name)
            for pin, bits in pins.items():
                width = len(bits)
                for position, bit in enumerate(bits):
                    label = pin if width == 1 else f"{pin}[{width - 1 - position}]"
                    self.loads.setdefault(self.find(bit), []).append((name, label))
        self.out_ports = {}
        for port, direction in module.direction.items():
            if direction == "output":
                for bit in bits_of(module, port) if port == "scan_out" else []:
                    self.out_ports.setdefault(self.find(bit), []).append(bit)

    def find(self, bit):
        root = bit
        while root in self.parent:
            root = self.parent[root]
        while bit in self.parent:
            self.parent[bit], bit = root, self.parent[bit]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first[0] == "'const":
                first, second = second, first
            self.parent[first] = second

    def pin_net(self, inst, label):
        cell, pins = self.module.instances[inst]
        match = re.fullmatch(r"(.+)\[(\d+)\]", label)
        if label in pins:
            bits = pins[label]
        elif match and match.group(1) in pins:
            bits = pins[match.group(1)]
            position = len(bits) - 1 - int(match.group(2))
            bits = bits[position:position + 1] if position >= 0 else []
        else:
            return None
        return self.find(bits[0]) if len(bits) == 1 else None

    def sinks(self, net):
        # scan inputs and scan outputs behind buffers and inverters
        found = []
        queue = [(net, False)]
        seen = set()
        while queue:
            net, inverted = queue.pop()
            if net in seen or net is None:
                continue
            seen.add(net)
            for port in self.out_ports.get(net, []):
                found.append(("port", port, inverted))
            for inst, label in self.loads.get(net, []):
                cell = self.module.instances[inst][0]
                if cell in self.kinds and label == self.kinds[cell][1]:
                    flip = self.kinds[cell][0] == "inverter"
                    queue.append((self.pin_net(inst, self.kinds[cell][2]), inverted ^ flip))
                elif label == "SCD":
                    found.append(("flop", inst, inverted))
                elif cell in self.partitions and label.startswith("scan_in["):
                    found.append(("partition", (inst, int(label[8:-1])), inverted))
        return found

    def trace(self, index):
        net = self.find(("scan_in", index))
        length = 0
        inverted = False
        crossings = []
        flops = []
        while True:
            found = self.sinks(net)
            if len(found) != 1:
                where = flops[-1] if flops else f"scan_in[{index}]"
                what = "no scan input" if not found else f"{len(found)} scan inputs"
                return length, inverted, crossings, flops, f"{what} after {where} ({length} flops)"
            kind, target, flip = found[0]
            inverted ^= flip
            if kind == "port":
                if target != ("scan_out", index):
                    return length, inverted, crossings, flops, f"ends on {target[0]}[{target[1]}]"
                return length, inverted, crossings, flops, None
            if kind == "flop":
                if target in flops:
                    return length, inverted, crossings, flops, f"loop at {target}"
                flops.append(target)
                length += 1
                net = self.pin_net(target, "Q")
            else:
                inst, chain = target
                cell = self.module.instances[inst][0]
                inner = self.partitions[cell]
                if chain not in inner or inner[chain][4]:
                    return length, inverted, crossings, flops, f"{inst} chain {chain} is not intact"
                if (inst, chain) in crossings:
                    return length, inverted, crossings, flops, f"loop at {inst} chain {chain}"
                crossings.append((inst, chain))
                length += inner[chain][0]
                inverted ^= inner[chain][1]
                net = self.pin_net(inst, f"scan_out[{chain}]")


def main():
    if len(sys.argv) < 4:
        sys.exit("usage: scan_trace.py CELLS_V OUT_DIR NETLIST [NETLIST ...]")
    cells_path, out_dir, netlists = sys.argv[1], Path(sys.argv[2]), sys.argv[3:]
    kinds = cell_library(cells_path)

    partitions = {}
    failures = 0
    lines = []
    for position, path in enumerate(netlists):
        modules = parse_netlist(path)
        if len(modules) != 1:
            sys.exit(f"FAIL {path} holds {len(modules)} modules, expected one")
        module = next(iter(modules.values()))
        level = Level(module, kinds, partitions)
        if "scan_in" not in module.ranges or "scan_out" not in module.ranges:
            sys.exit(f"FAIL {module.name} has no scan_in and scan_out buses")
        count = module.ranges["scan_in"][0] + 1

        # every chain of this level
        results = {}
        on_chain = {}
        used = set()
        for index in range(count):
            length, inverted, crossings, flops, error = level.trace(index)
            results[index] = (length, inverted, crossings, flops, error)
            for flop in flops:
                on_chain[flop] = on_chain.get(flop, 0) + 1
            used.update(crossings)
            via = " ".join(f"{inst}.{chain}" for inst, chain in crossings) or "-"
            state = f"FAIL {error}" if error else "traced"
            lines.append(f"{module.name} chain {index} length {length} flops {len(flops)} "
                         f"inverted {int(inverted)} via {via} {state}")
            failures += error is not None

        # flops off every chain, and partition chains never entered
        orphans = [flop for flop in level.scan_flops if flop not in on_chain]
        if orphans:
            lines.append(f"FAIL {module.name}: {len(orphans)} scan flops on no chain, "
                         f"first {orphans[0]}")
            failures += 1
        for inst, (cell, _) in module.instances.items():
            if cell in partitions:
                for chain in partitions[cell]:
                    if (inst, chain) not in used:
                        lines.append(f"FAIL {module.name}: {inst} chain {chain} is on no chain")
                        failures += 1
        lines.append(f"{module.name}: {len(level.scan_flops)} scan flops, "
                     f"{sum(on_chain.values())} on chains")

        if position == len(netlists) - 1:
            chains = [results[index] for index in range(count)]
            lengths = ", ".join(f"32'd{0 if chain[4] else chain[0]}" for chain in reversed(chains))
            inverts = "".join(str(int(chain[1])) for chain in reversed(chains))
            out_dir.mkdir(parents=True, exist_ok=True)
            (out_dir / "scan_chains.svh").write_text(
                f"localparam int CHAINS = {count};\n"
                f"localparam logic [32*CHAINS-1:0] LENGTHS = {{{lengths}}};\n"
                f"localparam logic [CHAINS-1:0] INVERTS = {count}'b{inverts};\n"
                f"localparam int LONGEST = {max(chain[0] for chain in chains)};\n")
        partitions[module.name] = results

    (out_dir / "chains.txt").write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    if failures:
        print(f"TRACE FAIL {failures}")
        sys.exit(1)
    print("TRACE PASS")


if __name__ == "__main__":
    main()
