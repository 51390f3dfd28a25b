# Courser-CSD metal gap fill

import klayout.db as db

# Metal layers that get the finer fill, with whether fill may lie over the SRAMs and the square
# sizes to fill with, largest first. The SRAMs use Metal1 to Metal4 inside, and the kit's GDS of
# them leaves the bit cells out, so their area is kept clear on those layers.
# Metal2 is filled afresh: the SRAMs' GDS carries little Metal2, and with the kit's fill the two
# 800 um windows over the eastern SRAMs held 24.3% and 23.3% Metal2 against 25% (rule M2Fil.h).
# Its kit fill is taken out and the free area is filled with squares of 2.0 um, then 1.4 um, then
# 1.0 um, 0.42 um apart. Of the sizes tried on those windows this packed the most, since 1.4 um
# squares fit the gaps between parallel wires. Larger squares fit fewer places.
METALS = [("Metal2", 10, False, (2.0, 1.4, 1.0)), ("Metal3", 30, False, (1.0,)),
          ("Metal4", 50, False, (1.0,)), ("Metal5", 67, True, (1.0,))]
# The kit's fill cells of a metal are named after it
KIT_FILL_PREFIX = {"Metal2": "Met2_"}
FILL = 22
NOFILL = 23
NO_METAL_FILL = (160, 0)
EDGE_SEAL = (39, 0)

# The kit's rules ask 0.42 um between fill and other metal or fill, 1.0 um of width at least and
# 5.0 um at most. The kit's filler keeps 1.5 um between its own squares, which leaves the dense
# routing of the core below the 25% that every 800 um window needs on Metal2 and Metal5.
GAP = 0.42

# Read the filled layout named by -rd input and -rd output
source_path = globals()["input"]
target_path = globals()["output"]
layout = db.Layout()
layout.read(source_path)
top = layout.top_cell()
print(f"fill_gaps: read {source_path}, top cell {top.name}")


def to_dbu(microns):
    return int(round(microns / layout.dbu))


def flat(number, datatype):
    index = layout.find_layer(number, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index))


# Take the area inside the seal ring, clear of pads and bond pads
frame = flat(*EDGE_SEAL).merged().holes()
pads = db.Region()
srams = db.Region()
for instance in top.each_inst():
    name = instance.cell.name
    if name.startswith("sg13g2_IOPad") or name.startswith(("sg13g2_Corner", "sg13g2_Filler")) \
            or name.startswith("bondpad"):
        pads.insert(instance.bbox())
    elif name.startswith("RM_IHPSG13_"):
        srams.insert(instance.bbox())
frame -= pads.merged().sized(to_dbu(GAP))
blocked = flat(*NO_METAL_FILL)

# Take out the kit's fill of the metals that are filled afresh
for name, prefix in KIT_FILL_PREFIX.items():
    removed = 0
    kit_cells = set()
    for instance in list(top.each_inst()):
        if instance.cell.name.startswith(prefix) and instance.cell.name.endswith("_FILL_CELL"):
            removed += instance.cell_inst.size()
            kit_cells.add(instance.cell_index)
            instance.delete()
    layout.delete_cells(list(kit_cells))
    print(f"fill_gaps: {name} {removed} kit fill shapes taken out")

# Fill each metal's gaps with squares on a fine raster
# Each size fills on a fixed raster and then on a raster fitted to each remaining piece; what it
# leaves goes to the next smaller size.
for name, number, over_srams, sizes in METALS:
    metal = flat(number, 0) + flat(number, 2) + flat(number, FILL)
    keepout = metal.merged().sized(to_dbu(GAP)) + flat(number, NOFILL) + blocked
    if not over_srams:
        keepout += srams.merged().sized(to_dbu(GAP))
    free = frame - keepout
    for size in sizes:
        square = layout.create_cell(f"courser_{name.lower()}_gap_fill_{int(size * 10)}")
        square.shapes(layout.layer(number, FILL)).insert(
            db.Box(0, 0, to_dbu(size), to_dbu(size)))
        footprint = db.Box(-to_dbu(GAP / 2), -to_dbu(GAP / 2), to_dbu(size + GAP / 2),
                           to_dbu(size + GAP / 2))
        remaining = db.Region()
        top.fill_region(free, square.cell_index(), footprint, db.Point(0, 0), remaining,
                        db.Vector(0, 0), None)
        free = db.Region()
        top.fill_region(remaining, square.cell_index(), footprint, None, free,
                        db.Vector(0, 0), None)
        placed = sum(instance.cell_inst.size() for instance in top.each_inst()
                     if instance.cell_index == square.cell_index())
        print(f"fill_gaps: {name} {placed} squares of {size} um, {placed * size * size / 1e6:.3f} mm2")

layout.write(target_path)
print(f"fill_gaps: wrote {target_path}")
