# GDS merge

import sys
import pya

platform_dir = platform
kit_gds = [f"{platform_dir}/gds/asap7sc7p5t_28_{vt}_220121a.gds" for vt in ("R", "L", "SL")]
lef_files = [f"{platform_dir}/lef/asap7_tech_1x_201209.lef"]
lef_files += [f"{platform_dir}/lef/asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("R", "L", "SL")]
lef_files += [f"{platform_dir}/lef/{name}.lef" for name in ("fakeregfile_128x64", "fakeregfile_64x64", "fakeregfile_32x46")]

# Register files have no layout in the kit, so they stay empty cells in the stream
empty_allowed = ("fakeregfile_",)

# Read the routed DEF with the kit's layer map and the LEFs named in full
# The technology file gives its LEF relative to the DEF, which would drop every via from elsewhere.
technology = pya.Technology()
technology.load(f"{platform_dir}/KLayout/asap7.lyt")
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)
if top is None:
    sys.exit(f"gds: {def_file} holds no cell {design}")
print(f"gds: read {def_file}, {layout.cells()} cells")

# Empty the abstract cells so that the kit's layouts take their place
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()

for path in kit_gds:
    layout.read(path)
    print(f"gds: merged {path}")

# Keep only what the top cell uses
stream = pya.Layout()
stream.dbu = layout.dbu
stream_top = stream.create_cell(design)
stream_top.copy_tree(top)

# Fail on any cell that is still empty, but for the register files
missing = []
for cell in stream.each_cell():
    if cell.cell_index() == stream_top.cell_index():
        continue
    if cell.is_empty() and not cell.name.startswith(empty_allowed):
        missing.append(cell.name)
if missing:
    sys.exit(f"gds: {len(missing)} cells have no layout, such as {missing[0]}")

empty = sorted({cell.name for cell in stream.each_cell() if cell.is_empty() and cell.name.startswith(empty_allowed)})
print(f"gds: register files left without layout: {' '.join(empty)}")
stream.write(gds_file)
print(f"gds: wrote {gds_file}, {stream.cells()} cells")
