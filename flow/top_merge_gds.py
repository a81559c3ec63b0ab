# Top GDS merge

import os
import tempfile

import klayout.db as db

platform = os.environ["PLATFORM_DIR"]
build = os.environ["BUILD_DIR"]
partitions = os.environ["PARTITIONS"].split()
partition_root = os.path.abspath(os.environ.get("PARTITION_ROOT", os.path.dirname(build)))
partition_dir = {name: os.path.join(partition_root, name) for name in partitions}
print(f"gds: merging {build}/final.def with the cell layouts and {', '.join(partitions)}")

# Read the routed top with the platform's layer map
# The partitions stand as their abstracts until their own layouts
# replace them. The reader takes a relative LEF path from the DEF's
# folder, and a partition whose LEF it does not find gets an empty cell,
# which puts each mirrored group a group's height too low.
technology = db.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")
options = technology.load_layout_options
lef = f"{platform}/lef"
options.lefdef_config.lef_files = [f"{lef}/asap7_tech_1x_201209.lef"] + [
    f"{lef}/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")] + [
    f"{partition_dir[name]}/{name}.lef" for name in partitions]
options.lefdef_config.macro_resolution_mode = 1
layout = db.Layout()
layout.read(f"{build}/final.def", options)
top = layout.top_cell()
assert top.name == "pb_top", f"the DEF's top cell is {top.name}"

# Empty the standard cells and the partitions
for cell in layout.each_cell():
    if "_ASAP7_75t_" in cell.name or cell.name in partitions:
        cell.clear()

# Read the cell layouts into the same cells
cell_options = db.LoadLayoutOptions()
cell_options.cell_conflict_resolution = db.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for vt in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{vt}_220121a.gds", cell_options)

# Read each partition's layout into its cell
# The partition's own via cells take its name as a prefix, so that none
# of them can replace a cell of the top that has the same name. The kit's
# cells and the empty macro cells keep their names, by which sign-off
# knows them.
partition_macros = []
for name in partitions:
    partition = db.Layout()
    partition.read(f"{partition_dir[name]}/final.gds")
    assert partition.top_cell().name == name, f"{name}'s GDS has the top cell {partition.top_cell().name}"
    for cell in partition.each_cell():
        if cell.name == name or "_ASAP7_75t_" in cell.name:
            continue
        if cell.is_empty():
            partition_macros.append(cell.name)
        else:
            cell.name = f"{name}_{cell.name}"
    with tempfile.NamedTemporaryFile(suffix=".gds", delete=False) as renamed:
        partition.write(renamed.name)
    layout.read(renamed.name, cell_options)
    os.unlink(renamed.name)
    print(f"gds: {name} merged from {os.path.relpath(partition_dir[name])}/final.gds")

# Drop the library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.name != "pb_top":
        layout.prune_cell(cell.cell_index(), -1)

# Check that only the partitions' macros stay empty
# The kit has no layout for the SRAM macros, which stay black boxes.
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty() and cell.name != "pb_top")
unexpected = [cell for cell in empty if cell not in partition_macros]
if unexpected:
    raise SystemExit(f"gds: cells without a layout: {', '.join(unexpected)}")
print(f"gds: {len(empty)} macros stay empty: {', '.join(empty)}")

layout.write(f"{build}/final.gds")
print(f"gds: wrote {build}/final.gds")
