# ------------------------------------------------------------------
# layout_picture.py
# Layout picture of the merged GDS
# ------------------------------------------------------------------
# klayout -zz -r flow/layout_picture.py -rd gds=GDS -rd lyp=LYP -rd out=PNG

import pya

view = pya.LayoutView()
view.load_layout(gds, 0)
view.load_layer_props(lyp)
view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")

# Fill shapes hide the floorplan at this scale.
iterator = view.begin_layers()
while not iterator.at_end():
    props = iterator.current()
    if props.source_datatype in (22, 23):
        props.visible = False
        view.set_layer_properties(iterator, props)
    iterator.next()

view.zoom_fit()
view.save_image(out, 900, 900)
print(f"layout_picture: {out}")
