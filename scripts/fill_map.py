# Layer density of a level's GDS by windows and by region, and the area that
# metal fill could still use (klayout -zz -r, with -rd gds, level, out and
# optionally window, keepout)

import csv

import pya

THREADS = 4
WINDOW_UM = float(globals().get("window", "50"))
KEEPOUT_UM = float(globals().get("keepout", "0"))

# Drawing and fill datatypes, as the kit's density deck joins them
LAYERS = {
    "Activ": (1, 0, 22),
    "GatPoly": (5, 0, 22),
    "Metal1": (8, 0, 22),
    "Metal2": (10, 0, 22),
    "Metal3": (30, 0, 22),
    "Metal4": (50, 0, 22),
    "Metal5": (67, 0, 22),
    "TopMetal1": (126, 0, 22),
    "TopMetal2": (134, 0, 22),
}
METALS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]

# The kit's metal filler keeps 0.42 um from drawn metal and places squares of
# at least 1 um, so only gaps of 1.84 um or more can take fill
FILL_CLEARANCE_UM = 0.42
FILL_SQUARE_UM = 1.0

SRAM = "RM_IHPSG13_1P_256x48_c2_bm_bist"
TILE = "trg_tile"


class Collector(pya.TileOutputReceiver):
    def __init__(self):
        self.values = {}

    def put(self, ix, iy, tile, obj, dbu, clip):
        self.values[(ix, iy)] = obj


layout = pya.Layout()
layout.read(gds)
top = layout.cell(level)
dbu = layout.dbu
die = top.dbbox()


# Every layer exists before the first shape iterator, since adding one later
# invalidates the iterators
indexes = {}
for layer, drawing, filler in LAYERS.values():
    for datatype in (drawing, filler):
        indexes[(layer, datatype)] = layout.layer(layer, datatype)
layout.update()


def layer_index(layer, datatype):
    return indexes[(layer, datatype)]


# The tiling processor keeps no reference to a region input
boundary = pya.Region(die.to_itype(dbu))


def tiled(layer_name, expression, window_um, border_um=0.0):
    layer, drawing, filler = LAYERS[layer_name]
    processor = pya.TilingProcessor()
    processor.input("d", layout.begin_shapes(top, layer_index(layer, drawing)))
    processor.input("f", layout.begin_shapes(top, layer_index(layer, filler)))
    processor.input("b", boundary)
    processor.tile_size(window_um, window_um)
    processor.tile_origin(die.left, die.bottom)
    processor.tile_border(border_um, border_um)
    processor.dbu = dbu
    processor.threads = THREADS
    collector = Collector()
    processor.output("o", collector)
    processor.queue(expression)
    processor.execute(f"{layer_name} by windows")
    return collector.values


# Density by windows
window_rows = []
window_areas = {}
for name in LAYERS:
    areas = tiled(name, "_output(o, (d + f).area(_tile.bbox))", WINDOW_UM)
    for (ix, iy), area in sorted(areas.items()):
        x0 = die.left + ix * WINDOW_UM
        y0 = die.bottom + iy * WINDOW_UM
        window = pya.DBox(x0, y0, x0 + WINDOW_UM, y0 + WINDOW_UM) & die
        if window.empty() or window.area() <= 0:
            continue
        window_areas[(name, ix, iy)] = (window.area(), area * dbu * dbu)
        window_rows.append([name, ix, iy, f"{x0:.2f}", f"{y0:.2f}", f"{window.area():.1f}",
                            f"{100.0 * area * dbu * dbu / window.area():.2f}"])

