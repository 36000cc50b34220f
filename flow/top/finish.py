import re
import sys
import time

import pya

started = time.time()


def fail(message):
    print(f"finish: {message}")
    sys.exit(1)


def argument(name, default=None):
    value = globals().get(name, default)
    if value is None:
        fail(f"no {name} given: pass -rd {name}=...")
    return value


streamed = argument("streamed")
out = argument("out")
threads = int(argument("threads", 4))
seal_ring_gap = float(argument("seal_ring_gap", 70.0))
report_file = globals().get("report")

# fill kinds: clearance to drawn shapes, and passes of shapes stepped by their pitch
# Device fill keeps clear of cell outlines by more than the kit's largest device fill spacing. Its
# poly covers the diffusion with the kit's end cap, since the free area is too small for both side by
# side. Metal1 fill is half a placement row high, to fit between the rails of filler cells. Metal3 to
# Metal5 take sparser squares than Metal2, which leaves room below the 60% ceiling for the top's own
# routing. A second pass of small squares reaches the gaps between routed wires.
LAYERS = {"Activ": 1, "GatPoly": 5, "Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67,
          "TopMetal1": 126, "TopMetal2": 134}
SMALL = ((1.45, 1.45), (1.0, 1.0))
GRID = 0.005
# the kit's least space between fill shapes on Metal1 to Metal5 (MxFil.b), with a grid step to spare
FILL_SPACING = 0.43
FILLS = {
    "device": dict(clearance=2.0, device=True, passes=[((5.44, 5.44), {"Activ": (4.2, 4.2), "GatPoly": (4.6, 4.6)})]),
    "Metal1": dict(clearance=0.45, spacing=FILL_SPACING, passes=[((5.0, 2.4), {"Metal1": (4.0, 1.9)}), (SMALL[0], {"Metal1": SMALL[1]})]),
    "Metal2": dict(clearance=0.45, spacing=FILL_SPACING, passes=[((5.0, 5.0), {"Metal2": (4.0, 4.0)}), (SMALL[0], {"Metal2": SMALL[1]})]),
    **{f"Metal{n}": dict(clearance=0.45, spacing=FILL_SPACING, passes=[((5.0, 5.0), {f"Metal{n}": (3.5, 3.5)}), (SMALL[0], {f"Metal{n}": SMALL[1]})])
       for n in range(3, 6)},
    **{f"TopMetal{n}": dict(clearance=3.1, passes=[((8.1, 13.1), {f"TopMetal{n}": (5.0, 10.0)})]) for n in (1, 2)},
}

# the kit's global density limits and those of any 800 um window, in percent
LIMITS = {
    "Activ": (35, 55, 25, 65),
    "GatPoly": (15, 100, None, None),
    **{f"Metal{n}": (35, 60, 25, 75) for n in range(1, 6)},
    "TopMetal1": (25, 70, None, None),
    "TopMetal2": (25, 70, None, None),
}

DRAWING, PIN, FILL, NOFILL, SLIT = 0, 2, 22, 23, 24
DIE_AREA = (189, 4)
EDGE_SEAL = (39, 0)
TRANS = (26, 0)
NO_METAL_FILL = (160, 0)
DEVICE_LAYERS = [(1, 0), (5, 0), (6, 0), (31, 0)]

# memories, pads and the pad ring keep their own layers, with no fill over them
solid_cells = re.compile(argument("solid", r"RM_IHPSG13_|sg13g2_(IOPad|Corner|Filler\d)|bondpad_"))
window = 800.0
tile = window / 2

# layout and top cell
layout = pya.Layout()
layout.read(streamed)
dbu = layout.dbu
if "top" in globals():
    if not layout.has_cell(top):
        fail(f"{streamed} has no cell {top}")
    chip = layout.cell(top)
else:
    tops = layout.top_cells()
    if not tops:
        fail(f"{streamed} has no top cell")
    if len(tops) > 1:
        fail(f"{streamed} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:5])}): pass -rd top=NAME")
    chip = tops[0]
if chip.child_instances() == 0:
    fail(f"{chip.name} places no cell")


def layer(pair):
    return layout.layer(*pair)


def region(pair, cell=None):
    index = layout.find_layer(*pair)
    return pya.Region() if index is None else pya.Region((cell or chip).begin_shapes_rec(index))


# die from the DEF's die area, or as given in um
if "die" in globals():
    corners = [float(value) for value in die.split(",")]
    if len(corners) != 4:
        fail(f"die={die}: give x0,y0,x1,y1 in um")
    die_box = pya.DBox(*corners).to_itype(dbu)
