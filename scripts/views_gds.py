# Hand-off GDS read back into KLayout
import pya

layout = pya.Layout()
layout.read(gds)
tops = layout.top_cells()
for top in tops:
    box = top.dbbox()
    print(f"views\tgds_top\t{top.name}\t{box.width():.3f}\t{box.height():.3f}")

# placed instances of each macro, and whether the kit gave it any shapes
counts = {}
for instance in tops[0].each_inst() if len(tops) == 1 else []:
    name = layout.cell(instance.cell_index).name
    counts[name] = counts.get(name, 0) + instance.size()
for name in ("fakeregfile_64x64", "fakeram7_256x32"):
    cell = layout.cell(name)
    shapes = 0
    if cell is not None:
        for layer in layout.layer_indexes():
            shapes += cell.shapes(layer).size()
    print(f"views\tgds_macro\t{name}\t{counts.get(name, 0)}\t{shapes}")
print("views\tend")
