import argparse
import glob
import os
import random
import re
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R|SRAM)$")
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
GENERATED = re.compile(r"^(ICG|DHL|DLL)\w*_ASAP7_75t_(L|SL|R|SRAM)$")
POLARITIES = {"true": 0, "inverted": 1}
FLAVORS = ["L", "SL", "R"]
FAMILIES = ["AO", "INVBUF", "OA", "SIMPLE", "SEQ"]
OWN_MODELS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "models", "asap7_icg_latch.v")
HALF_PERIOD_NS = 5


class CheckError(Exception):
    pass


# CHAIN ORDER FILES

def read_chains(path):
    chains = {}
    seen = set()
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text.startswith("#"):
                continue
            fields = text.split()
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[3] not in POLARITIES:
                raise CheckError(f"{path}:{number}: cannot read '{text}'")
            # Database names escape brackets, which the netlist writes plain.
            chain, position, name, polarity = int(fields[0]), int(fields[1]), fields[2].replace("\\", ""), fields[3]
            members = chains.setdefault(chain, [])
            if position != len(members):
                raise CheckError(f"{path}:{number}: chain {chain} position {position} follows {len(members) - 1}")
            if name in seen:
                raise CheckError(f"{path}:{number}: {name} is on a chain twice")
            seen.add(name)
            members.append((name, POLARITIES[polarity]))
    if not chains:
        raise CheckError(f"{path}: no chain found")
    return chains


# EXPECTED CHAINS
# A macro's instances take the first chains of the top in the numeric order
# of their names, as many per instance as its own order file holds, so tile t
# carries chains 2t and 2t+1. The top's own order file gives the rest.

def instance_index(name):
    numbers = re.findall(r"\d+", name)
    if not numbers:
        raise CheckError(f"macro instance {name} has no index in its name")
    return int(numbers[-1])


def expected_chains(top, modules, own_chains, macros):
    chains = {}
    flops = {}
    next_chain = 0
    for master, (module, macro_chains) in macros.items():
        instances = sorted((name for cell, name in top.instances if cell == master), key=instance_index)
        if not instances:
            raise CheckError(f"{top.name} has no instance of {master}")
        for instance in instances:
            for chain in sorted(macro_chains):
                chains[next_chain] = [(f"{instance}/{name}", polarity) for name, polarity in macro_chains[chain]]
                next_chain += 1
            for cell, name in module.instances:
                flops[f"{instance}/{name}"] = cell
    for chain, members in own_chains.items():
        if chain in chains:
            raise CheckError(f"chain {chain} is in the top's order file and in a macro")
        chains[chain] = members
    for cell, name in top.instances:
        if cell not in macros:
            flops[name] = cell
    return chains, flops


def check_coverage(chains, cells):
    problems = []
    on_chain = {}
    for chain, members in chains.items():
        for name, _ in members:
            on_chain[name] = chain
    sequential = {name: cell for name, cell in cells.items() if SEQUENTIAL.match(cell)}
    for name, cell in sorted(sequential.items()):
        if not SCAN_FLOP.match(cell):
            if not cell.startswith(("DHL", "DLL")):
                problems.append(f"{name} is a {cell}, not a scan flop")
        elif name not in on_chain:
            problems.append(f"scan flop {name} is on no chain")
    for name, chain in sorted(on_chain.items()):
        if name not in cells:
            problems.append(f"chain {chain} lists {name}, which is not in the netlist")
        elif not SCAN_FLOP.match(cells[name]):
            problems.append(f"chain {chain} lists {name}, a {cells[name]}")
    return problems


# CELL MODELS

