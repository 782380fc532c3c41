import argparse
import hashlib
import os
import sys

import odb


# openroad -python reports a SystemExit as a traceback, so the script leaves by os._exit.
def fail(message):
    print(f"change wires: {message}", flush=True)
    os._exit(1)


def read_block(path):
    database = odb.dbDatabase.create()
    if odb.read_db(database, path) is None:
        fail(f"cannot read {path}")
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        fail(f"{path} holds no block")
    return database, chip.getBlock()


# NET DIGESTS
# A wire is compared by its raw encoding, opcodes and data, which the router and the ECO sessions write. Two wires
# with equal digests have the same points, vias, patches and colours.
def digests(block):
    nets = {}
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        pins = sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())
        pins += sorted(bterm.getName() for bterm in net.getBTerms())
        wire = net.getWire()
        digest = None
        if wire is not None:
            hasher = hashlib.sha256()
            length = wire.length()
            hasher.update(bytes(wire.getOpcode(index) for index in range(length)))
            hasher.update(",".join(str(wire.getData(index)) for index in range(length)).encode())
            digest = hasher.hexdigest()
        nets[net.getName()] = (tuple(pins), digest)
    return nets


parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True)
parser.add_argument("--new", required=True)
parser.add_argument("--near", required=True, help="routed nets that the change route left ordinary")
parser.add_argument("--record", required=True)
args = parser.parse_args()

try:
    near = {line.strip() for line in open(args.near) if line.strip()}
except OSError as error:
    fail(f"cannot read the near nets: {error}")
base_database, base_block = read_block(args.base)
new_database, new_block = read_block(args.new)
base = digests(base_block)
new = digests(new_block)
if not base or not new:
    fail("a database has no signal nets")
unknown = sorted(near - set(base))
if unknown:
    fail(f"{len(unknown)} near nets are not in the base database, first {unknown[0]}")

# CAUSES
causes = {"pins changed": [], "removed": [], "added": [], "near the change": [], "other": []}
kept = 0
for name in sorted(set(base) | set(new)):
    if name not in new:
        causes["removed"].append(name)
    elif name not in base:
        causes["added"].append(name)
    elif base[name][0] != new[name][0]:
        causes["pins changed"].append(name)
    elif base[name][1] == new[name][1]:
        kept += 1
    elif name in near:
        causes["near the change"].append(name)
    else:
        causes["other"].append(name)

# RECORD
changed = sum(len(names) for names in causes.values())
lines = [
    f"base {args.base}",
    f"new {args.new}",
    f"nets in the base {len(base)}, in the new database {len(new)}",
    f"nets whose wire or pins changed {changed}",
]
for cause, names in causes.items():
    lines.append(f"{cause} {len(names)}")
    lines += [f"  {name}" for name in names]
lines.append(f"kept exactly {kept}")
with open(args.record, "w") as stream:
    stream.write("\n".join(lines) + "\n")
for line in lines:
    if not line.startswith("  "):
        print(f"change wires: {line}")
if causes["other"]:
    fail(f"{len(causes['other'])} nets away from the change have another wire, first {causes['other'][0]}")
