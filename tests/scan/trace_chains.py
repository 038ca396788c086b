#!/usr/bin/env python3
"""Trace the scan chains of a placed netlist and prepare it for the shift simulation."""

import argparse
import json
import re
import sys
from pathlib import Path

TOKEN = re.compile(r"""
    (?P<space>\s+)
  | (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<ident>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<other>.)
""", re.VERBOSE | re.DOTALL)

IDENT = re.compile(r"[A-Za-z_][A-Za-z0-9_$]*$")
KEYWORDS = {"input", "output", "inout", "wire", "reg", "logic", "module", "endmodule", "assign"}

PHYSICAL = re.compile(r"(TAPCELL|FILLER|DECAP)\w*$")
SCAN_FLOP = re.compile(r"SDFH\w+_ASAP7_75t_\w+$")
OTHER_FLOP = re.compile(r"(DFF|SDF|DHL|DLL)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"(BUF|HB)\w+_ASAP7_75t_\w+$")
INVERTER = re.compile(r"(INV|CKINV)\w+_ASAP7_75t_\w+$")
CLOCK_GATE = re.compile(r"ICG\w+_ASAP7_75t_\w+$")

# Synchronizer modules and the register that forms their first stage
SYNCHRONIZERS = {"vlc_sync2": "first", "vlc_reset_sync": "stage[0]"}


class NetlistError(Exception):
    pass


def tokenize(text):
    tokens = []
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("space", "comment"):
            continue
        tokens.append((kind, match.group(), match.start(), match.end()))
    return tokens


def net_name(token):
    kind, value = token[0], token[1]
    if kind == "escaped":
        bare = value[1:]
        return bare if IDENT.match(bare) else value
    return value


def plain(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.pins = {}
        self.vectors = {}
        self.instances = []
        self.assigns = []
        self.span = None


class Instance:
    def __init__(self, master, name, connections, span):
        self.master = master
        self.name = name
        self.connections = connections
        self.span = span


class Parser:
    """Structural Verilog as OpenROAD and yosys write it, plus the port headers of models."""

    def __init__(self, text, path, structural):
        self.text = text
        self.path = path
        self.tokens = tokenize(text)
        self.position = 0
        self.structural = structural

    def error(self, message):
        if self.position < len(self.tokens):
            offset = self.tokens[self.position][2]
        else:
            offset = len(self.text)
        line = self.text.count("\n", 0, offset) + 1
        raise NetlistError(f"{self.path}:{line}: {message}")

    def peek(self, ahead=0):
        index = self.position + ahead
        return self.tokens[index] if index < len(self.tokens) else ("end", "", len(self.text), len(self.text))

    def take(self, expected=None):
        token = self.peek()
        if token[0] == "end":
            self.error("unexpected end of file")
        if expected is not None and token[1] != expected:
            self.error(f"expected '{expected}', found '{token[1]}'")
        self.position += 1
        return token

    def modules(self):
        result = {}
        while self.peek()[0] != "end":
            token = self.take()
            if token[1] == "module":
                module = self.module(token[2])
                result[module.name] = module
            elif self.structural:
                self.error(f"unexpected '{token[1]}' outside a module")
        return result

    def range(self):
        if self.peek()[1] != "[":
            return None
        self.take("[")
        msb = int(self.take()[1])
        self.take(":")
        lsb = int(self.take()[1])
        self.take("]")
        return msb, lsb

    def declaration(self, module, direction):
        if self.peek()[1] in ("wire", "reg", "logic"):
            self.take()
        bits = self.range()
        while True:
            token = self.take()
            if token[0] not in ("ident", "escaped"):
                self.error(f"expected a name in a declaration, found '{token[1]}'")
            name = net_name(token)
            if bits is not None:
                module.vectors[name] = bits
            if direction is not None:
                if name not in module.pins:
                    module.ports.append(name)
                module.pins[name] = (direction, bits)
            following = self.peek()[1]
            if following == "," and self.peek(1)[1] not in ("input", "output", "inout"):
                self.take(",")
                continue
            return

    def module(self, start):
        module = Module(net_name(self.take()))
        if self.peek()[1] == "#":
            self.error("parameterized modules are not supported")
        if self.peek()[1] == "(":
            self.take("(")
            while self.peek()[1] != ")":
                token = self.peek()
                if token[1] in ("input", "output", "inout"):
                    self.take()
                    self.declaration(module, token[1])
                else:
                    self.take()
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
        self.take(";")
        while True:
            token = self.peek()
            word = token[1]
            if word == "endmodule":
                self.take()
                module.span = (start, token[3])
                return module
            if word in ("input", "output", "inout"):
                self.take()
                self.declaration(module, word)
                self.take(";")
            elif not self.structural:
                self.take()
            elif word in ("wire", "reg", "logic"):
                self.take()
                self.declaration(module, None)
                self.take(";")
            elif word == "assign":
                self.take()
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                module.assigns.append((left, right))
            elif token[0] in ("ident", "escaped") and word not in KEYWORDS:
                self.instance(module)
            else:
                self.error(f"unparsed statement at '{word}'")

    def instance(self, module):
        start = self.peek()[2]
        master = net_name(self.take())
        if self.peek()[1] == "#":
            self.error("parameterized instances are not supported")
        name = net_name(self.take())
        self.take("(")
        connections = {}
        while self.peek()[1] != ")":
            self.take(".")
            pin = net_name(self.take())
            self.take("(")
            connections[pin] = [] if self.peek()[1] == ")" else self.expression(module)
            self.take(")")
            if self.peek()[1] == ",":
                self.take(",")
            elif self.peek()[1] != ")":
                self.error("positional connections are not supported")
        self.take(")")
        end = self.take(";")[3]
        module.instances.append(Instance(master, name, connections, (start, end)))

    def expression(self, module):
        """Bits of a connection, most significant first."""
        token = self.peek()
        if token[1] == "{":
            self.take("{")
            bits = []
            while True:
                bits.extend(self.expression(module))
                if self.peek()[1] == ",":
                    self.take(",")
                    continue
                self.take("}")
                return bits
        if token[0] == "number":
            self.take()
            return constant_bits(token[1])
        if token[0] not in ("ident", "escaped"):
            self.error(f"unexpected '{token[1]}' in a connection")
        self.take()
        name = net_name(token)
        if self.peek()[1] == "[":
            self.take("[")
            msb = int(self.take()[1])
            if self.peek()[1] == ":":
                self.take(":")
                lsb = int(self.take()[1])
                self.take("]")
                return [f"{name}[{index}]" for index in span_indices(msb, lsb)]
            self.take("]")
            return [f"{name}[{msb}]"]
        if name in module.vectors:
            msb, lsb = module.vectors[name]
            return [f"{name}[{index}]" for index in span_indices(msb, lsb)]
        return [name]


def constant_bits(value):
    """A constant as bits named 1'b0, 1'b1 or 1'bx, most significant first."""
    if "'" not in value:
        return [f"1'b{digit}" for digit in format(int(value), "032b")]
    size, body = value.split("'")
    base = body.lstrip("sS")[0].lower()
    digits = body.lstrip("sS")[1:].replace("_", "").lower()
    if base == "b":
        bits = list(digits)
    elif base == "h":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 16), "04b")) if digit in "0123456789abcdef" else [digit] * 4)]
    elif base == "o":
        bits = [bit for digit in digits for bit in (list(format(int(digit, 8), "03b")) if digit in "01234567" else [digit] * 3)]
    else:
        bits = list(format(int(digits), "b"))
    width = int(size) if size else 32
    fill = bits[0] if bits and bits[0] in "xz" else "0"
    bits = ([fill] * width + bits)[-width:]
    return [f"1'b{bit}" for bit in bits]


