# GDS of the final layout, for KLayout in batch mode (klayout -zz -r):
#   -rd def_file=DEF -rd gds_file=OUT -rd platform=PLATFORM_DIR -rd macros="NAME ..."
import os
import re
import sys

import pya

tech_lef = "lef/asap7_tech_1x_201209.lef"
cell_lefs = [f"lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
cell_gds = [f"gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("L", "R", "SL")]

# The SRAM macros of the kit have a LEF view and no layout, so they stay as the DEF reader draws them.
may_be_empty = re.compile(r"^fake(ram|regfile)_")


def fail(message):
    print(f"merge_gds: {message}", file=sys.stderr)
    sys.exit(1)


macro_lefs = [f"lef/{name}.lef" for name in macros.split()]
lef_files = [os.path.join(platform, path) for path in [tech_lef] + cell_lefs + macro_lefs]
for path in lef_files + [os.path.join(platform, path) for path in cell_gds]:
    if not os.path.isfile(path):
        fail(f"missing {path}")

# The platform's technology gives the layer map. Its LEF paths would count from the DEF's folder, so the
# list is replaced by absolute paths.
technology = pya.Technology.create_technology("awg_channel_asap7")
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()
if top is None or top.name != "awg_channel":
    fail(f"the DEF gave no top cell awg_channel ({top.name if top else 'none'})")

# Cells of the standard-cell layouts replace the abstracts that the LEF gave
cells = pya.Layout()
for path in cell_gds:
    cells.read(os.path.join(platform, path))

lef_macros = set()
for path in lef_files[1:]:
    with open(path) as lef:
        lef_macros.update(re.findall(r"^MACRO\s+(\S+)", lef.read(), re.MULTILINE))

replaced = 0
empty = []
for cell in list(layout.each_cell()):
    if cell.cell_index() == top.cell_index() or cell.name not in lef_macros:
        continue
    if cells.has_cell(cell.name):
        cell.clear()
        cell.copy_tree(cells.cell(cell.name))
        replaced += 1
    elif may_be_empty.match(cell.name):
        empty.append(cell.name)
    else:
        fail(f"no layout for cell {cell.name}")

layout.write(gds_file)
print(f"merge_gds: {replaced} cells from the kit's layouts, {len(empty)} macros without one ({' '.join(sorted(empty))})")
