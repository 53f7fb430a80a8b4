# Run as: klayout -zz -r flow/gds.py -rd def=DEF -rd gds=OUT -rd platform=DIR
import pya

platform = globals()["platform"]
technology = pya.Technology()
technology.load(f"{platform}/KLayout/asap7.lyt")

# LAYOUT FROM DEF
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [
    f"{platform}/lef/asap7_tech_1x_201209.lef",
    f"{platform}/lef/asap7sc7p5t_28_R_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_L_1x_220121a.lef",
    f"{platform}/lef/asap7sc7p5t_28_SL_1x_220121a.lef",
    f"{platform}/lef/fakeram7_256x256.lef",
    f"{platform}/lef/fakeram_256x128.lef",
    f"{platform}/lef/fakeram7_64x256.lef",
]
lefdef.read_lef_with_def = False
layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()

# CELL LAYOUTS
# The cells' own GDS replaces the abstracts that the LEF gave. The fakerams
# have no layout and stay as their abstracts.
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for threshold in ("R", "L", "SL"):
    layout.read(f"{platform}/gds/asap7sc7p5t_28_{threshold}_220121a.gds", merge)

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and not cell.name.startswith("fakeram")]
if empty:
    raise RuntimeError(f"cells without layout: {', '.join(sorted(empty)[:10])}")
layout.write(globals()["gds"])
print(f"GDS {globals()['gds']} top {top.name}")
