#!/usr/bin/env python3
# ============================================================================
# wire_rc.py
# Estimated against extracted wire RC, by net and layer
# ============================================================================

import argparse
import hashlib
import pathlib
import re
import sys
from collections import defaultdict

import numpy as np


class CannotRun(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def digest(path):
    hasher = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def layer_number(name):
    return int(re.sub(r"\D", "", name) or 0)


# ============================================================================
# Set-up files
# ============================================================================

def read_tech(path):
    tech = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set\s+tech\(([\w,]+)\)\s+(.*)$", line.strip())
        if match:
            tech[match.group(1)] = match.group(2).strip("{}").split()
    for key in ("tech_lef", "rc_script"):
        if key not in tech:
            raise CannotRun(f"{path} sets no tech({key})")
    return tech


def read_session(path):
    session = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"(.+?)\s{2,}(\S.*)$", line)
        if not match:
            raise CannotRun(f"{path}: cannot read '{line}'")
        session[match.group(1)] = match.group(2)
    for key in ("database", "route estimate", "nets with wires", "nets with guides",
                "ohm per unit", "farad per unit", "metre per unit"):
        if key not in session:
            raise CannotRun(f"{path} has no '{key}'")
    return session


def read_layer_values(path, session):
    """{layer: (ohm/um, fF/um)} and {via: ohm} from the set_layer_rc lines."""
    ohm = float(session["ohm per unit"])
    femto = float(session["farad per unit"]) * 1e15
    micron = float(session["metre per unit"]) * 1e6
    layers, vias = {}, {}
    for line in pathlib.Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if not line.startswith("set_layer_rc"):
            continue
        options = dict(zip(line.split()[1::2], line.split()[2::2]))
        try:
            if "-layer" in options:
                layers[options["-layer"]] = (float(options["-resistance"]) * ohm / micron,
                                             float(options["-capacitance"]) * femto / micron)
            else:
                vias[options["-via"]] = float(options["-resistance"]) * ohm
        except (KeyError, ValueError) as error:
            raise CannotRun(f"{path}: cannot read '{line}' ({error})")
    if not layers:
        raise CannotRun(f"{path} sets no layer values")
    return layers, vias


def read_pin_loads(path):
    """Input pin capacitance by (cell, pin) and output port loads, in pF."""
    pins, ports = {}, {}
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) != 4 or words[0] not in ("pin", "port"):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        if words[0] == "pin":
            pins[(words[1], words[2])] = float(words[3]) / 1000.0
        else:
            ports[plain(words[1])] = float(words[3]) / 1000.0
    if not pins:
        raise CannotRun(f"{path} lists no pin")
    return pins, ports


# ============================================================================
# SPEF and Elmore delay
# ============================================================================

class Net:
    __slots__ = ("wire_cap", "resistance", "loads", "driver", "pins", "looped")

    def __init__(self):
        self.wire_cap = 0.0
        self.resistance = 0.0
        self.loads = {}
        self.driver = None
        self.pins = 0
        self.looped = False


def elmore(root, caps, resistors):
    """Elmore delay (ps) of each node reached from root; pF and ohm."""
    index = {root: 0}
    for first, second, _ in resistors:
        index.setdefault(first, len(index))
        index.setdefault(second, len(index))
    count = len(index)
    load = np.zeros(count)
    for node, value in caps.items():
        if node in index:
            load[index[node]] += value
    neighbours = [[] for _ in range(count)]
    for first, second, value in resistors:
        neighbours[index[first]].append((index[second], value))
        neighbours[index[second]].append((index[first], value))

    parent = [-1] * count
    through = [0.0] * count
    seen = [False] * count
    seen[0] = True
    order = [0]
    ends = 0
    for node in order:
        for other, value in neighbours[node]:
            ends += 1
            if not seen[other]:
                seen[other] = True
                parent[other] = node
                through[other] = value
                order.append(other)

    delay = np.zeros(count)
    looped = ends // 2 != len(order) - 1
    if not looped:
        downstream = load.copy()
        for node in reversed(order[1:]):
            downstream[parent[node]] += downstream[node]
        for node in order[1:]:
            delay[node] = delay[parent[node]] + through[node] * downstream[node]
    else:
        # A mesh is solved as G v = C with the driver grounded, which gives
        # each node's first moment, its Elmore delay.
        position = {node: place for place, node in enumerate(order[1:])}
        conductance = np.zeros((len(position), len(position)))
        for node in order[1:]:
            for other, value in neighbours[node]:
                if other == node:
                    continue
                mho = 1.0 / max(value, 1e-6)
                conductance[position[node], position[node]] += mho
                if other in position:
                    conductance[position[node], position[other]] -= mho
        moments = np.linalg.solve(conductance, np.array([load[node] for node in order[1:]]))
        for node, place in position.items():
            delay[node] = moments[place]
    return {name: float(delay[number]) for name, number in index.items() if seen[number]}, looped