def is_constant(bit):
    return bit.startswith("1'b")


def span_indices(msb, lsb):
    step = -1 if msb >= lsb else 1
    return list(range(msb, lsb + step, step))


def pin_bits(pin, declared):
    if declared is None:
        return [pin]
    msb, lsb = declared
    return [f"{pin}[{index}]" for index in span_indices(msb, lsb)]


def parse_file(path, structural):
    text = Path(path).read_text()
    return text, Parser(text, path, structural).modules()


class Design:
    """One level's netlist with its connectivity resolved to bits."""

    def __init__(self, module, masters, blocks):
        self.module = module
        self.masters = masters
        self.blocks = blocks
        self.parent = {}
        self.driver = {}
        self.loads = {}
        self.port_loads = {}
        self.instances = {}
        self.dropped = []
        self.unknown = set()
        self.build()

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            self.parent[second] = first

    def build(self):
        module = self.module
        for left, right in module.assigns:
            if len(left) != len(right):
                raise NetlistError(f"{module.name}: assign of unequal widths")
            for target, source in zip(left, right):
                if is_constant(target):
                    raise NetlistError(f"{module.name}: assign to a constant")
                if not is_constant(source):
                    self.union(target, source)

        for port in module.ports:
            direction, declared = module.pins[port]
            for bit in pin_bits(port, declared):
                net = self.find(bit)
                if direction == "input":
                    self.set_driver(net, ("port", bit))
                else:
                    self.port_loads.setdefault(net, []).append(bit)

        for instance in module.instances:
            if PHYSICAL.match(instance.master):
                if any(instance.connections.values()):
                    raise NetlistError(f"physical cell {instance.name} has connections")
                self.dropped.append(instance)
                continue
            pins = self.masters.get(instance.master)
            if pins is None:
                self.unknown.add(instance.master)
                continue
            self.instances[instance.name] = instance
            bits_of = {}
            for pin, bits in instance.connections.items():
                if pin not in pins:
                    raise NetlistError(f"{instance.name}: {instance.master} has no pin {pin}")
                direction, declared = pins[pin]
                names = pin_bits(pin, declared)
                if not bits:
                    continue
                if len(names) != len(bits):
                    raise NetlistError(f"{instance.name}: pin {pin} has {len(bits)} bits, expected {len(names)}")
                for name, bit in zip(names, bits):
                    if is_constant(bit):
                        continue
                    net = self.find(bit)
                    bits_of[name] = net
                    if direction == "output":
                        self.set_driver(net, (instance.name, name))
                    else:
                        self.loads.setdefault(net, []).append((instance.name, name))
            instance.bits = bits_of
            instance.inputs = [name for pin in instance.connections if pins[pin][0] != "output"
                               for name in pin_bits(pin, pins[pin][1]) if name in bits_of]

        if self.unknown:
            raise NetlistError(f"{module.name}: no model for {', '.join(sorted(self.unknown))}")

    def set_driver(self, net, driver):
        if net in self.driver and self.driver[net] != driver:
            raise NetlistError(f"{self.module.name}: net {net} has two drivers, {self.driver[net]} and {driver}")
        self.driver[net] = driver

    def pin_net(self, instance, pin):
        return self.instances[instance].bits.get(pin)

    def port_net(self, bit):
        return self.find(bit)

    def root(self, net, through_gates):
        """Port behind a net through buffers, inverters and, if asked, clock gates."""
        inverted = 0
        seen = set()
        while net is not None and net not in seen:
            seen.add(net)
            driver = self.driver.get(net)
            if driver is None:
                return None, inverted, "undriven"
            owner, pin = driver
            if owner == "port":
                return pin, inverted, None
            master = self.instances[owner].master
            if BUFFER.match(master):
                net = self.pin_net(owner, "A")
            elif INVERTER.match(master):
                net = self.pin_net(owner, "A")
                inverted ^= 1
            elif through_gates and CLOCK_GATE.match(master):
                net = self.pin_net(owner, "CLK")
            else:
                return None, inverted, f"{master} {owner}"
        return None, inverted, "loop"


