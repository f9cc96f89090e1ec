import argparse
import json
import os
import re
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
OWN_MODELS = os.path.join(ROOT, "tests", "models", "asap7_icg_latch.v")
SAMPLE = re.compile(r"^SAMPLE (\w+) ([01]) (\d+) (\d+) (\d+)$")
RELEASE = re.compile(r"^RELEASE (\w+) (\d+)$")
GATE = re.compile(r"^UNKNOWN GATE (\S+)$")
FINISH = re.compile(r"^\S+:\d+: \$finish called at \d+")


class CheckError(Exception):
    pass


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
    with open(args.design) as handle:
        design = json.load(handle)
    root = args.root or ROOT
    files = [os.path.join(root, name) for name in design["files"]]
    for name in files + [args.bench, OWN_MODELS]:
        if not os.path.isfile(name):
            raise CheckError(f"missing file {name}")
    bench_top = os.path.splitext(os.path.basename(args.bench))[0]
    os.makedirs(args.work, exist_ok=True)

    # SIMULATION
    binary = os.path.join(args.work, f"{bench_top}.vvp")
    run(["iverilog", "-g2012", "-o", binary, "-s", bench_top, *files, OWN_MODELS, args.bench],
        os.path.join(args.work, "iverilog.log"), args.timeout)
    output = run(["vvp", "-n", binary], os.path.join(args.work, "vvp.log"), args.timeout)
    print(f"{design['top']}: {len(files)} RTL files and {args.bench} in Icarus, every flop starting at X")

    # RESULTS
    # A clock gate's report counts when it follows the last reset release in
    # the output. Order is used rather than time, since the gate model has no
    # timescale of its own.
    releases = {}
    late_gates = set()
    signals = {}
    done = False
    for line in output.splitlines():
        if line.startswith("DONE"):
            done = True
        elif match := SAMPLE.match(line):
            name, valid, unknown, width, _ = match.groups()
            entry = signals.setdefault(name, {"width": int(width), "samples": 0, "judged": 0,
                                              "unknown": 0, "unknown_valid_low": 0})
            entry["samples"] += 1
            if valid == "1":
                entry["judged"] += 1
                entry["unknown"] += int(unknown) > 0
            else:
                entry["unknown_valid_low"] = max(entry["unknown_valid_low"], int(unknown))
        elif line.startswith("NOTE "):
            print(line[5:])
        elif match := RELEASE.match(line):
            releases[match.group(1)] = int(match.group(2))
            late_gates = set()
        elif match := GATE.match(line):
            late_gates.add(match.group(1))
        elif not line.strip() or FINISH.match(line):
            continue
        else:
            raise CheckError(f"unexpected simulator line '{line}'")
    if not done:
        raise CheckError("the bench did not reach its end")
    if not releases or not signals:
        raise CheckError("the bench released no reset or sampled no output")

    failures = 0
    for name, time in sorted(releases.items(), key=lambda item: item[1]):
        print(f"{name} released at {time} ps")
    for name in sorted(late_gates):
        print(f"FAIL clock gate {name} has an unknown enable after the resets")
    failures += len(late_gates)

    print("A payload is judged only while its valid is high. Its most unknown bits while the valid was low are")
    print("listed and not judged.")
    print(f"{'output':24s} {'bits':>5s} {'samples':>8s} {'judged':>7s} {'unknown':>8s} {'unknown, valid low':>19s}")
    for name, entry in signals.items():
        if entry["judged"] == 0:
            status = "valid low"
        elif entry["unknown"]:
            status = "FAIL"
            failures += 1
        else:
            status = "ok"
        print(f"{name:24s} {entry['width']:5d} {entry['samples']:8d} {entry['judged']:7d} "
              f"{entry['unknown']:8d} {entry['unknown_valid_low']:19d}  {status}")
    return failures


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", required=True)
    parser.add_argument("--bench", required=True)
    parser.add_argument("--work", required=True)
    parser.add_argument("--root", help="folder that the design's file paths start from")
    parser.add_argument("--timeout", type=int, default=120)
    args = parser.parse_args()

    try:
        failures = check(args)
    except (CheckError, OSError, KeyError, ValueError) as error:
        print(f"error: {error}")
        failures = 1
    print("XPROP FAIL" if failures else "XPROP PASS")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
