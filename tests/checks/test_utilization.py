import os
import shutil
import subprocess
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))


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


def utilization(work, *arguments):
    path = os.path.join(work, "summary.txt")
    result = subprocess.run(["openroad", "-python", "-no_init", "-threads", "1", "-exit",
                             os.path.join(ROOT, "scripts", "utilization.py"), *arguments, "--summary", path],
                            capture_output=True, text=True, timeout=300, cwd=ROOT)
    figures = {}
    if os.path.isfile(path):
        with open(path) as handle:
            for line in handle:
                key, _, value = line.rstrip("\n").partition(" ")
                figures[key] = value
    return result.returncode, result.stdout + result.stderr, figures


# UTILIZATION
# The tile's placed database, with limits set around the figure that it
# reports, so that the tests follow the comparison and not the layout.

class Utilization(unittest.TestCase):

    def measure(self, name):
        work = folder(name)
        code, output, figures = utilization(work, "--level", "rename_tile", "--odb", setting("CHECK_PLACED_DB"))
        self.assertEqual(code, 0, output)
        return float(figures["utilization_pct"]), figures

    def test_figures_without_limit(self):
        used, figures = self.measure("utilization_report")
        self.assertEqual(figures["range_pct"], "none")
        self.assertEqual(figures["verdict"], "REPORTED")
        self.assertGreater(int(figures["tap_cells"]), 0)
        self.assertAlmostEqual(used, 100.0 * float(figures["cell_area_um2"]) / float(figures["core_area_um2"]), places=1)
        self.assertGreater(float(figures["utilization_with_taps_pct"]), used)

    def test_wrong_limit_fails(self):
        used, _ = self.measure("utilization_wrong_measure")
        work = folder("utilization_wrong")
        limit = f"{used + 5:.2f}:{used + 10:.2f}"
        code, output, figures = utilization(work, "--level", "rename_tile", "--odb", setting("CHECK_PLACED_DB"),
                                            "--range", limit)
        self.assertNotEqual(code, 0, output)
        self.assertIn("UTILIZATION FAIL", output)
        self.assertIn(f"utilization {used:.2f}% outside", output)
        self.assertEqual(figures["verdict"], "FAIL", output)

    def test_limit_around_figure_passes(self):
        used, _ = self.measure("utilization_around_measure")
        work = folder("utilization_around")
        code, output, figures = utilization(work, "--level", "rename_tile", "--odb", setting("CHECK_PLACED_DB"),
                                            "--range", f"{used - 0.5:.2f}:{used + 0.5:.2f}")
        self.assertEqual(code, 0, output)
        self.assertIn("UTILIZATION PASS", output)
        self.assertEqual(figures["verdict"], "PASS", output)

    def test_wrong_level(self):
        work = folder("utilization_level")
        code, output, figures = utilization(work, "--level", "rename_unit", "--odb", setting("CHECK_PLACED_DB"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("not rename_unit", output)
        self.assertEqual(figures["verdict"], "FAIL", output)

    def test_missing_database(self):
        work = folder("utilization_missing")
        code, output, figures = utilization(work, "--level", "rename_tile", "--odb", os.path.join(work, "none.odb"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("does not exist", output)
        self.assertEqual(figures["verdict"], "FAIL", output)


if __name__ == "__main__":
    unittest.main()