def chain_sinks(design, net):
    """Scan inputs reached from a net through buffers and inverters, with their inversion."""
    sinks = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        current, inverted = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        for port in design.port_loads.get(current, []):
            if port.startswith("scan_out["):
                sinks.append(("port", port, inverted))
        for owner, pin in design.loads.get(current, []):
            master = design.instances[owner].master
            if SCAN_FLOP.match(master) and pin == "SI":
                sinks.append(("flop", owner, inverted))
            elif master in design.blocks and pin.startswith("scan_in["):
                sinks.append(("block", (owner, pin), inverted))
            elif BUFFER.match(master) and pin == "A":
                output = design.pin_net(owner, "Y")
                if output is not None:
                    stack.append((output, inverted))
            elif INVERTER.match(master) and pin == "A":
                output = design.pin_net(owner, "Y")
                if output is not None:
                    stack.append((output, inverted ^ 1))
    return sinks


def synchronizer_patterns(library, rtl_dirs):
    """First-stage flop names of every synchronizer instance in this level's RTL."""
    patterns = []
    for module, register in SYNCHRONIZERS.items():
        source = Path(library) / f"{module}.sv"
        if not source.exists():
            raise NetlistError(f"no source {source}")
        if not re.search(rf"\b{re.escape(register.split('[')[0])}\s*<=", source.read_text()):
            raise NetlistError(f"{source} no longer assigns {register}")
        for directory in rtl_dirs:
            for path in sorted(Path(directory).glob("*.sv")):
                text = path.read_text()
                for match in re.finditer(rf"^\s*{module}\s+(?:#\s*\(.*?\)\s*)?(\w+)\s*\(", text, re.M | re.S):
                    name = match.group(1)
                    pattern = re.compile(rf"(^|[/.]){re.escape(name)}[/.]{re.escape(register)}(\$|$)")
                    patterns.append((f"{module} {name}", pattern))
    return patterns


