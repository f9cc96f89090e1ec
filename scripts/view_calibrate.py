import argparse
import math
import re
import sys

import view_compare

TEMPLATE = "view_transition"
CHECKS = {"setup_rising": "setup", "hold_rising": "hold"}


class CalibrateError(Exception):
    pass


# CALIBRATION FIGURES
# The figures at each input transition give every input check as
# view_compare reads it: setup is the period less the setup slack, hold the
# hold slack negated.

def read_calibration(path):
    limit = None
    figures = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "max_transition" and len(fields) == 2:
                limit = float(fields[1])
            elif fields[0] == "figures" and len(fields) == 3:
                figures.append((float(fields[1]), view_compare.read_figures(fields[2])))
            else:
                raise CalibrateError(f"{path}:{number}: cannot read '{line.strip()}'")
    if limit is None or len(figures) < 2:
        raise CalibrateError(f"{path} needs a max_transition and figures at two transitions at least")
    figures.sort(key=lambda entry: entry[0])
    index = [transition for transition, _ in figures]
    if len(set(index)) != len(index) or index[-1] != limit:
        raise CalibrateError(f"{path}: the transitions must differ and end at the max_transition, {limit:g} ps")
    return index, figures


def constraint(figures, port, check, edge):
    values = []
    for transition, ports in figures:
        if port not in ports:
            raise CalibrateError(f"{port} has no figure at {transition:g} ps")
        _, _, period, slacks, _ = ports[port]
        slack = slacks[(0 if check == "setup" else 2) + (0 if edge == "rise" else 1)]
        if not math.isfinite(slack) or abs(slack) > 1e20:
            raise CalibrateError(f"{port} {check} {edge} has no timed path at {transition:g} ps")
        values.append(period - slack if check == "setup" else -slack)
    return values


def clock_to_output(figures, early):
    """{output: (rise, fall)}, the design's clock-to-output at the compare load."""
    arrivals = {}
    for port, (direction, _, period, slacks, _) in figures.items():
        if direction != "output":
            continue
        if not all(math.isfinite(slack) and abs(slack) < 1e20 for slack in slacks):
            continue
        arrivals[port] = (slacks[2], slacks[3]) if early else (period - slacks[0], period - slacks[1])
    return arrivals


# The capacitance index leaves out the delay of the output's own wire, about
# 1 ps on the longest, so each clock-to-output table is moved to meet the
# design at the compare load, and in the fast view to its early arrival.
def output_offsets(path, arrivals):
    model = view_compare.read_model(path)
    offsets = {}
    for port, design in arrivals.items():
        arcs = [arc for arc in model.get(port, []) if arc["type"] == "rising_edge"]
        if len(arcs) != 1 or not {"cell_rise", "cell_fall"} <= set(arcs[0]["tables"]):
            raise CalibrateError(f"{port} has no clock-to-output arc to move")
        tables = arcs[0]["tables"]
        offsets[port] = tuple(view_compare.lookup(tables[name], view_compare.LOAD_FF) - value
                              for name, value in zip(("cell_rise", "cell_fall"), design))
    return offsets


# LIBERTY
# The model is read line by line as write_timing_model writes it: one
# statement a line, and each table group closed on a line of its own.

def table_lines(indent, name, index, values):
    numbers = lambda row: ", ".join(f"{value:.5f}" for value in row)
    return [f"{indent}{name}({TEMPLATE}) {{\n",
            f'{indent}  index_1("{numbers(index)}");\n',
            f'{indent}  values("{numbers(values)}");\n',
            f"{indent}}}\n"]


def calibrate(lines, index, figures, limit, offsets):
    out = []
    pin = None
    direction = None
    check = None
    timing_type = None
    skip = False
    template_done = False
    tables = 0
    limited = set()
    shifted = set()
    inputs = {port for port, figure in figures[0][1].items() if figure[0] == "input"}
    for line in lines:
        text = line.strip()
        if skip:
            if text == "}":
                skip = False
            continue

        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
            direction = None
            timing_type = None
        match = re.match(r"direction\s*:\s*(\w+)", text)
        if match:
            direction = match.group(1)
        match = re.match(r"timing_type\s*:\s*(\w+)", text)
        if match:
            timing_type = match.group(1)
            check = CHECKS.get(timing_type)

        match = re.match(r"(rise|fall)_constraint\s*\(\s*(\w+)\s*\)", text)
        if match and check and pin in inputs:
            if match.group(2) != "scalar":
                raise CalibrateError(f"{pin} {check} {match.group(1)} is not a single value")
            indent = line[:len(line) - len(line.lstrip())]
            out.extend(table_lines(indent, f"{match.group(1)}_constraint", index,
                                   constraint(figures, pin, check, match.group(1))))
            tables += 1
            skip = True
            continue

        match = re.match(r'(\s*values\s*\(\s*")([^"]+)(".*)', line, re.S)
        if match and timing_type == "rising_edge" and pin in offsets and text.startswith("values") \
                and out and re.match(r"\s*index_1", out[-1]) and re.match(r"\s*cell_(rise|fall)", out[-2]):
            offset = offsets[pin][0 if "cell_rise" in out[-2] else 1]
            values = [float(value) - offset for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in values) + match.group(3)
            shifted.add(pin)

        out.append(line)

        if re.match(r"capacitance\s*:", text) and direction == "input" and pin in inputs:
            indent = line[:len(line) - len(line.lstrip())]
            out.append(f"{indent}max_transition : {limit:.5f};\n")
            limited.add(pin)
        if text.startswith("lu_table_template(template_1)"):
            template_done = "open"
        elif template_done == "open" and text == "}":
            out.extend([f"  lu_table_template({TEMPLATE}) {{\n",
                        "    variable_1 : constrained_pin_transition;\n",
                        f'    index_1("{", ".join(f"{value:.5f}" for value in index)}");\n',
                        "  }\n"])
            template_done = True
    if template_done is not True:
        raise CalibrateError("the model has no template_1 to place the transition template beside")
    if skip:
        raise CalibrateError("the model ends inside a constraint table")
    return out, tables, limited, shifted


