# Fill for the block's GDS

import argparse
import sys
import time

import klayout.db as db

FILLER = 22
NOFILL = 23
SLIT = 24
TRANS = (26, 0)
NO_METAL_FILLER = (160, 0)
BOUNDARY = (189, 4)
ACTIV, ACTIV_MASK, GATPOLY, CONT = (1, 0), (1, 20), (5, 0), (6, 0)
NSD_BLOCK, PSD, SALBLOCK = (7, 21), (14, 0), (28, 0)
NWELL, NBULAY, PWELL_BLOCK = (31, 0), (32, 0), (46, 21)
FRONT_END = [ACTIV, GATPOLY, CONT, NSD_BLOCK, PSD, SALBLOCK, NWELL, NBULAY, PWELL_BLOCK]
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126}
# Every fill coordinate is a multiple of the kit's drawing grid, in um.
GRID = 0.005

# Fill rules
# Distances are in um, from the kit's SG13G2 Layout Rules (sections 5.6, 5.9, 5.18 and 5.23), some rounded up.
# A keep-out is (what, distance), where what is a list of layers, "cells" for the outline of every placed cell,
# "macros" for the outline of each macro that draws on the layer, or "edge" for the die's edge.
#
# Each layer first takes one of its open patterns in each 100 um tile, the sparsest that is expected to bring the
# tile to the target density, on one origin over the die. A pattern is (width, height, space) in um. The passes then
# place rectangles of each size in turn into the room left, starting afresh at each piece of room, in the tiles
# still below the target. Fill keeps each pattern's space from the fill already placed.
LAYERS = {
    "Activ": {
        "number": 1,
        "target": 1.0,
        "space": 0.42,
        "width": 1.0,
        "keepouts": [("cells", 1.1), ("edge", 1.1), ([ACTIV], 0.42), ([CONT, GATPOLY], 1.1),
                     ([NWELL, NBULAY], 1.0), ([TRANS], 1.0), ([PWELL_BLOCK], 1.5), ([(1, NOFILL)], 0.0)],
        "open": [(4.8, 4.8, 0.7)],
        "passes": [(2.0, 2.0, 0.6), (1.0, 1.0, 0.6)],
    },
    # GatPoly fill keeps clear of Activ fill as of drawn Activ, since the kit's LVS deck joins fill to the drawn
    # layers and would find a transistor where the two cross.
    "GatPoly": {
        "number": 5,
        "target": 1.0,
        "space": 0.8,
        "width": 0.7,
        "keepouts": [("cells", 1.1), ("edge", 1.1), ([ACTIV, GATPOLY, CONT, PSD, NSD_BLOCK, SALBLOCK], 1.1),
                     ([NWELL, NBULAY], 1.1), ([TRANS], 1.1), ([(5, NOFILL)], 0.0), ([(1, FILLER)], 1.1)],
        "open": [(5.0, 1.4, 1.0)],
        "passes": [(1.4, 5.0, 1.0), (1.0, 1.0, 1.0)],
    },
}
# Clearance to drawn metal
# Fill couples to the wires beside it, so it keeps further from them where the density allows. Metal2 and Metal3
# need all the room between their wires, and Metal1 carries no signal wires, so those come as close as the rules
# allow. Metal4 at 0.7 um and Metal5 at 1 um still keep 7 points of margin on the run of c60ed6b.
OPEN = [(5.0, 5.0, 2.0), (5.0, 5.0, 1.0), (5.0, 5.0, 0.42)]
CLOSE_PASSES = [(5.0, 2.0, 0.42), (2.0, 5.0, 0.42), (2.0, 2.0, 0.42), (5.0, 1.0, 0.42), (1.0, 5.0, 0.42),
                (1.0, 2.0, 0.42), (2.0, 1.0, 0.42), (1.0, 1.0, 0.42)]
METAL5_PASSES = [(5.0, 2.0, 0.6), (2.0, 5.0, 0.6), (2.0, 2.0, 0.6), (5.0, 1.0, 0.6), (1.0, 5.0, 0.6), (1.0, 1.0, 0.6)]
for name, number in METALS.items():
    space = {"Metal4": 0.7, "Metal5": 1.0}.get(name, 0.42)
    LAYERS[name] = {
        "number": number,
        "target": 0.45,
        "space": 0.42,
        "width": 1.0,
        "keepouts": [("macros", 1.0), ("edge", space), ([(number, 0), (number, 2)], space), ([TRANS], 1.0),
                     ([(number, NOFILL), (number, SLIT), NO_METAL_FILLER], 0.0)],
        "open": OPEN,
        "passes": METAL5_PASSES if name == "Metal5" else CLOSE_PASSES,
    }
