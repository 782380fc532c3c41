#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import deque

ENABLE_PINS = ("ce_in", "we_in", "ren_in", "wen_in", "wmask_in")
CLOCK_GATE = re.compile(r"ICGx\w*_ASAP7_75t_R$")

# CELL CLASSES
ASYNC_FLOPS = {"$adff", "$adffe", "$aldff", "$aldffe", "$dffsr", "$dffsre", "$adlatch", "$dlatchsr", "$sr"}
ASYNC_GATE_FLOPS = re.compile(r"\$_(DFF_[NP][NP][01]|DFFE_[NP][NP][01][NP]|ALDFF|ALDFFE|DFFSR|DFFSRE|"
                              r"DLATCH_[NP][NP][01]|DLATCHSR|SR)_")
SYNC_FLOPS = {"$dff", "$dffe", "$sdff", "$sdffe", "$sdffce", "$dlatch", "$ff", "$memwr", "$memwr_v2", "$mem",
              "$mem_v2", "$meminit", "$meminit_v2"}
SYNC_GATE_FLOPS = re.compile(r"\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|FF|DLATCH)_")
BITWISE = {"$and", "$or", "$xor", "$xnor", "$not", "$pos", "$bwmux", "$_AND_", "$_OR_", "$_XOR_", "$_XNOR_",
           "$_NOT_", "$_BUF_", "$_NAND_", "$_NOR_", "$_ANDNOT_", "$_ORNOT_", "$_MUX_", "$_NMUX_"}