else:
    outline = region(DIE_AREA).dup()
    if outline.is_empty():
        fail(f"{chip.name} has no die area on layer {DIE_AREA[0]}/{DIE_AREA[1]}: pass -rd die=x0,y0,x1,y1")
    die_box = outline.bbox()
print(f"finish: {chip.name}, die {die_box.to_dtype(dbu)}")

# seal ring
if not region(EDGE_SEAL).is_empty():
    fail(f"{chip.name} already holds a seal ring")
library = pya.Library.library_by_name("SG13_dev")
if library is None:
    fail("the kit's SG13_dev library is not loaded: run klayout -n sg13g2 with KLAYOUT_PATH at the kit's libs.tech/klayout")
declaration = library.layout().pcell_declaration("sealring")
defaults = declaration.params_as_hash(declaration.get_parameters())
edge_box = float(re.sub("[a-zA-Z]+", "", defaults["edgeBox"].default))
width = die_box.width() * dbu - 2 * edge_box
height = die_box.height() * dbu - 2 * edge_box
variant = layout.add_pcell_variant(library, declaration.id(), {"w": f"{width}u", "l": f"{height}u"})
seal_ring = layout.cell(layout.convert_cell_to_static(variant))
layout.delete_cell(variant)
seal_ring.name = f"{chip.name}_seal_ring"
chip.insert(pya.CellInstArray(seal_ring.cell_index(), pya.Trans(die_box.left, die_box.bottom)))

# the seal ring stays inside its gap, and nothing else enters the gap
seal_metal = region(EDGE_SEAL, seal_ring).moved(die_box.left, die_box.bottom)
inner = seal_metal.holes().bbox()
reach = max(inner.left - die_box.left, die_box.right - inner.right, inner.bottom - die_box.bottom, die_box.top - inner.top) * dbu
if reach > seal_ring_gap:
    fail(f"the seal ring reaches {reach:.2f} um into the die, past its gap of {seal_ring_gap} um")
clear = die_box.enlarged(-round(seal_ring_gap / dbu), -round(seal_ring_gap / dbu))
intruders = [instance for instance in chip.each_inst()
             if instance.cell_index != seal_ring.cell_index() and not instance.bbox().inside(clear)]
if intruders:
    places = ", ".join(f"{instance.cell.name} at {instance.dbbox().p1}" for instance in intruders[:5])
    fail(f"{len(intruders)} cells enter the seal ring's gap of {seal_ring_gap} um: {places}")
print(f"finish: seal ring {reach:.2f} um deep inside a gap of {seal_ring_gap} um")

# fill frame inside the seal ring and its chamfered corners, clear of its shapes by the kit's seal ring spacing
frame = seal_metal.holes().sized(-round(5.0 / dbu))

# cell outlines: solid cells keep out every layer, other cells the device layers, blocks are entered
device_layers = [index for index in (layout.find_layer(*pair) for pair in DEVICE_LAYERS) if index is not None]
kinds = {}


def kind(cell):
    if cell.cell_index() not in kinds:
        if solid_cells.match(cell.name):
            kinds[cell.cell_index()] = "solid"
        elif cell.child_instances() > 0:
            kinds[cell.cell_index()] = "block"
        elif any(not cell.bbox(index).empty() for index in device_layers):
            kinds[cell.cell_index()] = "cell"
        else:
            kinds[cell.cell_index()] = "via"
    return kinds[cell.cell_index()]


outlines = {}


def outlines_of(cell):
    if cell.cell_index() not in outlines:
        solid, cells = pya.Region(), pya.Region()
        for instance in cell.each_inst():
            found = kind(instance.cell)
            if found == "solid":
                solid.insert(instance.bbox())
            elif found == "cell":
                cells.insert(instance.bbox())
            elif found == "block":
                inner_solid, inner_cells = outlines_of(instance.cell)
                for place in instance.cell_inst.each_cplx_trans():
                    solid += inner_solid.transformed(place)
                    cells += inner_cells.transformed(place)
        outlines[cell.cell_index()] = (solid.merged(), cells.merged())
    return outlines[cell.cell_index()]


kinds[seal_ring.cell_index()] = "via"
solid_outlines, cell_outlines = outlines_of(chip)
solid_indexes = [index for index, found in kinds.items() if found == "solid"]
solid_tree = sorted({called for index in solid_indexes for called in [index, *layout.cell(index).called_cells()]})
print(f"finish: {solid_outlines.count()} solid outlines, {cell_outlines.count()} cell outlines "
      f"({time.time() - started:.0f} s)")


# shapes of a layer outside the solid cells, for the tiling processor
def shapes(pair):
    iterator = chip.begin_shapes_rec(layer(pair))
    iterator.unselect_cells(solid_indexes)
    return iterator


