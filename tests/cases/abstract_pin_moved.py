import re
import sys

# bm_valid moved 1.008 um north along the east edge, on its own layer
PIN = "bm_valid"
SHIFT_UM = 1.008

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
in_pin = False
moved = 0
for index, line in enumerate(lines):
    words = line.split()
    if words[:2] == ["PIN", PIN]:
        in_pin = True
    elif words[:2] == ["END", PIN]:
        in_pin = False
    elif in_pin and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(word) for word in words[1:5])
        indent = re.match(r"\s*", line).group(0)
        lines[index] = f"{indent}RECT  {x0:g} {y0 + SHIFT_UM:.3f} {x1:g} {y1 + SHIFT_UM:.3f} ;"
        moved += 1
if moved != 1:
    sys.exit(f"abstract_pin_moved: expected one RECT in pin {PIN}, found {moved}")
open(target, "w").write("\n".join(lines))
print(f"abstract_pin_moved: {PIN} moved {SHIFT_UM} um north in {target}")
