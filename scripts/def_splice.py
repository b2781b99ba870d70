#!/usr/bin/env python3
# Held-net routing DEF tool

import argparse
import hashlib
import json
import re
import sys
import time
from pathlib import Path

SUFFIX_BRANCH = "__branch"
SUFFIX_ANCHOR = "__anchor"
SECTION_NAMES = ("COMPONENTS", "PINS", "BLOCKAGES", "SPECIALNETS", "NETS", "VIAS", "NONDEFAULTRULES")
WIRING_KEYWORDS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


class Failure(Exception):
    pass


def progress(text):
    print(f"def-splice: {text}", flush=True)


def digest(path):
    return hashlib.sha256(Path(path).read_bytes()).hexdigest()


# LEF: layers, vias and cell pins

class Tech:
    def __init__(self, units):
        self.units = units
        self.layers = []
        self.kind = {}
        self.width = {}
        self.spacing = {}
        self.via_layers = {}
        self.via_rects = {}
        self.via_unmodelled = {}
        self.macros = {}

    def index(self, layer):
        if layer not in self.kind:
            raise Failure(f"layer {layer} is not in the LEF")
        return self.layers.index(layer)

    def via_metals(self, via):
        if via not in self.via_layers:
            raise Failure(f"via {via} is defined neither in the LEF nor in the DEF")
        metals = sorted((layer for layer in self.via_layers[via] if self.kind.get(layer) == "ROUTING"), key=self.index)
        if len(metals) != 2:
            raise Failure(f"via {via} joins {metals}, not two metals")
        return metals

    def dbu(self, microns):
        return round(float(microns) * self.units)


def read_lef(paths, units):
    tech = Tech(units)
    for path in paths:
        block = []
        macro = None
        pin = None
        layer = None
        for line in Path(path).read_text().splitlines():
            words = line.split("#", 1)[0].replace(";", " ; ").split()
            if not words:
                continue
            head = words[0]
            if head == "END" and len(words) > 1 and block and words[1] == block[-1][1]:
                kind, name = block.pop()
                if kind == "PIN":
                    pin = None
                elif kind == "MACRO":
                    macro = None
                continue
            if head == "END" and len(words) == 1 and block and block[-1][0] == "PORT":
                block.pop()
                continue
            context = block[-1][0] if block else None
            if head in ("PROPERTYDEFINITIONS", "UNITS") and context is None:
                block.append((head, head))
                continue
            if head in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE") and context is None:
                name = words[1]
                block.append((head, name))
                if head == "LAYER":
                    tech.layers.append(name)
                    tech.kind[name] = None
                elif head == "VIA":
                    tech.via_layers[name] = set()
                    tech.via_rects[name] = []
                elif head == "MACRO":
                    macro = {"size": None, "pins": {}}
                    tech.macros[name] = macro
                continue
            if context == "LAYER":
                name = block[-1][1]
                if head == "TYPE":
                    tech.kind[name] = words[1]
                elif head == "WIDTH" and len(words) == 3 and words[2] == ";" and name not in tech.width:
                    tech.width[name] = tech.dbu(words[1])
                elif head == "SPACING" and len(words) == 3 and words[2] == ";" and name not in tech.spacing:
                    tech.spacing[name] = tech.dbu(words[1])
            elif context == "VIA":
                via = block[-1][1]
                if head == "LAYER":
                    tech.via_layers[via].add(words[1])
                    layer = words[1]
                elif head == "RECT":
                    values = words[3:7] if words[1] == "MASK" else words[1:5]
                    tech.via_rects[via].append((layer, *(tech.dbu(word) for word in values)))
                elif head not in ("RESISTANCE", "PROPERTY"):
                    tech.via_unmodelled[via] = head
            elif context == "MACRO":
                if head == "SIZE":
                    macro["size"] = (tech.dbu(words[1]), tech.dbu(words[3]))
                elif head == "PIN":
                    pin = []
                    macro["pins"][words[1]] = pin
                    block.append(("PIN", words[1]))
                elif head == "OBS":
                    block.append(("PORT", "OBS"))
            elif context == "PIN":
                if head == "PORT":
                    block.append(("PORT", None))
            elif context == "PORT" and block[-1][1] is None:
                if head == "LAYER":
                    layer = words[1]
                elif head == "RECT" and pin is not None:
                    numbers = [tech.dbu(word) for word in words[1:5]]
                    pin.append((layer, *numbers))
    for name in tech.layers:
        if tech.kind[name] == "ROUTING" and name not in tech.width:
            raise Failure(f"routing layer {name} has no WIDTH in the LEF")
    return tech


# DEF: sections and net entries

class Def:
    def __init__(self, path):
        self.path = path
        self.lines = Path(path).read_text().splitlines(keepends=True)
        self.sections = {}
        for number, line in enumerate(self.lines):
            words = line.split()
            if not words:
                continue
            if words[0] in SECTION_NAMES and len(words) >= 2 and words[-1] == ";":
                self.sections.setdefault(words[0], [number, None])
            elif words[0] == "END" and len(words) == 2 and words[1] in SECTION_NAMES:
                self.sections[words[1]][1] = number
            elif words[0] == "UNITS" and words[1] == "DISTANCE":
                self.units = int(words[3])
        for name in ("COMPONENTS", "NETS"):
            if name not in self.sections:
                raise Failure(f"{path} has no {name} section")

    def entries(self, section):
        if section not in self.sections:
            return []
        start, end = self.sections[section]
        found = []
        text = ""
        for line in self.lines[start + 1:end]:
            if not text and not line.strip():
                continue
            text += line
            if line.rstrip().endswith(";"):
                found.append(text)
                text = ""
        if text.strip():
            raise Failure(f"{self.path}: {section} ends inside an entry")
        return found

    def before(self, section):
        return "".join(self.lines[:self.sections[section][0]])

    def after(self, section):
        return "".join(self.lines[self.sections[section][1] + 1:])


