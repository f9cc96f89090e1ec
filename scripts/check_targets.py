import argparse
import re
import sys

import odb

# FLOORPLAN AND SCAN TARGETS

TILE = {
    "aspect": (1.96, 2.04),
    "placed_utilization": (0.50, 0.68),
    "pin_edge": "south",
    "pin_layers": {"M3", "M5"},
    "max_layer": "M6",
    "chains": 2,
}

UNIT = {
    "die_um": ((440.0, 480.0), (180.0, 200.0)),
    "channel_um": (8.0, 12.0),
    "spine_um": (65.0, 85.0),
    "max_layer": "M7",
    "chains": 22,
    "tile_chains": 16,
    "axi_chains": [21],
}

EDGES = [
    ("dec_", "west"),
    ("dispatch_", "east"),
    ("retire_", "south"),
    ("flush_", "south"),
    ("s_axi_", "north"),
    ("scan_", "west"),
]

CENTRE_PINS = {"clk": "south", "rst_n": "south", "axi_clk": "north", "axi_rst_n": "north"}

# The chains of tiles 3 and 7 start and end on the east edge.
NAMED_PINS = dict(CENTRE_PINS)
NAMED_PINS.update({f"scan_{side}[{chain}]": "east" for side in ("in", "out") for chain in (6, 7, 14, 15)})

BUFFER_MASTER = re.compile(r"^(BUF|HB|INV)")

failures = []


def fail(message):
    failures.append(message)
    print(f"FAIL {message}")


def note(message):
    print(f"     {message}")


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def config_value(path, name):
    pattern = re.compile(rf"^\s*export\s+{name}\s*[:?]?=\s*(\S+)")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                return match.group(1)
    return None


def pin_edge(block, bterm):
    die = block.getDieArea()
    sides = set()
    layers = set()
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            layers.add(box.getTechLayer().getName())
            if box.yMin() <= die.yMin():
                sides.add("south")
            if box.yMax() >= die.yMax():
                sides.add("north")
            if box.xMin() <= die.xMin():
                sides.add("west")
            if box.xMax() >= die.xMax():
                sides.add("east")
    return sides, layers


def is_scan_flop(master):
    return master.getName().startswith("SDF")


def is_sequential(master):
    return master.isSequential() and not master.getName().startswith("ICG")


# CHAIN TRACING
# Each scan input is traced back through buffers and inverters to the flop
# output or port that drives it. Tracing forward would also follow the
# functional fanout of every flop.

def scan_driver(net):
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm for bterm in net.getBTerms() if bterm.getIoType() == "INPUT"]
        if ports:
            return ("port", ports[0].getName())
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            return None
        inst = drivers[0].getInst()
        master = inst.getMaster()
        if master.getType() == "BLOCK":
            return ("macro", f"{inst.getName()}/{drivers[0].getMTerm().getName()}")
        if is_scan_flop(master):
            return ("flop", inst.getName())
        if not BUFFER_MASTER.match(master.getName()):
            return None
        inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal()]
        net = inputs[0].getNet()
    return None


def successors(block):
    following = {}
    for inst in block.getInsts():
        if not is_scan_flop(inst.getMaster()):
            continue
        driver = scan_driver(inst.findITerm("SI").getNet())
        following.setdefault(driver, []).append(inst)
    for bterm in block.getBTerms():
        if bterm.getIoType() == "OUTPUT" and bterm.getName().startswith("scan_out"):
            driver = scan_driver(bterm.getNet())
            following.setdefault(driver, []).append(bterm.getName())
    for inst in block.getInsts():
        if inst.getMaster().getType() != "BLOCK":
            continue
        for iterm in inst.getITerms():
            if iterm.getMTerm().getName().startswith("scan_in"):
                driver = scan_driver(iterm.getNet())
                following.setdefault(driver, []).append(f"{inst.getName()}/{iterm.getMTerm().getName()}")
    return following


def trace_chain(following, start, limit):
    flops = []
    node = ("port", start)
    while len(flops) <= limit:
        nexts = following.get(node, [])
        if len(nexts) != 1:
            return flops, f"{len(nexts)} scan loads after {len(flops)} flops"
        target = nexts[0]
        if isinstance(target, str):
            return flops, target
        flops.append(target)
        node = ("flop", target.getName())
    return flops, "chain does not end"


def clock_root(inst):
    # Walk back from a clock pin through buffers and gates to a port.
    for iterm in inst.getITerms():
        if iterm.getMTerm().getName() in ("CLK", "CK"):
            net = iterm.getNet()
            break
    else:
        return None
    for _ in range(64):
        if net is None:
            return None
        ports = [bterm.getName() for bterm in net.getBTerms()]
        if ports:
            return ports[0]
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if not drivers:
            return None
        driver = drivers[0].getInst()
        inputs = [iterm for iterm in driver.getITerms()
                  if iterm.isInputSignal() and iterm.getMTerm().getName() in ("A", "CLK")]
        if not inputs:
            return None
        net = inputs[0].getNet()
    return None