class Tiles(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile_box, value, unit, clip):
        if isinstance(value, pya.Region):
            self.values.setdefault((ix, iy), pya.Region()).insert(value & pya.Region(tile_box) if clip else value)
        else:
            self.values[ix, iy] = self.values.get((ix, iy), 0) + value


def tiling(border):
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.scale_to_dbu = False
    processor.threads = threads
    processor.frame = die_box.to_dtype(dbu)
    processor.tile_origin(die_box.left * dbu, die_box.bottom * dbu)
    processor.tile_size(tile, tile)
    processor.tile_border(border, border)
    return processor


# drawn area per tile and layer, and the area that fill may take
def measure(name, spec):
    clearance = round(spec["clearance"] / dbu)
    numbers = [LAYERS[layer_name] for layer_name in spec["passes"][0][1]]
    if spec.get("device"):
        blocked = (solid_outlines + cell_outlines).sized(clearance)
    else:
        blocked = solid_outlines.sized(clearance)
        for pair in (TRANS, NO_METAL_FILL):
            blocked += region(pair).sized(round(1.0 / dbu))
    for number in numbers:
        for purpose in (NOFILL, SLIT):
            blocked += region((number, purpose))
    # the processor holds a reference to each input region, which must outlive it
    open_area = frame - blocked
    processor = tiling(spec["clearance"] + 1.0)
    processor.input("open", open_area)
    processor.input("solid", solid_outlines)
    fillable = Tiles()
    processor.output("fillable", fillable)
    areas, over_solid = {}, {}
    script = []
    obstacles = []
    # pins are metal to keep clear of, but the kit's density deck counts only drawing and fill
    for number in numbers:
        parts = []
        for purpose in (DRAWING, PIN, FILL):
            if layout.find_layer(number, purpose) is not None:
                processor.input(f"shapes{number}_{purpose}", shapes((number, purpose)))
                if purpose != PIN:
                    parts.append(f"shapes{number}_{purpose}")
                if purpose == FILL or not spec.get("device"):
                    obstacles.append(f"shapes{number}_{purpose}")
        areas[number], over_solid[number] = Tiles(), Tiles()
        processor.output(f"areas{number}", areas[number])
        processor.output(f"over_solid{number}", over_solid[number])
        drawn = f"({' + '.join(parts) or 'open - open'})"
        script.append(f"_output(areas{number}, ({drawn} & _tile).area); _output(over_solid{number}, {drawn} & solid & _tile)")
    # a block's own fill stays, and the new fill keeps clear of it as of drawn shapes
    if obstacles:
        script.append(f"_output(fillable, (open & _tile) - ({' + '.join(obstacles)}).sized({clearance}))")
    else:
        script.append("_output(fillable, open & _tile)")
    processor.queue("; ".join(script))
    processor.execute(f"{name} fill area")
    return ({number: tiles.values for number, tiles in areas.items()},
            {number: tiles.values for number, tiles in over_solid.items()}, fillable.values)


# area of the solid cells, once a master, spread over each outline by its tiles
solid_area_cache = {}


def solid_area_per_tile(number):
    index = layout.find_layer(number, DRAWING)
    per_tile = {}
    if index is None:
        return per_tile

    def walk(cell, place):
        for instance in cell.each_inst():
            found = kind(instance.cell)
            if found not in ("solid", "block"):
                continue
            for inner_place in instance.cell_inst.each_cplx_trans():
                whole = place * inner_place
                if found == "block":
                    walk(instance.cell, whole)
                    continue
                key = (instance.cell_index, number)
                if key not in solid_area_cache:
                    store = pya.DeepShapeStore()
                    solid_area_cache[key] = pya.Region(instance.cell.begin_shapes_rec(index), store).merged().area()
                area = solid_area_cache[key]
                if area == 0:
                    continue
                box = instance.cell.bbox().transformed(whole)
                for key_tile, share in shares(box):
                    per_tile[key_tile] = per_tile.get(key_tile, 0) + area * share

    walk(chip, pya.ICplxTrans())
    return per_tile


# drawn shapes over a solid cell that coincide with its own, which the solid's area already holds
def overlap_per_tile(number, over_solid):
    index = layout.find_layer(number, DRAWING)
    per_tile = {}
    for key, above in over_solid.items():
        if index is None or above.is_empty():
            continue
        inside = pya.RecursiveShapeIterator(layout, chip, index, above, True)
        inside.unselect_all_cells()
        inside.select_cells(solid_tree)
        per_tile[key] = (pya.Region(inside) & above).area()
    return per_tile


