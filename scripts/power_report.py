import argparse
import hashlib
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from power_ratio import BUDGET_PCT, RUNS, CheckError, number, read_figures  # noqa: E402

PLACES = ["top", "integer_tiles", "vector_tiles"]
KINDS = ["clock_buffer", "clock_gate", "flop", "logic", "hold", "port_buffer"]
KIND_NAMES = {"clock_buffer": "clock tree", "clock_gate": "clock gates", "flop": "flops", "logic": "logic",
              "hold": "hold buffers", "port_buffer": "port buffers", "physical": "taps and fill"}
PLACE_NAMES = {"top": "top", "integer_tiles": "integer tiles", "vector_tiles": "vector tiles"}
BENCH = re.compile(r"^test (\w+), seed (\d+), clk period ([\d.]+) ns$")
CYCLES = re.compile(r"^FIGURE cycles (\d+)$")
GROUP_LINE = re.compile(r"^(\w+)\s+(\w+)\s+(\d+)\s+(-?[\d.]+)$")
TOTAL_LINE = re.compile(r"^total\s+(-?[\d.]+)$")
NETWORK_LINE = re.compile(r"^CLOCK NETWORK (\d+) cells, (\d+) of them named as no tree cell$")

# The split by kind must add up to the power check's total for the same
# activity. A larger difference means other netlists or another trace.
TOTAL_TOLERANCE_MW = 0.05


# INPUTS

def read_bench(work, run):
    path = os.path.join(work, f"{run}_simulation.log")
    if not os.path.isfile(path):
        raise CheckError(f"missing bench log {path}")
    bench = {}
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = BENCH.match(line)
            if match:
                bench["test"], bench["seed"], bench["period_ns"] = match.groups()
            match = CYCLES.match(line)
            if match:
                bench["cycles"] = int(match.group(1))
    for key in ["test", "seed", "cycles"]:
        if key not in bench:
            raise CheckError(f"{path} gives no bench {key}")
    if bench["test"] != run:
        raise CheckError(f"{path} is the bench test {bench['test']}, not {run}")
    return bench


def read_groups(work, run):
    path = os.path.join(work, f"groups_{run}.log")
    if not os.path.isfile(path):
        raise CheckError(f"missing power split {path}")
    groups = {}
    total = None
    network = None
    inside = False
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            match = NETWORK_LINE.match(line)
            if match:
                network = (int(match.group(1)), int(match.group(2)))
            if line.startswith("place "):
                inside = True
                continue
            if not inside or not line:
                continue
            match = TOTAL_LINE.match(line)
            if match:
                total = float(match.group(1))
                break
            match = GROUP_LINE.match(line)
            if not match:
                raise CheckError(f"{path}: cannot read '{line}'")
            place, kind, cells, power = match.groups()
            if place not in PLACES:
                raise CheckError(f"{path}: unknown place {place}")
            groups[(place, kind)] = (int(cells), float(power))
    if total is None:
        raise CheckError(f"{path} has no total, so the session did not finish")
    unknown = sorted({kind for _, kind in groups} - set(KINDS) - {"physical"})
    if unknown:
        raise CheckError(f"{path}: unknown kinds {', '.join(unknown)}")
    if network is None:
        raise CheckError(f"{path} does not say how many cells the clock network holds")
    return groups, total, network


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:16]


# REPORT

