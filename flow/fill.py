# Density fill

import concurrent.futures
import ctypes
import multiprocessing
import os
import queue
import signal
import time

import pya

# Restore the default action of SIGTERM
# KLayout's Ruby interpreter catches SIGTERM and carries on, and forked workers inherit its handler. Python stops
# workers with SIGTERM and the stage time-out stops the fill with it, so it must end the process.
signal.signal(signal.SIGTERM, signal.SIG_DFL)

start = time.time()


def log(text):
    print(f"[fill {time.time() - start:6.1f} s] {text}", flush=True)


# Read the sealed layout
layout = pya.Layout()
layout.read(input)
top = layout.cell(design)
if top is None:
    raise RuntimeError(f"{input} has no cell {design}")
dbu = layout.dbu
die = top.bbox()
workers = min(int(globals().get("threads", 8)), 8)
log(f"{design}: {die.width() * dbu:.1f} x {die.height() * dbu:.1f} um, {workers} workers")


def units(um):
    return int(round(um / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# Layers
FILL, NOFILL = 22, 23
front = {"Activ": 1, "GatPoly": 5}
metals = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
top_metals = {"TopMetal1": 126, "TopMetal2": 134}
counted = {"Activ": [(1, 0), (1, 20), (1, FILL)], "GatPoly": [(5, 0), (5, FILL)],
           **{name: [(number, 0), (number, FILL)] for name, number in top_metals.items()}}
front_drawn = [(1, 0), (1, 20), (5, 0), (6, 0), (7, 21), (14, 0), (26, 0), (28, 0), (31, 0), (32, 0), (46, 21),
               (1, FILL), (5, FILL), (1, NOFILL), (5, NOFILL)]
routing_layers = {8, 10, 30, 50, 67, 126, 134, 19, 29, 49, 66, 125, 133, 63}

# Distances, each a little over its rule
SEAL_MARGIN = units(6.0)  # Seal.b 4.9
CELL_MARGIN = units(2.0)
FRONT_SPACE = units(1.6)  # AFil.c, AFil.d, AFil.i, GFil.d, GFil.e up to 1.5
METAL_SPACE = units(0.45)  # MFil.c 0.42
METAL_WIDTH = units(1.0)  # MFil.a1
METAL_RULE_SPACE = units(0.42)  # MFil.b, MFil.c
NOFILL_SPACE = units(1.0)  # MFil.d
STANDARD_CELL_SIZE = units(50.0)

# Tiles and fill units
# The tiles hold whole 5 um units, so no fill shape crosses a tile edge.
TILE = units(50.0)
UNIT = units(5.0)

# One Activ square and one GatPoly bar across it per unit
# The bar overhangs the square by 0.25 um on both sides (GFil.j asks for 0.18) and ends inside it vertically.
ACTIV_SQUARE = pya.Box(units(0.7), units(0.3), units(4.3), units(4.7))
GATPOLY_BAR = pya.Box(units(0.45), units(1.2), units(4.55), units(3.8))
FOOTPRINT = ACTIV_SQUARE + GATPOLY_BAR

# Metal squares from sparse to dense, each centred in its unit
METAL_SIZES = [units(size / 100) for size in range(150, 451, 25)] + [units(4.55)]

# Density goals for every metal
METAL_GLOBAL = 0.38
METAL_WINDOW_LOW = 0.30
METAL_TILE_HIGH = 0.70
WINDOW = units(800.0)
STEP = units(400.0)

# Density rules as (global minimum, global maximum, window minimum, window maximum)
limits = {"Activ": (0.35, 0.55, 0.25, 0.65), "GatPoly": (0.15, None, None, None),
          "Metal1": (0.35, 0.60, 0.25, 0.75), "TopMetal1": (0.25, 0.70, None, None),
          "TopMetal2": (0.25, 0.70, None, None)}
for name in metals:
    limits[name] = limits["Metal1"]

# Find the area inside the seal ring
seal_cells = {cell.cell_index() for cell in layout.each_cell() if cell.name.lower().startswith("sealring")}
inner = pya.Region(top.begin_shapes_rec(layer(39))).merged().holes()
if inner.is_empty():
    inner = pya.Region(die)
    log("no seal ring found, filling up to the die edge")
inner = inner.sized(-SEAL_MARGIN)
log(f"fill inside {inner.bbox().to_dtype(dbu)}")

# Sort the placed cells
# Via cells are routing. Every other cell keeps front-end fill off its outline, and cells larger
# than a standard cell (macros, pads, pad fillers, corners) keep metal fill off as well.
numbers = {index: layout.get_info(index).layer for index in layout.layer_indexes()}
routing_cells, front_blocks, metal_blocks = set(), set(), set()
for cell_index in top.each_child_cell():
    cell = layout.cell(cell_index)
    used = {numbers[index] for index in layout.layer_indexes() if not cell.bbox(index).empty()}
    if cell_index in seal_cells:
        continue
    if used <= routing_layers:
        routing_cells.add(cell_index)
        continue
    front_blocks.add(cell_index)
    if max(cell.bbox().width(), cell.bbox().height()) > STANDARD_CELL_SIZE:
        metal_blocks.add(cell_index)
log(f"cells: {len(routing_cells)} via cells, {len(front_blocks)} blocking front-end fill, "
    f"{len(metal_blocks)} blocking metal fill")

columns = (die.width() + TILE - 1) // TILE
rows = (die.height() + TILE - 1) // TILE
tiles = [(column, row) for row in range(rows) for column in range(columns)]


def tile_box(tile):
    left, bottom = die.left + tile[0] * TILE, die.bottom + tile[1] * TILE
    return pya.Box(left, bottom, min(left + TILE, die.right), min(bottom + TILE, die.top))


def lattice(box, shape):
    region = pya.Region()
    region.merged_semantics = False
    for x in range(box.left, box.right - UNIT + 1, UNIT):
        for y in range(box.bottom, box.top - UNIT + 1, UNIT):
            region.insert(shape.moved(x, y))
    return region


def squares(size):
    offset = (UNIT - size) // 2
    return pya.Box(offset, offset, offset + size, offset + size)


def blocks(box, cells):
    region = pya.Region()
    for instance in top.each_overlapping_inst(box.enlarged(CELL_MARGIN, CELL_MARGIN)):
        if instance.cell_index in cells:
            region.insert(instance.bbox())
    return region.sized(CELL_MARGIN)


def drawn(box, layers, margin=0):
    region = pya.Region()
    for number, datatype in layers:
        region.insert(top.begin_shapes_rec_overlapping(layer(number, datatype), box.enlarged(margin, margin)))
    return region


def metal_free(box, number):
    metal = drawn(box, [(number, 0), (number, 2), (number, FILL)], METAL_SPACE)
    free = (pya.Region(box) & inner) - blocks(box, metal_blocks)
    if not free.is_empty():
        nofill = drawn(box, [(number, NOFILL), (160, 0), (26, 0)], NOFILL_SPACE)
        free -= metal.sized(METAL_SPACE) + nofill.sized(NOFILL_SPACE)
    return free, metal


def metal_pieces(free, box, size):
    pieces = free & lattice(box, squares(size))
    return pieces.sized(-METAL_WIDTH // 2).sized(METAL_WIDTH // 2).merged()


def survey(tile):
    # Measure what is drawn and how much each metal square size would add
    box = tile_box(tile)
    found = {"area": box.area()}
    for name, layers in counted.items():
        found[name] = (drawn(box, layers) & pya.Region(box)).area(), []
    for name, number in metals.items():
        free, metal = metal_free(box, number)
        capacity = [] if free.is_empty() else [metal_pieces(free, box, size).area() for size in METAL_SIZES]
        found[name] = (metal & pya.Region(box)).area(), capacity
    return tile, found


# Hand shapes back from the workers as plain numbers
# A KLayout object pickled in a worker fails to load in the parent and stalls the pool.
def outline(polygon):
    if polygon.is_box():
        box = polygon.bbox()
        return box.left, box.bottom, box.right, box.top
    rings = [polygon.each_point_hull()] + [polygon.each_point_hole(hole) for hole in range(polygon.holes())]
    return tuple(tuple(value for point in ring for value in (point.x, point.y)) for ring in rings)


def shape_of(values):
    if isinstance(values[0], int):
        return pya.Box(*values)
    rings = [[pya.Point(ring[at], ring[at + 1]) for at in range(0, len(ring), 2)] for ring in values]
    polygon = pya.Polygon(rings[0], True)
    for hole in rings[1:]:
        polygon.insert_hole(hole, True)
    return polygon


def fill(task):
    tile, sizes = task
    box = tile_box(tile)
    shapes, areas, dropped = {}, {}, {}

    # Place whole Activ and GatPoly units clear of every cell
    free = (pya.Region(box) & inner) - blocks(box, front_blocks)
    if not free.is_empty():
        free -= drawn(box, front_drawn, FRONT_SPACE).sized(FRONT_SPACE)
        placed = [footprint.bbox().p1 - FOOTPRINT.p1 for footprint in lattice(box, FOOTPRINT).inside(free).each()]
        for name, shape in [("Activ", ACTIV_SQUARE), ("GatPoly", GATPOLY_BAR)]:
            shapes[name] = [outline(pya.Polygon(shape.moved(corner))) for corner in placed]
            areas[name] = len(placed) * shape.area()

    # Fill each metal with the square size picked for this tile
    # Pieces that a corner or a pinch leaves too narrow or too close are dropped.
    for name, size in sizes.items():
        free, metal = metal_free(box, metals[name])
        pieces = metal_pieces(free, box, size)
        faults = pieces.width_check(METAL_WIDTH).polygons() + pieces.space_check(METAL_RULE_SPACE).polygons() + \
            pieces.separation_check(metal, METAL_RULE_SPACE).polygons()
        kept = pieces.not_interacting(faults) if not faults.is_empty() else pieces
        shapes[name], areas[name] = [outline(polygon) for polygon in kept.each()], kept.area()
        dropped[name] = pieces.count() - kept.count()
    return tile, shapes, areas, dropped


# Windows as the density deck places them, each held as the tiles that it covers
# The window densities are exact when the windows start on the tile grid, as they do on a die of whole 50 um steps.
def windows():
    def starts(length):
        found = list(range(0, max(length - WINDOW, 0) + 1, STEP))
        if found[-1] + WINDOW < length:
            found.append(length - WINDOW)
        return found
    span = (WINDOW + TILE - 1) // TILE
    return [((x * dbu, y * dbu), [(x // TILE + column, y // TILE + row) for column in range(span) for row in range(span)
                                  if x // TILE + column < columns and y // TILE + row < rows])
            for x in starts(die.width()) for y in starts(die.height())]


def densities(amounts):
    total = sum(amounts.values()) / sum(area.values())
    per_window = [(sum(amounts[tile] for tile in members) / sum(area[tile] for tile in members), corner)
                  for corner, members in windows()]
    return total, min(per_window), max(per_window)


def pick(present, capacity, goal):
    if present >= goal or not capacity:
        return None, present
    for choice, amount in enumerate(capacity):
        if present + amount >= goal:
            return choice, present + amount
    return len(capacity) - 1, present + capacity[-1]


def plan(found):
    # Raise one tile target until the global goal is met, then raise it further under thin windows
    for target in [step / 100 for step in range(20, 71)]:
        goals = {tile: target for tile in tiles}
        picks = {tile: pick(*found[tile], goals[tile] * area[tile]) for tile in tiles}
        if sum(amount for _, amount in picks.values()) >= METAL_GLOBAL * sum(area.values()):
            break
    for _ in range(20):
        thin = {tile for _, members in windows()
                if sum(picks[tile][1] for tile in members) < METAL_WINDOW_LOW * sum(area[tile] for tile in members)
                for tile in members}
        if not thin:
            break
        for tile in thin:
            goals[tile] = min(goals[tile] + 0.05, METAL_TILE_HIGH)
            picks[tile] = pick(*found[tile], goals[tile] * area[tile])
    return target, {tile: choice for tile, (choice, _) in picks.items()}


def follow_parent(parent):
    # Have the kernel kill this worker when the parent dies
    # Siblings hold the task queue open, so a worker of a killed parent would otherwise wait on it forever.
    ctypes.CDLL(None, use_errno=True).prctl(1, signal.SIGKILL)  # PR_SET_PDEATHSIG
    if os.getppid() != parent:
        os._exit(1)


def run(function, tasks, verb):
    finished = queue.SimpleQueue()
    for task in tasks:
        executor.submit(function, task).add_done_callback(finished.put)
    results = {}
    try:
        while len(results) < len(tasks):
            try:
                future = finished.get(timeout=tile_timeout)
            except queue.Empty:
                left = len(tasks) - len(results)
                raise TimeoutError(f"no tile {verb} within {tile_timeout:g} s, {left} left") from None
            tile, *result = future.result()
            results[tile] = result
            if len(results) % 500 == 0 or len(results) == len(tasks):
                log(f"{verb} {len(results)} of {len(tasks)} tiles")
    except BaseException as error:
        log(f"stopping the workers: {error!r}")
        for process in multiprocessing.active_children():
            process.kill()
        executor.shutdown(wait=False, cancel_futures=True)
        raise
    return results


# Start the workers
# The executor forks every worker at the first submit, while the main thread is the only one, so the workers
# share the layout read above and inherit no lock held by another thread. A worker that dies breaks the executor
# and fails the run, where a pool would wait for its tiles forever.
executor = concurrent.futures.ProcessPoolExecutor(workers, mp_context=multiprocessing.get_context("fork"),
                                                  initializer=follow_parent, initargs=(os.getpid(),))
tile_timeout = float(globals().get("tile_timeout", 300))

# Survey every tile
surveyed = {tile: found for tile, (found,) in run(survey, tiles, "surveyed").items()}
area = {tile: surveyed[tile]["area"] for tile in tiles}

# Pick a metal square size for every tile
sizes = {tile: {} for tile in tiles}
for name in metals:
    found = {tile: surveyed[tile][name] for tile in tiles}
    total, low, high = densities({tile: found[tile][0] for tile in tiles})
    target, choices = plan(found)
    for tile, choice in choices.items():
        if choice is not None:
            sizes[tile][name] = METAL_SIZES[choice]
    log(f"{name}: drawn {total:.1%}, windows {low[0]:.1%} to {high[0]:.1%}, tile target from {target:.0%}")

# Fill every tile
filled = run(fill, [(tile, sizes[tile]) for tile in tiles], "filled")
executor.shutdown()

# Collect the shapes in tile order
# The order of the shapes in the GDS then does not depend on which worker finished first.
names = [*front, *metals]
added = {name: [] for name in names}
amounts = {name: {tile: surveyed[tile][name][0] for tile in tiles} for name in names}
dropped = {name: 0 for name in metals}
for tile in tiles:
    shapes, areas, faults = filled[tile]
    for name in shapes:
        added[name].extend(shapes[name])
        amounts[name][tile] += areas[name]
    for name in faults:
        dropped[name] += faults[name]

def breaches(name, total, low, high):
    global_low, global_high, window_low, window_high = limits[name]
    found = []
    if total < global_low or (global_high and total > global_high):
        found.append(f"global {total:.1%} outside {global_low:.0%} to {global_high or 1:.0%}")
    if window_low and low[0] < window_low:
        found.append(f"window at {low[1]} under {window_low:.0%}")
    if window_high and high[0] > window_high:
        found.append(f"window at {high[1]} over {window_high:.0%}")
    return found


# Put the fill into the top cell and report the densities reached
failed = []
for name in names:
    region = pya.Region()
    for values in added[name]:
        region.insert(shape_of(values))
    top.shapes(layer({**front, **metals}[name], FILL)).insert(region)
    total, low, high = densities(amounts[name])
    note = f", {dropped[name]} pieces dropped" if dropped.get(name) else ""
    log(f"{name}: {len(added[name])} shapes{note}, global {total:.1%}, windows {low[0]:.1%} at {low[1]} "
        f"to {high[0]:.1%} at {high[1]}")
    failed += [f"{name} {breach}" for breach in breaches(name, total, low, high)]

# Report the top metals, which get no fill
for name in top_metals:
    total = sum(surveyed[tile][name][0] for tile in tiles) / sum(area.values())
    log(f"{name}: no fill, global {total:.1%}")
    failed += [f"{name} {breach}" for breach in breaches(name, total, None, None)]

layout.write(output)
log(f"wrote {output} in {time.time() - start:.0f} s")
for breach in failed:
    log(f"density rule not met: {breach}")
