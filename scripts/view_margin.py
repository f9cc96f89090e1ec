import argparse
import math
import sys


def read(path):
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"{path}:{number}: expected 'pin direction slack slew', got {line.strip()!r}")
            pin, direction, slack, slew = fields
            figures[pin] = (direction, float(slack), float(slew))
            if not all(math.isfinite(value) for value in figures[pin][1:]):
                sys.exit(f"{path}:{number}: {pin} has no finite slack or transition")
    if not figures:
        sys.exit(f"{path} lists no tile pin")
    return figures


def main():
    parser = argparse.ArgumentParser(description="How much better the tile's view reads each tile pin than flat timing")
    parser.add_argument("--view", required=True)
    parser.add_argument("--flat", required=True)
    parser.add_argument("--corner", required=True)
    parser.add_argument("--margins", type=float, nargs=2, required=True, metavar=("INPUT", "OUTPUT"),
                        help="slack in ps that a tile input and a tile output keep through the view")
    parser.add_argument("--rows", type=int, default=5)
    arguments = parser.parse_args()

    view = read(arguments.view)
    flat = read(arguments.flat)
    missing = sorted(set(view) ^ set(flat))
    if missing:
        sys.exit(f"{len(missing)} pins are timed in one session only, first {missing[0]}")

    check = "setup" if arguments.corner == "SS" else "hold"
    for direction in ("input", "output"):
        rows = sorted(((view[pin][1] - flat[pin][1], pin) for pin in view if view[pin][0] == direction), reverse=True)
        if not rows:
            sys.exit(f"no {direction} pin is timed")
        print(f"{check} at {arguments.corner}, tile {direction}s: {len(rows)} pins, view minus flat "
              f"at most {rows[0][0]:.2f} ps, at least {rows[-1][0]:.2f} ps")
        for low, high in ((0, 50), (50, 100), (100, 150), (150, 200), (200, 1e9)):
            band = [view[pin][1] - flat[pin][1] for pin in view
                    if view[pin][0] == direction and low <= flat[pin][2] < high]
            if band:
                print(f"  transition {low:.0f} to {min(high, 999):.0f} ps: {len(band)} pins, view minus flat "
                      f"{sum(band) / len(band):.2f} ps on average, at most {max(band):.2f} ps")
        margin = arguments.margins[0 if direction == "input" else 1]
        under = [pin for pin in view if view[pin][0] == direction and view[pin][1] < margin]
        failing = [pin for pin in under if flat[pin][1] < 0]
        print(f"  {len(under)} pins keep less than {margin:.0f} ps through the view, {len(failing)} of them miss flat")
        for difference, pin in rows[:arguments.rows]:
            print(f"  {difference:8.2f}  {pin}  view {view[pin][1]:.2f}  flat {flat[pin][1]:.2f}  slew {flat[pin][2]:.1f}")
        worst = sorted((flat[pin][1], pin) for pin in view if view[pin][0] == direction)[:arguments.rows]
        print(f"  worst flat {direction}s:")
        for slack, pin in worst:
            print(f"  {view[pin][1] - slack:8.2f}  {pin}  view {view[pin][1]:.2f}  flat {slack:.2f}  slew {flat[pin][2]:.1f}")


if __name__ == "__main__":
    main()
