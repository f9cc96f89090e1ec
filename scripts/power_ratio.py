import argparse
import glob
import json
import os
import re
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift  # noqa: E402
import verilog_netlist  # noqa: E402

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), ".."))
DESIGN = os.path.join(ROOT, "designs", "rename_unit.json")
POWER_TCL = os.path.join(ROOT, "scripts", "power_ratio.tcl")

RUNS = ["workload", "idle", "intonly"]
BUDGET_PCT = {"idle": 15.0, "intonly": 70.0}
MIN_ANNOTATED_PCT = 95.0
TILES = [f"u_tile_{number}" for number in range(8)]
SCOPE = "power_window/bench/dut"
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP|ENDCAP)\w*_ASAP7_75t_(L|SL|R)$")
FLAVOR = re.compile(r"^\w+_ASAP7_75t_(L|SL|R)$")
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
GROUPS = ["Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"]
COLUMNS = ["internal", "switching", "leakage", "total"]
WINDOW = re.compile(r"^POWER WINDOW (\d+) cycles, (\d+) accepted, (\d+) dispatched, (\d+) AXI$")


class CheckError(Exception):
    pass


# FIGURES
# One 'key value' pair a line. Values never hold spaces, so a file reads back
# exactly as written.

def write_figures(path, figures):
    with open(path, "w") as out:
        for key, value in figures.items():
            text = f"{value:.6g}" if isinstance(value, float) else str(value)
            if not text or re.search(r"\s", text):
                raise CheckError(f"figure {key} has no single-word value: '{text}'")
            out.write(f"{key} {text}\n")


def read_figures(path):
    if not os.path.isfile(path):
        raise CheckError(f"missing figures {path}")
    figures = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields:
                continue
            if len(fields) != 2 or fields[0] in figures:
                raise CheckError(f"{path}:{number}: cannot read '{line.strip()}'")
            figures[fields[0]] = fields[1]
    return figures


def number(figures, key, source):
    if key not in figures:
        raise CheckError(f"{source} has no {key}")
    try:
        return float(figures[key])
    except ValueError:
        raise CheckError(f"{source}: {key} is '{figures[key]}', not a number")


# JUDGEMENT
SHARED = ["top_netlist", "tile_netlist", "top_parasitics", "tile_parasitics", "estimate", "clocks", "corner",
          "period_ns", "window_from_ns", "window_to_ns"]


def judge(work):
    runs = {run: read_figures(os.path.join(work, f"{run}.txt")) for run in RUNS}
    problems = []
    totals = {}
    for run, figures in runs.items():
        source = f"{run}.txt"
        for key in ["internal_mw", "switching_mw", "leakage_mw"]:
            if number(figures, key, source) < 0:
                problems.append(f"{run}: {key} is negative")
        totals[run] = number(figures, "total_mw", source)
        pins = number(figures, "pins", source)
        annotated = number(figures, "pins_annotated", source)
        if pins <= 0 or annotated > pins:
            problems.append(f"{run}: {annotated:.0f} of {pins:.0f} pins annotated cannot be")
        elif 100 * annotated / pins < MIN_ANNOTATED_PCT:
            problems.append(f"{run}: activity on {annotated:.0f} of {pins:.0f} pins "
                            f"({100 * annotated / pins:.1f}%), under {MIN_ANNOTATED_PCT:.0f}%")
        cycles = number(figures, "window_cycles", source)
        accepted = number(figures, "window_groups", source)
        axi = number(figures, "window_axi_cycles", source)
        wanted = 0 if run == "idle" else cycles
        if cycles <= 0 or accepted != wanted or axi != 0:
            problems.append(f"{run}: the window of {cycles:.0f} cycles holds {accepted:.0f} groups and "
                            f"{axi:.0f} AXI cycles, so it is outside the steady state")
        if figures.get("bench") != "PASS":
            problems.append(f"{run}: the bench did not pass on the netlist")

    for key in SHARED:
        values = {figures.get(key) for figures in runs.values()}
        if len(values) != 1:
            raise CheckError(f"the runs differ in {key}: {', '.join(sorted(map(str, values)))}")
    estimate = runs["workload"].get("estimate")
    if estimate not in ("yes", "no"):
        raise CheckError("workload.txt does not say whether it is an estimate")
    if totals["workload"] <= 0:
        raise CheckError(f"full load is {totals['workload']} mW")

    ratios = {"estimate": estimate}
    for run, budget in BUDGET_PCT.items():
        ratio = 100 * totals[run] / totals["workload"]
        ratios[f"{run}_ratio_pct"] = ratio
        ratios[f"{run}_budget_pct"] = budget
        if ratio > budget:
            problems.append(f"{run} power is {ratio:.1f}% of full load, over the budget of {budget:.0f}%")
    return runs, ratios, problems


