# ------------------------------------------------------------------
# gds.py    Stream the final layout to GDS with KLayout
# ------------------------------------------------------------------
# Run as: klayout -b -r flow/gds.py   (BUILD, DESIGN, PDK_ROOT, FLOW_HOME set)

import os
import re
import sys

import pya

design = os.environ.get("DESIGN", "lbp_tracker")
build = os.environ["BUILD"]
platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "ihp-sg13g2")
kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2", "libs.ref")

def_file = os.path.join(build, "final.def")
gds_file = os.path.join(build, "final.gds")

srams = ["RM_IHPSG13_1P_256x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]

# The database was built from these LEFs, so the DEF is read against the
# same ones.
lef_files = [
    os.path.join(platform, "lef", "sg13g2_tech.lef"),
    os.path.join(platform, "lef", "sg13g2_stdcell.lef"),
] + [os.path.join(kit, "sg13g2_sram", "lef", name + ".lef") for name in srams]

gds_files = [
    os.path.join(kit, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
] + [os.path.join(kit, "sg13g2_sram", "gds", name + ".gds") for name in srams]

# The SRAM layouts hold empty placeholder cells of their bit kit.
allowed_empty = re.compile(
    r"RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr"
    r"|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$")

errors = []
for path in [def_file] + lef_files + gds_files:
    if not os.path.isfile(path):
        errors.append("missing input " + path)
if errors:
    for line in errors:
        print("[ERROR] " + line)
    sys.exit(1)

# ------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------

# LEF paths in a .lyt count from the DEF's folder, and a DEF read without
# its LEFs loses its vias with only a warning. The LEFs are given here by
# absolute path instead. The map file puts pin shapes on datatype 2 and
# pin labels on datatype 25.
technology = pya.Technology()
technology.load(os.path.join(platform, "sg13g2.lyt"))
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = os.path.join(platform, "sg13g2.map")
config.lef_files = lef_files
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(design).cell_index()

# Cells made from LEF abstracts are emptied, so that the GDS fills them.
# The DEF's own via cells stay.
abstracts = set()
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        abstracts.add(cell.name)
        cell.clear()

# ------------------------------------------------------------------
# Cell and SRAM layouts
# ------------------------------------------------------------------

for path in gds_files:
    print("[INFO] reading " + path)
    layout.read(path)

# Only the design's tree goes out
output = pya.Layout()
output.dbu = layout.dbu
top = output.create_cell(design)
top.copy_tree(layout.cell(design))

for cell in output.each_cell():
    if cell.is_empty() and not allowed_empty.match(cell.name):
        errors.append("cell %s has no layout" % cell.name)
    if cell.name != design and cell.parent_cells() == 0:
        errors.append("cell %s is not placed in %s" % (cell.name, design))

# ------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------

# Every instance of the DEF must stand in the GDS.
instances = sum(1 for instance in top.each_inst()
                if not output.cell(instance.cell_index).name.startswith("VIA_"))
placed = 0
with open(def_file) as handle:
    in_components = False
    for line in handle:
        if line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            break
        elif in_components and line.lstrip().startswith("- "):
            placed += 1
if instances != placed:
    errors.append("%d instances in the GDS, %d components in the DEF" % (instances, placed))

# Signal vias come from the LEFs. Read without them, the DEF's routes
# keep their wires and lose their vias with only a warning.
with open(def_file) as handle:
    routed_vias = sum(line.count(" Via1_") for line in handle)
via1 = output.layer(19, 0)
via1_shapes = sum(1 for _ in top.begin_shapes_rec(via1))
print("[INFO] %d Via1 references in the DEF, %d Via1 shapes in the GDS" % (routed_vias, via1_shapes))
if routed_vias and not via1_shapes:
    errors.append("the DEF's Via1 vias are missing from the GDS")

# Pin shapes and labels on their datatypes
pin_layers = {}
for layer_index in output.layer_indexes():
    info = output.get_info(layer_index)
    shapes = top.shapes(layer_index)
    if info.datatype == 2 and not shapes.is_empty():
        pin_layers.setdefault(info.layer, [0, 0])[0] += shapes.size()
    if info.datatype == 25:
        texts = sum(1 for shape in shapes.each() if shape.is_text())
        pin_layers.setdefault(info.layer, [0, 0])[1] += texts
for layer, (shapes, texts) in sorted(pin_layers.items()):
    print("[INFO] layer %d: %d pin shapes on datatype 2, %d labels on datatype 25"
          % (layer, shapes, texts))
if not pin_layers or not any(texts for shapes, texts in pin_layers.values()):
    errors.append("no pin labels on datatype 25")

if errors:
    for line in errors:
        print("[ERROR] " + line)
    sys.exit(1)

output.write(gds_file)
print("[INFO] %s: %d instances, %d cells" % (gds_file, instances, output.cells()))
