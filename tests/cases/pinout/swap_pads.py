import sys

source, target, first, second = sys.argv[1:5]

lines = open(source).read().splitlines()
rows = {}
for number, line in enumerate(lines):
    fields = line.split(",")
    if len(fields) == 8 and fields[5] in (first, second):
        rows[fields[5]] = number
if len(rows) != 2:
    sys.exit(f"swap_pads: {first} or {second} is not in {source}")

# the two pads trade side, order and bond pad centre, and keep pin, cell and instance
a = lines[rows[first]].split(",")
b = lines[rows[second]].split(",")
for index in (0, 1, 6, 7):
    a[index], b[index] = b[index], a[index]
lines[rows[first]] = ",".join(a)
lines[rows[second]] = ",".join(b)
open(target, "w").write("\n".join(lines) + "\n")
