# Layout picture for the README, drawn from the final GDS: klayout -zz -r flow/picture.py -rd gds=IN -rd png=OUT
import pya

view = pya.LayoutView()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
index = view.load_layout(gds, True)
view.max_hier()
view.zoom_fit()

# Active areas show the logic and the SRAMs, TopMetal1 the grid; the rest stays out.
shown = {(1, 0), (126, 0)}
layer = view.begin_layers()
while not layer.at_end():
    props = layer.current()
    info = view.cellview(index).layout().get_info(props.layer_index()) if props.layer_index() >= 0 else None
    props.visible = info is not None and (info.layer, info.datatype) in shown
    view.set_layer_properties(layer, props)
    layer.next()

view.save_image(png, 900, 610)
