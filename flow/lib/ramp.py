# RAMP PICTURES
# The colour ramp and the picture writer that the congestion map and the IR
# maps share. Shapes on layers 10/0 to 19/0 are drawn from blue through
# green and yellow to red, those on 20/0 (over the limit) in magenta, and
# those on 1/0 as black frames.
import klayout.lay as lay

RAMP = [0x2b4bd8, 0x2f8fd0, 0x33b3a0, 0x3cc060, 0x8ccc30, 0xd8d020, 0xf0a020, 0xf06020, 0xe02020, 0xa00000]
OVER_LIMIT = 0xd000d0
FIRST_LAYER = 10
FRAME_LAYER = 1


def band(value, limit):
    """The ramp layer's index of a value against its limit."""
    if value > limit:
        return len(RAMP)
    return min(int(max(value, 0.0) / limit * len(RAMP)), len(RAMP) - 1)


def save_picture(layout, top, out, width=2400):
    """Writes top of layout as a PNG of the given width and returns its height."""
    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.show_layout(layout, False)
    view.clear_layers()
    for index, color in enumerate(RAMP + [OVER_LIMIT]):
        props = lay.LayerProperties()
        props.source = f"{FIRST_LAYER + index}/0@1"
        props.fill_color = color
        props.frame_color = color
        props.dither_pattern = 0
        props.width = 0
        view.insert_layer(view.end_layers(), props)
    props = lay.LayerProperties()
    props.source = f"{FRAME_LAYER}/0@1"
    props.frame_color = 0x000000
    props.dither_pattern = 1
    props.width = 2
    view.insert_layer(view.end_layers(), props)
    view.max_hier_levels = 1
    box = top.dbbox().enlarged(1.0, 1.0)
    height = max(1, int(width * box.height() / box.width()))
    view.save_image_with_options(out, width, height, 0, 0, 0, box, False)
    return height
