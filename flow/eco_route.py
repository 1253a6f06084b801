"""Routing of a metal-only ECO's changed nets, in a scratch session from the DEF.

Every other net is made special with its shapes near the change as fixed
wires, so that the router moves none of them. A new net is routed whole on
the ECO's layers. A changed net keeps its wires: branches that led only to
pins it lost are cut back, and the pins it gained are routed to its kept pin
nearest them, so that a clock leaf or a long start net keeps its routing and
its delay.
"""

import json
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402
from openroad import Design, Tech  # noqa: E402

import eco_wires as wires  # noqa: E402

env = os.environ
work = env["ECO_ROUTE_DIR"]
bottom_layer, top_layer = env.get("ECO_ROUTE_LAYERS", "Metal1 Metal4").split()
margin = int(float(env.get("ECO_ROUTE_WINDOW", "100")) * 1000)

tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["ECO_ROUTE_DEF"])
block = design.getBlock()
wires.set_vias(block)
routing = wires.read_def_nets(env["ECO_ROUTE_DEF"])


def fail(message):
    print(f"[ERROR FLW-0990] {message}")
    sys.exit(1)


# Changed nets
changes = {}
current = None
with open(env["ECO_ROUTE_CHANGES"]) as handle:
    for line in handle:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "net":
            current = changes.setdefault(fields[1], {"lost": [], "added": []})
        else:
            current[fields[0]].append((fields[1], fields[2]))


def iterm_of(inst_name, pin):
    inst = None
    for name in (inst_name, inst_name.replace("\\", ""), re.sub(r"(?<!\\)([\[\]])", r"\\\1", inst_name)):
        inst = inst or block.findInst(name)
    if inst is None:
        fail(f"Instance {inst_name} of the change is not in the DEF.")
    return inst.findITerm(pin)


def centre(iterm):
    box = iterm.getInst().getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


