"""Reads the strict antenna deck's report and lists each gate over the kit's antenna ratio.

Usage: antenna_report.py REPORT.lyrdb MARKERS.txt

A gate over the limit at one metal is over it at every metal above too, since the ratio is
cumulative, so each gate is listed once, at its lowest such metal, with its highest ratio.
MARKERS.txt gets one line per gate: x y (the gate's centre, um), metal, ratio.
Exit 0 with no gate over, 1 with some, 2 when the report is missing or a line can't be read.
"""
import re
import sys
import xml.etree.ElementTree as ET

METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RATIOS = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
          "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2"}


def fail(message):
    print(f"FAIL antenna report: {message}")
    sys.exit(2)


report, markers = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    fail(f"{report} can't be read: {error}")
categories = [c.findtext("name", "").strip("'") for c in root.iter("category")]
if not any(name.startswith("Ant.b_") for name in categories):
    fail(f"{report} has no Ant.b category")

gates = {}
other = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    values = [v.text or "" for v in item.iter("value")]
    shape = next((v for v in values if v.startswith("polygon: ") or v.startswith("box: ")), None)
    if shape is None:
        fail(f"an item of {category} has no shape")
    points = [tuple(map(float, p.split(","))) for p in re.findall(r"-?[\d.]+,-?[\d.]+", shape)]
    if not points:
        fail(f"an item of {category} has an unreadable shape: {shape}")
    xs, ys = zip(*points)
    centre = ((min(xs) + max(xs)) / 2, (min(ys) + max(ys)) / 2)
    match = re.fullmatch(r"Ant\.[be]_(\w+)", category)
    if not match:
        other.setdefault(category, []).append(centre)
        continue
    metal = match.group(1)
    props = {}
    for value in values:
        found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
        if found:
            props[found.group(1)] = float(found.group(2))
    if metal not in RATIOS or RATIOS[metal] not in props:
        fail(f"an item of {category} has no ratio {RATIOS.get(metal, metal)}")
    ratio = props[RATIOS[metal]]
    known = gates.get(centre)
    if known is None or METALS.index(metal) < METALS.index(known[0]):
        gates[centre] = (metal, max(ratio, known[1] if known else 0.0))
    else:
        gates[centre] = (known[0], max(ratio, known[1]))

with open(markers, "w") as stream:
    for (x, y), (metal, ratio) in sorted(gates.items(), key=lambda g: -g[1][1]):
        stream.write(f"{x:.3f} {y:.3f} {metal} {ratio:.0f}\n")
for category, centres in sorted(other.items()):
    print(f"{category}: {len(centres)} markers, the first at ({centres[0][0]:.2f}, {centres[0][1]:.2f})")
if gates:
    print(f"FAIL antenna: {len(gates)} gates over the kit's ratio")
    for (x, y), (metal, ratio) in sorted(gates.items(), key=lambda g: -g[1][1])[:20]:
        print(f"  gate at ({x:.2f}, {y:.2f}): {ratio:.0f} from {metal} up")
if gates or other:
    sys.exit(1)
print("antenna: no gate over the kit's ratio")