def print_table(runs, ratios):
    print(f"{'run':<9s} {'total':>9s} {'internal':>9s} {'switching':>9s} {'leakage':>9s} "
          f"{'of load':>8s} {'pins with activity':>20s}")
    for run, figures in runs.items():
        share = "100.0%" if run == "workload" else f"{ratios[f'{run}_ratio_pct']:.1f}%"
        coverage = 100 * float(figures["pins_annotated"]) / max(float(figures["pins"]), 1)
        print(f"{run:<9s} {float(figures['total_mw']):9.3f} {float(figures['internal_mw']):9.3f} "
              f"{float(figures['switching_mw']):9.3f} {float(figures['leakage_mw']):9.4f} {share:>8s} "
              f"{coverage:19.2f}%")
    print(f"{'run':<9s} {'top cells':>10s} {'tiles 0-3':>10s} {'tiles 4-7':>10s}")
    for run, figures in runs.items():
        if "top_cells_mw" in figures:
            integer = sum(float(figures[f"u_tile_{tile}_mw"]) for tile in range(4))
            vector = sum(float(figures[f"u_tile_{tile}_mw"]) for tile in range(4, 8))
            print(f"{run:<9s} {float(figures['top_cells_mw']):10.3f} {integer:10.3f} {vector:10.3f}")
    print(f"Power in mW, Liberty at {runs['workload'].get('corner', 'an unnamed corner')}.")


# NETLISTS

def read_netlists(top_path, tile_path):
    tile_modules = verilog_netlist.read(tile_path)
    if "rename_tile" not in tile_modules:
        raise CheckError(f"{tile_path} has no module rename_tile")
    top_modules = verilog_netlist.read(top_path)
    if "rename_unit" not in top_modules:
        raise CheckError(f"{top_path} has no module rename_unit")
    if "rename_tile" in top_modules:
        raise CheckError(f"{top_path} defines rename_tile itself")
    top = top_modules["rename_unit"]
    tiles = sorted(name for master, name in top.instances if master == "rename_tile")
    if tiles != sorted(TILES):
        raise CheckError(f"{top_path} places rename_tile as {tiles}, not as {', '.join(TILES)}")
    modules = dict(top_modules)
    modules.update(tile_modules)
    masters = {master for module in modules.values() for master, _ in module.instances} - set(modules)
    copies = {name: len(TILES) if name == "rename_tile" else 1 for name in modules}
    cells = sum(copies[name] * sum(1 for master, _ in module.instances
                                   if master not in modules and not PHYSICAL.match(master))
                for name, module in modules.items())
    physical = sum(copies[name] * sum(1 for master, _ in module.instances if PHYSICAL.match(master))
                   for name, module in modules.items())
    print(f"rename_unit: {cells} cells with the tile's netlist in each of its {len(TILES)} places, "
          f"and {physical} taps and fill, which have no pins")
    return masters, cells


def liberty_files(liberty_dir, masters, corner):
    flavors = sorted({FLAVOR.match(master).group(1) for master in masters if FLAVOR.match(master)})
    unknown = sorted(master for master in masters if not FLAVOR.match(master))
    if unknown:
        raise CheckError(f"cells from no ASAP7 library: {', '.join(unknown[:5])}")
    files = []
    for flavor in flavors:
        for family in FAMILIES:
            found = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{family}_{flavor}VT_{corner}_nldm_*.lib*"))
            if not found:
                raise CheckError(f"no {family} {flavor}VT Liberty at {corner} in {liberty_dir}")
            files += found
    return files


# SIMULATION MODELS
# Taps and fill have no Liberty cell, so they get empty modules, in the
# simulation and in the power session alike.