class Tracer:
    def __init__(self, design, chains, scan_enable, block_traces, synchronizers):
        self.design = design
        self.chains = chains
        self.scan_enable = scan_enable
        self.block_traces = block_traces
        self.synchronizers = synchronizers
        self.errors = []
        self.result = {}

    def fail(self, message):
        self.errors.append(message)

    def synchronizer(self, flop):
        for label, pattern in self.synchronizers:
            if pattern.search(plain(flop)):
                return label
        return None

    def clock_of(self, instance, pin):
        net = self.design.pin_net(instance, pin)
        port, inverted, blocker = self.design.root(net, through_gates=True)
        if port is None:
            return None, f"clock of {instance} stops at {blocker}"
        if inverted:
            return None, f"clock of {instance} is inverted"
        return port, None

    def run(self):
        design = self.design
        membership = {}
        block_use = {}

        # Block chains come first, instance by instance in name order (scan_in[4k+j] is
        # chain j of u_lane<k>)
        expected_block = []
        for owner in sorted(name for name, instance in design.instances.items() if instance.master in design.blocks):
            pins = self.block_traces[design.instances[owner].master]
            expected_block += [(owner, pin) for pin in sorted(pins, key=lambda name: int(name[8:-1]))]

        for chain, clock in self.chains:
            record = {"chain": chain, "clock": clock, "length": 0, "inversions": 0,
                      "first": None, "last": None, "segments": []}
            self.result[chain] = record
            start = f"scan_in[{chain}]"
            if design.module.pins.get("scan_in") is None:
                self.fail("no scan_in port")
                continue
            net = design.port_net(start)
            length = 0
            inverted = 0
            last = None
            last_in_block = False
            broken = False
            while True:
                sinks = chain_sinks(design, net)
                if len(sinks) == 0:
                    self.fail(f"chain {chain} breaks after {length} flops at net {net}")
                    broken = True
                    break
                if len(sinks) > 1:
                    names = ", ".join(str(sink[1]) for sink in sinks[:4])
                    self.fail(f"chain {chain} forks after {length} flops into {names}")
                    broken = True
                    break
                kind, target, parity = sinks[0]
                inverted ^= parity
                if kind == "port":
                    if target != f"scan_out[{chain}]":
                        self.fail(f"chain {chain} ends at {target}")
                        broken = True
                    break
                if kind == "flop":
                    if target in membership.get(chain, set()):
                        self.fail(f"chain {chain} loops back to {target}")
                        broken = True
                        break
                    membership.setdefault(chain, set()).add(target)
                    record["segments"].append(target)
                    port, problem = self.clock_of(target, "CLK")
                    if problem:
                        self.fail(f"chain {chain}: {problem}")
                    elif port != clock:
                        self.fail(f"chain {chain} on {clock} holds {target} clocked by {port}")
                    if record["first"] is None:
                        record["first"] = target
                    length += 1
                    inverted ^= 1
                    last = target
                    last_in_block = False
                    net = design.pin_net(target, "QN")
                    if net is None:
                        self.fail(f"chain {chain} stops at {target}, whose QN is open")
                        broken = True
                        break
                    continue
                owner, pin = target
                block = self.block_traces[design.instances[owner].master]
                inner = block.get(pin)
                key = (owner, pin)
                if chain in block_use.get(key, []):
                    self.fail(f"chain {chain} loops back to {owner} {pin}")
                    broken = True
                    break
                block_use.setdefault(key, []).append(chain)
                position = [number for number, _ in self.chains].index(chain)
                if position >= len(expected_block) or expected_block[position] != key:
                    wanted = " ".join(expected_block[position]) if position < len(expected_block) else "no block"
                    self.fail(f"chain {chain} enters {owner} {pin}, expected {wanted}")
                if inner is None or not inner["ok"]:
                    self.fail(f"chain {chain} enters {owner} {pin}, which has no good chain")
                    broken = True
                    break
                port, problem = self.clock_of(owner, inner["clock"])
                if problem:
                    self.fail(f"chain {chain}: {problem}")
                elif port != clock:
                    self.fail(f"chain {chain} on {clock} passes {owner} clocked by {port}")
                record["segments"].append(f"{owner}:{pin}->{inner['out']}")
                length += inner["length"]
                inverted ^= inner["inversions"]
                if inner["last"]:
                    last = f"{owner}/{plain(inner['last'])}"
                    last_in_block = True
                if inner["first"] and record["first"] is None:
                    record["first"] = f"{owner}/{plain(inner['first'])}"
                net = design.pin_net(owner, inner["out"])
                if net is None:
                    self.fail(f"chain {chain} leaves {owner} on an open {inner['out']}")
                    broken = True
                    break
            record["length"] = length
            record["inversions"] = inverted
            record["last"] = last
            record["ok"] = not broken
            if not broken and length == 0:
                self.fail(f"chain {chain} holds no flops")
            # A block's own trace has checked the end of its chains
            if not broken and last is not None and not last_in_block:
                label = self.synchronizer(last)
                if label:
                    self.fail(f"chain {chain} ends on the first stage of synchronizer {label} ({plain(last)})")

        # Every scan flop on exactly one chain
        owners = {}
        for chain, members in membership.items():
            for flop in members:
                owners.setdefault(flop, []).append(chain)
        flops = [name for name, instance in design.instances.items() if SCAN_FLOP.match(instance.master)]
        unchained = [name for name in flops if name not in owners]
        doubled = [name for name, chains in owners.items() if len(chains) > 1]
        for name in unchained[:10]:
            self.fail(f"scan flop {plain(name)} is on no chain")
        if len(unchained) > 10:
            self.fail(f"{len(unchained) - 10} more scan flops are on no chain")
        for name in doubled[:10]:
            self.fail(f"scan flop {plain(name)} is on chains {owners[name]}")
        self.scan_flops = len(flops)

        # Every block chain used exactly once
        for owner, instance in design.instances.items():
            if instance.master not in design.blocks:
                continue
            for pin, inner in self.block_traces[instance.master].items():
                users = block_use.get((owner, pin), [])
                if len(users) != 1:
                    self.fail(f"{owner} {pin} is on {len(users)} chains")

        # Scan enable and test enable pins
        enabled = 0
        for name, instance in design.instances.items():
            pins = []
            if SCAN_FLOP.match(instance.master) or CLOCK_GATE.match(instance.master):
                pins = ["SE"]
            elif instance.master in design.blocks:
                pins = ["scan_en"]
            for pin in pins:
                port, inverted, blocker = design.root(design.pin_net(name, pin), through_gates=False)
                if port != self.scan_enable or inverted:
                    self.fail(f"{name} {pin} is not driven by {self.scan_enable} (stops at {blocker or port})")
                else:
                    enabled += 1
        self.enabled = enabled

        # Flops outside scan, for the record
        others = sorted(name for name, instance in design.instances.items()
                        if OTHER_FLOP.match(instance.master) and not SCAN_FLOP.match(instance.master))
        self.non_scan = others
        self.synchronizer_firsts = sorted(name for name in flops if self.synchronizer(name))

        # Every synchronizer of the RTL must be found, or the end check would pass unseen
        for label, pattern in self.synchronizers:
            if not any(pattern.search(plain(name)) for name in flops + others):
                self.fail(f"no first-stage flop found for synchronizer {label}")
        return not self.errors


