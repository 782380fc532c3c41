#!/usr/bin/env python3
import argparse
import gzip
import hashlib
import os
import random
import re
import subprocess
import sys

# LIBERTY FUNCTIONS
# The kit's flip-flops take their clock on this pin
CLOCK_PIN = "CLK"

CELL = re.compile(r"^\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)")
PIN = re.compile(r"^\s*(?:pin|bus)\s*\(\s*\"?([\w]+)\"?\s*\)")
DIRECTION = re.compile(r"^\s*direction\s*:\s*\"?(\w+)\"?")
FUNCTION = re.compile(r"^\s*function\s*:\s*\"([^\"]*)\"")
SEQUENTIAL = re.compile(r"^\s*(ff|latch|clock_gating_integrated_cell|statetable)\b")


def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open_text(path) as stream:
            for line in stream:
                match = CELL.match(line)
                if match:
                    cell = cells.setdefault(match.group(1), {"inputs": [], "outputs": {}, "sequential": False})
                    pin = None
                    continue
                if cell is None:
                    continue
                if SEQUENTIAL.match(line):
                    cell["sequential"] = True
                match = PIN.match(line)
                if match:
                    pin = match.group(1)
                    continue
                match = DIRECTION.match(line)
                if match and pin:
                    if match.group(1) == "input" and pin not in cell["inputs"]:
                        cell["inputs"].append(pin)
                    elif match.group(1) == "output":
                        cell["outputs"].setdefault(pin, None)
                    continue
                match = FUNCTION.match(line)
                if match and pin:
                    cell["outputs"][pin] = match.group(1)
    return cells


def compile_function(text):
    """Turn a Liberty function into Python over bit vectors: ! and ' invert, * & and juxtaposition are AND,
    + | OR, ^ XOR."""
    tokens = re.findall(r"[A-Za-z_]\w*|[01]|[!'*&+|^()]", text)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        token = take()
        if token == "!":
            return f"(~{primary()})"
        if token == "(":
            inner = disjunction()
            if take() != ")":
                raise ValueError(f"unbalanced function {text}")
            term = f"({inner})"
        elif token in ("0", "1"):
            term = "0" if token == "0" else "M"
        else:
            term = f"v[{token!r}]"
        while peek() == "'":
            take()
            term = f"(~{term})"
        return term

    def conjunction():
        term = primary()
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            term = f"({term} & {primary()})"
        return term

    def exclusive():
        term = conjunction()
        while peek() == "^":
            take()
            term = f"({term} ^ {conjunction()})"
        return term

    def disjunction():
        term = exclusive()
        while peek() in ("+", "|"):
            take()
            term = f"({term} | {exclusive()})"
        return term

    expression = disjunction()
    if position != len(tokens):
        raise ValueError(f"unparsed function {text}")
    return eval(f"lambda v, M: ({expression}) & M")


# NETLIST
MODULE = re.compile(r"^\s*module\s+(\S+)")
DECLARATION = re.compile(r"^\s*(input|output|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[\w$]+)\s*;")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;")
INSTANCE_HEAD = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\s*\((.*)\)\s*,?\s*$")
CONSTANT = re.compile(r"^(\d+)'([bh])([0-9a-fA-FxXzZ]+)$")


