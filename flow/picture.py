# Run as: klayout -zz -r flow/picture.py -rd gds=GDS -rd png=PNG
import pya

SHOWN = {(20, 0): 0x4f8fd8, (30, 0): 0xd8b04f, (40, 0): 0x5fb85f, (235, 0): 0xffffff}

view = pya.LayoutView()
view.load_layout(gds, False)
view.max_hier()
view.clear_layers()

# LAYERS
# M2 shows the placed cells' wiring, M3 and M4 the routing between them,
# and the macro outlines the floorplan; the grid's upper layers would hide
# everything else.
layout = view.active_cellview().layout()
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = (info.layer, info.datatype)
    if key not in SHOWN:
        continue
    props = pya.LayerPropertiesNode()
    props.source = f"{info.layer}/{info.datatype}@1"
    props.fill_color = SHOWN[key]
    props.frame_color = SHOWN[key]
    props.dither_pattern = 1 if key[0] == 235 else 0
    props.width = 2 if key[0] == 235 else 0
    view.insert_layer(view.end_layers(), props)

view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(png, 900, 580)
print(f"picture {png}")
