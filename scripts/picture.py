import argparse
import sys

import klayout.db as db
import klayout.lay as lay

# COLORS
# Later kinds are drawn over earlier ones.
STYLE = {
    "die": (0x000000, False),
    "core": (0x808080, False),
    "tap": (0xC0C0C0, True),
    "logic": (0xB8B8B8, True),
    "buffer": (0x8FBC8F, True),
    "clock_gate": (0x000000, True),
    "checkpoint": (0x4169E1, True),
    "committed": (0x9370DB, True),
    "speculative": (0xDC143C, True),
    "input": (0xFF8C00, True),
    "result": (0x2E8B57, True),
    "pin": (0x000000, True),
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("boxes")
    parser.add_argument("png")
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("picture")
    layers = {}
    counts = {}
    with open(args.boxes) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 5 or fields[0] not in STYLE:
                sys.exit(f"{args.boxes}:{number}: cannot read '{line.strip()}'")
            kind = fields[0]
            x0, y0, x1, y1 = (float(value) for value in fields[1:])
            if kind not in layers:
                layers[kind] = len(layers) + 1
                layout.layer(layers[kind], 0, kind)
            top.shapes(layout.layer(layers[kind], 0)).insert(db.DBox(x0, y0, x1, y1))
            counts[kind] = counts.get(kind, 0) + 1
    if "die" not in counts:
        sys.exit(f"{args.boxes}: no die outline")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    for kind in STYLE:
        if kind not in layers:
            continue
        color, filled = STYLE[kind]
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layers[kind]}/0@{index + 1}"
        properties.fill_color = color
        properties.frame_color = color
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_fit()
    die = layout.top_cell().dbbox()
    height = max(1, round(args.width * die.height() / die.width()))
    view.save_image(args.png, args.width, height)
    print(" ".join(f"{kind} {counts[kind]}" for kind in STYLE if kind in counts))


main()
