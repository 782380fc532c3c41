#!/usr/bin/env python3
"""Port timing table of the integration notes, read from the block's slow and fast timing models.

Usage: lib_table.py npml_slow.lib npml_fast.lib

Prints the table of the section "Clocks and port timing" as reStructuredText. Each range is over the pins of a
group and the first entry of each table (for an output, its smallest load), rise and fall alike, rounded to the
nearest ps. The script fails when a group finds no value in a model, so a renamed port or a missing arc can't
leave a row empty; tests/cases/lib_no_arcs.lib is such a model.
"""
import re
import sys

# Row label, port name pattern, timing type, clock (None for the clock pin's own insertion arcs).
ROWS = [
    ("``clk`` insertion, latest", r"clk", "max_clock_tree_path", None),
    ("``clk`` insertion, earliest", r"clk", "min_clock_tree_path", None),
    ("``ring_clk`` insertion", r"ring_clk", "(min|max)_clock_tree_path", None),
    ("``afe_*`` setup", r"afe_.*", "setup_rising", "clk"),
    ("``afe_*`` hold", r"afe_.*", "hold_rising", "clk"),
    ("``bm_*`` clock to output", r"bm_.*", "rising_edge", "clk"),
    ("``tr_*`` clock to output", r"tr_.*", "rising_edge", "clk"),
    ("``ring_in*`` setup", r"ring_in.*", "setup_rising", "ring_clk"),
    ("``ring_out*`` clock to output", r"ring_out.*", "rising_edge", "ring_clk"),
]

VALUE_GROUPS = ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint")


def arcs(path):
    """Yields (port, timing_type, related_pin, first value) for every delay or constraint table in the model."""
    text = open(path).read()
    port = None
    timing = None
    depth = 0
    timing_depth = None
    group = None
    for line in text.splitlines():
        line = line.strip()
        match = re.match(r'(pin|bus)\s*\(\s*"?([^")]+)"?\s*\)\s*\{', line)
        if match and timing is None:
            name = re.sub(r"\[\d+\]$", "", match.group(2))
            if match.group(1) == "bus" or port is None or not name.startswith(port):
                port = name
        if re.match(r"timing\s*\(\s*\)\s*\{", line):
            timing = {"type": None, "related": None}
            timing_depth = depth
        elif timing is not None:
            kind = re.match(r"timing_type\s*:\s*(\w+)", line)
            related = re.match(r'related_pin\s*:\s*"?(\w+)"?', line)
            table = re.match(r"(\w+)\s*\([^)]*\)\s*\{", line)
            values = re.match(r'values\s*\(\s*"([^"]+)"', line)
            if kind:
                timing["type"] = kind.group(1)
            elif related:
                timing["related"] = related.group(1)
            elif table:
                group = table.group(1)
            elif values and group in VALUE_GROUPS:
                yield port, timing["type"], timing["related"], float(values.group(1).split(",")[0])
                group = None
        depth += line.count("{") - line.count("}")
        if timing is not None and depth <= timing_depth:
            timing = None


def ranges(path):
    found = list(arcs(path))
    result = []
    for label, pattern, kind, clock in ROWS:
        values = [value for port, arc_type, related, value in found
                  if re.fullmatch(pattern, port) and re.fullmatch(kind, arc_type or "")
                  and (clock is None or related == clock)]
        if not values:
            sys.exit(f"lib_table: no {kind} arc for {label} in {path}")
        result.append((round(min(values)), round(max(values))))
    return result


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    slow, fast = ranges(sys.argv[1]), ranges(sys.argv[2])
    rule = "=" * 35 + " " + "=" * 13 + " " + "=" * 13
    print(rule)
    print(f"{'figure (timing model, ps)':35} {'slow':13} fast")
    print(rule)
    for (label, *_), (slow_lo, slow_hi), (fast_lo, fast_hi) in zip(ROWS, slow, fast):
        print(f"{label:35} {f'{slow_lo} to {slow_hi}':13} {fast_lo} to {fast_hi}")
    print(rule)


if __name__ == "__main__":
    main()