def write_physical_stubs(masters, path):
    with open(path, "w") as out:
        for master in sorted(masters):
            if PHYSICAL.match(master):
                out.write(f"module {master} ();\nendmodule\n")
    return path


def write_window(path):
    with open(path, "w") as out:
        out.write("""`timescale 1ns/1ps
module power_window;
  rename_unit_tb bench ();

  string vcd;
  real from_ns;
  real to_ns;
  bit in_window = 1'b0;
  int cycles = 0;
  int accepted = 0;
  int dispatched = 0;
  int axi = 0;

  initial begin
    if (!$value$plusargs("power_vcd=%s", vcd) || !$value$plusargs("power_from_ns=%f", from_ns)
        || !$value$plusargs("power_to_ns=%f", to_ns)) begin
      $display("POWER WINDOW NOT SET");
      $finish;
    end
    #(from_ns);
    $dumpfile(vcd);
    $dumpvars(0, bench.dut);
    in_window = 1'b1;
    #(to_ns - from_ns);
    in_window = 1'b0;
    $display("POWER WINDOW %0d cycles, %0d accepted, %0d dispatched, %0d AXI", cycles, accepted, dispatched, axi);
  end

  // Counted on the edge, before the netlist's flops update.
  always @(posedge bench.clk)
    if (in_window) begin
      cycles <= cycles + 1;
      if (bench.dec_valid && bench.dec_ready) accepted <= accepted + 1;
      if (bench.dispatch_valid && bench.dispatch_ready) dispatched <= dispatched + 1;
      if (bench.s_axi_awvalid || bench.s_axi_wvalid || bench.s_axi_arvalid || bench.s_axi_bvalid
          || bench.s_axi_rvalid) axi <= axi + 1;
    end
endmodule
""")
    return path


def build(args, masters, work):
    with open(DESIGN) as handle:
        design = json.load(handle)
    package = [os.path.join(ROOT, name) for name in design["files"] if name.endswith("_pkg.sv")]
    bench = [os.path.join(ROOT, name) for name in design["bench"]["files"]]
    for name in package + bench + [scan_shift.OWN_MODELS]:
        if not os.path.isfile(name):
            raise CheckError(f"missing file {name}")

    models = scan_shift.write_cell_models(args.liberty_dir, work)
    wrappers = os.path.join(work, "gate_wrappers.v")
    scan_shift.write_wrappers({master for master in masters if scan_shift.GENERATED.match(master)}, wrappers)
    stubs = write_physical_stubs(masters, os.path.join(work, "physical_cells.v"))
    window = write_window(os.path.join(work, "power_window.sv"))

    # --trace-underscore, because most cells and nets of the netlists are
    # named _123_ and Verilator leaves such names out of the trace otherwise.
    directory = os.path.join(work, "verilator")
    start = time.time()
    scan_shift.run(["verilator", "--binary", "--timing", "--trace", "--trace-underscore", "--timescale", "1ns/1ps",
                    "-j", str(args.threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
                    "--top-module", "power_window", "-Mdir", directory, "-o", "power_sim",
                    models, scan_shift.OWN_MODELS, wrappers, stubs, args.tile_netlist, args.top_netlist,
                    *package, *bench, window],
                   os.path.join(work, "verilator.log"), args.timeout)
    seconds = time.time() - start
    print(f"Verilator build: {seconds:.0f} s on {args.threads} threads")
    return os.path.join(directory, "power_sim"), stubs, seconds


# RUNS

def parallel(commands, limit, seconds):
    pending = list(commands)
    active = {}
    results = {}
    while pending or active:
        while pending and len(active) < limit:
            name, command, log, environment = pending.pop(0)
            handle = open(log, "w")
            try:
                process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, cwd=ROOT,
                                           env=environment)
            except FileNotFoundError:
                raise CheckError(f"{command[0]} is not installed")
            active[name] = (process, handle, time.time())
        time.sleep(1)
        for name, (process, handle, start) in list(active.items()):
            if process.poll() is None and time.time() - start > seconds:
                process.kill()
                process.wait()
            if process.poll() is not None:
                handle.close()
                results[name] = (process.returncode, time.time() - start)
                del active[name]
    return results