# CHECK
# Every input check of the view at each transition of the index, and every
# clock-to-output at the compare load, against the figures it came from.

def check(path, figures, arrivals, tolerance):
    model = view_compare.read_model(path)
    rows = []
    for transition, ports in figures:
        for port, (direction, _, _, slacks, _) in sorted(ports.items()):
            if direction != "input" or all(abs(slack) > 1e20 for slack in slacks):
                continue
            for arc in model.get(port, []):
                kind = CHECKS.get(arc["type"])
                if kind is None:
                    continue
                for edge in ("rise", "fall"):
                    table = arc["tables"].get(f"{edge}_constraint")
                    if table is None or table[0] is None:
                        raise CalibrateError(f"{port} {kind} {edge} has no table over the input transition")
                    design = constraint([(transition, ports)], port, kind, edge)[0]
                    rows.append((kind, port, transition, view_compare.lookup(table, transition) - design))
    for port, design in sorted(arrivals.items()):
        arcs = [arc for arc in model.get(port, []) if arc["type"] == "rising_edge"]
        if not arcs:
            raise CalibrateError(f"{port} has no clock-to-output arc")
        for name, value in zip(("cell_rise", "cell_fall"), design):
            rows.append(("clock to output", port, None,
                         view_compare.lookup(arcs[0]["tables"][name], view_compare.LOAD_FF) - value))
    if not rows:
        raise CalibrateError("nothing to check")

    print(f"{'arc':16s} {'worst view - design (ps)':>25s}  port")
    for kind in ("setup", "hold", "clock to output"):
        kinds = [row for row in rows if row[0] == kind]
        if kinds:
            worst = max(kinds, key=lambda row: abs(row[3]))
            where = worst[1] + (f" at {worst[2]:g} ps" if worst[2] is not None else "")
            print(f"{kind:16s} {worst[3]:25.2f}  {where}")
    failures = [row for row in rows if abs(row[3]) > tolerance]
    for kind, port, transition, difference in failures[:20]:
        print(f"FAIL {port} {kind}{f' at {transition:g} ps' if transition is not None else ''}: {difference:+.2f} ps")
    print(f"{len(rows)} arcs checked")
    print(f"VIEW CALIBRATION {'FAIL' if failures else 'PASS'} at {tolerance:g} ps")
    return 1 if failures else 0


def main():
    parser = argparse.ArgumentParser(description="Write the tile's input checks and their transition limit into its view")
    parser.add_argument("--model", required=True, help="the view with its outputs' wire folded in")
    parser.add_argument("--calibration", required=True, help="figures at each input transition, with derates")
    parser.add_argument("--figures", required=True, help="the design's port figures under the model's conditions")
    parser.add_argument("--early-outputs", action="store_true",
                        help="move each clock-to-output table to the early arrival, for the view that hold is timed with")
    parser.add_argument("--output", help="the calibrated view; without it the model is checked instead")
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps, for every arc in a check")
    args = parser.parse_args()

    try:
        index, figures = read_calibration(args.calibration)
        arrivals = clock_to_output(view_compare.read_figures(args.figures), args.early_outputs)
        if args.output is None:
            sys.exit(check(args.model, figures, arrivals, args.tolerance))
        offsets = output_offsets(args.model, arrivals)
        with open(args.model) as handle:
            lines = handle.readlines()
        out, tables, limited, shifted = calibrate(lines, index, figures, index[-1], offsets)
        constrained = {port for port, figure in figures[0][1].items()
                       if figure[0] == "input" and any(abs(slack) < 1e20 for slack in figure[3])}
        missing = sorted(constrained - limited)
        if missing:
            raise CalibrateError(f"{len(missing)} constrained inputs are not in the model, first {missing[0]}")
        if tables == 0:
            raise CalibrateError("the model has no input check to calibrate")
        unshifted = sorted(set(offsets) - shifted)
        if unshifted:
            raise CalibrateError(f"{len(unshifted)} outputs have no clock-to-output table to move, first {unshifted[0]}")
    except (CalibrateError, view_compare.CompareError, OSError, ValueError) as error:
        print(f"error: {error}")
        print("VIEW CALIBRATION FAIL")
        sys.exit(1)

    with open(args.output, "w") as handle:
        handle.writelines(out)
    print(f"{tables} input check tables over {len(index)} transitions, {index[0]:g} to {index[-1]:g} ps, "
          f"max_transition on {len(limited)} inputs")
    low = min(min(pair) for pair in offsets.values())
    high = max(max(pair) for pair in offsets.values())
    print(f"{len(shifted)} clock-to-output tables moved onto the design's {'early' if args.early_outputs else 'late'} "
          f"arrival, which they read {low:.2f} to {high:.2f} ps later")
    print("VIEW CALIBRATION PASS")


if __name__ == "__main__":
    main()