class Netlist:
    def __init__(self, path):
        self.ranges = {}
        self.ports = {}
        self.assigns = []
        self.instances = {}
        with open(path) as stream:
            lines = stream.read().splitlines()
        index = 0
        while index < len(lines):
            line = lines[index]
            index += 1
            match = DECLARATION.match(line)
            if match:
                kind, high, low, name = match.groups()
                name = unescape(name)
                if high is not None:
                    self.ranges[name] = (int(high), int(low))
                if kind != "wire":
                    self.ports[name] = kind
                continue
            match = ASSIGN.match(line)
            if match:
                self.assigns.append((match.group(1), match.group(2)))
                continue
            match = INSTANCE_HEAD.match(line)
            if match and match.group(1) not in ("module", "assign", "input", "output", "wire"):
                cell, name = match.group(1), unescape(match.group(2))
                pins = {}
                while index < len(lines) and not lines[index].strip().startswith(");"):
                    connection = CONNECTION.match(lines[index])
                    if not connection:
                        sys.exit(f"eco cones: unparsed line {index + 1} of {path}: {lines[index].strip()}")
                    pins[connection.group(1)] = connection.group(2).strip()
                    index += 1
                index += 1
                self.instances[name] = (cell, pins)

    def bits(self, expression):
        """Bit names of a connection, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            result = []
            for part in split_concatenation(expression[1:-1]):
                result.extend(self.bits(part))
            return result
        constant = CONSTANT.match(expression)
        if constant:
            width, base, digits = constant.groups()
            value = int(digits, 2 if base == "b" else 16)
            return ["1'1" if value >> bit & 1 else "1'0" for bit in reversed(range(int(width)))]
        select = re.match(r"^(\\\S+|[\w$.]+)\s*\[(\d+)(?::(\d+))?\]$", expression)
        if select:
            name = unescape(select.group(1))
            high = int(select.group(2))
            low = int(select.group(3)) if select.group(3) is not None else high
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        name = unescape(expression)
        if name in self.ranges:
            high, low = self.ranges[name]
            step = -1 if high >= low else 1
            return [f"{name}[{bit}]" for bit in range(high, low + step, step)]
        return [name]


def unescape(name):
    return name[1:].strip() if name.startswith("\\") else name.strip()


def split_concatenation(text):
    parts = []
    depth = 0
    current = ""
    for character in text:
        if character == "," and depth == 0:
            parts.append(current)
            current = ""
            continue
        depth += character == "{"
        depth -= character == "}"
        current += character
    parts.append(current)
    return [part.strip() for part in parts if part.strip()]


def register_name(instance):
    """Registers keep their RTL name up to the suffix that synthesis adds for the cell kind."""
    return re.sub(r"\$_\w+_$", "", instance)


# GRAPH
class Graph:
    """Drivers of every net bit, leaves named by register, macro pin or input port, and compare points at register
    inputs, clock-gate inputs, macro inputs and output ports."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.alias = {}
        self.driver = {}
        self.leaf = {}
        self.points = {}
        self.point_kind = {}
        for target, source in netlist.assigns:
            for left, right in zip(netlist.bits(target), netlist.bits(source)):
                self.alias[left] = right
        for name, kind in netlist.ports.items():
            if kind == "input":
                for bit in netlist.bits(name):
                    self.leaf[bit] = f"port {bit}"
            else:
                for bit in netlist.bits(name):
                    self.points[f"port {bit}"] = bit
                    self.point_kind[f"port {bit}"] = ("port", bit, None)
        for instance, (cell, pins) in netlist.instances.items():
            library = cells.get(cell)
            if library is None or library["sequential"] or not library["outputs"] \
                    or any(function is None for function in library["outputs"].values()):
                owner = register_name(instance) if library and library["sequential"] else instance
                for pin, expression in pins.items():
                    bits = netlist.bits(expression)
                    is_output = library is not None and pin in library["outputs"]
                    for position, bit in enumerate(bits):
                        label = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - position}]"
                        if is_output or (library is None and self.is_macro_output(cell, pin)):
                            self.leaf[bit] = f"cell {owner} {label}"
                        elif not bit.startswith("1'"):
                            key = f"cell {owner} {label}"
                            self.points[key] = bit
                            self.point_kind[key] = ("cell", instance, pin)
                continue
            for pin, function in library["outputs"].items():
                if pin in pins:
                    bit = netlist.bits(pins[pin])[0]
                    self.driver[bit] = (instance, pin, compile_function(function))

    def rename_owner(self, old, new):
        prefix = f"cell {old} "
        for bit, label in list(self.leaf.items()):
            if label.startswith(prefix):
                self.leaf[bit] = f"cell {new} " + label[len(prefix):]
        for key in [key for key in self.points if key.startswith(prefix)]:
            renamed = f"cell {new} " + key[len(prefix):]
            self.points[renamed] = self.points.pop(key)
            kind, instance, pin = self.point_kind.pop(key)
            self.point_kind[renamed] = (kind, new, pin)

    @staticmethod
    def is_macro_output(cell, pin):
        return cell.startswith("fake") and pin.startswith(("rd_out", "QA", "Q", "DO", "dout"))

    def resolve(self, bit):
        seen = 0
        while bit in self.alias and seen < 1000:
            bit = self.alias[bit]
            seen += 1
        return bit

    def evaluate(self, bit, values, leaf_values, mask, stack):
        bit = self.resolve(bit)
        if bit in values:
            return values[bit]
        if bit == "1'0":
            return 0
        if bit == "1'1":
            return mask
        if bit in self.leaf:
            return leaf_values(self.leaf[bit])
        if bit not in self.driver:
            return leaf_values(f"floating {bit}")
        if bit in stack:
            sys.exit(f"eco cones: combinational loop through {bit}")
        stack.add(bit)
        instance, pin, function = self.driver[bit]
        cell, pins = self.netlist.instances[instance]
        inputs = {}
        for name in self.cells[cell]["inputs"]:
            if name in pins:
                inputs[name] = self.evaluate(self.netlist.bits(pins[name])[0], values, leaf_values, mask, stack)
            else:
                inputs[name] = 0
        stack.discard(bit)
        values[bit] = function(inputs, mask)
        return values[bit]

    def cone(self, bit, gates, leaves):
        bit = self.resolve(bit)
        if bit in self.leaf:
            leaves.add(self.leaf[bit])
            return
        if bit not in self.driver or bit.startswith("1'"):
            return
        instance = self.driver[bit][0]
        if instance in gates:
            return
        gates.add(instance)
        cell, pins = self.netlist.instances[instance]
        for name in self.cells[cell]["inputs"]:
            if name in pins:
                self.cone(self.netlist.bits(pins[name])[0], gates, leaves)