def check_chains(block, expected, axi_chains, tile_chains):
    flops = [inst for inst in block.getInsts() if is_sequential(inst.getMaster())]
    plain = [inst.getName() for inst in flops if not is_scan_flop(inst.getMaster())]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")
    scan_in = sorted((bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in")),
                     key=lambda bterm: int(re.search(r"(\d+)", bterm.getName()).group(1)))
    if len(scan_in) != expected:
        fail(f"{len(scan_in)} scan inputs, expected {expected}")
    covered = set()
    following = successors(block)
    if None in following:
        fail(f"{len(following[None])} scan inputs have no flop or port behind them")
    for index, bterm in enumerate(scan_in):
        chain, end = trace_chain(following, bterm.getName(), len(flops) + 1)
        label = bterm.getName()
        if index < tile_chains:
            tile = index // 2
            wanted = f"u_tile_{tile}/scan_in[{index % 2}]"
            if chain or end != wanted:
                fail(f"{label} reaches {end} after {len(chain)} flops, expected {wanted}")
            continue
        if not re.match(r"scan_out\[?\d+\]?", end):
            fail(f"{label} ends at {end}")
        elif int(re.search(r"(\d+)", end).group(1)) != index:
            fail(f"{label} ends at {end}")
        roots = {clock_root(inst) for inst in chain}
        wanted_root = "axi_clk" if index in axi_chains else "clk"
        if roots != {wanted_root}:
            fail(f"{label} crosses clock roots {sorted(str(root) for root in roots)}")
        covered.update(inst.getName() for inst in chain)
        note(f"{label}: {len(chain)} flops on {wanted_root}")
    missing = [inst.getName() for inst in flops if inst.getName() not in covered]
    if missing:
        fail(f"{len(missing)} flops in no chain, first {missing[0]}")


# SUPPLIES AND MACROS

def check_supplies(block):
    open_pins = 0
    first = None
    for inst in block.getInsts():
        for iterm in inst.getITerms():
            if iterm.getSigType() not in ("POWER", "GROUND"):
                continue
            net = iterm.getNet()
            if net is None or not net.isSpecial():
                open_pins += 1
                first = first or f"{inst.getName()}/{iterm.getMTerm().getName()}"
    if open_pins:
        fail(f"{open_pins} supply pins unconnected, first {first}")
    else:
        note("every supply pin is on a supply net")


def check_macros(block):
    die = block.getDieArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().getType() == "BLOCK"]
    for inst in macros:
        box = inst.getBBox()
        if not inst.isPlaced():
            fail(f"macro {inst.getName()} is not placed")
        if box.xMin() < die.xMin() or box.yMin() < die.yMin() or box.xMax() > die.xMax() or box.yMax() > die.yMax():
            fail(f"macro {inst.getName()} lies outside the die")
    for index, first in enumerate(macros):
        for second in macros[index + 1:]:
            a = first.getBBox()
            b = second.getBBox()
            if a.xMin() < b.xMax() and b.xMin() < a.xMax() and a.yMin() < b.yMax() and b.yMin() < a.yMax():
                fail(f"macros {first.getName()} and {second.getName()} overlap")


# LEVEL CHECKS

def utilization(block, skip_macros=True):
    core = block.getCoreArea()
    core_area = core.dx() * core.dy()
    cell_area = 0
    macro_area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight()
        if master.getType() == "BLOCK":
            macro_area += area
        elif master.getType().startswith("CORE") and master.getType() != "CORE_SPACER":
            cell_area += area
    return cell_area / (core_area - macro_area)


def check_tile(block, config, chains=True):
    die = block.getDieArea()
    aspect = die.dx() / die.dy()
    note(f"die {um(block, die.dx()):.2f} x {um(block, die.dy()):.2f} um, aspect {aspect:.3f}")
    low, high = TILE["aspect"]
    if not low <= aspect <= high:
        fail(f"aspect {aspect:.3f} outside {low} to {high}")

    used = utilization(block)
    note(f"utilization {used:.3f}")
    low, high = TILE["placed_utilization"]
    if not low <= used <= high:
        fail(f"utilization {used:.3f} outside {low} to {high}")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        sides, layers = pin_edge(block, bterm)
        if sides != {TILE["pin_edge"]}:
            fail(f"pin {bterm.getName()} on {sorted(sides) or 'no edge'}")
        if not layers <= TILE["pin_layers"]:
            fail(f"pin {bterm.getName()} on layers {sorted(layers)}")

    layer = config_value(config, "MAX_ROUTING_LAYER")
    if layer != TILE["max_layer"]:
        fail(f"MAX_ROUTING_LAYER is {layer}, expected {TILE['max_layer']}")

    check_supplies(block)
    if chains:
        check_chains(block, TILE["chains"], [], 0)


