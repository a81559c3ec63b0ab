# GDS merge

import os

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
level = os.environ["LEVEL"]
build = os.environ["BUILD_DIR"]
macros = os.environ["MACROS"].split()
print(f"gds: merging {build}/final.def with the cell layouts")

# Read the routed design with the platform's layer map
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef = f"{platform}/lef"
options.lefdef_config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef"] + [
    f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [f"{lef}/{macro}.lef" for macro in macros]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(f"{build}/final.def", options)
top = layout.top_cell()
assert top.name == level, f"the DEF's top cell is {top.name}"

# Empty the standard cells and macros, which the cell layouts fill
# The macros have no layout in the kit and stay empty, as black boxes.
# The vias that the DEF defines keep their shapes.
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name or cell.name in macros:
        cell.clear()

# Read the cell layouts into the same cells
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", cell_options)

# Drop the library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != level:
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != level)
unexpected = [name for name in empty if name not in macros]
if unexpected:
    raise SystemExit(f"gds: cells without a layout: {', '.join(unexpected)}")
print(f"gds: {len(empty)} macros stay empty: {', '.join(empty)}")

layout.write(f"{build}/final.gds")
print(f"gds: wrote {build}/final.gds")
