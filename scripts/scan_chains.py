#!/usr/bin/env python3
# Scan chain description and shift simulation inputs

import argparse
import gzip
import hashlib
import itertools
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

CHAINS = 12
DOMAINS = ("core_clk", "fab_clk")
SCAN_ENABLE = "scan_en"
MAX_LENGTH = 4096
COLUMNS = ("chain", "position", "kind", "cell", "master", "clock", "in", "out", "wire_inv", "cell_inv", "polarity")
CELL = re.compile(r"\b(\w+?)_ASAP7_75t_(R|L|SL)\b")
BLOCK = re.compile(r"^\s*(module|primitive)\s+(\w+)(.*?)^\s*end\1\b", re.S | re.M)


class Failure(Exception):
    pass


def progress(text):
    print(f"scan-chains: {text}", flush=True)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# Boolean expressions of Liberty

def parse_expression(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]|\S", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take() if peek() is not None else None
        if token == "!":
            node = ("not", primary())
        elif token == "(":
            node = either()
            if take() != ")":
                raise Failure(f"unbalanced Liberty expression '{text}'")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            raise Failure(f"unreadable Liberty expression '{text}'")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = primary()
        while peek() == "^":
            take()
            node = ("xor", node, primary())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and (peek() in ("!", "(", "0", "1") or re.match(r"[A-Za-z_]", peek()))):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        raise Failure(f"unreadable Liberty expression '{text}'")
    return tree


def evaluate(tree, values):
    kind = tree[0]
    if kind == "const":
        return tree[1]
    if kind == "pin":
        if tree[1] not in values:
            raise Failure(f"Liberty expression uses {tree[1]}, which is not understood here")
        return values[tree[1]]
    if kind == "not":
        return 1 - evaluate(tree[1], values)
    left = evaluate(tree[1], values)
    right = evaluate(tree[2], values)
    return {"and": left & right, "or": left | right, "xor": left ^ right}[kind]


def names_in(tree):
    if tree[0] == "pin":
        return {tree[1]}
    if tree[0] == "const":
        return set()
    return set().union(*(names_in(child) for child in tree[1:]))


def relation(function, data, fixed, free):
    """0 where the function follows data, 1 where it is its complement, None otherwise."""
    seen = set()
    for values in itertools.product((0, 1), repeat=len(free) + 1):
        inputs = dict(fixed)
        inputs.update(zip([data] + list(free), values))
        seen.add(function(inputs) ^ inputs[data])
    return seen.pop() if len(seen) == 1 else None


# Cell views

