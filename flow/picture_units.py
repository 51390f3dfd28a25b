# Courser-CSD floorplan picture by unit

import re

import pya

# Group the registers by unit
# Synthesis flattens the core and keeps the hierarchical name on registers, tie cells and
# macros only, so the other cells are drawn as unassigned logic.
UNITS = [
    ("front end", ["u_core.u_link", "u_core.u_link_reset", "u_core.u_sample_reset",
                   "u_core.u_cfg", "u_core.u_chirp", "u_core.u_dechirp", "u_core.u_table",
                   "u_core.u_delay"], 0x1f77b4),
    ("scheduler", ["u_core.u_sched"], 0x17becf),
    ("lanes", ["u_core.g_lane"], 0xd62728),
    ("bin store registers", ["u_core.u_bin_store"], 0xff7f0e),
    ("detector and refinement", ["u_core.u_peak"], 0x2ca02c),
    ("framer", ["u_core.u_framer"], 0x9467bd),
    ("TAP and BIST", ["u_core.u_tap", "u_core.u_bist"], 0xe377c2),
]
LOGIC_COLOUR = 0xd0d0d0
MACRO_COLOUR = 0x505050
PAD_COLOUR = 0x8c8c8c
BOND_COLOUR = 0xc8a040
NOTCH_COLOUR = 0x000000
SPARE_COLOUR = 0x000000


def report(message):
    print(f"picture_units: {message}", flush=True)


# Take the inputs
for name in ("def_file", "lefs", "png"):
    if name not in globals():
        raise RuntimeError(f"picture_units: -rd {name}=... is missing")
width_px = int(globals().get("width", "640"))

# Read the masters' sizes
sizes = {}
for lef in lefs.split():
    master = None
    with open(lef) as stream:
        for line in stream:
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                master = words[1]
            elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                sizes[master] = (float(words[1]), float(words[3]))
report(f"{len(sizes)} masters read from {len(lefs.split())} LEF files")

# Read the die, the notch and the placed components
component = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)")
units_per_um = None
die = None
notch = None
components = []
section = None
with open(def_file) as stream:
    for line in stream:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units_per_um = float(words[3])
        elif words[0] == "DIEAREA":
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            die = [number / units_per_um for number in numbers]
        elif words[0] in ("COMPONENTS", "BLOCKAGES"):
            section = words[0]
        elif words[0] == "END":
            section = None
        elif section == "BLOCKAGES" and "PLACEMENT" in words and "PARTIAL" not in words:
            numbers = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            notch = [number / units_per_um for number in numbers]
        elif section == "COMPONENTS":
            match = component.match(line)
            if match:
                name, master, x, y, orient = match.groups()
                components.append((name.replace("\\", ""), master, int(x) / units_per_um,
                                   int(y) / units_per_um, orient))
if units_per_um is None or die is None:
    raise RuntimeError(f"picture_units: {def_file} has no UNITS or DIEAREA")
if notch is None:
    raise RuntimeError(f"picture_units: {def_file} has no full placement blockage for the notch")
report(f"{len(components)} placed components, notch at {notch[0]:.2f} {notch[1]:.2f}")

# Sort every component onto a layer
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("courser_chip")
layer_names = ["die", "logic", "pad", "bond", "macro"] + [unit[0] for unit in UNITS] + ["spares", "notch"]
layers = {name: layout.layer(index, 0) for index, name in enumerate(layer_names)}
counts = dict.fromkeys(layer_names, 0)
missing = set()
for name, master, x, y, orient in components:
    if master not in sizes:
        missing.add(master)
        continue
    if master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap") \
            or master.startswith("sg13g2_Filler"):
        continue
    size_x, size_y = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        size_x, size_y = size_y, size_x
    if master.startswith("RM_IHPSG13"):
        layer = "macro"
    elif master.startswith("bondpad"):
        layer = "bond"
    elif master.startswith("sg13g2_IOPad") or master == "sg13g2_Corner":
        layer = "pad"
    elif name.startswith("spare_"):
        layer = "spares"
    else:
        layer = "logic"
        for unit, prefixes, _ in UNITS:
            if any(name.startswith(prefix + ".") or name.startswith(prefix + "[")
                   for prefix in prefixes):
                layer = unit
                break
    counts[layer] += 1
    box = pya.DBox(x, y, x + size_x, y + size_y)

    # Enlarge the spares, or an island would be a few pixels wide
    if layer == "spares":
        box = box.enlarged(6.0, 6.0)
    top.shapes(layers[layer]).insert(box)
if missing:
    raise RuntimeError(f"picture_units: no size for {', '.join(sorted(missing))}")
top.shapes(layers["die"]).insert(pya.DBox(*die))
top.shapes(layers["notch"]).insert(pya.DBox(*notch))
for unit, _, _ in UNITS:
    report(f"{counts[unit]:6d} cells in {unit}")
report(f"{counts['spares']:6d} spare cells")
report(f"{counts['logic']:6d} other cells, {counts['macro']} macros, {counts['pad']} pads and corners")

# Colour the layers
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.set_config("grid-show-ruler", "false")
view.show_layout(layout, False)
colours = {"die": 0xffffff, "logic": LOGIC_COLOUR, "pad": PAD_COLOUR, "bond": BOND_COLOUR,
           "macro": MACRO_COLOUR, "notch": NOTCH_COLOUR, "spares": SPARE_COLOUR}
colours.update({unit: colour for unit, _, colour in UNITS})
for name in layer_names:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{layer_names.index(name)}/0@1"
    properties.name = name
    properties.fill_color = colours[name]
    properties.frame_color = 0x000000 if name in ("die", "notch", "macro") else colours[name]
    properties.dither_pattern = 5 if name == "notch" else 0
    properties.width = 1
    view.insert_layer(view.end_layers(), properties)

# Draw the die
view.max_hier()
view.zoom_box(pya.DBox(*die).enlarged(20.0, 20.0))
height_px = int(round(width_px * (die[3] - die[1] + 40.0) / (die[2] - die[0] + 40.0)))
view.save_image(png, width_px, height_px)
report(f"wrote {png}, {width_px} by {height_px} pixels")