def shares(box):
    step = round(tile / dbu)
    x0, y0 = (box.left - die_box.left) // step, (box.bottom - die_box.bottom) // step
    x1, y1 = (box.right - 1 - die_box.left) // step, (box.top - 1 - die_box.bottom) // step
    for ix in range(x0, x1 + 1):
        for iy in range(y0, y1 + 1):
            cut = box & pya.Box(die_box.left + ix * step, die_box.bottom + iy * step,
                                die_box.left + (ix + 1) * step, die_box.bottom + (iy + 1) * step)
            if not cut.empty():
                yield (ix, iy), cut.area() / box.area()


# What a pass leaves over falls apart into pieces, and each piece takes an array of its own from
# its own corner, so two arrays can stand closer than the fill spacing where pieces nearly touch.
# Each shape closer than the spacing to another fill shape is taken out of its array. Shrinking
# every piece by half the spacing instead costs the second pass too much density on Metal2.
def drop_close(holder, spacing):
    space = round(spacing / dbu)
    doomed = pya.Region()
    for index in layout.layer_indexes():
        squares = pya.Region(holder.begin_shapes_rec(index))
        if squares.is_empty():
            continue
        close = squares.space_check(space)
        if not close.is_empty():
            doomed += squares.interacting(close.polygons(1))
    hits = []
    for polygon in doomed.each():
        box = polygon.bbox()
        for instance in holder.each_overlapping_inst(box):
            outline = layout.cell(instance.cell_index).bbox()
            for place in instance.cell_inst.each_trans():
                if outline.transformed(place) == box:
                    for entry in hits:
                        if entry[0] == instance:
                            entry[1].append(place)
                            break
                    else:
                        hits.append((instance, [place]))
    dropped = 0
    for instance, places in hits:
        cell_index = instance.cell_index
        kept = [place for place in instance.cell_inst.each_trans() if place not in places]
        instance.delete()
        for place in kept:
            holder.insert(pya.CellInstArray(cell_index, place))
        dropped += len(places)
    if dropped != doomed.count():
        fail(f"{doomed.count()} fill shapes closer than {spacing} um to another, {dropped} found in their arrays")
    print(f"finish: {dropped} fill shapes closer than {spacing} um to another taken out", flush=True)