def read_spef(path, pin_caps, port_caps):
    """{net: Net}: wire capacitance (fF), resistance (ohm), Elmore delay of each load (ps)."""
    names, nets, units = {}, {}, {}
    state = "header"

    def resolve(token):
        if ":" in token:
            prefix, suffix = token.rsplit(":", 1)
            return plain(names.get(prefix, prefix)) + "/" + suffix
        return plain(names.get(token, token))

    def finish(name, net, pins, caps, resistors):
        drivers = [pin for pin, (role, _) in pins.items() if role == "driver"]
        loads = {pin: value for pin, (role, value) in pins.items() if role == "load"}
        net.pins = len(pins)
        net.wire_cap *= 1000.0
        nets[name] = net
        if len(drivers) != 1:
            return
        net.driver = drivers[0]
        total = dict(caps)
        for pin, value in loads.items():
            total[pin] = total.get(pin, 0.0) + value
        if resistors:
            delays, net.looped = elmore(net.driver, total, resistors)
        else:
            delays = {net.driver: 0.0}
        net.loads = {pin: delays[pin] for pin in loads if pin in delays}

    with open(path) as spef:
        for number, line in enumerate(spef, 1):
            words = line.split()
            if not words or words[0].startswith("//"):
                continue
            head = words[0]
            try:
                if head == "*NAME_MAP":
                    state = "names"
                elif head == "*PORTS":
                    state = "ports"
                elif head == "*D_NET":
                    net_name = resolve(words[1])
                    net, pins, caps, resistors = Net(), {}, {}, []
                    state = "net"
                elif head in ("*CONN", "*CAP", "*RES") and state in ("net", "conn", "cap"):
                    state = head[1:].lower()
                elif head == "*END" and state in ("conn", "cap", "res"):
                    finish(net_name, net, pins, caps, resistors)
                    state = "between"
                elif head in ("*T_UNIT", "*C_UNIT", "*R_UNIT", "*L_UNIT"):
                    units[head] = (float(words[1]), words[2].upper())
                elif state == "header" and head.startswith("*"):
                    pass
                elif state == "names" and len(words) == 2:
                    names[head] = words[1]
                elif state == "ports" and len(words) >= 2:
                    pass
                elif state == "conn" and head in ("*I", "*P"):
                    pin, direction = resolve(words[1]), words[2]
                    if head == "*I":
                        role = "driver" if direction == "O" else "load"
                        cell = words[words.index("*D") + 1] if "*D" in words else None
                        load = pin_caps.get((cell, pin.rsplit("/", 1)[1])) if role == "load" else 0.0
                    else:
                        role = "driver" if direction == "I" else "load"
                        load = port_caps.get(pin) if role == "load" else 0.0
                    if direction not in ("I", "O") or load is None:
                        raise CannotRun(f"{path}:{number}: no direction or load for '{line.strip()}'")
                    pins[pin] = (role, load)
                elif state == "cap" and len(words) in (3, 4):
                    # A coupling names this net's node first or second.
                    node, value = resolve(words[1]), float(words[-1])
                    if len(words) == 4 and node not in pins and not node.startswith(net_name + "/"):
                        node = resolve(words[2])
                    caps[node] = caps.get(node, 0.0) + value
                    net.wire_cap += value
                elif state == "res" and len(words) == 4:
                    value = float(words[3])
                    resistors.append((resolve(words[1]), resolve(words[2]), value))
                    net.resistance += value
                else:
                    raise CannotRun(f"{path}:{number}: unparsed line '{line.strip()}'")
            except (ValueError, IndexError) as error:
                raise CannotRun(f"{path}:{number}: cannot read '{line.strip()}' ({error})")
    if units.get("*C_UNIT") != (1.0, "PF") or units.get("*R_UNIT") != (1.0, "OHM"):
        raise CannotRun(f"{path}: units {units}, expected 1 PF and 1 OHM")
    if state != "between" or not nets:
        raise CannotRun(f"{path} is cut off or holds no net")
    return nets


# ============================================================================
# Routed lengths from the DEF
# ============================================================================

def read_via_cuts(tech_lef, def_text):
    cuts = {}
    for name, body in re.findall(r"\nVIA (\w+)[^\n]*\n(.*?)\nEND \1", pathlib.Path(tech_lef).read_text(), re.S):
        found = re.findall(r"LAYER (V\w+)", body)
        if found:
            cuts[name] = found[0]
    section = re.search(r"\nVIAS \d+ ;(.*?)\nEND VIAS", def_text, re.S)
    for body in (section.group(1).split(";") if section else []):
        name = re.search(r"- (\S+)", body)
        found = re.findall(r"LAYERS \w+ (\w+) \w+|RECT (V\w+)", body)
        if name and found:
            cuts[name.group(1)] = found[0][0] or found[0][1]
    return cuts


ROUTE_STARTS = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW")
ROUTE_OPTIONS = {"MASK": 2, "TAPER": 1, "TAPERRULE": 2, "STYLE": 2}


def read_def(path, tech_lef):
    """{net: ({layer: um}, {cut: vias}, clock)} from the NETS section."""
    text = pathlib.Path(path).read_text()
    units = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not units or not section:
        raise CannotRun(f"{path} has no units or no NETS section")
    scale = 1.0 / int(units.group(1))
    cuts = read_via_cuts(tech_lef, text)
    routes = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        lengths, vias = {}, {}
        layer, last, at = None, None, 2
        while at < len(words):
            word = words[at]
            if word in ROUTE_STARTS:
                layer, last = words[at + 1], None
                at += 2
            elif word == "(":
                close = words.index(")", at)
                if layer is not None:
                    x = last[0] if words[at + 1] == "*" else float(words[at + 1])
                    y = last[1] if words[at + 2] == "*" else float(words[at + 2])
                    if last is not None:
                        lengths[layer] = lengths.get(layer, 0.0) + (abs(x - last[0]) + abs(y - last[1])) * scale
                    last = (x, y)
                at = close + 1
            elif word in ("RECT", "VIRTUAL"):
                at = words.index(")", at) + 1
            elif word == "+":
                layer, last = None, None
                at += 1
            elif layer is not None and word in ROUTE_OPTIONS:
                at += ROUTE_OPTIONS[word]
            elif layer is not None and last is not None:
                if word not in cuts:
                    raise CannotRun(f"{path}: '{word}' in net {words[1]} is no via of the LEF or DEF")
                vias[cuts[word]] = vias.get(cuts[word], 0) + 1
                at += 1
            else:
                at += 1
        routes[plain(words[1])] = (lengths, vias, "+ USE CLOCK" in " ".join(words))
    return routes


# ============================================================================
# Pin shapes
# ============================================================================

class Pin:
    __slots__ = ("name", "cell", "direction", "layers", "box")

    def __init__(self, name, cell, direction, layers, box):
        self.name = name
        self.cell = cell
        self.direction = direction
        self.layers = layers
        self.box = box


