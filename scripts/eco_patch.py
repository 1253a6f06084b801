#!/usr/bin/env python3
"""Logic patch of an ECO: changed registers of a new netlist against a routed database."""

import argparse
import fnmatch
import hashlib
import os
import re
import subprocess
import sys
import tempfile
from collections import Counter, defaultdict

import numpy as np

WORDS = 256
CHECK_WORDS = 4096
EXHAUSTIVE_SUPPORT = 18
CONST0 = "1'b0"
CONST1 = "1'b1"


def plain(name):
    return name.replace("\\", "")


def register_key(name):
    name = plain(name)
    return re.sub(r"\$_\w+_$", "", name)


# Liberty functions of the standard cells

class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}
        self.functions = {}
        self.kind = "comb"


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = pin_depth = -1
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                opened = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", text)
                if opened:
                    group, argument = opened.groups()
                    if group == "cell" and depth == 1:
                        cell = Cell(argument.strip())
                        cells[cell.name] = cell
                        cell_depth = depth
                    elif cell and group == "pin" and depth == cell_depth + 1:
                        pin = argument.strip()
                        pin_depth = depth
                    elif cell and group in ("ff", "ff_bank"):
                        cell.kind = "flop"
                    elif cell and group in ("latch", "latch_bank") and cell.kind == "comb":
                        cell.kind = "latch"
                    elif cell and group == "statetable":
                        cell.kind = "gate"
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", text)
                if attribute and cell:
                    key, value = attribute.groups()
                    if key == "clock_gating_integrated_cell":
                        cell.kind = "gate"
                    elif pin and depth == pin_depth + 1 and key == "direction":
                        cell.directions[pin] = value.strip()
                    elif pin and depth == pin_depth + 1 and key == "function":
                        cell.functions[pin] = value.strip()
                depth += text.count("{") - text.count("}")
                if pin and depth <= pin_depth:
                    pin = None
                if cell and depth <= cell_depth:
                    cell = None
    for cell in cells.values():
        outputs = [p for p, d in cell.directions.items() if d == "output"]
        if cell.kind == "comb" and not outputs:
            cell.kind = "physical"
        elif cell.kind == "comb" and any(p not in cell.functions for p in outputs):
            cell.kind = "macro"
        elif cell.kind == "comb" and all(cell.functions[p] in ("0", "1") for p in outputs):
            cell.kind = "tie"
    return cells