def check_unit(block, config, chains=True):
    die = block.getDieArea()
    width = um(block, die.dx())
    height = um(block, die.dy())
    note(f"die {width:.1f} x {height:.1f} um")
    (wlow, whigh), (hlow, hhigh) = UNIT["die_um"]
    if not (wlow <= width <= whigh and hlow <= height <= hhigh):
        fail(f"die {width:.1f} x {height:.1f} um outside the outline")

    tiles = {}
    for inst in block.getInsts():
        if inst.getMaster().getName() == "rename_tile":
            tiles[inst.getName()] = inst
    check_macros(block)
    check_supplies(block)
    if sorted(tiles) != [f"u_tile_{index}" for index in range(8)]:
        fail(f"tiles found: {sorted(tiles)}")
        return
    rows = {"north": [f"u_tile_{index}" for index in range(4)],
            "south": [f"u_tile_{index}" for index in range(4, 8)]}
    for row, names in rows.items():
        orient = "R0" if row == "north" else "MX"
        boxes = []
        for name in names:
            inst = tiles[name]
            if inst.getOrient() != orient:
                fail(f"{name} orientation {inst.getOrient()}, expected {orient}")
            if not inst.getPlacementStatus() in ("FIRM", "LOCKED", "COVER"):
                fail(f"{name} placement status {inst.getPlacementStatus()}")
            boxes.append(inst.getBBox())
        if len({box.yMin() for box in boxes}) != 1:
            fail(f"{row} row tiles are not aligned")
        for left, right in zip(boxes, boxes[1:]):
            gap = um(block, right.xMin() - left.xMax())
            low, high = UNIT["channel_um"]
            if not low <= gap <= high:
                fail(f"{row} row channel {gap:.2f} um outside {low} to {high}")
            covered = any(blockage.getBBox().xMin() <= left.xMax() and blockage.getBBox().xMax() >= right.xMin()
                          for blockage in block.getBlockages())
            if not covered:
                fail(f"{row} row channel at x {um(block, left.xMax()):.1f} um has no placement blockage")
            for inst in block.getInsts():
                if inst.getMaster().getType() == "BLOCK" or not inst.isPlaced():
                    continue
                box = inst.getBBox()
                if box.xMin() >= left.xMax() and box.xMax() <= right.xMin() \
                        and box.yMin() >= left.yMin() and box.yMax() <= left.yMax():
                    if not inst.getMaster().getType().startswith("CORE_SPACER") \
                            and not inst.getMaster().getName().startswith("TAPCELL"):
                        fail(f"cell {inst.getName()} in the {row} channel")
                        break
    north_bottom = min(tiles[name].getBBox().yMin() for name in rows["north"])
    south_top = max(tiles[name].getBBox().yMax() for name in rows["south"])
    spine = um(block, north_bottom - south_top)
    note(f"spine {spine:.1f} um")
    low, high = UNIT["spine_um"]
    if not low <= spine <= high:
        fail(f"spine {spine:.1f} um outside {low} to {high}")

    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        wanted = NAMED_PINS.get(name)
        for prefix, edge in EDGES:
            if wanted is None and name.startswith(prefix):
                wanted = edge
        if wanted is None:
            fail(f"pin {name} has no assigned edge")
            continue
        sides, layers = pin_edge(block, bterm)
        if sides != {wanted}:
            fail(f"pin {name} on {sorted(sides) or 'no edge'}, expected {wanted}")
        if any(layer in ("M8", "M9") for layer in layers):
            fail(f"pin {name} on a power-only layer {sorted(layers)}")

    layer = config_value(config, "MAX_ROUTING_LAYER")
    if layer != UNIT["max_layer"]:
        fail(f"MAX_ROUTING_LAYER is {layer}, expected {UNIT['max_layer']}")

    note(f"utilization of the top's own cells {utilization(block):.3f}")
    if chains:
        check_chains(block, UNIT["chains"], UNIT["axi_chains"], UNIT["tile_chains"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["rename_tile", "rename_unit"], required=True)
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    parser.add_argument("--floorplan", action="store_true", help="a database from before stitching: chains are not judged")
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.odb)
    block = database.getChip().getBlock()
    print(f"checking {args.level} in {args.odb}")
    if args.floorplan:
        note("chains not judged: the database is from before stitching")
    if args.level == "rename_tile":
        check_tile(block, args.config, not args.floorplan)
    else:
        check_unit(block, args.config, not args.floorplan)

    if failures:
        print(f"TARGETS FAIL: {len(failures)} items")
        sys.exit(1)
    print("TARGETS PASS")


main()
