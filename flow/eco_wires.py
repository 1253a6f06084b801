"""Routing of nets as elements (segments, vias, patches), for the metal-only ECO.

The elements come from the DEF, since odb's shape iterators leave out the
router's patches (RECT) and the point extensions.
"""

import re
from collections import Counter

import odb

HELD_LAYERS = ("Via4", "Metal5", "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD")


def find_net(block, name):
    net = block.findNet(name)
    if net is None:
        net = block.findNet(name.replace("\\", ""))
    return net


def read_def_nets(path, wanted=None):
    """{net name: [elements]} of the NETS section; wanted limits the nets."""
    nets = {}
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^NETS \d+ ;", text, re.M)
    end = text.find("END NETS", start.end())
    section = text[start.end():end]
    for block in section.split(";\n"):
        tokens = block.split()
        if len(tokens) < 2 or tokens[0] != "-":
            continue
        name = tokens[1]
        if wanted is not None and name not in wanted:
            continue
        nets[name] = parse_wiring(tokens[2:])
    return nets


def parse_wiring(tokens):
    found = []
    index = 0
    while index < len(tokens):
        if tokens[index] == "+" and index + 1 < len(tokens) and tokens[index + 1] in WIRE_TYPES:
            wire_type = tokens[index + 1]
            index += 2
            statement = []
            while index < len(tokens) and tokens[index] != "+":
                if tokens[index] == "NEW":
                    found.extend(parse_statement(statement, wire_type))
                    statement = []
                else:
                    statement.append(tokens[index])
                index += 1
            found.extend(parse_statement(statement, wire_type))
        else:
            index += 1
    return found


# Via layers, filled by set_vias from the database
VIA_LAYERS = {}


def set_vias(block):
    tech = block.getDataBase().getTech()
    for via in list(tech.getVias()) + list(block.getVias()):
        cut = [box.getTechLayer().getName() for box in via.getBoxes()
               if box.getTechLayer() is not None and box.getTechLayer().getType() == "CUT"]
        VIA_LAYERS[via.getName()] = (via.getBottomLayer().getName(), via.getTopLayer().getName(), cut[0])