def owner_of(point):
    return point.split(" ")[1] if point.startswith("cell ") else None


def match_anonymous(base, new, width, seed):
    """Registers that synthesis names by number alone are paired by the function of their inputs, and the new
    netlist's are renamed to the base netlist's names."""
    generator = random.Random(seed)
    mask = (1 << width) - 1
    leaf_table = {}

    def leaf_values(name):
        if name not in leaf_table:
            leaf_table[name] = generator.getrandbits(width)
        return leaf_table[name]

    while True:
        base_only = sorted({owner_of(point) for point in set(base.points) - set(new.points)} - {None})
        new_only = sorted({owner_of(point) for point in set(new.points) - set(base.points)} - {None})
        if not base_only or not new_only:
            return
        base_values = {}
        new_values = {}
        signatures = {}
        for owner in base_only:
            key = f"cell {owner} D"
            if key in base.points:
                signature = base.evaluate(base.points[key], base_values, leaf_values, mask, set())
                signatures.setdefault(signature, []).append(owner)
        paired = 0
        for owner in new_only:
            key = f"cell {owner} D"
            if key not in new.points:
                continue
            signature = new.evaluate(new.points[key], new_values, leaf_values, mask, set())
            candidates = signatures.get(signature, [])
            if len(candidates) == 1:
                new.rename_owner(owner, candidates[0])
                signatures[signature] = []
                paired += 1
        if not paired:
            return


# PROOF
def signature(graph, bit, memo):
    """A hash of the cone's structure over the shared leaves: equal hashes mean equal functions."""
    bit = graph.resolve(bit)
    if bit in memo:
        return memo[bit]
    if bit in ("1'0", "1'1"):
        result = bit
    elif bit in graph.leaf:
        result = "leaf " + graph.leaf[bit]
    elif bit not in graph.driver:
        result = "floating " + bit
    else:
        instance, pin, _ = graph.driver[bit]
        cell, pins = graph.netlist.instances[instance]
        parts = [graph.cells[cell]["outputs"][pin]]
        for name in graph.cells[cell]["inputs"]:
            if name in pins:
                parts.append(name + "=" + signature(graph, graph.netlist.bits(pins[name])[0], memo))
        result = hashlib.sha1("|".join(parts).encode()).hexdigest()
    memo[bit] = result
    return result


def blif_name(label):
    return re.sub(r"[^\w\[\].$:]", "@", label)