def load_masters(model_paths):
    masters = {}
    for path in model_paths:
        _, modules = parse_file(path, structural=False)
        for name, module in modules.items():
            masters[name] = {pin: module.pins[pin] for pin in module.ports}
    return masters


class Level:
    """A netlist with its chains traced, and the blocks it instantiates."""

    def __init__(self, netlist, top, masters, chains, library, rtl_dirs, blocks, scan_enable, text=None):
        if text is None:
            text = Path(netlist).read_text()
        self.netlist = netlist
        self.text = text
        self.modules = Parser(text, netlist, structural=True).modules()
        if top not in self.modules:
            raise NetlistError(f"{netlist}: no module {top}")
        self.module = self.modules[top]
        self.blocks = {}
        masters = dict(masters)
        block_traces = {}
        for name, (block_netlist, block_chains, block_rtl) in blocks.items():
            block = Level(block_netlist, name, masters, block_chains, library, block_rtl, {}, scan_enable)
            self.blocks[name] = block
            masters[name] = {pin: block.module.pins[pin] for pin in block.module.ports}
            block_traces[name] = {
                f"scan_in[{chain}]": {
                    "ok": record["ok"], "out": f"scan_out[{chain}]", "length": record["length"],
                    "inversions": record["inversions"], "first": record["first"],
                    "last": record["last"], "clock": record["clock"]}
                for chain, record in block.tracer.result.items()}
        self.design = Design(self.module, masters, set(blocks))
        self.tracer = Tracer(self.design, chains, scan_enable, block_traces,
                             synchronizer_patterns(library, rtl_dirs))
        self.tracer.run()
        for name, block in self.blocks.items():
            for error in block.tracer.errors:
                self.tracer.fail(f"{name}: {error}")

    def shift_cone(self):
        """Cells in the fan-in of the scan outputs, leaving out the D pins of scan flops.

        With scan enable high the scan mux never passes D, so the functional logic behind it
        cannot change what is shifted. Dropping it keeps the simulation to seconds.
        """
        design = self.design
        block_inputs = {name: block.shift_cone()[1] for name, block in self.blocks.items()}
        kept = set()
        inputs = set()
        stack = [design.find(bit) for bit in pin_bits("scan_out", self.module.pins["scan_out"][1])]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = design.driver.get(net)
            if driver is None:
                continue
            owner, pin = driver
            if owner == "port":
                inputs.add(pin)
                continue
            if owner in kept:
                continue
            kept.add(owner)
            instance = design.instances[owner]
            if SCAN_FLOP.match(instance.master):
                wanted = [pin for pin in ("SI", "SE", "CLK") if pin in instance.bits]
            elif instance.master in block_inputs:
                wanted = [pin for pin in instance.inputs if pin in block_inputs[instance.master]]
            else:
                wanted = instance.inputs
            stack.extend(instance.bits[pin] for pin in wanted)
        self.kept = kept
        return kept, inputs

    def simulation_text(self, replacements, full):
        """Netlist text of this level and its blocks for the simulator."""
        kept = None if full else self.shift_cone()[0]
        pieces = [rewrite(self.text, self.module, replacements, kept)]
        for block in self.blocks.values():
            block_kept = None if full else block.kept
            pieces.append(rewrite(block.text, block.module, {}, block_kept))
        return "".join(pieces)

    def cells(self, full):
        own = len(self.design.instances) if full else len(self.kept)
        inner = 0
        for name, block in self.blocks.items():
            copies = sum(1 for instance in self.design.instances.values() if instance.master == name)
            if not full and copies:
                copies = sum(1 for owner in self.kept if self.design.instances[owner].master == name)
            inner += copies * block.cells(full)
        return own + inner


