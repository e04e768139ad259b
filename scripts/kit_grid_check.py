# ============================================================================
# kit_grid_check.py  off-grid vertices outside the kit's SRAM layouts
# ============================================================================
#
# klayout -zz -rd gds=FILE -rd kit_gds=DIR -rd report=FILE [-rd layers=8/2,...] -r scripts/kit_grid_check.py
#
# The kit's SRAM layouts hold metal1 pin squares 1 nm off the 5 nm grid. Inside
# a cluster they are merged into the top's GDS, where the design rule deck
# reports them. This check shows that every such vertex belongs to an
# unchanged copy of a kit SRAM and that no other shape is off the grid.

import glob
import os
import sys

import klayout.db as db

GRID_NM = 5
SRAM_PREFIX = "RM_IHPSG13_1P_"

gds_file = globals().get("gds")
kit_dir = globals().get("kit_gds")
report_file = globals().get("report")
if not gds_file or not kit_dir or not report_file:
    sys.exit("kit_grid_check: gds, kit_gds and report must be given with -rd")


# The layers that the deck's grid rules failed on, as layer/datatype
checked_layers = [tuple(int(part) for part in text.split("/"))
                  for text in globals().get("layers", "8/2").split(",")]


# Off-grid vertices of one layer, counted hierarchically
def offgrid_count(layout, cell, layer_index):
    store = db.DeepShapeStore()
    region = db.Region(cell.begin_shapes_rec(layer_index), store)
    grid = int(round(GRID_NM * 0.001 / layout.dbu))
    return region.grid_check(grid, grid).count()


def metal_layers(layout):
    layers = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if (info.layer, info.datatype) in checked_layers:
            layers.append(index)
    return layers


layout = db.Layout()
layout.read(gds_file)
top = layout.top_cell()

# SRAM instances by kit macro, over the whole hierarchy
macro_names = sorted(
    cell.name for cell in layout.each_cell()
    if cell.name.startswith(SRAM_PREFIX) and cell.name.endswith("_bist")
)
placed = {}
for name in macro_names:
    macro = layout.cell(name)
    placed[name] = 0
    iterator = top.begin_instances_rec()
    iterator.targets = [macro.cell_index()]
    while not iterator.at_end():
        placed[name] += 1
        iterator.next()

lines = []
failures = 0

# Kit layouts on their own
kit_counts = {}
for name in macro_names:
    path = os.path.join(kit_dir, name + ".gds")
    if not os.path.exists(path):
        sys.exit("kit_grid_check: no kit layout " + path)
    kit = db.Layout()
    kit.read(path)
    kit_top = kit.cell(name)
    counts = {}
    for index in metal_layers(kit):
        info = kit.get_info(index)
        counts[(info.layer, info.datatype)] = offgrid_count(kit, kit_top, index)
    kit_counts[name] = counts

# The whole design, then with the kit SRAMs cleared
whole = {}
for index in metal_layers(layout):
    info = layout.get_info(index)
    whole[(info.layer, info.datatype)] = offgrid_count(layout, top, index)

for name in macro_names:
    layout.cell(name).clear()

own = {}
for index in metal_layers(layout):
    info = layout.get_info(index)
    own[(info.layer, info.datatype)] = offgrid_count(layout, top, index)

for key in sorted(whole):
    expected = sum(kit_counts[name].get(key, 0) * placed[name] for name in macro_names)
    status = "pass"
    if own[key] != 0 or whole[key] != expected:
        status = "FAIL"
        failures += 1
    if whole[key] or own[key] or expected:
        lines.append(f"{status}  layer {key[0]}/{key[1]}: {whole[key]} off-grid markers, "
                     f"{expected} from the kit's SRAMs, {own[key]} outside them")

lines.insert(0, "SRAM instances: " + ", ".join(f"{name} {placed[name]}" for name in macro_names))
lines.append(f"{'FAIL' if failures else 'PASS'}: {failures} layers with off-grid shapes of the design's own")
with open(report_file, "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
if failures or not macro_names:
    sys.exit(1)
