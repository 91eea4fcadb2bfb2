import pya

# Variables from the command line (-rd): tech_file, def_file, lef_files,
# gds_files, out_file.
technology = pya.Technology()
technology.load(tech_file)

# The layer map is the platform's. Cells come from the kit's GDS and stay
# instances, so each standard cell is drawn once.
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lef_files.split()
config.macro_layout_files = gds_files.split()
config.macro_resolution_mode = 0
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# A macro without a drawn view (the fakeram) is left as an empty cell, a black
# box for the layout checks.
drawn = set()
for path in gds_files.split():
    library = pya.Layout()
    library.read(path)
    drawn.update(cell.name for cell in library.each_cell())

macros = set()
for path in lef_files.split():
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if len(words) == 2 and words[0] == "MACRO":
                macros.add(words[1])

empty = []
for cell in layout.each_cell():
    if cell.name in macros and cell.name not in drawn:
        empty.append(cell.name)
        cell.clear()

layout.write(out_file)

counts = {}
for instance in top.each_inst():
    name = instance.cell.name
    counts[name] = counts.get(name, 0) + 1
vias = sum(count for name, count in counts.items() if name.upper().startswith("VIA"))
print("top cell %s, %d instances of %d cells, %d of them vias" %
      (top.name, sum(counts.values()), len(counts), vias))
print("cells without a drawn view, left empty: %s" % (" ".join(sorted(empty)) or "none"))
print("written %s" % out_file)
