#!/usr/bin/env python3
import json
import sys
from pathlib import Path

# Three netlists that the reset enable check cannot judge, each written from a good one:
# a kit latch in place of the first register, no register with an asynchronous reset, and no SRAM instance.
source, folder = sys.argv[1], Path(sys.argv[2])
netlist = json.load(open(source))
top = next(name for name, module in netlist["modules"].items() if module["attributes"].get("top"))
cells = netlist["modules"][top]["cells"]
macros = {"fakeram_256x64", "fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46"}
folder.mkdir(parents=True, exist_ok=True)


def write(name, changed):
    netlist["modules"][top]["cells"] = changed
    json.dump(netlist, open(folder / f"{name}.json", "w"))


register = next(name for name, cell in cells.items() if cell["type"] == "$dff")
write("kit_latch", {name: dict(cell, type="DHLx1_ASAP7_75t_R") if name == register else cell
                    for name, cell in cells.items()})

async_flops = [name for name, cell in cells.items() if cell["type"] in ("$adff", "$aldff", "$dffsr")]
if not async_flops:
    sys.exit(f"reset enable netlists: no register with an asynchronous reset in {source}")
write("no_async_flops", {name: dict(cell, type="$dff") if name in async_flops else cell
                         for name, cell in cells.items()})

write("no_srams", {name: cell for name, cell in cells.items() if cell["type"] not in macros})
