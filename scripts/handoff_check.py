import argparse
import os
import re
import struct
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

MACRO = "rename_tile"
ROUTING_LAYERS = [f"M{number}" for number in range(1, 10)]
TILE_BLOCKED = ROUTING_LAYERS[:6]
SUPPLIES = {"VDD", "VSS"}
CLOCKS = {("rename_tile", "func"): {"clk"}, ("rename_unit", "func"): {"clk", "axi_clk"},
          ("rename_tile", "shift"): {"scan_clk"}, ("rename_unit", "shift"): {"scan_clk"}}
CORNER_ORDER = ["fast", "typical", "slow"]


# PORTS FROM THE NETLIST
# The netlist handed off beside a view gives the ports every other view must
# have, one name for each bit.

def netlist_ports(folder, level, cache):
    if level not in cache:
        path = os.path.join(folder, f"{level}.v")
        cache[level] = None
        if os.path.isfile(path) and os.path.getsize(path) > 0:
            modules = verilog_netlist.read(path)
            if level in modules:
                ports = {}
                for direction, width, name in modules[level].ports:
                    bits = [name] if width == 1 else [f"{name}[{bit}]" for bit in range(width)]
                    for bit in bits:
                        ports[bit] = direction
                cache[level] = (ports, modules)
    return cache[level]


# GDS

def check_gds(path, level):
    problems = []
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:4] != b"\x00\x06\x00\x02":
        return ["does not begin with a GDSII header"]
    names = [level] + ([MACRO] if level != MACRO else [])
    for name in names:
        text = name.encode() + (b"\x00" if len(name) % 2 else b"")
        if struct.pack(">HH", len(text) + 4, 0x0606) + text not in data:
            problems.append(f"has no structure {name}")
    return problems


# NETLIST

def check_netlist(path, level, ports):
    problems = []
    if ports is None:
        return [f"has no module {level}"]
    modules = ports[1]
    if level != MACRO:
        if MACRO in modules:
            problems.append(f"defines {MACRO}, which is bound to the tile's own netlist")
        if not any(master == MACRO for master, _ in modules[level].instances):
            problems.append(f"has no instance of {MACRO}")
    if not modules[level].instances:
        problems.append("has no cells")
    return problems


# PARASITICS

# Both levels are flat, so a name that holds the hierarchy divider unescaped
# would be looked for in a module that does not exist.
def check_spef(path, level):
    divider = None
    design = None
    in_map = False
    split = 0
    with open(path) as handle:
        if not handle.readline().startswith("*SPEF"):
            return ["does not begin with *SPEF"]
        for line in handle:
            if line.startswith("*DESIGN "):
                design = line.split()[1].strip('"')
            elif line.startswith("*DIVIDER "):
                divider = line.split()[1]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif line.startswith("*D_NET") or (in_map and line.startswith("*") and not line[1:2].isdigit()):
                break
            elif in_map and divider and len(line.split()) == 2 \
                    and re.search(r"(?<!\\)" + re.escape(divider), line.split()[1]):
                split += 1
    problems = []
    if design != level:
        problems.append(f"is not the design {level}")
    if divider is None:
        problems.append("has no *DIVIDER")
    if split:
        problems.append(f"has {split} names that hold the divider '{divider}' unescaped")
    return problems


# SCAN CHAIN ORDER

def check_scan(path):
    problems = []
    chains = []
    current = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "chain" and len(fields) == 6 and current is None \
                    and fields[4].isdigit() and fields[5] in ("true", "inverted"):
                current = (int(fields[1]), int(fields[4]), [])
            elif fields[0] == "end" and current is not None:
                if len(current[2]) != current[1]:
                    problems.append(f"line {number}: chain {current[0]} lists {len(current[2])} of {current[1]} flops")
                chains.append(current[0])
                current = None
            elif len(fields) == 3 and current is not None and fields[0].isdigit() \
                    and fields[2] in ("true", "inverted"):
                if int(fields[0]) != len(current[2]):
                    problems.append(f"line {number}: position {fields[0]} out of order")
                current[2].append(fields[1])
            else:
                problems.append(f"line {number}: cannot read '{line.strip()}'")
                break
    if current is not None:
        problems.append(f"chain {current[0]} has no end")
    if not chains:
        problems.append("has no chain")
    elif chains != list(range(len(chains))):
        problems.append(f"chains are not numbered 0 to {len(chains) - 1}")
    return problems


# CONSTRAINTS

