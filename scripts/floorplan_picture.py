import argparse
import re
import sys
from collections import Counter, defaultdict

# UNITS
# A unit owns the cells whose names begin with one of its instance paths. The input register goes with the aligner,
# the metric output register with the metric array and the pair pipes with adaptation.
UNITS = [
    ("aligner", "#3b6fb6", ["u_aligner.", "in_valid", "in_sample_"]),
    ("FIRs", "#5fc3e4", ["u_fir_a.", "u_fir_b.", "u_fir_valid_pipe."]),
    ("combiner", "#f2c12e", ["u_combiner."]),
    ("metric array", "#d83c3c", ["u_metric_array.", "bm_metric", "bm_valid"]),
    ("detector (Viterbi)", "#9b59b6", ["u_viterbi."]),
    ("adaptation", "#3fa34d", ["u_adapt.", "u_pair_pipe.", "u_sign_pipe."]),
    ("coefficients", "#f07f1d", ["u_coeff."]),
    ("register ring", "#8c5a3c", ["u_ring_node.", "u_handshake.", "u_regfile.", "u_core_reset.", "u_ring_reset."]),
]
NEUTRAL = ("buffers, taps, fill", "#e4e4e4")
UNASSIGNED = ("unassigned", "#202020")

SRAM_LABELS = [
    (r"u_aligner\.u_line_(\w)\.", "aligner {}"),
    (r"u_coeff\.gen_zone\[(\d+)\]\.", "zone {}"),
    (r"u_adapt\.u_stats\.gen_sram\[(\d+)\]\.", "stats {}"),
    (r"u_adapt\.u_lms\.", "LMS state"),
]

# Scan and clock pins tie the registers of different units together, so the walk ignores them.
SKIPPED_PINS = {"SI", "SE", "CLK", "GCLK"}
FANOUT_LIMIT = 40
DEPTH_LIMIT = 8


def unit_of(name):
    for index, (_, _, prefixes) in enumerate(UNITS):
        if name.startswith(tuple(prefixes)):
            return index
    return None


def read_table(path):
    outline = {}
    insts = {}
    nets = []
    with open(path) as table:
        for line in table:
            fields = line.split()
            if fields[0] == "inst":
                ident, name, master, kind, source = fields[1:6]
                insts[int(ident)] = dict(name=name.replace("\\", ""), master=master, kind=kind, source=source,
                                         box=tuple(int(value) for value in fields[6:10]))
            elif fields[0] == "net":
                if fields[1] == "SIGNAL":
                    nets.append([pin.split(":") for pin in fields[3:]])
            else:
                outline[fields[0]] = tuple(int(value) for value in fields[1:])
    return outline, insts, nets


# CELL CLASSES
# Repair and tree buffers carry the source type TIMING, and the cells that the flow scripts add for clocks and scan
# are named npml_* or scan_*. Tie cells are named after the pin they tie, so they count as their unit's own.
def classify(insts):
    for inst in insts.values():
        unit = unit_of(inst["name"])
        if inst["kind"] == "BLOCK":
            inst["class"] = "sram"
        elif unit is not None:
            inst["class"] = "owned"
        elif (inst["kind"] != "CORE" or inst["source"] in ("TIMING", "DIST")
              or inst["name"].startswith(("npml_", "scan_"))):
            inst["class"] = "neutral"
        else:
            inst["class"] = "gate"
        inst["unit"] = unit


# NETS THROUGH BUFFERS
# A neutral cell with one input and one output joins its two nets, so a gate behind a chain of hold buffers is
# still next to its register.
def merge_nets(insts, nets):
    parent = list(range(len(nets)))

    def find(index):
        while parent[index] != index:
            parent[index] = parent[parent[index]]
            index = parent[index]
        return index

    sides = defaultdict(lambda: {"INPUT": [], "OUTPUT": []})
    for index, pins in enumerate(nets):
        for ident, pin, direction in pins:
            if pin not in SKIPPED_PINS and direction in ("INPUT", "OUTPUT"):
                sides[int(ident)][direction].append(index)
    for ident, side in sides.items():
        if insts[ident]["class"] == "neutral" and len(side["INPUT"]) == 1 and len(side["OUTPUT"]) == 1:
            parent[find(side["INPUT"][0])] = find(side["OUTPUT"][0])

    merged = defaultdict(set)
    for index, pins in enumerate(nets):
        for ident, pin, _ in pins:
            ident = int(ident)
            if pin not in SKIPPED_PINS and insts[ident]["class"] != "neutral":
                merged[find(index)].add(ident)
    return [members for members in merged.values() if len(members) > 1]