def rewrite(text, module, replacements, kept):
    """The module's text without physical cells, cells outside `kept`, and with replaced instances."""
    start, end = module.span
    pieces = []
    cursor = start
    for instance in module.instances:
        dropped = PHYSICAL.match(instance.master) or (kept is not None and instance.name not in kept)
        if not dropped and instance.name not in replacements:
            continue
        pieces.append(text[cursor:instance.span[0]])
        if not dropped:
            pieces.append(replacements[instance.name])
        cursor = instance.span[1]
    pieces.append(text[cursor:end])
    return "".join(pieces) + "\n"


def escape(name):
    if is_constant(name) or IDENT.match(name):
        return name
    return (name if name.startswith("\\") else "\\" + name) + " "


def instance_text(instance, pin_override):
    parts = []
    for pin, bits in instance.connections.items():
        bits = pin_override.get(pin, bits)
        if not bits:
            parts.append(f".{pin}()")
        elif len(bits) == 1:
            parts.append(f".{pin}({escape(bits[0])})")
        else:
            parts.append(f".{pin}({{{', '.join(escape(bit) for bit in bits)}}})")
    return f"{instance.master} {escape(instance.name)} ({', '.join(parts)});"


def make_fault(level, kind, chain):
    """Replacement statements that cut or swap scan inputs on one chain of this level."""
    record = level.tracer.result.get(chain)
    if record is None:
        raise NetlistError(f"no chain {chain} to fault")
    members = record["segments"]
    if len(members) < 3 or any("->" in member for member in members):
        raise NetlistError(f"fault chain {chain} must hold three or more flops of this level")
    instances = level.design.instances
    if kind == "cut":
        index = len(members) // 2
        victim = members[index]
        return ({victim: instance_text(instances[victim], {"SI": []})},
                f"SI of {plain(victim)} (flop {index} of chain {chain}) left open")
    if kind == "sync":
        return synchronizer_at_end(level, chain, members)
    first, second = len(members) // 3, 2 * len(members) // 3
    first_name, second_name = members[first], members[second]
    first_si = instances[first_name].connections["SI"]
    second_si = instances[second_name].connections["SI"]
    return ({first_name: instance_text(instances[first_name], {"SI": second_si}),
             second_name: instance_text(instances[second_name], {"SI": first_si})},
            f"SI of {plain(first_name)} and {plain(second_name)} (flops {first} and {second} of chain {chain}) swapped")


