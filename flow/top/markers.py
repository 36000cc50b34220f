import collections
import re
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"markers: {message}")
    sys.exit(1)


if len(sys.argv) not in (2, 3):
    fail("usage: markers.py REPORT.lyrdb [LOG]")
report = sys.argv[1]

# a deck that stopped early leaves its log without the closing line
if len(sys.argv) == 3:
    try:
        log = open(sys.argv[2]).read()
    except OSError as error:
        fail(f"no log: {error}")
    if not re.search(r"(table|tables '[\w ]+'|maximum ruleSet) completed", log):
        fail(f"the deck did not finish; see {sys.argv[2]}")

try:
    root = ElementTree.parse(report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"no readable report: {error}")
if root.tag != "report-database" or root.find("items") is None:
    fail(f"{report} is no marker database")

counts = collections.Counter()
first = {}
for item in root.iterfind("items/item"):
    rule = item.findtext("category", "").strip("'\"")
    counts[rule] += 1
    first.setdefault(rule, " ".join(value.text or "" for value in item.iterfind("values/value"))[:160])
for rule, count in sorted(counts.items()):
    print(f"markers: {rule}: {count}, first {first[rule]}")
if counts:
    fail(f"{report} holds markers of {', '.join(sorted(counts))}")
print(f"markers: none in {report}")
