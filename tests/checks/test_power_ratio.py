import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))

# Stub figures for the ratio logic alone. The idle run is at 10% and the
# integer-only run at 60% of full load.
RUNS = {
    "workload": {"total_mw": 50.0, "internal_mw": 30.0, "switching_mw": 19.0, "leakage_mw": 1.0,
                 "window_groups": 900},
    "idle": {"total_mw": 5.0, "internal_mw": 3.5, "switching_mw": 0.5, "leakage_mw": 1.0,
             "window_groups": 0},
    "intonly": {"total_mw": 30.0, "internal_mw": 18.0, "switching_mw": 11.0, "leakage_mw": 1.0,
                "window_groups": 900},
}
COMMON = {"estimate": "no", "bench": "PASS", "pins": 1000000, "pins_annotated": 999000,
          "window_cycles": 900, "window_axi_cycles": 0}


def judge(name, runs, skip=()):
    work = os.path.join(WORK, name)
    shutil.rmtree(work, ignore_errors=True)
    os.makedirs(work)
    for run, figures in runs.items():
        if run in skip:
            continue
        with open(os.path.join(work, f"{run}.txt"), "w") as handle:
            for key, value in dict(COMMON, run=run, **figures).items():
                handle.write(f"{key} {value}\n")
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "power_ratio.py"), "--judge",
                             "--work", work], capture_output=True, text=True, timeout=60, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr, work


def changed(run, **figures):
    runs = {name: dict(values) for name, values in RUNS.items()}
    runs[run].update(figures)
    return runs


class PowerRatio(unittest.TestCase):

    def test_within_budget(self):
        code, output, work = judge("power_within", RUNS)
        self.assertEqual(code, 0, output)
        self.assertIn("POWER PASS", output)
        with open(os.path.join(work, "ratios.txt")) as handle:
            ratios = dict(line.split() for line in handle)
        self.assertEqual((ratios["idle_ratio_pct"], ratios["intonly_ratio_pct"], ratios["result"]),
                         ("10", "60", "PASS"), output)

    def test_idle_and_workload_swapped(self):
        runs = dict(RUNS, workload=RUNS["idle"], idle=RUNS["workload"])
        code, output, _ = judge("power_swapped", runs)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL idle power is 1000.0% of full load, over the budget of 15%", output)
        self.assertIn("outside the steady state", output)
        self.assertIn("POWER FAIL", output)

    def test_idle_over_budget(self):
        code, output, _ = judge("power_idle", changed("idle", total_mw=7.6))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL idle power is 15.2% of full load", output)
        self.assertIn("POWER FAIL", output)

    def test_intonly_over_budget(self):
        code, output, _ = judge("power_intonly", changed("intonly", total_mw=35.1))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL intonly power is 70.2% of full load, over the budget of 70%", output)
        self.assertIn("POWER FAIL", output)

    def test_pins_without_activity(self):
        code, output, _ = judge("power_pins", changed("idle", pins_annotated=949000))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL idle: activity on 949000 of 1000000 pins (94.9%), under 95%", output)
        self.assertIn("POWER FAIL", output)

    def test_bench_failed_on_netlist(self):
        code, output, _ = judge("power_bench", changed("intonly", bench="FAIL"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("FAIL intonly: the bench did not pass on the netlist", output)

    def test_runs_from_different_netlists(self):
        runs = changed("idle", top_netlist="6_final.v")
        runs["workload"]["top_netlist"] = runs["intonly"]["top_netlist"] = "3_place.v"
        code, output, _ = judge("power_mixed", runs)
        self.assertNotEqual(code, 0, output)
        self.assertIn("the runs differ in top_netlist", output)
        self.assertIn("POWER FAIL", output)

    def test_missing_run(self):
        code, output, _ = judge("power_missing", RUNS, skip=("intonly",))
        self.assertNotEqual(code, 0, output)
        self.assertIn("missing figures", output)
        self.assertIn("POWER FAIL", output)

    def test_unreadable_figure(self):
        code, output, _ = judge("power_unreadable", changed("workload", total_mw="n/a"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("total_mw is 'n/a', not a number", output)
        self.assertIn("POWER FAIL", output)

    def test_missing_netlist(self):
        work = os.path.join(WORK, "power_no_netlist")
        shutil.rmtree(work, ignore_errors=True)
        absent = os.path.join(work, "absent")
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "power_ratio.py"),
                                 "--top-netlist", f"{absent}.v", "--tile-netlist", f"{absent}.v",
                                 "--top-spef", f"{absent}.spef", "--tile-spef", f"{absent}.spef",
                                 "--work", work], capture_output=True, text=True, timeout=60, cwd=ROOT)
        output = result.stdout + result.stderr
        self.assertNotEqual(result.returncode, 0, output)
        self.assertIn("missing file", output)
        self.assertIn("POWER FAIL", output)


class TraceIdentifiers(unittest.TestCase):

    # A real change to "#a" and a scalar change to "#" would read as time
    # stamps in OpenSTA, so both are renamed, in the header and the changes.
    def test_hash_identifiers_renamed(self):
        sys.path.insert(0, os.path.join(ROOT, "scripts"))
        import power_ratio
        work = os.path.join(WORK, "power_trace_identifiers")
        shutil.rmtree(work, ignore_errors=True)
        os.makedirs(work)
        source = os.path.join(work, "full.vcd")
        target = os.path.join(work, "cut.vcd")
        with open(source, "w") as handle:
            handle.write("$timescale 1ps $end\n$scope module top $end\n"
                         "$var real 64 #a period $end\n$var wire 1 # clk $end\n$var wire 1 ! a $end\n"
                         "$upscope $end\n$enddefinitions $end\n#0\nr1.5 #a\n0#\n0!\n#1000\n1#\n#5000\n0#\n")
        power_ratio.cut_vcd(source, target, 2.0)
        with open(target) as handle:
            lines = handle.read().splitlines()
        changes = [line for line in lines if not line.startswith(("$", "#"))]
        self.assertEqual([line.split()[-1] for line in changes if line.startswith("r")], ["!a"])
        self.assertNotIn("#", "".join(changes))
        self.assertEqual([line for line in lines if line.startswith("#")], ["#0", "#1000", "#2000"])
        self.assertTrue(any(line.startswith("$var wire 1 ") and line.endswith(" clk $end") and "#" not in line
                            for line in lines))


if __name__ == "__main__":
    unittest.main()