def read_pin_shapes(path):
    """{net: [Pin]} with boxes in database units, and the units per micron."""
    nets = defaultdict(list)
    units = None
    for number, line in enumerate(pathlib.Path(path).read_text().splitlines(), 1):
        words = line.split()
        if len(words) == 2 and words[0] == "units":
            units = int(words[1])
            continue
        if len(words) != 10 or words[0] not in ("pin", "port"):
            raise CannotRun(f"{path}:{number}: cannot read '{line}'")
        kind, net, name, cell, direction, layers = words[:6]
        if layers == "":
            raise CannotRun(f"{path}:{number}: pin without a metal layer")
        pin_name = plain(name) if kind == "pin" else plain(name)
        nets[plain(net)].append(Pin(pin_name, None if kind == "port" else cell, (kind, direction),
                                    set(layers.split(",")), tuple(int(value) for value in words[6:10])))
    if units is None or not nets:
        raise CannotRun(f"{path} has no units or no pin")
    return nets, units


# ============================================================================
# Routed wires with set layer values
# ============================================================================

def via_cut(name, cuts):
    if name not in cuts:
        raise CannotRun(f"'{name}' is no via of the LEF or DEF")
    return cuts[name]


def read_route_geometry(path, cuts):
    """{net: (segments, vias)} from the NETS section: segments as (layer, x0, y0, x1, y1)
    and vias as (cut, x, y), in database units."""
    text = pathlib.Path(path).read_text()
    section = re.search(r"\nNETS \d+ ;(.*?)\nEND NETS", text, re.S)
    if not section:
        raise CannotRun(f"{path} has no NETS section")
    routes = {}
    for statement in section.group(1).split(";"):
        words = statement.replace("(", " ( ").replace(")", " ) ").split()
        if len(words) < 2 or words[0] != "-":
            continue
        segments, vias = [], []
        layer, last, at = None, None, 2
        while at < len(words):
            word = words[at]
            if word in ("ROUTED", "FIXED", "COVER", "NOSHIELD", "NEW"):
                layer, last = words[at + 1], None
                at += 2
            elif word == "(":
                close = words.index(")", at)
                if layer is not None:
                    x = last[0] if words[at + 1] == "*" else int(float(words[at + 1]))
                    y = last[1] if words[at + 2] == "*" else int(float(words[at + 2]))
                    if last is not None and (x, y) != last:
                        if x != last[0] and y != last[1]:
                            raise CannotRun(f"{path}: net {words[1]} has a wire off the axes")
                        segments.append((layer, last[0], last[1], x, y))
                    last = (x, y)
                at = close + 1
            elif word == "RECT":
                at = words.index(")", at) + 1
            elif word == "VIRTUAL":
                raise CannotRun(f"{path}: net {words[1]} has a virtual wire")
            elif word == "+":
                layer, last = None, None
                at += 1
            elif layer is not None and word in ("MASK", "STYLE", "TAPERRULE"):
                at += 2
            elif layer is not None and word == "TAPER":
                at += 1
            elif layer is not None and last is not None:
                cut = via_cut(word, cuts)
                vias.append((cut, last[0], last[1]))
                lower, upper = f"M{layer_number(cut)}", f"M{layer_number(cut) + 1}"
                layer = upper if layer == lower else lower
                at += 1
            else:
                at += 1
        routes[plain(words[1])] = (segments, vias)
    return routes



def merge_spans(spans):
    merged = []
    for low, high in sorted(spans):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


def inside(box, x, y, slack=0):
    return box[0] - slack <= x <= box[2] + slack and box[1] - slack <= y <= box[3] + slack


def box_distance(box, x, y):
    return max(box[0] - x, 0, x - box[2]) + max(box[1] - y, 0, y - box[3])