class Cell:
    def __init__(self, name, body):
        self.name = name
        self.pins = {}
        self.buses = {}
        self.functions = {}
        self.gate_pins = {}
        self.ff = None
        self.latch = None
        self.memo = {}
        headers = list(re.finditer(r"\b(pin|bus|ff|latch|statetable)\s*\(\s*\"?([^)\"]*)\"?\s*\)\s*\{", body))
        self.clock_gate = bool(re.search(r"\bclock_gating_integrated_cell\s*:", body[:headers[0].start()] if headers else body))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(body)
            segment = body[header.end():end]
            group, argument = header.group(1), header.group(2).strip()
            if group in ("pin", "bus"):
                direction = re.search(r"\bdirection\s*:\s*\"?(\w+)", segment)
                if direction is None:
                    continue
                (self.pins if group == "pin" else self.buses)[argument] = direction.group(1)
                function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", segment)
                if function:
                    self.functions[argument] = parse_expression(function.group(1))
                for role in re.findall(r"\bclock_gate_(clock|test|enable|out)_pin\s*:\s*true", segment):
                    self.gate_pins[role] = argument
            elif group == "statetable":
                raise Failure(f"{name} has a state table, which is not understood here")
            else:
                states = [state.strip().strip('"') for state in argument.split(",")]
                attributes = dict(re.findall(r"\b(\w+)\s*:\s*\"([^\"]*)\"", segment.split("}", 1)[0]))
                setattr(self, group, {"states": states, **attributes})

    def direction(self, pin):
        if pin in self.pins:
            return self.pins[pin]
        bit = re.match(r"(\w+)\[\d+\]$", pin)
        if bit and bit.group(1) in self.buses:
            return self.buses[bit.group(1)]
        raise Failure(f"{self.name} has no pin {pin} in its Liberty")

    def inputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "input")

    def outputs(self):
        return sorted(pin for pin, direction in self.pins.items() if direction == "output")

    def kind(self):
        if "kind" not in self.memo:
            self.memo["kind"] = self.classify()
        return self.memo["kind"]

    def classify(self):
        if self.ff:
            return "scan" if {"SI", "SE"} <= set(self.pins) else "flop"
        if self.latch:
            return "latch"
        if self.clock_gate:
            return "gate"
        inputs, outputs = self.inputs(), self.outputs()
        if len(inputs) == 1 and len(outputs) == 1 and outputs[0] in self.functions and not self.buses:
            function = self.functions[outputs[0]]
            if names_in(function) == set(inputs):
                inverts = relation(lambda values: evaluate(function, values), inputs[0], {}, [])
                if inverts is not None:
                    return "repeater"
        return "logic"

    def repeater_inverts(self):
        function = self.functions[self.outputs()[0]]
        return relation(lambda values: evaluate(function, values), self.inputs()[0], {}, [])

    def state_output(self, states):
        """The single output pin of a sequential cell and its function of the state."""
        outputs = self.outputs()
        if len(outputs) != 1 or outputs[0] not in self.functions:
            raise Failure(f"{self.name} has outputs {outputs}, one with a function expected")
        function = self.functions[outputs[0]]
        if not names_in(function) <= set(states):
            raise Failure(f"{self.name} output {outputs[0]} depends on more than its state")
        return outputs[0], function

    def behaviour(self):
        if "behaviour" not in self.memo:
            self.memo["behaviour"] = self.scan_behaviour() if self.kind() == "scan" else self.latch_behaviour()
        return self.memo["behaviour"]

    def scan_behaviour(self):
        """Select level of SE, inversion from SI to the output, and the capturing clock edge."""
        states = self.ff["states"]
        next_state = parse_expression(self.ff["next_state"])
        clocked_on = parse_expression(self.ff["clocked_on"])
        clock = names_in(clocked_on)
        others = [pin for pin in self.inputs() if pin not in ("SI", "SE") and pin not in clock]
        if len(clock) != 1 or others != ["D"] or any(key in self.ff for key in ("clear", "preset")):
            raise Failure(f"{self.name} has inputs {self.inputs()}, a plain scan flop expected")
        clock = clock.pop()
        edge = relation(lambda values: evaluate(clocked_on, values), clock, {}, [])
        if edge is None:
            raise Failure(f"{self.name} is clocked on '{self.ff['clocked_on']}'")

        def state(values):
            return evaluate(next_state, values)

        select = [level for level in (0, 1) if relation(state, "SI", {"SE": level}, ["D"]) is not None
                  and relation(state, "D", {"SE": 1 - level}, ["SI"]) is not None]
        if len(select) != 1:
            raise Failure(f"{self.name} next state '{self.ff['next_state']}' has no clear scan select")
        level = select[0]
        captured = relation(state, "SI", {"SE": level}, ["D"])
        out, function = self.state_output(states)
        stored = {states[0]: 0, states[1]: 1}
        driven = evaluate(function, stored)
        return {"select": level, "clock": clock, "falling": edge, "in": "SI", "out": out, "inverts": captured ^ driven}

    def latch_behaviour(self):
        """Transparent level of the clock and inversion from data to the output."""
        states = self.latch["states"]
        enable = parse_expression(self.latch["enable"])
        data = parse_expression(self.latch["data_in"])
        clock = names_in(enable)
        data_pins = names_in(data)
        if len(clock) != 1 or len(data_pins) != 1 or set(self.inputs()) != clock | data_pins:
            raise Failure(f"{self.name} is a latch on '{self.latch['enable']}' of '{self.latch['data_in']}', not understood")
        clock, data_pin = clock.pop(), data_pins.pop()
        open_level = 1 - relation(lambda values: evaluate(enable, values), clock, {}, [])
        captured = relation(lambda values: evaluate(data, values), data_pin, {}, [])
        out, function = self.state_output(states)
        driven = evaluate(function, {states[0]: 0, states[1]: 1})
        return {"clock": clock, "open": open_level, "in": data_pin, "out": out, "inverts": captured ^ driven}


def liberty_files(setup):
    script = f"source {setup}\nputs [concat $liberty(typical) $macro_liberty]\n"
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True)
    if result.returncode != 0:
        raise Failure(f"cannot read the Liberty list from {setup}: {result.stderr.strip()}")
    return result.stdout.split()


def read_cells(paths, wanted):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        headers = list(re.finditer(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text, re.M))
        for index, header in enumerate(headers):
            name = header.group(1)
            if name in wanted and name not in cells:
                end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
                cells[name] = Cell(name, text[header.end():end])
    missing = sorted(set(wanted) - set(cells))
    if missing:
        raise Failure(f"no Liberty view for {', '.join(missing[:5])}")
    return cells


# Connections of a netlist or a layout

class Design:
    def __init__(self, source):
        self.source = source
        self.masters = {}
        self.connections = defaultdict(dict)
        self.ports = {}
        self.port_net = {}
        self.aliases = {}

    def net(self, name):
        while name in self.aliases:
            name = self.aliases[name]
        return name

    def finish(self, cells):
        self.cells = cells
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_loads = defaultdict(list)
        for port, direction in self.ports.items():
            net = self.net(self.port_net.get(port, port))
            self.port_net[port] = net
            if direction == "input":
                self.driver[net] = ("port", port)
            elif direction == "output":
                self.port_loads[net].append(port)
        for instance, pins in self.connections.items():
            if instance not in self.masters:
                raise Failure(f"{self.source}: {instance} is connected but not placed")
            cell = cells[self.masters[instance]]
            for pin, net in pins.items():
                net = self.net(net)
                pins[pin] = net
                direction = cell.direction(pin)
                if direction == "output":
                    if net in self.driver:
                        raise Failure(f"{self.source}: net {net} has two drivers")
                    self.driver[net] = (instance, pin)
                elif direction == "input":
                    self.loads[net].append((instance, pin))
                else:
                    raise Failure(f"{self.source}: {instance} pin {pin} is {direction}")

    def kind(self, instance):
        return self.cells[self.masters[instance]].kind()

    def pin_net(self, instance, pin):
        return self.connections[instance].get(pin)


