import argparse
import csv
import json
import math
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import CheckError, number, read_figures  # noqa: E402

RAILS = ["VDD", "VSS"]
TILES = [f"u_tile_{index}" for index in range(8)]
ITEM = re.compile(r"^([\d.]+) % \(at most ([\d.]+)\), ([\d.]+) mV at (\S+) \(([-\d.]+), ([-\d.]+)\)$")
LOG_FIELDS = {"Total power": "watts", "Supply voltage": "supply_v", "Worstcase voltage": "worst_v",
              "Worstcase IR drop": "drop_v", "Percentage drop": "drop_pct"}


# SIGN-OFF OUTPUTS
# Only what sign-off wrote is read: report.json for its verdict and figures,
# and each rail's solver log and node voltages under ir/.

def read_report(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise CheckError(f"missing sign-off report {path}")
    with open(path) as handle:
        report = json.load(handle)
    for key in ["name", "verdict", "figures", "checks"]:
        if key not in report:
            raise CheckError(f"{path} has no {key}")
    for check in ["power", "ir"]:
        if check not in report["checks"]:
            raise CheckError(f"{path} has no {check} check, so sign-off did not judge it")
    return report, path


def read_rail(report, path, rail):
    items = [item for item in report["checks"]["ir"].get("items", []) if item.get("name") == f"drop/{rail}"]
    if len(items) != 1:
        raise CheckError(f"{path}: {len(items)} ir items for {rail}")
    match = ITEM.match(items[0].get("text", ""))
    if not match:
        raise CheckError(f"{path}: cannot read the {rail} drop '{items[0].get('text')}'")
    pct, limit, millivolts, location, x, y = match.groups()
    return {"status": items[0].get("status"), "pct": float(pct), "limit_pct": float(limit),
            "mv": float(millivolts), "location": location, "x": float(x), "y": float(y)}


def read_solver_log(folder, rail):
    path = os.path.join(folder, "ir", f"{rail}.log")
    if not os.path.isfile(path):
        raise CheckError(f"missing solver log {path}")
    figures = {}
    with open(path) as handle:
        for line in handle:
            name, _, value = line.partition(":")
            if name.strip() in LOG_FIELDS:
                try:
                    figures[LOG_FIELDS[name.strip()]] = float(value.split()[0])
                except (ValueError, IndexError):
                    raise CheckError(f"{path}: cannot read '{line.strip()}'")
    missing = sorted(set(LOG_FIELDS.values()) - set(figures))
    if missing:
        raise CheckError(f"{path} has no {', '.join(missing)}")
    return figures


def read_level(folder, level):
    report, path = read_report(folder)
    if report["name"] != level:
        raise CheckError(f"{path} is the sign-off of {report['name']}, not of {level}")
    result = {"verdict": report["verdict"], "inputs": report.get("inputs", {}),
              "power_mw": number(report["figures"], "power_mw", path), "rails": {},
              "notes": report["checks"]["ir"].get("notes", [])}
    for rail in RAILS:
        figures = read_rail(report, path, rail)
        log = read_solver_log(folder, rail)
        if abs(log["drop_v"] * 1e3 - figures["mv"]) > 0.01:
            raise CheckError(f"{level} {rail}: report.json gives {figures['mv']} mV and the solver log "
                             f"{log['drop_v'] * 1e3:.3f} mV")
        if abs(log["watts"] * 1e3 - result["power_mw"]) > 0.01 * result["power_mw"]:
            raise CheckError(f"{level} {rail}: the solver drew {log['watts'] * 1e3:.2f} mW, and sign-off's "
                             f"power check gives {result['power_mw']:.2f} mW")
        figures["log"] = log
        result["rails"][rail] = figures
    supply = result["rails"]["VDD"]["log"]["supply_v"]
    if supply <= 0:
        raise CheckError(f"{level}: VDD is solved at {supply} V")
    result["supply_v"] = supply
    return result


# The solver reports a macro's supply pins as one node, where the tile's
# whole current leaves the top's grid.
def tile_pin_drops(folder, rail, supply, tiles):
    path = os.path.join(folder, "ir", f"{rail}.voltage.csv")
    if not os.path.isfile(path):
        raise CheckError(f"missing node voltages {path}")
    wanted = set(tiles)
    drops = {}
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[:2] != ["Instance", "Terminal"] or header[-1] != "Voltage":
            raise CheckError(f"{path} has no header of instance, terminal and voltage")
        for row in rows:
            if row and row[0] in wanted and row[1] == rail:
                if row[0] in drops:
                    raise CheckError(f"{path} gives {row[0]} twice")
                volts = float(row[-1])
                drops[row[0]] = {"mv": 1e3 * (supply - volts if rail == "VDD" else volts),
                                 "x": float(row[3]), "y": float(row[4])}
    missing = sorted(wanted - set(drops))
    if missing:
        raise CheckError(f"{path} has no node for {', '.join(missing)}")
    return drops


# BUMPS
# The sources of sign-off's configuration are points on the M9 straps under
# each bump pad. Points of one bump lie within a pad of each other, and bumps
# of one rail are a pitch apart.

def read_bumps(config, rails):
    with open(config, "rb") as handle:
        sources = tomllib.load(handle).get("power", {}).get("sources", {})
    bumps = {}
    for rail in rails:
        points = [(float(x), float(y)) for _, x, y in sources.get(rail, [])]
        if not points:
            raise CheckError(f"{config} gives no sources for {rail}")
        groups = []
        for point in points:
            near = [group for group in groups
                    if any(math.dist(point, other) < 20.0 for other in group)]
            merged = [point] + [other for group in near for other in group]
            groups = [group for group in groups if group not in near] + [merged]
        bumps[rail] = sorted((sum(x for x, _ in group) / len(group), sum(y for _, y in group) / len(group))
                             for group in groups)
    return bumps


def nearest(bumps, x, y):
    return min((math.dist((x, y), bump), bump) for bump in bumps)


# WHOLE BLOCK
# A tile's cells see the top's drop at the tile's supply pins plus the tile's
# own drop, which sign-off solves with ideal pins. No node of the top's grid
# drops more than the top's worst, which is at a node that draws current, so
# the top's worst plus the tile's worst bounds the block. The solver's node
# for each tile's pins gives the closer sum. Every drop scales with the
# currents, so with power at a fixed supply.

def whole_block(top, tile, pins, rail, top_factor, tile_factor):
    name = max(pins, key=lambda name: pins[name]["mv"])
    tile_mv = tile["rails"][rail]["mv"] * tile_factor
    top_mv = top["rails"][rail]["mv"] * top_factor
    return top_mv + tile_mv, pins[name]["mv"] * top_factor + tile_mv, name, top_mv


def build(args):
    top = read_level(args.top, "rename_unit")
    tile = read_level(args.tile, "rename_tile")
    shared = "build/rename_tile/results/6_final.gds"
    if shared not in top["inputs"] or top["inputs"][shared] != tile["inputs"].get(shared):
        raise CheckError(f"the two sign-off runs did not read the same {shared}")
    if abs(top["supply_v"] - tile["supply_v"]) > 1e-6:
        raise CheckError(f"the levels are solved at {top['supply_v']} V and {tile['supply_v']} V")
    supply_mv = top["supply_v"] * 1e3
    pins = {rail: tile_pin_drops(args.top, rail, top["supply_v"], args.tiles) for rail in RAILS}
    bumps = read_bumps(args.config, RAILS)

    # The steady full-load window of the own power check is compared with
    # sign-off's workload, and the larger of each level's power is used.
    top_factor = tile_factor = 1.0
    steady = None
    if args.full_load:
        steady = read_figures(args.full_load)
        if steady.get("run") != "workload" or steady.get("estimate") != "no":
            raise CheckError(f"{args.full_load} is not the routed full-load run")
        steady_total = number(steady, "total_mw", args.full_load)
        steady_tile = max(number(steady, f"{name}_mw", args.full_load) for name in args.tiles)
        top_factor = max(1.0, steady_total / top["power_mw"])
        tile_factor = max(1.0, steady_tile / tile["power_mw"])
        steady = {"total_mw": steady_total, "tile_mw": steady_tile}

    lines = []
    failures = []

    lines.append("Static IR drop of rename_unit and rename_tile")
    lines.append("")
    lines.append(f"Supply {supply_mv:.0f} mV. Sign-off solves each level with ideal sources: the top at "
                 f"the points under its bumps, the tile at its own supply pins.")
    for level, result, folder in [("rename_unit", top, args.top), ("rename_tile", tile, args.tile)]:
        database = result["inputs"].get(f"build/{level}/results/6_final.odb", "unknown")
        lines.append(f"{level}: {os.path.abspath(folder)}, verdict {result['verdict']}, "
                     f"workload power {result['power_mw']:.3f} mW, 6_final.odb sha256 {database[:16]}")
        lines.extend(f"  note: {note}" for note in result["notes"])
    lines.append("")

    lines.append("LEVELS")
    lines.append(f"{'level':<12s} {'rail':<4s} {'drop mV':>8s} {'% of supply':>12s} {'limit %':>8s} "
                 f"{'status':<7s} worst at (um)")
    for level, result in [("rename_unit", top), ("rename_tile", tile)]:
        for rail in RAILS:
            figures = result["rails"][rail]
            lines.append(f"{level:<12s} {rail:<4s} {figures['mv']:8.3f} {figures['pct']:12.3f} "
                         f"{figures['limit_pct']:8.2f} {figures['status']:<7s} {figures['location']} "
                         f"({figures['x']:.3f}, {figures['y']:.3f})")
            if figures["status"] != "pass":
                failures.append(f"{level} {rail}: sign-off's ir item is {figures['status']}")
    lines.append("")

    lines.append("TOP DROP AT THE TILES' SUPPLY PINS (mV)")
    lines.append(f"{'tile':<9s} " + " ".join(f"{rail:>7s}" for rail in RAILS) + "   pin node (um)")
    for name in args.tiles:
        node = pins["VDD"][name]
        lines.append(f"{name:<9s} " + " ".join(f"{pins[rail][name]['mv']:7.3f}" for rail in RAILS)
                     + f"   ({node['x']:.3f}, {node['y']:.3f})")
    lines.append("")

    lines.append("BUMPS NEAR THE WORST DROP")
    for rail in RAILS:
        figures = top["rails"][rail]
        own_distance, own = nearest(bumps[rail], figures["x"], figures["y"])
        other_rail = [name for name in RAILS if name != rail][0]
        other_distance, other = nearest(bumps[other_rail], figures["x"], figures["y"])
        lines.append(f"{rail}: worst at ({figures['x']:.1f}, {figures['y']:.1f}), {own_distance:.1f} um from "
                     f"the nearest {rail} bump and {other_distance:.1f} um from a {other_rail} bump, whose sources "
                     f"are centred at ({own[0]:.1f}, {own[1]:.1f}) and ({other[0]:.1f}, {other[1]:.1f}) "
                     f"({len(bumps[rail])} {rail} bumps)")
    lines.append("")

    lines.append(f"WHOLE BLOCK AT {args.scale:g} TIMES FULL LOAD (limit {args.limit_pct:g}% a rail)")
    bases = [("sign-off workload", 1.0, 1.0)]
    if steady:
        bases.append(("steady full load", top_factor, tile_factor))
    lines.append(f"{'power basis':<18s} {'rail':<4s} {'top mV':>7s} {'via tile':>9s} {'tile':<8s} {'bound mV':>8s} "
                 f"{'at 1x %':>8s} {'at ' + format(args.scale, 'g') + 'x %':>9s} {'margin':>7s} {'headroom':>9s}")
    judged = {}
    for basis, top_scale, tile_scale in bases:
        for rail in RAILS:
            bound, through, name, top_mv = whole_block(top, tile, pins[rail], rail, top_scale, tile_scale)
            at_one = 100 * bound / supply_mv
            scaled = at_one * args.scale
            judged[rail] = max(judged.get(rail, 0.0), scaled)
            lines.append(f"{basis:<18s} {rail:<4s} {top_mv:7.3f} {through:9.3f} {name:<8s} {bound:8.3f} "
                         f"{at_one:8.3f} {scaled:9.3f} "
                         f"{args.limit_pct - scaled:7.3f} {args.limit_pct / at_one:8.2f}x")
    lines.append("'via tile' is the worst top drop at a tile's pins (that tile named) plus the tile's own worst drop, "
                 "and 'bound' the top's worst drop plus the tile's, which the percentages and the verdict use. "
                 "'headroom' is the multiple of full-load power that would reach the limit.")
    if steady:
        lines.append(f"Steady full load: {steady['total_mw']:.3f} mW for the block and {steady['tile_mw']:.3f} mW "
                     f"for the busiest tile (own power check, {args.full_load}), so the top's drops are "
                     f"scaled by {top_factor:.4f} and the tile's by {tile_factor:.4f}.")
    lines.append("")
    for rail in RAILS:
        if judged[rail] > args.limit_pct:
            failures.append(f"{rail} drops {judged[rail]:.3f}% at {args.scale:g} times full load, over "
                            f"{args.limit_pct:g}%")
    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("IR FAIL" if failures else "IR PASS")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="sign-off output folder of rename_unit")
    parser.add_argument("--tile", required=True, help="sign-off output folder of rename_tile")
    parser.add_argument("--config", required=True, help="sign-off configuration with the bump sources")
    parser.add_argument("--full-load", help="figures of the own power check's workload run")
    parser.add_argument("--tiles", nargs="+", default=TILES)
    parser.add_argument("--scale", type=float, default=1.25)
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = build(args)
    except (CheckError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        lines, failures = [f"error: {error}", "IR FAIL"], [str(error)]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
