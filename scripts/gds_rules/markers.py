"""Lists a KLayout report's markers by category, each with its count and first places.

Usage: markers.py REPORT.lyrdb CATEGORY
Exit 0 with no marker, 1 with some, 2 when the report is missing, can't be read or lacks CATEGORY.
"""
import re
import sys
import xml.etree.ElementTree as ET

report, expected = sys.argv[1], sys.argv[2]
try:
    root = ET.parse(report).getroot()
except (OSError, ET.ParseError) as error:
    print(f"FAIL {expected}: {report} can't be read: {error}")
    sys.exit(2)
if expected not in [c.findtext("name", "").strip("'") for c in root.iter("category")]:
    print(f"FAIL {expected}: {report} has no category {expected}")
    sys.exit(2)
places = {}
for item in root.iter("item"):
    category = item.findtext("category", "").strip("'")
    shape = " ".join(v.text or "" for v in item.iter("value"))
    numbers = [float(n) for n in re.findall(r"-?\d+(?:\.\d+)?", shape)]
    if len(numbers) < 2:
        print(f"FAIL {expected}: a marker of {category} has no readable shape")
        sys.exit(2)
    xs, ys = numbers[0::2], numbers[1::2]
    places.setdefault(category, []).append((min(xs), min(ys)))
for category, found in sorted(places.items()):
    first = ", ".join(f"({x:.2f}, {y:.2f})" for x, y in sorted(found)[:5])
    print(f"FAIL {category}: {len(found)} markers, at {first}{' and more' if len(found) > 5 else ''}")
if places:
    sys.exit(1)
print(f"{expected}: no marker")