def synchronizer_at_end(level, chain, members):
    """Move a synchronizer's first stage to the end of its chain, keeping every flop on it.

    The QN nets of the synchronizer flop and the last flop trade places, so nothing on the
    way to scan_out is touched and the chain keeps its length and parity.
    """
    instances = level.design.instances
    positions = [index for index, name in enumerate(members[:-1]) if level.tracer.synchronizer(name)]
    if not positions:
        raise NetlistError(f"chain {chain} holds no synchronizer first stage")
    index = positions[0]
    moved, following, last = members[index], members[index + 1], members[-1]
    moved_in = instances[moved].connections["SI"]
    moved_out = instances[moved].connections["QN"]
    last_out = instances[last].connections["QN"]
    overrides = {moved: {"QN": last_out, "SI": moved_out}, last: {"QN": moved_out}}
    overrides.setdefault(following, {})["SI"] = moved_in
    replacements = {name: instance_text(instances[name], pins) for name, pins in overrides.items()}
    return replacements, f"{plain(moved)} (flop {index} of chain {chain}) moved to the end of its chain"


def testbench_header(module, chains, clocks, cycles):
    """Chain table, stimulus signals and the instance, for scan_tb.sv."""
    order = sorted(chains)
    if order != list(range(len(order))):
        raise NetlistError("chains must be numbered from 0 without gaps")

    def table(name, kind, values):
        rows = [f"  function automatic {kind} {name}(int index);", "    case (index)"]
        rows += [f"      {index}: return {value};" for index, value in enumerate(values)]
        rows += [f"      default: return {values[0]};", "    endcase", "  endfunction", ""]
        return rows

    lines = [
        f"  localparam int CHAINS = {len(order)};",
        f"  localparam int CLOCKS = {len(clocks)};",
        f"  localparam int CYCLES = {cycles};",
        f"  localparam TOP = \"{module.name}\";",
        "",
    ]
    lines += table("chain_length", "int", [chains[index]["length"] for index in order])
    lines += table("chain_invert", "bit", [f"1'b{chains[index]['inversions']}" for index in order])
    lines += table("chain_domain", "int", [clocks.index(chains[index]["clock"]) for index in order])
    lines += table("clock_name", "string", [f'"{clock}"' for clock in clocks])
    lines += [
        "  logic [CLOCKS-1:0] clock;",
        "  logic [CHAINS-1:0] scan_in;",
        "  wire [CHAINS-1:0] scan_out;",
    ]

    # Shift mode: scan enable and test mode high, resets released, the rest at 0
    held = {"scan_en": "1'b1", "scan_mode": "1'b1", "rst_n": "1'b1", "presetn": "1'b1"}
    connections = []
    for port in module.ports:
        direction, declared = module.pins[port]
        width = "" if declared is None else f"[{declared[0]}:{declared[1]}] "
        if port in clocks:
            connections.append(f".{port}(clock[{clocks.index(port)}])")
            continue
        if port not in ("scan_in", "scan_out"):
            if direction == "input":
                lines.append(f"  wire {width}{port} = {held.get(port, chr(39) + '0')};")
            else:
                lines.append(f"  wire {width}{port};")
        connections.append(f".{port}({port})")
    lines.append("")
    lines.append(f"  {module.name} dut (")
    lines.append(",\n".join(f"    {connection}" for connection in connections))
    lines.append("  );")
    return "\n".join(lines) + "\n"


