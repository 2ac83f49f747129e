#!/usr/bin/env python3
"""Picture of a routed layout from its GDS, with the kit's layer colours.

    python3 scripts/gds_png.py GDS PNG LYP [--width PIXELS] [--layers NAME ...]

Only the named layers are drawn (by default the routing metals and the SRAM
outlines' boundary layer), so that the picture shows the wiring over the whole
die; fill, wells and diffusion are left out.
"""
import argparse

import klayout.db as db
import klayout.lay as lay

DEFAULT_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2", "prBoundary"]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("png")
    parser.add_argument("lyp")
    parser.add_argument("--width", type=int, default=1600)
    parser.add_argument("--layers", nargs="*", default=DEFAULT_LAYERS)
    args = parser.parse_args()

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.load_layout(args.gds, True)
    view.load_layer_props(args.lyp)
    view.max_hier()
    wanted = set(args.layers)
    shown = 0
    iterator = view.begin_layers()
    while not iterator.at_end():
        node = iterator.current()
        name = node.name.split()[0] if node.name else ""
        node.visible = any(name == layer or name.startswith(layer + ".drawing") for layer in wanted)
        shown += node.visible
        iterator.next()
    view.zoom_fit()
    box = view.layoutview_box() if hasattr(view, "layoutview_box") else view.box()
    height = int(args.width * box.height() / box.width()) if box.width() > 0 else args.width
    view.save_image(args.png, args.width, height)
    print(f"{args.png}: {shown} layers shown of cell view {index}")


if __name__ == "__main__":
    main()
