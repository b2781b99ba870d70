#!/usr/bin/env python3
"""Floorplan and scan check of a placed layout."""

import argparse
import re
import subprocess
import sys
from collections import defaultdict

# Targets of the floorplan and of scan
# Each configuration's plan gives its routed utilization, the share of the
# core width that the bank rows may take, its largest die and its aspect
# ratio (specification, Outline, Compact derivative, and Power recovery).
PLANS = {
    "pdoa": {"utilization": 52.0, "bank_span": 0.62, "die_um2": 22540.0},
    "pdoa-compact": {"utilization": 70.0, "bank_span": 0.66, "die_um2": 16900.0},
    "pdoa-lp": {"utilization": 52.0, "bank_span": 0.62, "die_um2": 22540.0},
}
ASPECT = 1.25
ASPECT_TOLERANCE = 0.02
UTILIZATION_TOLERANCE = 2.0
HALO_UM = 1.5
CHAINS = 12
TOP_SIGNAL_LAYER = 7
SUPPLY_ONLY_LAYERS = {"M8", "M9"}
NORTH_ROW = {0: "FN", 1: "N", 2: "FN", 3: "N"}
SOUTH_ROW = {0: "S", 1: "FS", 2: "S", 3: "FS"}
MACRO = "fakeram_256x64"
BANK = re.compile(r"accumulator_([ab])\.g_bank\\?\[(\d)\\?\]")
SCAN_FLOP = re.compile(r"^SDF")
LOCKUP = re.compile(r"^DLL")
REPEATER = re.compile(r"^(BUF|INV|HB)")
CLOCK_GATE = re.compile(r"^ICG")
CLOCKS = ("core_clk", "fab_clk")


