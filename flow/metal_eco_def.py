#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# metal_eco_def.py  Cut and splice the wiring of a metal-only ECO
# ----------------------------------------------------------------------------

import argparse
import re
from collections import defaultdict


# ----------------------------------------------------------------------------
# Technology
# ----------------------------------------------------------------------------

def via_layers(lef_paths, def_text):
    """Metal layers joined by each via of the LEFs and the DEF's VIAS section."""
    layers = {}
    for path in lef_paths:
        name = None
        for line in open(path):
            opening = re.match(r"\s*via\s+(\S+)", line, re.IGNORECASE)
            if opening and not re.match(r"\s*viarule", line, re.IGNORECASE):
                name = opening.group(1)
                layers[name] = []
                continue
            if name and re.match(rf"\s*END\s+{re.escape(name)}\b", line):
                name = None
                continue
            layer = re.match(r"\s*LAYER\s+(\S+)\s*;", line)
            if name and layer and not layer.group(1).lower().startswith(("via", "topvia", "cont")):
                layers[name].append(layer.group(1))
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, re.M | re.S)
    if section:
        for entry in section.group(1).split(";"):
            name = re.search(r"-\s+(\S+)", entry)
            stack = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", entry)
            if name and stack:
                layers[name.group(1)] = [stack.group(1), stack.group(2)]
    return layers


# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

def net_statements(def_text):
    """Span of each statement of the NETS section, by net name."""
    section = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", def_text, re.M | re.S)
    if not section:
        raise SystemExit("metal_eco_def: no NETS section")
    spans = {}
    for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        start = section.start(1) + match.start()
        end = section.start(1) + match.end()
        spans[match.group(1)] = (start, end)
    return spans


def split_statement(text):
    """Connections and other keywords, and the routing text, of a statement."""
    routed = re.search(r"\+ (ROUTED|FIXED|COVER) ", text)
    if not routed:
        return text.rstrip().rstrip(";").rstrip(), None
    head = text[:routed.start()].rstrip()
    routing = text[routed.end():].rstrip().rstrip(";").rstrip()
    if re.search(r"\+ [A-Z]", routing):
        raise SystemExit(f"metal_eco_def: keyword after the routing in {text[:60]}")
    return head, routing


def parse_routing(routing, name, vias):
    """Elements of a regular wiring: segments, vias and patches. A via in
    the middle of a path moves the path to the via's other layer."""
    elements = []
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(|\)|[^\s()]+", path)
        if not tokens:
            continue
        layer = tokens.pop(0)
        previous = None
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token in ("TAPER",):
                index += 1
            elif token == "TAPERRULE":
                index += 2
            elif token == "(":
                close = tokens.index(")", index)
                values = tokens[index + 1:close]
                index = close + 1
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                point = (x, y, extension)
                if previous is not None and previous[3] == "point":
                    elements.append(("segment", layer, previous[:3], point))
                previous = (x, y, extension, "point")
            elif token == "RECT":
                values = tokens[index + 2:index + 6]
                elements.append(("rect", layer, previous[:2], tuple(int(value) for value in values)))
                index += 7
            elif token in ("MASK", "VIRTUAL", "STYLE"):
                raise SystemExit(f"metal_eco_def: {token} in the wiring of {name} is not handled")
            else:
                if token not in vias:
                    raise SystemExit(f"metal_eco_def: via {token} of {name} is not defined")
                elements.append(("via", layer, previous[:2], token))
                others = [other for other in vias[token] if other != layer]
                if len(others) != 1:
                    raise SystemExit(f"metal_eco_def: via {token} of {name} does not join {layer}")
                layer = others[0]
                previous = (previous[0], previous[1], None, "point")
                index += 1
    return elements


def element_text(element):
    kind, layer = element[0], element[1]
    if kind == "segment":
        start, end = element[2], element[3]
        first = f"( {start[0]} {start[1]}{'' if start[2] is None else ' ' + str(start[2])} )"
        second = f"( {end[0]} {end[1]}{'' if end[2] is None else ' ' + str(end[2])} )"
        return f"{layer} {first} {second}"
    if kind == "via":
        return f"{layer} ( {element[2][0]} {element[2][1]} ) {element[3]}"
    return f"{layer} ( {element[2][0]} {element[2][1]} ) RECT ( {' '.join(str(value) for value in element[3])} )"


def routing_text(elements):
    lines = [element_text(element) for element in elements]
    return "\n      + ROUTED " + "\n      NEW ".join(lines) if lines else ""


# ----------------------------------------------------------------------------
# Cuts
# ----------------------------------------------------------------------------