def simulate(args, binary, work):
    commands = []
    for run in RUNS:
        vcd = os.path.join(work, f"{run}_full.vcd")
        commands.append((run, [binary, f"+test={run}", f"+power_vcd={vcd}", f"+power_from_ns={args.from_ns}",
                               f"+power_to_ns={args.to_ns}", f"+period_ns={args.period_ns}"],
                         os.path.join(work, f"{run}_simulation.log"), None))
    results = parallel(commands, args.jobs, args.timeout)

    figures = {}
    for run in RUNS:
        code, seconds = results[run]
        log = os.path.join(work, f"{run}_simulation.log")
        with open(log) as handle:
            lines = [line.strip() for line in handle if line.strip()]
        if code != 0:
            raise CheckError(f"the {run} simulation stopped with code {code} after {seconds:.0f} s (see {log})")
        bench_lines = [line for line in lines if not line.startswith("- ")]
        windows = [WINDOW.match(line) for line in lines if line.startswith("POWER WINDOW")]
        if len(windows) != 1 or not windows[0]:
            raise CheckError(f"the {run} simulation did not close its window (see {log})")
        cycles, accepted, dispatched, axi = (int(value) for value in windows[0].groups())
        passed = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and \
            not any("BENCH FAIL" in line or line.startswith("ERROR") for line in bench_lines)
        figures[run] = {"bench": "PASS" if passed else "FAIL", "simulation_s": round(seconds, 1),
                        "window_cycles": cycles, "window_groups": accepted, "window_dispatched": dispatched,
                        "window_axi_cycles": axi}
        print(f"{run}: simulated in {seconds:.0f} s, bench {'passes' if passed else 'FAILS'}, "
              f"window of {cycles} cycles with {accepted} groups accepted and {dispatched} dispatched")
        cut_vcd(os.path.join(work, f"{run}_full.vcd"), os.path.join(work, f"{run}.vcd"), args.to_ns)
    return figures


# OpenSTA's VCD reader takes any token that starts with # for a time stamp,
# so a vector or real change to an identifier such as "#)[" stops it with
# "stoll". Such identifiers are renamed to unused ones without the #.
def safe_identifiers(header):
    used = set()
    for line in header:
        fields = line.split()
        if len(fields) >= 4 and fields[0] == "$var":
            used.add(fields[3])
    renamed = {}
    for identifier in sorted(used):
        if not identifier.startswith("#"):
            continue
        candidates = (prefix + identifier[1:] + suffix for suffix in ("", "~", "~~")
                      for prefix in map(chr, range(33, 127)) if prefix != "#")
        candidate = next((name for name in candidates if name not in used), None)
        if candidate is None:
            raise CheckError(f"no free identifier for the trace's {identifier}")
        used.add(candidate)
        renamed[identifier] = candidate
    return renamed


def rename_identifier(line, renamed):
    if line[:1] in "bBrR":
        value, _, identifier = line.rstrip("\n").partition(" ")
        if identifier in renamed:
            return f"{value} {renamed[identifier]}\n"
        return line
    if line[:1] in "01xzXZ" and line[1:2] == "#":
        identifier = line[1:].rstrip("\n")
        if identifier in renamed:
            return f"{line[0]}{renamed[identifier]}\n"
    return line


# Verilator keeps writing the trace after $dumpvars until the bench ends, so
# the trace is cut at the window's end and closed with a last time stamp.
def cut_vcd(source, target, to_ns):
    units = {"fs": 1e-6, "ps": 1e-3, "ns": 1.0, "us": 1e3}
    if not os.path.isfile(source):
        raise CheckError(f"the simulation wrote no trace {source}")
    scale = None
    header = []
    with open(source) as handle, open(target, "w") as out:
        for line in handle:
            header.append(line)
            if "$enddefinitions" in line:
                break
            if scale is None and "$timescale" in "".join(header[-2:]):
                match = re.search(r"(\d+)\s*(fs|ps|ns|us)", "".join(header[-2:]))
                if match:
                    scale = int(match.group(1)) * units[match.group(2)]
        if scale is None:
            raise CheckError(f"{source} has no time scale")
        renamed = safe_identifiers(header)
        for line in header:
            fields = line.split()
            if len(fields) >= 4 and fields[0] == "$var" and fields[3] in renamed:
                fields[3] = renamed[fields[3]]
                line = " ".join(fields) + "\n"
            out.write(line)
        end = round(to_ns / scale)
        last = None
        for line in handle:
            if line.startswith("#"):
                stamp = int(line[1:])
                if stamp > end:
                    break
                last = stamp
            elif renamed:
                line = rename_identifier(line, renamed)
            out.write(line)
        if last is None:
            raise CheckError(f"{source} holds no time stamp")
        if last < end:
            out.write(f"#{end}\n")
    os.remove(source)