def write_cell_models(liberty_dir, work):
    commands = []
    for flavor in FLAVORS:
        for family in FAMILIES:
            files = sorted(glob.glob(f"{liberty_dir}/asap7sc7p5t_{family}_{flavor}VT_TT_nldm_*.lib*"))
            if not files:
                raise CheckError(f"no {family} {flavor} Liberty in {liberty_dir}")
            commands += [f"read_liberty -nooverwrite -ignore_miss_func {file}" for file in files]

    # Yosys leaves out the clock gates, which have no function, and its latch
    # model lets a flop on the opening edge see the new value. Both come from
    # the project's own models instead.
    models = os.path.join(work, "cell_models.v")
    commands += ["delete DHL* DLL*", f"write_verilog -noattr {models}"]
    run(["yosys", "-q", "-p", "; ".join(commands)], os.path.join(work, "cell_models.log"), 120)
    return models


def write_wrappers(masters, path):
    own = set(re.findall(r"^module\s+(\w+)", open(OWN_MODELS).read(), re.MULTILINE))
    with open(path, "w") as out:
        for master in sorted(masters):
            if master in own:
                continue
            if master.startswith("ICG"):
                out.write(f"module {master} (input CLK, input ENA, input SE, output GCLK);\n"
                          "  icg_behaviour u_model (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));\n"
                          "endmodule\n")
            else:
                level = 1 if master.startswith("DHL") else 0
                out.write(f"module {master} (input CLK, input D, output Q);\n"
                          f"  latch_behaviour #(.OPEN_HIGH({level})) u_model (.CLK(CLK), .D(D), .Q(Q));\n"
                          "endmodule\n")


# BENCH

def escape(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name):
        return name
    return f"\\{name} "


def write_bench(path, top, clocks, holds, stimulus_file, cycles, snapshot_cycle, chains):
    ports = {name: (direction, width) for direction, width, name in top.ports}
    for name in ["scan_en", "scan_in", "scan_out"] + clocks:
        if name not in ports:
            raise CheckError(f"{top.name} has no port {name}")
    for name in holds:
        if name not in ports or ports[name][0] != "input":
            raise CheckError(f"{top.name} has no input {name} to hold")
    width = ports["scan_in"][1]

    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;", "",
             "  reg scan_clock = 1'b0;",
             f"  reg [{width - 1}:0] stimulus [0:{cycles - 1}];",
             f"  reg [{width - 1}:0] chain_in = '0;", ""]
    connections = []
    for direction, port_width, name in top.ports:
        if direction == "inout":
            raise CheckError(f"{top.name} has an inout port {name}")
        if name in clocks:
            connections.append(f".{name}(scan_clock)")
        elif name == "scan_en":
            connections.append(f".{name}(1'b1)")
        elif name == "scan_in":
            connections.append(f".{name}(chain_in)")
        elif direction == "input":
            value = holds.get(name, 0)
            connections.append(f".{name}({port_width}'d{value})")
        else:
            lines.append(f"  wire [{port_width - 1}:0] {escape(name)};")
            connections.append(f".{name}({escape(name)})")
    lines += ["", f"  {top.name} dut ("]
    lines += [f"    {connection}," for connection in connections[:-1]]
    lines += [f"    {connections[-1]}", "  );", ""]

    lines += ["  integer cycle;", "  initial begin",
              f"    $readmemb(\"{stimulus_file}\", stimulus);",
              f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
              "      chain_in = stimulus[cycle];",
              f"      #{HALF_PERIOD_NS} scan_clock = 1'b1;",
              f"      #{HALF_PERIOD_NS} scan_clock = 1'b0;",
              "      $display(\"OUT %0d %b\", cycle, scan_out);",
              f"      if (cycle == {snapshot_cycle - 1}) begin"]
    for chain in sorted(chains):
        lines.append(f"        $write(\"SNAP {chain} \");")
        for name, _ in chains[chain]:
            reference = ".".join(escape(part) for part in name.split("/"))
            lines.append(f"        $write(\"%b\", dut.{reference}.QN);")
        lines.append("        $write(\"\\n\");")
    lines += ["      end", "    end", "    $display(\"DONE\");", "    $finish;", "  end", "", "endmodule"]
    with open(path, "w") as out:
        out.write("\n".join(lines) + "\n")