def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def cut(elements, shapes, vias, name, clearance, shortest):
    """Elements left once the vias onto pins that left the net, and any wire
    on a pin's own layer that ends on it, are taken away. A wire that ended
    on a removed via is drawn back by the clearance, so that the pin can be
    reached again, unless that leaves it shorter than the shortest length;
    the rest of each old stub stays, so no other layer changes."""
    kept = []
    removed = []
    cut_boxes = defaultdict(list)
    for element in elements:
        hit = False
        for layer, box in shapes:
            if element[0] == "via" and layer in vias[element[3]] and inside(element[2], box):
                hit = True
                for other in vias[element[3]]:
                    if other != layer:
                        cut_boxes[other].append(box)
            if element[0] == "segment" and element[1] == layer and \
                    (inside(element[2][:2], box) or inside(element[3][:2], box)):
                hit = True
        (removed if hit else kept).append(element)

    # A short jog over a cut pin goes with its via
    def over_cut(layer, point):
        return any(inside(point, box) for box in cut_boxes[layer])

    jogs = [element for element in kept if element[0] == "segment" and
            over_cut(element[1], element[2][:2]) and over_cut(element[1], element[3][:2])]
    kept = [element for element in kept if element not in jogs]
    removed += jogs

    drawn_back = []
    for index, element in enumerate(kept):
        if element[0] != "segment":
            continue
        layer, start, end = element[1], element[2], element[3]
        for near, far in ((start, end), (end, start)):
            if not over_cut(layer, near[:2]):
                continue
            length = abs(far[0] - near[0]) + abs(far[1] - near[1])
            if length - clearance < shortest:
                continue
            step_x = (far[0] > near[0]) - (far[0] < near[0])
            step_y = (far[1] > near[1]) - (far[1] < near[1])
            moved = (near[0] + step_x * clearance, near[1] + step_y * clearance, None)
            kept[index] = ("segment", layer, moved, far)
            drawn_back.append(element)
    return kept, removed, drawn_back


# ----------------------------------------------------------------------------
# Commands
# ----------------------------------------------------------------------------

def read_changes(path):
    shapes = defaultdict(list)
    nets = defaultdict(set)
    for line in open(path):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "cut":
            net, layer = fields[1], fields[4]
            shapes[net].append((layer, tuple(int(value) for value in fields[5:9])))
        elif fields[0] in ("cut_net", "route", "branch"):
            nets[fields[0]].add(fields[1])
    return shapes, nets


def replace_statements(text, spans, replacements):
    for name in sorted(replacements, key=lambda net: spans[net][0], reverse=True):
        start, end = spans[name]
        text = text[:start] + replacements[name] + text[end:]
    return text


