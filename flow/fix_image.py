# ============================================================================
# fix_image.py
# Picture of the metal fix against its start
# ============================================================================

# Run as klayout -zz -r flow/fix_image.py -rd before=A.gds -rd after=B.gds
# -rd box=x0,y0,x1,y1 -rd image=FILE. The fixed layout's M2 to M4 inside
# the box are drawn pale, with the metal and vias that the fix added in red
# and those that it removed in blue.

import sys

import pya

METALS = [("M2", 20), ("M3", 30), ("M4", 40)]
CUTS = [("V1", 21), ("V2", 25), ("V3", 35)]

for name in ("before", "after", "box", "image"):
    if name not in globals():
        print(f"fix_image: -rd {name}=... is missing")
        sys.exit(2)


def clipped(path, area):
    """Merged shapes of every drawn layer inside the area (um), by GDS
    number, in the picture's database unit."""
    layout = pya.Layout()
    layout.read(path)
    top = layout.top_cells()[0]
    box = area.to_itype(layout.dbu)
    regions = {}
    for _, number in METALS + CUTS:
        index = layout.find_layer(number, 0)
        region = pya.Region()
        if index is not None:
            region = pya.Region(top.begin_shapes_rec_overlapping(index, box))
            region.merge()
        region = region & pya.Region(box)
        regions[number] = region.transformed(pya.ICplxTrans(layout.dbu / dbu))
    return regions


x0, y0, x1, y1 = (float(value) for value in box.split(","))
dbu = 0.001
window = pya.DBox(x0, y0, x1, y1)

# ----------------------------------------------------------------------------
# Layers of the picture
# ----------------------------------------------------------------------------

picture = pya.Layout()
picture.dbu = dbu
cell = picture.create_cell("fix")
styles = []
old_regions = clipped(before, window)
new_regions = clipped(after, window)
for name, number in METALS + CUTS:
    old = old_regions[number]
    new = new_regions[number]
    base = picture.layer(number, 0, name)
    added = picture.layer(number, 1, f"{name} added")
    removed = picture.layer(number, 2, f"{name} removed")
    if (name, number) in METALS:
        cell.shapes(base).insert(new & old)
        styles.append((base, 0xc8c8c8))
    cell.shapes(added).insert(new - old)
    cell.shapes(removed).insert(old - new)
    styles.append((added, 0xd02020))
    styles.append((removed, 0x2040d0))

# ----------------------------------------------------------------------------
# Drawing
# ----------------------------------------------------------------------------

stream = image + ".gds"
picture.write(stream)
view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.load_layout(stream, True)
view.clear_layers()
for layer, colour in styles:
    properties = pya.LayerPropertiesNode()
    properties.source = f"{picture.get_info(layer).layer}/{picture.get_info(layer).datatype}@1"
    properties.fill_color = colour
    properties.frame_color = colour
    properties.dither_pattern = 0
    view.insert_layer(view.end_layers(), properties)
view.max_hier()
view.zoom_box(pya.DBox(x0, y0, x1, y1))
if not view.save_image(image, 800, int(800 * (y1 - y0) / (x1 - x0))):
    print(f"fix_image: cannot write {image}")
    sys.exit(1)
print(f"fix_image: wrote {image}")
