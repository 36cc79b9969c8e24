"""Layout picture of pimc, instances coloured by unit."""

import os
import sys

import pya

UNITS = [
    ("u_basis", "#e6194b"), ("u_mixer", "#f58231"), ("u_tap_delay", "#ffe119"), ("u_fir.g_mac", "#3cb44b"),
    ("u_fir.u_adder_tree", "#46f0f0"), ("u_rx_path", "#ffffff"), ("u_tx_capture", "#bcf60c"),
    ("u_meter_fe", "#4363d8"), ("u_meter_be", "#911eb4"), ("u_engine", "#f032e6"), ("u_ring", "#fabebe"),
    ("u_clock_gen", "#ffd8b1"), ("u_live_writer", "#aaffc3"),
]
OTHER_COLOUR = "#808080"
MACRO_COLOUR = "#505050"


def main():
    boxes_path = os.environ["BOXES"]
    png_path = os.environ["PNG_OUT"]
    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pimc")
    layers = {}
    for index, (prefix, _) in enumerate(UNITS + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR)]):
        layers[prefix] = layout.layer(index + 1, 0)

    # Read the boxes and sort every instance into its unit's layer
    counts = {}
    with open(boxes_path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "die":
                scale = 1.0 / int(fields[5]) / layout.dbu
                die = [int(value) for value in fields[1:5]]
                continue
            kind, name = fields[0], fields[1]
            box = pya.Box(*[round(int(value) * scale) for value in fields[2:6]])
            if kind == "macro":
                key = "macro"
            else:
                key = next((prefix for prefix, _ in UNITS if name.startswith(prefix)), "other")
            top.shapes(layers[key]).insert(box)
            counts[key] = counts.get(key, 0) + 1
    outline = layout.layer(100, 0)
    left, bottom, right, upper = [round(value * scale) for value in die]
    corners = [pya.Point(left, bottom), pya.Point(right, bottom), pya.Point(right, upper), pya.Point(left, upper),
               pya.Point(left, bottom)]
    top.shapes(outline).insert(pya.Path(corners, 400))

    # Draw each layer in its colour
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.show_layout(layout, False)
    colours = dict(UNITS + [("other", OTHER_COLOUR), ("macro", MACRO_COLOUR)])
    for key, layer in layers.items():
        props = pya.LayerPropertiesNode()
        props.source = f"{layout.get_info(layer).layer}/0"
        props.fill_color = int(colours[key][1:], 16)
        props.frame_color = int(colours[key][1:], 16)
        props.dither_pattern = 0
        view.insert_layer(view.end_layers(), props)
    props = pya.LayerPropertiesNode()
    props.source = "100/0"
    props.frame_color = 0xFFFFFF
    props.fill_color = 0xFFFFFF
    props.dither_pattern = 0
    view.insert_layer(view.end_layers(), props)
    view.max_hier()
    view.zoom_fit()
    view.save_image(png_path, 1100, 520)
    print("layout picture:", ", ".join(f"{key} {count}" for key, count in sorted(counts.items())))
    print(f"layout picture written to {png_path}")


if __name__ == "__main__":
    sys.exit(main())