# Space from the wires of near-critical paths
# With --avoid, the metal fill keeps this space in um from the wire rectangles in that file on their own layer, in
# place of the space above, where those are wider. The list of wires comes from flow/critical_nets.tcl, and the
# space from the coupling measured in the specification's floorplan section.
AVOID_SPACE = {"Metal1": 0.42, "Metal2": 1.0, "Metal3": 2.0, "Metal4": 2.0, "Metal5": 2.0, "TopMetal1": 3.1}
for name in METALS:
    LAYERS[name]["keepouts"].append(("avoid", AVOID_SPACE[name]))
LAYERS["TopMetal1"]["keepouts"] = [("macros", 3.1), ("edge", 3.1), ([(126, 0), (126, 2)], 3.1), ([TRANS], 4.9),
                                   ([(126, NOFILL), (126, SLIT), NO_METAL_FILLER], 0.0),
                                   ("avoid", AVOID_SPACE["TopMetal1"])]
LAYERS["TopMetal1"] |= {"space": 3.0, "width": 5.0}
LAYERS["TopMetal1"]["open"] = [(10.0, 10.0, 4.0), (10.0, 10.0, 3.1)]
LAYERS["TopMetal1"]["passes"] = [(10.0, 5.0, 3.1), (5.0, 10.0, 3.1), (5.0, 5.0, 3.1)]

# Density as the kit's deck measures it
# TopMetal2 is the chip's, so it is measured and never filled.
DENSITY = {"Activ": ([ACTIV, (1, FILLER), ACTIV_MASK], []), "GatPoly": ([GATPOLY, (5, FILLER)], [])}
DENSITY |= {name: ([(number, 0), (number, FILLER)], [(number, SLIT)]) for name, number in
            {**METALS, "TopMetal2": 134}.items()}
WINDOW = 800.0
STEP = 400.0
TILE = 200.0
CONTROL_TILE = 100.0


def fail(message):
    print(f"FILL FAIL: {message}", flush=True)
    sys.exit(1)


def say(message, started=None):
    if started is not None:
        message = f"{message} ({time.time() - started:.1f} s)"
    print(message, flush=True)


def arguments():
    parser = argparse.ArgumentParser(description="Add Activ, GatPoly and metal fill to the block's GDS")
    parser.add_argument("input", help="streamed GDS without fill, or with fill for --check")
    parser.add_argument("output", nargs="?", help="GDS to write")
    parser.add_argument("--check", action="store_true", help="check the fill of the input and write nothing")
    parser.add_argument("--top", default="bokaro_ina", help="the design's top cell")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--layers", default=",".join(LAYERS), help="comma-separated layers to fill")
    parser.add_argument("--boxes", help="text file to write the metal fill rectangles to, for the extraction")
    parser.add_argument("--avoid", help="text file of wire rectangles (layer and corners in nm, one a line) that the "
                        "metal fill keeps the larger space of AVOID_SPACE from")
    options = parser.parse_args()
    if not options.check and not options.output:
        parser.error("give the GDS to write, or --check")
    return options


