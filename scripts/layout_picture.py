"""pimc layout picture"""

import collections
import sys

import pya

UNITS = [
    ("u_basis", "#e6194b"), ("u_mixer", "#f58231"), ("u_tap_delay", "#ffe119"), ("u_fir.g_mac", "#3cb44b"),
    ("u_fir.u_adder_tree", "#46f0f0"), ("u_rx_path", "#e6beff"), ("u_tx_capture", "#bcf60c"),
    ("u_meter_fe", "#4363d8"), ("u_meter_be", "#911eb4"), ("u_engine", "#f032e6"), ("u_ring", "#fabebe"),
    ("u_clock_gen", "#ffd8b1"), ("u_live_writer", "#aaffc3"),
]
OTHER = ("clock buffers and unassigned", "#707070")
DOMAINS = [("clk_dp", "#ffffff"), ("clk_d2", "#ffff00"), ("clk_d4", "#00ffff")]
MACRO_FILL = "#383838"
MACRO_FRAME = "#ffffff"

# Nets with more instances than this are global controls (resets, scan enable) and tell nothing about the unit
NET_LIMIT = 48

# Drawing sizes in um
TRUNK_WIDTH = 0.6
CASING_WIDTH = 1.4
BUFFER_SIZE = 2.4
TEXT_HEIGHT = 3.3
MACRO_TEXT_HEIGHT = 3.0
SCALE_LENGTH = 50.0
IMAGE_WIDTH = 1000


def read_data(path):
    data = {"cells": [], "macros": [], "nets": [], "trunk": {}, "wires": [], "buffers": []}
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind == "die":
                data["dbu"] = int(fields[5])
                data["die"] = [int(value) for value in fields[1:5]]
            elif kind == "macro":
                data["macros"].append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
            elif kind == "cell":
                data["cells"].append((fields[1], fields[2], [int(value) for value in fields[3:7]]))
            elif kind == "net":
                data["nets"].append(fields[1:])
            elif kind == "trunk":
                data["trunk"][fields[2]] = fields[1]
            elif kind == "wire":
                data["wires"].append((fields[1], [int(value) for value in fields[2:6]]))
            elif kind == "buffer":
                data["buffers"].append((fields[1], fields[2], fields[3], [int(value) for value in fields[4:8]]))
    return data


def unit_of_name(name):
    # Match whole hierarchy levels, since OpenDB escapes the brackets of generate blocks
    for prefix, _ in UNITS:
        if name.startswith(prefix) and name[len(prefix):len(prefix) + 1] in (".", "[", "\\"):
            return prefix
    return None


def assign_units(cells, nets):
    index = {name: number for number, (name, _, _) in enumerate(cells)}
    cell_nets = [[] for _ in cells]
    net_cells = []
    for names in nets:
        members = [index[name] for name in names if name in index and cells[index[name]][1] == "logic"]
        if len(members) < 2 or len(members) > NET_LIMIT:
            continue
        for member in members:
            cell_nets[member].append(len(net_cells))
        net_cells.append(members)

    # Seed with the cells that keep their hierarchical names
    units = [unit_of_name(name) if kind == "logic" else None for name, kind, _ in cells]
    frontier = [number for number, unit in enumerate(units) if unit is not None]
    print(f"layout picture: {len(frontier)} named cells seed the units")

    # Give each other cell the majority unit of its nearest named cells
    # Synthesis keeps hierarchical names on the registers only, so the combinational cells are found by net distance
    # from them. Each round reaches the cells one net further out, and a cell between units takes the unit most of
    # its named neighbours in that round belong to.
    step = 0
    while frontier:
        votes = collections.defaultdict(collections.Counter)
        for number in frontier:
            for net in cell_nets[number]:
                for other in net_cells[net]:
                    if units[other] is None:
                        votes[other][units[number]] += 1
        for other, counter in votes.items():
            units[other] = counter.most_common(1)[0][0]
        frontier = list(votes)
        step += 1
        if frontier:
            print(f"layout picture: {len(frontier)} cells assigned at distance {step}")
    return units