# STIMULUS
# Each chain gets a random load as long as the longest chain, checked flop by
# flop, then a single one in zeros and alternating bits, which must arrive at
# scan_out after exactly as many cycles as the chain has flops.

def make_stimulus(chains, longest):
    patterns = {}
    for chain in chains:
        generator = random.Random(chain + 1)
        load = [generator.randint(0, 1) for _ in range(longest)]
        marker = [1] + [0] * 15
        alternating = [position % 2 for position in range(longest + 80)]
        patterns[chain] = load + marker + alternating
    return patterns


def measure_length(sent, seen):
    found = []
    for polarity in (0, 1):
        wanted = "".join(str(bit ^ polarity) for bit in sent)
        for length in range(1, len(sent)):
            window = len(sent) - length + 1
            if window < 64:
                break
            if seen[length - 1:] == wanted[:window]:
                found.append((length, polarity))
    return found


def run(command, log, seconds):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=seconds)
    except FileNotFoundError:
        raise CheckError(f"{command[0]} is not installed")
    except subprocess.TimeoutExpired:
        raise CheckError(f"{command[0]} ran past {seconds} s")
    with open(log, "w") as handle:
        handle.write(result.stdout)
        handle.write(result.stderr)
    if result.returncode != 0:
        tail = (result.stdout + result.stderr).strip().splitlines()[-5:]
        raise CheckError(f"{command[0]} failed (see {log}): " + " | ".join(tail))
    return result.stdout