class Net:
    def __init__(self, text):
        self.text = text
        words = text.split()
        if words[0] != "-" or words[-1] != ";":
            raise Failure(f"malformed net entry: {text[:80]}")
        self.name = words[1]
        self.connections = []
        position = 2
        while position < len(words) and words[position] == "(":
            close = words.index(")", position)
            self.connections.append(tuple(words[position + 1:close]))
            position = close + 1
        self.wiring = []
        match = re.search(r"\+\s+(" + "|".join(WIRING_KEYWORDS) + r")\b", text)
        if match:
            self.head = text[:match.start()].rstrip()
            rest = text[match.end():]
            stop = re.search(r"\+\s+[A-Z]|;\s*$", rest)
            self.wiring_text = rest[:stop.start()]
            self.tail = rest[stop.start():].rstrip()[:-1].rstrip()
            self.status = match.group(1)
            statements = re.split(r"\bNEW\b", self.wiring_text)
            self.wiring = [statement.split() for statement in statements if statement.strip()]
        else:
            self.head = text.rstrip()[:-1].rstrip()
            self.wiring_text = ""
            self.tail = ""
            self.status = None
        options = re.findall(r"\+\s+(USE|NONDEFAULTRULE)\s+(\S+)", self.head + " " + self.tail)
        self.options = dict(options)

    def pins(self):
        return [connection[:2] for connection in self.connections]

    def header_lines(self, name=None, connections=None):
        name = name or self.name
        connections = self.connections if connections is None else connections
        text = f"    - {name}"
        for connection in connections:
            text += " ( " + " ".join(connection) + " )"
        for option in ("USE", "NONDEFAULTRULE"):
            if option in self.options:
                text += f" + {option} {self.options[option]}"
        return text


def read_vias(layout, tech):
    for entry in layout.entries("VIAS"):
        words = entry.split()
        name = words[1]
        layers = set()
        if "LAYERS" in words:
            position = words.index("LAYERS")
            layers.update(words[position + 1:position + 4])
        for position, word in enumerate(words):
            if word in ("RECT", "POLYGON") and words[position - 1] == "+":
                layers.add(words[position + 1])
        tech.via_layers[name] = layers


def read_rules(layout, tech):
    rules = {}
    for entry in layout.entries("NONDEFAULTRULES"):
        words = entry.split()
        widths = {}
        for position, word in enumerate(words):
            if word == "LAYER" and words[position - 1] == "+" and words[position + 2] == "WIDTH":
                widths[words[position + 1]] = int(words[position + 3])
                if words[position + 4] == "SPACING":
                    widths[("spacing", words[position + 1])] = int(words[position + 5])
        rules[words[1]] = widths
    return rules


def rule_guards(net, tech, rules):
    """Blockages that keep new wire at a held net's own rule spacing."""
    rule = net.options.get("NONDEFAULTRULE")
    if not rule:
        return []
    plain = Net(net.text)
    plain.wiring = [statement for statement in net.wiring if "TAPER" not in statement and "TAPERRULE" not in statement]
    guards = []
    for layer, x1, y1, x2, y2 in wiring_shapes(plain, tech, rules)[0]:
        margin = rules[rule].get(("spacing", layer), 0) - tech.spacing.get(layer, 0)
        if margin > 0:
            guards.append((layer, x1 - margin, y1 - margin, x2 + margin, y2 + margin))
    return guards


# Shapes of regular wiring

def point_value(word, previous):
    return previous if word == "*" else int(word)


