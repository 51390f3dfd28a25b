# Courser-CSD Activ and GatPoly fill

import klayout.db as db

ACTIV_FILL = (1, 22)
GATPOLY_FILL = (5, 22)
EDGE_SEAL = (39, 0)
# Activ, GatPoly, Cont, nSD, pSD, TRANS, NWell, ThickGateOx, PWell
DEVICE_LAYERS = [1, 5, 6, 7, 14, 26, 31, 44, 46]

# Shapes of the fill. Activ squares of 3.4 um stand 1.6 um apart, as in the kit's own fill. Each
# square carries two GatPoly bars of 4.1 by 1.1 um across it, which reach 0.35 um beyond its
# sides (the end cap needs 0.18 um, rule GFil.j), stand 0.15 um inside its other two sides and
# 0.9 um apart (0.8 um needed, rule GFil.c). Bars of neighbouring squares stand 0.9 um apart end to
# end. Where a whole square does not fit, plain GatPoly bars of 5.0 by 1.4 um, 1.1 um apart, fill
# what is left, clear of the squares and their bars. Everything keeps 1.5 um from wells and
# blocks, which lie inside the cells' outlines.
SQUARE = 3.4
SQUARE_GAP = 1.6
CROSS_BAR = (4.1, 1.1)
CROSS_BAR_Y = (0.15, 2.15)
BAR = (5.0, 1.4)
BAR_GAP = 1.1
CLEARANCE = 1.5

# Read the merged layout named by -rd input and -rd output
source_path = globals()["input"]
target_path = globals()["output"]
layout = db.Layout()
layout.read(source_path)
top = layout.top_cell()
print(f"fill_activ: read {source_path}, top cell {top.name}")


def to_dbu(microns):
    return int(round(microns / layout.dbu))


# Take the area inside the seal ring
seal = db.Region(top.begin_shapes_rec(layout.layer(*EDGE_SEAL))).merged()
frame = seal.holes()
if frame.is_empty():
    raise SystemExit("fill_activ: no seal ring in the layout")

# Keep clear of every placed cell with devices or wells
# The outline of such a cell covers its wells and devices, so their shapes need not be read.
# Vias, metal fill and the seal ring carry none of them.
device_layers = [layout.layer(number, 0) for number in DEVICE_LAYERS]
has_devices = {}
keepout = db.Region()
cells = 0
for instance in top.each_inst():
    index = instance.cell_index
    if index not in has_devices:
        cell = layout.cell(index)
        has_devices[index] = cell.name != "sealring_top" and any(
            not cell.bbox(layer).empty() for layer in device_layers)
    if has_devices[index]:
        keepout.insert(instance.bbox())
        cells += 1

# Keep clear of the seal ring's own Activ and implants
# Its outline is the whole die, so its shapes are read instead. Without this the GatPoly bars
# stood within 1.1 um of its Activ all round the die (rule GFil.d).
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name == "sealring_top":
        for layer in device_layers:
            shapes = db.Region(layout.cell(instance.cell_index).begin_shapes_rec(layer))
            keepout.insert(shapes.transformed(instance.cplx_trans))
keepout.merge()
keepout.size(to_dbu(CLEARANCE))
free = frame - keepout
print(f"fill_activ: {cells} cells kept clear, {free.area() * layout.dbu ** 2 / 1e6:.3f} mm2 free")

# Fill the free area on fixed rasters
def count(cell):
    return sum(instance.cell_inst.size() for instance in top.each_inst()
               if instance.cell_index == cell.cell_index())


# Squares with their crossing bars, on a raster of 5.0 um from the origin
tile = layout.create_cell("courser_activ_fill")
tile.shapes(layout.layer(*ACTIV_FILL)).insert(db.Box(0, 0, to_dbu(SQUARE), to_dbu(SQUARE)))
overhang = (CROSS_BAR[0] - SQUARE) / 2
for bottom in CROSS_BAR_Y:
    tile.shapes(layout.layer(*GATPOLY_FILL)).insert(
        db.Box(-to_dbu(overhang), to_dbu(bottom), to_dbu(SQUARE + overhang),
               to_dbu(bottom + CROSS_BAR[1])))
footprint = db.Box(-to_dbu(SQUARE_GAP / 2), -to_dbu(SQUARE_GAP / 2), to_dbu(SQUARE + SQUARE_GAP / 2),
                   to_dbu(SQUARE + SQUARE_GAP / 2))
left = db.Region()
top.fill_region(free, tile.cell_index(), footprint, db.Point(0, 0), left, db.Vector(0, 0), None)
squares = count(tile)
print(f"fill_activ: {squares} courser_activ_fill squares, {squares * SQUARE ** 2 / 1e6:.3f} mm2 "
      f"Activ and {squares * 2 * CROSS_BAR[0] * CROSS_BAR[1] / 1e6:.3f} mm2 GatPoly")

# Plain GatPoly bars in what the squares leave
# The region left over keeps at least 0.8 um from each square, so that a bar's own half gap of
# 0.55 um puts it 1.35 um from the nearest square and 1.0 um from the nearest crossing bar.
bar = layout.create_cell("courser_gatpoly_fill")
bar.shapes(layout.layer(*GATPOLY_FILL)).insert(db.Box(0, 0, to_dbu(BAR[0]), to_dbu(BAR[1])))
footprint = db.Box(-to_dbu(BAR_GAP / 2), -to_dbu(BAR_GAP / 2), to_dbu(BAR[0] + BAR_GAP / 2),
                   to_dbu(BAR[1] + BAR_GAP / 2))
top.fill_region(left, bar.cell_index(), footprint, db.Point(0, 0))
bars = count(bar)
print(f"fill_activ: {bars} courser_gatpoly_fill bars, {bars * BAR[0] * BAR[1] / 1e6:.3f} mm2")

layout.write(target_path)
print(f"fill_activ: wrote {target_path}")
