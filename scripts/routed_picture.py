"""Picture of the routed pimc GDS: cell outlines, signal metals M2 to M7 and the M8 and M9 supply straps.

Usage: python3 scripts/routed_picture.py GDS PNG
Needs the klayout Python module. Layer numbers are those of the kit's GDS layer map for ASAP7.
"""

import sys

import klayout.db as kdb
import klayout.lay as klay

# (GDS layer, datatype, colour, name), drawn bottom to top
LAYERS = [
    (100, 0, "#606060", "boundary"),
    (20, 0, "#1f77b4", "M2"),
    (30, 0, "#2ca02c", "M3"),
    (40, 0, "#d62728", "M4"),
    (50, 0, "#9467bd", "M5"),
    (60, 0, "#ff7f0e", "M6"),
    (70, 0, "#17becf", "M7"),
    (80, 0, "#bcbd22", "M8"),
    (90, 0, "#e377c2", "M9"),
]


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: routed_picture.py GDS PNG")
    gds_path, png_path = sys.argv[1:]
    layout = kdb.Layout()
    layout.read(gds_path)
    top = layout.top_cell()
    if top is None:
        sys.exit(f"routed picture: no top cell in {gds_path}")
    found = {(info.layer, info.datatype) for info in layout.layer_infos()}
    missing = [name for layer, datatype, _, name in LAYERS if (layer, datatype) not in found]
    if missing:
        sys.exit(f"routed picture: layers missing from {gds_path}: {', '.join(missing)}")

    view = klay.LayoutView()
    index = view.create_layout(True)
    view.active_cellview().layout().assign(layout)
    view.active_cellview().cell = view.active_cellview().layout().top_cell()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    view.clear_layers()
    for layer, datatype, colour, name in LAYERS:
        props = klay.LayerPropertiesNode()
        props.source = f"{layer}/{datatype}@{index + 1}"
        props.name = name
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int(colour[1:], 16)
        props.dither_pattern = 1 if name in ("M8", "M9") else 0
        props.transparent = name != "boundary"
        view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 2400, 1140)
    print(f"routed picture: {top.name} from {gds_path} written to {png_path}")


if __name__ == "__main__":
    main()
