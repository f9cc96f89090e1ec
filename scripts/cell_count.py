import re
import sys

# Counts the cells in a Yosys stat report: all of them, those other than
# buffers and ties, the registers and the SLVT share.
CELL = re.compile(r"^\s+(\d+)\s+[\d.]+(?:E[+-]\d+)?\s+(\w+_ASAP7_75t_\w+)\s*$")


def main():
    if len(sys.argv) != 2:
        sys.exit("cell_count.py SYNTH_STAT")
    # With kept modules the report lists each module and then the whole
    # design, so only the design's section is counted.
    with open(sys.argv[1]) as handle:
        lines = handle.read().splitlines()
    for index, line in enumerate(lines):
        if line.strip() == "=== design hierarchy ===":
            lines = lines[index:]
            break
    counts = {}
    for line in lines:
        match = CELL.match(line)
        if match:
            counts[match.group(2)] = counts.get(match.group(2), 0) + int(match.group(1))
    if not counts:
        sys.exit(f"{sys.argv[1]}: no cell lines found")

    total = sum(counts.values())
    buffers = sum(count for cell, count in counts.items() if re.match(r"(BUF|HB|TIE)", cell))
    registers = sum(count for cell, count in counts.items() if re.match(r"(DFF|SDF)", cell))
    clock_gates = sum(count for cell, count in counts.items() if cell.startswith("ICG"))
    slvt = sum(count for cell, count in counts.items() if cell.endswith("_SL"))
    rows = [
        ("cells", f"{total}"),
        ("cells, buffers and ties aside", f"{total - buffers}"),
        ("registers", f"{registers}"),
        ("clock gates", f"{clock_gates}"),
        ("SLVT share", f"{100.0 * slvt / total:.1f} %"),
    ]
    for label, value in rows:
        print(f"{label:<32} {value:>10}")


main()