# WALK FROM THE REGISTERS
# Breadth-first from every owned cell and SRAM at once. A gate first reached at level d takes the votes of the
# cells of level d - 1 on its nets, each such cell giving its own shares, so a gate goes to the unit of most of its
# nearest registers. Nets with more cells than fanout_limit (resets, enables, broadcast selects) are not walked.
def assign_gates(insts, merged, fanout_limit, depth_limit):
    neighbours = defaultdict(list)
    for members in merged:
        if len(members) <= fanout_limit:
            for ident in members:
                neighbours[ident].append(members)

    assigned = set()
    shares = {}
    frontier = []
    for ident, inst in insts.items():
        if inst["class"] in ("owned", "sram") and inst["unit"] is not None:
            shares[ident] = {inst["unit"]: 1.0}
            frontier.append(ident)

    reached = {}
    for depth in range(1, depth_limit + 1):
        votes = defaultdict(Counter)
        for ident in frontier:
            for members in neighbours[ident]:
                for other in members:
                    if insts[other]["class"] == "gate" and other not in assigned:
                        votes[other].update(shares[ident])
        frontier = list(votes)
        for ident, counts in votes.items():
            total = sum(counts.values())
            shares[ident] = {unit: count / total for unit, count in counts.items()}
            insts[ident]["unit"] = max(counts, key=lambda unit: (counts[unit], -unit))
            assigned.add(ident)
        reached[depth] = len(frontier)
    return reached


# DRAWING
def sram_label(name):
    for pattern, text in SRAM_LABELS:
        match = re.match(pattern, name)
        if match:
            return text.format(*match.groups())
    return name


