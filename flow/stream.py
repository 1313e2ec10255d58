# GDS of the final DEF, merged with the cells' own layouts
#
# Run as: klayout -zz -r flow/stream.py -rd def=DEF -rd gds=OUT -rd platform=PLATFORM_DIR

import glob
import os

import klayout.db as db

platform = os.path.abspath(platform)
def_file = os.path.abspath(globals()["def"])
gds_file = os.path.abspath(gds)

# Technology
# The platform's layer map, so that pins land on the datatype that its DRC deck and the LVS read.
technology = db.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lefdef = options.lefdef_config

# Placement blockages and regions would come out on layers that no deck knows.
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

# LEF views by absolute path. LEFs that lie beside the DEF are not read, so a hand-off abstract
# there never stands in for a cell.
lefdef.read_lef_with_def = False
lefdef.lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")] + [
    os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("L", "R", "SL")
] + [os.path.join(platform, "lef", os.environ.get("SRAM_MACRO", "fakeram7_256x32") + ".lef")]

# Cell layouts
# The standard cells take their layout from the platform's GDS and stay instances of it. The SRAM
# has no layout in the platform and stays an empty cell of its own name, a black box at its pins.
cell_gds = sorted(glob.glob(os.path.join(platform, "gds", "asap7sc7p5t_28_*_220121a.gds")))
lefdef.macro_layout_files = cell_gds
lefdef.macro_resolution_mode = 0

# Streamed from the DEF's folder, so that any relative path in it counts from there
os.chdir(os.path.dirname(def_file))
layout = db.Layout()
layout.read(def_file, options)

top = layout.top_cell()
if top is None or top.name != "cnc":
    raise SystemExit(f"stream: top cell is {top.name if top else None}, not cnc")

# SRAM as black box
blackboxes = 0
for cell in layout.each_cell():
    if cell.name.startswith("fakeram7_"):
        cell.clear_shapes()
        cell.clear_insts()
        blackboxes += 1

# Every placed standard cell has a layout
empty = [cell.name for cell in layout.each_cell()
         if cell.cell_index() != top.cell_index() and not cell.name.startswith("fakeram7_")
         and cell.bbox().empty()]
if empty:
    raise SystemExit(f"stream: {len(empty)} cells without layout, first {empty[:5]}")

layout.write(gds_file)
instances = sum(1 for _ in top.each_inst())
print(f"stream: wrote {gds_file}: {instances} instances in {top.name}, "
      f"{layout.cells()} cells, {blackboxes} black box")