def to_box(coordinates, scale):
    return pya.DBox(*[value * scale for value in coordinates])


def segment_box(box, width):
    # Draw each routed segment along its centre line at a width that stays visible at picture scale
    if box.width() >= box.height():
        middle = box.center().y
        return pya.DBox(box.left - width / 2, middle - width / 2, box.right + width / 2, middle + width / 2)
    middle = box.center().x
    return pya.DBox(middle - width / 2, box.bottom - width / 2, middle + width / 2, box.top + width / 2)


class Layers:
    """Picture layers, numbered in drawing order."""

    def __init__(self, view, layout):
        self.view = view
        self.layout = layout
        self.count = 0

    def add(self, colour, frame=None, width=1, fill=True):
        self.count += 1
        props = pya.LayerPropertiesNode()
        props.source = f"{self.count}/0"
        props.fill_color = int(colour[1:], 16)
        props.frame_color = int((frame or colour)[1:], 16)
        props.dither_pattern = 0 if fill else 1
        props.width = width
        self.view.insert_layer(self.view.end_layers(), props)
        return self.layout.layer(self.count, 0)


def insert_text(shapes, label, x, y, height):
    text = pya.DText(label, x, y)
    text.size = height
    text.valign = pya.VAlign.VAlignBottom
    shapes.insert(text)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: layout_picture.py DATA PNG")
    data_path, png_path = sys.argv[1:]
    data = read_data(data_path)
    scale = 1.0 / data["dbu"]
    print(f"layout picture: {len(data['cells'])} cells, {len(data['macros'])} macros, {len(data['nets'])} nets "
          f"from {data_path}")
    units = assign_units(data["cells"], data["nets"])

    layout = pya.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("pimc")
    dbu = layout.dbu

    # Sort the cells into unit layers
    cell_regions = collections.defaultdict(pya.Region)
    counts = collections.Counter()
    for (_, _, coordinates), unit in zip(data["cells"], units):
        key = unit or OTHER[0]
        cell_regions[key].insert(to_box(coordinates, scale).to_itype(dbu))
        counts[key] += 1
    print("layout picture: " + ", ".join(f"{key} {counts[key]}" for key, _ in UNITS + [OTHER]))

    # Build the trunk regions
    casing = pya.Region()
    trunk = collections.defaultdict(pya.Region)
    for domain, coordinates in data["wires"]:
        box = to_box(coordinates, scale)
        casing.insert(segment_box(box, CASING_WIDTH).to_itype(dbu))
        trunk[domain].insert(segment_box(box, TRUNK_WIDTH).to_itype(dbu))
    buffers = collections.defaultdict(pya.Region)
    buffer_counts = collections.Counter()
    for domain, _, output_net, coordinates in data["buffers"]:
        if output_net not in data["trunk"]:
            continue
        centre = to_box(coordinates, scale).center()
        box = pya.DBox(centre.x - BUFFER_SIZE / 2, centre.y - BUFFER_SIZE / 2,
                       centre.x + BUFFER_SIZE / 2, centre.y + BUFFER_SIZE / 2)
        buffers[domain].insert(box.to_itype(dbu))
        buffer_counts[domain] += 1
        margin = (CASING_WIDTH - TRUNK_WIDTH) / 2
        casing.insert(box.enlarged(margin, margin).to_itype(dbu))
    for domain, _ in DOMAINS:
        print(f"layout picture: {domain} trunk of "
              f"{sum(1 for value in data['trunk'].values() if value == domain)} nets, "
              f"{buffer_counts[domain]} buffers and gates drawn")

    # Draw in order, each layer over the ones before it
    view = pya.LayoutView()
    view.set_config("background-color", "#000000")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "true")
    view.set_config("text-font", "2")
    view.set_config("apply-text-trans", "true")
    view.set_config("text-color", "#ffffff")
    view.show_layout(layout, False)
    layers = Layers(view, layout)
    for key, colour in UNITS + [OTHER]:
        top.shapes(layers.add(colour)).insert(cell_regions[key])
    fill_layer = layers.add(MACRO_FILL)
    frame_layer = layers.add(MACRO_FRAME, width=2, fill=False)
    # Text takes the view text colour, and the black layer colour hides the marker at its origin
    text_layer = layers.add("#000000")
    die = to_box(data["die"], scale)
    top.shapes(frame_layer).insert(die.to_itype(dbu))
    for _, _, coordinates in data["macros"]:
        box = to_box(coordinates, scale)
        top.shapes(fill_layer).insert(box.to_itype(dbu))
        top.shapes(frame_layer).insert(box.to_itype(dbu))
    top.shapes(layers.add("#000000")).insert(casing.merged())
    for domain, colour in DOMAINS:
        top.shapes(layers.add(colour)).insert(trunk[domain].merged())
        top.shapes(layers.add(colour, frame="#000000")).insert(buffers[domain])

    # Label the macros over the trunk
    label_layer = layers.add("#000000")
    for name, _, coordinates in data["macros"]:
        label = next(word for word in ("live", "master", "dither") if f".u_{word}." in name)
        text = pya.DText(label, pya.DTrans(pya.DTrans.R90, to_box(coordinates, scale).center()))
        text.size = MACRO_TEXT_HEIGHT
        text.halign = pya.HAlign.HAlignCenter
        text.valign = pya.VAlign.VAlignCenter
        top.shapes(label_layer).insert(text)

    # Legend of units, then of the trunk with the scale bar
    columns = 5
    column_width = die.width() / columns
    row_height = TEXT_HEIGHT * 1.8
    for position, (label, colour) in enumerate(UNITS + [OTHER]):
        row, column = divmod(position, columns)
        x = die.left + column * column_width
        y = die.bottom - (row + 1) * row_height - 2.0
        top.shapes(layers.add(colour)).insert(pya.DBox(x, y, x + TEXT_HEIGHT, y + TEXT_HEIGHT).to_itype(dbu))
        insert_text(top.shapes(text_layer), label, x + TEXT_HEIGHT * 1.5, y, TEXT_HEIGHT)
    y -= row_height
    casing_layer = layers.add("#000000")
    for column, (domain, colour) in enumerate(DOMAINS):
        x = die.left + column * column_width
        middle = y + TEXT_HEIGHT / 2
        sample = pya.DBox(x, middle - TRUNK_WIDTH / 2, x + 3 * TEXT_HEIGHT, middle + TRUNK_WIDTH / 2)
        top.shapes(casing_layer).insert(sample.enlarged(0, (CASING_WIDTH - TRUNK_WIDTH) / 2).to_itype(dbu))
        top.shapes(layers.add(colour)).insert(sample.to_itype(dbu))
        insert_text(top.shapes(text_layer), f"{domain} trunk", x + TEXT_HEIGHT * 3.5, y, TEXT_HEIGHT)
    x = die.left + 3 * column_width
    bar = pya.DBox(x, y + TEXT_HEIGHT * 0.3, x + SCALE_LENGTH, y + TEXT_HEIGHT * 0.6)
    top.shapes(layers.add("#ffffff")).insert(bar.to_itype(dbu))
    insert_text(top.shapes(text_layer), f"{SCALE_LENGTH:.0f} um", x + SCALE_LENGTH + 2.0, y, TEXT_HEIGHT)

    # Save the picture
    target = pya.DBox(die.left - 3.0, y - 3.0, die.right + 3.0, die.top + 3.0)
    height = round(IMAGE_WIDTH * target.height() / target.width())
    view.max_hier()
    view.save_image_with_options(png_path, IMAGE_WIDTH, height, 0, 2, 0, target, False)
    print(f"layout picture: {IMAGE_WIDTH} x {height} px written to {png_path}")


if __name__ == "__main__":
    main()
