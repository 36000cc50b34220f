import collections
import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import pya


def fail(message):
    print(f"pad joints: {message}")
    sys.exit(1)


for name in ("gds", "work"):
    if name not in globals():
        fail(f"no {name} given: pass -rd {name}=...")
threads = int(globals().get("threads", 4))
ring_cells = re.compile(globals().get("ring", r"sg13g2_(IOPad|Corner|Filler)"))
fillers = globals().get("fillers", "sg13g2_Filler200,sg13g2_Filler400").split(",")
deck = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2/libs.tech/klayout/tech/drc/ihp-sg13g2.drc")
BOUNDARY = (189, 4)
NEAR = 10.0
SLOT = 600.0

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
if "top" in globals():
    if not layout.has_cell(top):
        fail(f"{gds} has no cell {top}")
    chip = layout.cell(top)
elif len(tops) == 1:
    chip = tops[0]
else:
    fail(f"{gds} has {len(tops)} top cells: pass -rd top=NAME")
dbu = layout.dbu
boundary = layout.find_layer(*BOUNDARY)
if boundary is None:
    fail(f"{gds} has no cell boundaries on layer {BOUNDARY[0]}/{BOUNDARY[1]}")


def outline(cell):
    box = cell.bbox(boundary)
    if box.empty():
        fail(f"{cell.name} has no boundary on layer {BOUNDARY[0]}/{BOUNDARY[1]}")
    return box


# pad ring cells and the joints between them, each once by its masters and their placement
ring = [instance for instance in chip.each_inst() if ring_cells.match(instance.cell.name)]
if not ring:
    fail(f"{chip.name} holds no pad ring cell")
placed = [(instance, outline(instance.cell).transformed(instance.cplx_trans)) for instance in ring]
joints = collections.defaultdict(list)
for one, one_box in placed:
    for other, other_box in placed:
        if one is other or not one_box.touches(other_box) or (one_box & other_box).area() > 0:
            continue
        shared = one_box.enlarged(1, 1) & other_box.enlarged(1, 1)
        if shared.width() <= 2 and shared.height() <= 2:
            continue
        relative = one.cplx_trans.inverted() * other.cplx_trans
        if outline(one.cell).right != outline(other.cell).transformed(relative).left:
            continue
        joints[one.cell.name, other.cell.name, str(relative)].append((one, other))


def name_of(instance):
    corner = outline(instance.cell).transformed(instance.cplx_trans).p1.to_dtype(dbu)
    return instance.property(1) or f"{instance.cell.name} at {corner}"


work = os.path.abspath(work)
os.makedirs(work, exist_ok=True)
near = round(NEAR / dbu)


# joints in slots of a trial layout under the kit's main deck, each with the rules that mark it
# Markers near a joint's line count for that joint, the rest belong to a cell alone.
def trial(round_name, entries):
    cell = layout.create_cell(f"{chip.name}_{round_name}")
    lines = []
    for index, (key, filler) in enumerate(entries):
        one, other = joints[key][0]
        relative = one.cplx_trans.inverted() * other.cplx_trans
        left = outline(one.cell)
        at = pya.Vector(round(index % 10 * SLOT / dbu), round(index // 10 * SLOT / dbu))
        gap = 0
        if filler is not None:
            if not layout.has_cell(filler):
                fail(f"{gds} has no {filler}")
            cell.insert(pya.CellInstArray(layout.cell(filler).cell_index(), pya.Trans(at + pya.Vector(left.right, 0))))
            gap = outline(layout.cell(filler)).width()
        cell.insert(pya.CellInstArray(one.cell_index, pya.Trans(at)))
        cell.insert(pya.CellInstArray(other.cell_index, pya.ICplxTrans(at + pya.Vector(gap, 0)) * relative))
        lines.append(pya.Box(at.x + left.right, at.y + left.bottom, at.x + left.right + gap, at.y + left.top))

    trial_gds, report = (os.path.join(work, f"{round_name}.{ending}") for ending in ("gds", "lyrdb"))
    options = pya.SaveLayoutOptions()
    options.select_cell(cell.cell_index())
    layout.write(trial_gds, options)
    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", deck, "-rd", f"input={trial_gds}", "-rd", f"topcell={cell.name}",
                          "-rd", f"report={report}", "-rd", f"threads={threads}", "-rd", "run_mode=deep",
                          "-rd", f"log={os.path.join(work, round_name + '.log')}"],
                         stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    if run.returncode != 0 or not os.path.exists(report) or "completed" not in run.stdout:
        fail(f"the kit's main deck did not finish: {run.stdout.strip().splitlines()[-1:]}; see {work}")

    found = [collections.Counter() for _ in entries]
    for item in ElementTree.parse(report).getroot().iterfind("items/item"):
        rule = item.findtext("category", "").strip("'\"")
        text = " ".join(value.text or "" for value in item.iterfind("values/value"))
        points = [(float(x), float(y)) for x, y in re.findall(r"(-?\d[\d.]*),(-?\d[\d.]*)", text)]
        if not points:
            fail(f"a marker of {rule} has no place: {text}")
        xs, ys = zip(*points)
        spot = pya.DBox(min(xs), min(ys), max(xs), max(ys)).to_itype(dbu)
        for index, line in enumerate(lines):
            if spot.touches(line.enlarged(near, 0)):
                found[index][rule] += 1
    for (key, filler), rules in zip(entries, found):
        between = f" with {filler} between" if filler else ""
        print(f"pad joints: {key[0]} | {key[1]}{between}: " + (", ".join(f"{rule} ({count})" for rule, count in sorted(rules.items())) or "clean"))
    return found


# every kind of joint as placed, then those that break a rule with each filler between
print(f"pad joints: {len(joints)} kinds of joint in {sum(len(pairs) for pairs in joints.values())} places")
kinds = sorted(joints)
broken = {key: rules for key, rules in zip(kinds, trial("pad_joints", [(key, None) for key in kinds])) if rules}
if not broken:
    print("pad joints: every joint of the ring is clean")
    sys.exit(0)
cures = [(key, filler) for key in broken for filler in fillers]
cured = {}
for (key, filler), rules in zip(cures, trial("pad_joints_filled", cures)):
    if not rules:
        cured.setdefault(key, filler)
for key, rules in broken.items():
    cure = f"{cured[key]} between clears it" if key in cured else "no filler tried clears it"
    places = ", ".join(f"{name_of(one)} | {name_of(other)}" for one, other in joints[key])
    text = ", ".join(f"{rule} ({count})" for rule, count in sorted(rules.items()))
    print(f"pad joints: FAIL {key[0]} | {key[1]} breaks {text}; {cure}: {places}")
sys.exit(1)