def command_cut(arguments):
    text = open(arguments.input).read()
    vias = via_layers(arguments.lef, text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    shapes, nets = read_changes(arguments.changes)
    spans = net_statements(text)
    replacements = {}
    report = []
    for name in sorted(nets["cut_net"]):
        statement = text[spans[name][0]:spans[name][1]]
        head, routing = split_statement(statement)
        if routing is None:
            raise SystemExit(f"metal_eco_def: {name} has no wiring to cut")
        kept, removed, drawn_back = cut(parse_routing(routing, name, vias), shapes[name], vias, name,
                                        round(arguments.clearance * units), round(arguments.shortest * units))
        if not removed:
            raise SystemExit(f"metal_eco_def: no wire of {name} reaches the pins that left it")
        replacements[name] = head + routing_text(kept) + " ;"
        layers = sorted({element[1] if element[0] != "via" else element[3] for element in removed + drawn_back})
        report.append(f"cut {name}: {len(removed)} of {len(kept) + len(removed)} elements removed, "
                      f"{len(drawn_back)} drawn back ({' '.join(layers)})")
    open(arguments.output, "w").write(replace_statements(text, spans, replacements))
    print("\n".join(report))


def wire_script(name, elements):
    """Tcl call that draws a net's wiring in the database, element by element."""
    lines = [f"eco_wire {{{name}}} {{"]
    for element in elements:
        kind, layer = element[0], element[1]
        if kind == "segment":
            start, end = element[2], element[3]
            if start[2] is not None or end[2] is not None:
                raise SystemExit(f"metal_eco_def: extended wire end in {name} is not handled")
            lines.append(f"    {{segment {layer} {start[0]} {start[1]} {end[0]} {end[1]}}}")
        elif kind == "via":
            lines.append(f"    {{via {layer} {element[2][0]} {element[2][1]} {element[3]}}}")
        else:
            lines.append(f"    {{rect {layer} {element[2][0]} {element[2][1]} {' '.join(str(value) for value in element[3])}}}")
    lines.append("}")
    return "\n".join(lines)


def branch_elements(name, old_elements, new_elements, vias, cut_pitch):
    """A branch's elements without those that repeat an old one. The router
    saw the old wires as another net's, so a via that it put on an old via's
    place is the same via, and one nearer than the cut pitch is a fault."""
    kept = [element for element in new_elements if element not in old_elements]
    old_vias = [element for element in old_elements if element[0] == "via"]
    for element in kept:
        if element[0] != "via":
            continue
        for other in old_vias:
            shared = set(vias[element[3]]) & set(vias[other[3]])
            distance = max(abs(element[2][0] - other[2][0]), abs(element[2][1] - other[2][1]))
            if len(shared) == 2 and distance < cut_pitch:
                raise SystemExit(f"metal_eco_def: branch via {element[3]} of {name} at {element[2]} is "
                                 f"{distance} from the old via {other[3]} at {other[2]}")
    return kept


def command_splice(arguments):
    text = open(arguments.input).read()
    routed_text = open(arguments.routed).read()
    vias = via_layers(arguments.lef, routed_text)
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    _, nets = read_changes(arguments.changes)
    spans = net_statements(text)
    routed_spans = net_statements(routed_text)
    replacements = {}
    report = []
    for name in sorted(nets["route"] | nets["branch"]):
        routed_head, routed = split_statement(routed_text[routed_spans[name][0]:routed_spans[name][1]])
        if routed is None:
            raise SystemExit(f"metal_eco_def: {name} has no wiring in {arguments.routed}")
        new_elements = parse_routing(routed, name, vias)
        head, routing = split_statement(text[spans[name][0]:spans[name][1]])
        if name in nets["route"]:
            if routing is not None:
                raise SystemExit(f"metal_eco_def: {name} is routed anew but has wiring already")
            replacements[name] = head + routing_text(new_elements) + " ;"
        else:
            old_elements = parse_routing(routing, name, vias) if routing else []
            routed_count = len(new_elements)
            new_elements = branch_elements(name, old_elements, new_elements, vias, round(arguments.cut_pitch * units))
            report.append(f"{name}: {routed_count - len(new_elements)} routed elements repeat old ones and are dropped")
            replacements[name] = head + routing_text(old_elements + new_elements) + " ;"
        layers = sorted({element[1] if element[0] != "via" else element[3] for element in new_elements})
        report.append(f"{'routed' if name in nets['route'] else 'branched'} {name}: {len(new_elements)} elements on {' '.join(layers)}")
    spliced = replace_statements(text, spans, replacements)
    open(arguments.output, "w").write(spliced)

    # Final wiring of every changed net, for the released database
    spliced_spans = net_statements(spliced)
    scripts = ["# Generated by flow/metal_eco_def.py splice from " + arguments.output]
    for name in sorted(nets["cut_net"] | nets["route"] | nets["branch"]):
        _, routing = split_statement(spliced[spliced_spans[name][0]:spliced_spans[name][1]])
        scripts.append(wire_script(name, parse_routing(routing, name, vias)))
    open(arguments.tcl, "w").write("\n".join(scripts) + "\n")
    print("\n".join(report))


def main():
    parser = argparse.ArgumentParser(description="Cut and splice the wiring of a metal-only ECO")
    commands = parser.add_subparsers(dest="command", required=True)
    cutting = commands.add_parser("cut", help="cut the old wires from the pins that left their nets")
    cutting.add_argument("--input", required=True)
    cutting.add_argument("--changes", required=True)
    cutting.add_argument("--lef", nargs="+", required=True)
    cutting.add_argument("--output", required=True)
    cutting.add_argument("--clearance", type=float, default=0.7,
                         help="um that a wire ending on a removed via is drawn back")
    cutting.add_argument("--shortest", type=float, default=0.72,
                         help="um of wire that must stay, for the layer's minimum area")
    splicing = commands.add_parser("splice", help="add the scratch session's wiring of the changed nets")
    splicing.add_argument("--input", required=True)
    splicing.add_argument("--routed", required=True)
    splicing.add_argument("--changes", required=True)
    splicing.add_argument("--lef", nargs="+", required=True)
    splicing.add_argument("--tcl", required=True, help="script that draws the changed nets' wiring")
    splicing.add_argument("--cut-pitch", type=float, default=0.41,
                          help="um between the centres of two cuts of one layer, the cut and its spacing")
    splicing.add_argument("--output", required=True)
    arguments = parser.parse_args()
    {"cut": command_cut, "splice": command_splice}[arguments.command](arguments)


if __name__ == "__main__":
    main()
