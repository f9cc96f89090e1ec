import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import verilog_netlist  # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_(L|SL|R)$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_(L|SL|R)$")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_(L|SL|R)$")
POLARITY = {0: "true", 1: "inverted"}


class OrderError(Exception):
    pass


# NETLIST CONNECTIONS
# Nets are keyed as Verilog names them: a bit of a bus as NAME[INDEX] and an
# escaped name with its backslash, so the two never meet by accident.

class Netlist:
    def __init__(self):
        self.ranges = {}        # port or wire name: (high, low)
        self.ports = {}         # port name: direction
        self.cells = {}         # instance: master
        self.pins = {}          # instance: {pin: [net of each bit]}
        self.loads = {}         # net: [(instance, pin, bit, width)]
        self.aliases = {}       # net: net it is assigned from


def expression(items, netlist, path, line):
    """The nets of a connection, most significant bit first."""
    if not items:
        return []
    if items[0][1] == "{" and items[-1][1] == "}":
        nets = []
        part = []
        depth = 0
        for item in items[1:-1]:
            if item[1] == "{":
                depth += 1
            elif item[1] == "}":
                depth -= 1
            if item[1] == "," and depth == 0:
                nets += expression(part, netlist, path, line)
                part = []
            else:
                part.append(item)
        return nets + expression(part, netlist, path, line)
    kind, value, _ = items[0]
    if kind == "constant":
        width = re.match(r"(\d*)'", value)
        return [None] * int(width.group(1) or 1) if width else [None]
    if kind not in ("name", "escaped"):
        raise OrderError(f"{path}:{line}: cannot read the connection '{value}'")
    if len(items) == 1:
        if kind == "name" and value in netlist.ranges:
            high, low = netlist.ranges[value]
            step = -1 if high >= low else 1
            return [f"{value}[{index}]" for index in range(high, low + step, step)]
        return [value]
    if len(items) == 4 and items[1][1] == "[" and items[2][0] == "constant" and items[3][1] == "]":
        return [f"{value}[{items[2][1]}]"]
    raise OrderError(f"{path}:{line}: cannot read the connection starting '{value}'")


def read_range(items):
    if items and items[0][1] == "[":
        return (int(items[1][1]), int(items[3][1])), items[5:]
    return None, items


def read_netlist(path, top):
    """Reads one module's connections. Statements are split by the project's
    netlist reader, which stops on anything it cannot read."""
    netlist = Netlist()
    inside = False
    found = False
    for statement in verilog_netlist.statements(path):
        kind, word, line = statement[0]
        if word == "module":
            inside = verilog_netlist.plain(statement[1][1]) == top
            found = found or inside
            continue
        if word == "endmodule":
            inside = False
            continue
        if not inside:
            continue
        if word in ("input", "output", "inout", "wire"):
            bits, rest = read_range(statement[1:])
            for item_kind, name, _ in rest:
                if item_kind not in ("name", "escaped"):
                    continue
                if bits:
                    netlist.ranges[name] = bits
                if word != "wire":
                    netlist.ports[name] = word
        elif word == "assign":
            split = [item[1] for item in statement].index("=")
            left = expression(statement[1:split], netlist, path, line)
            right = expression(statement[split + 1:], netlist, path, line)
            for target, source in zip(left, right):
                if source is not None:
                    netlist.aliases[target] = source
        elif kind in ("name", "escaped") and word not in verilog_netlist.KEYWORDS:
            master = verilog_netlist.plain(word)
            instance = verilog_netlist.plain(statement[1][1])
            netlist.cells[instance] = master
            pins = netlist.pins.setdefault(instance, {})
            items = statement[3:-1]
            position = 0
            while position < len(items):
                if items[position][1] != ".":
                    raise OrderError(f"{path}:{line}: {instance} has a connection by order")
                pin = verilog_netlist.plain(items[position + 1][1])
                depth = 0
                end = position + 2
                while True:
                    if items[end][1] == "(":
                        depth += 1
                    elif items[end][1] == ")":
                        depth -= 1
                        if depth == 0:
                            break
                    end += 1
                pins[pin] = expression(items[position + 3:end], netlist, path, line)
                position = end + 2 if end + 1 < len(items) and items[end + 1][1] == "," else end + 1
    if not found:
        raise OrderError(f"{path} has no module {top}")

    def resolve(net):
        seen = set()
        while net in netlist.aliases and net not in seen:
            seen.add(net)
            net = netlist.aliases[net]
        return net

    for instance, pins in netlist.pins.items():
        for pin, nets in pins.items():
            nets[:] = [resolve(net) if net is not None else None for net in nets]
            for bit, net in enumerate(nets):
                if net is not None:
                    netlist.loads.setdefault(net, []).append((instance, pin, bit, len(nets)))
    netlist.resolve = resolve
    return netlist


