import argparse
import os
import sys
from datetime import datetime, timezone

import odb

TILES = [f"u_tile_{index}" for index in range(8)]

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def square_um(block, area):
    units = block.getDbUnitsPerMicron()
    return area / units / units


def overlap(first, second):
    width = min(first.xMax(), second.xMax()) - max(first.xMin(), second.xMin())
    height = min(first.yMax(), second.yMax()) - max(first.yMin(), second.yMin())
    return max(width, 0) * max(height, 0)


# CELL AREAS
# Taps, fill and decap are counted apart from the cells that carry logic.
# ASAP7 gives fill and decap the same LEF class, so they are told apart by
# name.

def kind(master):
    lef_class = master.getType()
    if lef_class == "BLOCK":
        return "macro"
    if lef_class == "CORE_WELLTAP":
        return "tap"
    if lef_class == "CORE_SPACER":
        return "decap" if master.getName().startswith("DECAP") else "fill"
    if lef_class == "CORE_ANTENNACELL":
        return "antenna"
    if lef_class.startswith("ENDCAP"):
        return "endcap"
    if lef_class.startswith("CORE"):
        return "cell"
    return "other"


def measure(block):
    counts = dict.fromkeys(["cell", "tap", "fill", "decap", "antenna", "endcap", "macro", "other"], 0)
    areas = dict.fromkeys(counts, 0)
    unplaced = []
    core = block.getCoreArea()
    macros = {}
    for inst in block.getInsts():
        master = inst.getMaster()
        group = kind(master)
        counts[group] += 1
        if group == "macro":
            macros[inst.getName()] = (master.getName(), overlap(inst.getBBox(), core), inst.isPlaced())
            continue
        areas[group] += master.getWidth() * master.getHeight()
        if not inst.isPlaced():
            unplaced.append(inst.getName())
    return counts, areas, unplaced, macros


# REPORT

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rename_tile", "rename_unit"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--range", help="LOW:HIGH in percent for the level's utilization; none means report only")
    parser.add_argument("--summary", help="file for the figures as key value lines")
    args = parser.parse_args()

    figures = [("level", args.level), ("database", args.odb)]
    if not os.path.isfile(args.odb):
        fail(f"{args.odb} does not exist")
        return finish(figures, args.summary)
    modified = datetime.fromtimestamp(os.path.getmtime(args.odb), timezone.utc)
    figures.append(("database_date", modified.strftime("%Y-%m-%dT%H:%M:%SZ")))

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    chip = database.getChip()
    block = chip.getBlock() if chip else None
    if block is None or block.getName() != args.level:
        fail(f"{args.odb} holds {block.getName() if block else 'no block'}, not {args.level}")
        return finish(figures, args.summary)

    counts, areas, unplaced, macros = measure(block)
    core = block.getCoreArea()
    core_area = square_um(block, core.dx() * core.dy())
    cell_area = square_um(block, areas["cell"])
    if counts["cell"] == 0 or core_area <= 0:
        fail(f"{counts['cell']} cells in a core of {core_area:.1f} um2")
        return finish(figures, args.summary)
    if unplaced:
        fail(f"{len(unplaced)} cells are not placed, first {unplaced[0]}")
    if counts["other"]:
        fail(f"{counts['other']} instances of a class that is neither a core cell nor a block")

    figures += [
        ("core_um", f"{core.dx() / block.getDbUnitsPerMicron():.3f}x{core.dy() / block.getDbUnitsPerMicron():.3f}"),
        ("core_area_um2", f"{core_area:.1f}"),
        ("cells", counts["cell"]),
        ("cell_area_um2", f"{cell_area:.1f}"),
    ]
    for group in ("tap", "fill", "decap", "antenna", "endcap"):
        figures += [(f"{group}_cells", counts[group]), (f"{group}_area_um2", f"{square_um(block, areas[group]):.1f}")]

    if args.level == "rename_tile":
        if macros:
            fail(f"the tile holds {len(macros)} blocks, first {sorted(macros)[0]}")
        utilization = 100.0 * cell_area / core_area
        figures += [
            ("utilization_pct", f"{utilization:.2f}"),
            ("utilization_with_taps_pct", f"{100.0 * (cell_area + square_um(block, areas['tap'])) / core_area:.2f}"),
            ("utilization_with_taps_and_fill_pct",
             f"{100.0 * (cell_area + square_um(block, areas['tap'] + areas['fill'] + areas['decap'])) / core_area:.2f}"),
        ]
    else:
        # The tiles' footprint is their outline inside the core. Channels
        # between tiles are blocked to cells but stay in the free area.
        if sorted(macros) != TILES or any(master != "rename_tile" for master, _, _ in macros.values()):
            fail(f"blocks found: {sorted(macros)}, expected {TILES[0]} to {TILES[-1]} of rename_tile")
        if not all(placed for _, _, placed in macros.values()):
            fail("a tile is not placed")
        tile_area = square_um(block, sum(area for _, area, _ in macros.values()))
        free_area = core_area - tile_area
        if free_area <= 0:
            fail(f"the tiles take {tile_area:.1f} um2 of a {core_area:.1f} um2 core")
            return finish(figures, args.summary)
        utilization = 100.0 * cell_area / free_area
        figures += [
            ("tiles", len(macros)),
            ("tile_area_um2", f"{tile_area:.1f}"),
            ("tile_share_pct", f"{100.0 * tile_area / core_area:.2f}"),
            ("free_area_um2", f"{free_area:.1f}"),
            ("utilization_pct", f"{utilization:.2f}"),
            ("utilization_of_core_pct", f"{100.0 * cell_area / core_area:.2f}"),
            ("utilization_with_taps_pct", f"{100.0 * (cell_area + square_um(block, areas['tap'])) / free_area:.2f}"),
        ]

    if args.range and args.range != "none":
        low, high = (float(value) for value in args.range.split(":"))
        figures.append(("range_pct", f"{low:g}:{high:g}"))
        if not low <= utilization <= high:
            fail(f"utilization {utilization:.2f}% outside {low:g}% to {high:g}%")
    else:
        figures.append(("range_pct", "none"))
        print(f"     no limit is set for {args.level} here, so its figures are reported only")
        return finish(figures, args.summary, judged=False)
    return finish(figures, args.summary)


def finish(figures, summary, judged=True):
    verdict = "FAIL" if failures else "PASS" if judged else "REPORTED"
    figures.append(("failures", len(failures)))
    figures.append(("verdict", verdict))
    text = "".join(f"{key} {value}\n" for key, value in figures)
    print(text, end="")
    if summary:
        os.makedirs(os.path.dirname(os.path.abspath(summary)), exist_ok=True)
        with open(summary, "w") as handle:
            handle.write(text)
    print(f"UTILIZATION {verdict}")
    sys.exit(1 if failures else 0)


main()
