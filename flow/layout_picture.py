# Picture of the final layout for the README, for KLayout in batch mode (klayout -zz -r):
#   -rd gds_file=GDS -rd png_file=OUT -rd platform=PLATFORM_DIR -rd macros="NAME ..."
#   [-rd mark_def=DEF -rd mark_record=RECORD]
import os
import re
import sys

import pya

width = 600
margin = 1.5


def fail(message):
    print(f"layout_picture: {message}", file=sys.stderr)
    sys.exit(1)


if not os.path.isfile(gds_file):
    fail(f"missing {gds_file}")

view = pya.LayoutView(True)
layout = view.cellview(view.load_layout(gds_file, False)).layout()
top = layout.top_cell()
if top is None or top.name != "awg_channel":
    fail(f"the GDS has no top cell awg_channel ({top.name if top else 'none'})")

# The SRAM macros are empty in the GDS, so their outlines are drawn from the sizes in their LEF.
macro_layer = layout.layer(1000, 0)
macro_count = 0
for name in macros.split():
    with open(os.path.join(platform, "lef", f"{name}.lef")) as lef:
        size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", lef.read(), re.MULTILINE)
    cell = layout.cell(name)
    if size is None or cell is None:
        fail(f"no size or no cell for macro {name}")
    outline = pya.DBox(0, 0, float(size.group(1)), float(size.group(2)))
    for instance in list(top.each_inst()):
        if instance.cell_index == cell.cell_index():
            top.shapes(macro_layer).insert(instance.dcplx_trans * outline)
            instance.delete()
            macro_count += 1

# The supply grid would hide the rest, so it is left out: M8 and M9 are not drawn, and the M2 rails on
# the row edges (0.27 um apart) and the M5 to M7 straps, the only shapes that wide on those layers, are
# removed from the picture's copy of the layout.
rails = top.shapes(layout.layer(20, 0))
for shape in list(rails.each()):
    box = shape.dbbox()
    middle = (box.bottom + box.top) / 2 / 0.27
    if box.width() > 2.0 and abs(box.height() - 0.018) < 1e-6 and abs(middle - round(middle)) < 0.01:
        rails.erase(shape)
for gds_layer, strap_width in ((50, 0.12), (60, 0.288), (70, 0.544)):
    shapes = top.shapes(layout.layer(gds_layer, 0))
    for shape in list(shapes.each()):
        box = shape.dbbox()
        if min(box.width(), box.height()) >= strap_width - 1e-6:
            shapes.erase(shape)

view.clear_layers()


def show(source, color, frame=None, cells=None):
    properties = pya.LayerPropertiesNode()
    properties.source = source
    properties.fill_color = color
    properties.frame_color = color if frame is None else frame
    properties.dither_pattern = 0
    # inside the cells, or in the top cell alone
    if cells is True:
        properties.set_lower_hier_level(1, False)
    elif cells is False:
        properties.set_upper_hier_level(1, False)
    view.insert_layer(view.end_layers(), properties)


# cells in grey, macros in blue, then the routing layers M2 to M7, each drawn over the one below
show("19/0@1", 0x505050, cells=True)
show("20/0@1", 0x606060, cells=True)
show("1000/0@1", 0x24426E, frame=0x7FA6E0)
for gds_layer, color in ((20, 0x2F8F3A), (30, 0xC84040), (40, 0x40B0C0), (50, 0xD08A30), (60, 0xA060C0), (70, 0xC8C040)):
    show(f"{gds_layer}/0@1", color, cells=False)

# Cells of a metal-only change, framed by set, with -rd mark_def=DEF -rd mark_record=RECORD (its used lines)
marked = 0
if "mark_record" in globals() and mark_record:
    used = set()
    with open(mark_record) as record:
        for line in record:
            fields = line.split()
            if fields[:1] == ["used"] and len(fields) == 3:
                used.add(fields[1])
    used_sets = {re.match(r"spare_\d+_\d+", name).group(0) for name in used}
    places = {}
    with open(mark_def) as definition:
        text = definition.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    for match in re.finditer(r"^\s*- (spare_\d+_\d+)_\S+ \S+ .*?\( (-?\d+) (-?\d+) \)", text, re.MULTILINE):
        if match.group(1) in used_sets:
            places.setdefault(match.group(1), []).append((int(match.group(2)) / units, int(match.group(3)) / units))
    if not used or not places:
        fail(f"no used spare cell found from {mark_record}")
    mark_layer = layout.layer(1001, 0)
    for points in places.values():
        box = pya.DBox(min(x for x, _ in points), min(y for _, y in points), max(x for x, _ in points),
                       max(y for _, y in points)).enlarged(3.0, 3.0)
        top.shapes(mark_layer).insert(pya.DPath([box.p1, pya.DPoint(box.right, box.bottom), box.p2,
                                                 pya.DPoint(box.left, box.top), box.p1], 0.8))
        marked += 1
    show("1001/0@1", 0xFFFFFF)

view.max_hier()
view.set_config("background-color", "#0b0b0b")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
area = top.dbbox().enlarged(margin, margin)
height = round(width * area.height() / area.width())
view.zoom_box(area)
view.save_image_with_options(png_file, width, height, 0, 3, 0, pya.DBox(), False)
print(f"layout_picture: {width} x {height} pixels, {macro_count} macros, {marked} spare sets marked, {png_file}")