plan = {}
windows = []
for name, change in sorted(changes.items()):
    net = wires.find_net(block, name)
    if net is None:
        fail(f"Changed net {name} is not in the DEF.")
    found = routing.get(name, [])
    added = [iterm_of(*pin) for pin in change["added"]]
    lost = [iterm_of(*pin) for pin in change["lost"]]
    pins = [iterm for iterm in net.getITerms()]
    if not any(wires.is_held(element) for element in found):
        plan[name] = {"mode": "full", "remove": found}
        route_pins = pins
    else:
        kept_pins = [iterm for iterm in pins if iterm not in added]
        removed = wires.prune(block, found, lost, kept_pins) if lost else []
        cut = [found[index] for index in removed]
        if any(wires.is_held(element) for element in cut):
            fail(f"Net {name} would lose shapes on a held layer where it leaves {change['lost']}.")
        if added and not kept_pins and not net.getBTerms():
            fail(f"Net {name} keeps no pin to join its new pins to.")
        plan[name] = {"mode": "partial" if added else "prune", "remove": cut}
        route_pins = added
        if added:
            # The new pins join the kept wire at its segment on Metal2 to
            # Metal4 nearest them, which becomes a pin of the net in the
            # scratch session
            points = [centre(iterm) for iterm in added]
            x = sum(point[0] for point in points) // len(points)
            y = sum(point[1] for point in points) // len(points)
            kept = [element for index, element in enumerate(found) if index not in set(removed)]
            segments = [element for element in kept
                        if element[0] == "seg" and element[2] in ("Metal2", "Metal3", "Metal4")]
            if not segments:
                fail(f"Net {name} keeps no segment on Metal2 to Metal4 to join its new pins to.")

            def segment_distance(element):
                layer, x1, y1, x2, y2 = wires.boxes(block, element)[0]
                return max(x1 - x, 0, x - x2) + max(y1 - y, 0, y - y2)

            plan[name]["anchor"] = min(segments, key=segment_distance)
            plan[name]["kept"] = kept
    plan[name]["pins"] = [f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in route_pins]
    if plan[name]["mode"] != "prune":
        points = [centre(iterm) for iterm in route_pins]
        if "anchor" in plan[name]:
            layer, x1, y1, x2, y2 = wires.boxes(block, plan[name]["anchor"])[0]
            points.append(((x1 + x2) // 2, (y1 + y2) // 2))
        windows.append((min(p[0] for p in points) - margin, min(p[1] for p in points) - margin,
                        max(p[0] for p in points) + margin, max(p[1] for p in points) + margin))


def in_window(element):
    for layer, x1, y1, x2, y2 in wires.boxes(block, element):
        for wx1, wy1, wx2, wy2 in windows:
            if x1 <= wx2 and wx1 <= x2 and y1 <= wy2 and wy1 <= y2:
                return True
    return False


def add_fixed(net, found):
    swire = odb.dbSWire.create(net, "FIXED")
    for element in found:
        if element[0] == "via":
            via = block.getDataBase().getTech().findVia(element[2]) or block.findVia(element[2])
            odb.dbSBox.create(swire, via, element[3], element[4], "NONE")
        else:
            layer, x1, y1, x2, y2 = wires.boxes(block, element)[0]
            odb.dbSBox.create(swire, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2, "NONE")


# Held nets: fixed shapes near the change, nothing to route
held_shapes = 0
for net in block.getNets():
    name = net.getName()
    key = name if name in routing or name in plan else None
    if key in plan and plan[key]["mode"] != "prune":
        continue
    if net.isSpecial():
        continue
    found = routing.get(key, []) if key else []
    if key in plan:
        cut = Counter(plan[key]["remove"])
        kept = []
        for element in found:
            if cut[element] > 0:
                cut[element] -= 1
            else:
                kept.append(element)
        found = kept
    near = [element for element in found if in_window(element)]
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if near:
        add_fixed(net, near)
        held_shapes += len(near)
    net.setSpecial()

# Changed nets: their pins to route. The kept shapes of a joined net go onto
# a special net of their own, less the segment that it joins at, which is
# the net's pin here.
held_copies = 0
copy_of = {}
for name, entry in plan.items():
    if entry["mode"] == "prune":
        continue
    net = wires.find_net(block, name)
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if entry["mode"] == "partial":
        copy = odb.dbNet.create(block, f"eco_held_copy_{held_copies}")
        copy_of[copy.getName()] = name
        copy.setSpecial()
        add_fixed(copy, [element for element in entry["kept"] if element != entry["anchor"]])
        keep = set(entry["pins"])
        for iterm in list(net.getITerms()):
            if f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" not in keep:
                iterm.disconnect()
        for bterm in list(net.getBTerms()):
            bterm.disconnect()
        layer, x1, y1, x2, y2 = wires.boxes(block, entry["anchor"])[0]
        bterm = odb.dbBTerm.create(net, f"eco_anchor_{held_copies}")
        bpin = odb.dbBPin.create(bterm)
        odb.dbBox.create(bpin, block.getDataBase().getTech().findLayer(layer), x1, y1, x2, y2)
        bpin.setPlacementStatus("FIRM")
        held_copies += 1

routed = [name for name, entry in plan.items() if entry["mode"] != "prune"]
print(f"[INFO FLW-0991] ECO routing: {len(routed)} nets to route "
      f"({sum(1 for entry in plan.values() if entry['mode'] == 'full')} whole, "
      f"{sum(1 for entry in plan.values() if entry['mode'] == 'partial')} joined to kept shapes), "
      f"{sum(1 for entry in plan.values() if entry['mode'] == 'prune')} cut back only; "
      f"{held_shapes} fixed shapes of other nets near the change.")

threads = env.get("ECO_ROUTE_THREADS", "4")
# Antennas: jumpers within the allowed layers only, since no diode may be
# placed; a violation left stops the change
if routed:
    design.evalTclString(f"set_thread_count {threads}")
    design.evalTclString(f"set_routing_layers -signal {bottom_layer}-{top_layer}")
    design.evalTclString("global_route -verbose")
    design.evalTclString("repair_antennas -jumper_only")
    if os.path.exists(f"{work}/eco_route_drc.rpt"):
        os.remove(f"{work}/eco_route_drc.rpt")
    design.evalTclString(f"detailed_route -output_drc {work}/eco_route_drc.rpt -verbose 1 "
                         f"-droute_end_iter {env.get('ECO_ROUTE_END_ITER', '10')}")
    if not os.path.exists(f"{work}/eco_route_drc.rpt"):
        fail("Detailed routing wrote no DRC report.")
    with open(f"{work}/eco_route_drc.rpt") as handle:
        report = handle.read()
    # A joined net meets its own kept shapes, which its copy holds here: no
    # violation in the database, where both are the one net
    markers = 0
    kept_markers = []
    for marker in re.split(r"(?=violation type)", report):
        if "violation type" not in marker:
            continue
        sources = re.findall(r"net:(\S+)", marker)
        if len(sources) == 2 and any(copy_of.get(a) == b for a, b in (sources, sources[::-1])):
            continue
        markers += 1
        kept_markers.append(marker)
    report = "".join(kept_markers)
    if markers:
        # Other nets in the way that have no shape on a held layer may move
        # on the ECO's layers: they are named for the next round
        blocking = set()
        held_blocking = set()
        for sources in re.findall(r"srcs: (.*)", report):
            for source in re.findall(r"net:(\S+)", sources):
                if source in plan or source.startswith("eco_held_copy_"):
                    continue
                if any(wires.is_held(element) for element in routing.get(source, [])):
                    held_blocking.add(source)
                else:
                    blocking.add(source)
        if held_blocking:
            print(f"[WARNING FLW-0998] Nets with shapes on a held layer in the way: {' '.join(sorted(held_blocking))}")
        if blocking and "ECO_ROUTE_RELEASE" in env:
            with open(env["ECO_ROUTE_RELEASE"], "w") as handle:
                handle.write("".join(f"net {name}\n" for name in sorted(blocking)))
            print(f"[WARNING FLW-0995] {markers} DRC violations; {len(blocking)} other nets in the way "
                  f"may move on the ECO's layers: {' '.join(sorted(blocking))}")
            sys.exit(2)
        # Violations among the change's own nets alone may clear with more
        # iterations of the router, which the next round gives
        if not held_blocking and "ECO_ROUTE_RELEASE" in env and env.get("ECO_ROUTE_END_ITER", "10") == "10":
            print(f"[WARNING FLW-0995] {markers} DRC violations among the changed nets; "
                  f"the next round gives the router more iterations.")
            sys.exit(4)
        fail(f"Detailed routing of the change left {markers} DRC violations ({work}/eco_route_drc.rpt).")
    violating = []
    for name in routed:
        count = design.evalTclString(f"check_antennas -net {{{name}}}").strip()
        if not count.isdigit():
            fail(f"check_antennas gave no count for {name} ({count!r}).")
        if int(count) > 0:
            violating.append(name)
    if violating:
        # Each net that breaks the rule takes the free spare diode nearest
        # one of its loads, for the next round
        if "ECO_ROUTE_DIODES" not in env:
            fail(f"{len(violating)} changed nets break the antenna rule after jumpers.")
        diodes = []
        for inst in block.getInsts():
            if inst.getMaster().getName() == "sg13g2_antennanp" and inst.getName().startswith("spare_"):
                pin_net = inst.findITerm("A").getNet()
                if pin_net is not None and re.match(r"spare_\d+_tie_net_\d+$", pin_net.getName()):
                    diodes.append(inst)
        lines = []
        for name in violating:
            net = wires.find_net(block, name)
            loads = [centre(iterm) for iterm in net.getITerms() if iterm.isInputSignal()]
            if not diodes or not loads:
                fail(f"Net {name} breaks the antenna rule and no free spare diode is left.")

            def reach(inst):
                box = inst.getBBox()
                x, y = (box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2
                return min(abs(x - lx) + abs(y - ly) for lx, ly in loads)

            diode = min(diodes, key=reach)
            diodes.remove(diode)
            lines.append(f"diode {diode.getName()} {name}\n")
            print(f"[WARNING FLW-0999] {name} breaks the antenna rule after jumpers: spare diode "
                  f"{diode.getName()}, {reach(diode) / 1000:.1f} um from its nearest load.")
        with open(env["ECO_ROUTE_DIODES"], "w") as handle:
            handle.write("".join(lines))
        sys.exit(3)
odb.write_def(block, f"{work}/eco_routed.def")

after = wires.read_def_nets(f"{work}/eco_routed.def", set(routed))
result = {}
for name, entry in plan.items():
    add = after.get(name, []) if entry["mode"] != "prune" else []
    # A tie net whose every load was taken keeps its driver alone, with
    # nothing to route
    terminals = len(entry["pins"]) + (1 if entry.get("anchor") else 0)
    net = wires.find_net(block, name)
    if net is not None and entry["mode"] == "full":
        terminals += len(list(net.getBTerms()))
    if entry["mode"] != "prune" and not add and terminals > 1:
        fail(f"Net {name} has no routing after detailed routing.")
    if any(wires.is_held(element) for element in add):
        fail(f"Net {name} was routed on a held layer.")
    result[name] = {"mode": entry["mode"], "remove": entry["remove"], "add": add,
                    "pins": entry["pins"], "anchor": entry.get("anchor", "")}
with open(env["ECO_ROUTE_OUT"], "w") as handle:
    json.dump(result, handle)
print(f"[INFO FLW-0992] ECO routing written for {len(result)} nets.")