def check_sdc(path, level):
    problems = []
    match = re.search(r"_(func|shift)_[A-Z]+\.sdc$", path)
    mode = match.group(1) if match else None
    with open(path) as handle:
        text = handle.read()
    for number, line in enumerate(text.splitlines(), 1):
        code = line.split("#", 1)[0]
        if re.search(r"^\s*source\b", code):
            problems.append(f"line {number} sources a file")
        if re.search(r"at_mean_arrival|mean_clock_arrival|/opt/|/var/|/work/", code):
            problems.append(f"line {number} depends on this machine: {line.strip()}")
    clocks = set(re.findall(r"create_clock\s+.*?-name\s+(\w+)", text))
    expected = CLOCKS.get((level, mode), set())
    if not clocks:
        problems.append("creates no clock")
    elif expected and not expected <= clocks:
        problems.append(f"creates {sorted(clocks)}, not {sorted(expected)}")
    return problems


# ABSTRACT

def read_lef(path, level):
    macro = None
    pins = {}
    obstructions = {}
    size = None
    section = None
    layer = None
    with open(path) as handle:
        for line in handle:
            fields = line.replace(";", " ").split()
            if not fields:
                continue
            if fields[0] == "MACRO":
                macro = fields[1]
            elif fields[0] == "SIZE" and macro == level:
                size = (float(fields[1]), float(fields[3]))
            elif fields[0] == "PIN" and macro == level:
                section = ("pin", fields[1])
                pins[fields[1]] = {"use": None, "shapes": []}
            elif fields[0] == "OBS" and macro == level:
                section = ("obs", None)
            elif fields[0] == "END" and section and len(fields) > 1 and fields[1] == section[1]:
                section = None
            elif fields[0] == "USE" and section and section[0] == "pin":
                pins[section[1]]["use"] = fields[1]
            elif fields[0] == "LAYER" and section:
                layer = fields[1]
            elif fields[0] == "RECT" and section:
                box = tuple(float(value) for value in fields[1:5])
                if section[0] == "pin":
                    pins[section[1]]["shapes"].append((layer, box))
                else:
                    obstructions.setdefault(layer, []).append(box)
    return macro, size, pins, obstructions


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def check_lef(path, level, ports, bumps):
    macro, size, pins, obstructions = read_lef(path, level)
    if macro != level or size is None:
        return [f"has no macro {level} with a size"]
    problems = []
    signals = {name for name, pin in pins.items() if pin["use"] not in ("POWER", "GROUND")}
    if ports is not None:
        expected = {name for name in ports[0]}
        for name in sorted(expected - signals)[:5]:
            problems.append(f"has no pin {name}")
        for name in sorted(signals - expected)[:5]:
            problems.append(f"has pin {name}, which the netlist does not")
    for name in sorted(SUPPLIES - set(pins)):
        problems.append(f"has no supply pin {name}")
    blocked = [layer for layer in ROUTING_LAYERS if layer in obstructions]

    if level == MACRO:
        # The tile's signal pins are all on its spine edge (south, y = 0), and
        # its obstructions block M1 to M6 and leave M7 to the top.
        for name in sorted(signals):
            if not any(box[1] == 0.0 for _, box in pins[name]["shapes"]):
                problems.append(f"pin {name} is not on the spine edge")
        if blocked != TILE_BLOCKED:
            problems.append(f"blocks {blocked}, not M1 to M6")
        area = size[0] * size[1]
        for layer in TILE_BLOCKED:
            blocked_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in obstructions.get(layer, []))
            if blocked_area < 0.9 * area:
                problems.append(f"{layer} is blocked over {100 * blocked_area / area:.0f}% of the tile")
        return problems

    # The top's supply pins are on M9 under every bump source of the sign-off
    # configuration, and no M9 blockage covers them.
    if blocked != ROUTING_LAYERS:
        problems.append(f"blocks {blocked}, not M1 to M9")
    if not bumps:
        problems.append("no bump sources to check the supply pins against")
    for net, points in bumps.items():
        shapes = [box for layer, box in pins.get(net, {"shapes": []})["shapes"] if layer == "M9"]
        missed = [point for point in points if not any(inside(point, box) for box in shapes)]
        covered = [point for point in points if any(inside(point, box) for box in obstructions.get("M9", []))]
        if missed:
            problems.append(f"{len(missed)} of {len(points)} {net} bump sources are off its M9 pins, "
                            f"first at {missed[0]}")
        if covered:
            problems.append(f"{len(covered)} {net} bump sources are under the M9 blockage, first at {covered[0]}")
    return problems


