#!/usr/bin/env python3
"""Masks that a revision changes against its start, from the two routed DEFs.

Compares the placed components (the base layers) and, layer by layer, the
routing shapes of every net and special net. Prints one line per layer and
the list of changed masks; exits 1 when a layer of --held changed or a file
cannot be read.
"""

import argparse
import re
import sys
from collections import Counter, defaultdict

WIRE_TYPES = ("ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD")


def section(text, name):
    start = re.search(rf"^{name} \d+ ;", text, re.M)
    if start is None:
        raise SystemExit(f"mask_diff: no {name} section")
    end = text.find(f"END {name}", start.end())
    return text[start.end():end]


def via_layers(text):
    """Layers of the DEF's own vias, by name (tech vias are named Via<n>_*)."""
    layers = {}
    if re.search(r"^VIAS \d+ ;", text, re.M):
        for block in section(text, "VIAS").split(";"):
            tokens = block.split()
            if len(tokens) > 1 and tokens[0] == "-":
                found = re.findall(r"\+ LAYERS (\S+) (\S+) (\S+)", block)
                if found:
                    layers[tokens[1]] = found[0][1]
    return layers


def cut_of(via, own):
    if via in own:
        return own[via]
    match = re.match(r"(Via\d|TopVia\d)", via)
    if match is None:
        raise SystemExit(f"mask_diff: cannot tell the cut layer of via {via}")
    return match.group(1)


def shapes(text):
    """Counter of (layer, shape) over every net and special net."""
    own = via_layers(text)
    found = defaultdict(Counter)
    for name in ("SPECIALNETS", "NETS"):
        if not re.search(rf"^{name} \d+ ;", text, re.M):
            continue
        for block in section(text, name).split(";\n"):
            tokens = block.split()
            layer = None
            point = None
            index = 0
            while index < len(tokens):
                token = tokens[index]
                if token == "+" and index + 1 < len(tokens) and tokens[index + 1] in ("SHAPE", "STYLE", "MASK"):
                    index += 3
                    continue
                if token in ("+", "NEW") and index + 1 < len(tokens):
                    following = tokens[index + 1]
                    if token == "NEW" or following in WIRE_TYPES:
                        start = index + 1 if token == "NEW" else index + 2
                        layer = tokens[start]
                        width = ""
                        index = start + 1
                        if name == "SPECIALNETS" and index < len(tokens) and tokens[index].isdigit():
                            width = tokens[index]
                            index += 1
                        point = None
                        continue
                    layer = None
                    index += 1
                    continue
                if layer is None:
                    index += 1
                    continue
                if token == "(":
                    close = tokens.index(")", index)
                    values = tokens[index + 1:close]
                    x = point[0] if values[0] == "*" else values[0]
                    y = point[1] if values[1] == "*" else values[1]
                    new_point = (x, y, tuple(values[2:]))
                    if point is not None:
                        found[layer][("wire", width, point, new_point)] += 1
                    point = new_point
                    index = close + 1
                elif token == "RECT":
                    # A patch is kept by its absolute corners, since a wire
                    # written again may give the same patch from another point
                    close = tokens.index(")", index)
                    offsets = [int(value) for value in tokens[index + 2:close]]
                    x, y = int(point[0]), int(point[1])
                    found[layer][("rect", (x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]))] += 1
                    index = close + 1
                elif token in ("MASK", "STYLE", "TAPERRULE", "SHAPE"):
                    index += 2
                elif token in ("TAPER", "VIRTUAL"):
                    index += 1
                elif token in ("DO", "BY", "STEP"):
                    index += 1
                else:
                    found[cut_of(token, own)][("via", token, point)] += 1
                    index += 1
    return found


def components(text):
    placed = Counter()
    for block in section(text, "COMPONENTS").split(";"):
        tokens = block.split()
        if len(tokens) > 2 and tokens[0] == "-":
            placed[" ".join(tokens[1:])] += 1
    return placed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start")
    parser.add_argument("final")
    parser.add_argument("--held", default="", help="layers that must not change, space-separated")
    options = parser.parse_args()
    try:
        texts = [open(path).read() for path in (options.start, options.final)]
    except OSError as error:
        raise SystemExit(f"mask_diff: {error}")

    start_cells, final_cells = (components(text) for text in texts)
    cells_changed = sum(((start_cells - final_cells) + (final_cells - start_cells)).values())
    print(f"base layers: {len(start_cells)} components at the start, {cells_changed} placements differ")

    before, after = (shapes(text) for text in texts)
    changed = []
    for layer in sorted(set(before) | set(after)):
        added = sum((after[layer] - before[layer]).values())
        removed = sum((before[layer] - after[layer]).values())
        print(f"{layer}: {sum(before[layer].values())} shapes at the start, {added} added, {removed} removed")
        if added or removed:
            changed.append(layer)
    if cells_changed:
        changed.insert(0, "base layers")
    print("masks changed: " + (", ".join(changed) if changed else "none"))
    held = set(options.held.split())
    broken = [layer for layer in changed if layer in held or (layer == "base layers" and held)]
    if broken:
        print("FAIL held masks changed: " + ", ".join(broken))
        sys.exit(1)
    print("PASS held masks unchanged" if held else "no held masks given")


if __name__ == "__main__":
    main()