VERILOG_TOKEN = re.compile(r"\\(\S+)\s|(\d+'[bBhHdD][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(\S)")


def read_verilog(path):
    text = Path(path).read_text()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(?m)//.*$", "", text)
    tokens = []
    for match in VERILOG_TOKEN.finditer(text + " "):
        escaped, constant, word, number, symbol = match.groups()
        if escaped is not None:
            tokens.append(("name", escaped))
        elif constant is not None:
            tokens.append(("const", constant))
        elif word is not None:
            tokens.append(("name", word))
        elif number is not None:
            tokens.append(("number", number))
        else:
            tokens.append(("symbol", symbol))

    design = Design(path)
    position = 0

    def peek(offset=0):
        return tokens[position + offset] if position + offset < len(tokens) else ("end", "")

    def take(expected=None):
        nonlocal position
        token = peek()
        if expected is not None and token[1] != expected:
            raise Failure(f"{path}: '{expected}' expected, '{token[1]}' found near token {position}")
        position += 1
        return token

    def reference():
        kind, value = take()
        if kind == "const":
            return [None]
        if kind != "name":
            raise Failure(f"{path}: net expected, '{value}' found near token {position}")
        if peek()[1] == "[":
            take("[")
            index = take()[1]
            take("]")
            return [f"{value}[{index}]"]
        return [value]

    def expression():
        if peek()[1] == "{":
            take("{")
            nets = []
            while True:
                nets += expression()
                if take()[1] == "}":
                    return nets
        return reference()

    take("module")
    design.top = take()[1]
    while take()[1] != ";":
        pass
    while peek()[1] != "endmodule":
        word = take()[1]
        if word in ("input", "output", "inout", "wire"):
            bits = None
            if peek()[1] == "[":
                take("[")
                high = int(take()[1])
                take(":")
                low = int(take()[1])
                take("]")
                bits = range(min(high, low), max(high, low) + 1)
            while True:
                name = take()[1]
                if word != "wire":
                    if bits is None:
                        design.ports[name] = word
                    for bit in bits or []:
                        design.ports[f"{name}[{bit}]"] = word
                if take()[1] == ";":
                    break
        elif word == "assign":
            left = reference()
            take("=")
            right = expression()
            take(";")
            if len(right) != 1 or right[0] is None:
                raise Failure(f"{path}: assign to {left[0]} from a constant or expression, not understood")
            design.aliases[left[0]] = right[0]
        else:
            master, instance = word, take()[1]
            design.masters[instance] = master
            take("(")
            while peek()[1] == ".":
                take(".")
                pin = take()[1]
                take("(")
                nets = [] if peek()[1] == ")" else expression()
                take(")")
                if len(nets) == 1:
                    if nets[0] is not None:
                        design.connections[instance][pin] = nets[0]
                else:
                    for bit, net in enumerate(reversed(nets)):
                        if net is not None:
                            design.connections[instance][f"{pin}[{bit}]"] = net
                if peek()[1] == ",":
                    take(",")
            take(")")
            take(";")
    take("endmodule")
    if peek()[0] != "end":
        raise Failure(f"{path} holds more than one module, a flat netlist expected")
    return design


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_def(path):
    text = Path(path).read_text()
    design = Design(path)
    sections = dict(re.findall(r"^(COMPONENTS|PINS|NETS) \d+ ;\n(.*?)^END \1", text, re.M | re.S))
    for part in ("COMPONENTS", "PINS", "NETS"):
        if part not in sections:
            raise Failure(f"{path} has no {part} section")
    for statement in sections["COMPONENTS"].split(";"):
        fields = statement.split()
        if len(fields) >= 3 and fields[0] == "-":
            design.masters[unescape(fields[1])] = fields[2]
    for statement in sections["PINS"].split(";"):
        fields = statement.split()
        if len(fields) >= 2 and fields[0] == "-":
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            use = re.search(r"\+ USE (\w+)", statement)
            if use and use.group(1) in ("POWER", "GROUND"):
                continue
            if direction is None:
                raise Failure(f"{path}: pin {fields[1]} has no direction")
            design.ports[unescape(fields[1])] = direction.group(1).lower()
    used = set()
    for statement in sections["NETS"].split(";"):
        statement = statement.strip()
        if not statement.startswith("-"):
            continue
        name = unescape(statement.split()[1])
        connections = re.split(r"\s\+\s", statement, maxsplit=1)[0]
        for component, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", connections):
            if component == "*":
                raise Failure(f"{path}: net {name} connects by wildcard, not understood")
            if component == "PIN":
                design.port_net[unescape(pin)] = name
            else:
                design.connections[unescape(component)][unescape(pin)] = name
                used.add(unescape(component))
    design.masters = {instance: master for instance, master in design.masters.items() if instance in used}
    return design