# The layout viewer's module is loaded only here, so that the unit assignment can be used without it.
def draw(outline, insts, png, width_px, oversampling):
    import klayout.db as db
    import klayout.lay as lay

    micron = outline["dbu"][0]
    layout = db.Layout()
    layout.dbu = 1.0 / micron
    top = layout.create_cell("npml")

    # Layers from the bottom of the stack up
    styles = []

    def layer(colour, frame=None, fill=True, line=1):
        styles.append((colour, frame or colour, fill, line))
        return top.shapes(layout.layer(len(styles), 0))

    neutral = layer(NEUTRAL[1])
    unassigned = layer(UNASSIGNED[1])
    units = [layer(colour) for _, colour, _ in UNITS]
    srams = layer("#ffffff", frame="#000000", line=2)
    outlines = layer("#000000", fill=False, line=2)
    frames = layer("#000000", fill=False)
    texts = layer("#000000")

    # Cells
    for inst in insts.values():
        box = db.Box(*inst["box"])
        if inst["class"] == "sram":
            srams.insert(box)
        elif inst["class"] == "neutral":
            neutral.insert(box)
        elif inst["unit"] is None:
            unassigned.insert(box)
        else:
            units[inst["unit"]].insert(box)

    # Die and core
    die = db.Box(*outline["die"])
    for box in (die, db.Box(*outline["core"])):
        corners = [box.p1, db.Point(box.right, box.bottom), box.p2, db.Point(box.left, box.top), box.p1]
        outlines.insert(db.Path(corners, 0))

    def label(text, x, y, size, rotation=db.Trans.R0, centred=True):
        shape = db.Text(text, db.Trans(rotation, x, y))
        shape.font = 2
        shape.size = int(size * micron)
        shape.halign = db.Text.HAlignCenter if centred else db.Text.HAlignLeft
        shape.valign = db.Text.VAlignCenter
        texts.insert(shape)

    # SRAM names, turned upright in the narrow ones
    for inst in insts.values():
        if inst["class"] == "sram":
            box = db.Box(*inst["box"])
            rotation = db.Trans.R90 if box.width() < 12 * micron else db.Trans.R0
            label(sram_label(inst["name"]), box.center().x, box.center().y, 2.6, rotation)

    # Legend
    entries = [(name, shapes) for (name, _, _), shapes in zip(UNITS, units)]
    entries += [(NEUTRAL[0], neutral), (UNASSIGNED[0], unassigned)]
    columns = 5
    rows = (len(entries) + columns - 1) // columns
    column_width = die.width() // columns
    row_height = int(6 * micron)
    swatch = int(3.5 * micron)
    legend_top = die.bottom - int(4 * micron)
    for index, (name, shapes) in enumerate(entries):
        x = die.left + (index % columns) * column_width
        y = legend_top - (index // columns + 1) * row_height
        shapes.insert(db.Box(x, y, x + swatch, y + swatch))
        frames.insert(db.Box(x, y, x + swatch, y + swatch))
        label(name, x + swatch + int(1.5 * micron), y + swatch // 2, 2.7, centred=False)
    legend_bottom = legend_top - rows * row_height - int(2 * micron)

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-color", "#000000")
    view.set_config("apply-text-trans", "true")
    view.show_layout(layout, False)
    view.max_hier()
    for number, (colour, frame, fill, line) in enumerate(styles, start=1):
        properties = lay.LayerProperties()
        properties.source_layer = number
        properties.source_datatype = 0
        properties.fill_color = int(colour.lstrip("#"), 16)
        properties.frame_color = int(frame.lstrip("#"), 16)
        properties.dither_pattern = 0 if fill else 1
        properties.width = line
        view.insert_layer(view.end_layers(), properties)

    margin = int(2 * micron)
    area = db.Box(die.left - margin, legend_bottom, die.right + margin, die.top + margin).to_dtype(layout.dbu)
    height_px = round(width_px * area.height() / area.width())
    view.save_image_with_options(png, width_px, height_px, 0, oversampling, 0, area, False)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("table")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    parser.add_argument("--oversampling", type=int, default=2)
    parser.add_argument("--fanout-limit", type=int, default=FANOUT_LIMIT)
    parser.add_argument("--depth-limit", type=int, default=DEPTH_LIMIT)
    args = parser.parse_args()

    outline, insts, nets = read_table(args.table)
    classify(insts)
    merged = merge_nets(insts, nets)
    reached = assign_gates(insts, merged, args.fanout_limit, args.depth_limit)

    # Counts
    cells = Counter(inst["unit"] for inst in insts.values() if inst["class"] in ("owned", "gate"))
    owned = Counter(inst["unit"] for inst in insts.values() if inst["class"] == "owned")
    neutral = Counter(inst["source"] if inst["kind"] == "CORE" else inst["kind"]
                      for inst in insts.values() if inst["class"] == "neutral")
    srams = [inst["name"] for inst in insts.values() if inst["class"] == "sram"]
    print("gates reached at each level: " + ", ".join(f"{depth}: {count}" for depth, count in reached.items()))
    print(f"{'unit':20} {'cells':>7} {'owned':>7}")
    for index, (name, _, _) in enumerate(UNITS):
        print(f"{name:20} {cells[index]:7} {owned[index]:7}")
    print(f"{'unassigned':20} {cells[None]:7}")
    print(f"{'neutral':20} {sum(neutral.values()):7}  "
          + ", ".join(f"{kind} {count}" for kind, count in sorted(neutral.items())))
    print(f"{'SRAMs':20} {len(srams):7}")

    # A unit without registers, an SRAM without a label or mostly unassigned gates mean that the instance paths
    # have changed, and no picture is drawn.
    empty = [name for index, (name, _, _) in enumerate(UNITS) if owned[index] == 0]
    unlabelled = [name for name in srams if sram_label(name) == name]
    if empty or unlabelled or cells[None] * 2 > sum(cells.values()):
        sys.exit(f"floorplan picture: units without registers {empty}, SRAMs without a label {unlabelled}, "
                 f"{cells[None]} of {sum(cells.values())} cells unassigned")

    draw(outline, insts, args.png, args.width, args.oversampling)


if __name__ == "__main__":
    main()