def wiring_shapes(net, tech, rules):
    """Rectangles and vias of regular wiring, with the half-width extension that path ends get by default."""
    rects = []
    vias = []
    for statement in net.wiring:
        layer = statement[0]
        position = 1
        rule = net.options.get("NONDEFAULTRULE")
        while position < len(statement) and statement[position] in ("TAPER", "TAPERRULE", "STYLE", "MASK"):
            word = statement[position]
            if word == "TAPER":
                rule = None
                position += 1
            elif word == "TAPERRULE":
                rule = statement[position + 1]
                position += 2
            elif word == "STYLE":
                raise Failure(f"net {net.name} uses a wire STYLE, which this tool does not model")
            else:
                position += 2

        def width_of(name):
            if rule and name in rules.get(rule, {}):
                return rules[rule][name]
            return tech.width[name]

        width = width_of(layer)
        previous = None
        while position < len(statement):
            word = statement[position]
            if word == "(":
                close = statement.index(")", position)
                values = statement[position + 1:close]
                x = point_value(values[0], previous[0] if previous else None)
                y = point_value(values[1], previous[1] if previous else None)
                extension = int(values[2]) if len(values) > 2 else width // 2
                if previous is not None:
                    rects.append((layer, *segment_rect(previous, (x, y, extension), width, net.name)))
                previous = (x, y, extension)
                position = close + 1
            elif word == "VIRTUAL":
                close = statement.index(")", position)
                values = statement[position + 2:close]
                previous = (point_value(values[0], previous[0]), point_value(values[1], previous[1]), width // 2)
                position = close + 1
            elif word == "RECT":
                values = [int(value) for value in statement[position + 2:position + 6]]
                x, y = previous[0], previous[1]
                rects.append((layer, x + values[0], y + values[1], x + values[2], y + values[3]))
                position += 7
            elif word == "MASK":
                position += 2
            else:
                orient = None
                if position + 1 < len(statement) and statement[position + 1] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                    orient = statement[position + 1]
                bottom, top = tech.via_metals(word)
                if layer not in (bottom, top):
                    raise Failure(f"net {net.name}: via {word} does not touch {layer}")
                vias.append((word, previous[0], previous[1], orient))
                layer = top if layer == bottom else bottom
                width = width_of(layer)
                previous = (previous[0], previous[1], width // 2)
                position += 2 if orient else 1
    return rects, vias


def segment_rect(start, end, width, name):
    (x1, y1, e1), (x2, y2, e2) = start, end
    half = width // 2
    if y1 == y2:
        if x1 > x2:
            (x1, e1), (x2, e2) = (x2, e2), (x1, e1)
        return (x1 - e1, y1 - half, x2 + e2, y1 + half)
    if x1 == x2:
        if y1 > y2:
            (y1, e1), (y2, e2) = (y2, e2), (y1, e1)
        return (x1 - half, y1 - e1, x1 + half, y2 + e2)
    raise Failure(f"net {name} has a diagonal segment ({x1} {y1}) ({x2} {y2})")


def shape_layers(rects, vias, tech):
    layers = {rect[0] for rect in rects}
    for name, *_ in vias:
        layers.update(tech.via_layers[name])
    return sorted(layers, key=tech.index)


# Special wiring that holds the same shapes

def special_wiring(rects, vias, tech, name):
    # Special paths end flush at their points, so each rectangle is written
    # as its centre line from edge to edge, with its other side as width.
    statements = []
    for layer, x1, y1, x2, y2 in rects:
        dx, dy = x2 - x1, y2 - y1
        if dy % 2 == 0 and (dx >= dy or dx % 2):
            statements.append(f"{layer} {dy} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )")
        elif dx % 2 == 0:
            statements.append(f"{layer} {dx} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )")
        else:
            raise Failure(f"net {name}: rectangle {layer} ({x1} {y1}) ({x2} {y2}) is odd in both sides")
    for via, x, y, orient in vias:
        bottom = tech.via_metals(via)[0]
        statements.append(f"{bottom} 0 ( {x} {y} ) {via}" + (f" {orient}" if orient else ""))
    return statements


def special_entry(name, connections, use, statements):
    text = f"    - {name}"
    for connection in connections:
        text += " ( " + " ".join(connection) + " )"
    text += f" + USE {use}"
    for number, statement in enumerate(statements):
        text += ("\n      + ROUTED " if number == 0 else "\n      NEW ") + statement
    return text + " ;\n"


def special_rects(entry_text, tech, name):
    """Rectangles and vias of special wiring, with no extension at path ends."""
    rects = []
    vias = []
    match = re.search(r"\+\s+(ROUTED|FIXED|COVER|SHIELD)\b", entry_text)
    if not match:
        return rects, vias
    body = entry_text[match.start():].rstrip().rstrip(";")
    for statement in re.split(r"\bNEW\b|\+\s+(?:ROUTED|FIXED|COVER)\b", body):
        words = statement.split()
        if not words:
            continue
        layer, width = words[0], int(words[1])
        position = 2
        points = []
        while position < len(words):
            word = words[position]
            if word == "+":
                position += 3
            elif word == "(":
                close = words.index(")", position)
                previous = points[-1] if points else (None, None)
                points.append((point_value(words[position + 1], previous[0]), point_value(words[position + 2], previous[1])))
                position = close + 1
            else:
                vias.append((word, points[-1][0], points[-1][1], None))
                position += 1
        for start, end in zip(points, points[1:]):
            rects.append((layer, *segment_rect((*start, 0), (*end, 0), width, name)))
    return rects, vias


# Pin places, for the anchor of a branch

def orient_point(x, y, width, height, orient):
    return {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (y, x), "FE": (height - y, width - x),
    }[orient]


def component_places(layout):
    places = {}
    for entry in layout.entries("COMPONENTS"):
        words = entry.split()
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)\s+(\S+)", entry)
        places[words[1]] = (words[2], *(int(match.group(index)) for index in (2, 3)), match.group(4)) if match else (words[2], None, None, None)
    return places


def pin_center(connection, places, tech, bterms):
    if connection[0] == "PIN":
        return bterms[connection[1]]
    master, x, y, orient = places[connection[0]]
    macro = tech.macros[master]
    shapes = macro["pins"].get(connection[1])
    if not shapes:
        raise Failure(f"pin {connection[0]}/{connection[1]} has no shape in the LEF")
    width, height = macro["size"]
    xs, ys = [], []
    for _, x1, y1, x2, y2 in shapes:
        cx, cy = orient_point((x1 + x2) / 2, (y1 + y2) / 2, width, height, orient)
        xs.append(cx)
        ys.append(cy)
    return (x + sum(xs) / len(xs), y + sum(ys) / len(ys))


def pin_places(layout):
    places = {}
    for entry in layout.entries("PINS"):
        words = entry.split()
        match = re.search(r"\+\s+(PLACED|FIXED|COVER)\s+\(\s+(-?\d+)\s+(-?\d+)\s+\)", entry)
        if match:
            places[words[1]] = (int(match.group(2)), int(match.group(3)))
    return places


# Nets to route

def read_list(path):
    requests = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) < 2 or words[1] not in ("route", "branch"):
            raise Failure(f"{path}:{number}: expected 'NET route' or 'NET branch [INSTANCE/PIN ...]'")
        if words[1] == "route" and len(words) > 2:
            raise Failure(f"{path}:{number}: a routed net takes no pins")
        pins = []
        for word in words[2:]:
            if "/" not in word:
                raise Failure(f"{path}:{number}: pin {word} is not INSTANCE/PIN")
            instance, pin = word.rsplit("/", 1)
            pins.append((instance, pin))
        requests.append({"net": words[0], "mode": words[1], "new_pins": pins})
    if not requests:
        raise Failure(f"{path} lists no nets")
    names = [request["net"] for request in requests]
    if len(set(names)) != len(names):
        raise Failure(f"{path} lists a net twice")
    return requests


def layer_range(tech, text):
    low, _, high = text.partition("-")
    high = high or low
    return tech.index(low), tech.index(high)


# Make the scratch DEF