def compile_function(text):
    """Liberty Boolean function as a Python expression over numpy words."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[!()*+^&|']|[01]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return "(~%s)" % primary()
        if token == "(":
            inner = either()
            take()
            result = "(%s)" % inner
        elif token == "0":
            result = "ZERO"
        elif token == "1":
            result = "ONES"
        else:
            result = "v[%r]" % token
        while peek() == "'":
            take()
            result = "(~%s)" % result
        return result

    def exclusive():
        left = primary()
        while peek() == "^":
            take()
            left = "(%s ^ %s)" % (left, primary())
        return left

    def product():
        left = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")", "^")):
            if peek() in ("*", "&"):
                take()
            left = "(%s & %s)" % (left, exclusive())
        return left

    def either():
        left = product()
        while peek() in ("+", "|"):
            take()
            left = "(%s | %s)" % (left, product())
        return left

    return either()


# Netlists

class Netlist:
    def __init__(self, name):
        self.name = name
        self.instances = {}
        self.masters = {}
        self.ports = {}
        self.port_nets = {}
        self.directions = {}
        self.aliases = {}

    def resolve(self, net):
        while net in self.aliases:
            net = self.aliases[net]
        return net

    def finish(self, cells):
        """Drivers and loads of every net."""
        for inst, conns in self.instances.items():
            for pin in list(conns):
                conns[pin] = self.resolve(conns[pin])
        self.driver = {}
        self.loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.resolve(self.port_nets[port])
            self.port_nets[port] = net
            if direction == "input":
                self.driver[net] = ("port", port)
            else:
                self.loads[net].append(("port", port))
        for inst, conns in self.instances.items():
            master = self.masters[inst]
            for pin, net in conns.items():
                direction = pin_direction(cells, self.directions, master, pin)
                if direction == "output":
                    self.driver[net] = (inst, pin)
                else:
                    self.loads[net].append((inst, pin))


def pin_direction(cells, directions, master, pin):
    if master in cells and pin in cells[master].directions:
        return cells[master].directions[pin]
    return directions.get((master, pin), directions.get((master, re.sub(r"\[\d+\]$", "", pin)), "input"))


def tokenize_verilog(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{},;.:=]", text)


def read_verilog(path, cells, directions):
    with open(path) as handle:
        tokens = tokenize_verilog(handle.read())
    netlist = Netlist(path)
    ranges = {}
    position = 0

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def peek():
        return tokens[position]

    def identifier(token):
        return token[1:] if token.startswith("\\") else token

    def constant_bits(token):
        width, value = token.split("'")
        base = value[0].lower()
        digits = value[1:].replace("_", "")
        number = int(digits, {"b": 2, "h": 16, "d": 10}[base])
        return [CONST1 if (number >> bit) & 1 else CONST0 for bit in reversed(range(int(width)))]

    def expression():
        token = take()
        if token == "{":
            bits = []
            while True:
                bits += expression()
                token = take()
                if token == "}":
                    return bits
        if "'" in token:
            return constant_bits(token)
        name = identifier(token)
        if position < len(tokens) and peek() == "[":
            take()
            index = take()
            if peek() == ":":
                take()
                low = take()
                take()
                high = int(index)
                return ["%s[%d]" % (name, bit) for bit in range(high, int(low) - 1, -1)]
            take()
            return ["%s[%s]" % (name, index)]
        if name in ranges:
            high, low = ranges[name]
            step = -1 if high >= low else 1
            return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        return [name]

    while position < len(tokens):
        token = take()
        if token == "module":
            take()
            while take() != ";":
                pass
        elif token in ("input", "output", "wire", "inout"):
            declared = None
            if peek() == "[":
                take()
                high = int(take())
                take()
                low = int(take())
                take()
                declared = (high, low)
            names = []
            while True:
                names.append(identifier(take()))
                if take() == ";":
                    break
            for name in names:
                if declared:
                    ranges[name] = declared
                if token in ("input", "output"):
                    bits = expression_bits(name, declared)
                    for bit in bits:
                        netlist.ports[bit] = token
                        netlist.port_nets[bit] = bit
        elif token == "assign":
            left = expression()
            take()
            right = expression()
            take()
            for target, source in zip(left, right):
                if target != source:
                    netlist.aliases[target] = source
        elif token == "endmodule":
            continue
        else:
            master = token
            inst = identifier(take())
            take()
            conns = {}
            while True:
                token = take()
                if token == ")":
                    break
                if token == ",":
                    continue
                pin = identifier(take())
                take()
                bits = expression() if peek() != ")" else []
                take()
                if len(bits) == 1:
                    conns[pin] = bits[0]
                else:
                    for offset, bit in enumerate(bits):
                        conns["%s[%d]" % (pin, len(bits) - 1 - offset)] = bit
            take()
            netlist.instances[inst] = conns
            netlist.masters[inst] = master
    netlist.directions = directions
    netlist.finish(cells)
    return netlist


def expression_bits(name, declared):
    if not declared:
        return [name]
    high, low = declared
    step = -1 if high >= low else 1
    return ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]


def read_dump(path, directions):
    """Connectivity of the database as eco.tcl writes it."""
    netlist = Netlist(path)
    inst = None
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "port":
                _, name, direction, net = fields
                netlist.ports[name] = "input" if direction == "INPUT" else "output"
                netlist.port_nets[name] = net
            elif fields[0] == "mterm":
                _, master, pin, direction = fields
                directions[(master, pin)] = direction.lower()
            elif fields[0] == "inst":
                _, inst, master = fields
                netlist.instances[inst] = {}
                netlist.masters[inst] = master
            elif fields[0] == "pin":
                _, pin, net = fields
                netlist.instances[inst][pin] = net
    return netlist


# Simulation

class Simulation:
    """Random words on every net; registers, ports, macro and clock-gate outputs are leaves."""

    def __init__(self, netlist, cells, words, seed, flop_names=None, leaf_index=None, template=None, exhaustive=None):
        self.netlist = netlist
        self.cells = cells
        self.words = words
        self.seed = seed
        self.values = {}
        self.support = {}
        self.flop_names = flop_names or {}
        self.leaf_index = {} if leaf_index is None else leaf_index
        self.exhaustive = exhaustive
        if template:
            self.leaf_names = template.leaf_names
            self.functions = template.functions
            return
        self.leaf_names = {}
        self.functions = {}
        for net, source in netlist.driver.items():
            leaf = self.leaf_of(source)
            if leaf is not None:
                self.leaf_names[net] = leaf

    def leaf_of(self, source):
        inst, pin = source
        if inst == "port":
            return "port:" + pin
        master = self.netlist.masters[inst]
        cell = self.cells.get(master)
        kind = cell.kind if cell else "macro"
        if kind == "flop":
            name = self.flop_names.get(inst, register_key(inst))
            return ("!" if pin.endswith("_N") else "") + "reg:" + name
        if kind in ("latch", "gate"):
            return "cell:%s/%s" % (plain(inst), pin)
        if kind == "macro":
            return "macro:%s/%s" % (plain(inst), pin)
        return None

    def leaf_words(self, leaf):
        inverted = leaf.startswith("!")
        name = leaf.lstrip("!")
        if self.exhaustive is not None:
            patterns = np.arange(self.words * 64, dtype=np.uint64)
            bits = ((patterns >> np.uint64(self.exhaustive[name])) & np.uint64(1)).astype(bool)
            words = np.packbits(bits, bitorder="little").view(np.uint64)
            return ~words if inverted else words
        digest = hashlib.blake2b(("%d:%s" % (self.seed, name)).encode(), digest_size=8).digest()
        generator = np.random.default_rng(int.from_bytes(digest, "little"))
        words = biased_words(generator, self.words)
        return ~words if inverted else words

    def leaf_bit(self, leaf):
        name = leaf.lstrip("!")
        if name not in self.leaf_index:
            self.leaf_index[name] = len(self.leaf_index)
        return 1 << self.leaf_index[name]

    def function(self, master, pin):
        key = (master, pin)
        if key not in self.functions:
            code = compile_function(self.cells[master].functions[pin])
            self.functions[key] = eval("lambda v, ZERO, ONES: " + code)
        return self.functions[key]

    def value(self, net):
        """Words and support of a net, computed on demand without recursion."""
        if net in self.values:
            return self.values[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            inputs = self.inputs_of(current)
            pending = [n for n in inputs if n not in self.values]
            if pending:
                stack.extend(pending)
                continue
            stack.pop()
            self.values[current], self.support[current] = self.evaluate(current)
        return self.values[net]

    def inputs_of(self, net):
        if net in (CONST0, CONST1) or net in self.leaf_names:
            return []
        source = self.netlist.driver.get(net)
        if source is None:
            return []
        inst, pin = source
        master = self.netlist.masters[inst]
        cell = self.cells.get(master)
        if cell is None or cell.kind not in ("comb", "tie"):
            return []
        conns = self.netlist.instances[inst]
        return [conns[p] for p, d in cell.directions.items() if d == "input" and p in conns]

    def evaluate(self, net):
        zero = np.zeros(self.words, dtype=np.uint64)
        ones = ~zero
        if net == CONST0:
            return zero, 0
        if net == CONST1:
            return ones, 0
        if net in self.leaf_names:
            leaf = self.leaf_names[net]
            return self.leaf_words(leaf), self.leaf_bit(leaf)
        source = self.netlist.driver.get(net)
        if source is None:
            leaf = "undriven:" + plain(net)
            return self.leaf_words(leaf), self.leaf_bit(leaf)
        inst, pin = source
        master = self.netlist.masters[inst]
        conns = self.netlist.instances[inst]
        cell = self.cells[master]
        inputs = {}
        support = 0
        for input_pin, direction in cell.directions.items():
            if direction != "input":
                continue
            if input_pin in conns:
                inputs[input_pin] = self.values[conns[input_pin]]
                support |= self.support[conns[input_pin]]
            else:
                inputs[input_pin] = zero
        return self.function(master, pin)(inputs, zero, ones), support

    def signature(self, net):
        return hashlib.blake2b(self.value(net).tobytes(), digest_size=16).digest()

    def inverse_signature(self, net):
        return hashlib.blake2b((~self.value(net)).tobytes(), digest_size=16).digest()


def biased_words(generator, count):
    """Blocks of words with 1s at different densities, so that wide ANDs and ORs toggle too."""
    plans = [("and", 1), ("and", 2), ("or", 2), ("and", 3), ("or", 3), ("and", 4), ("or", 4), ("and", 6), ("or", 6)]
    raw = generator.integers(0, 2**64, size=(count, 6), dtype=np.uint64)
    result = np.empty(count, dtype=np.uint64)
    for (operation, width), rows in zip(plans, np.array_split(np.arange(count), len(plans))):
        block = raw[rows, 0].copy()
        for column in range(1, width):
            block = block & raw[rows, column] if operation == "and" else block | raw[rows, column]
        result[rows] = block
    return result


# Endpoints: register, clock-gate and macro inputs, and output ports

UNNAMED = re.compile(r"^_\d+_$")


def kind_of(cells, master):
    cell = cells.get(master)
    return cell.kind if cell else "macro"


def endpoints(netlist, cells, flop_names, ignored_ports=()):
    found = {}
    for inst, conns in netlist.instances.items():
        master = netlist.masters[inst]
        kind = kind_of(cells, master)
        if kind == "flop":
            key = flop_names.get(inst, register_key(inst))
            for pin in ("D", "RESET_B", "CLK"):
                if pin in conns:
                    found[("reg", key, pin)] = (inst, pin, conns[pin])
        elif kind in ("gate", "macro"):
            for pin, net in conns.items():
                if pin_direction(cells, netlist.directions, master, pin) == "input":
                    found[("cell", plain(inst), pin)] = (inst, pin, net)
    for port, direction in netlist.ports.items():
        if direction == "output" and not any(fnmatch.fnmatchcase(plain(port), pattern) for pattern in ignored_ports):
            found[("port", plain(port), "")] = ("port", port, netlist.port_nets[port])
    return found


def twin_names(netlist, cells, seed):
    """Registers without a name of their own take the name of a named one with the same inputs."""
    simulation = Simulation(netlist, cells, 64, seed)
    by_inputs = {}
    unnamed = []
    for inst, conns in sorted(netlist.instances.items()):
        if kind_of(cells, netlist.masters[inst]) != "flop" or "D" not in conns:
            continue
        inputs = tuple(simulation.signature(conns[pin]) for pin in ("D", "RESET_B", "CLK") if pin in conns)
        if UNNAMED.match(register_key(inst)):
            unnamed.append((inst, inputs))
        else:
            by_inputs.setdefault(inputs, register_key(inst))
    names = {}
    for inst, inputs in unnamed:
        if inputs in by_inputs:
            names[inst] = by_inputs[inputs]
    return names


def renamed_registers(new_side, old_side):
    """Registers of the new netlist under another name of an old one with the
    same inputs: synthesis keeps one of two equal registers, not always the same."""
    new_netlist, new_simulation, new_endpoints = new_side
    old_netlist, old_simulation, old_endpoints = old_side

    def inputs(simulation, found, name):
        return tuple(simulation.signature(found[("reg", name, pin)][2]) for pin in ("D", "RESET_B", "CLK")
                     if ("reg", name, pin) in found)

    added = {key[1] for key in new_endpoints if key[0] == "reg" and key not in old_endpoints}
    gone = {key[1] for key in old_endpoints if key[0] == "reg" and key not in new_endpoints}
    by_inputs = {inputs(old_simulation, old_endpoints, name): name for name in sorted(gone)}
    renamed = {}
    for name in sorted(added):
        match = by_inputs.get(inputs(new_simulation, new_endpoints, name))
        if match:
            renamed[new_endpoints[("reg", name, "D")][0]] = match
    return renamed


def compare(new_side, old_side):
    """Endpoints whose function differs, and those that exist only in the new netlist."""
    new_netlist, new_simulation, new_endpoints = new_side
    old_netlist, old_simulation, old_endpoints = old_side
    changed = []
    added = []
    for key in sorted(new_endpoints):
        new_net = new_endpoints[key][2]
        if key not in old_endpoints:
            added.append(key)
        elif new_simulation.signature(new_net) != old_simulation.signature(old_endpoints[key][2]):
            changed.append(key)
    removed = sorted(key for key in old_endpoints if key not in new_endpoints)
    return changed, added, removed


def support_names(simulation, *supports):
    union = 0
    for support in supports:
        union |= support
    return sorted(name for name, bit in simulation.leaf_index.items() if union >> bit & 1)


def checking_pair(new_simulation, model_simulation, names):
    """Simulations with many more patterns than the signature, exhaustive on a small support."""
    if len(names) <= EXHAUSTIVE_SUPPORT:
        words = max(1, (1 << len(names)) // 64)
        order = {name: position for position, name in enumerate(names)}
    else:
        words = CHECK_WORDS
        order = None
    new_check = Simulation(new_simulation.netlist, new_simulation.cells, words, 11, new_simulation.flop_names,
                           {}, new_simulation, order)
    model_check = Simulation(model_simulation.netlist, model_simulation.cells, words, 11,
                             model_simulation.flop_names, {}, model_simulation, order)
    return new_check, model_check


def checked_value(simulation, net):
    try:
        return simulation.value(net)
    except KeyError:
        # a leaf outside the support being checked
        return None


# Patch

class Patch:
    """Cells and connections that make the database compute the new netlist.
    Every net of the new netlist that an existing net already computes is
    taken from the database; the rest is copied gate by gate."""

    def __init__(self, prefix, cells, new, new_simulation, database, database_simulation):
        self.prefix = prefix
        self.cells = cells
        self.new = new
        self.new_simulation = new_simulation
        self.database = database
        self.references = {}
        self.created = []
        self.registers = {}
        self.changes = []
        self.register_nets = {}
        self.created_nets = set()
        self.inverses = {}
        self.excluded = set()
        self.count = 0
        self.rejected = 0
        self.rebase(database, database_simulation)

    def name(self, kind):
        self.count += 1
        name = "%s_%s_%d" % (self.prefix, kind, self.count)
        if kind == "net":
            self.created_nets.add(name)
        return name

    def rebase(self, model, simulation):
        """Candidate nets by function, from the database as patched so far."""
        self.model = model
        self.model_simulation = simulation
        self.index = defaultdict(list)
        for net, source in model.driver.items():
            inst, pin = source
            if net in self.excluded or (inst != "port" and kind_of(self.cells, model.masters[inst]) == "tie"):
                continue
            words = simulation.value(net)
            if not words.any() or not (~words).any():
                continue
            self.index[(simulation.signature(net), simulation.support[net])].append(net)

    def existing(self, net, inverted=False):
        simulation = self.new_simulation
        signature = simulation.inverse_signature(net) if inverted else simulation.signature(net)
        found = self.index.get((signature, simulation.support[net]))
        if not found:
            return None
        new_check, model_check = checking_pair(simulation, self.model_simulation,
                                               support_names(simulation, simulation.support[net]))
        wanted = new_check.value(net)
        if inverted:
            wanted = ~wanted
        checked = [candidate for candidate in found
                   if np.array_equal(checked_value(model_check, candidate), wanted)]
        self.rejected += len(found) - len(checked)
        if not checked:
            return None
        created = [candidate for candidate in checked if candidate in self.created_nets]
        return ("new", created[0]) if created else ("db", checked)

    def reference(self, net):
        if net in self.references:
            return self.references[net]
        result = self._reference(net)
        self.references[net] = result
        return result

    def _reference(self, net):
        if net == CONST0 or net == CONST1:
            return ("const", 1 if net == CONST1 else 0)
        source = self.new.driver.get(net)
        if source is None:
            raise SystemExit("eco_patch: net %s of the new netlist has no driver" % net)
        inst, pin = source
        kind = "port" if inst == "port" else kind_of(self.cells, self.new.masters[inst])
        if kind == "tie":
            return ("const", int(self.cells[self.new.masters[inst]].functions[pin]))
        if net in self.register_nets:
            return ("new", self.register_nets[net])
        self.new_simulation.value(net)
        found = self.existing(net)
        if found:
            return found
        if kind != "comb":
            raise SystemExit("eco_patch: %s %s/%s of the new netlist has no counterpart in the database" % (kind, inst, pin))
        master = self.new.masters[inst]
        conns = self.new.instances[inst]
        function = self.cells[master].functions[pin]
        inputs = [p for p, d in self.cells[master].directions.items() if d == "input"]
        if function == inputs[0] and len(inputs) == 1:
            return self.reference(conns[inputs[0]])
        found = self.existing(net, inverted=True)
        if found:
            return self.gate("sg13g2_inv_1", [("A", found)], "Y")
        output = self.name("net")
        self.references[net] = ("new", output)
        pins = [(p, self.reference(conns[p])) for p in inputs if p in conns]
        self.created.append((self.name("cell"), master, pins + [(pin, ("new", output))]))
        if function == "!(A)":
            self.inverses[output] = pins[0][1]
            if pins[0][1][0] == "new":
                self.inverses[pins[0][1][1]] = ("new", output)
        return ("new", output)

    def gate(self, master, pins, output_pin):
        output = self.name("net")
        self.created.append((self.name("cell"), master, pins + [(output_pin, ("new", output))]))
        if self.cells[master].functions.get(output_pin) == "!(A)":
            self.inverses[output] = pins[0][1]
            if pins[0][1][0] == "new":
                self.inverses[pins[0][1][1]] = ("new", output)
        return ("new", output)

    def complement(self, net):
        reference = self.reference(net)
        if reference[0] == "new" and reference[1] in self.inverses:
            return self.inverses[reference[1]]
        found = self.existing(net, inverted=True)
        if found:
            return found
        return self.gate("sg13g2_inv_1", [("A", reference)], "Y")

    # Load substitution

    def substitute(self, register, kept):
        """Every load of a register's outputs moves to a kept net of the new
        netlist, and to its complement for Q_N; scan data stays."""
        database = self.database
        insts = [inst for inst in database.instances
                 if kind_of(self.cells, database.masters[inst]) == "flop" and register_key(inst) == register_key(register)]
        if len(insts) != 1:
            raise SystemExit("eco_patch: substituted register %s is not in the database" % register)
        if kept not in self.new.driver:
            raise SystemExit("eco_patch: kept net %s is not in the new netlist" % kept)
        inst = insts[0]
        moves = []
        for pin in ("Q", "Q_N"):
            net = database.instances[inst].get(pin)
            if net is None:
                continue
            for load, load_pin in database.loads.get(net, []):
                if load == "port":
                    raise SystemExit("eco_patch: %s drives port %s directly" % (register, load_pin))
                reaches = self.scan_reach(load, load_pin)
                if reaches == "scan":
                    continue
                if reaches == "both":
                    raise SystemExit("eco_patch: a buffer after %s feeds scan data and logic" % register)
                moves.append((load, load_pin, pin))
        self.excluded |= self.fanout(database, [(load, load_pin) for load, load_pin, _ in moves])
        self.rebase(self.model, self.model_simulation)
        for load, load_pin, pin in moves:
            reference = self.reference(kept) if pin == "Q" else self.complement(kept)
            self.changes.append((load, load_pin, reference))
        return len(moves)

    def scan_reach(self, inst, pin):
        """Whether a load leads, through buffers, to scan data pins, logic or both."""
        database = self.database
        found = set()
        pending = [(inst, pin)]
        while pending:
            inst, pin = pending.pop()
            master = database.masters[inst]
            cell = self.cells.get(master)
            if cell and cell.kind == "flop" and pin == "SCD":
                found.add("scan")
                continue
            inputs = [p for p, d in cell.directions.items() if d == "input"] if cell else []
            outputs = [p for p, d in cell.directions.items() if d == "output"] if cell else []
            if cell and cell.kind == "comb" and len(inputs) == 1 and len(outputs) == 1 and cell.functions.get(outputs[0]) == inputs[0]:
                net = database.instances[inst].get(outputs[0])
                pending += [load for load in database.loads.get(net, []) if load[0] != "port"]
                if any(load[0] == "port" for load in database.loads.get(net, [])):
                    found.add("logic")
            else:
                found.add("logic")
        if found == {"scan"}:
            return "scan"
        return "both" if len(found) > 1 else "logic"

    def fanout(self, netlist, pins):
        """Nets whose function follows from the given input pins, up to registers."""
        nets = set()
        pending = list(pins)
        while pending:
            inst, pin = pending.pop()
            cell = self.cells.get(netlist.masters[inst])
            if not cell or cell.kind != "comb":
                continue
            for output, direction in cell.directions.items():
                net = netlist.instances[inst].get(output)
                if direction == "output" and net and net not in nets:
                    nets.add(net)
                    pending += [load for load in netlist.loads.get(net, []) if load[0] != "port"]
        return nets

    # New registers

    def add_register(self, name, inst):
        outputs = []
        for pin in ("Q", "Q_N"):
            net = self.new.instances[inst].get(pin)
            if net and self.new.loads.get(net):
                output = self.name("net")
                self.register_nets[net] = output
                outputs.append((pin, ("new", output)))
        self.registers[name] = [inst, outputs]

    def connect_registers(self):
        for name, (inst, pins) in self.registers.items():
            conns = self.new.instances[inst]
            for pin in ("D", "RESET_B", "CLK"):
                if pin in conns:
                    pins.append((pin, self.reference(conns[pin])))

    # Changed registers

    def rectify(self, inst, pin, new_net):
        """A changed input gets its old net joined with a term of existing nets
        where that gives the new function, else a copy of its cone."""
        old_net = self.model.instances[inst][pin]
        reference = self.term_patch(old_net, new_net)
        if reference is None:
            reference = self.reference(new_net)
        self.changes.append((inst, pin, reference))

    def term_patch(self, old_net, new_net):
        """old | (a & b ...) where the new function only adds ones, old & !(a & b ...)
        where it only drops them; up to four existing nets, picked greedily."""
        simulation = self.model_simulation
        wanted = self.new_simulation.value(new_net)
        old = simulation.value(old_net)
        if not (old & ~wanted).any():
            inside, outside, joined = wanted & ~old, ~wanted, "or"
        elif not (wanted & ~old).any():
            inside, outside, joined = old & ~wanted, wanted, "and"
        else:
            return None
        support = self.new_simulation.support[new_net] | simulation.support[old_net]
        pool = {}
        for net in self.model.driver:
            if net in self.excluded or net == old_net:
                continue
            words = simulation.value(net)
            if simulation.support[net] & ~support:
                continue
            if words.any() and (~words).any() and not (inside & ~words).any():
                pool.setdefault(simulation.signature(net), (bin(simulation.support[net]).count("1"), net))
        candidates = [net for _, net in sorted(pool.values())]
        if not candidates:
            return None
        matrix = np.stack([simulation.value(net) for net in candidates])
        term = ~np.zeros_like(wanted)
        literals = []
        while (term & outside).any() and len(literals) < 4:
            excess = [sum(bin(int(word)).count("1") for word in row) for row in (term & matrix & outside)]
            best = int(np.argmin(excess))
            literals.append(candidates[best])
            term = term & matrix[best]
        if (term & outside).any():
            return None

        names = support_names(self.new_simulation, support, *[simulation.support[net] for net in literals])
        new_check, model_check = checking_pair(self.new_simulation, simulation, names)
        values = [checked_value(model_check, net) for net in [old_net] + literals]
        if any(value is None for value in values):
            return None
        product = values[1]
        for value in values[2:]:
            product = product & value
        result = values[0] | product if joined == "or" else values[0] & ~product
        if not np.array_equal(result, new_check.value(new_net)):
            self.rejected += 1
            return None

        references = []
        for net in literals:
            equal = self.index.get((simulation.signature(net), simulation.support[net]), [net])
            references.append(("new", net) if net in self.created_nets else ("db", equal))
        # The old net itself, so that the old logic keeps its load
        old_reference = ("db", [old_net])
        if joined == "or" and len(references) <= 2:
            if len(references) == 1:
                return self.gate("sg13g2_or2_1", [("A", old_reference), ("B", references[0])], "X")
            return self.gate("sg13g2_a21o_1", [("A1", references[0]), ("A2", references[1]), ("B1", old_reference)], "X")
        if len(references) == 1:
            product_reference = references[0]
        else:
            master = "sg13g2_and%d_1" % len(references[:-1]) if joined == "or" else "sg13g2_and%d_1" % len(references)
            pins = [(pin, reference) for pin, reference in zip("ABCD", references[:-1] if joined == "or" else references)]
            if len(pins) == 1:
                product_reference = pins[0][1]
            else:
                product_reference = self.gate(master, pins, "X")
        if joined == "or":
            return self.gate("sg13g2_a21o_1", [("A1", product_reference), ("A2", references[-1]), ("B1", old_reference)], "X")
        return self.gate("sg13g2_nor2b_1", [("A", product_reference), ("B_N", old_reference)], "Y")

    # The database as patched, for the next comparison

    @staticmethod
    def model_net(reference):
        kind, value = reference
        if kind == "db":
            return value[0]
        if kind == "const":
            return CONST1 if value else CONST0
        return value

    def patched(self, directions):
        database = self.database
        model = Netlist("patched")
        model.directions = directions
        model.ports = dict(database.ports)
        model.port_nets = dict(database.port_nets)
        model.instances = {inst: dict(conns) for inst, conns in database.instances.items()}
        model.masters = dict(database.masters)
        for name, master, pins in self.created:
            model.instances[name] = {pin: self.model_net(reference) for pin, reference in pins}
            model.masters[name] = master
        for name, (inst, pins) in self.registers.items():
            model.instances[name] = {pin: self.model_net(reference) for pin, reference in pins}
            model.masters[name] = "sg13g2_sdfrbp_1"
        for inst, pin, reference in self.changes:
            if inst == "port":
                model.port_nets[pin] = self.model_net(reference)
            else:
                model.instances[inst][pin] = self.model_net(reference)
        model.finish(self.cells)
        return model


# Patch on the spare cell types

def unary(cell):
    """'buffer' or 'inverter' for a combinational cell with one input of that function."""
    inputs = [p for p, d in cell.directions.items() if d == "input"]
    outputs = [p for p, d in cell.directions.items() if d == "output"]
    if cell.kind != "comb" or len(inputs) != 1 or len(outputs) != 1:
        return None
    function = eval("lambda v, ZERO, ONES: " + compile_function(cell.functions[outputs[0]]))
    zero = np.zeros(1, dtype=np.uint64)
    low, high = (int(function({inputs[0]: value}, zero, ~zero)[0]) & 1 for value in (zero, ~zero))
    return {(0, 1): "buffer", (1, 0): "inverter"}.get((low, high))


class PatchModule:
    """The combinational cells of a patch as a Verilog module. Its inputs are
    existing nets and register outputs, its outputs the nets that registers
    and changed pins read."""

    def __init__(self, patch, cells, scan_flop):
        self.driven = {}
        for name, master, pins in patch.created:
            for pin, reference in pins:
                if cells[master].directions.get(pin) == "output":
                    self.driven[reference[1]] = name
        flop = cells[scan_flop]
        read = [reference for _, pins in patch.registers.values() for pin, reference in pins
                if flop.directions.get(pin) != "output"]
        read += [reference for _, _, reference in patch.changes]
        self.outputs = []
        for kind, value in read:
            if kind == "new" and value in self.driven and value not in [net for _, net in self.outputs]:
                self.outputs.append(("out_%d" % len(self.outputs), value))
        self.inputs = {}
        self.ports = {}
        self.wires = {net: "n_%d" % index for index, net in enumerate(self.driven)}

        body = []
        for name, master, pins in patch.created:
            cell = cells[master]
            connected = dict(pins)
            terms = {pin: self.term(connected.get(pin, ("const", 0)))
                     for pin, direction in cell.directions.items() if direction == "input"}
            for pin, direction in cell.directions.items():
                if direction == "output" and pin in connected:
                    code = compile_function(cell.functions[pin]).replace("ZERO", "1'b0").replace("ONES", "1'b1")
                    code = re.sub(r"v\['(\w+)'\]", lambda match: terms[match.group(1)], code)
                    body.append("  assign %s = %s;" % (self.wires[connected[pin][1]], code))
        body += ["  assign %s = %s;" % (port, self.wires[net]) for port, net in self.outputs]
        ports = list(self.inputs) + [port for port, _ in self.outputs]
        self.verilog = "\n".join(["module eco_patch(%s);" % ", ".join(ports)]
                                 + ["  input %s;" % port for port in self.inputs]
                                 + ["  output %s;" % port for port, _ in self.outputs]
                                 + ["  wire %s;" % wire for wire in self.wires.values()]
                                 + body + ["endmodule", ""])

    def term(self, reference):
        kind, value = reference
        if kind == "const":
            return "1'b1" if value else "1'b0"
        if kind == "new" and value in self.driven:
            return self.wires[value]
        key = (kind, tuple(value) if kind == "db" else value)
        if key not in self.ports:
            self.ports[key] = "in_%d" % len(self.ports)
            self.inputs[self.ports[key]] = reference
        return self.ports[key]


def map_to_spares(module, cells, types, liberty, work):
    """The module through Yosys and ABC with every other cell of the library set dont_use."""
    with open(os.path.join(work, "patch.v"), "w") as handle:
        handle.write(module.verilog)
    avoided = " ".join("-dont_use %s" % name for name in sorted(cells) if name not in types)
    script = ["read_verilog patch.v",
              "synth -flatten -top eco_patch -noabc",
              "abc -liberty %s %s" % (liberty, avoided),
              "opt_clean -purge",
              "write_verilog -noattr -noexpr mapped.v"]
    # ABC runs in /tmp, since it hangs with a long TMPDIR
    try:
        result = subprocess.run(["yosys", "-q", "-l", "yosys.log", "-p", "; ".join(script)], cwd=work,
                                env=dict(os.environ, TMPDIR="/tmp"), capture_output=True, text=True)
    except FileNotFoundError:
        raise SystemExit("eco_patch: yosys is not on PATH, so the patch cannot be mapped onto the spare types")
    if result.returncode:
        with open(os.path.join(work, "yosys.log")) as handle:
            log = handle.read().strip().splitlines()
        errors = [line for line in log if "ERROR" in line or "Error" in line] or log[-6:]
        raise SystemExit("eco_patch: ABC cannot map the patch onto the spare types %s:\n%s" % (
            " ".join(types), "\n".join(errors)))
    return read_verilog(os.path.join(work, "mapped.v"), cells, {})


def rebuild(patch, module, mapped, cells, types):
    """Patch cells from the mapped module, under new names of the patch.
    Buffers go, except where an output equals an input or another output."""
    replaced = {}
    for inst in [inst for inst, master in mapped.masters.items() if unary(cells[master]) == "buffer"]:
        conns = mapped.instances.pop(inst)
        master = mapped.masters.pop(inst)
        source, = [conns[p] for p, d in cells[master].directions.items() if d == "input"]
        target, = [conns[p] for p, d in cells[master].directions.items() if d == "output"]
        replaced[target] = source

    def follow(net):
        while net in replaced:
            net = replaced[net]
        return net

    drivers = set()
    for inst, conns in mapped.instances.items():
        for pin in conns:
            conns[pin] = follow(conns[pin])
            if cells[mapped.masters[inst]].directions[pin] == "output":
                drivers.add(conns[pin])
    references = dict(module.inputs)
    references[CONST0] = ("const", 0)
    references[CONST1] = ("const", 1)
    bridges = []
    for port, net in module.outputs:
        source = follow(mapped.port_nets[port])
        if source in drivers and source not in references:
            references[source] = ("new", net)
        else:
            bridges.append((net, references[source]))

    created = []
    names = {}
    for inst, conns in mapped.instances.items():
        for pin, net in conns.items():
            if net not in references:
                references[net] = ("new", patch.name("net"))
        names[inst] = patch.name("cell")
    for inst, conns in mapped.instances.items():
        cell = cells[mapped.masters[inst]]
        order = [p for p, d in cell.directions.items() if d == "input"] + [p for p, d in cell.directions.items() if d == "output"]
        created.append((names[inst], mapped.masters[inst], [(pin, references[conns[pin]]) for pin in order if pin in conns]))

    # Outputs equal to an input, another output or a constant
    constants = {}
    buffers = [name for name in types if unary(cells[name]) == "buffer"]
    for net, reference in bridges:
        if reference[0] == "const":
            constants[net] = reference
            continue
        if not buffers:
            raise SystemExit("eco_patch: patch output %s equals an input or another output, "
                             "and no buffer among the spare types" % net)
        pins = list(cells[buffers[0]].directions)
        source, = [p for p in pins if cells[buffers[0]].directions[p] == "input"]
        target, = [p for p in pins if cells[buffers[0]].directions[p] == "output"]
        created.append((patch.name("cell"), buffers[0], [(source, reference), (target, ("new", net))]))
    for name, (inst, pins) in patch.registers.items():
        pins[:] = [(pin, constants.get(reference[1], reference) if reference[0] == "new" else reference)
                   for pin, reference in pins]
    patch.changes = [(inst, pin, constants.get(reference[1], reference) if reference[0] == "new" else reference)
                     for inst, pin, reference in patch.changes]
    return created, constants


def module_netlist(created, cells, inputs):
    netlist = Netlist("patch")
    for name, master, pins in created:
        netlist.instances[name] = {pin: Patch.model_net(reference) for pin, reference in pins}
        netlist.masters[name] = master
    for reference in inputs.values():
        net = Patch.model_net(reference)
        netlist.ports[net] = "input"
        netlist.port_nets[net] = net
    netlist.finish(cells)
    return netlist


def check_module(before, after, module, constants, cells):
    """The mapped module against the original at every output, exhaustively on a small input count."""
    names = sorted({"port:" + Patch.model_net(reference) for reference in module.inputs.values()})
    if len(names) <= EXHAUSTIVE_SUPPORT:
        words = max(1, (1 << len(names)) // 64)
        order = {name: position for position, name in enumerate(names)}
    else:
        words, order = CHECK_WORDS, None
    old = Simulation(module_netlist(before, cells, module.inputs), cells, words, 13, exhaustive=order)
    new = Simulation(module_netlist(after, cells, module.inputs), cells, words, 13, exhaustive=order)
    for _, net in module.outputs:
        target = Patch.model_net(constants.get(net, ("new", net)))
        if not np.array_equal(old.value(net), new.value(target)):
            raise SystemExit("eco_patch: the patch on the spare types differs from the original at %s" % net)
    return "checked exhaustively" if order is not None else "checked on %d random patterns" % (words * 64)


def spare_patch(patch, cells, types, liberty, scan_flop):
    """Combinational cells of the patch mapped again onto the spare types."""
    unknown = [name for name in types if name not in cells]
    if unknown:
        raise SystemExit("eco_patch: spare types not in %s: %s" % (liberty, " ".join(unknown)))
    if patch.registers and scan_flop not in types:
        raise SystemExit("eco_patch: the patch has %d registers of type %s, which is not a spare type" % (
            len(patch.registers), scan_flop))

    # ABC needs an inverter, a buffer and a gate of two inputs in the library, and crashes without the buffer
    logic = [cells[name] for name in types if cells[name].kind == "comb"]
    needed = [("an inverter", any(unary(cell) == "inverter" for cell in logic)),
              ("a buffer", any(unary(cell) == "buffer" for cell in logic)),
              ("a gate of two or more inputs", any(list(cell.directions.values()).count("input") > 1 for cell in logic))]
    missing = [text for text, found in needed if not found]
    if patch.created and missing:
        raise SystemExit("eco_patch: the spare types lack %s, so ABC cannot map the patch onto them: %s" % (
            " and ".join(missing), " ".join(types)))

    before = list(patch.created)
    lines = ["patch cells before mapping onto the spare types %s" % cell_counts(patch, before, scan_flop)]
    module = PatchModule(patch, cells, scan_flop)
    constants = {}
    if before:
        with tempfile.TemporaryDirectory(prefix="eco_patch_", dir="/tmp") as work:
            mapped = map_to_spares(module, cells, types, liberty, work)
        patch.created, constants = rebuild(patch, module, mapped, cells, types)
        outside = sorted({master for _, master, _ in patch.created} - set(types))
        if outside:
            raise SystemExit("eco_patch: ABC used types outside the spare types: %s" % " ".join(outside))
        lines.append("patch module of %d inputs and %d outputs equals its mapping, %s" % (
            len(module.inputs), len(module.outputs), check_module(before, patch.created, module, constants, cells)))
    lines.append("patch cells on the spare types %s" % cell_counts(patch, patch.created, scan_flop))
    if constants:
        lines.append("patch outputs tied: %s" % " ".join("%s=%d" % (net, value) for net, (_, value) in sorted(constants.items())))
    return lines


def cell_counts(patch, created, scan_flop):
    counts = Counter(master for _, master, _ in created)
    if patch.registers:
        counts[scan_flop] += len(patch.registers)
    return "%d: %s" % (sum(counts.values()), ", ".join("%s %d" % item for item in sorted(counts.items())))


def database_name(name):
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", plain(name))


def tcl_reference(reference):
    kind, value = reference
    if kind == "db":
        return "{db {%s}}" % " ".join("{%s}" % net for net in value)
    return "{%s {%s}}" % (kind, value)


def read_list(path, fields):
    rows = []
    with open(path) as handle:
        for line in handle:
            line = line.split("#")[0].strip()
            if line:
                row = line.split()
                if len(row) != fields:
                    raise SystemExit("eco_patch: %s: line '%s' needs %d fields" % (path, line, fields))
                rows.append(row)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--database", required=True, help="connectivity dump of the start database")
    parser.add_argument("--start-netlist", help="synthesized netlist of the start database")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the new revision")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--registers", help="registers that the change adds or changes, which the comparison must find")
    parser.add_argument("--substitutions", help="registers whose loads move to a kept net of the new netlist")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that the flow rewires, such as scan outputs")
    parser.add_argument("--prefix", required=True)
    parser.add_argument("--scan-flop", default="sg13g2_sdfrbp_1")
    parser.add_argument("--spare-types", help="cell types of the spare cells, the only types that the patch may use")
    parser.add_argument("--output", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()
    sys.setrecursionlimit(200000)

    cells = read_liberty(options.liberty)
    directions = {}
    database = read_dump(options.database, directions)
    database.directions = directions
    database.finish(cells)
    new = read_verilog(options.netlist, cells, directions)

    leaf_index = {}
    database_names = twin_names(database, cells, 1)
    new_names = twin_names(new, cells, 1)
    database_simulation = Simulation(database, cells, WORDS, 7, database_names, leaf_index)
    new_simulation = Simulation(new, cells, WORDS, 7, new_names, leaf_index)
    database_endpoints = endpoints(database, cells, database_names, options.ignore_ports)
    new_endpoints = endpoints(new, cells, new_names, options.ignore_ports)
    renamed = renamed_registers((new, new_simulation, new_endpoints), (database, database_simulation, database_endpoints))
    if renamed:
        new_names.update(renamed)
        new_simulation = Simulation(new, cells, WORDS, 7, new_names, leaf_index)
        new_endpoints = endpoints(new, cells, new_names, options.ignore_ports)
    new_side = (new, new_simulation, new_endpoints)
    changed, added, removed = compare(new_side, (database, database_simulation, database_endpoints))

    lines = ["register %s of the new netlist is %s of the database" % (plain(inst), name) for inst, name in sorted(renamed.items())]
    registers_changed = sorted({key[1] for key in changed if key[0] == "reg"})
    registers_added = sorted({key[1] for key in added if key[0] == "reg"})
    registers_removed = sorted({key[1] for key in removed if key[0] == "reg"})
    others = [key for key in changed if key[0] != "reg"]
    lines.append("changed registers %d: %s" % (len(registers_changed), " ".join(registers_changed)))
    lines.append("new registers %d: %s" % (len(registers_added), " ".join(registers_added)))
    lines.append("registers gone from the new netlist %d: %s" % (len(registers_removed), " ".join(registers_removed)))
    lines.append("other changed endpoints %d: %s" % (len(others), " ".join("%s/%s" % key[1:] for key in others)))
    unsupported = [key for key in added + removed if key[0] != "reg"]
    if unsupported:
        raise SystemExit("eco_patch: endpoints without a counterpart: %s" % unsupported)

    if options.start_netlist:
        start = read_verilog(options.start_netlist, cells, directions)
        names = twin_names(start, cells, 1)
        start_simulation = Simulation(start, cells, WORDS, 7, names, leaf_index)
        start_side = (start, start_simulation, endpoints(start, cells, names, options.ignore_ports))
        start_renamed = renamed_registers(start_side, (database, database_simulation, database_endpoints))
        if start_renamed:
            names.update(start_renamed)
            start_side = (start, Simulation(start, cells, WORDS, 7, names, leaf_index), endpoints(start, cells, names, options.ignore_ports))
        synth_changed, synth_added, _ = compare(new_side, start_side)
        from_synthesis = sorted({key[1] for key in synth_changed + synth_added if key[0] == "reg"})
        lines.append("changed or new registers against the start netlist %d: %s" % (len(from_synthesis), " ".join(from_synthesis)))
        if set(from_synthesis) != set(registers_changed + registers_added):
            lines.append("note: the start database differs from its netlist in these registers: %s" %
                         " ".join(sorted(set(from_synthesis) ^ set(registers_changed + registers_added))))

    # The comparison must find exactly the registers that the change names
    if options.registers:
        listed = {(kind, name) for kind, name in read_list(options.registers, 2)}
        found = {("added", name) for name in registers_added} | {("changed", name) for name in registers_changed}
        if listed != found:
            print("\n".join(lines))
            raise SystemExit("eco_patch: registers differ from %s: missing %s, not listed %s" % (
                options.registers, sorted(listed - found), sorted(found - listed)))
        lines.append("registers match %s" % options.registers)

    patch = Patch(options.prefix, cells, new, new_simulation, database, database_simulation)
    for key in added:
        inst = new_endpoints[key][0]
        if key[2] == "D":
            name = inst if not UNNAMED.match(register_key(inst)) else patch.name("register")
            patch.add_register(database_name(name), inst)

    # Loads moved to kept nets
    if options.substitutions:
        for register, kept in read_list(options.substitutions, 2):
            moved = patch.substitute(register, kept)
            lines.append("moved %d loads of %s to %s" % (moved, register, kept))

    model = patch.patched(directions)
    patch.rebase(model, Simulation(model, cells, WORDS, 7, database_names, leaf_index))
    patch.connect_registers()

    # What still differs gets a gate or a copy of its cone
    model = patch.patched(directions)
    model_simulation = Simulation(model, cells, WORDS, 7, database_names, leaf_index)
    patch.rebase(model, model_simulation)
    remaining, _, _ = compare(new_side, (model, model_simulation, endpoints(model, cells, database_names, options.ignore_ports)))
    for key in remaining:
        db_inst, db_pin, _ = database_endpoints[key]
        if db_inst == "port":
            db_inst, db_pin = port_endpoint(database, cells, db_pin)
        patch.rectify(db_inst, db_pin, new_endpoints[key][2])
        lines.append("rectified %s/%s" % key[1:])

    if options.spare_types:
        lines += spare_patch(patch, cells, options.spare_types.split(), options.liberty[0], options.scan_flop)

    # Every register of the patched database must now compute the new netlist
    model = patch.patched(directions)
    final_index = {}
    final_new = Simulation(new, cells, WORDS, 29, new_names, final_index)
    final_model = Simulation(model, cells, WORDS, 29, database_names, final_index)
    differing, missing, _ = compare((new, final_new, new_endpoints),
                                    (model, final_model, endpoints(model, cells, database_names, options.ignore_ports)))
    if differing or missing:
        print("\n".join(lines))
        raise SystemExit("eco_patch: the patched database still differs at %s" % (differing + missing))
    lines.append("patched database equals the new netlist at every register, macro input and port")

    with open(options.output, "w") as out:
        out.write("# Generated by scripts/eco_patch.py\n")
        out.write("set eco_registers {\n")
        for name, (inst, pins) in patch.registers.items():
            out.write("  {{%s} %s {%s}}\n" % (name, options.scan_flop, " ".join("%s %s" % (p, tcl_reference(r)) for p, r in pins)))
        out.write("}\nset eco_cells {\n")
        for name, master, pins in patch.created:
            out.write("  {%s %s {%s}}\n" % (name, master, " ".join("%s %s" % (p, tcl_reference(r)) for p, r in pins)))
        out.write("}\nset eco_changes {\n")
        for inst, pin, reference in patch.changes:
            out.write("  {{%s} {%s} %s}\n" % (inst, pin, tcl_reference(reference)))
        out.write("}\n")
    lines.append("new cells %d, new registers %d, reconnected pins %d" % (len(patch.created), len(patch.registers), len(patch.changes)))
    if patch.rejected:
        lines.append("note: %d nets matched a signature but failed the second check" % patch.rejected)
    with open(options.report, "w") as report:
        report.write("\n".join(lines) + "\n")
    print("\n".join(lines))


def port_endpoint(database, cells, port):
    """An output port is reconnected at the input of its port buffer, if it has one."""
    net = database.port_nets[port]
    source = database.driver.get(net)
    if source and source[0] != "port":
        inst, pin = source
        cell = cells.get(database.masters[inst])
        inputs = [p for p, d in cell.directions.items() if d == "input"] if cell else []
        if cell and cell.kind == "comb" and len(inputs) == 1 and cell.functions.get(pin) == inputs[0]:
            return inst, inputs[0]
    return "port", port


if __name__ == "__main__":
    main()