def build(args):
    runs = {run: read_figures(os.path.join(args.work, f"{run}.txt")) for run in RUNS}
    ratios = read_figures(os.path.join(args.work, "ratios.txt"))
    benches = {run: read_bench(args.work, run) for run in RUNS}
    splits = {run: read_groups(args.work, run) for run in RUNS}
    failures = []

    for run in RUNS:
        if runs[run].get("estimate") != "no":
            raise CheckError(f"{run}.txt is an estimate, not the routed design")
        total = number(runs[run], "total_mw", f"{run}.txt")
        if abs(splits[run][1] - total) > TOTAL_TOLERANCE_MW:
            raise CheckError(f"the {run} split adds up to {splits[run][1]:.3f} mW and the power check gives "
                             f"{total:.3f} mW, so they did not read the same netlists and trace")

    lines = ["Power of rename_unit, routed, at TT", ""]
    lines.append("Every figure is in mW, averaged over the power window, from the gate-level activity of the bench "
                 "on the final netlists, with the tile's netlist and parasitics in each of its eight places.")
    for label, path in [("top netlist", args.top_netlist), ("top parasitics", args.top_spef),
                        ("tile netlist", args.tile_netlist), ("tile parasitics", args.tile_spef)]:
        lines.append(f"{label:<16s} {path}  sha256 {digest(path)}")
    workload = runs["workload"]
    lines.append(f"Liberty corner {workload.get('corner')}, clocks {workload.get('clocks')}, "
                 f"period {workload.get('period_ns')} ns, {workload.get('cells')} cells")
    lines.append("")

    lines.append("ACTIVITY")
    lines.append(f"{'run':<9s} {'bench test':<15s} {'seed':>4s} {'cycles':>7s} {'window ns':>10s} "
                 f"{'cycles':>7s} {'groups':>7s} {'pins annotated':>24s} {'bench':>6s}")
    for run in RUNS:
        figures, bench = runs[run], benches[run]
        pins = int(number(figures, "pins", f"{run}.txt"))
        annotated = int(number(figures, "pins_annotated", f"{run}.txt"))
        window = f"{float(figures['window_from_ns']):g}-{float(figures['window_to_ns']):g}"
        lines.append(f"{run:<9s} {'+test=' + bench['test']:<15s} {bench['seed']:>4s} {bench['cycles']:7d} "
                     f"{window:>10s} {int(number(figures, 'window_cycles', run)):7d} "
                     f"{int(number(figures, 'window_groups', run)):7d} "
                     f"{annotated:>9d} of {pins:<7d} {100 * annotated / pins:5.1f}% {figures.get('bench'):>6s}")
        if figures.get("bench") != "PASS":
            failures.append(f"{run}: the bench did not pass on the netlist")
    lines.append("'cycles' is the whole bench run, then the window's. 'groups' are accepted in the window.")
    lines.append("")

    lines.append("TOTALS")
    lines.append(f"{'run':<9s} {'total':>8s} {'internal':>9s} {'switching':>10s} {'leakage':>8s} "
                 f"{'of full load':>13s} {'budget':>7s}")
    full = number(workload, "total_mw", "workload.txt")
    for run in RUNS:
        figures = runs[run]
        share = 100 * number(figures, "total_mw", run) / full
        budget = f"{BUDGET_PCT[run]:g}%" if run in BUDGET_PCT else ""
        lines.append(f"{run:<9s} {float(figures['total_mw']):8.3f} {float(figures['internal_mw']):9.3f} "
                     f"{float(figures['switching_mw']):10.3f} {float(figures['leakage_mw']):8.3f} "
                     f"{share:12.1f}% {budget:>7s}")
        if run in BUDGET_PCT:
            recorded = number(ratios, f"{run}_ratio_pct", "ratios.txt")
            if abs(recorded - share) > 0.01:
                raise CheckError(f"ratios.txt gives {recorded:.2f}% for {run} and the figures {share:.2f}%")
            if share > BUDGET_PCT[run]:
                failures.append(f"{run} power is {share:.1f}% of full load, over {BUDGET_PCT[run]:g}%")
    lines.append(f"The power check's own verdict: {ratios.get('result')}")
    lines.append("")

    lines.append("BY LEVEL")
    lines.append(f"{'run':<9s} {'top':>8s} {'integer tiles':>14s} {'vector tiles':>13s} {'busiest tile':>13s}")
    for run in RUNS:
        figures = runs[run]
        tiles = [number(figures, f"u_tile_{tile}_mw", run) for tile in range(8)]
        lines.append(f"{run:<9s} {number(figures, 'top_cells_mw', run):8.3f} {sum(tiles[:4]):14.3f} "
                     f"{sum(tiles[4:]):13.3f} {max(tiles):13.3f}")
    lines.append("")

    lines.append("BY LEVEL AND KIND")
    lines.append(f"{'level':<14s} {'kind':<13s} {'cells':>7s} " + " ".join(f"{run:>9s}" for run in RUNS))
    keys = sorted({key for run in RUNS for key in splits[run][0]},
                  key=lambda key: (PLACES.index(key[0]), KINDS.index(key[1]) if key[1] in KINDS else len(KINDS)))
    for key in keys:
        counts = {splits[run][0][key][0] for run in RUNS if key in splits[run][0]}
        if len(counts) != 1:
            raise CheckError(f"the runs count {sorted(counts)} cells in {key[0]} {key[1]}")
        powers = [splits[run][0].get(key, (0, 0.0))[1] for run in RUNS]
        lines.append(f"{PLACE_NAMES[key[0]]:<14s} {KIND_NAMES.get(key[1], key[1]):<13s} {counts.pop():7d} "
                     + " ".join(f"{power:9.3f}" for power in powers))
    for place in PLACES:
        sums = [sum(power for (where, _), (_, power) in splits[run][0].items() if where == place) for run in RUNS]
        lines.append(f"{PLACE_NAMES[place]:<14s} {'all':<13s} {'':>7s} " + " ".join(f"{power:9.3f}" for power in sums))
    lines.append(f"{'block':<14s} {'all':<13s} {'':>7s} " + " ".join(f"{splits[run][1]:9.3f}" for run in RUNS))
    lines.append("")

    lines.append("BY KIND, WHOLE BLOCK")
    lines.append(f"{'kind':<13s} " + " ".join(f"{run:>9s}" for run in RUNS) + f" {'of full load':>13s}")
    for kind in KINDS + ["physical"]:
        sums = [sum(power for (_, what), (_, power) in splits[run][0].items() if what == kind) for run in RUNS]
        if not any((place, kind) in splits[run][0] for run in RUNS for place in PLACES):
            continue
        lines.append(f"{KIND_NAMES.get(kind, kind):<13s} " + " ".join(f"{power:9.3f}" for power in sums)
                     + f" {100 * sums[0] / full:12.1f}%")
    cells, unnamed = splits["workload"][2]
    lines.append(f"The clock tree and its gates are every cell with an output in the clock network ({cells} cells, "
                 f"{unnamed} of them with a name outside the tree's patterns).")
    lines.append("")

    for failure in failures:
        lines.append(f"FAIL {failure}")
    lines.append("POWER REPORT FAIL" if failures else "POWER REPORT PASS")
    return lines, failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True, help="folder of the power check and the power split")
    parser.add_argument("--top-netlist", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--tile-netlist", required=True)
    parser.add_argument("--tile-spef", required=True)
    parser.add_argument("--report", required=True)
    args = parser.parse_args()

    try:
        lines, failures = build(args)
    except (CheckError, OSError, ValueError) as error:
        lines, failures = [f"error: {error}", "POWER REPORT FAIL"], [str(error)]
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
