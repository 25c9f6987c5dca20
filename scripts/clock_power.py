# Clock tree and spare cell power

import csv
import os
import re
import sys

import odb


def say(text):
    print(f"Clock power: {text}", flush=True)


# Read the clock tree's cells from the layout
# A clock tree cell drives a clock net: every buffer and gate of the tree.
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["ODB"])
block = db.getChip().getBlock()
tree = set()
for net in block.getNets():
    if net.getSigType() != "CLOCK":
        continue
    for term in net.getITerms():
        if term.isOutputSignal():
            tree.add(term.getInst().getName().replace("\\", ""))
if not tree:
    sys.exit("Clock power: no clock net in the layout")
say(f"{len(tree)} clock tree cells in {os.environ['ODB']}")

# Sum sign-off's power by instance
path = os.path.join(os.environ["SIGNOFF_OUT"], "power", "instances.tsv")
if not os.path.exists(path):
    sys.exit(f"Clock power: no {path}")
spare = re.compile(r"^spare_g\d+_")
totals = {"all": 0.0, "tree": 0.0, "spare": 0.0}
found = set()
with open(path) as table:
    for row in csv.DictReader(table, delimiter="\t"):
        power = float(row["total_w"])
        name = row["instance"].replace("\\", "")
        totals["all"] += power
        if name in tree:
            totals["tree"] += power
            found.add(name)
        if spare.match(name):
            totals["spare"] += power
missing = len(tree) - len(found)
if missing:
    sys.exit(f"Clock power: {missing} clock tree cells have no row in {path}")
say(f"total {totals['all'] * 1e3:.2f} mW from {path}")
say(f"clock tree cells {totals['tree'] * 1e3:.2f} mW ({100 * totals['tree'] / totals['all']:.1f}%), "
    f"their internal, switching and leakage power with the clock wires and pins they drive")
say(f"spare and tie cells {totals['spare'] * 1e3:.3f} mW ({100 * totals['spare'] / totals['all']:.2f}%)")
say("PASS")
