import json
import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))
TILES = [f"u_tile_{index}" for index in range(8)]
RUNS = ["workload", "idle", "intonly"]


def run_script(script, arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script)] + arguments,
                            capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# IR FIXTURE
# A top of 100 x 100 um with one VDD bump and one VSS bump, and a tile solved
# on its own. The top's worst VDD drop is 7 mV at tile 3's pins and the tile's
# own is 2 mV, so the block reads 9 mV, 1.286% of 700 mV, and 1.607% at 1.25
# times load. On VSS the top's worst is at one of its own cells, 5 mV, and the
# bound of 6 mV is above the worst tile's 4.5 + 1 mV.

def write_level(folder, name, power_mw, drops, log_drops=None, tile_gds="1234"):
    os.makedirs(os.path.join(folder, "ir"))
    items = [{"name": f"drop/{rail}", "status": "pass" if 100 * mv / 700 <= limit else "fail",
              "text": f"{100 * mv / 700:.5g} % (at most {limit}), {mv} mV at {where} ({x}, {y})"}
             for rail, (mv, limit, where, x, y) in drops.items()]
    report = {"name": name, "verdict": "PASS", "figures": {"power_mw": power_mw},
              "inputs": {"build/rename_tile/results/6_final.gds": tile_gds},
              "checks": {"power": {"status": "pass", "items": []},
                         "ir": {"status": "pass", "items": items, "notes": []}}}
    with open(os.path.join(folder, "report.json"), "w") as handle:
        json.dump(report, handle)
    for rail, (mv, *_rest) in drops.items():
        logged = (log_drops or {}).get(rail, mv)
        supply = 0.7 if rail == "VDD" else 0.0
        with open(os.path.join(folder, "ir", f"{rail}.log"), "w") as handle:
            handle.write(f"Net              : {rail}\n"
                         f"Total power      : {power_mw * 1e-3:.2e} W\n"
                         f"Supply voltage   : {supply:.2e} V\n"
                         f"Worstcase voltage: {supply - logged * 1e-3 if rail == 'VDD' else logged * 1e-3:.4e} V\n"
                         f"Worstcase IR drop: {logged * 1e-3:.3e} V\n"
                         f"Percentage drop  : {100 * logged / 700:.2f} %\n")


def write_nodes(folder, pin_drops, skip=()):
    for rail in ["VDD", "VSS"]:
        with open(os.path.join(folder, "ir", f"{rail}.voltage.csv"), "w") as handle:
            handle.write("Instance,Terminal,Layer,X location,Y location,Voltage\n")
            handle.write(f"_100_,{rail},M1,10.0000,10.0000,{0.699 if rail == 'VDD' else 0.001:.6f}\n")
            for index, tile in enumerate(TILES):
                if tile in skip:
                    continue
                mv = pin_drops[rail][index]
                volts = 0.7 - mv * 1e-3 if rail == "VDD" else mv * 1e-3
                handle.write(f"{tile},{rail},M1,{10 + 10 * index:.4f},50.0000,{volts:.6f}\n")


def ir_fixture(name, top_vdd=7.0, log_vdd=None, skip=(), steady_mw=None, top_tile_gds="1234"):
    work = os.path.join(WORK, name)
    shutil.rmtree(work, ignore_errors=True)
    top, tile = os.path.join(work, "rename_unit"), os.path.join(work, "rename_tile")
    write_level(top, "rename_unit", 40.0, {"VDD": (top_vdd, 1.6, "u_tile_3", 40.0, 50.0),
                                           "VSS": (5.0, 1.6, "_100_", 10.0, 10.0)},
                log_drops={"VDD": log_vdd} if log_vdd else None, tile_gds=top_tile_gds)
    write_level(tile, "rename_tile", 4.0, {"VDD": (2.0, 0.8, "clkbuf_0", 5.0, 5.0),
                                           "VSS": (1.0, 0.8, "clkbuf_0", 5.0, 5.0)})
    vdd = [5.0, 6.0, 6.5, top_vdd, 5.0, 6.0, 6.5, 5.5]
    vss = [3.0, 3.5, 4.5, 3.0, 3.0, 3.5, 3.0, 3.0]
    write_nodes(top, {"VDD": vdd, "VSS": vss}, skip)
    config = os.path.join(work, "config.toml")
    with open(config, "w") as handle:
        handle.write('[power]\nsources.VDD = [\n  ["M9", 21.0, 19.0],\n  ["M9", 21.0, 25.0],\n'
                     '  ["M9", 29.0, 19.0],\n  ["M9", 29.0, 25.0],\n]\n'
                     'sources.VSS = [\n  ["M9", 71.0, 75.0],\n  ["M9", 79.0, 75.0],\n]\n')
    arguments = ["--top", top, "--tile", tile, "--config", config, "--report", os.path.join(work, "ir.txt")]
    if steady_mw:
        steady = os.path.join(work, "workload.txt")
        with open(steady, "w") as handle:
            handle.write(f"run workload\nestimate no\ntotal_mw {steady_mw}\n")
            for tile_name in TILES:
                handle.write(f"{tile_name}_mw 4.0\n")
        arguments += ["--full-load", steady]
    return arguments, work