# POWER

def power(args, figures, liberty, stubs, work):
    commands = []
    for run in RUNS:
        environment = dict(os.environ, LIBERTY_FILES=" ".join(liberty), STUBS=stubs,
                           TOP_NETLIST=args.top_netlist, TILE_NETLIST=args.tile_netlist,
                           TOP_SPEF=args.top_spef, TILE_SPEF=args.tile_spef, TILES=" ".join(TILES),
                           SDC=args.sdc, CLOCKS=args.clocks,
                           VCD=os.path.join(work, f"{run}.vcd"), SCOPE=SCOPE,
                           UNANNOTATED=os.path.join(work, f"{run}_unannotated.txt"),
                           REPORT=os.path.join(work, f"{run}.rpt"))
        commands.append((run, ["sta", "-no_init", "-no_splash", "-threads", "1", "-exit", POWER_TCL],
                         os.path.join(work, f"{run}_power.log"), environment))
    results = parallel(commands, args.jobs, args.timeout)

    for run in RUNS:
        code, seconds = results[run]
        log = os.path.join(work, f"{run}_power.log")
        if code != 0:
            raise CheckError(f"the {run} power session stopped with code {code} after {seconds:.0f} s (see {log})")
        with open(log) as handle:
            text = handle.read()
        figures[run].update(read_power_log(text, log))
        figures[run]["power_s"] = round(seconds, 1)
        missing = figures[run]["pins"] - figures[run]["pins_annotated"]
        if missing:
            with open(os.path.join(work, f"{run}_unannotated.txt")) as handle:
                names = [line.strip() for line in handle if line.startswith(" ")]
            print(f"{run}: {missing} pins without activity from the trace, for example {', '.join(names[:5])}")


def read_power_log(text, log):
    errors = [line for line in text.splitlines() if line.startswith("Error")]
    if errors:
        raise CheckError(f"{log}: {errors[0]}")
    # Only the Liberty files may warn. A warning from the parasitics or the
    # trace means names that did not match or a clock period other than the
    # SDC's, and power that would be quietly wrong.
    warnings = [line for line in text.splitlines() if line.startswith("Warning") and ".lib" not in line]
    if warnings:
        raise CheckError(f"{log}: {warnings[0]}, and {len(warnings) - 1} more warnings")
    for marker in ["ACTIVITY", "POWER", "TILES"]:
        if text.count(f"{marker} BEGIN") != 1 or text.count(f"{marker} END") != 1:
            raise CheckError(f"{log} has no complete {marker.lower()} section")

    sources = {}
    section = text.split("ACTIVITY BEGIN")[1].split("ACTIVITY END")[0]
    for line in section.strip().splitlines():
        fields = line.split()
        if len(fields) != 2 or not fields[1].isdigit():
            raise CheckError(f"{log}: cannot read the activity line '{line}'")
        sources[fields[0]] = int(fields[1])
    if "vcd" not in sources:
        raise CheckError(f"{log}: no pin took its activity from the trace")

    figures = {"pins": sum(sources.values()), "pins_annotated": sources["vcd"]}
    section = text.split("POWER BEGIN")[1].split("POWER END")[0]
    found = {}
    for line in section.strip().splitlines():
        fields = line.split()
        if fields and fields[0] in GROUPS:
            if len(fields) != 6:
                raise CheckError(f"{log}: cannot read the power line '{line}'")
            found[fields[0]] = [float(value) for value in fields[1:5]]
    for group in GROUPS:
        if group not in found:
            raise CheckError(f"{log}: no {group} row in the power report")
    for column, value in zip(COLUMNS, found["Total"]):
        figures[f"{column}_mw"] = value * 1e3
    for group in ["Clock", "Sequential", "Combinational", "Macro"]:
        figures[f"{group.lower()}_mw"] = found[group][3] * 1e3

    section = text.split("TILES BEGIN")[1].split("TILES END")[0]
    tiles = {}
    for line in section.strip().splitlines():
        fields = line.split()
        if len(fields) == 5 and fields[4] in TILES:
            tiles[fields[4]] = float(fields[3]) * 1e3
    if sorted(tiles) != sorted(TILES):
        raise CheckError(f"{log}: the tile section names {sorted(tiles)}")
    for tile in TILES:
        figures[f"{tile}_mw"] = tiles[tile]
    figures["top_cells_mw"] = figures["total_mw"] - sum(tiles.values())
    return figures