def report(level, say):
    tracer = level.tracer
    design = level.design
    say(f"netlist {level.netlist}: {len(design.instances)} cells, "
        f"{len(design.dropped)} physical cells dropped")
    say(f"scan flops {tracer.scan_flops}, scan enable pins {tracer.enabled}")
    for name, block in level.blocks.items():
        lengths = " ".join(str(record["length"]) for record in block.tracer.result.values())
        say(f"block {name}: netlist {block.netlist}, scan flops {block.tracer.scan_flops}, chains {lengths}")
    say(f"non-scan flops {len(tracer.non_scan)}: {' '.join(plain(name) for name in tracer.non_scan[:8])}")
    say(f"synchronizers in the RTL {len(tracer.synchronizers)}, first stages on chains "
        f"{len(tracer.synchronizer_firsts)}: {' '.join(plain(name) for name in tracer.synchronizer_firsts[:8])}")
    say(f"{'chain':>5} {'clock':>6} {'length':>7} {'parity':>6}  last flop")
    for chain in sorted(tracer.result):
        record = tracer.result[chain]
        state = "" if record.get("ok") else "  BROKEN"
        say(f"{chain:>5} {record['clock']:>6} {record['length']:>7} {record['inversions']:>6}  "
            f"{plain(record['last'] or '-')}{state}")
    for error in tracer.errors[:40]:
        say(f"error: {error}")
    if len(tracer.errors) > 40:
        say(f"error: {len(tracer.errors) - 40} more")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--chains", required=True, help="clock and chain pairs, as SCAN_CHAINS")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL folders of this level")
    parser.add_argument("--library", required=True, help="folder of the synchronizer sources")
    parser.add_argument("--block", nargs=4, action="append", default=[],
                        metavar=("MODULE", "NETLIST", "CHAINS", "RTL"))
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--fault", choices=["cut", "swap", "sync"])
    parser.add_argument("--fault-chain", type=int)
    parser.add_argument("--full", action="store_true", help="simulate every cell, not only the shift cone")
    parser.add_argument("--margin", type=int, default=64)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    log = open(out / "trace.log", "w")

    def say(line):
        print(line)
        log.write(line + "\n")

    def pairs(text):
        words = text.split()
        if len(words) % 2:
            raise NetlistError(f"odd chain list '{text}'")
        return [(int(words[index + 1]), words[index]) for index in range(0, len(words), 2)]

    # Trace
    try:
        masters = load_masters(args.models)
        blocks = {name: (netlist, pairs(chains), rtl.split()) for name, netlist, chains, rtl in args.block}
        chains = pairs(args.chains)
        level = Level(args.netlist, args.top, masters, chains, args.library, args.rtl, blocks, args.scan_enable)
    except NetlistError as error:
        say(f"SCAN TRACE FAIL {args.top}: {error}")
        return 1
    report(level, say)
    tracer = level.tracer
    longest = max(record["length"] for record in tracer.result.values())
    total = sum(record["length"] for record in tracer.result.values())
    cycles = 2 * longest + args.margin
    verdict = "PASS" if not tracer.errors else "FAIL"
    if args.fault and verdict != "PASS":
        say(f"SCAN FAULT ERROR {args.top}: the netlist fails its own trace before the fault")
        return 2
    label = "reference" if args.fault else "SCAN TRACE"
    say(f"{label} {verdict} {args.top}: {len(tracer.result)} chains, {total} flops, "
        f"longest {longest}, shift cycles {cycles}")
    if verdict != "PASS":
        return 1

    # Testbench table from the good netlist
    clocks = []
    for _, clock in chains:
        if clock not in clocks:
            clocks.append(clock)
    if len(clocks) > 2:
        say(f"SCAN TRACE FAIL {args.top}: the testbench runs two clocks, not {len(clocks)}")
        return 1
    summary = {"top": args.top, "netlist": args.netlist, "cycles": cycles, "clocks": clocks,
               "chains": {str(chain): {key: value for key, value in record.items() if key != "segments"}
                          for chain, record in tracer.result.items()}}
    (out / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    (out / "scan_dut.svh").write_text(testbench_header(level.module, tracer.result, clocks, cycles))

    # Fault copy, traced again
    status = 0
    simulated = level
    replacements = {}
    if args.fault:
        chain = args.fault_chain
        if chain is None and args.fault == "sync":
            holders = [number for number, record in sorted(tracer.result.items())
                       if any(tracer.synchronizer(name) for name in record["segments"][:-1])]
            chain = holders[0] if holders else max(tracer.result)
        elif chain is None:
            chain = max(tracer.result)
        try:
            replacements, description = make_fault(level, args.fault, chain)
        except NetlistError as error:
            say(f"SCAN FAULT ERROR {args.top}: {error}")
            return 2
        say(f"fault: {description}")
        start, end = level.module.span
        faulted = level.text[:start] + rewrite(level.text, level.module, replacements, None) + level.text[end:]
        faulted_path = out / "faulted.v"
        faulted_path.write_text(faulted)
        try:
            simulated = Level(str(faulted_path), args.top, masters, chains, args.library, args.rtl, blocks,
                              args.scan_enable, text=faulted)
        except NetlistError as error:
            say(f"SCAN TRACE FAIL {args.top}: {error}")
            return 1
        report(simulated, say)
        if simulated.tracer.errors:
            say(f"SCAN TRACE FAIL {args.top}: {len(simulated.tracer.errors)} errors in the faulted netlist")
            status = 1
        else:
            say(f"SCAN TRACE PASS {args.top}: the faulted netlist traces clean")
        replacements = {}

    # Simulation netlist
    (out / "netlist.v").write_text(simulated.simulation_text(replacements, args.full))
    scope = "every cell" if args.full else "shift cone"
    say(f"simulation netlist: {simulated.cells(args.full)} cells ({scope}) of {simulated.cells(True)}")
    return status


if __name__ == "__main__":
    sys.exit(main())