class IrReport(unittest.TestCase):

    def test_within_limit(self):
        arguments, work = ir_fixture("ir_within")
        code, output = run_script("ir_report.py", arguments)
        self.assertEqual(code, 0, output)
        self.assertIn("sign-off workload  VDD    7.000     9.000 u_tile_3    9.000    1.286     1.607", output)
        self.assertIn("sign-off workload  VSS    5.000     5.500 u_tile_2    6.000    0.857     1.071", output)
        self.assertIn("VDD: worst at (40.0, 50.0), 31.8 um from the nearest VDD bump and 43.0 um from a VSS bump", output)
        self.assertIn("IR PASS", output)
        with open(os.path.join(work, "ir.txt")) as handle:
            self.assertIn("IR PASS", handle.read())

    def test_over_limit(self):
        arguments, _ = ir_fixture("ir_over", top_vdd=16.0)
        code, output = run_script("ir_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL rename_unit VDD: sign-off's ir item is fail", output)
        self.assertIn("FAIL VDD drops 3.214% at 1.25 times full load, over 3%", output)
        self.assertIn("IR FAIL", output)

    def test_steady_load_scales(self):
        arguments, _ = ir_fixture("ir_steady", top_vdd=12.0, steady_mw=50.0)
        code, output = run_script("ir_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("sign-off workload  VDD   12.000    14.000 u_tile_3   14.000    2.000     2.500", output)
        self.assertIn("steady full load   VDD   15.000    17.000 u_tile_3   17.000    2.429     3.036", output)
        self.assertIn("FAIL VDD drops 3.036% at 1.25 times full load, over 3%", output)

    def test_missing_tile_node(self):
        arguments, _ = ir_fixture("ir_no_tile", skip=("u_tile_7",))
        code, output = run_script("ir_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("has no node for u_tile_7", output)
        self.assertIn("IR FAIL", output)

    def test_other_tile(self):
        arguments, _ = ir_fixture("ir_other_tile", top_tile_gds="5678")
        code, output = run_script("ir_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("the two sign-off runs did not read the same build/rename_tile/results/6_final.gds", output)

    def test_log_disagrees(self):
        arguments, _ = ir_fixture("ir_log", log_vdd=8.0)
        code, output = run_script("ir_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("report.json gives 7.0 mV and the solver log 8.000 mV", output)


# POWER FIXTURE
# Full load 50 mW, idle 5 mW and integer-only 30 mW, each split into two
# kinds at each place.

POWER = {"workload": 50.0, "idle": 5.0, "intonly": 30.0}
GROUPS = {"workload": [("top", "clock_buffer", 100, 5.0), ("top", "logic", 1000, 15.0),
                       ("integer_tiles", "flop", 800, 15.0), ("vector_tiles", "flop", 800, 15.0)],
          "idle": [("top", "clock_buffer", 100, 3.0), ("top", "logic", 1000, 1.0),
                   ("integer_tiles", "flop", 800, 0.5), ("vector_tiles", "flop", 800, 0.5)],
          "intonly": [("top", "clock_buffer", 100, 4.0), ("top", "logic", 1000, 10.0),
                      ("integer_tiles", "flop", 800, 15.0), ("vector_tiles", "flop", 800, 1.0)]}


def power_fixture(name, totals=POWER, groups=GROUPS, drop_total=None):
    work = os.path.join(WORK, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for run in RUNS:
        tiles = {f"u_tile_{tile}_mw": (groups[run][2][3] if tile < 4 else groups[run][3][3]) / 4 for tile in range(8)}
        figures = {"run": run, "estimate": "no", "bench": "PASS", "corner": "TT", "clocks": "propagated",
                   "period_ns": 1.111, "cells": 2700, "window_from_ns": 300, "window_to_ns": 1350,
                   "window_cycles": 945, "window_groups": 0 if run == "idle" else 945, "window_axi_cycles": 0,
                   "pins": 10000, "pins_annotated": 10000, "total_mw": totals[run],
                   "internal_mw": totals[run] / 2, "switching_mw": totals[run] / 2 - 0.5, "leakage_mw": 0.5,
                   "top_cells_mw": groups[run][0][3] + groups[run][1][3], **tiles}
        with open(os.path.join(work, f"{run}.txt"), "w") as handle:
            handle.writelines(f"{key} {value}\n" for key, value in figures.items())
        with open(os.path.join(work, f"{run}_simulation.log"), "w") as handle:
            handle.write(f"test {run}, seed 0, clk period 1.111 ns\nFIGURE cycles 1267\nBENCH PASS\n")
        with open(os.path.join(work, f"groups_{run}.log"), "w") as handle:
            handle.write("Warning: a Liberty line\nCLOCK NETWORK 100 cells, 2 of them named as no tree cell\n")
            handle.write("place          kind            cells        mW\n")
            for place, kind, cells, power in groups[run]:
                handle.write(f"{place:<14s} {kind:<13s} {cells:7d} {power:9.3f}\n")
            if run != drop_total:
                handle.write(f"total {sum(group[3] for group in groups[run]):9.3f}\n")
    with open(os.path.join(work, "ratios.txt"), "w") as handle:
        handle.write(f"estimate no\nidle_ratio_pct {100 * totals['idle'] / totals['workload']:.6g}\n"
                     f"intonly_ratio_pct {100 * totals['intonly'] / totals['workload']:.6g}\nresult PASS\n")
    netlist = os.path.join(work, "netlist.v")
    with open(netlist, "w") as handle:
        handle.write("module rename_unit ();\nendmodule\n")
    arguments = ["--work", work, "--top-netlist", netlist, "--top-spef", netlist, "--tile-netlist", netlist,
                 "--tile-spef", netlist, "--report", os.path.join(work, "power.txt")]
    return arguments, work


class PowerReport(unittest.TestCase):

    def test_report(self):
        arguments, _ = power_fixture("report_power")
        code, output = run_script("power_report.py", arguments)
        self.assertEqual(code, 0, output)
        self.assertIn("intonly     30.000    15.000     14.500    0.500         60.0%     70%", output)
        self.assertIn("top            clock tree        100     5.000     3.000     4.000", output)
        self.assertIn("(100 cells, 2 of them with a name outside the tree's patterns)", output)
        self.assertIn("POWER REPORT PASS", output)

    def test_split_from_other_netlists(self):
        groups = dict(GROUPS, idle=[("top", "clock_buffer", 100, 3.5)] + GROUPS["idle"][1:])
        arguments, _ = power_fixture("report_other", groups=groups)
        code, output = run_script("power_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("the idle split adds up to 5.500 mW and the power check gives 5.000 mW", output)
        self.assertIn("POWER REPORT FAIL", output)

    def test_unfinished_split(self):
        arguments, _ = power_fixture("report_unfinished", drop_total="intonly")
        code, output = run_script("power_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("has no total, so the session did not finish", output)

    def test_over_budget(self):
        totals = dict(POWER, intonly=36.0)
        groups = dict(GROUPS, intonly=[("top", "clock_buffer", 100, 4.0), ("top", "logic", 1000, 16.0)]
                      + GROUPS["intonly"][2:])
        arguments, _ = power_fixture("report_budget", totals=totals, groups=groups)
        code, output = run_script("power_report.py", arguments)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL intonly power is 72.0% of full load, over 70%", output)
        self.assertIn("POWER REPORT FAIL", output)


if __name__ == "__main__":
    unittest.main()
