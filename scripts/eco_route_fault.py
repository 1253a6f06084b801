"""Planted fault for the metal-only ECO's router: a load pin leaves a net whose
branch to it runs on Metal5, so cutting the branch back would change a held
layer and flow/eco_route.py must stop (FLW-0990).

Run in openroad -python with FAULT_DEF (a routed DEF), FAULT_DIR, and the
LEF variables of the flow. Writes FAULT_DIR/fault.def and fault_changes.txt.
"""

import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))

from openroad import Design, Tech  # noqa: E402

import eco_wires as wires  # noqa: E402

env = os.environ
tech = Tech()
for lef in [env["TECH_LEF"], env["SC_LEF"]] + env.get("ADDITIONAL_LEFS", "").split():
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["FAULT_DEF"])
block = design.getBlock()
wires.set_vias(block)
routing = wires.read_def_nets(env["FAULT_DEF"])

chosen = None
for name, found in sorted(routing.items()):
    if not any(wires.is_held(element) for element in found) or len(found) > 60:
        continue
    net = wires.find_net(block, name)
    if net is None or net.getSigType() != "SIGNAL":
        continue
    loads = [iterm for iterm in net.getITerms() if iterm.isInputSignal()]
    for load in loads:
        kept = [iterm for iterm in net.getITerms() if iterm != load]
        cut = wires.prune(block, found, [load], kept)
        if any(wires.is_held(found[index]) for index in cut):
            chosen = (net, load)
            break
    if chosen:
        break
if chosen is None:
    print("no net whose cut-back reaches a held layer")
    sys.exit(1)

net, load = chosen
inst, pin = load.getInst().getName(), load.getMTerm().getName()
load.disconnect()
design.evalTclString(f"write_def {env['FAULT_DIR']}/fault.def")
with open(f"{env['FAULT_DIR']}/fault_changes.txt", "w") as handle:
    handle.write(f"net {net.getName()}\nlost {inst} {pin}\n")
print(f"planted: {inst}/{pin} leaves {net.getName()}, whose branch to it runs on a held layer")