class Block:
    """The streamed layout, its die, and the outlines of its placed cells and macros."""

    def __init__(self, path, top_name, threads, avoid=None):
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            fail(f"cannot read {path}: {str(error)[:200]}")
        if not self.layout.has_cell(top_name):
            names = ", ".join(cell.name for cell in self.layout.top_cells()) or "none"
            fail(f"{path} has no cell {top_name}. Its top cells are {names}")
        self.top = self.layout.cell(top_name)
        if self.top.bbox().empty():
            fail(f"{top_name} in {path} holds no shapes")
        if self.top.caller_cells():
            fail(f"{top_name} is placed inside another cell in {path}, and the fill belongs in the design's top cell")
        self.dbu = self.layout.dbu
        self.threads = threads
        boundary = db.Region(self.top.shapes(self.layout.layer(*BOUNDARY)))
        self.die = boundary.bbox() if not boundary.is_empty() else self.top.bbox()
        self.find_cells()
        self.avoid = {name: db.Region() for name in METALS}
        if avoid:
            self.read_avoid(avoid)

    def read_avoid(self, path):
        """The wire rectangles that the metal fill keeps its larger space from, by layer."""
        scale = 0.001 / self.dbu
        try:
            lines = open(path).read().splitlines()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for number, line in enumerate(lines, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in METALS:
                fail(f"{path} line {number}: '{line[:80]}' is not a metal layer and four corners")
            try:
                left, bottom, right, top = (round(int(value) * scale) for value in fields[1:])
            except ValueError:
                fail(f"{path} line {number}: '{line[:80]}' has a corner that is not a whole number of nm")
            if right <= left or top <= bottom:
                fail(f"{path} line {number}: '{line[:80]}' is an empty rectangle")
            self.avoid[fields[0]].insert(db.Box(left, bottom, right, top))
        say(f"Wires to keep the fill from: {len(lines)} rectangles in {path}")

    def find_cells(self):
        """Cells are the instances whose masters carry a boundary or a front-end layer. Macros draw above Metal1."""
        marks = [self.layout.layer(*layer) for layer in [BOUNDARY, *FRONT_END]]
        metals = {name: self.layout.layer(number, 0) for name, number in METALS.items()}
        kinds = {}
        self.cells = db.Region()
        self.macros = {name: db.Region() for name in METALS}
        self.cell_indexes, self.macro_indexes = set(), set()
        for instance in self.top.each_inst():
            index = instance.cell_index
            if index not in kinds:
                cell = self.layout.cell(index)
                is_cell = any(not cell.bbox(layer).empty() for layer in marks)
                drawn = [name for name, layer in metals.items() if not cell.bbox(layer).empty()]
                kinds[index] = (is_cell, drawn if is_cell and set(drawn) - {"Metal1"} else [])
            is_cell, drawn = kinds[index]
            if not is_cell:
                continue
            box = instance.bbox()
            self.cells.insert(box)
            self.cell_indexes.add(index)
            if drawn:
                self.macro_indexes.add(index)
                for name in drawn:
                    self.macros[name].insert(box)
        self.macro_count = sum(macros.count() for macros in self.macros.values())

    def shapes(self, layers, skip=()):
        """Each layer's shapes as a flat iterator, without the cells in skip."""
        found = []
        for layer in layers:
            if self.layout.find_layer(*layer) is None:
                continue
            shapes = self.top.begin_shapes_rec(self.layout.layer(*layer))
            if skip:
                shapes.unselect_cells(list(skip))
            found.append(shapes)
        return found

    def um(self, value):
        """A length in database units, on the kit's grid."""
        return round(value / GRID) * round(GRID / self.dbu)

    def processor(self, tile_width, tile_height, border=0, origin=None):
        processor = db.TilingProcessor()
        processor.dbu = self.dbu
        processor.threads = self.threads
        processor.frame = self.die.to_dtype(self.dbu)
        processor.tile_size(tile_width * self.dbu, tile_height * self.dbu)
        origin = origin or self.die.p1
        processor.tile_origin(origin.x * self.dbu, origin.y * self.dbu)
        if border:
            processor.tile_border(border * self.dbu, border * self.dbu)
        return processor


class Pieces(db.TileOutputReceiver):
    """Each tile's region, kept apart, so that no region larger than a tile is ever merged.

    The threads hand in the tiles in any order, so the regions are read back in the order of the tiles.
    """

    def __init__(self):
        self.tiles = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        if not obj.is_empty():
            self.tiles[(ix, iy)] = obj.dup()

    @property
    def regions(self):
        return [self.tiles[key] for key in sorted(self.tiles)]


class Sums(db.TileOutputReceiver):
    """Areas summed over the tiles in the order of the tiles, whatever order the threads hand them in, and the first
    area of each tile."""

    def __init__(self, count):
        self.count = count
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = list(obj)

    @property
    def totals(self):
        return [sum(self.values[key][at] for key in sorted(self.values)) for at in range(self.count)]

    @property
    def tiles(self):
        return {key: values[0] for key, values in self.values.items()}


def tile_areas(block, sources):
    """Area of the sources in each control tile."""
    processor = block.processor(block.um(CONTROL_TILE), block.um(CONTROL_TILE))
    for at, source in enumerate(sources):
        processor.input(f"s{at}", source)
    sums = Sums(1)
    processor.output("sums", sums)
    union = " + ".join(f"s{at}" for at in range(len(sources))) or "_tile - _tile"
    processor.queue(f"_output(sums, [(({union}) & _tile & _frame).area])")
    processor.execute("Tile areas")
    return sums.tiles


def control_tiles(block):
    size = block.um(CONTROL_TILE)
    tiles = {}
    for ix in range((block.die.width() + size - 1) // size):
        for iy in range((block.die.height() + size - 1) // size):
            left, bottom = block.die.left + ix * size, block.die.bottom + iy * size
            tiles[(ix, iy)] = db.Box(left, bottom, left + size, bottom + size) & block.die
    return tiles


def keepouts(block, name, spec, whole=False):
    """The keep-out shapes as tiling inputs, each with its distance in database units, and the edge distance.

    Unless whole is set, the shapes inside the outlines that a keep-out of the cells or macros already clears are
    left out, which saves flattening them.
    """
    inputs, edge = [], 0
    cell_space = max([distance for what, distance in spec["keepouts"] if what == "cells"], default=None)
    for what, distance in spec["keepouts"]:
        size = block.um(distance)
        if what == "edge":
            edge = size
        elif what == "cells":
            inputs.append(("cells", block.cells, size))
        elif what == "macros":
            inputs.append(("macros", block.macros[name], size))
        elif what == "avoid":
            if not block.avoid[name].is_empty():
                inputs.append(("near-critical wires", block.avoid[name], size))
        else:
            skip = ()
            if not whole:
                skip = block.cell_indexes if cell_space is not None and distance <= cell_space else block.macro_indexes
            label = " or ".join(f"{number}/{purpose}" for number, purpose in what)
            inputs += [(label, source, size) for source in block.shapes(what, skip)]
    return inputs, edge


def free_region(block, name, spec):
    """Where the layer's fill may go, as pieces of one tile each."""
    inputs, edge = keepouts(block, name, spec)
    inside = db.Region(block.die.enlarged(-edge, -edge))
    border = max([size for _, _, size in inputs], default=0)
    processor = block.processor(block.um(TILE), block.um(TILE), border + block.um(1.0))
    processor.input("inside", inside)
    terms = []
    for at, (_, source, size) in enumerate(inputs):
        processor.input(f"k{at}", source)
        terms.append(f"k{at}.sized({size}, {size}, 5)" if size else f"k{at}")
    pieces = Pieces()
    processor.output("free", pieces)
    keepout = " + ".join(terms) if terms else "inside - inside"
    processor.queue(f"_output(free, (inside & _tile) - ({keepout}))")
    processor.execute(f"Free area of {name}")
    return pieces.regions


def repair(block, name, spec, cells):
    """Remove the fill boxes that come closer to other fill than the rule allows, and return how many.

    Two pieces of room that nearly touch each start their pattern afresh, so their boxes can land too close. The
    boxes are read as drawn, not merged, so that boxes that touch or overlap are seen too. Of each pair too close,
    the box that comes last by its corners goes, and of boxes that overlap, all but the largest, so that the choice
    does not follow the order in which the space check reports a pair's two edges, which differs from run to run.
    """
    layer = block.layout.layer(spec["number"], FILLER)
    gap, size = block.um(spec["space"]), block.um(TILE)

    def corners(box):
        return (box.left, box.bottom, box.right, box.top)

    doomed = set()
    for x in range(block.die.left, block.die.right, size):
        for y in range(block.die.bottom, block.die.top, size):
            tile = db.Box(x, y, x + size, y + size)
            boxes = db.Region()
            boxes.merged_semantics = False
            boxes.insert(block.top.begin_shapes_rec_overlapping(layer, tile.enlarged(gap, gap)))
            drawn = [box.bbox() for box in boxes.each()]

            def hosts(edge):
                near = edge.bbox()
                return [box for box in drawn if box.overlaps(near.enlarged(1, 1)) and box.contains(near.center())]

            for pair in boxes.space_check(gap).each():
                found = sorted(set(hosts(pair.first) + hosts(pair.second)), key=corners)
                if found:
                    doomed.add(corners(found[-1]))
            if boxes.merged().count() != boxes.count():
                for polygon in boxes.merged().each():
                    inside = [box for box in drawn if polygon.bbox().contains(box.center())]
                    ranked = sorted(set(inside), key=lambda box: (box.area(), corners(box)))
                    doomed.update(corners(box) for box in ranked[:-1])
    indexes = {cell.cell_index() for cell in cells}
    for left, bottom, right, top in sorted(doomed):
        box = db.Box(left, bottom, right, top)
        for instance in list(block.top.each_overlapping_inst(box)):
            if instance.cell_index in indexes and instance.size() > 1:
                instance.explode()
        for instance in list(block.top.each_overlapping_inst(box)):
            if instance.cell_index in indexes and instance.bbox() == box:
                instance.delete()
    return len(doomed)


def verify(block, name, spec):
    """Count the fill shapes that come too close to a keep-out or to each other, or that are too narrow.

    The kit's deck measures spacing only between shapes apart, so it would miss fill drawn over a shape. This check
    sees that too, and it reads every shape, also those inside the cells and macros.
    """
    inputs, edge = keepouts(block, name, spec, whole=True)
    inside = db.Region(block.die.enlarged(-edge, -edge))
    border = max([size for _, _, size in inputs], default=0)
    processor = block.processor(block.um(TILE), block.um(TILE), border + block.um(1.0))
    processor.input("inside", inside)
    processor.input("fill", block.top.begin_shapes_rec(block.layout.layer(spec["number"], FILLER)))
    labels = ["outside the die's margin", f"closer than {spec['space']} um to other fill",
              f"narrower than {spec['width']} um"]
    terms = ["(fill - inside).count", f"fill.space_check({block.um(spec['space'])}).count",
             f"fill.width_check({block.um(spec['width'])}).count"]
    for at, (label, source, size) in enumerate(inputs):
        processor.input(f"k{at}", source)
        labels.append(f"within {size * block.dbu:g} um of {label}" if size else f"over {label}")
        terms.append(f"(fill & k{at}.sized({size - 1}, {size - 1}, 5)).count" if size else f"(fill & k{at}).count")
    sums = Sums(len(terms))
    processor.output("sums", sums)
    processor.queue(f"_output(sums, [{', '.join(terms)}])")
    processor.execute(f"Check of {name} fill")
    faults = [f"{label} ({count:.0f} places)" for count, label in zip(sums.totals, labels) if count]
    if faults:
        fail(f"{name} fill breaks its rules: {'; '.join(faults)}")


def hungry_region(block, spec, drawn, tiles):
    """The control tiles still below the layer's target density."""
    filled = tile_areas(block, block.shapes([(spec["number"], FILLER)]))
    region = db.Region()
    for key, box in tiles.items():
        if drawn.get(key, 0.0) + filled.get(key, 0.0) < spec["target"] * box.area():
            region.insert(box)
    return region


def open_regions(block, spec, drawn, tiles, free):
    """For each open pattern, the control tiles where it is the sparsest to reach the target, if any does."""
    room = tile_areas(block, [free])
    regions = [db.Region() for _ in spec["open"]]
    for key, box in tiles.items():
        for at, (width, height, space) in enumerate(spec["open"]):
            ratio = width * height / ((width + space) * (height + space))
            if drawn.get(key, 0.0) + ratio * room.get(key, 0.0) >= spec["target"] * box.area():
                break
        regions[at].insert(box)
    return regions


def place(block, name, cell, pattern, free, allowed, aligned):
    """Place one pattern into the free area of the allowed tiles, clear of the fill already there.

    An aligned pattern keeps one origin over the die. Any other starts afresh at each piece of room and repeats
    until nothing more fits, so that it follows channels between wires and rails.
    """
    width, height, space = pattern
    filled = block.layout.layer(LAYERS[name]["number"], FILLER)
    step_x, step_y, gap = block.um(width + space), block.um(height + space), block.um(space)
    box = db.Box(0, 0, block.um(width), block.um(height))
    if aligned:
        # Make the tiles whole multiples of the pattern's step, so that no fill box crosses a tile's edge.
        tile_x = step_x * max(1, round(TILE / (width + space)))
        tile_y = step_y * max(1, round(TILE / (height + space)))
        room = "(free & allowed & _tile)"
    else:
        # Keep half the space from each tile's edge, since the two sides of an edge start afresh. Shrink the room by
        # one grid step and snap it, so that each piece starts on the kit's grid.
        tile_x = tile_y = block.um(TILE)
        half, grid = gap // 2 + block.um(GRID), block.um(GRID)
        room = f"(free & allowed & _tile.sized(-{half}))"
    processor = block.processor(tile_x, tile_y, gap + block.um(1.0))
    processor.input("free", free)
    processor.input("allowed", allowed)
    processor.input("placed", block.top.begin_shapes_rec(filled))
    pieces = Pieces()
    processor.output("room", pieces)
    room = f"({room} - placed.sized({gap}, {gap}, 5))"
    if not aligned:
        room = f"{room}.sized(-{grid}).snapped({grid}, {grid})"
    processor.queue(f"_output(room, {room})")
    processor.execute(f"Room for {name} fill")
    for region in pieces.regions:
        if aligned:
            block.top.fill_region(region, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                                  block.die.p1, None, db.Vector(0, 0), None, db.Box())
        else:
            block.top.fill_region_multi(region, cell.cell_index(), box, db.Vector(step_x, 0), db.Vector(0, step_y),
                                        db.Vector(gap, gap), None, db.Box())
    return sum(parent.inst().size() for parent in cell.each_parent_inst())


def fill_layer(block, name, spec, drawn):
    started = time.time()
    number = spec["number"]
    pieces = free_region(block, name, spec)
    free = db.Region()
    for region in pieces:
        free.insert(region)
    area = sum(region.area() for region in pieces) * block.dbu ** 2 / 1e6
    say(f"{name}: free area {area:.4f} mm2", started)
    tiles = control_tiles(block)
    total, cells = 0, []
    for (width, height, space), allowed in zip(spec["open"], open_regions(block, spec, drawn, tiles, free)):
        if allowed.is_empty():
            continue
        cell = fill_cell(block, name, number, width, height, space)
        cells.append(cell)
        count = place(block, name, cell, (width, height, space), free, allowed, True)
        total += count
        say(f"  {width} x {height} um, {space} um apart, in {allowed.count()} tiles: {count} shapes", started)
    for pattern in spec["passes"]:
        width, height, space = pattern
        hungry = hungry_region(block, spec, drawn, tiles)
        if hungry.is_empty():
            say(f"  every tile has reached {100 * spec['target']:.0f}%", started)
            break
        cell = fill_cell(block, name, number, width, height, space)
        cells.append(cell)
        count = place(block, name, cell, pattern, free, hungry, False)
        total += count
        say(f"  {width} x {height} um, {space} um apart, in {hungry.count()} tiles: {count} shapes", started)
    removed = repair(block, name, spec, cells)
    if removed:
        say(f"  removed {removed} shapes that came too close to other fill", started)
    for cell in cells:
        if not cell.caller_cells():
            block.layout.delete_cell(cell.cell_index())
    if total - removed:
        verify(block, name, spec)
    say(f"{name}: {total - removed} shapes, checked", started)


def fill_cell(block, name, number, width, height, space):
    cell_name = f"{block.top.name}_fill_{name.lower()}_{block.um(width)}x{block.um(height)}_{block.um(space)}"
    if block.layout.has_cell(cell_name):
        fail(f"the layout already has a cell {cell_name}")
    cell = block.layout.create_cell(cell_name)
    cell.shapes(block.layout.layer(number, FILLER)).insert(db.Box(0, 0, block.um(width), block.um(height)))
    return cell


def windows(block):
    """The kit's 800 um windows, with the extra row and column that end on the die's top and right edges."""
    die, size, step = block.die, block.um(WINDOW), block.um(STEP)

    def starts(low, length):
        count = max(1 + (length - size) // step, 1)
        found = [low + at * step for at in range(count)]
        if length > size + (count - 1) * step:
            found.append(low + max(length - size, 0))
        return found

    return [db.Box(x, y, x + size, y + size) & die for x in starts(die.left, die.width())
            for y in starts(die.bottom, die.height())]


def densities(block):
    """Per layer, the global density and the lowest and highest window as fractions, and the area of each tile."""
    boxes = windows(block)
    frames = [db.Region(box) for box in boxes]
    table, tiles = {}, {}
    for name, (layers, slits) in DENSITY.items():
        sources, cut = block.shapes(layers), block.shapes(slits)
        if not sources:
            table[name], tiles[name] = (0.0, 0.0, 0.0), {}
            continue
        processor = block.processor(block.um(CONTROL_TILE), block.um(CONTROL_TILE))
        for at, source in enumerate(sources):
            processor.input(f"s{at}", source)
        for at, source in enumerate(cut):
            processor.input(f"c{at}", source)
        for at, frame in enumerate(frames):
            processor.input(f"w{at}", frame)
        union = " + ".join(f"s{at}" for at in range(len(sources)))
        if cut:
            union = f"({union}) - ({' + '.join(f'c{at}' for at in range(len(cut)))})"
        parts = ", ".join(f"(layer & w{at}).area" for at in range(len(frames)))
        sums = Sums(len(frames) + 1)
        processor.output("sums", sums)
        processor.queue(f"var layer = ({union}) & _tile & _frame; _output(sums, [layer.area, {parts}])")
        processor.execute(f"Density of {name}")
        ratios = [value / box.area() for value, box in zip(sums.totals[1:], boxes)]
        table[name], tiles[name] = (sums.totals[0] / block.die.area(), min(ratios), max(ratios)), sums.tiles
    return table, tiles


def print_densities(title, table):
    say(title)
    for name, (overall, low, high) in table.items():
        say(f"  {name:<10} {100 * overall:6.2f}%   800 um windows {100 * low:6.2f}% to {100 * high:6.2f}%")


def main():
    options = arguments()
    started = time.time()
    say(f"Reading {options.input}")
    block = Block(options.input, options.top, options.threads, options.avoid)
    say(f"Die {block.die.to_dtype(block.dbu)}, {block.cells.count()} cells, {block.macro_count} macro outlines",
        started)
    names = [name for name in options.layers.split(",") if name]
    unknown = [name for name in names if name not in LAYERS]
    if unknown:
        fail(f"no fill rules for {', '.join(unknown)}. The layers with rules are {', '.join(LAYERS)}")
    held = [name for name, spec in LAYERS.items() if has_fill(block, spec)]
    if options.check:
        if not held:
            fail(f"{options.input} holds no fill")
        for name in names:
            if name not in held:
                say(f"{name}: no fill")
                continue
            verify(block, name, LAYERS[name])
            say(f"{name} fill checked", started)
        print_densities("Density", densities(block)[0])
        say(f"Checked {options.input}", started)
        if options.boxes:
            write_boxes(block, options.boxes, started)
        return
    if held:
        fail(f"{options.input} already holds {', '.join(held)} fill. Give it the unfilled stream")
    table, drawn = densities(block)
    print_densities("Density before fill", table)
    say("Density measured", started)
    for name in names:
        fill_layer(block, name, LAYERS[name], drawn[name])
    table, _ = densities(block)
    print_densities("Density after fill", table)
    say("Density measured", started)
    options_out = db.SaveLayoutOptions()
    options_out.format = "GDS2"
    # No time stamps, so that the same input gives the same file
    options_out.gds2_write_timestamps = False
    block.layout.write(options.output, options_out)
    say(f"Wrote {options.output}", started)
    if options.boxes:
        write_boxes(block, options.boxes, started)


def write_boxes(block, path, started):
    """Write each metal fill rectangle as its layer and corners in nanometres, one a line."""
    scale = block.dbu * 1000.0
    count = 0
    with open(path, "w") as boxes:
        for name, number in METALS.items():
            for shapes in block.shapes([(number, FILLER)]):
                while not shapes.at_end():
                    shape = shapes.shape()
                    if not shape.is_box():
                        fail(f"a {name} fill shape is not a rectangle: {shape}")
                    box = shape.bbox().transformed(shapes.trans())
                    corners = [round(value * scale) for value in (box.left, box.bottom, box.right, box.top)]
                    boxes.write(f"{name} {' '.join(str(value) for value in corners)}\n")
                    count += 1
                    shapes.next()
    say(f"Wrote {count} metal fill rectangles to {path}", started)


def has_fill(block, spec):
    shapes = block.shapes([(spec["number"], FILLER)])
    return bool(shapes) and not db.Region(shapes[0]).is_empty()


if __name__ == "__main__":
    main()