# TRACING
# From a net, through buffers and inverters, to the next element of the
# chain: a scan flop's SI, a macro's scan input or a scan output of the
# module. Exactly one must be reached.

def bit_name(pin, bit, width, ranges):
    if width == 1 and pin not in ranges:
        return pin
    high, low = ranges.get(pin, (width - 1, 0))
    index = high - bit if high >= low else high + bit
    return f"{pin}[{index}]"


def reachable(netlist, net, parity, macros):
    found = []
    stack = [(net, parity)]
    visited = set()
    output_ports = {netlist.resolve(port): port for port in output_bits(netlist) if port.startswith("scan_out")}
    while stack:
        current, inverted = stack.pop()
        if current in visited:
            continue
        visited.add(current)
        if current in output_ports:
            found.append(("port", output_ports[current], inverted))
        for instance, pin, bit, width in netlist.loads.get(current, []):
            master = netlist.cells[instance]
            if pin == "SI" and SCAN_FLOP.match(master):
                found.append(("flop", instance, inverted))
            elif master in macros:
                name = bit_name(pin, bit, width, macros[master].ranges)
                if name.startswith("scan_in"):
                    found.append(("macro", (instance, name), inverted))
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[instance].get("Y", [None])[0]
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    return found


def output_bits(netlist):
    bits = []
    for port, direction in netlist.ports.items():
        if direction != "output":
            continue
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            bits += [f"{port}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append(port)
    return bits


def input_bits(netlist, prefix):
    bits = []
    for port, direction in netlist.ports.items():
        if direction != "input" or port != prefix:
            continue
        if port in netlist.ranges:
            high, low = netlist.ranges[port]
            bits += [(index, f"{port}[{index}]") for index in range(min(high, low), max(high, low) + 1)]
        else:
            bits.append((0, port))
    return bits


def trace(netlist, macros, macro_chains):
    """Every chain of the module: {number: (scan_in, scan_out, [(flop, parity)], out_parity)}."""
    chains = {}
    scan_inputs = input_bits(netlist, "scan_in")
    if not scan_inputs:
        raise OrderError("the module has no scan_in port")
    for number, scan_in in scan_inputs:
        members = []
        net = netlist.resolve(scan_in)
        parity = 0
        while True:
            found = reachable(netlist, net, parity, macros)
            if len(found) != 1:
                where = members[-1][0] if members else scan_in
                reached = ", ".join(f"{kind} {name}" for kind, name, _ in found) or "nothing"
                raise OrderError(f"chain {number}: after {where} the scan path reaches {reached}")
            kind, name, parity = found[0]
            if kind == "port":
                chains[number] = (scan_in, name, members, parity)
                break
            if kind == "flop":
                if any(member == name for member, _ in members):
                    raise OrderError(f"chain {number}: {name} is reached twice")
                parity ^= 1
                members.append((name, parity))
                net = netlist.pins[name].get("QN", [None])[0]
                if net is None:
                    raise OrderError(f"chain {number}: {name} has no QN net")
            else:
                instance, pin = name
                inner = macro_chains[netlist.cells[instance]]
                matches = [chain for chain in inner.values() if chain[0] == pin]
                if len(matches) != 1:
                    raise OrderError(f"chain {number}: {instance} has no chain from {pin}")
                _, inner_out, inner_members, inner_parity = matches[0]
                members += [(f"{instance}/{flop}", parity ^ flop_parity) for flop, flop_parity in inner_members]
                out_pin, out_index = re.fullmatch(r"(\w+)\[(\d+)\]", inner_out).groups()
                high, low = macros[netlist.cells[instance]].ranges[out_pin]
                bit = high - int(out_index) if high >= low else int(out_index) - high
                net = netlist.pins[instance].get(out_pin, [None] * (abs(high - low) + 1))[bit]
                parity ^= inner_parity
                if net is None:
                    raise OrderError(f"chain {number}: {instance}/{inner_out} is unconnected")
    return chains


# SCAN ENABLE
# Every scan flop's SE, and each macro's scan_en, must follow scan_en through
# buffers and inverter pairs, so that one level shifts every chain.

def check_enable(netlist, macros):
    problems = []
    if "scan_en" not in netlist.ports:
        return ["the module has no scan_en port"]
    reached = {}
    stack = [(netlist.resolve("scan_en"), 0)]
    visited = set()
    while stack:
        net, inverted = stack.pop()
        if net in visited:
            continue
        visited.add(net)
        for instance, pin, _, _ in netlist.loads.get(net, []):
            master = netlist.cells[instance]
            if (pin == "SE" and SCAN_FLOP.match(master)) or (master in macros and pin == "scan_en"):
                reached[instance] = inverted
            elif pin == "A" and (BUFFER.match(master) or INVERTER.match(master)):
                output = netlist.pins[instance].get("Y", [None])[0]
                if output is not None:
                    stack.append((output, inverted ^ bool(INVERTER.match(master))))
    for instance, master in sorted(netlist.cells.items()):
        if not (SCAN_FLOP.match(master) or master in macros):
            continue
        if instance not in reached:
            problems.append(f"{instance} does not take scan_en")
        elif reached[instance]:
            problems.append(f"{instance} takes scan_en inverted")
    return problems


# CHECKS AGAINST THE FLOW

def read_order(path):
    """The placement stage's order file: chain position instance polarity."""
    chains = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if len(fields) != 4 or not fields[0].isdigit() or not fields[1].isdigit() \
                    or fields[3] not in ("true", "inverted"):
                raise OrderError(f"{path}:{number}: cannot read '{line.strip()}'")
            members = chains.setdefault(int(fields[0]), [])
            if int(fields[1]) != len(members):
                raise OrderError(f"{path}:{number}: position {fields[1]} follows {len(members) - 1}")
            members.append((fields[2].replace("\\", ""), 1 if fields[3] == "inverted" else 0))
    if not chains:
        raise OrderError(f"{path}: no chain found")
    return chains


def compare(traced, listed, prefix=""):
    problems = []
    for chain, members in sorted(listed.items()):
        if chain not in traced:
            problems.append(f"chain {chain} of the order file has no scan input in the netlist")
            continue
        found = [(name[len(prefix):], parity) for name, parity in traced[chain][2]]
        if len(found) != len(members):
            problems.append(f"chain {chain}: {len(found)} flops in the netlist, {len(members)} in the order file")
        for position, (expected, got) in enumerate(zip(members, found)):
            if expected != got:
                problems.append(f"chain {chain} position {position}: netlist has {got[0]} {POLARITY[got[1]]}, "
                                f"order file {expected[0]} {POLARITY[expected[1]]}")
                break
    return problems


def check_binding(netlist, macros):
    problems = []
    for instance, master in sorted(netlist.cells.items()):
        if master not in macros:
            continue
        module = macros[master]
        for pin, nets in netlist.pins[instance].items():
            if pin not in module.ports:
                problems.append(f"{instance} connects {pin}, which {master} does not have")
                continue
            high, low = module.ranges.get(pin, (0, 0))
            if len(nets) != abs(high - low) + 1:
                problems.append(f"{instance}/{pin} has {len(nets)} bits, {master} has {abs(high - low) + 1}")
    return problems


# HAND-OFF ORDER FILE

def write_order(path, level, netlist_path, chains):
    with open(path, "w") as out:
        out.write(f"# Scan chains of {level}, traced in {os.path.basename(netlist_path)} by scripts/scan_order.py\n")
        out.write("# chain NUMBER SCAN_IN SCAN_OUT LENGTH POLARITY_AT_SCAN_OUT\n")
        out.write("# POSITION INSTANCE POLARITY_AT_QN, position 0 next to SCAN_IN\n")
        for number in sorted(chains):
            scan_in, scan_out, members, parity = chains[number]
            out.write(f"chain {number} {scan_in} {scan_out} {len(members)} {POLARITY[parity]}\n")
            for position, (name, flop_parity) in enumerate(members):
                out.write(f"{position} {name} {POLARITY[flop_parity]}\n")
            out.write("end\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True, help="the placement stage's order file")
    parser.add_argument("--macro", action="append", default=[], metavar="MASTER=NETLIST,CHAINS")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    problems = []
    try:
        netlist = read_netlist(args.netlist, args.level)
        macros = {}
        macro_chains = {}
        for entry in args.macro:
            match = re.fullmatch(r"(\w+)=([^,]+),([^,]+)", entry)
            if not match:
                raise OrderError(f"cannot read --macro {entry}")
            master, path, order = match.groups()
            macros[master] = read_netlist(path, master)
            macro_chains[master] = trace(macros[master], {}, {})
            problems += [f"{master}: {problem}" for problem in check_enable(macros[master], {})]
            macro_problems = compare(macro_chains[master], read_order(order))
            problems += [f"{master}: {problem}" for problem in macro_problems]
        problems += check_binding(netlist, macros)
        chains = trace(netlist, macros, macro_chains)
        problems += check_enable(netlist, macros)
        problems += compare(chains, read_order(args.chains))

        on_chain = {}
        for number, (_, _, members, _) in chains.items():
            for name, _ in members:
                on_chain[name] = number
        for instance, master in sorted(netlist.cells.items()):
            if SCAN_FLOP.match(master) and instance not in on_chain:
                problems.append(f"scan flop {instance} is on no chain")
        for master, module in macros.items():
            inner = {name for chain in macro_chains[master].values() for name, _ in chain[2]}
            for instance, cell in sorted(module.cells.items()):
                if SCAN_FLOP.match(cell) and instance not in inner:
                    problems.append(f"{master}: scan flop {instance} is on no chain")
        for number, (scan_in, scan_out, members, parity) in sorted(chains.items()):
            expected = f"scan_out[{number}]" if "[" in scan_in else "scan_out"
            if scan_out != expected:
                problems.append(f"chain {number} from {scan_in} ends at {scan_out}, not {expected}")
            print(f"chain {number:2d} {scan_in:>12s} {scan_out:>13s} {len(members):6d} flops, "
                  f"scan_out {POLARITY[parity]}")
    except (OrderError, verilog_netlist.NetlistError, OSError, IndexError) as error:
        problems.append(str(error))

    for problem in problems[:30]:
        print(f"FAIL {problem}")
    if len(problems) > 30:
        print(f"FAIL and {len(problems) - 30} more")
    if problems:
        if os.path.exists(args.output):
            os.remove(args.output)
        print("SCAN ORDER FAIL")
        sys.exit(1)
    write_order(args.output, args.level, args.netlist, chains)
    print(f"{args.level}: {sum(len(chain[2]) for chain in chains.values())} scan flops on {len(chains)} chains, "
          f"written to {args.output}")
    print("SCAN ORDER PASS")


if __name__ == "__main__":
    main()