def write_blif(graph, points, path):
    """The cones of the points as one combinational network: leaves are inputs and points outputs, both named
    alike in the two netlists."""
    lines = []
    inputs = set()
    done = set()
    stack = [graph.resolve(graph.points[point]) for point in points]
    while stack:
        bit = stack.pop()
        if bit in done:
            continue
        done.add(bit)
        net = "n:" + blif_name(bit)
        if bit == "1'0":
            lines.append(f".names {net}")
        elif bit == "1'1":
            lines.append(f".names {net}\n1")
        elif bit in graph.leaf or bit not in graph.driver:
            name = "i:" + blif_name(graph.leaf.get(bit, "floating " + bit))
            inputs.add(name)
            lines.append(f".names {name} {net}\n1 1")
        else:
            instance, pin, function = graph.driver[bit]
            cell, pins = graph.netlist.instances[instance]
            names = [name for name in graph.cells[cell]["inputs"] if name in pins]
            fanins = [graph.resolve(graph.netlist.bits(pins[name])[0]) for name in names]
            stack.extend(fanins)
            rows = []
            for minterm in range(1 << len(names)):
                values = {name: (minterm >> index) & 1 for index, name in enumerate(names)}
                for name in graph.cells[cell]["inputs"]:
                    values.setdefault(name, 0)
                if function(values, 1):
                    rows.append("".join(str((minterm >> index) & 1) for index in range(len(names))) + " 1")
            header = " ".join(["n:" + blif_name(fanin) for fanin in fanins] + [net])
            lines.append(f".names {header}" + "".join("\n" + row for row in rows))
    outputs = []
    for point in points:
        name = "o:" + blif_name(point)
        outputs.append(name)
        lines.append(f".names n:{blif_name(graph.resolve(graph.points[point]))} {name}\n1 1")
    with open(path, "w") as stream:
        stream.write(".model cones\n")
        stream.write(".inputs " + " ".join(sorted(inputs)) + "\n")
        stream.write(".outputs " + " ".join(outputs) + "\n")
        stream.write("\n".join(lines) + "\n.end\n")
    return inputs


def prove(base, new, points, work, abc):
    """Outputs that ABC's combinational check finds different, one a run, until the rest are proved equal. Both
    networks get the union of the inputs, so that a leaf that one cone has lost still lines up."""
    changed = []
    remaining = list(points)
    while remaining:
        base_inputs = write_blif(base, remaining, f"{work}/base.blif")
        new_inputs = write_blif(new, remaining, f"{work}/new.blif")
        for path, missing in ((f"{work}/base.blif", new_inputs - base_inputs),
                              (f"{work}/new.blif", base_inputs - new_inputs)):
            if missing:
                text = open(path).read().replace(".inputs ", ".inputs " + " ".join(sorted(missing)) + " ", 1)
                open(path, "w").write(text)
        result = subprocess.run([abc, "-c", f"cec -C 100000 -T 600 {work}/base.blif {work}/new.blif"],
                                capture_output=True, text=True)
        log = result.stdout + result.stderr
        if "Networks are equivalent" in log:
            return changed
        failing = re.search(r"[Oo]utput\s+\d*\s*\(?o:(\S+?)\)?\s", log)
        if not failing:
            sys.exit("eco cones: ABC neither proved the cones equal nor named a failing output:\n" + log[-2000:])
        name = failing.group(1).rstrip(":),.")
        point = next((point for point in remaining if blif_name(point) == name), None)
        if point is None:
            sys.exit(f"eco cones: ABC named an unknown output {name}")
        changed.append(point)
        remaining.remove(point)
    return changed


def compare(base, new, rounds, width, seed):
    generator = random.Random(seed)
    mask = (1 << width) - 1
    changed = set()
    common = sorted(set(base.points) & set(new.points))
    for _ in range(rounds):
        leaf_table = {}

        def leaf_values(name):
            if name not in leaf_table:
                leaf_table[name] = generator.getrandbits(width)
            return leaf_table[name]

        base_values = {}
        new_values = {}
        for point in common:
            if point in changed:
                continue
            before = base.evaluate(base.points[point], base_values, leaf_values, mask, set())
            after = new.evaluate(new.points[point], new_values, leaf_values, mask, set())
            if before != after:
                changed.add(point)
    return sorted(changed), common


# PATCH
def tcl_quote(name):
    return "{" + name + "}"


