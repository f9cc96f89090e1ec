import argparse
import re
import sys

import view_compare

OUTPUT_TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition")


# write_timing_model indexes an output's delay and slew by the whole net's
# capacitance, the block's own wire from the port driver to the pin included,
# while the chip's timer passes only the load outside. Each output table is
# therefore read again at each index plus that port's own wire capacitance,
# and the view then gives the delay of the block's wire with the chip's load.

def resample(index, values, wire):
    return [view_compare.lookup((index, values), load + wire) for load in index]


def fold(lines, wires):
    folded = []
    pin = None
    table = None
    index = None
    changed = set()
    for line in lines:
        text = line.strip()
        match = re.match(r'pin\s*\(\s*"?([^")]+)"?\s*\)', text)
        if match:
            pin = match.group(1)
        match = re.match(r"(\w+)\s*\(", text)
        if match and match.group(1) in OUTPUT_TABLES:
            table = match.group(1)
            index = None
        match = re.match(r'index_1\s*\(\s*"([^"]+)"', text)
        if match and table:
            index = [float(value) for value in match.group(1).split(",")]
        match = re.match(r'(\s*values\s*\(\s*")([^"]+)(".*)', line, re.S)
        if match and table and pin in wires and wires[pin] > 0:
            if index is None:
                raise view_compare.CompareError(f"{pin} {table} has no load index")
            values = [float(value) for value in match.group(2).split(",")]
            line = match.group(1) + ",".join(f"{value:.5f}" for value in resample(index, values, wires[pin])) \
                + match.group(3)
            changed.add(pin)
            table = None
        folded.append(line)
    return folded, changed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--model", required=True, help="the view as write_timing_model wrote it")
    parser.add_argument("--figures", required=True, help="the design's port figures, with each output's wire")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    try:
        figures = view_compare.read_figures(args.figures)
        wires = {port: figure[4] for port, figure in figures.items() if figure[0] == "output"}
        with open(args.model) as handle:
            lines = handle.readlines()
        folded, changed = fold(lines, wires)
    except (view_compare.CompareError, OSError, ValueError, ZeroDivisionError) as error:
        print(f"error: {error}")
        sys.exit(1)
    missing = sorted(port for port, wire in wires.items() if wire > 0 and port not in changed)
    with open(args.output, "w") as out:
        out.writelines(folded)
    print(f"{len(changed)} outputs took their own wire into the tables, "
          f"{max(wires.values(), default=0):.3f} fF the largest")
    if missing:
        # A constant output has no arc to fold.
        print(f"{len(missing)} outputs with a wire have no table: {' '.join(missing[:10])}")


if __name__ == "__main__":
    main()