# TIMING VIEWS

def read_liberty(path):
    """Pins and delay arcs of a timing model: {(pin, related, type, table): values}."""
    cell = None
    pins = set()
    arcs = {}
    pin = related = kind = table = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'cell\s*\(\s*"?(\w+)"?\s*\)', text)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pins.add(pin)
                continue
            match = re.match(r'related_pin\s*:\s*"?(\w+)"?', text)
            if match:
                related = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                kind = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall)\s*\(", text)
            if match:
                table = match.group(1)
                continue
            match = re.match(r'values\s*\(\s*"([^"]+)"', text)
            if match and table and kind in ("rising_edge", "min_clock_tree_path", "max_clock_tree_path"):
                arcs[(pin, related, kind, table)] = [float(value) for value in match.group(1).split(",")]
                table = None
            if text.startswith("timing"):
                related = kind = table = None
    return cell, pins, arcs


def check_lib(path, level, ports):
    cell, pins, arcs = read_liberty(path)
    if cell != level:
        return [f"has no cell {level}"]
    problems = []
    if ports is not None:
        for name in sorted(set(ports[0]) - pins)[:5]:
            problems.append(f"has no pin {name}")
    if not any(kind.endswith("clock_tree_path") for _, _, kind, _ in arcs):
        problems.append("has no clock tree path")
    if not any(kind == "rising_edge" for _, _, kind, _ in arcs):
        problems.append("has no clock-to-output arc")
    return problems


# A view written with several corners loaded took the slow delays, so every
# delay arc must be faster at fast than at typical, and at typical than at
# slow.
def check_corners(paths):
    problems = []
    arcs = {corner: read_liberty(path)[2] for corner, path in paths.items()}
    for key in arcs["slow"]:
        values = [arcs[corner].get(key) for corner in CORNER_ORDER]
        if None in values:
            problems.append(f"arc {key} is missing at some corner")
            continue
        for faster, slower, names in ((values[0], values[1], "fast and typical"),
                                      (values[1], values[2], "typical and slow")):
            if any(fast >= slow for fast, slow in zip(faster, slower)):
                problems.append(f"arc {'/'.join(str(part) for part in key)} is not faster at {names.split(' and ')[0]} "
                                f"than at {names.split(' and ')[1]}")
                break
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bumps", required=True, help="the top's sign-off configuration, whose [power] sources are the bumps")
    parser.add_argument("views", nargs="+")
    args = parser.parse_args()

    with open(args.bumps, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    bumps = {net: [(x, y) for layer, x, y in points if layer == "M9"] for net, points in sources.items()}

    cache = {}
    failures = 0
    checked = 0
    libs = {}
    for path in args.views:
        folder = os.path.dirname(path)
        level = os.path.basename(folder)
        name = os.path.basename(path)
        if not os.path.isfile(path):
            problems = ["is missing"]
        elif os.path.getsize(path) == 0:
            problems = ["is empty"]
        else:
            try:
                ports = netlist_ports(folder, level, cache)
                if name.endswith(".gds"):
                    problems = check_gds(path, level)
                elif name.endswith(".v"):
                    problems = check_netlist(path, level, ports)
                elif name.endswith(".spef"):
                    problems = check_spef(path, level)
                elif name.endswith(".scan"):
                    problems = check_scan(path)
                elif name.endswith(".sdc"):
                    problems = check_sdc(path, level)
                elif name.endswith(".lef"):
                    problems = check_lef(path, level, ports, bumps)
                elif name.endswith(".lib"):
                    problems = check_lib(path, level, ports)
                    libs.setdefault(level, {})[name[len(level) + 1:-4]] = path
                else:
                    problems = ["is of no known kind"]
            except (OSError, ValueError, IndexError, UnicodeDecodeError, verilog_netlist.NetlistError) as error:
                problems = [f"cannot be read: {error}"]
        checked += 1
        for problem in problems:
            print(f"FAIL {path} {problem}")
        if problems:
            failures += 1
        else:
            print(f"ok   {path}")

    for level, paths in sorted(libs.items()):
        if sorted(paths) != sorted(CORNER_ORDER):
            continue
        problems = check_corners(paths)
        for problem in problems[:10]:
            print(f"FAIL {level} timing views: {problem}")
        if problems:
            failures += 1
        else:
            print(f"ok   {level} timing views are ordered fast, typical, slow on every delay arc")

    print(f"{checked} views, {failures} failed")
    print("HANDOFF FAIL" if failures else "HANDOFF PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