# Tracing

class Tracer:
    def __init__(self, design):
        self.design = design
        self.cells = design.cells
        self.repeaters = [0, 0]

    def behaviour(self, instance):
        return self.cells[self.design.masters[instance]].behaviour()

    def source(self, instance, pin, through_gates):
        """The port behind a pin, through repeaters and, for clocks, clock gates, with its inversion."""
        net = self.design.pin_net(instance, pin)
        inverted = 0
        for _ in range(256):
            if net is None or net not in self.design.driver:
                raise Failure(f"{self.design.source}: {instance} pin {pin} has no driver")
            driver, driver_pin = self.design.driver[net]
            if driver == "port":
                return driver_pin, inverted
            cell = self.cells[self.design.masters[driver]]
            kind = cell.kind()
            if kind == "repeater":
                inverted ^= cell.repeater_inverts()
                net = self.design.pin_net(driver, cell.inputs()[0])
            elif kind == "gate" and through_gates:
                if not {"test", "clock"} <= set(cell.gate_pins):
                    raise Failure(f"clock gate {cell.name} has no test or clock pin in its Liberty")
                test, test_inverted = self.source(driver, cell.gate_pins["test"], False)
                if (test, test_inverted) != (SCAN_ENABLE, 0):
                    raise Failure(f"clock gate {driver} takes its test enable from {test}, inverted {test_inverted}")
                net = self.design.pin_net(driver, cell.gate_pins["clock"])
            else:
                raise Failure(f"{instance} pin {pin} is driven through {driver} ({cell.name}), not understood")
        raise Failure(f"{instance} pin {pin} is behind more than 256 cells")

    def clock(self, instance, pin, falling):
        port, inverted = self.source(instance, pin, True)
        if port not in DOMAINS:
            raise Failure(f"{instance} is clocked from {port}")
        return port, inverted ^ falling

    def successors(self, net):
        """Scan inputs, lockup latches and scan outputs reached from a net through repeaters."""
        found = []
        stack = [(net, 0, ())]
        seen = set()
        while stack:
            current, inverted, path = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for instance, pin in self.design.loads[current]:
                cell = self.cells[self.design.masters[instance]]
                kind = cell.kind()
                if kind == "scan" and pin == "SI":
                    found.append(("flop", instance, inverted, path))
                elif kind == "latch" and pin == cell.behaviour()["in"]:
                    found.append(("lockup", instance, inverted, path))
                elif kind == "repeater":
                    following = self.design.pin_net(instance, cell.outputs()[0])
                    if following is not None:
                        stack.append((following, inverted ^ cell.repeater_inverts(), path + (cell.repeater_inverts(),)))
            for port in self.design.port_loads.get(current, []):
                if port.startswith("scan_out["):
                    found.append(("out", port, inverted, path))
        return found

    def chain(self, number):
        port = f"scan_in[{number}]"
        if port not in self.design.port_net:
            raise Failure(f"{self.design.source}: no net on {port}")
        rows = [(number, 0, "in", port, "-", "-", "-", "-", 0, 0, 0)]
        net = self.design.port_net[port]
        polarity = 0
        visited = set()
        while True:
            found = self.successors(net)
            if len(found) != 1:
                names = ", ".join(item[1] for item in found) or "nothing"
                raise Failure(f"chain {number} after position {len(rows) - 1} ({rows[-1][3]}) reaches {names}")
            kind, name, wire, path = found[0]
            self.repeaters[0] += path.count(0)
            self.repeaters[1] += path.count(1)
            polarity ^= wire
            if kind == "out":
                if name != f"scan_out[{number}]":
                    raise Failure(f"chain {number} ends on {name}")
                rows.append((number, len(rows), "out", name, "-", "-", "-", "-", wire, 0, polarity))
                return rows
            if name in visited:
                raise Failure(f"chain {number} loops back to {name}")
            visited.add(name)
            behaviour = self.behaviour(name)
            domain, clock_inverted = self.clock(name, behaviour["clock"], behaviour.get("falling", 0))
            if kind == "flop" and clock_inverted:
                raise Failure(f"{name} shifts on the falling edge of {domain}")
            if kind == "lockup" and behaviour["open"] ^ clock_inverted != 0:
                raise Failure(f"lockup latch {name} is transparent while {domain} is high")
            polarity ^= behaviour["inverts"]
            rows.append((number, len(rows), kind, name, self.design.masters[name], domain, behaviour["in"],
                         behaviour["out"], wire, behaviour["inverts"], polarity))
            net = self.design.pin_net(name, behaviour["out"])
            if net is None:
                raise Failure(f"{name} pin {behaviour['out']} is not connected")

    def scan_enable(self):
        """The level of scan_en that selects the scan inputs of every scan flop."""
        levels = defaultdict(int)
        for instance in self.design.masters:
            if self.design.kind(instance) == "scan":
                behaviour = self.behaviour(instance)
                port, inverted = self.source(instance, "SE", False)
                if port != SCAN_ENABLE:
                    raise Failure(f"{instance} takes its scan enable from {port}")
                levels[behaviour["select"] ^ inverted] += 1
        if len(levels) != 1:
            raise Failure(f"scan flops shift on scan_en levels {dict(levels)}")
        return next(iter(levels))


