# -----------------------------------------------------------------------------
# layout_png.py : small layout picture of a level from its DEF
# -----------------------------------------------------------------------------
# klayout -zz -r scripts/layout_png.py, with PNG_DEF, PNG_LEFS, PNG_OUT,
# PNG_WIDTH and PNG_HEIGHT set, and optionally PNG_HIDE_CELLS (a regular
# expression of cell names left out) and PNG_HIGHLIGHT_NETS (a regular
# expression of net names drawn in red over the rest, which is drawn grey).
import os
import re
import pya

options = pya.LoadLayoutOptions()
options.lefdef_config.lef_files = os.environ["PNG_LEFS"].split()
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.produce_cell_outlines = True
options.lefdef_config.macro_resolution_mode = 1
options.lefdef_config.produce_special_routing = os.environ.get("PNG_SUPPLIES", "0") == "1"

# Net names come with each routed shape as a property
highlight = os.environ.get("PNG_HIGHLIGHT_NETS", "")
if highlight:
    options.lefdef_config.produce_net_names = True
    options.lefdef_config.net_property_name = "NET"

view = pya.LayoutView(True)
view.load_layout(os.environ["PNG_DEF"], options, True)

# Filler and tap cells would cover the logic of a sparse level
hidden = os.environ.get("PNG_HIDE_CELLS", "")
if hidden:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    pattern = re.compile(hidden)
    for instance in list(top.each_inst()):
        if pattern.match(layout.cell(instance.cell_index).name):
            instance.delete()

# The highlighted nets' shapes are copied onto a layer of their own. A
# pattern that matches no routed shape fails, so that the picture never
# silently shows nothing.
if highlight:
    layout = view.cellview(0).layout()
    top = view.cellview(0).cell
    pattern = re.compile(highlight)
    target = layout.layer(pya.LayerInfo(1000, 0, "highlight"))
    copied = 0
    for index in layout.layer_indexes():
        if index == target:
            continue
        for shape in top.shapes(index).each():
            name = shape.property("NET")
            if name is not None and pattern.fullmatch(str(name)):
                top.shapes(target).insert(shape)
                copied += 1
    if copied == 0:
        raise RuntimeError("layout_png: no routed shape of a net matching " + highlight)
    print("layout_png: %d shapes of the highlighted nets" % copied)
    view.add_missing_layers()
    node = view.begin_layers()
    while not node.at_end():
        properties = node.current()
        if properties.source_layer == 1000 and properties.source_datatype == 0:
            properties.fill_color = 0xd00000
            properties.frame_color = 0xd00000
            properties.dither_pattern = 0
            properties.width = 3
        else:
            properties.fill_color = 0xc8c8c8
            properties.frame_color = 0xb0b0b0
        node.next()

view.max_hier()
view.set_config("background-color", "#ffffff")
view.set_config("grid-visible", "false")
view.set_config("text-visible", "false")
view.zoom_fit()
view.save_image(os.environ["PNG_OUT"], int(os.environ["PNG_WIDTH"]), int(os.environ["PNG_HEIGHT"]))