def parse_statement(tokens, wire_type):
    found = []
    if not tokens:
        return found
    layer = tokens[0]
    index = 1
    point = None
    last_was_point = False
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER",):
            index += 1
        elif token in ("TAPERRULE", "STYLE", "MASK"):
            index += 2
        elif token == "(":
            close = tokens.index(")", index)
            values = tokens[index + 1:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            ext = int(values[2]) if len(values) > 2 else None
            if last_was_point:
                found.append(("seg", wire_type, layer, point[0], point[1], point[2], x, y, ext))
            point = (x, y, ext)
            last_was_point = True
            index = close + 1
        elif token == "RECT":
            close = tokens.index(")", index)
            dx1, dy1, dx2, dy2 = (int(value) for value in tokens[index + 2:close])
            found.append(("rect", wire_type, layer, point[0] + dx1, point[1] + dy1, point[0] + dx2, point[1] + dy2))
            last_was_point = False
            index = close + 1
        elif token == "VIRTUAL":
            close = tokens.index(")", index)
            values = tokens[index + 2:close]
            x = point[0] if values[0] == "*" else int(values[0])
            y = point[1] if values[1] == "*" else int(values[1])
            point = (x, y, None)
            last_was_point = False
            index = close + 1
        else:
            found.append(("via", wire_type, token, point[0], point[1]))
            bottom, top, _ = VIA_LAYERS[token]
            layer = top if layer == bottom else bottom
            point = (point[0], point[1], None)
            index += 1
    return found


def layer_width(tech, name):
    return tech.findLayer(name).getWidth()


def boxes(block, element):
    """(layer, x1, y1, x2, y2) of each shape an element draws."""
    tech = block.getDataBase().getTech()
    kind = element[0]
    if kind == "via":
        _, _, name, x, y = element
        via = tech.findVia(name) or block.findVia(name)
        result = []
        for box in via.getBoxes():
            if box.getTechLayer() is not None:
                result.append((box.getTechLayer().getName(), x + box.xMin(), y + box.yMin(),
                               x + box.xMax(), y + box.yMax()))
        return result
    if kind == "seg":
        _, _, layer, x1, y1, e1, x2, y2, e2 = element
        half = layer_width(tech, layer) // 2
        e1 = half if e1 is None else e1
        e2 = half if e2 is None else e2
        if y1 == y2:
            low, high = (x1 - e1, x2 + e2) if x1 <= x2 else (x2 - e2, x1 + e1)
            return [(layer, low, y1 - half, high, y1 + half)]
        low, high = (y1 - e1, y2 + e2) if y1 <= y2 else (y2 - e2, y1 + e1)
        return [(layer, x1 - half, low, x1 + half, high)]
    return [tuple(element[2:])]


def layers_of(element):
    if element[0] == "via":
        return set(VIA_LAYERS[element[2]])
    return {element[2]}


def is_held(element):
    return bool(layers_of(element) & set(HELD_LAYERS))


def touches(first, second):
    layer, ax1, ay1, ax2, ay2 = first
    other, bx1, by1, bx2, by2 = second
    return layer == other and ax1 <= bx2 and bx1 <= ax2 and ay1 <= by2 and by1 <= ay2


def pin_boxes(iterm):
    """The pin's box on Metal1, where every standard cell of the kit has its pins."""
    box = iterm.getBBox()
    return [("Metal1", box.xMin(), box.yMin(), box.xMax(), box.yMax())]


def prune(block, found, lost_pins, kept_pins):
    """Indices of the elements of the branches that led to lost pins only:
    those on a lost pin, then every element next to a removed one that
    touches no kept pin and has at most one remaining neighbour."""
    shapes = [boxes(block, element) for element in found]
    lost = [box for iterm in lost_pins for box in pin_boxes(iterm)]
    kept = [box for iterm in kept_pins for box in pin_boxes(iterm)]

    def meets(index, targets):
        return any(touches(a, b) for a in shapes[index] for b in targets)

    neighbours = [set() for _ in found]
    for i in range(len(found)):
        for j in range(i + 1, len(found)):
            if any(touches(a, b) for a in shapes[i] for b in shapes[j]):
                neighbours[i].add(j)
                neighbours[j].add(i)
    removed = {i for i in range(len(found)) if meets(i, lost) and not meets(i, kept)}
    changed = True
    while changed:
        changed = False
        for i in range(len(found)):
            if i in removed or not (neighbours[i] & removed) or meets(i, kept):
                continue
            if len(neighbours[i] - removed) <= 1:
                removed.add(i)
                changed = True
    return sorted(removed)


def encode(block, net, found):
    """Writes the net's wire again from elements, one path each."""
    tech = block.getDataBase().getTech()
    wire = net.getWire()
    if wire is None:
        wire = odb.dbWire.create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    for element in found:
        kind = element[0]
        if kind == "seg":
            _, wire_type, layer, x1, y1, e1, x2, y2, e2 = element
            encoder.newPath(tech.findLayer(layer), wire_type)
            for x, y, ext in ((x1, y1, e1), (x2, y2, e2)):
                if ext is None:
                    encoder.addPoint(x, y)
                else:
                    encoder.addPoint(x, y, ext, 0)
        elif kind == "via":
            _, wire_type, name, x, y = element
            via = tech.findVia(name)
            block_via = None if via is not None else block.findVia(name)
            bottom = (via or block_via).getBottomLayer()
            encoder.newPath(bottom, wire_type)
            encoder.addPoint(x, y)
            if via is not None:
                encoder.addTechVia(via)
            else:
                encoder.addVia(block_via)
        else:
            _, wire_type, layer, x1, y1, x2, y2 = element
            encoder.newPath(tech.findLayer(layer), wire_type)
            encoder.addPoint(x1, y1)
            encoder.addRect(0, 0, x2 - x1, y2 - y1)
    encoder.end()
    return wire


def held_elements(found):
    return Counter(element for element in found if is_held(element))