# CHECK

def check(args):
    for name in ["top_netlist", "tile_netlist", "top_spef", "tile_spef", "sdc", "liberty_dir", "work"]:
        if getattr(args, name):
            setattr(args, name, os.path.abspath(getattr(args, name)))
    os.makedirs(args.work, exist_ok=True)
    if not args.judge:
        for name in [args.top_netlist, args.tile_netlist, args.top_spef, args.tile_spef, args.sdc, POWER_TCL]:
            if not name or not os.path.isfile(name):
                raise CheckError(f"missing file {name}")
        if not 0 <= args.from_ns < args.to_ns:
            raise CheckError(f"window {args.from_ns} to {args.to_ns} ns is empty")
        for name in [f"{run}{suffix}" for run in RUNS for suffix in [".txt", ".vcd", "_full.vcd"]] + ["ratios.txt"]:
            if os.path.exists(os.path.join(args.work, name)):
                os.remove(os.path.join(args.work, name))

        masters, cells = read_netlists(args.top_netlist, args.tile_netlist)
        liberty = liberty_files(args.liberty_dir, {master for master in masters if not PHYSICAL.match(master)},
                                args.corner)
        binary, stubs, build_seconds = build(args, masters, args.work)
        figures = simulate(args, binary, args.work)
        power(args, figures, liberty, stubs, args.work)

        for run in RUNS:
            record = {"run": run, "top_netlist": args.top_netlist, "tile_netlist": args.tile_netlist,
                      "top_parasitics": args.top_spef, "tile_parasitics": args.tile_spef,
                      "estimate": "yes" if args.estimate else "no", "clocks": args.clocks, "cells": cells,
                      "corner": args.corner,
                      "period_ns": args.period_ns, "window_from_ns": args.from_ns, "window_to_ns": args.to_ns,
                      "build_s": round(build_seconds)}
            record.update(figures[run])
            write_figures(os.path.join(args.work, f"{run}.txt"), record)

    runs, ratios, problems = judge(args.work)
    write_figures(os.path.join(args.work, "ratios.txt"), dict(ratios, result="FAIL" if problems else "PASS"))
    print_table(runs, ratios)
    if ratios["estimate"] == "yes":
        print("ESTIMATE: a level is read before routing, with estimated wires, so this is not the routed design.")
    for problem in problems:
        print(f"FAIL {problem}")
    return len(problems)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-netlist")
    parser.add_argument("--tile-netlist")
    parser.add_argument("--top-spef")
    parser.add_argument("--tile-spef")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "flow", "rename_unit", "func.sdc"))
    parser.add_argument("--liberty-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                              "platforms", "asap7", "lib", "NLDM"))
    parser.add_argument("--corner", default="TT")
    parser.add_argument("--period-ns", type=float, default=1.111)
    # The workload and intonly streams accept a group in every cycle from
    # about cycle 25 to 1238, and the idle run reads STATUS at cycles 218 to
    # 221, so 300 to 1350 ns (945 cycles) is steady in all three runs.
    parser.add_argument("--from-ns", type=float, default=300.0)
    parser.add_argument("--to-ns", type=float, default=1350.0)
    parser.add_argument("--estimate", action="store_true", help="a level before routing, with estimated parasitics")
    parser.add_argument("--clocks", choices=["ideal", "propagated"], default="propagated")
    parser.add_argument("--judge", action="store_true", help="judge the figures already in --work")
    parser.add_argument("--work", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--timeout", type=int, default=7200)
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, scan_shift.CheckError, verilog_netlist.NetlistError, OSError) as error:
        print(f"error: {error}")
        failures = 1
    print("POWER FAIL" if failures else "POWER PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
