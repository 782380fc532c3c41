import sys

import odb

base_path, new_path, moved_path, near_path = sys.argv[1:5]
near = {line.strip() for line in open(near_path) if line.strip()}
base_database = odb.dbDatabase.create()
odb.read_db(base_database, base_path)
base_block = base_database.getChip().getBlock()
database = odb.dbDatabase.create()
odb.read_db(database, new_path)
block = database.getChip().getBlock()


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def pins(net):
    return sorted(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}" for iterm in net.getITerms())


# UNTOUCHED NET
# The first net by name that the change left exactly as it was, with a wire of plain paths, points and kit vias,
# which the encoder can write again point by point.
decoder = odb.dbWireDecoder()
plain = {odb.dbWireDecoder.PATH, odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT, odb.dbWireDecoder.TECH_VIA}
chosen = None
for net in sorted(block.getNets(), key=lambda net: net.getName()):
    if net.isSpecial() or net.getSigType() in ("POWER", "GROUND") or net.getName() in near:
        continue
    wire = net.getWire()
    base_net = base_block.findNet(net.getName())
    if wire is None or base_net is None or base_net.getWire() is None:
        continue
    if pins(net) != pins(base_net) or raw(wire) != raw(base_net.getWire()):
        continue
    steps = []
    decoder.begin(wire)
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode not in plain:
            steps = None
            break
        if opcode == odb.dbWireDecoder.PATH:
            steps.append(("path", decoder.getLayer(), decoder.getWireType()))
        elif opcode == odb.dbWireDecoder.POINT:
            steps.append(("point", decoder.getPoint()))
        elif opcode == odb.dbWireDecoder.POINT_EXT:
            steps.append(("point_ext", decoder.getPoint_ext()))
        else:
            steps.append(("via", decoder.getTechVia()))
    if steps:
        chosen = net
        break
if chosen is None:
    print("wire moved: no untouched net with a plain wire")
    sys.exit(1)

# MOVE
# Every point of the wire moves by one pitch of its first layer, across the layer's direction.
pitch = steps[0][1].getPitch()
horizontal = steps[0][1].getDirection() == "HORIZONTAL"
shift_x, shift_y = (0, pitch) if horizontal else (pitch, 0)
odb.dbWire.destroy(chosen.getWire())
encoder = odb.dbWireEncoder()
encoder.begin(odb.dbWire.create(chosen))
for step in steps:
    if step[0] == "path":
        encoder.newPath(step[1], step[2])
    elif step[0] == "point":
        encoder.addPoint(step[1][0] + shift_x, step[1][1] + shift_y)
    elif step[0] == "point_ext":
        encoder.addPoint(step[1][0] + shift_x, step[1][1] + shift_y, step[1][2])
    else:
        encoder.addTechVia(step[1])
encoder.end()
odb.write_db(database, moved_path)
print(f"wire moved: {chosen.getName()} by {shift_x} {shift_y}")