COMBINATIONAL = BITWISE | {
    "$neg", "$reduce_and", "$reduce_or", "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not",
    "$logic_and", "$logic_or", "$shl", "$shr", "$sshl", "$sshr", "$shift", "$shiftx", "$lt", "$le", "$eq", "$ne",
    "$eqx", "$nex", "$ge", "$gt", "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow",
    "$mux", "$pmux", "$bmux", "$demux", "$tribuf", "$slice", "$concat", "$lut", "$sop", "$alu", "$lcu", "$fa",
    "$macc", "$macc_v2", "$bweqx", "$buf", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_TBUF_"}
SINKS = {"$assert", "$assume", "$cover", "$live", "$fair", "$check", "$print", "$scopeinfo", "$specify2",
         "$specify3", "$specrule", "$initstate", "$anyconst", "$anyseq", "$anyinit", "$allconst", "$allseq"}


class CheckError(Exception):
    pass


def classify(cell, macros):
    kind = cell["type"]
    if kind in ASYNC_FLOPS or ASYNC_GATE_FLOPS.match(kind):
        return "async"
    if kind in SYNC_FLOPS or SYNC_GATE_FLOPS.match(kind):
        return "flop"
    if kind in ("$memrd", "$memrd_v2"):
        # A read port without a clock is a mux over the array's registers.
        return "combinational" if int(cell["parameters"]["CLK_ENABLE"], 2) == 0 else "flop"
    if kind in COMBINATIONAL:
        return "combinational"
    if kind in SINKS:
        return "sink"
    if kind in macros:
        return "memory"
    if CLOCK_GATE.match(kind):
        return "clock gate"
    return None


def direction(cell, port, modules):
    directions = cell.get("port_directions") or {}
    if port in directions:
        return directions[port]
    module = modules.get(cell["type"])
    if module and port in module["ports"]:
        return module["ports"][port]["direction"]
    raise CheckError(f"no direction for port {port} of {cell['type']}")


# Output bits that one input bit of a combinational cell can change. Cells other than bitwise ones and mux data
# inputs are taken as whole, which can only add paths.
def fanout(cell, port, index):
    kind = cell["type"]
    connections = cell["connections"]
    outputs = [name for name in connections if cell["port_directions"].get(name) == "output"]
    widths = {len(connections[name]) for name in connections}
    if kind in BITWISE and len(widths) == 1:
        return [(name, index) for name in outputs]
    if kind == "$mux" and port in ("A", "B"):
        return [("Y", index)]
    if kind == "$pmux" and port in ("A", "B"):
        return [("Y", index % len(connections["Y"]))]
    return [(name, bit) for name in outputs for bit in range(len(connections[name]))]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="flattened Yosys JSON netlist")
    parser.add_argument("--design", required=True, help="design.json, for the top, resets and macros")
    parser.add_argument("--memories", type=int, required=True, help="SRAM instances the design must contain")
    args = parser.parse_args()

    try:
        design = json.load(open(args.design))
        netlist = json.load(open(args.netlist))
    except (OSError, ValueError) as error:
        raise CheckError(str(error))
    top = design["top"]
    macros = set(design["macros"])
    reset_ports = [design["reset"]["port"]] + [entry["port"] for entry in design.get("more_resets", [])]
    modules = netlist["modules"]
    if top not in modules:
        raise CheckError(f"top {top} not in the netlist")
    module = modules[top]
    cells = module["cells"]

    # NET NAMES
    names = {}
    for name, net in sorted(module["netnames"].items(), key=lambda item: len(item[0])):
        if net["hide_name"]:
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int) and bit not in names:
                names[bit] = name if len(net["bits"]) == 1 else f"{name}[{offset}]"

    # ENABLE PINS OF EACH MACRO
    enable_pins = {}
    for macro in sorted(macros):
        if macro not in modules:
            continue
        pins = [pin for pin in ENABLE_PINS if pin in modules[macro]["ports"]]
        if not pins:
            raise CheckError(f"macro {macro} has none of the enable pins {', '.join(ENABLE_PINS)}")
        enable_pins[macro] = pins

    # CELLS AND SINKS
    sinks = {}
    sources = []
    memories = []
    clock_gates = []
    unknown = set()
    for name, cell in cells.items():
        kind = classify(cell, macros)
        if kind is None:
            unknown.add(cell["type"])
            continue
        cell["class"] = kind
        cell["port_directions"] = {port: direction(cell, port, modules) for port in cell["connections"]}
        if kind == "memory":
            if cell["type"] not in enable_pins:
                raise CheckError(f"macro {cell['type']} of {name} has no port list in the netlist")
            memories.append(name)
        if kind == "clock gate":
            clock_gates.append(name)
        if kind == "async":
            for bit in cell["connections"]["Q"]:
                if isinstance(bit, int):
                    sources.append((names.get(bit, name), bit, f"{cell['type']} Q, {source_line(cell)}"))
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] != "input":
                continue
            for index, bit in enumerate(bits):
                if isinstance(bit, int):
                    sinks.setdefault(bit, []).append((name, port, index))
    if unknown:
        raise CheckError(f"cell types that are neither combinational nor sequential here: {', '.join(sorted(unknown))}")
    for port in reset_ports:
        if port not in module["ports"]:
            raise CheckError(f"reset port {port} not in the netlist")
        bits = module["ports"][port]["bits"]
        sources.append((port, bits[0], "input port"))
    if not any(description != "input port" for _, _, description in sources):
        raise CheckError("no flop with an asynchronous reset or set in the netlist")
    if len(memories) != args.memories:
        raise CheckError(f"{len(memories)} SRAM instances found, expected {args.memories}")

    for name, bit, description in sources:
        print(f"source {name}: {description}")
    print(f"{len(memories)} SRAM instances, {len(clock_gates)} clock gates, {len(cells)} cells")

    # TRAVERSAL
    # Breadth first from each source on its own, so that every source's shortest path to a pin is shown.
    paths = []
    gate_paths = []
    for source, start, _ in sources:
        parent = {start: None}
        queue = deque([start])
        while queue:
            bit = queue.popleft()
            for name, port, index in sinks.get(bit, []):
                cell = cells[name]
                if cell["class"] == "memory" and port in enable_pins[cell["type"]]:
                    paths.append((source, name, bit_label(index, port, len(cell["connections"][port])),
                                  route(parent, bit)))
                if cell["class"] == "clock gate" and port == "ENA":
                    gate_paths.append((source, name, port, route(parent, bit)))
                if cell["class"] != "combinational":
                    continue
                for out_port, out_index in fanout(cell, port, index):
                    out_bit = cell["connections"][out_port][out_index]
                    if isinstance(out_bit, int) and out_bit not in parent:
                        parent[out_bit] = (bit, name)
                        queue.append(out_bit)

    # REPORT
    for number, (source, name, pin, hops) in enumerate(paths, start=1):
        print(f"path {number}: {source} to {name}.{pin}")
        for hop in hops:
            print(f"    {hop_text(hop, cells, names)}")

    for source, name, pin, hops in gate_paths:
        print(f"clock gate {name}.{pin} from {source} (information)")
        for hop in hops:
            print(f"    {hop_text(hop, cells, names)}")

    print()
    print(f"{'memory':<48} {'macro':<20} paths")
    for name in sorted(memories):
        count = sum(1 for path in paths if path[1] == name)
        print(f"{name:<48} {cells[name]['type']:<20} {count}")
    print()

    reached = sorted({path[1] for path in paths})
    if paths:
        print(f"reset enables: FAIL, {len(paths)} paths reach the enables of {len(reached)} of {len(memories)} SRAMs")
        return 1
    print(f"reset enables: passed, no path to the enables of {len(memories)} SRAMs")
    return 0


def bit_label(index, port, width):
    return port if width == 1 else f"{port}[{index}]"


def source_line(cell):
    source = cell.get("attributes", {}).get("src", "")
    match = re.match(r"(?:.*/)?([^/:|]+):(\d+)", source)
    return f"{match.group(1)}:{match.group(2)}" if match else "no source line"


# Cells from the source to the bit, each with the output bit that the path leaves it by.
def route(parent, bit):
    hops = []
    while parent[bit] is not None:
        hops.append((parent[bit][1], bit))
        bit = parent[bit][0]
    hops.reverse()
    return hops


def hop_text(hop, cells, names):
    name, bit = hop
    cell = cells[name]
    return f"{cell['type']:<10} {source_line(cell):<26} {names.get(bit, '')}".rstrip()


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print(f"reset enables: FAIL, {error}")
        sys.exit(1)
