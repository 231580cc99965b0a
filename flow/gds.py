import os
import sys

import pya

platform = os.path.join(os.environ["FLOW_HOME"], "platforms", "asap7")
flow = os.environ["FLOW_DIR"]
srams = ["fakeram_256x64", "fakeregfile_128x64", "fakeregfile_32x46", "fakeram_256x128"]

# reader set up as the platform's technology, with every LEF named in full
# The technology names its LEF by a path relative to the DEF, and a DEF read
# from elsewhere would lose its vias with only a warning.
technology = pya.Technology()
technology.load(os.path.join(platform, "KLayout", "asap7.lyt"))
options = technology.load_layout_options
lef_files = [os.path.join(platform, "lef", "asap7_tech_1x_201209.lef")]
lef_files += [os.path.join(platform, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef") for flavour in ("R", "L", "SL")]
lef_files += [os.path.join(platform, "lef", f"{sram}.lef") for sram in srams]
options.lefdef_config.lef_files = lef_files
options.lefdef_config.read_lef_with_def = False
# cells from the DEF stay empty, to be filled from the cell libraries' GDS
options.lefdef_config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(os.path.join(flow, "final", "dvmp.def"), options)
top = layout.top_cell()
if top.name != "dvmp":
    sys.exit(f"top cell is {top.name}, not dvmp")

# standard cells
for flavour in ("R", "L", "SL"):
    layout.read(os.path.join(platform, "gds", f"asap7sc7p5t_28_{flavour}_220121a.gds"))

# The SRAM views are abstracts without a layout, so their cells stay empty.
# Any other empty cell means a missing layout.
empty = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.is_empty() or cell.is_ghost_cell():
        if cell.name in srams:
            cell.ghost_cell = False
        else:
            empty.append(cell.name)
if empty:
    sys.exit("cells without a layout: " + ", ".join(sorted(empty)[:10]))

# stray top cells from the libraries
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        cell.prune_cell()

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(os.path.join(flow, "final", "dvmp.gds"), save)
print(f"wrote {os.path.join(flow, 'final', 'dvmp.gds')}: {layout.cells()} cells")
