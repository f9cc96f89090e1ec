import os
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))

MODEL = """library (block_slow) {
  time_unit                      : "1ps";
  lu_table_template(template_1) {
    variable_1 : total_output_net_capacitance;
    index_1("1.00000,  2.00000,  4.00000");
  }
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
      capacitance : 5.0000;
    }
    pin("data_in") {
      direction : input;
      capacitance : 2.0000;
      timing() {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint(scalar) {
          values("40.00000");
        }
        fall_constraint(scalar) {
          values("42.00000");
        }
      }
      timing() {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint(scalar) {
          values("-20.00000");
        }
        fall_constraint(scalar) {
          values("-18.00000");
        }
      }
    }
    pin("data_out") {
      direction : output;
      capacitance : 1.5000;
      timing() {
        related_pin : "clk";
        timing_type : rising_edge;
        cell_rise(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("300.00000,310.00000,330.00000");
        }
        rise_transition(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("10.00000,20.00000,40.00000");
        }
        cell_fall(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("290.00000,300.00000,320.00000");
        }
        fall_transition(template_1) {
          index_1("1.00000,  2.00000,  4.00000");
          values("10.00000,20.00000,40.00000");
        }
      }
    }
  }
}
"""

HEADER = "# port direction clock period slack_max_rise slack_max_fall slack_min_rise slack_min_fall wire_fF\n"


def figures(setup, hold, output=(791.0, 801.0, 300.0, 292.0)):
    """Port figures with the input's setup arc at setup and hold arc at hold, rise and fall."""
    return (HEADER
            + f"data_in input clk 1111 {1111 - setup:.4f} {1111 - setup - 2:.4f} {-hold:.4f} {-hold - 2:.4f} 0\n"
            + "data_out output clk 1111 {} {} {} {} 0.5\n".format(*output))


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


# VIEW CALIBRATION
# A block with one input and one output, calibrated at three transitions.