def command_hold(arguments):
    start = time.time()
    layout = Def(arguments.layout)
    tech = read_lef(arguments.lef, layout.units)
    read_vias(layout, tech)
    rules = read_rules(layout, tech)
    requests = read_list(arguments.nets)
    limits = layer_range(tech, arguments.layers)
    progress(f"{arguments.layout}: read in {time.time() - start:.1f} s")

    entries = layout.entries("NETS")
    nets = {}
    order = []
    for text in entries:
        net = Net(text)
        nets[net.name] = net
        order.append(net.name)
    released = None
    if arguments.released:
        released = {Net(text).name: Net(text) for text in Def(arguments.released).entries("NETS")}
    places = component_places(layout)
    bterms = pin_places(layout)

    # Plan each listed net
    plan = {"layout": str(arguments.layout), "layout_sha256": digest(arguments.layout), "layers": arguments.layers,
            "nets": []}
    scratch_nets = []
    held_extra = []
    anchor_pins = []
    areas = []
    refused = []
    for request in requests:
        name = request["net"]
        if name not in nets:
            raise Failure(f"net {name} is not in {arguments.layout}")
        net = nets[name]
        rects, vias = wiring_shapes(net, tech, rules)
        layers = shape_layers(rects, vias, tech)
        high = [layer for layer in layers if tech.index(layer) > limits[1]]
        record = {"net": name, "mode": request["mode"], "released_layers": layers}
        progress(f"net {name} {request['mode']}: {len(net.connections)} pins, released wire on "
                 f"{' '.join(layers) or 'no layer'}" + (f", above {arguments.layers}: {' '.join(high)}" if high else ""))
        if request["mode"] == "route":
            if high:
                refused.append(f"{name} has released wire on {' '.join(high)}, which routing it anew would change; give it as a branch")
                continue
            record["scratch_net"] = name
            scratch_nets.append(net.header_lines() + " ;\n")
        else:
            if not net.wiring:
                raise Failure(f"net {name} has no released wire to branch from; route it instead")
            new_pins = request["new_pins"]
            if not new_pins:
                if released is None or name not in released:
                    raise Failure(f"net {name}: name its new pins, or give --released with the net in it")
                old = set(released[name].pins())
                new_pins = [pin for pin in net.pins() if pin not in old]
            missing = [pin for pin in new_pins if pin not in net.pins()]
            if missing:
                raise Failure(f"net {name} does not connect {missing}; connect the new pins first")
            if not new_pins:
                raise Failure(f"net {name} has no new pins")
            old_pins = [pin for pin in net.pins() if pin not in new_pins]
            centers = [pin_center(pin, places, tech, bterms) for pin in new_pins]
            target = (sum(c[0] for c in centers) / len(centers), sum(c[1] for c in centers) / len(centers))

            # Anchor the branch on the old pin or low wire nearest the new pins
            def pin_distance(pin):
                x, y = pin_center(pin, places, tech, bterms)
                return abs(x - target[0]) + abs(y - target[1])

            def wire_distance(rect):
                _, x1, y1, x2, y2 = rect
                return max(x1 - target[0], 0, target[0] - x2) + max(y1 - target[1], 0, target[1] - y2)
            anchor = min(old_pins, key=pin_distance)
            distance = pin_distance(anchor)
            pieces = [rect for rect in rects if limits[0] <= tech.index(rect[0]) <= limits[1]
                      and max(rect[3] - rect[1], rect[4] - rect[2]) >= 4 * tech.width[rect[0]]]
            piece = min(pieces, key=wire_distance) if pieces and arguments.anchor != "pin" else None
            if piece and arguments.anchor == "nearest" and wire_distance(piece) >= distance:
                piece = None
            branch = name + SUFFIX_BRANCH
            if branch in nets:
                raise Failure(f"net {branch} exists already")
            if piece:
                distance = wire_distance(piece)
                anchor_name = name + SUFFIX_ANCHOR
                if anchor_name in bterms:
                    raise Failure(f"pin {anchor_name} exists already")
                layer, x1, y1, x2, y2 = piece
                x, y = (x1 + x2) // 2, (y1 + y2) // 2
                anchor_pins.append(f"    - {anchor_name} + NET {branch} + DIRECTION INPUT + USE SIGNAL\n"
                                   f"      + PORT\n        + LAYER {layer} ( {x1 - x} {y1 - y} ) ( {x2 - x} {y2 - y} )\n"
                                   f"        + FIXED ( {x} {y} ) N ;\n")
                held_connections = [c for c in net.connections if c[:2] in old_pins]
                branch_connections = [c for c in net.connections if c[:2] in new_pins] + [("PIN", anchor_name)]
                anchor_text = f"{layer} wire ({x1} {y1}) ({x2} {y2})"
                record["anchor_rect"] = list(piece)
            else:
                held_connections = [c for c in net.connections if c[:2] in old_pins and c[:2] != anchor]
                branch_connections = [c for c in net.connections if c[:2] == anchor or c[:2] in new_pins]
                anchor_text = "/".join(anchor)
            held_extra.append(special_entry(name, held_connections, net.options.get("USE", "SIGNAL"),
                                            special_wiring(rects, vias, tech, name)))
            scratch_nets.append(net.header_lines(branch, branch_connections) + " ;\n")
            record.update({"scratch_net": branch, "new_pins": ["/".join(pin) for pin in new_pins],
                           "anchor": anchor_text, "anchor_distance_um": round(distance / layout.units, 2),
                           "released_statements": len(net.wiring)})
            progress(f"net {name} branch: new pins {' '.join(record['new_pins'])}, anchored on {record['anchor']} "
                     f"{record['anchor_distance_um']} um away")
        ends = [pin_center(pin, places, tech, bterms) for pin in
                (new_pins + [anchor] if request["mode"] == "branch" else net.pins())]
        margin = tech.dbu(arguments.guard_margin)
        areas.append((min(x for x, _ in ends) - margin, min(y for _, y in ends) - margin,
                      max(x for x, _ in ends) + margin, max(y for _, y in ends) + margin))
        plan["nets"].append(record)
    if refused:
        for line in refused:
            progress(f"refused: {line}")
        raise Failure(f"refused {len(refused)} of the listed nets")

    # Hold every other net as special wiring
    # Special wiring carries no rule, so the spacing of a held net's own
    # rule beyond the layer's is kept by blockages around its rule wire.
    listed = {record["net"] for record in plan["nets"]}
    branched = {record["net"] for record in plan["nets"] if record["mode"] == "branch"}
    held = []
    held_shapes = 0
    guards = []
    for name in order:
        if name in listed and name not in branched:
            continue
        net = nets[name]
        guards += [guard for guard in rule_guards(net, tech, rules) if limits[0] <= tech.index(guard[0]) <= limits[1]
                   and any(guard[1] < x2 and x1 < guard[3] and guard[2] < y2 and y1 < guard[4] for x1, y1, x2, y2 in areas)]
        if name in listed:
            continue
        rects, vias = wiring_shapes(net, tech, rules)
        held_shapes += len(rects) + len(vias)
        held.append(special_entry(name, net.connections, net.options.get("USE", "SIGNAL"),
                                  special_wiring(rects, vias, tech, name)))
    held += held_extra
    progress(f"{len(held)} nets held with {held_shapes} shapes, {len(guards)} blockages for their rule spacing, "
             f"{len(scratch_nets)} nets to route")

    # Write the scratch DEF
    special = layout.entries("SPECIALNETS")
    first = "SPECIALNETS" if "SPECIALNETS" in layout.sections else "NETS"
    prefix = layout.before(first)
    if guards:
        blockages = layout.entries("BLOCKAGES")
        blockages += [f"    - LAYER {layer} RECT ( {x1} {y1} ) ( {x2} {y2} ) ;\n" for layer, x1, y1, x2, y2 in guards]
        section = f"BLOCKAGES {len(blockages)} ;\n" + "".join(blockages) + "END BLOCKAGES\n"
        if "BLOCKAGES" in layout.sections:
            opening, closing = layout.sections["BLOCKAGES"]
            prefix = "".join(layout.lines[:opening]) + section + "".join(layout.lines[closing + 1:layout.sections[first][0]])
        else:
            prefix += section
    if anchor_pins:
        opening, closing = layout.sections["PINS"]
        pins = layout.entries("PINS") + anchor_pins
        pin_section = f"PINS {len(pins)} ;\n" + "".join(pins) + "END PINS\n"
        prefix = "".join(layout.lines[:opening]) + pin_section + prefix[len("".join(layout.lines[:closing + 1])):]
    with open(arguments.out, "w") as file:
        file.write(prefix)
        file.write(f"SPECIALNETS {len(special) + len(held)} ;\n")
        file.writelines(special)
        file.writelines(held)
        file.write("END SPECIALNETS\n")
        file.write(f"NETS {len(scratch_nets)} ;\n")
        file.writelines(scratch_nets)
        file.write("END NETS\n")
        file.write(layout.after("NETS"))
    plan["scratch"] = str(arguments.out)
    plan["scratch_sha256"] = digest(arguments.out)
    Path(arguments.plan).write_text(json.dumps(plan, indent=1) + "\n")
    progress(f"wrote {arguments.out} and {arguments.plan} in {time.time() - start:.1f} s")