def members(design):
    scan = {instance for instance in design.masters if design.kind(instance) == "scan"}
    latches = {instance for instance in design.masters if design.kind(instance) == "latch"}
    return scan, latches


# Description file

def shift_clock(sdc, time_unit):
    text = Path(sdc).read_text()
    clocks = re.findall(r"^create_clock\s+-name\s+(\S+)\s+-period\s+([\d.]+)\s+\[get_ports\s+\{([^}]*)\}\]", text, re.M)
    if len(clocks) != 1 or sorted(clocks[0][2].split()) != sorted(DOMAINS):
        raise Failure(f"{sdc} must define one clock on {' and '.join(DOMAINS)}, found {clocks}")
    enable = re.findall(rf"^set_case_analysis\s+(\d)\s+\[get_ports\s+{SCAN_ENABLE}\]", text, re.M)
    if len(enable) != 1:
        raise Failure(f"{sdc} must set {SCAN_ENABLE} once, found {enable}")
    return clocks[0][0], float(clocks[0][1]) * time_unit, int(enable[0])


def write_description(path, chains, facts):
    flops = sum(1 for rows in chains for row in rows if row[2] == "flop")
    lockups = sum(1 for rows in chains for row in rows if row[2] == "lockup")
    level = "high" if facts["scan_en"] else "low"
    megahertz = 1e6 / facts["period_ps"]
    groups = {0: defaultdict(set), 1: defaultdict(set)}
    for rows in chains:
        for row in rows:
            if row[2] in ("flop", "lockup"):
                groups[row[9]][(row[6], row[7])].add(CELL.sub(r"\1", row[4]))
    inverting, plain = (
        "; ".join(f"{' '.join(sorted(bases))} ({pins[0]} to {pins[1]})" for pins, bases in sorted(groups[key].items())) or "none"
        for key in (1, 0))
    lines = [
        f"# Scan chains of {facts['top']}",
        f"# netlist {facts['netlist']} sha256 {facts['netlist_sha']}",
        f"# layout {facts['layout']} sha256 {facts['layout_sha']}",
        f"# scan_en active {level}: {facts['scan_en']} shifts the chains, {1 - facts['scan_en']} is functional mode",
        f"# shift clock {facts['period_ps']:.0f} ps ({megahertz:g} MHz) on both core_clk and fab_clk, in phase, from one tester clock",
        "# scan flops shift on the rising edge, lockup latches are transparent while their clock is low",
        f"# cells that drive the complement of the chain data they take: {inverting}",
        f"# cells that drive the chain data as they take it: {plain}",
        f"# repeaters between the chain elements: {facts['repeaters'][0]} buffers, {facts['repeaters'][1]} inverters",
        f"# chains {len(chains)} scan flops {flops} lockup latches {lockups}",
    ]
    for rows in chains:
        length = sum(1 for row in rows if row[2] == "flop")
        latches = sum(1 for row in rows if row[2] == "lockup")
        lines.append(f"# chain {rows[0][0]} {rows[0][3]} {rows[-1][3]} length {length} lockups {latches} polarity {rows[-1][10]}")
    lines += [
        "#",
        "# One row for each element of a chain, from its scan_in port (position 0) to its scan_out port.",
        "# Instance names are the netlist's, without the Verilog escape. Columns:",
        "#   chain     chain number, on scan_in[chain] and scan_out[chain]",
        "#   position  place in shift order from scan_in",
        "#   kind      in (scan_in port), flop (scan flop), lockup (lockup latch), out (scan_out port)",
        "#   cell      instance or port name",
        "#   master    cell type, - for a port",
        "#   clock     clock port of the cell, - for a port",
        "#   in        pin that takes the chain data, - for a port",
        "#   out       pin that drives the chain data, - for a port",
        "#   wire_inv  1 where an odd number of inverters lies between the previous element and this one",
        "#   cell_inv  1 where the cell drives the complement of the data that it captured",
        "#   polarity  1 where the data driven here is the complement of the bit applied at scan_in",
        "#",
    ]
    widths = [max(len(str(row[index])) for rows in chains for row in rows) for index in range(len(COLUMNS))]
    widths = [max(width, len(name)) for width, name in zip(widths, COLUMNS)]
    lines.append("# " + "  ".join(name.ljust(width) for name, width in zip(COLUMNS, widths)).rstrip())
    for rows in chains:
        for row in rows:
            lines.append("  " + "  ".join(str(value).ljust(width) for value, width in zip(row, widths)).rstrip())
    Path(path).write_text("\n".join(lines) + "\n")


