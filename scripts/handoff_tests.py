import argparse
import os
import re
import shutil
import subprocess
import sys

PYTHON = sys.executable
HERE = os.path.dirname(os.path.abspath(__file__))


def run(command):
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    return result.returncode, result.stdout + result.stderr


def expect(name, command, wanted, failures):
    """A check given a bad input must exit 1 and say why."""
    code, output = run(command)
    if code == 1 and re.search(wanted, output):
        print(f"ok   {name}")
        return
    failures.append(name)
    print(f"FAIL {name}: exit {code}, '{wanted}' {'found' if re.search(wanted, output) else 'not found'}")
    print("\n".join("     " + line for line in output.strip().splitlines()[-8:]))


def copy_level(source, work, level, names):
    folder = os.path.join(work, level)
    os.makedirs(folder, exist_ok=True)
    for name in names:
        shutil.copyfile(os.path.join(source, level, name), os.path.join(folder, name))
    return folder


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", required=True)
    parser.add_argument("--tile-results", required=True)
    parser.add_argument("--unit-views", required=True)
    parser.add_argument("--unit-spef", required=True, help="the top's SPEF as the flow wrote it")
    parser.add_argument("--bumps", required=True)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()

    shutil.rmtree(args.work, ignore_errors=True)
    os.makedirs(args.work)
    check = [PYTHON, os.path.join(HERE, "handoff_check.py"), "--bumps", args.bumps]
    failures = []

    # MISSING AND EMPTY VIEWS
    tile = copy_level(args.handoff, args.work, "rename_tile", ["rename_tile.v", "rename_tile.lef"])
    open(os.path.join(tile, "rename_tile.spef"), "w").close()
    expect("an empty view fails", check + [os.path.join(tile, "rename_tile.spef")], r"rename_tile.spef is empty", failures)
    expect("a missing view fails", check + [os.path.join(tile, "rename_tile.gds")], r"rename_tile.gds is missing", failures)

    # PARASITICS
    # The flow's own top SPEF keeps the slash as its divider, while net names
    # hold slashes. Its head, name map included, is enough.
    unit = os.path.join(args.work, "rename_unit")
    os.makedirs(unit, exist_ok=True)
    with open(args.unit_spef) as handle, open(os.path.join(unit, "rename_unit.spef"), "w") as out:
        for number, line in enumerate(handle):
            if line.startswith("*D_NET") or number > 200000:
                break
            out.write(line)
    expect("a SPEF whose names hold its divider fails", check + [os.path.join(unit, "rename_unit.spef")],
           r"names that hold the divider '/' unescaped", failures)

    # CONSTRAINTS
    good = os.path.join(tile, "rename_tile_func_SS.sdc")
    with open(good, "w") as out:
        out.write("create_clock -name clk -period 1111 [get_ports clk]\n"
                  "set_input_delay -clock clk -max 890.2 [get_ports grp_valid]\n")
    code, output = run(check + [good])
    if code != 0:
        failures.append("a stand-alone SDC passes")
        print(f"FAIL a stand-alone SDC passes: {output.strip().splitlines()[-3:]}")
    else:
        print("ok   a stand-alone SDC passes")
    sourced = os.path.join(tile, "rename_tile_func_FF.sdc")
    with open(sourced, "w") as out:
        out.write("create_clock -name clk -period 1111 [get_ports clk]\n"
                  "source /opt/signoff/sdc.tcl\n"
                  "set_input_delay {*}[at_mean_arrival clk] -max 500 [get_ports grp_valid]\n")
    expect("an SDC that sources a file fails", check + [sourced], r"sources a file", failures)

    # TILE ABSTRACT
    with open(os.path.join(args.handoff, "rename_tile", "rename_tile.lef")) as handle:
        text = handle.read()
    moved = re.sub(r"(PIN clk\n(?:.*\n)*?\s*RECT\s+\S+ )0 ", r"\g<1>0.2 ", text, count=1)
    with open(os.path.join(tile, "rename_tile.lef"), "w") as out:
        out.write(moved)
    expect("a tile pin off the spine edge fails", check + [os.path.join(tile, "rename_tile.lef")],
           r"pin clk is not on the spine edge", failures)

    # TOP ABSTRACT
    unit = copy_level(args.handoff, args.work, "rename_unit", ["rename_unit.lef"])
    with open(os.path.join(unit, "rename_unit.lef")) as handle:
        text = handle.read()
    head, tail = text.split("\n  OBS\n")
    with open(os.path.join(unit, "rename_unit.lef"), "w") as out:
        out.write(head.replace("LAYER M9 ;", "LAYER M8 ;") + "\n  OBS\n" + tail)
    expect("supply pins off M9 fail", check + [os.path.join(unit, "rename_unit.lef")],
           r"VDD bump sources are off its M9 pins", failures)
    with open(os.path.join(unit, "rename_unit.lef"), "w") as out:
        out.write(re.sub(r"(\n    LAYER M9 ;\n)(?:     RECT[^\n]*\n)+", r"\1     RECT  0 0 460.08 190.08 ;\n", text))
    expect("an M9 blockage over the supply pins fails", check + [os.path.join(unit, "rename_unit.lef")],
           r"bump sources are under the M9 blockage", failures)

    # TIMING VIEWS
    # A fast view written with the slow corner loaded is the slow view.
    libs = copy_level(args.handoff, args.work, "rename_unit",
                      ["rename_unit_slow.lib", "rename_unit_typical.lib"])
    shutil.copyfile(os.path.join(libs, "rename_unit_slow.lib"), os.path.join(libs, "rename_unit_fast.lib"))
    expect("a fast view with slow delays fails",
           check + [os.path.join(libs, f"rename_unit_{corner}.lib") for corner in ("slow", "fast", "typical")],
           r"is not faster at fast than at typical", failures)

    with open(os.path.join(args.unit_views, "rename_unit_slow.lib")) as handle:
        text = handle.read()
    pattern = r'(pin\("dispatch_valid"\) \{(?:.*\n)*?\s*cell_rise\(template_\d+\) \{\n[^\n]*\n\s*values\(")([^"]+)'
    early = re.sub(pattern, lambda match: match.group(1) + ",".join(
        f"{float(value) - 10:.5f}" for value in match.group(2).split(",")), text, count=1)
    late = os.path.join(args.work, "rename_unit_slow_early.lib")
    with open(late, "w") as out:
        out.write(early)
    expect("a clock-to-output arc 10 ps early fails",
           [PYTHON, os.path.join(HERE, "view_compare.py"), "--model", late,
            "--figures", os.path.join(args.unit_views, "rename_unit_slow.ports"), "--tolerance", "1"],
           r"FAIL dispatch_valid clock to rise", failures)

    # SCAN CHAIN ORDER
    netlist = os.path.join(args.tile_results, "6_final.v")
    chains = os.path.join(args.tile_results, "rename_tile.chains")
    order = [PYTHON, os.path.join(HERE, "scan_order.py"), "--level", "rename_tile",
             "--output", os.path.join(args.work, "rename_tile.scan")]
    with open(chains) as handle:
        lines = handle.readlines()
    members = [number for number, line in enumerate(lines) if line.split()[:1] == ["0"]]
    first, second = members[10], members[11]
    swapped = list(lines)
    swapped[first] = " ".join(lines[first].split()[:2] + lines[second].split()[2:]) + "\n"
    swapped[second] = " ".join(lines[second].split()[:2] + lines[first].split()[2:]) + "\n"
    bad_chains = os.path.join(args.work, "swapped.chains")
    with open(bad_chains, "w") as out:
        out.writelines(swapped)
    expect("two flops swapped in the order file fail", order + ["--netlist", netlist, "--chains", bad_chains],
           r"chain 0 position 10: netlist has", failures)

    flop = lines[members[20]].split()[2]
    with open(netlist) as handle:
        text = handle.read()
    escaped = re.escape("\\" + flop + " ")
    broken, count = re.subn(r"(" + escaped + r"\s*\((?:[^;]*?))\.SI\([^)]*\)", r"\1.SI(1'b0)", text, count=1)
    bad_netlist = os.path.join(args.work, "broken_si.v")
    with open(bad_netlist, "w") as out:
        out.write(broken)
    if count != 1:
        failures.append("a broken scan input fails")
        print(f"FAIL a broken scan input fails: {flop} not found in {netlist}")
    else:
        expect("a broken scan input fails", order + ["--netlist", bad_netlist, "--chains", chains],
               r"scan path reaches nothing", failures)

    held, count = re.subn(r"(" + escaped + r"\s*\((?:[^;]*?))\.SE\([^)]*\)", r"\1.SE(1'b0)", text, count=1)
    bad_netlist = os.path.join(args.work, "held_se.v")
    with open(bad_netlist, "w") as out:
        out.write(held)
    if count != 1:
        failures.append("a scan flop off scan_en fails")
        print(f"FAIL a scan flop off scan_en fails: {flop} not found in {netlist}")
    else:
        expect("a scan flop off scan_en fails", order + ["--netlist", bad_netlist, "--chains", chains],
               re.escape(flop) + r" does not take scan_en", failures)

    print(f"{len(failures)} of the handoff checks' tests failed" if failures else "HANDOFF TESTS PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