class Layout:
    """The parts of a DEF file that the checks read."""

    def __init__(self, path, sites):
        self.sites = sites
        self.units = 1000
        self.die = None
        self.rows = []
        self.components = {}
        self.pins = {}
        self.blockages = []
        self.nets = {}
        self.special_layers = defaultdict(set)
        self.net_layers = set()
        self.read(path)

    def read(self, path):
        with open(path) as text:
            content = text.read()
        self.units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", content).group(1))
        die = re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", content)
        self.die = tuple(int(value) for value in die.groups())
        for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+)", content, re.M):
            site = row.group(1)
            x, y, count_x, count_y, step_x, step_y = (int(value) for value in row.groups()[1:])
            height = round(self.sites[site][1] * self.units)
            self.rows.append((x, y, x + count_x * step_x, y + max(count_y - 1, 0) * step_y + height))
        for part, body in re.findall(r"^(COMPONENTS|PINS|BLOCKAGES|SPECIALNETS|NETS) \d+ ;\n(.*?)^END \1", content, re.M | re.S):
            statements = [statement.strip() for statement in body.split(";") if statement.strip().startswith("-")]
            getattr(self, "read_" + part.lower())(statements)

    def read_components(self, statements):
        for statement in statements:
            fields = statement.split()
            name, master = fields[1], fields[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", statement)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", statement)
            self.components[name] = {
                "master": master,
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "orient": place.group(4) if place else None,
                "halo": tuple(int(value) for value in halo.groups()) if halo else None,
            }

    def read_pins(self, statements):
        for statement in statements:
            name = statement.split()[1]
            place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
            layer = re.search(r"\+ LAYER (\S+)", statement)
            direction = re.search(r"\+ DIRECTION (\w+)", statement)
            self.pins[name] = {
                "x": int(place.group(2)) if place else None,
                "y": int(place.group(3)) if place else None,
                "layer": layer.group(1) if layer else None,
                "direction": direction.group(1) if direction else None,
            }

    def read_blockages(self, statements):
        for statement in statements:
            if "PLACEMENT" in statement:
                box = re.search(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
                if box:
                    self.blockages.append(tuple(int(value) for value in box.groups()))

    def read_specialnets(self, statements):
        for statement in statements:
            name = statement.split()[1]
            self.special_layers[name].update(re.findall(r"(?:ROUTED|NEW|FIXED|SHAPE \w+) (M\d+)", statement))

    def read_nets(self, statements):
        for statement in statements:
            name = statement.split()[1]
            # Take connections from before the first property, since routed wires hold coordinates in parentheses too
            connections = statement.split(" + ", 1)[0].split("\n+", 1)[0]
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", connections)
            self.net_layers.update(re.findall(r"(?:ROUTED|NEW) (M\d+)", statement))

    def um(self, value):
        return value / self.units


def read_settings(setup):
    """Read the flow's settings and the cell views that they name."""
    script = (
        f"source {setup}\n"
        "puts \"target_utilization $target_utilization\"\n"
        "puts \"scan_chains $scan_chains\"\n"
        "puts \"signal_layers $signal_layers\"\n"
        "puts \"clock_layers $clock_layers\"\n"
        "puts \"lefs [concat $cell_lefs $macro_lefs]\"\n"
    )
    result = subprocess.run(["tclsh"], input=script, capture_output=True, text=True, check=True)
    settings = {}
    for line in result.stdout.splitlines():
        key, _, value = line.partition(" ")
        settings[key] = value
    return settings


def read_masters(lefs):
    """Size and pin directions of each cell, and the size of each site, in the LEF files."""
    masters = {}
    sites = {}
    for path in lefs:
        with open(path) as text:
            content = text.read()
        for name, width, height in re.findall(r"^SITE (\S+)\n.*?SIZE ([\d.]+) BY ([\d.]+)", content, re.M | re.S):
            sites[name] = (float(width), float(height))
        for name, body in re.findall(r"^MACRO (\S+)\n(.*?)^END \1", content, re.M | re.S):
            size = re.search(r"SIZE ([\d.]+) BY ([\d.]+)", body)
            pins = dict(re.findall(r"PIN (\S+)\s+DIRECTION (\w+)", body))
            masters[name] = {"width": float(size.group(1)), "height": float(size.group(2)), "pins": pins}
    return masters, sites


class Check:
    def __init__(self):
        self.failures = 0
        self.passes = 0

    def item(self, passed, text):
        print(f"check-floorplan: {'pass' if passed else 'FAIL'}  {text}")
        if passed:
            self.passes += 1
        else:
            self.failures += 1


def core_box(layout):
    xs = [row[0] for row in layout.rows] + [row[2] for row in layout.rows]
    ys = [row[1] for row in layout.rows] + [row[3] for row in layout.rows]
    return min(xs), min(ys), max(xs), max(ys)


def banks_of(layout):
    banks = {}
    for name, component in layout.components.items():
        if component["master"] == MACRO:
            match = BANK.search(name)
            if match:
                banks[(match.group(1), int(match.group(2)))] = (name, component)
    return banks


def check_outline(check, layout, plan):
    x0, y0, x1, y1 = layout.die
    width, height = layout.um(x1 - x0), layout.um(y1 - y0)
    check.item(width * height <= plan["die_um2"],
               f"die {width:.2f} x {height:.2f} um, {width * height:.0f} um2 (at most {plan['die_um2']:.0f})")
    check.item(abs(width / height - ASPECT) <= ASPECT_TOLERANCE,
               f"die aspect {width / height:.3f}, east-west, within {ASPECT_TOLERANCE} of {ASPECT}")


def check_utilization(check, layout, masters, settings, plan):
    left, bottom, right, top = core_box(layout)
    core = layout.um(right - left) * layout.um(top - bottom)
    used = 0.0
    for component in layout.components.values():
        master = masters.get(component["master"])
        if master is None:
            check.item(False, f"no LEF view of {component['master']}")
            return
        if not component["master"].startswith(("FILLER", "DECAP")):
            used += master["width"] * master["height"]
    utilization = 100.0 * used / core
    target = 100.0 * float(settings["target_utilization"])
    planned = plan["utilization"]
    check.item(abs(target - planned) < 0.01, f"flow's target utilization {target:.1f}% is the plan's {planned:.0f}%")
    check.item(abs(utilization - planned) <= UTILIZATION_TOLERANCE,
               f"utilization {utilization:.1f}% within {UTILIZATION_TOLERANCE:.0f} points of {planned:.0f}%")


def check_macros(check, layout, plan):
    banks = banks_of(layout)
    check.item(len(banks) == 8, f"{len(banks)} of 8 banks found by name")
    if len(banks) != 8:
        return
    left, bottom, right, top = core_box(layout)
    size = (16.72, 42.0)
    for (chain, bank), (name, component) in sorted(banks.items()):
        halo = component["halo"]
        check.item(halo is not None and min(halo) >= round(HALO_UM * layout.units),
                   f"bank {chain}{bank} halo {[layout.um(side) for side in halo] if halo else 'none'} um")
        check.item(component["status"] in ("FIXED", "FIRM"), f"bank {chain}{bank} is {component['status']}")
        wanted = NORTH_ROW[bank] if chain == "a" else SOUTH_ROW[bank]
        check.item(component["orient"] == wanted, f"bank {chain}{bank} orientation {component['orient']}, wanted {wanted}")

    # Chain A on the north edge in bank order, chain B mirrored below it
    north = [banks[("a", bank)][1] for bank in range(4)]
    south = [banks[("b", bank)][1] for bank in range(4)]
    height = round(size[1] * layout.units)
    # Allow one M4 pitch, because each bank row is moved onto the M4 tracks for pin access
    track = round(0.048 * layout.units)
    check.item(all(0 <= top - (component["y"] + height) <= track for component in north), "chain A banks lie on the north edge of the core, within one M4 pitch")
    check.item(all(0 <= component["y"] - bottom <= track for component in south), "chain B banks lie on the south edge of the core, within one M4 pitch")
    check.item(all(north[bank]["x"] < north[bank + 1]["x"] for bank in range(3)), "chain A banks run west to east in order")
    check.item(all(north[bank]["x"] == south[bank]["x"] for bank in range(4)), "chain B banks mirror chain A's about the centre line")
    span = layout.um(north[3]["x"] + round(size[0] * layout.units) - left) / layout.um(right - left)
    check.item(span <= plan["bank_span"], f"banks take the west {100 * span:.0f}% of the core (at most {100 * plan['bank_span']:.0f}%)")

    # No row may enter a bank's halo
    intruding = 0
    for (chain, bank), (name, component) in banks.items():
        x0 = component["x"] - round(HALO_UM * layout.units)
        y0 = component["y"] - round(HALO_UM * layout.units)
        x1 = component["x"] + round((size[0] + HALO_UM) * layout.units)
        y1 = component["y"] + round((size[1] + HALO_UM) * layout.units)
        for row in layout.rows:
            if row[0] < x1 and row[2] > x0 and row[1] < y1 and row[3] > y0:
                intruding += 1
    check.item(intruding == 0, f"{intruding} rows enter a bank's halo")
    check.item(len(layout.blockages) > 0, f"{len(layout.blockages)} placement blockages keep cells out of the pin channels")


def check_pins(check, layout):
    x0, y0, x1, y1 = layout.die
    middle = (y0 + y1) / 2
    width = x1 - x0

    def side(pin):
        if pin["x"] == x0 or pin["x"] < x0 + 0.01 * width:
            return "west"
        if pin["x"] > x1 - 0.01 * width:
            return "east"
        if pin["y"] > y1 - 0.01 * (y1 - y0):
            return "north"
        if pin["y"] < y0 + 0.01 * (y1 - y0):
            return "south"
        return "inside"

    def near_corner(pin):
        if side(pin) == "north":
            return pin["x"] >= x0 + 0.9 * width
        return side(pin) == "east" and pin["y"] >= y0 + 0.9 * (y1 - y0)

    rules = [
        (r"^rxa_", lambda pin: side(pin) == "west" and pin["y"] >= middle, "west edge, north half"),
        (r"^rxb_", lambda pin: side(pin) == "west" and pin["y"] <= middle, "west edge, south half"),
        (r"^rx_valid$", lambda pin: side(pin) == "west" and abs(pin["y"] - middle) <= 0.05 * (y1 - y0), "west edge, middle"),
        (r"^res_", lambda pin: side(pin) == "east", "east edge"),
        (r"^(ahb_|fab_clk|fab_rst_n)", lambda pin: side(pin) == "north" and pin["x"] >= x0 + 0.5 * width, "north edge, east half"),
        (r"^(core_clk|core_rst_n)$", lambda pin: near_corner(pin), "north-east corner"),
        (r"^scan_", lambda pin: side(pin) == "south" and pin["x"] >= x0 + 0.5 * width, "south edge, east half"),
    ]
    for pattern, rule, where in rules:
        names = [name for name in layout.pins if re.match(pattern, name.replace("\\", ""))]
        wrong = [name for name in names if layout.pins[name]["x"] is None or not rule(layout.pins[name])]
        check.item(names and not wrong, f"{len(names)} pins {pattern} on the {where}" + (f"; not: {wrong[:4]}" if wrong else ""))


def check_layers(check, layout, settings):
    def top_level(layers):
        return int(layers.split("-")[1].lstrip("M"))

    check.item(top_level(settings["signal_layers"]) <= TOP_SIGNAL_LAYER, f"signal layers {settings['signal_layers']} stay at or below M7")
    check.item(top_level(settings["clock_layers"]) <= TOP_SIGNAL_LAYER, f"clock layers {settings['clock_layers']} stay at or below M7")
    high = sorted(layout.net_layers & SUPPLY_ONLY_LAYERS)
    check.item(not high, f"signal wires on {high or 'no layer'} above M7")
    supplies = {name for name, layers in layout.special_layers.items() if layers & SUPPLY_ONLY_LAYERS}
    check.item(supplies and supplies <= {"VDD", "VSS"}, f"M8 and M9 carry only {sorted(supplies)}")
    pin_layers = {pin["layer"] for name, pin in layout.pins.items() if name in ("VDD", "VSS")}
    check.item(pin_layers == {"M9"}, f"supply pins on {sorted(layer for layer in pin_layers if layer)}")


class Netlist:
    """Connections of the layout, with pin directions from LEF."""

    def __init__(self, layout, masters):
        self.layout = layout
        self.masters = masters
        self.net_of = {}
        self.loads = defaultdict(list)
        self.driver = {}
        self.port_net = {}
        for net, pins in layout.nets.items():
            for component, pin in pins:
                if component == "PIN":
                    self.port_net[pin] = net
                    if layout.pins.get(pin, {}).get("direction") == "INPUT":
                        self.driver[net] = ("PIN", pin)
                    continue
                self.net_of[(component, pin)] = net
                if self.direction(component, pin) == "OUTPUT":
                    self.driver[net] = (component, pin)
                else:
                    self.loads[net].append((component, pin))

    def master(self, component):
        return self.layout.components[component]["master"]

    def direction(self, component, pin):
        return self.masters.get(self.master(component), {}).get("pins", {}).get(pin, "INPUT")

    def output_net(self, component):
        for pin, direction in self.masters[self.master(component)]["pins"].items():
            if direction == "OUTPUT" and (component, pin) in self.net_of:
                return self.net_of[(component, pin)]
        return None

    def clock_port(self, component, pin="CLK"):
        net = self.net_of.get((component, pin))
        for _ in range(64):
            if net is None or net not in self.driver:
                return None
            source, source_pin = self.driver[net]
            if source == "PIN":
                return source_pin
            master = self.master(source)
            if CLOCK_GATE.match(master):
                net = self.net_of.get((source, "CLK"))
            elif REPEATER.match(master):
                net = self.net_of.get((source, "A"))
            else:
                return None
        return None

    def successors(self, net, seen):
        """Scan inputs, lockup latches and ports reached through repeaters."""
        found = []
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            for component, pin in self.loads[current]:
                master = self.master(component)
                if SCAN_FLOP.match(master) and pin == "SI":
                    found.append(("flop", component))
                elif LOCKUP.match(master) and pin == "D":
                    found.append(("lockup", component))
                elif REPEATER.match(master):
                    following = self.output_net(component)
                    if following:
                        stack.append(following)
            for component, pin in self.layout.nets.get(current, []):
                if component == "PIN" and pin.startswith("scan_out"):
                    found.append(("port", pin))
        return found


def check_chains(check, layout, masters, settings):
    check.item(int(settings["scan_chains"]) == CHAINS, f"flow's scan chains {settings['scan_chains']}, plan {CHAINS}")
    netlist = Netlist(layout, masters)
    lengths = []
    missing_lockups = 0
    stray_lockups = 0
    broken = []
    on_chains = set()
    for chain in range(CHAINS):
        port = f"scan_in[{chain}]"
        net = netlist.port_net.get(port) or netlist.port_net.get(port.replace("[", "\\[").replace("]", "\\]"))
        seen = set()
        length = 0
        domain = None
        lockup_clock = None
        ended = False
        while net is not None:
            found = netlist.successors(net, seen)
            if len(found) != 1:
                broken.append(f"chain {chain} after {length} flops ({len(found)} successors)")
                break
            kind, name = found[0]
            if kind == "port":
                ended = name.replace("\\", "") == f"scan_out[{chain}]"
                if not ended:
                    broken.append(f"chain {chain} ends at {name}")
                break
            if kind == "lockup":
                lockup_clock = netlist.clock_port(name)
                if lockup_clock != domain:
                    stray_lockups += 1
                net = netlist.output_net(name)
                continue
            flop_domain = netlist.clock_port(name)
            if domain is not None and flop_domain != domain and lockup_clock is None:
                missing_lockups += 1
            lockup_clock = None
            domain = flop_domain
            on_chains.add(name)
            length += 1
            net = netlist.net_of.get((name, "QN"))
        lengths.append(length)

    scan_flops = [name for name, component in layout.components.items() if SCAN_FLOP.match(component["master"])]
    check.item(not broken, f"every chain runs from scan_in to scan_out" + (f"; broken: {broken[:3]}" if broken else ""))
    check.item(lengths and max(lengths) - min(lengths) <= 1, f"chain lengths {min(lengths)} to {max(lengths)}")
    check.item(len(on_chains) == len(scan_flops), f"{len(on_chains)} of {len(scan_flops)} scan flops on the chains")
    check.item(missing_lockups == 0, f"{missing_lockups} domain changes without a lockup latch")
    check.item(stray_lockups == 0, f"{stray_lockups} lockup latches not clocked by the launching domain")
    plain = [name for name, component in layout.components.items()
             if re.match(r"^DFF", component["master"]) and not component["master"].startswith("DFFASR")]
    check.item(not plain, f"{len(plain)} plain flops left without scan, reset synchronizers aside")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="layout", required=True, help="placed DEF")
    parser.add_argument("--setup", required=True, help="the block's flow settings")
    parser.add_argument("--plan", choices=sorted(PLANS), default="pdoa", help="the configuration whose plan applies")
    args = parser.parse_args()

    print(f"check-floorplan: reading {args.layout}")
    settings = read_settings(args.setup)
    masters, sites = read_masters(settings["lefs"].split())
    layout = Layout(args.layout, sites)
    check = Check()
    plan = PLANS[args.plan]
    print(f"check-floorplan: plan of {args.plan}")
    check_outline(check, layout, plan)
    check_utilization(check, layout, masters, settings, plan)
    check_macros(check, layout, plan)
    check_pins(check, layout)
    check_layers(check, layout, settings)
    check_chains(check, layout, masters, settings)
    print(f"{check.passes} passed, {check.failures} failed")
    return 1 if check.failures else 0


if __name__ == "__main__":
    sys.exit(main())