def read_description(path):
    header = {"chains": {}}
    rows = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "#":
            if len(words) >= 5 and words[1] in ("netlist", "layout") and words[3] == "sha256":
                header[words[1]] = (words[2], words[4])
            elif len(words) >= 4 and words[1:3] == ["scan_en", "active"]:
                header["scan_en"] = {"high:": 1, "low:": 0}.get(words[3])
            elif len(words) >= 5 and words[1:3] == ["shift", "clock"] and words[4] == "ps":
                header["period_ps"] = float(words[3])
            elif len(words) == 9 and words[1] == "chains":
                header["totals"] = (int(words[2]), int(words[5]), int(words[8]))
            elif len(words) == 11 and words[1] == "chain" and words[5] == "length":
                header["chains"][int(words[2])] = (words[3], words[4], int(words[6]), int(words[8]), int(words[10]))
            continue
        if len(words) != len(COLUMNS) or not all(words[index].isdigit() for index in (0, 1, 8, 9, 10)):
            raise Failure(f"{path}:{number}: unreadable row: {line}")
        rows.append((int(words[0]), int(words[1]), *words[2:8], int(words[8]), int(words[9]), int(words[10])))
    for key in ("netlist", "layout", "scan_en", "period_ps", "totals"):
        if header.get(key) is None:
            raise Failure(f"{path}: header has no {key}")
    chains = defaultdict(list)
    for row in rows:
        chains[row[0]].append(row)
    return header, [chains[number] for number in sorted(chains)]


def check_description(chains, header, design):
    """Failures of the chains against themselves, their header and the design's scan flops and latches."""
    failures = []
    scan, latches = members(design)
    numbers = [rows[0][0] for rows in chains]
    if numbers != list(range(CHAINS)):
        failures.append(f"chains {numbers} described, 0 to {CHAINS - 1} expected")

    listed = defaultdict(list)
    lengths = {}
    lockup_count = 0
    for rows in chains:
        number = rows[0][0]
        if [row[1] for row in rows] != list(range(len(rows))):
            failures.append(f"chain {number} positions are not 0 to {len(rows) - 1} in order")
        if rows[0][2:4] != ("in", f"scan_in[{number}]"):
            failures.append(f"chain {number} starts at {rows[0][3]}, scan_in[{number}] expected")
        if rows[-1][2:4] != ("out", f"scan_out[{number}]"):
            failures.append(f"chain {number} ends at {rows[-1][3]}, scan_out[{number}] expected")
        polarity = 0
        previous = None
        pending_lockup = None
        for row in rows:
            kind, name, master, clock = row[2:6]
            polarity ^= row[8] ^ row[9]
            if polarity != row[10]:
                failures.append(f"chain {number} position {row[1]}: polarity {row[10]}, inversions give {polarity}")
                polarity = row[10]
            if kind in ("in", "out"):
                if row[1] not in (0, len(rows) - 1):
                    failures.append(f"chain {number} position {row[1]}: port {name} inside the chain")
                if pending_lockup:
                    failures.append(f"chain {number}: lockup latch {pending_lockup} next to a port")
                    pending_lockup = None
                continue
            if design.masters.get(name) != master:
                failures.append(f"chain {number} position {row[1]}: {name} is {design.masters.get(name, 'not in the netlist')}, {master} described")
            if clock not in DOMAINS:
                failures.append(f"chain {number} position {row[1]}: clock {clock}")
            if kind == "lockup":
                lockup_count += 1
                if name not in latches:
                    failures.append(f"chain {number} position {row[1]}: {name} is not a latch")
                if previous is None or previous[5] != clock or pending_lockup:
                    failures.append(f"chain {number} position {row[1]}: lockup latch {name} not behind a flop of {clock}")
                pending_lockup = name
                continue
            if kind != "flop":
                failures.append(f"chain {number} position {row[1]}: kind {kind}")
                continue
            listed[name].append(number)
            if previous is not None and previous[5] != clock and not pending_lockup:
                failures.append(f"chain {number} position {row[1]}: {previous[5]} to {clock} without a lockup latch")
            if previous is not None and previous[5] == clock and pending_lockup:
                failures.append(f"chain {number}: lockup latch {pending_lockup} between two flops of {clock}")
            pending_lockup = None
            previous = row
        lengths[number] = sum(1 for row in rows if row[2] == "flop")

        summary = header["chains"].get(number)
        found = (rows[0][3], rows[-1][3], lengths[number], sum(1 for row in rows if row[2] == "lockup"), rows[-1][10])
        if summary != found:
            failures.append(f"chain {number} header says {summary}, rows give {found}")

    twice = sorted(name for name, numbers in listed.items() if len(numbers) > 1)
    if twice:
        failures.append(f"scan flops on more than one chain or twice on one: {len(twice)}, first {twice[0]}")
    missing = sorted(scan - set(listed))
    if missing:
        failures.append(f"scan flops of the netlist on no chain: {len(missing)}, first {missing[0]}")
    stray = sorted(set(listed) - scan)
    if stray:
        failures.append(f"described flops that are not scan flops of the netlist: {len(stray)}, first {stray[0]}")
    if lengths and max(lengths.values()) - min(lengths.values()) > 1:
        failures.append(f"chain lengths {min(lengths.values())} to {max(lengths.values())} differ by more than one flop")
    if lockup_count != len(latches):
        failures.append(f"{lockup_count} lockup latches described, {len(latches)} latches in the netlist")
    totals = (len(chains), sum(lengths.values()), lockup_count)
    if header["totals"] != totals:
        failures.append(f"header totals {header['totals']}, rows give {totals}")
    return failures, lengths


