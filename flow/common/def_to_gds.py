import pya

# arguments: lyt, lefs, gds_files, def_file, top, out_file (lists separated by blanks)
lefs = lefs.split()
gds_files = gds_files.split()

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options

# The LEFs and the layer map are named in full. Else they are looked up beside the DEF, and a DEF
# from another folder loses its vias with no more than a warning.
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.map_file = technology.eff_path(config.map_file)

# drawn layouts from the kit's GDS
macro_layouts = []
for path in gds_files:
    library = pya.Layout()
    library.read(path)
    macro_layouts.append(library)
config.macro_layouts = macro_layouts
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(def_file, options)

cell = layout.cell(top)
if cell is None:
    raise SystemExit("top cell %s missing after reading %s" % (top, def_file))

# drawn layout of each placed cell
names = set()
for library in macro_layouts:
    for index in range(library.cells()):
        names.add(library.cell(index).name)
empty = set()
for instance in cell.each_inst():
    child = instance.cell
    if child.name.startswith("VIA_"):
        continue
    if child.name not in names and child.is_empty():
        empty.add(child.name)
if empty:
    raise SystemExit("cells without a layout: " + " ".join(sorted(empty)))

for index in list(layout.each_top_cell()):
    if layout.cell(index).name != top:
        layout.delete_cell_rec(index)
layout.write(out_file)
print("wrote %s with %d cells" % (out_file, layout.cells()))
