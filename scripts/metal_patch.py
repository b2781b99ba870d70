#!/usr/bin/env python3
# Functional patch on spare cells

import argparse
import json
import os
import random
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from eco_cones import VECTORS, Evaluator, Netlist, direction, endpoints, read_liberty  # noqa: E402

SPARE = re.compile(r"^(spare_\d+)_(\w+)$")
FUNCTIONS = {
    "INVx1_ASAP7_75t_R": "inv",
    "BUFx2_ASAP7_75t_R": "buf",
    "NAND2x1_ASAP7_75t_R": "nand2",
    "NOR2x1_ASAP7_75t_R": "nor2",
    "AOI21x1_ASAP7_75t_R": "aoi21",
    "OAI21x1_ASAP7_75t_R": "oai21",
    "AOI22x1_ASAP7_75t_R": "aoi22",
    "XOR2x1_ASAP7_75t_R": "xor2",
}


def verilog_expression(function, pins):
    text = function
    for pin in sorted(pins, key=len, reverse=True):
        text = re.sub(rf"\b{pin}\b", f"@{pins[pin]}@", text)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    return text.replace("@", "")


def read_places(path):
    """Centre of every placed instance of a DEF, in um."""
    with open(path) as file:
        text = file.read()
    units = int(re.search(r"\nUNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    start = text.index("\nCOMPONENTS")
    components = text[start:text.index("\nEND COMPONENTS", start)]
    places = {}
    pattern = re.compile(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for name, _, x, y in pattern.findall(components):
        places[name.replace("\\", "")] = (int(x) / units + 0.3, int(y) / units + 0.135)
    return places


# Find the changed endpoints and the cones that compute them

def cones(arguments):
    random.seed(arguments.seed)
    cells = read_liberty(arguments.liberty)
    for macro in arguments.macro:
        cells[macro]["sequential"] = True
        cells[macro]["macro"] = True
    released = Netlist(arguments.released)
    patched = Netlist(arguments.patched)
    layout = Netlist(arguments.layout)
    for netlist, label in ((released, "released"), (patched, "patched"), (layout, "layout")):
        print(f"metal-patch: {label} netlist {len(netlist.instances)} instances")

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
    print(f"metal-patch: {len(new_points)} endpoints compared over {VECTORS} random vectors, {len(changed)} differ")
    for point, how in changed:
        print(f"metal-patch:   {how} {' '.join(point[1:])}")
    if any(how == "removed" for _, how in changed):
        raise SystemExit("metal-patch: FAIL, the patch removes registers or outputs")
    if any(point[0] == "port" for point, _ in changed):
        raise SystemExit("metal-patch: FAIL, the patch changes an output port")

    # Find the layout's nets by function, to reuse where the patch computes the same
    # Spare cells drive nothing, and a net on a path with too little setup
    # slack takes no new load.
    slack = {}
    with open(arguments.slack) as file:
        for line in file:
            pin, value = line.split()
            slack[pin.replace("\\", "")] = float(value) if value not in ("INF", "inf") else 1e30
    current = Evaluator(layout, cells, leaf_values)
    bound = VECTORS // 100
    existing = {}
    tight = 0
    for net, (name, pin) in sorted(current.drivers.items()):
        if SPARE.match(name):
            continue
        ones = bin(current.value(net)).count("1")
        if bound <= ones <= VECTORS - bound:
            if slack.get(f"{name}/{pin}", 1e30) < arguments.reuse_slack:
                tight += 1
                continue
            existing.setdefault(current.value(net), (name, pin))
    for net, key in sorted(current.leaves.items()):
        if key[0] == "pin" and not SPARE.match(key[1]) and slack.get(f"{key[1]}/{key[2]}", 1e30) >= arguments.reuse_slack:
            existing.setdefault(current.value(net), (key[1], key[2]))
    print(f"metal-patch: {len(existing)} layout nets can be reused by function, {tight} more have too little slack")

    def reusable(net):
        net = patched.resolve(net)
        return net in after.drivers and after.value(net) in existing

    # Collect the cones of the changed endpoints down to reusable nets
    new_registers = sorted({point[1] for point, how in changed if how == "new"})
    roots = []
    for point, how in changed:
        if point[1] in new_registers:
            continue
        roots.append((point, patched.resolve(new_points[point])))
    for name in new_registers:
        master, pins = patched.instances[name]
        if not re.match(r"^DFFHQNx\d_", master):
            raise SystemExit(f"metal-patch: FAIL, new register {name} is a {master}, which no spare flop replaces")
        for pin, net in pins.items():
            if direction(cells[master], pin) == "input" and pin != "CLK":
                roots.append((("pin", name, pin), patched.resolve(net)))
    cone = []
    for _, net in roots:
        for name in after.cone(net, reusable):
            if name not in cone:
                cone.append(name)
    print(f"metal-patch: {len(new_registers)} new registers, {len(cone)} gates in the cones of {len(roots)} changed inputs")

    # Express a changed input through its released net where one or two
    # signals of its cone make up the difference
    # The register's released data net then feeds the patch, which ORs in
    # (or ANDs in) the new term, in place of a copy of the whole cone.
    signals = {}
    for name in cone:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            net = patched.resolve(net)
            if direction(cells[master], pin) == "input" and net not in ("1'b0", "1'b1", "1'h0", "1'h1"):
                signals.setdefault(after.value(net), net)
    literals = []
    for value, net in signals.items():
        literals.append((value, net, False))
        literals.append((~value & ((1 << VECTORS) - 1), net, True))
    terms = {}
    for index, (point, net) in enumerate(roots):
        if point[1] in new_registers:
            continue
        old = before.value(old_points[point])
        new = after.value(net)
        layout_net = layout.resolve(layout.instances[point[1]][1][point[2]])
        if layout_net not in current.drivers:
            continue
        for form, need, limit in (("or", new & ~old, new), ("and", new, ~(old & ~new))):
            if form == "or" and (old & ~new):
                continue
            if form == "and" and (new & ~old):
                continue
            def cost(items):
                names = set()
                for item_net, _ in items:
                    if not (reusable(item_net) or patched.resolve(item_net) in after.leaves):
                        names.update(after.cone(item_net, reusable))
                return (len(names), len(items))

            candidates = []
            for first in range(len(literals)):
                value_a, net_a, invert_a = literals[first]
                if form == "or" and need & ~value_a == 0 and value_a & ~limit == 0:
                    candidates.append([(net_a, invert_a)])
                if form == "and" and (old & value_a) == new:
                    candidates.append([(net_a, invert_a)])
                for second in range(first + 1, len(literals)):
                    value = value_a & literals[second][0]
                    if form == "or" and need & ~value == 0 and value & ~limit == 0:
                        candidates.append([literals[first][1:], literals[second][1:]])
                    if form == "and" and (old & (value_a | literals[second][0])) == new:
                        candidates.append([literals[first][1:], literals[second][1:], "or"])
            found = min(candidates, key=lambda items: cost([item for item in items if item != "or"])) \
                if candidates else None
            if found:
                terms[index] = (form, current.drivers[layout_net], found)
                print(f"metal-patch: {point[1]}/{point[2]} = released net {form} {found}")
                break
    if terms:
        cone = []
        for index, (_, net) in enumerate(roots):
            if index in terms:
                for item in terms[index][2]:
                    if item == "or" or reusable(item[0]) or patched.resolve(item[0]) in after.leaves:
                        continue
                    for name in after.cone(item[0], reusable):
                        if name not in cone:
                            cone.append(name)
            else:
                for name in after.cone(net, reusable):
                    if name not in cone:
                        cone.append(name)
        print(f"metal-patch: {len(cone)} gates in the cones after the released nets are reused")

    # Name each leaf of the cones by the layout net that carries it
    leaves = {}
    ports = {}

    def local(net):
        net = patched.resolve(net)
        if net in ("1'b0", "1'h0", "1'b1", "1'h1"):
            return "1'b1" if net.endswith("1") else "1'b0"
        if net in after.drivers and any(net == patched.resolve(patched.instances[name][1][pin])
                                        for name in cone
                                        for pin in patched.instances[name][1]
                                        if direction(cells[patched.instances[name][0]], pin) == "output"):
            return f"n_{re.sub(r'[^A-Za-z0-9_]', '_', net)}"
        if reusable(net):
            source = ("layout",) + existing[after.value(net)]
        elif net in after.leaves:
            leaf = after.leaves[net]
            if leaf[0] == "port":
                source = ("port", leaf[1])
            elif leaf[1] in new_registers:
                source = ("register", leaf[1], leaf[2])
            elif leaf[1] in layout.instances:
                source = ("layout", leaf[1], leaf[2])
            else:
                raise SystemExit(f"metal-patch: FAIL, leaf {leaf[1]}/{leaf[2]} is not in the layout")
        else:
            raise SystemExit(f"metal-patch: FAIL, net {net} is neither in the cones nor a leaf")
        if source not in leaves:
            leaves[source] = f"in_{len(leaves)}"
        return leaves[source]

    # Write the cones as a module of their own, for synthesis onto the spares' functions
    lines = []
    for name in cone:
        master, pins = patched.instances[name]
        for pin, net in pins.items():
            if direction(cells[master], pin) != "output":
                continue
            function = cells[master]["pins"][pin][1]
            inputs = {input_pin: local(input_net) for input_pin, input_net in pins.items()
                      if direction(cells[master], input_pin) == "input"}
            lines.append(f"  assign {local(net)} = {verilog_expression(function, inputs)};")
    outputs = []
    for index, (point, net) in enumerate(roots):
        ports[f"out_{index}"] = list(point)
        if index in terms:
            form, driver, items = terms[index]
            source = ("layout",) + driver
            if source not in leaves:
                leaves[source] = f"in_{len(leaves)}"
            words = [("~" if invert else "") + local(item_net) for item_net, invert in
                     [item for item in items if item != "or"]]
            joined = (" | " if "or" in items else " & ").join(words)
            operator = "|" if form == "or" else "&"
            outputs.append(f"  assign out_{index} = {leaves[source]} {operator} ({joined});")
        else:
            outputs.append(f"  assign out_{index} = {local(net)};")
    wires = sorted({line.split()[1] for line in lines})
    with open(arguments.module, "w") as file:
        file.write("// Cones of the metal-only change, written by scripts/metal_patch.py\n")
        names = [name for name in sorted(leaves.values(), key=lambda text: int(text[3:]))] + sorted(ports)
        file.write(f"module spare_patch ({', '.join(names)});\n")
        for name in sorted(leaves.values(), key=lambda text: int(text[3:])):
            file.write(f"  input {name};\n")
        for name in sorted(ports):
            file.write(f"  output {name};\n")
        for wire in wires:
            file.write(f"  wire {wire};\n")
        file.write("\n".join(lines + outputs) + "\nendmodule\n")
    with open(arguments.map, "w") as file:
        json.dump({"inputs": {name: list(source) for source, name in leaves.items()}, "outputs": ports,
                   "registers": new_registers}, file, indent=1, sort_keys=True)
    print(f"metal-patch: wrote {arguments.module} with {len(leaves)} inputs and {len(ports)} outputs")


# Bind the mapped gates to free spares and write the patch

def bind(arguments):
    with open(arguments.map) as file:
        ports = json.load(file)
    places = read_places(arguments.def_file)
    layout = Netlist(arguments.layout)

    # List the free spares: every input on its cluster's tie net, output open
    free = {}
    for name, (master, pins) in sorted(layout.instances.items()):
        match = SPARE.match(name)
        if not match:
            continue
        cluster = match.group(1)
        tie = f"{cluster}_low"
        kind = FUNCTIONS.get(master, "flop" if master.startswith("SDFH") else None)
        if kind is None:
            continue
        inputs = [net for pin, net in pins.items() if pin not in ("Y", "QN", "CLK", "SE", "SI")]
        output = pins.get("Y") if kind != "flop" else None
        if all(layout.resolve(net) == tie for net in inputs) and output is None:
            free.setdefault(master, []).append(name)
    print("metal-patch: free spares " + ", ".join(f"{len(names)} {master.split('_')[0]}" for master, names in sorted(free.items())))

    # Read the mapped module
    with open(arguments.mapped) as file:
        text = file.read()
    text = re.sub(r"//[^\n]*", "", text)
    gates = []
    for master, name, body in re.findall(r"\n\s*(\w+_ASAP7_75t_\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", text, re.S):
        gates.append((name.lstrip("\\"), master, dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", body))))
    aliases = dict((target.strip(), source.strip()) for target, source in re.findall(r"\bassign\s+(\S+)\s*=\s*(\S+)\s*;", text))
    for name, master, _ in gates:
        if master not in FUNCTIONS:
            raise SystemExit(f"metal-patch: FAIL, the mapped patch uses {master} ({name}), which no spare provides")
    print(f"metal-patch: mapped patch of {len(gates)} gates: "
          + ", ".join(f"{sum(1 for gate in gates if gate[1] == master)} {master.split('_')[0]}"
                      for master in sorted({gate[1] for gate in gates})))

    # Find the clock port behind each spare flop, through the tree's repeaters
    drivers = {}
    for name, (master, pins) in layout.instances.items():
        for pin, net in pins.items():
            if pin in ("Y", "Z", "Q", "QN", "GCLK"):
                drivers[layout.resolve(net)] = (name, master, pins)
    inputs = set(layout.inputs)

    def clock_port(net):
        net = layout.resolve(net)
        for _ in range(64):
            if net in inputs:
                return net
            if net not in drivers:
                return None
            name, master, pins = drivers[net]
            if not re.match(r"^(BUF|INV|CKINV|CKBUF)", master):
                return None
            net = layout.resolve(pins["A"])
        return None

    # Bind each new register to the free spare flop nearest its loads
    # Only a spare flop on an ungated leaf of the core clock serves, since
    # every new register of this change is clocked by core_clk.
    bound = {}
    targets = {}
    loads = {}
    for output, point in ports["outputs"].items():
        if point[0] == "pin" and point[1] not in ports["registers"]:
            loads.setdefault(output, []).append(places[point[1]])
    flops = [name for name in free.get("SDFHx1_ASAP7_75t_R", [])
             if clock_port(layout.instances[name][1]["CLK"]) == arguments.clock]
    print(f"metal-patch: {len(flops)} free spare flops on ungated leaves of {arguments.clock}")
    register_places = []
    for output, point in ports["outputs"].items():
        if point[0] == "pin" and point[1] not in ports["registers"]:
            register_places.append(places[point[1]])
    aim = (sum(x for x, _ in register_places) / len(register_places), sum(y for _, y in register_places) / len(register_places))
    for register in ports["registers"]:
        flops.sort(key=lambda name: abs(places[name][0] - aim[0]) + abs(places[name][1] - aim[1]))
        if not flops:
            raise SystemExit("metal-patch: FAIL, no free spare flop")
        bound[register] = flops.pop(0)
        print(f"metal-patch: register {register} on {bound[register]} at "
              f"({places[bound[register]][0]:.1f}, {places[bound[register]][1]:.1f})")

    # Place each signal of the module where its layout ends lie
    def source_place(source):
        if source[0] == "layout":
            return places.get(source[1])
        if source[0] == "register":
            return places[bound[source[1]]]
        return None

    fixed = {}
    for name, source in ports["inputs"].items():
        place = source_place(source)
        if place:
            fixed[name] = place
    sinks = {}
    for output, point in ports["outputs"].items():
        target = bound.get(point[1], point[1])
        sinks.setdefault(aliases.get(output, output), []).append(places[target])
    for round_index in range(8):
        for name, master, pins in gates:
            points = []
            for pin, net in pins.items():
                net = aliases.get(net, net)
                if net in fixed:
                    points.append(fixed[net])
                elif pin == "Y":
                    points.extend(sinks.get(net, []))
                for other, _, other_pins in gates:
                    if other != name and other in targets and net in other_pins.values():
                        points.append(targets[other])
            if points:
                targets[name] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))

    # Take the free spare of each gate's type nearest its aim, the
    # gates with the farthest-spread ends first
    order = sorted(gates, key=lambda gate: gate[0])
    for name, master, pins in order:
        candidates = free.get(master, [])
        if not candidates:
            raise SystemExit(f"metal-patch: FAIL, no free {master} left for {name}")
        x, y = targets.get(name, aim)
        candidates.sort(key=lambda spare: abs(places[spare][0] - x) + abs(places[spare][1] - y))
        bound[name] = candidates.pop(0)
        print(f"metal-patch: gate {name} {master.split('_')[0]} on {bound[name]}, "
              f"{abs(places[bound[name]][0] - x) + abs(places[bound[name]][1] - y):.1f} um from its aim")

    # Write the patch: a net of the module is a layout net or a new one
    def spec(net):
        net = aliases.get(net, net)
        if net in ports["inputs"]:
            source = ports["inputs"][net]
            if source[0] == "register":
                return f"layout {bound[source[1]]} QN"
            return " ".join(source)
        if net in ("1'b0", "1'b1", "1'h0", "1'h1"):
            raise SystemExit(f"metal-patch: FAIL, the mapped patch holds a constant, which needs a tie spare")
        return f"new metal_{net}"

    with open(arguments.out, "w") as file:
        file.write("# Metal-only patch on spare cells, written by scripts/metal_patch.py\n")
        file.write("# spare connections: instance pin net\nset metal_connections {\n")
        for name, master, pins in gates:
            for pin, net in sorted(pins.items()):
                file.write(f"  {{{bound[name]} {pin} {{{spec(net)}}}}}\n")
        file.write("}\n\n# changed inputs: instance pin net, the new registers' data on their spare flops\nset metal_changed {\n")
        for output, point in sorted(ports["outputs"].items()):
            instance = bound.get(point[1], point[1])
            file.write(f"  {{{{{instance}}} {point[2]} {{{spec(output)}}}}}\n")
        file.write("}\n\n# new registers and their spare flops\nset metal_registers {\n")
        for register in ports["registers"]:
            file.write(f"  {{{{{register}}} {bound[register]}}}\n")
        file.write("}\n")
    print(f"metal-patch: wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Find a functional change's cones and bind them to spare cells.")
    sub = parser.add_subparsers(dest="command", required=True)
    first = sub.add_parser("cones", help="write the changed cones as a module")
    first.add_argument("--released", required=True, help="synthesized netlist of the base's RTL")
    first.add_argument("--patched", required=True, help="synthesized netlist of the changed RTL")
    first.add_argument("--layout", required=True, help="netlist of the spare base")
    first.add_argument("--liberty", nargs="+", required=True)
    first.add_argument("--macro", nargs="*", default=[])
    first.add_argument("--slack", required=True, help="worst setup slack of each layout output pin, in ps")
    first.add_argument("--reuse-slack", type=float, default=50.0)
    first.add_argument("--seed", type=int, default=1)
    first.add_argument("--module", required=True)
    first.add_argument("--map", required=True)
    second = sub.add_parser("bind", help="bind the mapped module to free spares")
    second.add_argument("--map", required=True)
    second.add_argument("--mapped", required=True, help="the module mapped onto the spares' functions")
    second.add_argument("--layout", required=True)
    second.add_argument("--def", dest="def_file", required=True)
    second.add_argument("--clock", default="core_clk", help="clock port of the new registers")
    second.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.command == "cones":
        cones(arguments)
    else:
        bind(arguments)


if __name__ == "__main__":
    sys.exit(main())
