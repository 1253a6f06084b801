"""The changed nets' routing from the scratch session, written into the ECO's database.

Each changed net keeps its start shapes less those cut back, and gains the
new ones. The shapes of every changed net on a held layer are compared
before and after, and the database is written out again as DEF and read
back, so that a difference stops the ECO.
"""

import json
import os
import sys
from collections import Counter

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import odb  # noqa: E402

import eco_wires as wires  # noqa: E402

env = os.environ


def fail(message):
    print(f"[ERROR FLW-0993] {message}")
    sys.exit(1)


db = odb.dbDatabase.create()
odb.read_db(db, env["ECO_SPLICE_DB"])
block = db.getChip().getBlock()
wires.set_vias(block)
with open(env["ECO_SPLICE_ROUTES"]) as handle:
    routes = json.load(handle)
start = wires.read_def_nets(env["ECO_SPLICE_DEF"], set(routes))

expected = {}
for name, entry in routes.items():
    net = wires.find_net(block, name)
    if net is None:
        fail(f"Changed net {name} is not in the database.")
    old = start.get(name, [])
    cut = Counter(tuple(element) for element in entry["remove"])
    final = []
    for element in old:
        if cut[element] > 0:
            cut[element] -= 1
        else:
            final.append(element)
    if sum(cut.values()) > 0:
        fail(f"Net {name}: {sum(cut.values())} shapes to cut are not in its start routing.")
    final += [tuple(element) for element in entry["add"]]
    if wires.held_elements(old) != wires.held_elements(final):
        fail(f"Net {name} changes shapes on a held layer.")
    if net.getWire() is not None:
        odb.dbWire.destroy(net.getWire())
    if final:
        wires.encode(block, net, final)
    expected[name] = Counter(final)

check = env["ECO_SPLICE_OUT"] + ".check.def"
odb.write_def(block, check)
written = wires.read_def_nets(check, set(routes))
for name, shapes in expected.items():
    if Counter(written.get(name, [])) != shapes:
        fail(f"Net {name} reads back different from its spliced routing.")
os.remove(check)
odb.write_db(db, env["ECO_SPLICE_OUT"])
counts = Counter(entry["mode"] for entry in routes.values())
print(f"[INFO FLW-0994] ECO routing spliced: {len(routes)} nets "
      f"({counts['full']} whole, {counts['partial']} joined, {counts['prune']} cut back), "
      f"{sum(len(entry['add']) for entry in routes.values())} shapes added, "
      f"{sum(len(entry['remove']) for entry in routes.values())} removed.")