def report(chains, lengths):
    for rows in chains:
        number = rows[0][0]
        lockups = sum(1 for row in rows if row[2] == "lockup")
        progress(f"chain {number}: {lengths.get(number, 0)} flops, {lockups} lockup latches, "
                 f"scan_out {'inverted' if rows[-1][10] else 'not inverted'}")
    if lengths:
        progress(f"{sum(lengths.values())} flops, lengths {min(lengths.values())} to {max(lengths.values())}")


def load(setup, netlist, layout=None):
    progress(f"reading {netlist}")
    designs = [read_verilog(netlist)]
    if layout:
        progress(f"reading {layout}")
        designs.append(read_def(layout))
    masters = set().union(*(design.masters.values() for design in designs))
    cells = read_cells(liberty_files(setup), masters)
    for design in designs:
        design.finish(cells)
        progress(f"{design.source}: {len(design.masters)} cells of {len(set(design.masters.values()))} types")
    return designs


def describe(arguments):
    Path(arguments.out).unlink(missing_ok=True)
    netlist, layout = load(arguments.setup, arguments.netlist, arguments.layout)

    # Trace every chain in the netlist and in the layout
    traced = {}
    repeaters = {}
    for name, design in (("netlist", netlist), ("layout", layout)):
        tracer = Tracer(design)
        traced[name] = [tracer.chain(number) for number in range(CHAINS)]
        repeaters[name] = tracer.repeaters
        progress(f"traced {CHAINS} chains in the {name}, through {tracer.repeaters[0]} buffers and {tracer.repeaters[1]} inverters")
    for number in range(CHAINS):
        if traced["netlist"][number] != traced["layout"][number]:
            difference = next(pair for pair in zip(traced["netlist"][number], traced["layout"][number]) if pair[0] != pair[1])
            raise Failure(f"chain {number} differs between netlist and layout: {difference[0]} against {difference[1]}")
    if repeaters["netlist"] != repeaters["layout"]:
        raise Failure(f"repeaters on the chains differ between netlist {repeaters['netlist']} and layout {repeaters['layout']}")
    chains = traced["netlist"]

    # Take scan_en's level and the shift clock, and match them to the shift constraints
    tracer = Tracer(netlist)
    level = tracer.scan_enable()
    time_unit = liberty_time_unit(arguments.setup)
    clock, period, constrained = shift_clock(arguments.sdc, time_unit)
    if constrained != level:
        raise Failure(f"scan flops shift with scan_en at {level}, the shift constraints set {constrained}")
    progress(f"scan_en active {'high' if level else 'low'}, shift clock {clock} of {period:.0f} ps")

    facts = {"top": netlist.top, "netlist": arguments.netlist, "netlist_sha": digest(arguments.netlist),
             "layout": arguments.layout, "layout_sha": digest(arguments.layout), "scan_en": level,
             "period_ps": period, "repeaters": repeaters["netlist"]}
    write_description(arguments.out, chains, facts)

    # Check what was written, read back as scan-sim reads it
    header, chains = read_description(arguments.out)
    failures, lengths = check_description(chains, header, netlist)
    report(chains, lengths)
    if failures:
        for failure in failures:
            progress(f"FAIL: {failure}")
        Path(arguments.out).unlink()
        raise Failure(f"{arguments.out} fails {len(failures)} of its checks and was removed")
    progress(f"wrote {arguments.out}")
    progress("PASS")


def liberty_time_unit(setup):
    first = liberty_files(setup)[0]
    opener = gzip.open if first.endswith(".gz") else open
    with opener(first, "rt") as handle:
        unit = re.search(r"\btime_unit\s*:\s*\"1(ps|ns)\"", handle.read(200000))
    if unit is None:
        raise Failure(f"no time unit in {first}")
    return {"ps": 1.0, "ns": 1000.0}[unit.group(1)]


# Shift simulation inputs