# Splice the routed nets back and check the result

def component_lines(layout):
    found = {}
    for entry in layout.entries("COMPONENTS"):
        words = entry.split()
        found[words[1]] = " ".join(words)
    return found


def command_splice(arguments):
    start = time.time()
    plan = json.loads(Path(arguments.plan).read_text())
    if digest(arguments.layout) != plan["layout_sha256"]:
        raise Failure(f"{arguments.layout} is not the layout that the scratch was made from")
    if digest(plan["scratch"]) != plan["scratch_sha256"]:
        raise Failure(f"{plan['scratch']} changed after it was written")
    layout = Def(arguments.layout)
    routed = Def(arguments.routed)
    scratch = Def(plan["scratch"])
    tech = read_lef(arguments.lef, layout.units)
    read_vias(layout, tech)
    rules = read_rules(layout, tech)
    limits = layer_range(tech, plan["layers"])
    low = tech.index(arguments.min_layer)
    progress(f"{arguments.layout} and {arguments.routed}: read in {time.time() - start:.1f} s")

    # Check that the router moved no cell
    placed = component_lines(layout)
    if component_lines(routed) != placed:
        moved = [name for name, line in component_lines(routed).items() if placed.get(name) != line]
        raise Failure(f"the routed scratch changed {len(moved)} components, first {moved[:5]}")

    # Check that the held wiring came back unchanged
    scratch_special = {Net(text).name: text for text in scratch.entries("SPECIALNETS")}
    routed_special = {Net(text).name: text for text in routed.entries("SPECIALNETS")}
    changed = []
    for name, text in scratch_special.items():
        if name not in routed_special:
            changed.append(name)
            continue
        if text.split() == routed_special[name].split():
            continue
        before = special_rects(text, tech, name)
        after = special_rects(routed_special[name], tech, name)
        if sorted(before[0]) != sorted(after[0]) or sorted(before[1]) != sorted(after[1]):
            changed.append(name)
    if changed:
        raise Failure(f"the router changed the held wiring of {len(changed)} nets, first {changed[:5]}")
    progress(f"{len(scratch_special)} held nets came back with the same shapes")

    # Take the routed wiring of each listed net
    routed_nets = {Net(text).name: Net(text) for text in routed.entries("NETS")}
    records = {record["net"]: record for record in plan["nets"]}
    new_text = {}
    failures = []
    for name, record in records.items():
        source = routed_nets.get(record["scratch_net"])
        if source is None or not source.wiring:
            failures.append(f"{name}: the router left {record['scratch_net']} without wire")
            continue
        # Drop the wire that the router lays over a wire anchor, which the
        # released wire has already
        if "anchor_rect" in record:
            layer, x1, y1, x2, y2 = record["anchor_rect"]
            kept = []
            for statement in source.wiring:
                single = Net(f"- {source.name} + ROUTED {' '.join(statement)} ;")
                single.options = source.options
                piece_rects, piece_vias = wiring_shapes(single, tech, rules)
                inside = piece_rects and not piece_vias and all(
                    rect[0] == layer and x1 <= rect[1] and y1 <= rect[2] and rect[3] <= x2 and rect[4] <= y2
                    for rect in piece_rects)
                if not inside:
                    kept.append(statement)
            source.wiring = kept
        rects, vias = wiring_shapes(source, tech, rules)
        layers = shape_layers(rects, vias, tech)
        wrong = [layer for layer in layers if not low <= tech.index(layer) <= limits[1]]
        length = sum(max(x2 - x1, y2 - y1) for _, x1, y1, x2, y2 in rects) / layout.units
        progress(f"net {name} {record['mode']}: new wire on {' '.join(layers)}, "
                 f"{length:.1f} um, {len(vias)} vias" + (f", OUTSIDE {arguments.min_layer}-{plan['layers'].split('-')[-1]}: {' '.join(wrong)}" if wrong else ""))
        if wrong:
            failures.append(f"{name}: new wire on {' '.join(wrong)}")
        record["new_layers"] = layers
        record["new_wire_um"] = round(length, 3)
        record["new_vias"] = len(vias)
        new_text[name] = [" ".join(statement) for statement in source.wiring]
    if failures:
        for line in failures:
            progress(f"failed: {line}")
        raise Failure(f"{len(failures)} of the listed nets failed")

    # Write the spliced DEF
    out = []
    for text in layout.entries("NETS"):
        net = Net(text)
        if net.name not in records:
            out.append(text)
            continue
        routed_lines = "\n      NEW ".join(new_text[net.name])
        if records[net.name]["mode"] == "branch":
            wiring = f"{net.head}\n      + {net.status} {net.wiring_text.strip()}\n      NEW {routed_lines}"
        else:
            wiring = f"{net.head}\n      + ROUTED {routed_lines}"
        out.append(wiring + (f" {net.tail}" if net.tail else "") + " ;\n")
    with open(arguments.out, "w") as file:
        file.write(layout.before("NETS"))
        file.write(layout.lines[layout.sections["NETS"][0]])
        file.writelines(out)
        file.write(layout.lines[layout.sections["NETS"][1]])
        file.write(layout.after("NETS"))
    progress(f"wrote {arguments.out}")

    # Check the written DEF against the layout
    check_splice(arguments.layout, arguments.out, records, tech, rules)
    plan["spliced"] = str(arguments.out)
    plan["spliced_sha256"] = digest(arguments.out)
    Path(arguments.plan).write_text(json.dumps(plan, indent=1) + "\n")
    progress(f"spliced {len(records)} nets in {time.time() - start:.1f} s")


