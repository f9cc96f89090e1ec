import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

FLAVOR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R|SRAM)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NAMES = {"L": "LVT", "SL": "SLVT", "R": "RVT", "SRAM": "SRAM"}
SLVT_LIMIT = 0.35


class CheckError(Exception):
    pass


# Counts one module's cells by flavor. Taps, fill and decap have no logic
# and are counted apart. A macro is replaced by the counts of its own netlist.
def count(module, macros):
    logic = {flavor: 0 for flavor in NAMES}
    physical = {flavor: 0 for flavor in NAMES}
    for master, name in module.instances:
        if master in macros:
            for flavor, number in macros[master][0].items():
                logic[flavor] += number
            for flavor, number in macros[master][1].items():
                physical[flavor] += number
            continue
        match = FLAVOR.match(master)
        if not match:
            raise CheckError(f"{name} is a {master}, which has no threshold flavor")
        if PHYSICAL.match(master):
            physical[match.group(1)] += 1
        else:
            logic[match.group(1)] += 1
    return logic, physical


def read_top(path, name):
    modules = verilog_netlist.read(path)
    if name:
        if name not in modules:
            raise CheckError(f"{path} has no module {name}")
        return modules[name]
    if len(modules) != 1:
        raise CheckError(f"{path} holds {len(modules)} modules, name one with --top")
    return next(iter(modules.values()))


def report(label, logic, physical):
    total = sum(logic.values())
    if total == 0:
        raise CheckError(f"{label} has no logic cells")
    shares = "  ".join(f"{NAMES[flavor]} {logic[flavor]} ({100 * logic[flavor] / total:.1f}%)"
                       for flavor in NAMES if logic[flavor] or flavor != "SRAM")
    print(f"{label}: {total} logic cells  {shares}")
    print(f"{label}: {sum(physical.values())} taps, fill and decap, not counted")
    return logic["SL"] / total


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=NETLIST")
    args = parser.parse_args()

    try:
        macros = {}
        for entry in args.macro:
            master, _, path = entry.partition("=")
            if not path:
                raise CheckError(f"cannot read --macro {entry}")
            module = read_top(path, master)
            macros[master] = count(module, {})
            report(f"{master} ({path})", *macros[master])
        top = read_top(args.netlist, args.top)
        if macros:
            nothing = {flavor: 0 for flavor in NAMES}
            report(f"{top.name}, own cells ({args.netlist})", *count(top, {master: (nothing, nothing) for master in macros}))
        logic, physical = count(top, macros)
        placed = {master: sum(1 for cell, _ in top.instances if cell == master) for master in macros}
        for master, number in placed.items():
            if number == 0:
                raise CheckError(f"{top.name} has no instance of {master}")
        label = top.name + "".join(f" with {number} x {master}" for master, number in placed.items())
        share = report(f"{label} ({args.netlist})", logic, physical)
    except (CheckError, verilog_netlist.NetlistError, OSError) as error:
        print(f"error: {error}")
        print("VT FAIL")
        sys.exit(1)

    print(f"SLVT share {100 * share:.1f}% against at most {100 * SLVT_LIMIT:.0f}%")
    if share > SLVT_LIMIT:
        print("VT FAIL")
        sys.exit(1)
    print("VT PASS")


if __name__ == "__main__":
    main()