# fill cells, one a pass, each pass in what the one before left over
# A pass places its shapes wherever they fit in the fill area, at the clearance from drawn shapes,
# and steps them by its pitch. Each tile's area gives up half a spacing along the tile's edges, so
# that shapes on both sides of a tile line keep their spacing too.
def fill(name, spec, fillable):
    holder = layout.create_cell(f"{chip.name}_{name}_fill")
    step = round(tile / dbu)
    passes = []
    for number, (pitch, shapes_of_pass) in enumerate(spec["passes"], 1):
        shape = layout.create_cell(f"{chip.name}_{name}_fill_{number}")
        pitch_x, pitch_y = (round(value / dbu) for value in pitch)
        areas = {}
        for layer_name, (width, height) in shapes_of_pass.items():
            width, height = round(width / dbu), round(height / dbu)
            shape.shapes(layer((LAYERS[layer_name], FILL))).insert(pya.Box(-width // 2, -height // 2, width - width // 2, height - height // 2))
            areas[LAYERS[layer_name]] = width * height
        footprint = shape.bbox()
        passes.append((shape, footprint, pitch_x, pitch_y, areas))
    edge = max(max(pitch_x - footprint.width(), pitch_y - footprint.height()) for _, footprint, pitch_x, pitch_y, _ in passes)

    # tiles in order, since the tiling threads hand them over in any order and the GDS would follow it
    remaining = {}
    for (ix, iy), region in sorted(fillable.items()):
        inner = pya.Box(die_box.left + ix * step, die_box.bottom + iy * step,
                        die_box.left + (ix + 1) * step, die_box.bottom + (iy + 1) * step).enlarged(-(edge // 2 + 1), -(edge // 2 + 1))
        remaining[ix, iy] = region.merged() & pya.Region(inner)
    for shape, footprint, pitch_x, pitch_y, _ in passes:
        margin = pya.Vector(pitch_x - footprint.width(), pitch_y - footprint.height())
        for key, region in remaining.items():
            partly, unfilled = pya.Region(), pya.Region()
            holder.fill_region(region, shape.cell_index(), footprint, pya.Vector(pitch_x, 0), pya.Vector(0, pitch_y),
                               None, partly, margin, unfilled, pya.Box())
            remaining[key] = partly + unfilled
    # The fill tool places each pattern from its region's own corner, off the kit's 5 nm grid
    # (the main deck's *_filler_Offgrid markers, over a million a layer on the first run of this
    # fill), so each placement moves to the nearest grid point. Pitches, sizes and the clearances
    # above are whole multiples of the grid, and the move of at most 2.5 nm each way leaves every
    # spacing above the kit's fill rules.
    grid = round(GRID / dbu)
    for instance in list(holder.each_inst()):
        array = instance.cell_inst
        disp = array.trans.disp
        snapped = pya.Vector(grid * round(disp.x / grid), grid * round(disp.y / grid))
        if snapped != disp:
            array.trans = pya.Trans(snapped)
            instance.cell_inst = array
    if spec.get("spacing"):
        drop_close(holder, spec["spacing"])
    chip.insert(pya.CellInstArray(holder.cell_index(), pya.Trans()))

    shape_areas = {shape.cell_index(): areas for shape, _, _, _, areas in passes}
    filled = {}
    for instance in holder.each_inst():
        for place in instance.cell_inst.each_trans():
            key = ((place.disp.x - die_box.left) // step, (place.disp.y - die_box.bottom) // step)
            for layer_number, area in shape_areas[instance.cell_index].items():
                per_tile = filled.setdefault(layer_number, {})
                per_tile[key] = per_tile.get(key, 0) + area
    return filled


# densities over the whole die and over windows of two by two tiles
def densities(total):
    step = round(tile / dbu)
    columns = -(-die_box.width() // step)
    rows = -(-die_box.height() // step)

    def tile_area(ix, iy):
        return (pya.Box(die_box.left + ix * step, die_box.bottom + iy * step, die_box.left + (ix + 1) * step,
                        die_box.bottom + (iy + 1) * step) & die_box).area()

    overall = 100 * sum(total.values()) / die_box.area()
    windows = []
    for ix in range(max(columns - 1, 1)):
        for iy in range(max(rows - 1, 1)):
            keys = [(ix + dx, iy + dy) for dx in (0, 1) for dy in (0, 1) if ix + dx < columns and iy + dy < rows]
            density = 100 * sum(total.get(key, 0) for key in keys) / sum(tile_area(*key) for key in keys)
            windows.append((density, pya.DPoint(ix * tile, iy * tile) + die_box.p1.to_dtype(dbu).to_v()))
    return overall, min(windows, key=lambda entry: entry[0]), max(windows, key=lambda entry: entry[0])


lines = []
failures = []
for name, spec in FILLS.items():
    begun = time.time()
    areas, over_solid, fillable = measure(name, spec)
    filled = fill(name, spec, fillable)
    for layer_name in spec["passes"][0][1]:
        number = LAYERS[layer_name]
        drawn = areas[number]
        for key, area in solid_area_per_tile(number).items():
            drawn[key] = drawn.get(key, 0) + area
        for key, area in overlap_per_tile(number, over_solid[number]).items():
            drawn[key] -= area
        fill_area = filled.get(number, {})
        total = {key: drawn.get(key, 0) + fill_area.get(key, 0) for key in set(drawn) | set(fill_area)}
        drawn_only = 100 * sum(drawn.values()) / die_box.area()
        overall, (low, low_at), (high, high_at) = densities(total)
        low_limit, high_limit, window_low, window_high = LIMITS[layer_name]
        line = (f"{layer_name:10} drawn {drawn_only:5.1f}%  with fill {overall:5.1f}% (limits {low_limit} to {high_limit})  "
                f"windows {low:5.1f}% at {low_at} to {high:5.1f}% at {high_at}")
        if window_low is not None:
            line += f" (limits {window_low} to {window_high})"
        print(f"finish: {line}", flush=True)
        lines.append(line)
        if not low_limit <= overall <= high_limit:
            failures.append(f"{layer_name} density {overall:.1f}% outside {low_limit} to {high_limit}%")
        if window_low is not None and not window_low <= low <= high <= window_high:
            failures.append(f"{layer_name} window density {low:.1f} to {high:.1f}% outside {window_low} to {window_high}%")
    print(f"finish: {name} fill in {time.time() - begun:.0f} s", flush=True)

if report_file:
    with open(report_file, "w") as handle:
        handle.write("\n".join(lines) + "\n")
# a layout that misses the limits is kept for a look under another name
options = pya.SaveLayoutOptions()
options.write_context_info = False
if failures:
    kept = re.sub(r"(\.gds)?$", "_failed.gds", out, count=1)
    layout.write(kept, options)
    fail("; ".join(failures) + f"; the layout is in {kept}")
layout.write(out, options)
print(f"finish: wrote {out} in {time.time() - started:.0f} s")