with open(out + ".windows.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["layer", "ix", "iy", "x_um", "y_um", "window_um2", "density_pct"])
    writer.writerows(window_rows)

# Windows of the kit's local rules (800 um, stepped by 400 um), summed from
# the small windows, so their edges lie on the small windows' grid. A side
# shorter than 800 um takes one window over the whole side.
LOCAL_UM = 800.0
LOCAL_STEP_UM = 400.0
columns = max(ix for _, ix, _ in window_areas) + 1
rows = max(iy for _, _, iy in window_areas) + 1


def starts(count, length):
    span = int(LOCAL_UM / WINDOW_UM)
    step = int(LOCAL_STEP_UM / WINDOW_UM)
    if length <= LOCAL_UM:
        return [(0, count)]
    found = [(first, span) for first in range(0, count - span + 1, step)]
    if found[-1][0] + span < count:
        found.append((count - span, span))
    return found


local_rows = []
for name in LAYERS:
    for first_x, span_x in starts(columns, die.width()):
        for first_y, span_y in starts(rows, die.height()):
            area = 0.0
            layer_area = 0.0
            for ix in range(first_x, first_x + span_x):
                for iy in range(first_y, first_y + span_y):
                    window, covered = window_areas.get((name, ix, iy), (0.0, 0.0))
                    area += window
                    layer_area += covered
            local_rows.append([name, f"{die.left + first_x * WINDOW_UM:.1f}",
                               f"{die.bottom + first_y * WINDOW_UM:.1f}",
                               f"{100.0 * layer_area / area:.2f}"])

with open(out + ".local.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["layer", "x_um", "y_um", "density_pct"])
    writer.writerows(local_rows)

# Regions: macros and tiles by instance, the keep-out, and the rest
regions = []
for instance in top.each_inst():
    name = instance.cell.name
    if name in (SRAM, TILE):
        regions.append(("SRAM" if name == SRAM else "tile", instance.dbbox()))
if KEEPOUT_UM > 0:
    regions.append(("keep-out", pya.DBox(die.right - KEEPOUT_UM, die.top - KEEPOUT_UM,
                                         die.right, die.top)))

region_rows = []
for name, (layer, drawing, filler) in LAYERS.items():
    shapes = pya.Region(layout.begin_shapes(top, layer_index(layer, drawing)))
    shapes += pya.Region(layout.begin_shapes(top, layer_index(layer, filler)))
    shapes.merge()
    fill_only = pya.Region(layout.begin_shapes(top, layer_index(layer, filler)))
    totals = {}
    covered = pya.Region()
    for kind, box in regions:
        clip = pya.Region(box.to_itype(dbu))
        covered += clip
        entry = totals.setdefault(kind, [0.0, 0.0, 0.0])
        entry[0] += box.area()
        entry[1] += (shapes & clip).area() * dbu * dbu
        entry[2] += (fill_only & clip).area() * dbu * dbu
    rest = pya.Region(die.to_itype(dbu)) - covered
    totals["rest"] = [rest.area() * dbu * dbu, (shapes & rest).area() * dbu * dbu,
                      (fill_only & rest).area() * dbu * dbu]
    totals["block"] = [die.area(), shapes.area() * dbu * dbu, fill_only.area() * dbu * dbu]
    for kind, (area, metal, fill) in totals.items():
        if area > 0:
            region_rows.append([name, kind, f"{area:.1f}", f"{metal:.1f}", f"{fill:.1f}",
                                f"{100.0 * metal / area:.2f}"])

with open(out + ".regions.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["layer", "region", "area_um2", "layer_area_um2", "fill_area_um2", "density_pct"])
    writer.writerows(region_rows)

# Room left for metal fill: area at the fill clearance from drawn metal, and
# the parts of it where a square of 1 um (the smallest fill), 2 um and 3.5 um
# fits, which tells how wide the gaps are
clearance = int(round(FILL_CLEARANCE_UM / dbu))
squares = [FILL_SQUARE_UM, 2.0, 3.5]
border = int(round(5.0 / dbu))
openings = "".join(
    f"var fits{index} = free.sized(-{int(round(size / 2 / dbu))}).sized({int(round(size / 2 / dbu))}); "
    for index, size in enumerate(squares))
expression = (
    f"var free = (_tile.sized({border}) & b) - d.sized({clearance}) - f.sized({clearance}); "
    + openings
    + "_output(o, [free.area(_tile.bbox), "
    + ", ".join(f"fits{index}.area(_tile.bbox)" for index in range(len(squares)))
    + "])"
)
free_rows = []
for name in METALS:
    values = tiled(name, expression, 200.0, border_um=5.0)
    totals = [sum(value[column] for value in values.values()) * dbu * dbu
              for column in range(len(squares) + 1)]
    free_rows.append([name, f"{die.area():.1f}"] + [f"{100.0 * total / die.area():.2f}" for total in totals])

with open(out + ".room.csv", "w", newline="") as stream:
    writer = csv.writer(stream)
    writer.writerow(["layer", "area_um2", "clear_pct", "fits_square_pct", "fits_2um_pct", "fits_3p5um_pct"])
    writer.writerows(free_rows)

print(f"map: {len(window_rows)} windows of {WINDOW_UM} um, {len(region_rows)} region rows, {out}.*.csv")