class ViewCalibrate(unittest.TestCase):

    def inputs(self, name, setups=(-10.0, 0.0, 15.0), holds=(50.0, 45.0, 38.0), transitions=(0, 50, 150),
               limit=150, design=figures(-20.0, 40.0)):
        work = folder(name)
        model = write(os.path.join(work, "block.model.lib"), MODEL)
        plain = write(os.path.join(work, "block.ports"), design)
        lines = [f"max_transition {limit}\n"]
        for transition, setup, hold in zip(transitions, setups, holds):
            path = write(os.path.join(work, f"block.derated_{transition}.ports"), figures(setup, hold))
            lines.append(f"figures {transition} {path}\n")
        calibration = write(os.path.join(work, "block.calibration"), "".join(lines))
        return work, model, plain, calibration

    def calibrate(self, model, plain, calibration, *extra):
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "view_calibrate.py"),
                                 "--model", model, "--figures", plain, "--calibration", calibration, *extra],
                                capture_output=True, text=True, timeout=60, cwd=ROOT)
        return result.returncode, result.stdout + result.stderr

    def test_calibrated_view_reads_back(self):
        work, model, plain, calibration = self.inputs("calibrate_good")
        view = os.path.join(work, "block.lib")
        code, output = self.calibrate(model, plain, calibration, "--output", view)
        self.assertEqual(code, 0, output)
        with open(view) as handle:
            text = handle.read()
        self.assertIn("variable_1 : constrained_pin_transition;", text)
        self.assertIn("max_transition : 150.00000;", text)
        self.assertIn('values("-10.00000, 0.00000, 15.00000");', text)
        self.assertIn('values("50.00000, 45.00000, 38.00000");', text)
        self.assertNotIn("(scalar)", text)
        code, output = self.calibrate(view, plain, calibration)
        self.assertEqual(code, 0, output)
        self.assertIn("VIEW CALIBRATION PASS at 1 ps", output)

    def test_uncalibrated_model_fails(self):
        _, model, plain, calibration = self.inputs("calibrate_scalar")
        code, output = self.calibrate(model, plain, calibration)
        self.assertEqual(code, 1, output)
        self.assertIn("data_in hold rise has no table over the input transition", output)

    def test_view_off_by_two_ps_fails(self):
        work, model, plain, calibration = self.inputs("calibrate_offset")
        view = os.path.join(work, "block.lib")
        code, output = self.calibrate(model, plain, calibration, "--output", view)
        self.assertEqual(code, 0, output)
        with open(view) as handle:
            text = handle.read().replace('values("-10.00000, 0.00000, 15.00000");', 'values("-10.00000, 2.00000, 15.00000");')
        write(view, text)
        code, output = self.calibrate(view, plain, calibration)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL data_in setup at 50 ps: +2.00 ps", output)
        self.assertIn("VIEW CALIBRATION FAIL", output)

    def test_output_moved_to_design(self):
        # The design's late clock-to-output at 3 fF is 1111 - 791 = 320 ps rise
        # and 310 ps fall, the model's 320 and 310; early 300 and 292.
        work, model, plain, calibration = self.inputs("calibrate_early")
        view = os.path.join(work, "block.lib")
        code, output = self.calibrate(model, plain, calibration, "--early-outputs", "--output", view)
        self.assertEqual(code, 0, output)
        self.assertIn("1 clock-to-output tables moved onto the design's early arrival, which they read 18.00 to 20.00 ps later", output)
        code, output = self.calibrate(view, plain, calibration, "--early-outputs")
        self.assertEqual(code, 0, output)
        code, output = self.calibrate(view, plain, calibration)
        self.assertEqual(code, 1, output)
        self.assertIn("FAIL data_out clock to output: -20.00 ps", output)

    def test_unconstrained_figure_fails(self):
        work, model, plain, calibration = self.inputs("calibrate_none")
        path = os.path.join(work, "block.derated_50.ports")
        write(path, HEADER + "data_in input clk 1111 none none -45 -47 0\ndata_out output clk 1111 791 801 300 292 0.5\n")
        code, output = self.calibrate(model, plain, calibration, "--output", os.path.join(work, "block.lib"))
        self.assertEqual(code, 1, output)
        self.assertIn("data_in setup rise has no timed path at 50 ps", output)
        self.assertFalse(os.path.exists(os.path.join(work, "block.lib")))

    def test_index_short_of_limit_fails(self):
        work, model, plain, calibration = self.inputs("calibrate_limit", limit=200)
        code, output = self.calibrate(model, plain, calibration, "--output", os.path.join(work, "block.lib"))
        self.assertEqual(code, 1, output)
        self.assertIn("must differ and end at the max_transition, 200 ps", output)

    def test_port_missing_from_model_fails(self):
        work, model, plain, calibration = self.inputs("calibrate_missing")
        write(model, MODEL.replace('pin("data_in")', 'pin("data_other")'))
        code, output = self.calibrate(model, plain, calibration, "--output", os.path.join(work, "block.lib"))
        self.assertEqual(code, 1, output)
        self.assertIn("1 constrained inputs are not in the model, first data_in", output)


# TILE PIN TRANSITIONS
# The tile's placed database holds no tile, so the measurement must stop.

class TilePinSlew(unittest.TestCase):

    def measure(self, work, view):
        database = os.environ.get("CHECK_PLACED_DB")
        if not database or not os.path.isfile(database):
            raise AssertionError("CHECK_PLACED_DB is not set; run these tests through make checks-tests")
        environment = dict(os.environ, PIN_SLEW_CORNER="SS", PIN_SLEW_DATABASE=database, PIN_SLEW_TILE_VIEW=view,
                           PIN_SLEW_SDC=os.path.join(ROOT, "flow", "rename_tile", "views.sdc"),
                           PIN_SLEW_OUTPUT=os.path.join(work, "slew.txt"))
        environment.pop("PIN_SLEW_SPEF", None)
        environment.setdefault("FLOW_HOME", "/opt/orfs/flow")
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit",
                                 os.path.join(ROOT, "scripts", "tile_pin_slew.tcl")],
                                capture_output=True, text=True, timeout=600, cwd=ROOT, env=environment)
        return result.returncode, result.stdout + result.stderr

    def test_design_without_tiles_fails(self):
        work = folder("pin_slew_no_tiles")
        code, output = self.measure(work, write(os.path.join(work, "block.lib"), MODEL))
        self.assertNotEqual(code, 0, output)
        self.assertIn("no clk pin of a rename_tile instance in rename_tile", output)
        self.assertFalse(os.path.exists(os.path.join(work, "slew.txt")))

    def test_missing_view_fails(self):
        work = folder("pin_slew_no_view")
        code, output = self.measure(work, os.path.join(work, "missing.lib"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("missing.lib", output)
        self.assertFalse(os.path.exists(os.path.join(work, "slew.txt")))


if __name__ == "__main__":
    unittest.main()
