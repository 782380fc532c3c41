#!/usr/bin/env python3
import re
import sys

# The gate that drives the D pin of a register, given by its name before the cell suffix, takes the master of
# the other function with the same pins, so the register's input function changes and nothing else does.
SWAPS = {"AND": "OR", "OR": "AND", "NAND": "NOR", "NOR": "NAND", "AO": "OA", "OA": "AO", "AOI": "OAI", "OAI": "AOI"}

source, target, register = sys.argv[1:4]
text = open(source).read()

flop = re.search(r"^\s*\w+\s+\\" + re.escape(register) + r"\$_\w+_\s*\(\s*$(.*?)^\s*\);", text, re.M | re.S)
if not flop:
    sys.exit(f"cone gate swapped: no register {register} in {source}")
data = re.search(r"\.D\((\\\S+ |[\w$]+)\)", flop.group(1))
net = data.group(1).strip()
driver = re.search(r"^(\s*)(\w+)(\s+\S+\s*\(\s*\n(?:(?!\s*\);).*\n)*?\s*\.Y\(" + re.escape(net) + r"\s*\))", text, re.M)
if not driver:
    sys.exit(f"cone gate swapped: no gate drives {net}")
match = re.match(r"^(AOI|OAI|NAND|NOR|AND|OR|AO|OA)(\d.*)$", driver.group(2))
if not match:
    sys.exit(f"cone gate swapped: {driver.group(2)} has no twin of another function")
master = SWAPS[match.group(1)] + match.group(2)
text = text[:driver.start(2)] + master + text[driver.end(2):]
open(target, "w").write(text)
print(f"cone gate swapped: {driver.group(2)} driving {net} into {register} is now {master}")