def check_splice(layout_path, spliced_path, records, tech, rules):
    layout = Def(layout_path)
    spliced = Def(spliced_path)
    if layout.before("NETS") != spliced.before("NETS") or layout.after("NETS") != spliced.after("NETS"):
        raise Failure(f"{spliced_path} differs from {layout_path} outside the NETS section")
    before = layout.entries("NETS")
    after = spliced.entries("NETS")
    if len(before) != len(after):
        raise Failure(f"{spliced_path} has {len(after)} nets, {layout_path} has {len(before)}")
    kept = 0
    for old_text, new_text in zip(before, after):
        old, new = Net(old_text), Net(new_text)
        if old.name != new.name:
            raise Failure(f"net order differs at {old.name} and {new.name}")
        if old.name not in records:
            if old_text != new_text:
                raise Failure(f"net {old.name} is not listed but its entry changed")
            kept += 1
            continue
        if old.connections != new.connections or old.options != new.options or old.tail != new.tail:
            raise Failure(f"net {old.name}: pins or options changed")
        if records[old.name]["mode"] == "branch":
            if new.wiring[:len(old.wiring)] != old.wiring:
                raise Failure(f"net {old.name}: the released wire of the branch changed")
            old_rects, old_vias = wiring_shapes(old, tech, rules)
            new_rects, new_vias = wiring_shapes(new, tech, rules)
            if not set(old_rects) <= set(new_rects) or not set(old_vias) <= set(new_vias):
                raise Failure(f"net {old.name}: a released shape of the branch is missing")
    progress(f"checked: outside NETS identical, {kept} other nets identical, "
             f"{len(records)} listed nets with the same pins and options")


# Report the layers of nets in a DEF

def command_layers(arguments):
    layout = Def(arguments.layout)
    tech = read_lef(arguments.lef, layout.units)
    read_vias(layout, tech)
    rules = read_rules(layout, tech)
    wanted = set(arguments.net)
    for text in layout.entries("NETS"):
        net = Net(text)
        if net.name in wanted:
            rects, vias = wiring_shapes(net, tech, rules)
            print(f"{net.name} {' '.join(shape_layers(rects, vias, tech))}")
            wanted.discard(net.name)
    if wanted:
        raise Failure(f"nets not found: {' '.join(sorted(wanted))}")


# Compare the masks of two layouts

ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")
NET_OPTIONS = ("USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "FIXEDBUMP", "FREQUENCY",
               "ORIGINAL", "XTALK", "PROPERTY", "SHIELDNET", "SYNTHESIZED")
