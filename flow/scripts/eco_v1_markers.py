"""Finds the V1 cuts that the kit's deck holds unenclosed by M1 (V1.M1.EN.1) in a GDS, and writes their centres."""
import html
import pathlib
import re
import subprocess
import sys

platform, gds, work, out = sys.argv[1:5]
work = pathlib.Path(work)
work.mkdir(parents=True, exist_ok=True)

# DECK
# A run-time deck of the kit's own lines for the two layers and the rule.
kit = html.unescape(pathlib.Path(platform, "drc", "asap7.lydrc").read_text())
wanted = [line for line in kit.splitlines()
          if re.match(r"^(m1|v1) = input\(", line) or line.startswith("m1ovlp5v1 = ")
          or ('"V1.M1.EN.1"' in line and line.startswith("v1."))]
if len(wanted) != 5:
    sys.exit(f"eco v1 markers: expected 5 lines of the kit's deck, found {len(wanted)}")
deck = work / "v1_enclosure.drc"
report = work / "v1_enclosure.lyrdb"
deck.write_text("\n".join(["source($input)", "report('V1 enclosure', $report)", "deep", "threads(4)"] + wanted) + "\n")
report.unlink(missing_ok=True)
subprocess.run(["klayout", "-b", "-r", str(deck), "-rd", f"input={gds}", "-rd", f"report={report}"], check=True,
               stdout=subprocess.DEVNULL)
if not report.exists():
    sys.exit("eco v1 markers: the deck wrote no report")

# MARKERS
text = report.read_text()
centres = []
for item in re.findall(r"<item>(.*?)</item>", text, re.S):
    if "V1.M1.EN.1" not in item:
        continue
    found = re.search(r"polygon: \(([^)]*)\)", item)
    if not found:
        sys.exit(f"eco v1 markers: a marker without a polygon: {item.strip()[:200]}")
    points = [tuple(float(value) for value in pair.split(",")) for pair in found.group(1).split(";")]
    x = round(1000 * (min(p[0] for p in points) + max(p[0] for p in points)) / 2)
    y = round(1000 * (min(p[1] for p in points) + max(p[1] for p in points)) / 2)
    centres.append(f"{x} {y}")
pathlib.Path(out).write_text("".join(f"{centre}\n" for centre in centres))
print(f"eco v1 markers: {len(centres)} V1 cuts without M1 enclosure in {gds}")
