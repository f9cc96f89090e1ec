import os
import re
import shutil
import subprocess
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))
TILE_SDC = os.path.join(ROOT, "flow", "rename_tile", "func.sdc")


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise AssertionError(f"{name} is not set; run these tests through make checks-tests")
    if not os.path.isfile(value):
        raise AssertionError(f"{name} names {value}, which does not exist")
    return value


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def summary(path):
    figures = {}
    with open(path) as handle:
        for line in handle:
            key, _, value = line.rstrip("\n").partition(" ")
            if key in ("failure", "note", "input") or key.startswith("path_") or key.startswith("boundary_path_"):
                figures.setdefault(key, []).append(value)
            else:
                figures[key] = value
    return figures


# FLAT TIMING
# The tile alone stands in for the flat top: its placed netlist with no
# parasitics and ideal clocks, which only test mode accepts, at SS.

class FlatTiming(unittest.TestCase):

    def flat(self, work, sdc, netlists=None, test=True, spef=None, top="rename_tile"):
        environment = dict(os.environ)
        for name in [name for name in environment if name.startswith("FLAT_")]:
            del environment[name]
        environment.update({
            "FLAT_TOP": top,
            "FLAT_CORNER": "SS",
            "FLAT_MODE": "func",
            "FLAT_SDC": sdc,
            "FLAT_NETLISTS": " ".join(netlists or [setting("CHECK_NETLIST")]),
            "FLAT_SUMMARY": os.path.join(work, "summary.txt"),
            "FLAT_REPORT": os.path.join(work, "report.rpt"),
        })
        if test:
            environment.update({"FLAT_TEST": "1", "FLAT_CLOCKS": "ideal"})
        if spef:
            environment["FLAT_SPEF"] = spef
        result = subprocess.run(["sta", "-no_init", "-threads", "1", "-exit", os.path.join(ROOT, "scripts", "flat_timing.tcl")],
                                capture_output=True, text=True, timeout=600, cwd=ROOT, env=environment)
        output = result.stdout + result.stderr
        path = os.path.join(work, "summary.txt")
        return result.returncode, output, summary(path) if os.path.isfile(path) else {}

    def test_committed_period_passes(self):
        work = folder("flat_committed")
        code, output, figures = self.flat(work, TILE_SDC)
        self.assertEqual(code, 0, output)
        self.assertIn("FLAT TIMING PASS", output)
        self.assertEqual(figures["verdict"], "PASS", output)
        self.assertEqual(figures["test_mode"], "1", output)
        self.assertGreater(float(figures["setup_wns_ps"]), 0.0, output)
        self.assertEqual(len(figures["path_1"]), 1, output)

    def test_short_period_fails(self):
        # The committed constraints with a 0.3 ns clock, in the test's folder.
        work = folder("flat_short_period")
        with open(TILE_SDC) as handle:
            text = handle.read()
        self.assertEqual(text.count("-period 1111 "), 1, "the tile's clock is no longer created with -period 1111")
        sdc = write(os.path.join(work, "short.sdc"), text.replace("-period 1111 ", "-period 300 "))
        code, output, figures = self.flat(work, sdc)
        self.assertNotEqual(code, 0, output)
        self.assertIn("FLAT TIMING FAIL", output)
        self.assertEqual(figures["verdict"], "FAIL", output)
        self.assertLess(float(figures["setup_wns_ps"]), 0.0, output)
        self.assertGreater(int(figures["setup_violating_endpoints"]), 0, output)
        self.assertTrue(any(failure.startswith("setup slack -") for failure in figures["failure"]), output)

    def test_budgets_resolved_at_another_corner(self):
        # The committed constraints without the helper, under the header of a
        # standalone SDC resolved at FF, in a session at SS.
        work = folder("flat_other_corner")
        with open(TILE_SDC) as handle:
            text = handle.read()
        for line in ("source /opt/signoff/sdc.tcl\n", "set outside [at_mean_arrival clk]\n"):
            self.assertEqual(text.count(line), 1, f"the tile's SDC no longer has the line {line!r}")
        text = text.replace("source /opt/signoff/sdc.tcl\n", "")
        text = text.replace("set outside [at_mean_arrival clk]\n", "set outside {-clock clk}\n")
        header = "# corner FF\n# reference clk res_src_entry[4]$_SDFF_PN0_/CLK late 136.0000 early 115.0000\n\n"
        sdc = write(os.path.join(work, "other_corner.sdc"), header + text)
        code, output, figures = self.flat(work, sdc)
        self.assertNotEqual(code, 0, output)
        self.assertEqual(figures["constraints"], "standalone, resolved at FF", output)
        self.assertEqual(figures["reference_pin_clk"], "res_src_entry[4]$_SDFF_PN0_/CLK", output)
        self.assertTrue(any("resolved at FF, not at SS" in failure for failure in figures["failure"]), output)
        self.assertEqual(figures["verdict"], "FAIL", output)

    def test_no_parasitics_outside_test_mode(self):
        work = folder("flat_no_spef")
        code, output, figures = self.flat(work, TILE_SDC, test=False)
        self.assertNotEqual(code, 0, output)
        self.assertIn("every level needs its SPEF", output)
        self.assertIn("is not a standalone SDC", output)
        self.assertEqual(figures["verdict"], "FAIL", output)

    def test_unannotated_nets(self):
        # A SPEF with the clock net alone leaves every other loaded driver
        # unannotated.
        work = folder("flat_unannotated")
        spef = write(os.path.join(work, "empty.spef"),
                     '*SPEF "ieee 1481-1999"\n*DESIGN "rename_tile"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "none"\n'
                     '*VERSION "0"\n*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n'
                     '*BUS_DELIMITER []\n*T_UNIT 1 PS\n*C_UNIT 1 FF\n*R_UNIT 1 KOHM\n*L_UNIT 1 HENRY\n\n'
                     '*D_NET clk 0.1\n*CONN\n*P clk I\n*CAP\n1 clk 0.1\n*END\n')
        code, output, figures = self.flat(work, TILE_SDC, test=False, spef=spef)
        self.assertNotEqual(code, 0, output)
        self.assertGreater(int(figures["unannotated_drivers"]), 1000, output)
        self.assertTrue(any("unannotated drivers" in failure for failure in figures["failure"]), output)

    def test_unlinked_block(self):
        # Two tile instances whose netlist is not read become black boxes.
        work = folder("flat_unlinked")
        top = write(os.path.join(work, "small_top.v"),
                    "module small_top (clk);\n input clk;\n rename_tile u_tile_0 (.clk(clk));\n"
                    " rename_tile u_tile_1 (.clk(clk));\n INVx1_ASAP7_75t_L keep (.A(clk));\nendmodule\n")
        sdc = write(os.path.join(work, "small_top.sdc"), "create_clock -name clk -period 1111 [get_ports clk]\n")
        code, output, figures = self.flat(work, sdc, netlists=[top], top="small_top")
        self.assertNotEqual(code, 0, output)
        self.assertEqual(figures["unlinked_instances"], "2", output)
        self.assertRegex(output, r"u_tile_[01] \(rename_tile\)")
        self.assertEqual(figures["verdict"], "FAIL", output)

    def test_missing_netlist(self):
        work = folder("flat_missing")
        code, output, figures = self.flat(work, TILE_SDC, netlists=[os.path.join(work, "none.v")])
        self.assertNotEqual(code, 0, output)
        self.assertTrue(any(re.match(r"missing file .*none\.v$", failure) for failure in figures["failure"]), output)
        self.assertEqual(figures["verdict"], "FAIL", output)


if __name__ == "__main__":
    unittest.main()