def build_network(segments, vias, pins, layers, via_values, micron):
    """Resistors (ohm) and node capacitances (pF) of one routed net, with each
    pin tied to the metal that it touches. Returns the network and the largest
    distance (um) from a pin to the metal that it was tied to."""
    lines = defaultdict(list)
    for layer, x0, y0, x1, y1 in segments:
        if y0 == y1:
            lines[(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
        else:
            lines[(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))
    spans = {key: merge_spans(value) for key, value in lines.items()}

    points = defaultdict(set)
    for layer, x0, y0, x1, y1 in segments:
        points[layer].update(((x0, y0), (x1, y1)))
    for cut, x, y in vias:
        number = layer_number(cut)
        points[f"M{number}"].add((x, y))
        points[f"M{number + 1}"].add((x, y))

    # A pin is tied to a node inside its box on one of its layers, else to the
    # nearest point of a wire on those layers, else to the nearest node.
    ties, farthest = {}, 0.0
    for pin in pins:
        found = None
        for layer in sorted(pin.layers, key=layer_number):
            for x, y in points.get(layer, ()):
                if inside(pin.box, x, y):
                    found = (layer, x, y)
                    break
            if found:
                break
        if found is None:
            best = None
            for (layer, axis, level), merged in spans.items():
                if layer not in pin.layers:
                    continue
                centre = ((pin.box[0] + pin.box[2]) // 2, (pin.box[1] + pin.box[3]) // 2)
                for low, high in merged:
                    if axis == "h":
                        x, y = min(max(centre[0], low), high), level
                    else:
                        x, y = level, min(max(centre[1], low), high)
                    distance = box_distance(pin.box, x, y)
                    if best is None or distance < best[0]:
                        best = (distance, (layer, x, y))
            if best is None:
                for layer, spots in points.items():
                    for x, y in spots:
                        distance = box_distance(pin.box, x, y)
                        if best is None or distance < best[0]:
                            best = (distance, (layer, x, y))
            if best is None:
                return None, None
            farthest = max(farthest, best[0] / micron)
            found = best[1]
            points[found[0]].add(found[1:])
        ties[pin.name] = found

    resistors, caps = [], defaultdict(float)
    for (layer, axis, level), merged in spans.items():
        if layer not in layers:
            raise CannotRun(f"no layer value for {layer}")
        ohm, femto = layers[layer]
        for low, high in merged:
            if axis == "h":
                stops = sorted({x for x, y in points[layer] if y == level and low <= x <= high} | {low, high})
                nodes = [(layer, x, level) for x in stops]
            else:
                stops = sorted({y for x, y in points[layer] if x == level and low <= y <= high} | {low, high})
                nodes = [(layer, level, y) for y in stops]
            for first, second, start, end in zip(nodes, nodes[1:], stops, stops[1:]):
                length = (end - start) / micron
                resistors.append((first, second, ohm * length))
                caps[first] += femto * length / 2000.0
                caps[second] += femto * length / 2000.0
    for cut, x, y in vias:
        if cut not in via_values:
            raise CannotRun(f"no via value for {cut}")
        number = layer_number(cut)
        resistors.append(((f"M{number}", x, y), (f"M{number + 1}", x, y), via_values[cut]))
    for name, node in ties.items():
        resistors.append((name, node, 1e-6))
    return (resistors, caps), farthest


def routed_nets(routes, pin_shapes, micron, layers, via_values, pin_caps, port_caps, names):
    """{net: Net} over the routed wires with the given layer values; wire
    capacitance in fF and Elmore delays in ps, as read_spef gives them."""
    nets, far = {}, {}
    for name in names:
        if name not in routes or name not in pin_shapes:
            continue
        segments, vias = routes[name]
        pins = pin_shapes[name]
        network, farthest = build_network(segments, vias, pins, layers, via_values, micron)
        if network is None:
            continue
        resistors, caps = network
        net = Net()
        net.pins = len(pins)
        net.wire_cap = sum(caps.values()) * 1000.0
        net.resistance = sum(value for _, _, value in resistors)
        drivers = [pin for pin in pins if pin.direction in (("pin", "OUTPUT"), ("port", "INPUT"))]
        if len(drivers) != 1:
            nets[name] = net
            continue
        net.driver = drivers[0].name
        total = dict(caps)
        for pin in pins:
            if pin is drivers[0]:
                continue
            if pin.cell is None:
                load = port_caps.get(pin.name)
            else:
                load = pin_caps.get((pin.cell, pin.name.rsplit("/", 1)[1]))
            if load is None:
                raise CannotRun(f"no load for {pin.name} on net {name}")
            total[pin.name] = total.get(pin.name, 0.0) + load
        delays, net.looped = elmore(net.driver, total, resistors)
        net.loads = {pin.name: delays[pin.name] for pin in pins if pin is not drivers[0] and pin.name in delays}
        nets[name] = net
        far[name] = farthest
    return nets, far


def route_lengths(segments, vias, micron):
    """Routed length of each layer (um) and vias of each cut, overlaps counted once."""
    lines = defaultdict(list)
    for layer, x0, y0, x1, y1 in segments:
        if y0 == y1:
            lines[(layer, "h", y0)].append((min(x0, x1), max(x0, x1)))
        else:
            lines[(layer, "v", x0)].append((min(y0, y1), max(y0, y1)))
    lengths = defaultdict(float)
    for (layer, _, _), spans in lines.items():
        lengths[layer] += sum(high - low for low, high in merge_spans(spans)) / micron
    counts = defaultdict(int)
    for cut, _, _ in vias:
        counts[cut] += 1
    return dict(lengths), dict(counts)


# ============================================================================
# Figures
# ============================================================================

def delay_pairs(estimated, extracted, names):
    pairs = []
    for name in names:
        guess = estimated[name].loads
        for load, delay in extracted[name].loads.items():
            if load in guess:
                pairs.append((guess[load], delay, name, load))
    return pairs


def share_within(pairs, bound, floor=0.0):
    kept = [(guess, delay) for guess, delay, *_ in pairs if delay >= floor]
    good = sum(1 for guess, delay in kept if abs(guess - delay) <= bound * delay)
    return (good / len(kept) if kept else 0.0), len(kept)


def fit(rows, targets, columns, held):
    """Least-squares per-unit values of columns, with held columns fixed."""
    if not rows or not columns:
        return {}
    matrix = np.array([[row.get(column, 0.0) for column in columns] for row in rows])
    offset = np.array([sum(row.get(key, 0.0) * value for key, value in held.items()) for row in rows])
    solution, *_ = np.linalg.lstsq(matrix, np.array(targets) - offset, rcond=None)
    return dict(zip(columns, solution))


def main():
    parser = argparse.ArgumentParser(description="Compare the flow's wire estimates with extraction on a routed block.")
    parser.add_argument("--tech", required=True, help="technology set-up of flow/lib/tech.tcl")
    parser.add_argument("--session", required=True, help="wire_rc_session.txt of scripts/wire_rc.tcl")
    parser.add_argument("--pins", required=True, help="pin_loads.txt of scripts/wire_rc.tcl")
    parser.add_argument("--route-estimate", required=True)
    parser.add_argument("--place-estimate", required=True)
    parser.add_argument("--extracted", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--pin-shapes", required=True, help="pin_shapes.txt of scripts/wire_rc.tcl")
    parser.add_argument("--openrcx", required=True, help="sign-off's OpenRCX SPEF of the same layout")
    parser.add_argument("--values", help="set_layer_rc lines to judge in place of the flow's")
    parser.add_argument("--out", required=True)
    parser.add_argument("--run", default="", help="make target and commit, for the report")
    parser.add_argument("--cap-bound", type=float, default=0.05)
    parser.add_argument("--delay-bound", type=float, default=0.10)
    parser.add_argument("--delay-share", type=float, default=0.90)
    parser.add_argument("--worst", type=int, default=12)
    arguments = parser.parse_args()

    try:
        tech = read_tech(arguments.tech)
        session = read_session(arguments.session)
        set_layers, set_vias = read_layer_values(tech["rc_script"][0], session)
        pin_caps, port_caps = read_pin_loads(arguments.pins)
        extracted = read_spef(arguments.extracted, pin_caps, port_caps)
        judged_name = "global route" if session["route estimate"] == "global_routing" else "placement, no guides"
        estimates = {judged_name: read_spef(arguments.route_estimate, pin_caps, port_caps),
                     "placement": read_spef(arguments.place_estimate, pin_caps, port_caps)}
        routes = read_def(arguments.def_file, tech["tech_lef"][0])
        flow_values = read_layer_values(arguments.values or tech["rc_script"][0], session)
        platform_values = read_layer_values(tech.get("rc_platform", tech["rc_script"])[0], session)
        openrcx = read_spef(arguments.openrcx, pin_caps, port_caps)
        pin_shapes, micron = read_pin_shapes(arguments.pin_shapes)
        def_text = pathlib.Path(arguments.def_file).read_text()
        geometry = read_route_geometry(arguments.def_file, read_via_cuts(tech["tech_lef"][0], def_text))
        del def_text
    except (CannotRun, OSError) as error:
        print(f"FAIL wire rc cannot run: {error}")
        return 2

    lines, failures, misses = [], [], []

    def figure(name, value):
        lines.append(f"{name:<40} {value}")

    def rule(title):
        lines.extend(["", "=" * 78, title, "=" * 78, ""])

    # ========================================================================
    # Nets
    # ========================================================================

    # Ports that drive nothing are extracted for their pin shape alone.
    judged = estimates[judged_name]
    unloaded = sorted(name for name, net in extracted.items() if not net.loads and net.pins <= 1)
    missing = sorted(name for name in extracted if name not in judged and name not in unloaded)
    undriven = sorted(name for name, net in extracted.items() if net.driver is None and name not in unloaded)
    unreached = sorted(name for name, net in extracted.items() if net.driver and len(net.loads) < net.pins - 1)
    compared = sorted(name for name in extracted if name in judged and name not in unloaded
                      and name not in undriven and name not in unreached)
    unrouted = [name for name in compared if name not in routes]

    figure("database", f"{session['database']} (sha256 {digest(session['database'])})")
    figure("extracted parasitics", f"{arguments.extracted} (sha256 {digest(arguments.extracted)})")
    figure("judged estimate", f"{judged_name}, {session['nets with guides']} of "
                              f"{session['nets with wires']} routed nets have guides")
    if arguments.run:
        figure("run", arguments.run)

    rule("Nets")
    figure("extracted", len(extracted))
    figure("estimated", len(judged))
    figure("compared", len(compared))
    figure("ports that drive nothing", len(unloaded))
    figure("loaded nets without an estimate", len(missing))
    figure("nets without one driver", len(undriven))
    figure("nets with loads not reached", len(unreached))
    figure("nets missing from the DEF", len(unrouted))
    figure("extracted nets that form a mesh", sum(1 for net in extracted.values() if net.looped))
    if judged_name != "global route":
        failures.append("the database has no global-route guides, so the placement estimate was judged")
    for label, names in (("loaded nets have no estimate", missing), ("nets have no single driver", undriven),
                         ("nets have loads that no resistor reaches", unreached),
                         ("nets are not in the DEF", unrouted)):
        if names:
            failures.append(f"{len(names)} {label}, first {names[0]}")

    # ========================================================================
    # Routed wires against OpenRCX
    # ========================================================================

    # The judged figure: the flow's layer values applied to the routed
    # segments and vias, against sign-off's extraction of the same metal, with
    # the same Elmore code and pin loads on both sides. It measures the values
    # alone, since the routes are the same on both sides.
    rule("Routed wires against OpenRCX (judged)")
    figure("OpenRCX parasitics", f"{arguments.openrcx} (sha256 {digest(arguments.openrcx)})")
    figure("values judged", arguments.values or tech["rc_script"][0])
    routed_names = sorted(name for name, net in openrcx.items() if net.driver and net.loads
                          and len(net.loads) == net.pins - 1 and name in geometry and name in pin_shapes)
    skipped = sorted(name for name, net in openrcx.items() if net.loads and name not in routed_names)
    figure("OpenRCX nets with loads", sum(1 for net in openrcx.values() if net.loads))
    figure("  compared", len(routed_names))
    figure("  not compared", f"{len(skipped)}{', first ' + skipped[0] if skipped else ''}")
    if skipped:
        failures.append(f"{len(skipped)} loaded OpenRCX nets could not be compared, first {skipped[0]}")

    rows, cap_targets, res_targets = [], [], []
    all_lengths, all_counts = {}, {}
    for name in routed_names:
        lengths, counts = route_lengths(*geometry[name], micron)
        row = dict(lengths)
        row.update(counts)
        rows.append(row)
        cap_targets.append(openrcx[name].wire_cap)
        res_targets.append(openrcx[name].resistance)
        for key, value in lengths.items():
            all_lengths[key] = all_lengths.get(key, 0.0) + value
        for key, value in counts.items():
            all_counts[key] = all_counts.get(key, 0) + value
    total_length = sum(all_lengths.values())
    fit_layers = sorted((l for l in all_lengths if all_lengths[l] >= 0.01 * total_length), key=layer_number)
    fit_cuts = sorted((c for c in all_counts if all_counts[c] >= 0.01 * sum(all_counts.values())), key=layer_number)
    base_layers, base_vias = flow_values
    held_cap = {l: base_layers[l][1] for l in all_lengths if l not in fit_layers and l in base_layers}
    held_res = {l: base_layers[l][0] for l in all_lengths if l not in fit_layers and l in base_layers}
    held_res.update({c: base_vias[c] for c in all_counts if c not in fit_cuts and c in base_vias})
    cap_fit = fit(rows, cap_targets, fit_layers, held_cap)
    res_fit = fit(rows, res_targets, fit_layers + fit_cuts, held_res)
    fitted_layers = dict(base_layers)
    fitted_layers.update({l: (res_fit[l], cap_fit[l]) for l in fit_layers})
    fitted_vias = dict(base_vias)
    fitted_vias.update({c: res_fit[c] for c in fit_cuts})

    value_sets = [("flow values", flow_values)]
    if platform_values != flow_values:
        value_sets.append(("platform values", platform_values))
    value_sets.append(("fitted to OpenRCX", (fitted_layers, fitted_vias)))
    lines.append("")
    lines.append(f"{'Values':<20} {'against':<10} {'C error':>8} {'loads':>8} {'in ' + format(arguments.delay_bound, '.0%'):>7} "
                 f"{'nets':>7} {'in ' + format(arguments.delay_bound, '.0%'):>7} {'median':>7}")
    routed_results = {}
    for label, (layers, vias) in value_sets:
        try:
            routed, distances = routed_nets(geometry, pin_shapes, micron, layers, vias, pin_caps, port_caps, routed_names)
        except CannotRun as error:
            failures.append(f"the {label} cannot be applied: {error}")
            continue
        for against_name, against in (("OpenRCX", openrcx), ("final", extracted)):
            names = [n for n in routed_names if n in routed and routed[n].driver and n in against and against[n].driver]
            pairs = delay_pairs(routed, against, names)
            load_share, load_count = share_within(pairs, arguments.delay_bound)
            slowest = {}
            for guess, delay, name, _ in pairs:
                if delay >= slowest.get(name, (0.0, -1.0))[1]:
                    slowest[name] = (guess, delay)
            net_share, net_count = share_within(list(slowest.values()), arguments.delay_bound)
            guess_cap = sum(routed[n].wire_cap for n in names)
            true_cap = sum(against[n].wire_cap for n in names)
            ratios = [g / d for g, d, *_ in pairs if d > 0]
            routed_results[(label, against_name)] = (guess_cap / true_cap - 1, load_share, net_share, pairs, names)
            lines.append(f"{label:<20} {against_name:<10} {guess_cap / true_cap - 1:>+8.2%} {load_count:>8} {load_share:>7.2%} "
                         f"{net_count:>7} {net_share:>7.2%} {np.median(ratios):>7.3f}")
        far = sorted(distances.values())
        if label == "flow values":
            flow_far = far
    lines.append("")
    lines.append("A net counts as within the bound when its slowest load is. Median is that of the")
    lines.append("delay over the routes against the extracted delay, load by load.")
    if ("flow values", "OpenRCX") in routed_results:
        tied = [d for d in flow_far if d > 0]
        figure("pins tied beside their box", f"{len(tied)}, farthest {max(tied) if tied else 0.0:.3f} um")
        cap_error, load_share, net_share, pairs, names = routed_results[("flow values", "OpenRCX")]
        if not abs(cap_error) <= arguments.cap_bound:
            misses.append(f"total wire capacitance {cap_error:+.2%} off OpenRCX, bound {arguments.cap_bound:.0%}")
            failures.append(misses[-1])
        if not pairs:
            failures.append("no load has a wire delay on both the routes and OpenRCX")
        elif load_share < arguments.delay_share:
            misses.append(f"{load_share:.2%} of wire delays within {arguments.delay_bound:.0%} of OpenRCX, "
                          f"needed {arguments.delay_share:.0%}")
            failures.append(misses[-1])
        lines.append("")
        lines.append(f"{'Loads on nets of fanout':<24} {'loads':>8} {'in ' + format(arguments.delay_bound, '.0%'):>7}")
        for low, high in ((1, 1), (2, 4), (5, 16), (17, None)):
            kept = [(g, d) for g, d, name, _ in pairs
                    if low <= len(openrcx[name].loads) and (high is None or len(openrcx[name].loads) <= high)]
            band_share, counted = share_within(kept, arguments.delay_bound)
            band = f"{low}" if low == high else f"{low} to {high}" if high else f"{low} and over"
            lines.append(f"{band:<24} {counted:>8} {band_share:>7.2%}")
        lines.append("")
        lines.append(f"{'Loads with OpenRCX delay over':<32} {'loads':>8} {'in ' + format(arguments.delay_bound, '.0%'):>7}")
        for floor in (0.0, 0.1, 0.5, 1.0, 5.0):
            floor_share, counted = share_within(pairs, arguments.delay_bound, floor)
            lines.append(f"{format(floor, 'g') + ' ps':<32} {counted:>8} {floor_share:>7.2%}")
        lines.append("")
        lines.append("Worst loads of the flow values against OpenRCX (ps)")
        lines.append(f"{'net':<34} {'load':<50} {'routes':>7} {'OpenRCX':>7}")
        for guess, delay, name, load in sorted(pairs, key=lambda item: -abs(item[0] - item[1]))[:arguments.worst]:
            lines.append(f"{name:<34} {load:<50} {guess:>7.2f} {delay:>7.2f}")

    lines.append("")
    lines.append("Layer values fitted to OpenRCX on the routed length (wire_rc_table.tcl)")
    lines.append(f"{'layer':<6} {'length um':>10} {'C flow':>7} {'C fit':>7} {'R flow':>7} {'R fit':>7}")
    for layer in fit_layers:
        lines.append(f"{layer:<6} {all_lengths[layer]:>10.0f} {base_layers[layer][1]:>7.4f} {cap_fit[layer]:>7.4f} "
                     f"{base_layers[layer][0]:>7.2f} {res_fit[layer]:>7.2f}")
    for cut in fit_cuts:
        lines.append(f"{cut:<6} {all_counts[cut]:>10d} {'':>7} {'':>7} {base_vias[cut]:>7.2f} {res_fit[cut]:>7.2f}")
    lines.append("C in fF/um, R in ohm/um and ohm a via.")
    out_dir = pathlib.Path(arguments.out)
    out_dir.mkdir(parents=True, exist_ok=True)
    ohm_unit = float(session["ohm per unit"])
    femto_unit = float(session["farad per unit"]) * 1e15
    micron_unit = float(session["metre per unit"]) * 1e6
    with open(out_dir / "wire_rc_table.tcl", "w") as table:
        table.write("# " + "=" * 76 + "\n# wire_rc_table.tcl\n# Layer RC fitted to sign-off extraction\n# " + "=" * 76 + "\n\n")
        table.write(f"# Written by scripts/wire_rc.py ({arguments.run or 'make wire-rc'}).\n")
        table.write(f"# Fitted on the routed wires of {session['database']} (sha256 {digest(session['database'])})\n")
        table.write(f"# against {pathlib.Path(arguments.openrcx).name} (sha256 {digest(arguments.openrcx)}).\n")
        table.write("# Regenerate with make wire-rc; do not edit.\n\n")
        for layer in fit_layers:
            table.write(f"set_layer_rc -layer {layer} -resistance {res_fit[layer] / ohm_unit * micron_unit:.5E} "
                        f"-capacitance {cap_fit[layer] / femto_unit * micron_unit:.5E}\n")
        for cut in fit_cuts:
            table.write(f"set_layer_rc -via {cut} -resistance {res_fit[cut] / ohm_unit:.5E}\n")

    # ========================================================================
    # Targets
    # ========================================================================

    rule("Global route against the final extraction (route prediction, not judged)")
    lines.append(f"{'Estimate':<30} {'C est fF':>10} {'C ext fF':>10} {'C error':>8} "
                 f"{'loads':>7} {'in ' + format(arguments.delay_bound, '.0%'):>7} {'median':>7}")
    results = {}
    for name, estimate in estimates.items():
        names = [net for net in compared if net in estimate and estimate[net].driver]
        guess = sum(estimate[net].wire_cap for net in names)
        truth = sum(extracted[net].wire_cap for net in names)
        pairs = delay_pairs(estimate, extracted, names)
        share, counted = share_within(pairs, arguments.delay_bound)
        ratios = [g / d for g, d, *_ in pairs if d > 0]
        results[name] = (guess / truth - 1 if truth else float("nan"), share, pairs)
        unpaired = sum(len(extracted[net].loads) for net in names) - len(pairs)
        if unpaired:
            failures.append(f"{unpaired} loads have no delay in the {name} estimate")
        lines.append(f"{name:<30} {guess:>10.1f} {truth:>10.1f} {results[name][0]:>+8.2%} "
                     f"{counted:>7} {share:>7.2%} {np.median(ratios) if ratios else float('nan'):>7.3f}")
    lines.append("")
    lines.append(f"Median is that of estimated over extracted Elmore delay, load by load.")
    cap_error, share, pairs = results[judged_name]
    lines.append(f"The stage margins cover route prediction, so these figures are not judged.")

    rule(f"Detail of the {judged_name} estimate")
    clock_nets = {name for name, route in routes.items() if route[2]}
    lines.append(f"{'Nets':<12} {'count':>7} {'C est fF':>10} {'C ext fF':>10} {'C error':>8} {'loads':>7} "
                 f"{'in ' + format(arguments.delay_bound, '.0%'):>7}")
    for group, names in (("signal", [n for n in compared if n not in clock_nets]),
                         ("clock", [n for n in compared if n in clock_nets])):
        guess = sum(judged[n].wire_cap for n in names)
        truth = sum(extracted[n].wire_cap for n in names)
        group_share, counted = share_within(delay_pairs(judged, extracted, names), arguments.delay_bound)
        lines.append(f"{group:<12} {len(names):>7} {guess:>10.1f} {truth:>10.1f} "
                     f"{guess / truth - 1 if truth else float('nan'):>+8.2%} {counted:>7} {group_share:>7.2%}")
    lines.append("")
    net_errors = np.array([judged[n].wire_cap / extracted[n].wire_cap - 1 for n in compared if extracted[n].wire_cap > 0])
    figure("net capacitance error, median", f"{np.median(net_errors):+.2%}")
    figure("  5% and 95% points", f"{np.percentile(net_errors, 5):+.2%}, {np.percentile(net_errors, 95):+.2%}")
    figure(f"  nets within {arguments.cap_bound:.0%}", f"{np.mean(np.abs(net_errors) <= arguments.cap_bound):.2%}")
    delays = np.array([delay for _, delay, *_ in pairs])
    figure("extracted wire delay, median", f"{np.median(delays):.3f} ps")
    figure("  99% point", f"{np.percentile(delays, 99):.3f} ps")
    longest = {}
    for guess, delay, name, _ in pairs:
        if delay >= longest.get(name, (0.0, -1.0))[1]:
            longest[name] = (guess, delay)
    net_share, net_count = share_within([(guess, delay) for guess, delay in longest.values()], arguments.delay_bound)
    ratios = np.array([guess / delay for guess, delay, *_ in pairs if delay > 0])
    figure("delay ratio, 5% and 95% points", f"{np.percentile(ratios, 5):.3f}, {np.percentile(ratios, 95):.3f}")
    figure("nets in bound at their slowest load", f"{net_share:.2%} of {net_count}")
    lines.append("")
    lines.append(f"{'Loads with extracted delay over':<32} {'loads':>8} {'in ' + format(arguments.delay_bound, '.0%'):>7}")
    for floor in (0.0, 0.1, 0.5, 1.0, 2.0, 5.0):
        floor_share, counted = share_within(pairs, arguments.delay_bound, floor)
        lines.append(f"{format(floor, 'g') + ' ps':<32} {counted:>8} {floor_share:>7.2%}")

    lines.append("")
    lines.append(f"{'Loads on nets of fanout':<24} {'loads':>8} {'in ' + format(arguments.delay_bound, '.0%'):>7} {'median':>7}")
    for low, high in ((1, 1), (2, 4), (5, 16), (17, None)):
        kept = [(guess, delay) for guess, delay, name, _ in pairs
                if low <= len(extracted[name].loads) and (high is None or len(extracted[name].loads) <= high)]
        band_share, counted = share_within(kept, arguments.delay_bound)
        band = f"{low}" if low == high else f"{low} to {high}" if high else f"{low} and over"
        median = np.median([guess / delay for guess, delay in kept if delay > 0]) if kept else float("nan")
        lines.append(f"{band:<24} {counted:>8} {band_share:>7.2%} {median:>7.3f}")

    lines.append("")
    lines.append("Worst nets by wire delay error, at their worst load (ps)")
    lines.append(f"{'net':<34} {'load':<50} {'est':>7} {'ext':>7}")
    worst = {}
    for guess, delay, name, load in pairs:
        if abs(guess - delay) > abs(worst.get(name, (0, 0, ""))[0] - worst.get(name, (0, 0, ""))[1]):
            worst[name] = (guess, delay, load)
    for name, (guess, delay, load) in sorted(worst.items(), key=lambda item: -abs(item[1][0] - item[1][1]))[:arguments.worst]:
        lines.append(f"{name:<34} {load:<50} {guess:>7.2f} {delay:>7.2f}")
    lines.append("")
    lines.append("Worst nets by wire capacitance error (fF)")
    lines.append(f"{'net':<34} {'est':>7} {'ext':>7} {'error':>8}")
    for name in sorted(compared, key=lambda n: -abs(judged[n].wire_cap - extracted[n].wire_cap))[:arguments.worst]:
        guess, truth = judged[name].wire_cap, extracted[name].wire_cap
        lines.append(f"{name:<34} {guess:>7.2f} {truth:>7.2f} {guess / truth - 1 if truth else float('nan'):>+8.1%}")

    # ========================================================================
    # Layers
    # ========================================================================

    rule("Layers")
    fitted = [name for name in compared if name in routes]
    rows, lengths, via_counts = [], {}, {}
    for name in fitted:
        row = dict(routes[name][0])
        for layer, length in routes[name][0].items():
            lengths[layer] = lengths.get(layer, 0.0) + length
        for cut, count in routes[name][1].items():
            row[cut] = count
            via_counts[cut] = via_counts.get(cut, 0) + count
        rows.append(row)
    all_length = sum(lengths.values())
    unknown = [layer for layer in lengths if layer not in set_layers] + [cut for cut in via_counts if cut not in set_vias]
    if unknown:
        failures.append(f"no set_layer_rc value for {', '.join(sorted(unknown))}")
    layers = sorted((l for l in lengths if l in set_layers and lengths[l] >= 0.01 * all_length), key=layer_number)
    cuts = sorted((c for c in via_counts if c in set_vias and via_counts[c] >= 0.01 * sum(via_counts.values())),
                  key=layer_number)
    held_cap = {l: set_layers[l][1] for l in lengths if l in set_layers and l not in layers}
    held_res = {l: set_layers[l][0] for l in lengths if l in set_layers and l not in layers}
    held_res.update({c: set_vias[c] for c in via_counts if c in set_vias and c not in cuts})
    cap_fit = fit(rows, [extracted[n].wire_cap for n in fitted], layers, held_cap)
    res_fit = fit(rows, [extracted[n].resistance for n in fitted], layers + cuts, held_res)

    on_routes = sum(set_layers.get(layer, (0, 0))[1] * length for row in rows for layer, length in row.items()
                    if not layer.startswith("V"))
    figure("routed length", f"{all_length:.0f} um")
    figure("layer values on the routed length", f"{on_routes:.1f} fF")
    figure("  estimate against it", f"{sum(judged[n].wire_cap for n in fitted) / on_routes - 1:+.2%}")
    figure("  extraction against it", f"{sum(extracted[n].wire_cap for n in fitted) / on_routes - 1:+.2%}")
    lines.append("")
    lines.append("Per-unit values fitted to the extracted nets by least squares")
    lines.append(f"{'layer':<6} {'length um':>10} {'share':>6} {'C set':>7} {'C fit':>7} {'ratio':>6} "
                 f"{'R set':>7} {'R fit':>7} {'ratio':>6}")
    for layer in layers:
        resistance, capacitance = set_layers[layer]
        lines.append(f"{layer:<6} {lengths[layer]:>10.0f} {lengths[layer] / all_length:>6.1%} "
                     f"{capacitance:>7.4f} {cap_fit[layer]:>7.4f} {cap_fit[layer] / capacitance:>6.3f} "
                     f"{resistance:>7.2f} {res_fit[layer]:>7.2f} {res_fit[layer] / resistance:>6.3f}")
    lines.append(f"{'via':<6} {'count':>10} {'':>6} {'':>7} {'':>7} {'':>6} {'R set':>7} {'R fit':>7} {'ratio':>6}")
    for cut in cuts:
        lines.append(f"{cut:<6} {via_counts[cut]:>10d} {'':>6} {'':>7} {'':>7} {'':>6} "
                     f"{set_vias[cut]:>7.2f} {res_fit[cut]:>7.2f} {res_fit[cut] / set_vias[cut]:>6.3f}")
    lines.append("")
    lines.append("C in fF/um, R in ohm/um and ohm a via. Layers with under 1% of the length keep their values.")

    # The estimate's wires are longer than the routes, so the fitted
    # capacitance is scaled down by that ratio to keep the total.
    length_ratio = on_routes / sum(judged[n].wire_cap for n in fitted)
    lines.append(f"Suggested values (suggested_rc.tcl): R fit, and C fit times {length_ratio:.4f}, the ratio of")
    lines.append("the layer values on the routed length to the estimate.")
    ohm = float(session["ohm per unit"])
    femto = float(session["farad per unit"]) * 1e15
    micron = float(session["metre per unit"]) * 1e6
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    with open(out / "suggested_rc.tcl", "w") as suggestion:
        suggestion.write(f"# Layer values fitted to the extraction of {session['database']}\n")
        for layer in layers:
            suggestion.write(f"set_layer_rc -layer {layer} -resistance {res_fit[layer] / ohm * micron:.5E} "
                             f"-capacitance {cap_fit[layer] * length_ratio / femto * micron:.5E}\n")
        for cut in cuts:
            suggestion.write(f"set_layer_rc -via {cut} -resistance {res_fit[cut] / ohm:.5E}\n")

    # ========================================================================
    # Verdict
    # ========================================================================

    with open(out / "wire_rc.txt", "w") as report:
        for line in lines + [f"FAIL {failure}" for failure in failures] + \
                ([] if failures else ["PASS wire RC correlation"]):
            report.write(line + "\n")
            print(line)
    with open(out / "wire_rc_nets.csv", "w") as table:
        table.write("net,estimate_ff,extracted_ff,worst_load,estimate_ps,extracted_ps\n")
        for name in compared:
            guess, delay, load = worst.get(name, (0.0, 0.0, ""))
            table.write(f"{name},{judged[name].wire_cap:.4f},{extracted[name].wire_cap:.4f},{load},{guess:.4f},{delay:.4f}\n")

    # Misses are printed last, and only when nothing else failed, so that
    # the own checks can tell a measured miss from a check that broke.
    if failures and len(failures) == len(misses):
        for miss in misses:
            print(f"MISS wire RC correlation: {miss}", flush=True)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
