import argparse
import math
import re
import sys

LOAD_FF = 3.0


class CompareError(Exception):
    pass


# TIMING MODEL

def read_model(path):
    """{pin: [(related, type, {table: (index, values)})]} of a timing model."""
    pins = {}
    pin = None
    arc = None
    table = None
    index = None
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
            if match:
                pin = match.group(1)
                pins[pin] = []
                continue
            if text.startswith("timing()") and pin is not None:
                arc = {"related": None, "type": None, "tables": {}}
                pins[pin].append(arc)
                continue
            if arc is None:
                continue
            match = re.match(r'related_pin\s*:\s*"?(\w+)"?', text)
            if match:
                arc["related"] = match.group(1)
                continue
            match = re.match(r"timing_type\s*:\s*(\w+)", text)
            if match:
                arc["type"] = match.group(1)
                continue
            match = re.match(r"(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(", text)
            if match:
                table = match.group(1)
                index = None
                continue
            match = re.match(r'index_1\s*\(\s*"([^"]+)"', text)
            if match and table:
                index = [float(value) for value in match.group(1).split(",")]
                continue
            match = re.match(r'values\s*\(\s*"([^"]+)"', text)
            if match and table:
                arc["tables"][table] = (index, [float(value) for value in match.group(1).split(",")])
                table = None
    if not pins:
        raise CompareError(f"{path} has no pins")
    return pins


def lookup(table, load):
    index, values = table
    if index is None:
        return values[0]
    if len(index) != len(values):
        raise CompareError("a table's index and values differ in length")
    position = 1
    while position < len(index) - 1 and index[position] < load:
        position += 1
    low, high = index[position - 1], index[position]
    return values[position - 1] + (values[position] - values[position - 1]) * (load - low) / (high - low)


# DESIGN FIGURES

def read_figures(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 9:
                raise CompareError(f"{path}:{number}: cannot read '{line.strip()}'")
            port, direction, clock, period = fields[:4]
            slacks = [math.inf if value in ("none", "INF") else float(value) for value in fields[4:8]]
            figures[port] = (direction, clock, float(period), slacks, float(fields[8]))
    if not figures:
        raise CompareError(f"{path} has no ports")
    return figures


# COMPARISON
# Against zero external delay, an input's setup arc is the period less the
# port's setup slack, its hold arc the hold slack negated, and an output's
# clock-to-output arc the period less its setup slack.

def compare(model, figures):
    rows = []
    skipped = []
    for port, (direction, clock, period, slacks, _) in sorted(figures.items()):
        arcs = model.get(port)
        if arcs is None:
            rows.append((port, "pin", None, None, "not in the model"))
            continue
        related = {arc["related"] for arc in arcs if arc["type"] != "min_clock_tree_path"
                   and arc["type"] != "max_clock_tree_path"}
        if not related:
            if all(abs(slack) > 1e20 for slack in slacks):
                continue
            rows.append((port, "arc", None, None, "constrained in the design, no arc in the model"))
            continue
        if related != {clock}:
            skipped.append(port)
            continue
        max_rise, max_fall, min_rise, min_fall = slacks
        for arc in arcs:
            tables = arc["tables"]
            if direction == "input" and arc["type"] == "setup_rising":
                pairs = [("setup rise", tables.get("rise_constraint"), period - max_rise),
                         ("setup fall", tables.get("fall_constraint"), period - max_fall)]
            elif direction == "input" and arc["type"] == "hold_rising":
                pairs = [("hold rise", tables.get("rise_constraint"), -min_rise),
                         ("hold fall", tables.get("fall_constraint"), -min_fall)]
            elif direction == "output" and arc["type"] == "rising_edge":
                pairs = [("clock to rise", tables.get("cell_rise"), period - max_rise),
                         ("clock to fall", tables.get("cell_fall"), period - max_fall)]
            else:
                continue
            for name, table, design in pairs:
                if table is None:
                    rows.append((port, name, None, design, "no table in the model"))
                elif math.isinf(design) or abs(design) > 1e20:
                    rows.append((port, name, lookup(table, LOAD_FF), None, "unconstrained in the design"))
                else:
                    rows.append((port, name, lookup(table, LOAD_FF), design, None))
    return rows, skipped


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True)
    parser.add_argument("--figures", required=True)
    parser.add_argument("--tolerance", type=float, required=True, help="ps, for every arc")
    args = parser.parse_args()

    try:
        rows, skipped = compare(read_model(args.model), read_figures(args.figures))
    except (CompareError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"error: {error}")
        print("VIEW COMPARE FAIL")
        sys.exit(1)

    failures = [row for row in rows if row[4] is not None or abs(row[2] - row[3]) > args.tolerance]
    kinds = {}
    for port, name, model, design, problem in rows:
        if problem is None:
            kind = name.split()[0] if not name.startswith("clock") else "clock to output"
            worst = kinds.get(kind, (0.0, None))
            if abs(model - design) >= abs(worst[0]):
                kinds[kind] = (model - design, port)
    print(f"{args.model} against {args.figures}, outputs at {LOAD_FF:g} fF")
    print(f"{'arc':16s} {'worst model - design (ps)':>26s}  port")
    for kind, (difference, port) in sorted(kinds.items()):
        print(f"{kind:16s} {difference:26.2f}  {port}")
    print(f"{len(rows)} arcs compared, {len(skipped)} ports with arcs to another clock not compared")
    for port, name, model, design, problem in failures[:20]:
        detail = problem or f"model {model:.2f} ps, design {design:.2f} ps"
        print(f"FAIL {port} {name}: {detail}")
    if len(failures) > 20:
        print(f"FAIL and {len(failures) - 20} more")
    print(f"VIEW COMPARE {'FAIL' if failures else 'PASS'} at {args.tolerance:g} ps")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
