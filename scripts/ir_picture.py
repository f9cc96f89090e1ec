import argparse
import csv
import json
import os
import re
import sys
import tomllib

import klayout.db as db
import klayout.lay as lay

# COLOURS
# Eight equal steps of drop from white to dark red, then the outlines and the
# sign-off sources of each rail.
STEPS = [0xFFFFFF, 0xFFF5CC, 0xFFE08A, 0xFDB863, 0xF08040, 0xD7301F, 0xA50F15, 0x67000D]
MARKS = {"tile": 0x000000, "VDD": 0x1F4FD0, "VSS": 0x1A9641}
BIN_UM = 2.0
TILE_UM = (97.2, 48.6)


def read_nodes(path, rail, supply):
    worst = {}
    tiles = []
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            sys.exit(f"{path}: no header of instance, terminal and voltage")
        for row in rows:
            x, y, volts = float(row[3]), float(row[4]), float(row[5])
            drop = 1e3 * (supply - volts if rail == "VDD" else volts)
            if row[0].startswith("u_tile_") and "_" not in row[0][len("u_tile_"):]:
                tiles.append((x, y, drop))
                continue
            key = (int(x // BIN_UM), int(y // BIN_UM))
            worst[key] = max(worst.get(key, 0.0), drop)
    if not worst:
        sys.exit(f"{path}: no node voltages")
    return worst, tiles


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("signoff", help="sign-off output folder of the top")
    parser.add_argument("png")
    parser.add_argument("--rail", choices=["VDD", "VSS"], required=True)
    parser.add_argument("--config", required=True, help="sign-off configuration with the bump sources")
    parser.add_argument("--full-scale-mv", type=float, required=True)
    parser.add_argument("--width", type=int, default=900)
    args = parser.parse_args()

    with open(os.path.join(args.signoff, "report.json")) as handle:
        figures = json.load(handle)["figures"]
    die = (figures["die_width_um"], figures["die_height_um"])
    with open(os.path.join(args.signoff, "ir", "VDD.log")) as handle:
        supply = re.search(r"Supply voltage\s*:\s*(\S+) V", handle.read())
    if not supply:
        sys.exit(f"{args.signoff}/ir/VDD.log gives no supply voltage")
    worst, tiles = read_nodes(os.path.join(args.signoff, "ir", f"{args.rail}.voltage.csv"), args.rail,
                              float(supply.group(1)))
    with open(args.config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("ir")
    layers = {}

    def shapes(name):
        if name not in layers:
            layers[name] = layout.layer(len(layers) + 1, 0, name)
        return top.shapes(layers[name])

    def step(drop):
        return min(len(STEPS) - 1, max(0, int(len(STEPS) * drop / args.full_scale_mv)))

    # DROP MAP
    # The solver gives a tile as one node at the centre of its straps, so a
    # tile is filled with the drop at that node.
    counts = [0] * len(STEPS)
    for (column, row), drop in worst.items():
        counts[step(drop)] += 1
        x, y = column * BIN_UM, row * BIN_UM
        shapes(f"step{step(drop)}").insert(db.DBox(x, y, x + BIN_UM, y + BIN_UM))
    for x, y, drop in tiles:
        box = db.DBox(x - TILE_UM[0] / 2, y - TILE_UM[1] / 2, x + TILE_UM[0] / 2, y + TILE_UM[1] / 2)
        shapes(f"step{step(drop)}").insert(box)
        shapes("tile").insert(box)

    # OUTLINES AND SOURCES
    shapes("die").insert(db.DBox(0, 0, *die))
    for rail in ["VDD", "VSS"]:
        for _, x, y in sources.get(rail, []):
            shapes(rail).insert(db.DBox(x - 1.0, y - 1.0, x + 1.0, y + 1.0))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.show_layout(layout, False)
    view.clear_layers()
    view.active_cellview_index = index
    view.select_cell(top.cell_index(), index)
    styles = [(f"step{step}", colour, True) for step, colour in enumerate(STEPS)]
    styles += [("die", 0x000000, False), ("tile", MARKS["tile"], False), ("VDD", MARKS["VDD"], True),
               ("VSS", MARKS["VSS"], True)]
    for name, colour, filled in styles:
        if name not in layers:
            continue
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[name]).layer}/0@{index + 1}"
        properties.fill_color = colour
        properties.frame_color = colour
        properties.dither_pattern = 0 if filled else 1
        properties.width = 1 if filled else 2
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(-2, -2, die[0] + 2, die[1] + 2))
    height = max(1, round(args.width * (die[1] + 4) / (die[0] + 4)))
    view.save_image(args.png, args.width, height)
    step_mv = args.full_scale_mv / len(STEPS)
    print(f"{args.rail}: {len(worst)} bins of {BIN_UM:g} um, steps of {step_mv:.3f} mV: "
          + ", ".join(f"{count}" for count in counts))


main()