def clock_buddy(new, instance, common_owners):
    """A register of the base netlist on the same clock net as a new register, the one whose name shares the longest
    start with it, so that the new register joins the same leaf of the built tree."""
    clock = new.resolve(new.netlist.bits(new.netlist.instances[instance][1][CLOCK_PIN])[0])
    best = None
    for other, (cell, pins) in new.netlist.instances.items():
        owner = register_name(other)
        if owner not in common_owners or CLOCK_PIN not in pins:
            continue
        if new.resolve(new.netlist.bits(pins[CLOCK_PIN])[0]) != clock:
            continue
        shared = len(os.path.commonprefix([owner, register_name(instance)]))
        if best is None or shared > best[0] or (shared == best[0] and owner < best[1]):
            best = (shared, owner)
    if best is None:
        sys.exit(f"eco cones: no register of the base netlist shares the clock of the new register {instance}")
    return best[1]


def write_patch(new, points, path, prefix, new_registers=(), common_owners=()):
    """Tcl that builds the new cones of the changed points in the routed database. Leaves are found there by the
    same register, macro pin or port, and each changed point's pin is moved to its new cone. A register that only
    the new netlist has is made first, with its outputs on nets of their own and its clock on the net of a
    register beside it, and its other inputs are then connected like changed points."""
    gates = set()
    leaves = set()
    for point in points:
        new.cone(new.points[point], gates, leaves)
    net_names = {}
    lines = []
    buddies = {}

    for number, instance in enumerate(new_registers):
        cell, pins = new.netlist.instances[instance]
        buddy = clock_buddy(new, instance, common_owners)
        buddies[instance] = buddy
        lines.append(f"set eco_inst [npml_eco_new_register {tcl_quote(instance)} {cell}]")
        lines.append(f"npml_eco_connect $eco_inst {CLOCK_PIN} [npml_eco_clock_net {tcl_quote(buddy)} {CLOCK_PIN}]")
        for pin in sorted(new.cells[cell]["outputs"]):
            if pin in pins:
                lines.append(f"npml_eco_connect $eco_inst {pin} [npml_eco_new_net {prefix}_register_{number}_{pin}]")

    def net_for(bit):
        bit = new.resolve(bit)
        if bit in net_names:
            return net_names[bit]
        if bit in ("1'0", "1'1"):
            sys.exit(f"eco cones: constant {bit} on a cone input, which needs a tie cell")
        if bit in new.leaf:
            name = f"[npml_eco_leaf_net {tcl_quote(new.leaf[bit])}]"
        else:
            name = f"$eco_net({len(net_names)})"
            lines.append(f"set eco_net({len(net_names)}) [npml_eco_new_net {prefix}_net_{len(net_names)}]")
        net_names[bit] = name
        return name

    ordered = sorted(gates)
    for number, instance in enumerate(ordered):
        cell, pins = new.netlist.instances[instance]
        lines.append(f"set eco_inst [npml_eco_new_inst {prefix}_{number} {cell} {tcl_quote(instance)}]")
        for pin, expression in sorted(pins.items()):
            lines.append(f"npml_eco_connect $eco_inst {pin} {net_for(new.netlist.bits(expression)[0])}")
    for point in points:
        kind, owner, pin = new.point_kind[point]
        if kind == "port":
            lines.append(f"npml_eco_move_port {tcl_quote(owner)} {net_for(new.points[point])}")
        elif owner in new_registers:
            lines.append(f"npml_eco_connect [npml_eco_find_inst {tcl_quote(register_name(owner))}] {pin} "
                         f"{net_for(new.points[point])}")
        else:
            lines.append(f"npml_eco_move_pin {tcl_quote(register_name(owner))} {pin} {net_for(new.points[point])}")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    return ordered, leaves, buddies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--base", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--rounds", type=int, default=4)
    parser.add_argument("--work", required=True)
    parser.add_argument("--abc", default="yosys-abc")
    parser.add_argument("--prefix", default="eco")
    arguments = parser.parse_args()

    cells = read_liberty(arguments.liberty)
    base = Graph(Netlist(arguments.base), cells)
    new = Graph(Netlist(arguments.new), cells)

    # Registers that synthesis makes from an array can come out under other indices when anything else in the
    # design changes. Where an array's names differ between the netlists, all its registers are paired by function,
    # as registers named by number are, and then take the base netlist's names.
    def owners(graph):
        groups = {}
        for point in graph.points:
            owner = owner_of(point)
            if owner is not None:
                groups.setdefault(re.sub(r"\[\d+\]", "[]", owner), set()).add(owner)
        return groups

    base_groups = owners(base)
    new_groups = owners(new)
    renamed = [group for group in sorted(set(base_groups) & set(new_groups)) if base_groups[group] != new_groups[group]]
    for group in renamed:
        for owner in base_groups[group]:
            base.rename_owner(owner, owner + "#base")
        for owner in new_groups[group]:
            new.rename_owner(owner, owner + "#new")
    match_anonymous(base, new, 256, 2)
    for group in renamed:
        for owner in base_groups[group]:
            base.rename_owner(owner + "#base", owner)
            if any(key.startswith(f"cell {owner}#base ") for key in new.points):
                new.rename_owner(owner + "#base", owner)
        print(f"eco cones: array {group} named differently, {len(base_groups[group])} and {len(new_groups[group])} "
              f"registers paired by function")
    only_base = sorted(set(base.points) - set(new.points))
    only_new = sorted(set(new.points) - set(base.points))

    # New registers are added whole. Any other difference in registers, macros or ports stops the stage.
    new_registers = set()
    for point in only_new:
        kind, instance, pin = new.point_kind[point]
        cell = new.netlist.instances[instance][0] if kind == "cell" else None
        library = cells.get(cell)
        if library and library["sequential"] and not cell.startswith("ICG") and CLOCK_PIN in library["inputs"] \
                and not any(key.startswith(f"cell {register_name(instance)} ") for key in base.points):
            new_registers.add(instance)
        else:
            print(f"eco cones: only in the new netlist: {point}")
            only_base.append(point)
    for point in only_base:
        if point in base.points:
            print(f"eco cones: only in the base netlist: {point}")
    if only_base:
        sys.exit("eco cones: the two netlists do not have the same registers, macros and ports, apart from new registers")
    new_registers = sorted(new_registers)
    new_register_points = [point for point in only_new if new.point_kind[point][1] in new_registers
                           and new.point_kind[point][2] != CLOCK_PIN]
    common_owners = {register_name(new.point_kind[point][1]) for point in set(base.points) & set(new.points)
                     if new.point_kind[point][0] == "cell"}

    # Random patterns find most changed points, equal structure proves most of the others, and ABC proves the rest.
    simulated, common = compare(base, new, arguments.rounds, 256, 1)
    base_memo = {}
    new_memo = {}
    unproved = [point for point in common if point not in simulated
                and signature(base, base.points[point], base_memo) != signature(new, new.points[point], new_memo)]
    proved_changed = prove(base, new, unproved, arguments.work, arguments.abc)
    changed = sorted(set(simulated) | set(proved_changed))
    gates, leaves, buddies = write_patch(new, changed + new_register_points, arguments.patch, arguments.prefix,
                                         new_registers, common_owners)
    with open(arguments.report, "w") as stream:
        stream.write(f"new registers: {len(new_registers)}\n")
        for instance in new_registers:
            stream.write(f"  {instance} {new.netlist.instances[instance][0]}, clock as {buddies[instance]}\n")
        stream.write(f"compare points: {len(common)}\n")
        stream.write(f"changed on random patterns: {len(simulated)}\n")
        stream.write(f"proved by ABC (different structure, equal on random patterns): {len(unproved)}\n")
        stream.write(f"changed by ABC: {len(proved_changed)}\n")
        stream.write(f"changed points: {len(changed)}\n")
        for point in changed:
            stream.write(f"  {point}\n")
        stream.write(f"new gates: {len(gates)}\n")
        stream.write(f"cone leaves: {len(leaves)}\n")
        for leaf in sorted(leaves):
            stream.write(f"  {leaf}\n")
    print(f"eco cones: {len(changed)} of {len(common)} points changed, {len(new_registers)} new registers, "
          f"{len(gates)} new gates, {len(leaves)} leaves")


if __name__ == "__main__":
    main()
