#!/usr/bin/env python3
# Functional patch of a netlist

import argparse
import gzip
import random
import re
import sys

VECTORS = 4096
MASK = (1 << VECTORS) - 1


# Read the cell functions

def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as file:
            text = file.read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                brace = re.compile(r"[{}]").search(text, position)
                depth += 1 if brace.group(0) == "{" else -1
                position = brace.end()
            body = text[start:position]
            sequential = bool(re.search(r"\n\s*(ff|latch|statetable|clock_gating_integrated_cell)\b", body))
            pins = {}
            for pin in re.finditer(r'\n\s*(?:pin|bus)\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                depth = 1
                position = pin.end()
                while depth:
                    brace = re.compile(r"[{}]").search(body, position)
                    depth += 1 if brace.group(0) == "{" else -1
                    position = brace.end()
                pin_body = body[pin.end():position]
                direction = re.search(r"direction\s*:\s*(\w+)", pin_body)
                function = re.search(r'\n\s*function\s*:\s*"([^"]*)"', pin_body)
                pins[pin.group(1)] = (direction.group(1) if direction else "input",
                                      function.group(1) if function else None)
            cells[name] = {"sequential": sequential, "pins": pins}
    return cells


def direction(cell, pin):
    return cell["pins"].get(pin.split("[")[0], ("input", None))[0]


def python_function(expression):
    text = expression.replace("!", "~").replace("*", "&").replace("+", "|")
    return compile(text, expression, "eval")


# Read a structural netlist

class Netlist:
    def __init__(self, path):
        with open(path) as file:
            text = file.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.aliases = {}
        module = re.search(r"\bmodule\s+(\w+)", text)
        self.top = module.group(1)
        for kind, width, names in re.findall(r"\b(input|output)\s+(?:wire\s+)?(\[\s*\d+\s*:\s*\d+\s*\])?\s*([^;]+);", text):
            for name in [name.strip() for name in names.split(",")]:
                bits = [name]
                if width:
                    high, low = [int(value) for value in re.findall(r"\d+", width)]
                    bits = [f"{name}[{bit}]" for bit in range(min(high, low), max(high, low) + 1)]
                (self.inputs if kind == "input" else self.outputs).extend(bits)
        for target, source in re.findall(r"\bassign\s+(.+?)\s*=\s*(.+?)\s*;", text):
            self.aliases[self.net_name(target)] = self.net_name(source)
        pattern = re.compile(r"\n\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\)\s*;", re.S)
        for master, name, body in pattern.findall(text):
            if master in ("module", "input", "output", "wire", "assign"):
                continue
            pins = {}
            for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
                if net.startswith("{"):
                    bits = [bit for bit in net.strip("{} ").split(",")]
                    for index, bit in enumerate(reversed(bits)):
                        pins[f"{pin}[{index}]"] = self.net_name(bit)
                elif net:
                    pins[pin] = self.net_name(net)
            self.instances[name.lstrip("\\")] = (master, pins)

    @staticmethod
    def net_name(text):
        text = text.strip()
        if text.startswith("\\"):
            text = text[1:].split()[0] if " " in text else text[1:]
        return re.sub(r"\s+", "", text)

    def resolve(self, net):
        seen = 0
        while net in self.aliases and seen < 100:
            net = self.aliases[net]
            seen += 1
        return net


# Simulate the combinational logic from random leaf values

class Evaluator:
    def __init__(self, netlist, cells, leaf_values):
        self.netlist = netlist
        self.cells = cells
        self.drivers = {}
        self.leaves = {}
        self.code = {}
        for name, (master, pins) in netlist.instances.items():
            cell = cells.get(master)
            for pin, net in pins.items():
                net = netlist.resolve(net)
                if cell is None:
                    raise SystemExit(f"eco-cones: no Liberty cell {master} for {name}")
                if direction(cell, pin) == "output":
                    if cell["sequential"] or cell["pins"][pin.split("[")[0]][1] is None:
                        self.leaves[net] = ("pin", name, pin)
                    else:
                        self.drivers[net] = (name, pin)
        for port in netlist.inputs:
            self.leaves[netlist.resolve(port)] = ("port", port)
        self.leaf_values = leaf_values
        self.values = {}

    def value(self, net):
        net = self.netlist.resolve(net)
        if net in self.values:
            return self.values[net]
        if net in ("1'b0", "1'h0"):
            return 0
        if net in ("1'b1", "1'h1"):
            return MASK
        if net in self.leaves:
            key = self.leaves[net]
            if key not in self.leaf_values:
                self.leaf_values[key] = random.getrandbits(VECTORS)
            result = self.leaf_values[key]
        elif net in self.drivers:
            stack = [net]
            while stack:
                top = stack[-1]
                name, pin = self.drivers[top]
                master, pins = self.netlist.instances[name]
                missing = [self.netlist.resolve(pins[input_pin]) for input_pin in pins
                           if input_pin != pin and direction(self.cells[master], input_pin) == "input"
                           and self.netlist.resolve(pins[input_pin]) in self.drivers
                           and self.netlist.resolve(pins[input_pin]) not in self.values]
                if missing:
                    stack.extend(missing)
                    continue
                stack.pop()
                self.values[top] = self.evaluate(name, pin)
            result = self.values[net]
        else:
            raise SystemExit(f"eco-cones: net {net} has no driver")
        self.values[net] = result
        return result

    def evaluate(self, name, pin):
        master, pins = self.netlist.instances[name]
        function = self.cells[master]["pins"][pin][1]
        key = (master, pin)
        if key not in self.code:
            self.code[key] = python_function(function)
        scope = {}
        for input_pin, (kind, _) in self.cells[master]["pins"].items():
            if kind == "input" and input_pin in pins:
                scope[input_pin] = self.value(pins[input_pin])
        return eval(self.code[key], {}, scope) & MASK

    def cone(self, net, stop=lambda net: False):
        """Instances of the combinational fan-in of a net, up to the leaves and the stop nets."""
        found = []
        seen = set()
        stack = [self.netlist.resolve(net)]
        while stack:
            net = stack.pop()
            if net in seen or net not in self.drivers or (found and stop(net)):
                continue
            seen.add(net)
            name, pin = self.drivers[net]
            if name not in found:
                found.append(name)
            master, pins = self.netlist.instances[name]
            for input_pin, input_net in pins.items():
                if direction(self.cells[master], input_pin) == "input":
                    stack.append(self.netlist.resolve(input_net))
        return found


# Compare the two netlists pin by pin

def endpoints(netlist, cells):
    """Every input pin of a register, latch, clock gate or macro, and every output port."""
    points = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        if not cell["sequential"] and not cell.get("macro"):
            continue
        for pin, net in pins.items():
            if direction(cell, pin) == "input":
                points[("pin", name, pin)] = net
    for port in netlist.outputs:
        points[("port", port)] = port
    return points


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser(description="Find the registers and outputs whose function a netlist changes, "
                                     "and write their cones as a patch for the layout.")
    parser.add_argument("--released", required=True, help="synthesized netlist of the frozen RTL")
    parser.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    parser.add_argument("--layout", required=True, help="netlist of the database that the patch goes into")
    parser.add_argument("--liberty", nargs="+", required=True, help="cell and macro libraries")
    parser.add_argument("--macro", nargs="*", default=[], help="macro masters, whose outputs are leaves")
    parser.add_argument("--answers", nargs="*", default=[], help="registers whose bits to list before the patch")
    parser.add_argument("--answer-bits", nargs="*", type=int, default=[29, 30, 31], help="bits of those registers")
    parser.add_argument("--prefix", default="status_eco", help="prefix of the names of copied cells and nets")
    parser.add_argument("--slack", help="worst setup slack of each layout output pin, in ps: pin slack")
    parser.add_argument("--reuse-slack", type=float, default=50.0,
                        help="least setup slack of a layout net that the patch may load")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", required=True, help="Tcl file of the patch")
    arguments = parser.parse_args()

    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    for macro in arguments.macro:
        cells[macro]["sequential"] = True
        cells[macro]["macro"] = True
    print(f"eco-cones: {len(cells)} cells read from {len(arguments.liberty)} libraries")
    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    layout = Netlist(arguments.layout)
    for netlist, label in ((released, "released"), (patched, "patched"), (layout, "layout")):
        print(f"eco-cones: {label} netlist {len(netlist.instances)} instances")

    # List the answer registers of the released layout, bit by bit
    for pattern in arguments.answers:
        bits = "|".join(str(bit) for bit in arguments.answer_bits)
        regex = re.compile(re.escape(pattern) + r"\[(" + bits + r")\]")
        found = sorted(name for name, (master, _) in layout.instances.items()
                       if regex.search(name) and cells[master]["sequential"])
        inputs = {}
        for name in found:
            master, pins = layout.instances[name]
            inputs.setdefault(layout.resolve(pins.get("D", "")), []).append(name)
        merged = [names for names in inputs.values() if len(names) > 1]
        print(f"eco-cones: answer registers {pattern}: {len(found)} flops, {len(merged)} sharing a data input")
        for name in found:
            print(f"eco-cones:   {name} {layout.instances[name][0]}")
        for names in merged:
            print(f"eco-cones:   merged: {' '.join(names)}")

    # Simulate both synthesized netlists from the same leaf values
    leaf_values = {}
    before = Evaluator(released, cells, leaf_values)
    after = Evaluator(patched, cells, leaf_values)
    old_points = endpoints(released, cells)
    new_points = endpoints(patched, cells)
    changed = []
    for point, net in sorted(new_points.items()):
        if point not in old_points:
            changed.append((point, "new"))
        elif after.value(net) != before.value(old_points[point]):
            changed.append((point, "changed"))
    for point in sorted(set(old_points) - set(new_points)):
        changed.append((point, "removed"))
    print(f"eco-cones: {len(new_points)} endpoints compared over {VECTORS} random vectors, {len(changed)} differ")
    for point, how in changed:
        print(f"eco-cones:   {how} {' '.join(point[1:])}")
    if any(how == "removed" for _, how in changed):
        raise SystemExit("eco-cones: FAIL, the patch removes registers or outputs, which this script does not handle")

    # Find the layout's nets by function, to reuse where the patch computes the same
    # A net whose values are almost all equal could match another by chance,
    # so only nets that take both values in at least 1% of the vectors count.
    # The proofs of the patched netlist settle any match.
    # A net on a path with little setup slack is not loaded further.
    slack = {}
    if arguments.slack:
        with open(arguments.slack) as file:
            for line in file:
                pin, value = line.split()
                slack[pin.replace("\\", "")] = float(value) if value not in ("INF", "inf") else 1e30
    current = Evaluator(layout, cells, leaf_values)
    bound = VECTORS // 100
    existing = {}
    tight = 0
    for net, (name, pin) in current.drivers.items():
        ones = bin(current.value(net)).count("1")
        if bound <= ones <= VECTORS - bound:
            if slack.get(f"{name}/{pin}", 1e30) < arguments.reuse_slack:
                tight += 1
                continue
            existing.setdefault(current.value(net), (name, pin))
    print(f"eco-cones: {len(existing)} layout nets can be reused by function, {tight} more have too little slack")

    def reusable(net):
        net = patched.resolve(net)
        return net in after.drivers and after.value(net) in existing

    # Collect the cones of the changed endpoints in the patched netlist
    new_registers = sorted({point[1] for point, how in changed if how == "new" and point[0] == "pin"})
    cone = []
    roots = []
    for point, how in changed:
        if point[0] == "pin" and point[1] in new_registers:
            continue
        roots.append((point, patched.resolve(new_points[point])))
    for name in new_registers:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if direction(cells[master], pin) == "input":
                roots.append((("pin", name, pin), patched.resolve(net)))
    for point, net in roots:
        for name in after.cone(net, reusable):
            if name not in cone:
                cone.append(name)
    print(f"eco-cones: {len(new_registers)} new registers, {len(cone)} gates in their cones and the changed ones")

    # Map the patched netlist's leaves onto the layout's nets
    layout_drivers = {}
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if direction(cells[master], pin) == "output":
                layout_drivers[(name, pin)] = layout.resolve(net)
    nets = {}
    leaves = {}

    def local(net):
        net = patched.resolve(net)
        if net in nets:
            return nets[net]
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            nets[net] = ("const", 1 if net.endswith("1") else 0)
        elif reusable(net):
            nets[net] = ("layout",) + existing[after.value(net)]
        elif net in after.leaves:
            leaf = after.leaves[net]
            if leaf[0] == "port":
                nets[net] = ("port", leaf[1])
            elif leaf[1] in new_registers:
                nets[net] = ("new", f"{arguments.prefix}_{len(nets)}")
            elif (leaf[1], leaf[2]) in layout_drivers:
                nets[net] = ("layout", leaf[1], leaf[2])
            else:
                raise SystemExit(f"eco-cones: FAIL, leaf {leaf[1]}/{leaf[2]} is not in the layout")
        else:
            nets[net] = ("new", f"{arguments.prefix}_{len(nets)}")
        return nets[net]

    with open(arguments.out, "w") as file:
        file.write("# Functional patch, written by scripts/eco_cones.py\n")
        file.write(f"# released {arguments.released}\n# patched {arguments.patched}\n# layout {arguments.layout}\n\n")
        file.write("# gates: name master {pin net ...}\nset eco_gates {\n")
        for name in cone:
            master, pins = patched.instances[name]
            connections = " ".join(f"{pin} {tcl_word(' '.join(map(str, local(net))))}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{arguments.prefix}_gate_{cone.index(name)} {master} {{{connections}}} {tcl_word(name)}}}\n")
        file.write("}\n\n# new registers: name master {pin net ...}\nset eco_registers {\n")
        for name in new_registers:
            master, pins = patched.instances[name]
            connections = " ".join(f"{pin} {tcl_word(' '.join(map(str, local(net))))}" for pin, net in sorted(pins.items()))
            file.write(f"  {{{tcl_word(name)} {master} {{{connections}}}}}\n")
        file.write("}\n\n# changed endpoints of the layout: kind instance pin net\nset eco_changed {\n")
        for point, net in roots:
            if point[0] == "pin" and point[1] in new_registers:
                continue
            target = " ".join(map(str, local(net)))
            if point[0] == "pin":
                file.write(f"  {{pin {tcl_word(point[1])} {point[2]} {tcl_word(target)}}}\n")
            else:
                file.write(f"  {{port {tcl_word(point[1])} {{}} {tcl_word(target)}}}\n")
        file.write("}\n")
    print(f"eco-cones: wrote {arguments.out}")


if __name__ == "__main__":
    sys.exit(main())
