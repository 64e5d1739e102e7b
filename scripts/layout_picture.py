# ==================================================================
# layout_picture.py  Picture of the placed strip
# ==================================================================
"""Draw the placed design (core, macros, cells, spares, keep-outs, pins) to a PNG."""

# klayout -zz -r scripts/layout_picture.py -rd def=PLACED.def -rd lefs="LEF ..." -rd out=PICTURE.png

import sys
from pathlib import Path

try:
    import pya as kl
    layout_view = kl.LayoutView
except ImportError:
    import klayout.db as kl
    import klayout.lay as kl_lay
    layout_view = kl_lay.LayoutView
    kl.LayerProperties = kl_lay.LayerProperties

sys.path.insert(0, str(Path(__file__).resolve().parent))
from placed_design import oriented_size, read_def, read_lef_sizes  # noqa: E402

GROUPS = [
    # name, layer, fill colour, frame colour, dither pattern
    ("core", 1, 0x202830, 0x808890, 0),
    ("cells", 2, 0x3f7fbf, 0x3f7fbf, 0),
    ("flops", 3, 0xe0a030, 0xe0a030, 0),
    ("halo", 4, 0x555555, 0x999999, 5),
    ("spares", 5, 0xff40ff, 0xff40ff, 0),
    ("macros", 6, 0xb03030, 0xff8080, 0),
    ("pin_edge", 7, 0xffffff, 0xffffff, 0),
    ("pins", 8, 0xffff00, 0xffff00, 0),
]


def main():
    def_path = globals().get("def") or sys.argv[1]
    lefs = (globals().get("lefs") or sys.argv[2]).split()
    out = globals().get("out") or sys.argv[3]
    width_px = int(globals().get("width", "1800"))

    design = read_def(def_path)
    sizes = read_lef_sizes(lefs)
    dbu = 1.0 / design.units

    layout = kl.Layout()
    layout.dbu = dbu
    top = layout.create_cell("bpu")
    layers = {name: layout.layer(number, 0) for name, number, *_ in GROUPS}

    def box(x1, y1, x2, y2):
        return kl.Box(int(x1), int(y1), int(x2), int(y2))

    x1, y1, x2, y2 = design.die
    top.shapes(layers["core"]).insert(box(x1, y1, x2, y2))

    for component in design.components.values():
        if component.master not in sizes or component.status == "UNPLACED":
            continue
        width, height = oriented_size(component, sizes)
        shape = box(component.x, component.y, component.x + width * design.units, component.y + height * design.units)
        if component.master.startswith(("fakeregfile", "fakeram")):
            top.shapes(layers["macros"]).insert(shape)
            left, bottom, right, top_halo = component.halo or (0, 0, 0, 0)
            top.shapes(layers["halo"]).insert(box(shape.left - left, shape.bottom - bottom,
                                                  shape.right + right, shape.top + top_halo))
            # All signal pins sit on the west edge in R0, the east edge in MY
            edge_x = shape.left if component.orient == "N" else shape.right - 300
            top.shapes(layers["pin_edge"]).insert(box(edge_x, shape.bottom, edge_x + 300, shape.top))
        elif component.master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        elif component.name.startswith("spares."):
            # A spare is a few pixels wide at this scale, so it is drawn larger
            grow = int(0.4 * design.units)
            top.shapes(layers["spares"]).insert(box(shape.left - grow, shape.bottom - grow,
                                                    shape.right + grow, shape.top + grow))
        elif component.master.startswith(("SDF", "DFF")):
            top.shapes(layers["flops"]).insert(shape)
        else:
            top.shapes(layers["cells"]).insert(shape)

    size = int(0.5 * design.units)
    for pin in design.pins.values():
        if pin.net in ("VDD", "VSS") or not pin.status:
            continue
        top.shapes(layers["pins"]).insert(box(pin.x - size, pin.y - size, pin.x + size, pin.y + size))

    view = layout_view()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.active_cellview_index = index
    view.clear_layers()
    for name, number, fill, frame, dither in GROUPS:
        properties = kl.LayerProperties()
        properties.source = f"{number}/0@1"
        properties.fill_color = fill
        properties.frame_color = frame
        properties.dither_pattern = dither
        properties.transparent = name == "halo"
        properties.width = 0 if name in ("cells", "flops", "spares") else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(kl.DBox(x1 * dbu - 2, y1 * dbu - 2, x2 * dbu + 2, y2 * dbu + 2))
    height_px = int(width_px * (y2 - y1 + 4 * design.units) / (x2 - x1 + 4 * design.units))
    view.save_image(out, width_px, height_px)
    print(f"layout_picture: {out}, {width_px} x {height_px} pixels")


main()