def cell_models(netlist_text, model_directory):
    # Split the kit's files into modules and primitives, keep one of each
    blocks = {}
    for path in sorted(Path(model_directory).glob("asap7sc7p5t_*_RVT_*.v")):
        for match in BLOCK.finditer(path.read_text()):
            blocks.setdefault(match.group(2), match.group(0))

    # Copy each cell in use, renamed to its threshold voltage flavor
    used = sorted(set(CELL.findall(netlist_text)))
    text = ["`timescale 1ns/10ps"]
    text += [block for name, block in blocks.items() if block.lstrip().startswith("primitive")]
    missing = []
    for base, flavor in used:
        source = blocks.get(f"{base}_ASAP7_75t_R")
        if source is None:
            missing.append(f"{base}_ASAP7_75t_{flavor}")
            continue
        text.append(source.replace(f"{base}_ASAP7_75t_R", f"{base}_ASAP7_75t_{flavor}", 1))
    return "\n\n".join(text) + "\n", len(used), missing


def order_module(chains):
    """Probes of every scan flop's output, in shift order, as the data applied at scan_in."""
    assigns = []
    names = []
    for rows in chains:
        number = rows[0][0]
        flops = [row for row in rows if row[2] == "flop"]
        for index, row in enumerate(flops):
            bit = number * MAX_LENGTH + index
            assigns.append(f"  assign state[{bit}] = pdoa_scan_tb.dut.\\{row[3]} .{row[7]} ^ 1'b{row[10]};")
            names.append(f"      {bit}: cell_name = \"{row[3]}\";")
    return "\n".join([
        "// Scan flops in the order of the chain description",
        "",
        f"module pdoa_scan_order (output wire [{CHAINS * MAX_LENGTH - 1}:0] state);",
        "",
        *assigns,
        "",
        "  function automatic string cell_name(input int bit_index);",
        "    case (bit_index)",
        *names,
        "      default: cell_name = \"?\";",
        "    endcase",
        "  endfunction",
        "",
        "endmodule",
        "",
    ])


def prepare(arguments):
    progress(f"reading {arguments.description}")
    header, chains = read_description(arguments.description)
    netlist_path, netlist_sha = header["netlist"]
    if not Path(netlist_path).exists():
        raise Failure(f"{netlist_path}, the described netlist, does not exist")
    if digest(netlist_path) != netlist_sha:
        raise Failure(f"{netlist_path} has changed since {arguments.description} was written")
    design, = load(arguments.setup, netlist_path)
    failures, lengths = check_description(chains, header, design)
    report(chains, lengths)
    if failures:
        for failure in failures:
            progress(f"FAIL: {failure}")
        raise Failure(f"{arguments.description} fails {len(failures)} of its checks")
    if max(lengths.values()) > MAX_LENGTH:
        raise Failure(f"chains longer than the testbench's {MAX_LENGTH} flops")

    # Write the plusargs, the probes, the cell models and the file list
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    plusargs = [f"+period_ps={header['period_ps']:.0f}", f"+scan_en={header['scan_en']}"]
    for rows in chains:
        plusargs.append(f"+length{rows[0][0]}={lengths[rows[0][0]]}")
        plusargs.append(f"+invert{rows[0][0]}={rows[-1][10]}")
    (out / "chains.f").write_text("\n".join(plusargs) + "\n")
    (out / "order.sv").write_text(order_module(chains))
    models, count, missing = cell_models(Path(netlist_path).read_text(), arguments.cells)
    if missing:
        raise Failure(f"no kit model for {', '.join(missing)}")
    (out / "cells.v").write_text(models)
    sources = [out / "cells.v", *arguments.models, netlist_path, out / "order.sv", arguments.bench]
    (out / "files.f").write_text("".join(f"{source}\n" for source in sources))
    progress(f"wrote {out / 'chains.f'}, probes of {sum(lengths.values())} flops in {out / 'order.sv'}, "
             f"models of {count} cells in {out / 'cells.v'}")


def main():
    parser = argparse.ArgumentParser(description="Scan chain description of a layout, and the shift simulation's inputs.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("describe", help="trace the chains of a netlist and its layout into a description")
    writer.add_argument("--netlist", required=True, help="Verilog netlist of the layout")
    writer.add_argument("--layout", required=True, help="DEF of the same layout")
    writer.add_argument("--setup", required=True, help="the block's flow settings, for the Liberty files")
    writer.add_argument("--sdc", required=True, help="shift mode constraints")
    writer.add_argument("--out", required=True, help="description to write")
    reader = commands.add_parser("prepare", help="check a description and write the shift simulation's inputs")
    reader.add_argument("--description", required=True, help="chain description")
    reader.add_argument("--setup", required=True, help="the block's flow settings, for the Liberty files")
    reader.add_argument("--cells", required=True, help="folder of the kit's Verilog cell models")
    reader.add_argument("--models", nargs="*", default=[], help="further models, such as the SRAM's")
    reader.add_argument("--bench", required=True, help="the shift testbench")
    reader.add_argument("--out", required=True, help="folder for the simulation's inputs")
    arguments = parser.parse_args()
    try:
        describe(arguments) if arguments.command == "describe" else prepare(arguments)
    except Failure as failure:
        print(f"scan-chains: FAIL: {failure}", flush=True)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