SPECIAL_OPTIONS = ("USE", "SOURCE", "VOLTAGE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "FIXEDBUMP", "PROPERTY")
PIN_OPTIONS = ("NET", "SPECIAL", "DIRECTION", "NETEXPR", "SUPPLYSENSITIVITY", "GROUNDSENSITIVITY", "USE",
               "ANTENNAPINPARTIALMETALAREA", "ANTENNAPINPARTIALMETALSIDEAREA", "ANTENNAPINPARTIALCUTAREA",
               "ANTENNAPINDIFFAREA", "ANTENNAMODEL", "ANTENNAPINGATEAREA", "ANTENNAPINMAXAREACAR",
               "ANTENNAPINMAXSIDEAREACAR", "ANTENNAPINMAXCUTCAR")


def section_entries(layout):
    entries = {}
    for name, (start, end) in layout.sections.items():
        if end is None:
            raise Failure(f"{name} has no END")
        entries[name] = layout.entries(name)
        declared = int(layout.lines[start].split()[1])
        if declared != len(entries[name]):
            raise Failure(f"{name} declares {declared} entries but holds {len(entries[name])}")
    if [line.split() for line in layout.lines if line.strip()][-1] != ["END", "DESIGN"]:
        raise Failure("the file does not end with END DESIGN")

    # Refuse geometry that is not compared
    for line in layout.lines:
        head = line.split()[:1]
        if head and head[0] in ("FILLS", "SLOTS"):
            raise Failure(f"the {head[0]} section is not compared")
    return entries


def skip_option(words, position):
    while words[position] not in ("+", ";"):
        position += 1
    return position


def read_point(words, position, previous=None):
    close = words.index(")", position)
    values = words[position + 1:close]
    x = point_value(values[0], previous[0] if previous else None)
    y = point_value(values[1], previous[1] if previous else None)
    extension = int(values[2]) if len(values) > 2 else None
    return (x, y, extension), close + 1


def place_rect(rect, x, y, orient):
    layer, x1, y1, x2, y2 = rect
    if orient and orient != "N":
        (x1, y1), (x2, y2) = orient_point(x1, y1, 0, 0, orient), orient_point(x2, y2, 0, 0, orient)
    return (layer, x + min(x1, x2), y + min(y1, y2), x + max(x1, x2), y + max(y1, y2))


def generated_via(fields):
    """Cut array and enclosures of a DEF via given by via rule parameters."""
    cut_x, cut_y = (int(value) for value in fields["CUTSIZE"])
    bottom, cut, top = fields["LAYERS"]
    space_x, space_y = (int(value) for value in fields["CUTSPACING"])
    enclosure = [int(value) for value in fields["ENCLOSURE"]]
    rows, columns = (int(value) for value in fields.get("ROWCOL", (1, 1)))
    origin_x, origin_y = (int(value) for value in fields.get("ORIGIN", (0, 0)))
    offset = [int(value) for value in fields.get("OFFSET", (0, 0, 0, 0))]
    width = columns * cut_x + (columns - 1) * space_x
    height = rows * cut_y + (rows - 1) * space_y
    left, low = -(width // 2), -(height // 2)
    rects = []
    for row in range(rows):
        for column in range(columns):
            x = left + column * (cut_x + space_x)
            y = low + row * (cut_y + space_y)
            rects.append((cut, x, y, x + cut_x, y + cut_y))
    for layer, (ex, ey, dx, dy) in ((bottom, enclosure[:2] + offset[:2]), (top, enclosure[2:] + offset[2:])):
        rects.append((layer, left - ex + dx, low - ey + dy, left + width + ex + dx, low + height + ey + dy))
    return [(layer, x1 + origin_x, y1 + origin_y, x2 + origin_x, y2 + origin_y) for layer, x1, y1, x2, y2 in rects]


def via_geometry(entries, tech):
    """Shapes of every via about its origin, the LEF's first and then the DEF's own."""
    geometry = {name: rects for name, rects in tech.via_rects.items() if name not in tech.via_unmodelled}
    for entry in entries:
        words = re.sub(r"\+\s+MASK\s+\d+", " ", entry).split()
        name = words[1]
        rects = []
        fields = {}
        position = 2
        while words[position] != ";":
            if words[position] != "+":
                raise Failure(f"via {name}: unexpected {words[position]}")
            key = words[position + 1]
            end = skip_option(words, position + 2)
            values = [word for word in words[position + 2:end] if word not in ("(", ")")]
            if key == "RECT":
                rects.append((values[0], *(int(value) for value in values[1:5])))
            elif key in ("VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL", "ORIGIN", "OFFSET"):
                fields[key] = values
            else:
                raise Failure(f"via {name}: + {key} is not modelled")
            position = end
        geometry[name] = rects + (generated_via(fields) if fields else [])
    return geometry


def special_paths(words, position, rects, placed, name):
    """Paths of one special wiring block, which end flush with their points unless given an extension."""
    while True:
        layer, width = words[position], int(words[position + 1])
        position += 2
        while words[position] == "+" and words[position + 1] in ("SHAPE", "MASK", "STYLE"):
            if words[position + 1] == "STYLE":
                raise Failure(f"special net {name} uses a wire STYLE, which is not modelled")
            position += 3
        previous = None
        via_seen = False
        while words[position] not in ("NEW", "+", ";"):
            word = words[position]
            if word == "(":
                if via_seen:
                    raise Failure(f"special net {name}: a path goes on past a via, which is not modelled")
                point, position = read_point(words, position, previous)
                point = (point[0], point[1], point[2] or 0)
                if previous is not None:
                    rects.append((layer, *segment_rect(previous, point, width, name)))
                previous = point
            elif word == "MASK":
                position += 2
            else:
                if previous is None:
                    raise Failure(f"special net {name}: via {word} has no point")
                orient = None
                position += 1
                if words[position] in ORIENTS:
                    orient = words[position]
                    position += 1
                columns, rows, step_x, step_y = 1, 1, 0, 0
                if words[position] == "DO":
                    columns, rows = int(words[position + 1]), int(words[position + 3])
                    step_x, step_y = int(words[position + 5]), int(words[position + 6])
                    position += 7
                for column in range(columns):
                    for row in range(rows):
                        placed.append((word, previous[0] + column * step_x, previous[1] + row * step_y, orient))
                via_seen = True
        if words[position] != "NEW":
            return position
        position += 1


def special_shapes(text, name):
    """Rectangles and placed vias of one SPECIALNETS entry."""
    words = text.split()
    rects = []
    placed = []
    position = 2
    while words[position] == "(":
        position = words.index(")", position) + 1
    while words[position] != ";":
        if words[position] != "+":
            raise Failure(f"special net {name}: unexpected {words[position]}")
        key = words[position + 1]
        position += 2
        if key in ("ROUTED", "FIXED", "COVER", "SHIELD"):
            position = special_paths(words, position + (key == "SHIELD"), rects, placed, name)
        elif key == "RECT":
            layer = words[position]
            position += 1
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            first, position = read_point(words, position)
            second, position = read_point(words, position)
            rects.append((layer, min(first[0], second[0]), min(first[1], second[1]),
                          max(first[0], second[0]), max(first[1], second[1])))
        elif key == "VIA":
            via = words[position]
            position += 1
            if words[position] == "+" and words[position + 1] == "MASK":
                position += 3
            orient = None
            if words[position] in ORIENTS:
                orient = words[position]
                position += 1
            while words[position] == "(":
                point, position = read_point(words, position)
                placed.append((via, point[0], point[1], orient))
        elif key in SPECIAL_OPTIONS:
            position = skip_option(words, position)
        else:
            raise Failure(f"special net {name}: + {key} is not modelled")
    return rects, placed


def pin_rects(entry):
    """Port shapes of one PINS entry at their places. An unplaced port has none."""
    words = entry.split()
    name = words[1]
    ports = []
    port = None
    position = 2
    while words[position] != ";":
        if words[position] != "+":
            raise Failure(f"pin {name}: unexpected {words[position]}")
        key = words[position + 1]
        position += 2
        if key == "PORT" or (port is None and key in ("LAYER", "PLACED", "FIXED", "COVER")):
            port = {"rects": [], "place": None}
            ports.append(port)
        if key == "PORT":
            continue
        if key == "LAYER":
            layer = words[position]
            position += 1
            while words[position] in ("MASK", "SPACING", "DESIGNRULEWIDTH"):
                position += 2
            first, position = read_point(words, position)
            second, position = read_point(words, position)
            port["rects"].append((layer, *first[:2], *second[:2]))
        elif key in ("PLACED", "FIXED", "COVER"):
            point, position = read_point(words, position)
            port["place"] = (point[0], point[1], words[position])
            position += 1
        elif key in PIN_OPTIONS:
            position = skip_option(words, position)
        else:
            raise Failure(f"pin {name}: + {key} is not modelled")
    rects = []
    for port in ports:
        if port["place"]:
            rects += [place_rect(rect, *port["place"]) for rect in port["rects"]]
    return rects


def mask_shapes(layout, tech):
    """Shapes on every routing and cut layer of a layout, with the component places."""
    start = time.time()
    if layout.units != tech.units:
        raise Failure(f"{layout.units} units per micron, the other layout has {tech.units}")
    entries = section_entries(layout)
    read_vias(layout, tech)
    rules = read_rules(layout, tech)
    vias = via_geometry(entries.get("VIAS", []), tech)
    shapes = {layer: set() for layer in tech.layers if tech.kind[layer] in ("ROUTING", "CUT")}

    # Add shapes and expanded vias
    def add(rect):
        if rect[0] not in shapes:
            raise Failure(f"shape on {rect[0]}, which is no routing or cut layer of the LEF")
        shapes[rect[0]].add(rect[1:])

    def add_vias(placed):
        for via, x, y, orient in placed:
            if via not in vias:
                raise Failure(f"via {via} has no shapes in the LEF or the DEF")
            for rect in vias[via]:
                add(place_rect(rect, x, y, orient))

    # Collect regular wiring
    for text in entries["NETS"]:
        net = Net(text)
        for key in re.findall(r"\+\s+([A-Z]+)", net.head + " " + net.tail):
            if key not in NET_OPTIONS:
                raise Failure(f"net {net.name}: + {key} is not modelled")
        rects, placed = wiring_shapes(net, tech, rules)
        for rect in rects:
            add(rect)
        add_vias(placed)

    # Collect special wiring and pins
    for text in entries.get("SPECIALNETS", []):
        rects, placed = special_shapes(text, text.split()[1])
        for rect in rects:
            add(rect)
        add_vias(placed)
    for entry in entries.get("PINS", []):
        for rect in pin_rects(entry):
            add(rect)

    total = sum(len(found) for found in shapes.values())
    progress(f"{layout.path}: {len(entries['NETS'])} nets, {len(entries.get('SPECIALNETS', []))} special nets, "
             f"{len(entries.get('PINS', []))} pins, {total} shapes, read in {time.time() - start:.1f} s")
    return shapes, component_places(layout)


def place_text(place):
    master, x, y, orient = place
    return f"{master} ({x} {y}) {orient}" if x is not None else f"{master} unplaced"


def command_masks(arguments):
    Path(arguments.out).unlink(missing_ok=True)
    tech = None
    results = []
    for path in (arguments.before, arguments.after):
        try:
            layout = Def(path)
            tech = tech or read_lef(arguments.lef, layout.units)
            results.append(mask_shapes(layout, tech))
        except Failure as error:
            raise Failure(f"cannot compare {path}: {error}")
        except (OSError, UnicodeDecodeError, ValueError, IndexError, KeyError, TypeError, AttributeError) as error:
            raise Failure(f"cannot compare {path}: {type(error).__name__} {error}")
    (before, before_cells), (after, after_cells) = results

    # Compare every mask layer
    lines = [f"# Masks of {arguments.before} (before) against {arguments.after} (after)\n",
             f"{'layer':<8}{'before':>10}{'after':>10}{'only before':>13}{'only after':>12}  result\n"]
    changed = []
    for layer in before:
        removed = before[layer] - after[layer]
        added = after[layer] - before[layer]
        result = "changed" if removed or added else "kept"
        lines.append(f"{layer:<8}{len(before[layer]):>10}{len(after[layer]):>10}"
                     f"{len(removed):>13}{len(added):>12}  {result}\n")
        if removed or added:
            changed.append(layer)
            for word, shapes in (("before", removed), ("after", added)):
                if shapes:
                    x1, y1, x2, y2 = min(shapes)
                    progress(f"{layer}: {len(shapes)} shapes only {word}, first ({x1} {y1}) ({x2} {y2})")

    # Compare the components
    cells = []
    for name in sorted(set(before_cells) | set(after_cells)):
        old, new = before_cells.get(name), after_cells.get(name)
        if old == new:
            continue
        if old is None:
            cells.append(f"  added {name} {place_text(new)}\n")
        elif new is None:
            cells.append(f"  removed {name} {place_text(old)}\n")
        else:
            cells.append(f"  changed {name} {place_text(old)} to {place_text(new)}\n")
    if cells:
        lines.append(f"base layers changed: {len(cells)} component{'s' if len(cells) > 1 else ''}\n")
        lines += cells
        changed.insert(0, "base")
    else:
        lines.append(f"base layers kept: {len(before_cells)} components\n")
    lines.append(f"masks changed: {' '.join(changed) or 'none'}\n")
    Path(arguments.out).write_text("".join(lines))
    progress(f"masks changed: {' '.join(changed) or 'none'}")
    progress(f"wrote {arguments.out}")


def main():
    parser = argparse.ArgumentParser(description="Route a few nets of a routed DEF while every other net is held.")
    commands = parser.add_subparsers(dest="command", required=True)

    hold = commands.add_parser("hold", help="write the scratch DEF, in which only the listed nets are routable")
    hold.add_argument("--layout", required=True, help="routed DEF with the changed netlist")
    hold.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then cell and macro LEFs")
    hold.add_argument("--nets", required=True, help="lines of 'NET route' or 'NET branch [INSTANCE/PIN ...]'")
    hold.add_argument("--released", help="DEF before the change, to find the new pins of branched nets")
    hold.add_argument("--layers", default="M2-M4", help="routing layers of the listed nets")
    hold.add_argument("--guard-margin", type=float, default=10.0,
                      help="microns around the pins of the listed nets within which rule spacing is guarded")
    hold.add_argument("--anchor", choices=("nearest", "pin", "wire"), default="nearest",
                      help="start a branch at the old pin or the piece of old wire in the layers nearest its new pins")
    hold.add_argument("--out", required=True, help="scratch DEF")
    hold.add_argument("--plan", required=True, help="JSON record for the splice")
    hold.set_defaults(run=command_hold)

    splice = commands.add_parser("splice", help="put the routed nets into the layout and check it")
    splice.add_argument("--layout", required=True, help="the DEF given to hold")
    splice.add_argument("--routed", required=True, help="scratch DEF after routing")
    splice.add_argument("--plan", required=True)
    splice.add_argument("--lef", required=True, nargs="+")
    splice.add_argument("--min-layer", default="M1", help="lowest layer that the new wire may use, pin access included")
    splice.add_argument("--out", required=True)
    splice.set_defaults(run=command_splice)

    layers = commands.add_parser("layers", help="print the layers of nets' wiring")
    layers.add_argument("--layout", required=True)
    layers.add_argument("--lef", required=True, nargs="+")
    layers.add_argument("--net", required=True, nargs="+")
    layers.set_defaults(run=command_layers)

    masks = commands.add_parser("masks", help="report which masks differ between two layouts of the same block")
    masks.add_argument("--before", required=True, help="DEF before the change")
    masks.add_argument("--after", required=True, help="DEF after the change")
    masks.add_argument("--lef", required=True, nargs="+", help="technology LEF first, then cell and macro LEFs")
    masks.add_argument("--out", required=True, help="text report")
    masks.set_defaults(run=command_masks)

    arguments = parser.parse_args()
    try:
        arguments.run(arguments)
    except Failure as error:
        progress(f"FAILED: {error}")
        sys.exit(1)


if __name__ == "__main__":
    main()