def check(args):
    os.makedirs(args.work, exist_ok=True)

    # NETLISTS AND ORDER FILES
    modules = verilog_netlist.read(args.netlist)
    netlists = [args.netlist]
    macros = {}
    for entry in args.macro:
        match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", entry)
        if not match:
            raise CheckError(f"cannot read --macro {entry}")
        master, netlist, chain_file = match.groups()
        macro_modules = verilog_netlist.read(netlist)
        if master not in macro_modules:
            raise CheckError(f"{netlist} has no module {master}")
        macros[master] = (macro_modules[master], read_chains(chain_file))
        modules.update(macro_modules)
        netlists.append(netlist)
        print(f"macro {master}: {len(macro_modules[master].instances)} cells in {netlist}, "
              f"order from {chain_file}")
    tops = [name for name in modules if not any(name == cell for module in modules.values()
                                                for cell, _ in module.instances)]
    if len(tops) != 1:
        raise CheckError(f"expected one top module, found {tops}")
    top = modules[tops[0]]
    if not top.instances:
        raise CheckError(f"{top.name} in {args.netlist} has no cells")
    holds = {}
    for entry in args.hold:
        name, _, value = entry.partition("=")
        if not value.isdigit():
            raise CheckError(f"cannot read --hold {entry}")
        holds[name] = int(value)

    chains, cells = expected_chains(top, modules, read_chains(args.chains), macros)
    width = {name: width for _, width, name in top.ports}.get("scan_in", 0)
    if sorted(chains) != list(range(width)):
        raise CheckError(f"order files give chains {sorted(chains)}, but scan_in has {width} bits")
    problems = check_coverage(chains, cells)
    for problem in problems[:20]:
        print(f"FAIL {problem}")
    if len(problems) > 20:
        print(f"FAIL and {len(problems) - 20} more")
    scan_flops = sum(len(members) for members in chains.values())
    print(f"{top.name}: {len(cells)} cells in {args.netlist}, order from {args.chains}")
    print(f"{top.name}: {scan_flops} scan flops on {len(chains)} chains")
    if problems:
        return len(problems)

    # SIMULATION
    longest = max(len(members) for members in chains.values())
    patterns = make_stimulus(chains, longest)
    cycles = len(next(iter(patterns.values())))
    stimulus = os.path.join(args.work, "stimulus.mem")
    with open(stimulus, "w") as out:
        for cycle in range(cycles):
            out.write("".join(str(patterns[chain][cycle]) for chain in reversed(range(width))) + "\n")

    masters = {cell for module in modules.values() for cell, _ in module.instances}
    wrappers = os.path.join(args.work, "gate_wrappers.v")
    write_wrappers({master for master in masters if GENERATED.match(master)}, wrappers)
    models = write_cell_models(args.liberty_dir, args.work)
    bench = os.path.join(args.work, "scan_shift_tb.v")
    write_bench(bench, top, args.clock, holds, os.path.abspath(stimulus), cycles, longest, chains)

    # Verilator rather than Icarus, which needed 50 s for the tile's shift
    # alone. It is two-state, so an unknown on a chain shows as a wrong bit.
    build = os.path.join(args.work, "verilator")
    run(["verilator", "--binary", "--timing", "-j", "2", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", "scan_shift_tb", "-Mdir", build, "-o", "scan_shift",
         models, OWN_MODELS, wrappers, *netlists, bench],
        os.path.join(args.work, "verilator.log"), args.timeout)
    output = run([os.path.join(build, "scan_shift")], os.path.join(args.work, "simulation.log"), args.timeout)

    # RESULTS
    outputs = {}
    snapshots = {}
    done = False
    for line in output.splitlines():
        fields = line.split()
        if fields[:1] == ["OUT"] and len(fields) == 3:
            outputs[int(fields[1])] = fields[2]
        elif fields[:1] == ["SNAP"] and len(fields) == 3:
            snapshots[int(fields[1])] = fields[2]
        elif line == "DONE":
            done = True
        elif not line.strip() or (line.startswith("- ") and ("Verilator" in line or "$finish" in line)):
            continue
        else:
            raise CheckError(f"unexpected simulator line '{line}'")
    if not done or len(outputs) != cycles:
        raise CheckError(f"simulation gave {len(outputs)} of {cycles} cycles")
    held = "".join(f"{name} at {value}, " for name, value in holds.items())
    print(f"{cycles} shift cycles of {2 * HALF_PERIOD_NS} ns on {' and '.join(args.clock)}.")
    print(f"scan_en is held at 1, {held}and the other inputs at 0.")
    print("Each chain takes random bits, read back at every flop by name, then a single one and alternating bits.")
    print(f"{'chain':>5s} {'flops':>6s} {'measured':>9s} {'scan_out':>9s} {'listed':>9s} {'loaded as listed':>17s}")
    failures = 0
    for chain in sorted(chains):
        members = chains[chain]
        sent = patterns[chain]
        seen = "".join(outputs[cycle][width - 1 - chain] for cycle in range(cycles))
        found = measure_length(sent, seen)

        wanted = "".join(str(sent[longest - 1 - position] ^ polarity)
                         for position, (_, polarity) in enumerate(members))
        loaded = snapshots.get(chain, "")
        if len(loaded) == len(members):
            wrong = [position for position, (got, bit) in enumerate(zip(loaded, wanted)) if got != bit]
        else:
            wrong = list(range(len(members)))

        listed = (len(members), members[-1][1])
        measured = ",".join(str(length) for length, _ in found) or "none"
        polarity = ",".join(("inverted" if value else "true") for _, value in found) or "-"
        status = "ok" if found == [listed] and not wrong else "FAIL"
        print(f"{chain:5d} {len(members):6d} {measured:>9s} {polarity:>9s} "
              f"{'inverted' if listed[1] else 'true':>9s} {len(members) - len(wrong):>8d} of {len(members):<6d} {status}")
        if wrong:
            print(f"      first flop not loaded as listed: {members[wrong[0]][0]} at position {wrong[0]}")
        if status != "ok":
            failures += 1
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the top's chain order file")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=NETLIST,CHAINS")
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--hold", action="append", default=[], metavar="PORT=VALUE")
    parser.add_argument("--liberty-dir", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, verilog_netlist.NetlistError, OSError) as error:
        print(f"error: {error}")
        failures = 1
    print("SCAN FAIL" if failures else "SCAN PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
