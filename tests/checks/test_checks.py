import json
import os
import re
import shutil
import subprocess
import sys
import unittest

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))
WORK = os.path.abspath(os.environ.get("CHECK_WORK", os.path.join(ROOT, "build", "checks", "tests")))


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise AssertionError(f"{name} is not set; run these tests through make checks-tests")
    return value


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", script), *arguments],
                            capture_output=True, text=True, timeout=600, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


def folder(name):
    path = os.path.join(WORK, name)
    shutil.rmtree(path, ignore_errors=True)
    os.makedirs(path)
    return path


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)
    return path


def read_order(path):
    chains = {}
    with open(path) as handle:
        for line in handle:
            if line.strip() and not line.startswith("#"):
                chain, position, name, polarity = line.split()
                chains.setdefault(int(chain), []).append([int(position), name, polarity])
    return chains


def write_order(path, chains):
    with open(path, "w") as handle:
        handle.write("# chain position instance polarity\n")
        for chain, members in sorted(chains.items()):
            for position, name, polarity in members:
                handle.write(f"{chain} {position} {name} {polarity}\n")
    return path


def chain_rows(output):
    rows = {}
    for line in output.splitlines():
        fields = line.split()
        if len(fields) == 9 and fields[0].isdigit() and fields[6] == "of":
            rows[int(fields[0])] = {"flops": fields[1], "measured": fields[2], "scan_out": fields[3],
                                    "listed": fields[4], "loaded": int(fields[5]), "status": fields[8]}
    return rows


def scan_input(text, name):
    pattern = re.compile(r"\s\\?" + re.escape(name) + r"\s+\((.*?)\);", re.DOTALL)
    match = pattern.search(text)
    if not match:
        raise AssertionError(f"{name} not found in the netlist")
    pin = re.search(r"\.SI\((\\\S+ |[^()\s]+)\s*\)", match.group(1))
    if not pin:
        raise AssertionError(f"{name} has no SI connection")
    return match, pin


# SCAN SHIFT

class ScanShift(unittest.TestCase):

    def scan(self, work, netlist, chains):
        return run("scan_shift.py", "--netlist", netlist, "--chains", chains, "--clock", "clk",
                   "--hold", "rst_n=1", "--liberty-dir", setting("CHECK_LIBERTY"), "--work", work)

    def test_broken_chain_and_wrong_order(self):
        # Chain 0 skips the flop at position 600, whose successor takes its
        # scan input instead. Chain 1's order file lists positions 100 to 199
        # backwards.
        work = folder("scan_broken")
        chains = read_order(setting("CHECK_CHAINS"))
        with open(setting("CHECK_NETLIST")) as handle:
            text = handle.read()
        skipped = chains[0][600][1]
        follower = chains[0][601][1]
        _, skipped_pin = scan_input(text, skipped)
        block, follower_pin = scan_input(text, follower)
        start = block.start(1) + follower_pin.start(1)
        end = block.start(1) + follower_pin.end(1)
        text = text[:start] + skipped_pin.group(1) + text[end:]
        netlist = write(os.path.join(work, "broken.v"), text)

        names = [member[1] for member in chains[1][100:200]]
        for member, name in zip(chains[1][100:200], reversed(names)):
            member[1] = name
        order = write_order(os.path.join(work, "reversed.chains"), chains)

        code, output = self.scan(work, netlist, order)
        self.assertNotEqual(code, 0, output)
        self.assertIn("SCAN FAIL", output)
        rows = chain_rows(output)
        self.assertEqual(rows[0]["status"], "FAIL", output)
        self.assertEqual(int(rows[0]["measured"]), len(chains[0]) - 1, output)
        self.assertNotEqual(rows[0]["scan_out"], rows[0]["listed"], output)
        self.assertEqual(rows[1]["status"], "FAIL", output)
        self.assertEqual(rows[1]["measured"], rows[1]["flops"], output)
        self.assertLess(rows[1]["loaded"], len(chains[1]), output)

    def test_flop_missing_from_order_file(self):
        work = folder("scan_missing_flop")
        chains = read_order(setting("CHECK_CHAINS"))
        del chains[1][-1]
        order = write_order(os.path.join(work, "short.chains"), chains)
        code, output = self.scan(work, setting("CHECK_NETLIST"), order)
        self.assertNotEqual(code, 0, output)
        self.assertIn("is on no chain", output)
        self.assertIn("SCAN FAIL", output)

    def test_missing_order_file(self):
        work = folder("scan_missing_file")
        code, output = self.scan(work, setting("CHECK_NETLIST"), os.path.join(work, "none.chains"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("SCAN FAIL", output)

    def test_empty_netlist(self):
        work = folder("scan_empty")
        netlist = write(os.path.join(work, "empty.v"),
                        "module rename_tile (clk, scan_en, scan_in, scan_out);\n input clk;\n input scan_en;\n"
                        " input [1:0] scan_in;\n output [1:0] scan_out;\nendmodule\n")
        code, output = self.scan(work, netlist, setting("CHECK_CHAINS"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("has no cells", output)
        self.assertIn("SCAN FAIL", output)

    def test_unreadable_netlist_line(self):
        work = folder("scan_unreadable")
        with open(setting("CHECK_NETLIST")) as handle:
            text = handle.read()
        text = text.replace("endmodule", "initial $display(\"hello\");\nendmodule", 1)
        netlist = write(os.path.join(work, "unreadable.v"), text)
        code, output = self.scan(work, netlist, setting("CHECK_CHAINS"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("cannot read", output)
        self.assertIn("SCAN FAIL", output)


# SCAN SHIFT THROUGH MACROS
# A small top with two macros of five flops each and chains of its own, on
# both clocks, stands in for rename_unit until its netlist exists.

SMALL_TILE = """module small_tile (clk, scan_en, scan_in, scan_out);
 input clk;
 input scan_en;
 input [1:0] scan_in;
 output [1:0] scan_out;
 wire q0, q1, q2, q3, q4, gated;
 SDFHx1_ASAP7_75t_L f0 (.CLK(clk), .D(q2), .SE(scan_en), .SI(scan_in[0]), .QN(q0));
 SDFHx1_ASAP7_75t_L f1 (.CLK(clk), .D(q0), .SE(scan_en), .SI(q0), .QN(q1));
 SDFHx1_ASAP7_75t_L f2 (.CLK(clk), .D(q1), .SE(scan_en), .SI(q1), .QN(q2));
 BUFx2_ASAP7_75t_L b0 (.A(q2), .Y(scan_out[0]));
 ICGx1_ASAP7_75t_R g0 (.CLK(clk), .ENA(1'b0), .SE(scan_en), .GCLK(gated));
 SDFHx2_ASAP7_75t_SL f3 (.CLK(gated), .D(q3), .SE(scan_en), .SI(scan_in[1]), .QN(q3));
 SDFHx1_ASAP7_75t_L f4 (.CLK(gated), .D(q0), .SE(scan_en), .SI(q3), .QN(q4));
 BUFx2_ASAP7_75t_L b1 (.A(q4), .Y(scan_out[1]));
endmodule
"""

SMALL_TILE_CHAINS = """# chain position instance polarity
0 0 f0 inverted
0 1 f1 true
0 2 f2 inverted
1 0 f3 inverted
1 1 f4 true
"""

SMALL_TOP = """module small_top (clk, axi_clk, rst_n, scan_en, scan_in, scan_out);
 input clk;
 input axi_clk;
 input rst_n;
 input scan_en;
 input [5:0] scan_in;
 output [5:0] scan_out;
 wire h0, h1, a0, reset_d;
 small_tile u_tile_0 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[1], scan_in[0]}),
    .scan_out({scan_out[1], scan_out[0]}));
 small_tile u_tile_1 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]}),
    .scan_out({scan_out[3], scan_out[2]}));
 AND2x2_ASAP7_75t_L r0 (.A(rst_n), .B(h1), .Y(reset_d));
 SDFHx1_ASAP7_75t_L h_0 (.CLK(clk), .D(reset_d), .SE(scan_en), .SI(scan_in[4]), .QN(h0));
 SDFHx1_ASAP7_75t_L h_1 (.CLK(clk), .D(h0), .SE(scan_en), .SI(h0), .QN(h1));
 BUFx2_ASAP7_75t_L b4 (.A(h1), .Y(scan_out[4]));
 SDFHx1_ASAP7_75t_L a_0 (.CLK(axi_clk), .D(h1), .SE(scan_en), .SI(scan_in[5]), .QN(a0));
 BUFx2_ASAP7_75t_L b5 (.A(a0), .Y(scan_out[5]));
endmodule
"""

SMALL_TOP_CHAINS = """# chain position instance output
4 0 h_0 inverted
4 1 h_1 true
5 0 a_0 inverted
"""


class ScanShiftMacros(unittest.TestCase):

    def scan(self, name, top):
        work = folder(name)
        tile = write(os.path.join(work, "small_tile.v"), SMALL_TILE)
        tile_chains = write(os.path.join(work, "small_tile.chains"), SMALL_TILE_CHAINS)
        netlist = write(os.path.join(work, "small_top.v"), top)
        chains = write(os.path.join(work, "small_top.chains"), SMALL_TOP_CHAINS)
        return run("scan_shift.py", "--netlist", netlist, "--chains", chains,
                   "--macro", f"small_tile={tile},{tile_chains}", "--clock", "clk", "--clock", "axi_clk",
                   "--hold", "rst_n=1", "--liberty-dir", setting("CHECK_LIBERTY"), "--work", work)

    def test_small_top_passes(self):
        code, output = self.scan("scan_small", SMALL_TOP)
        self.assertEqual(code, 0, output)
        rows = chain_rows(output)
        self.assertEqual(sorted(rows), list(range(6)), output)
        self.assertTrue(all(row["status"] == "ok" for row in rows.values()), output)
        self.assertIn("SCAN PASS", output)

    def test_crossed_macro_chains(self):
        crossed = SMALL_TOP.replace("u_tile_1 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[3], scan_in[2]})",
                                    "u_tile_1 (.clk(clk), .scan_en(scan_en), .scan_in({scan_in[2], scan_in[3]})")
        self.assertNotEqual(crossed, SMALL_TOP)
        code, output = self.scan("scan_small_crossed", crossed)
        self.assertNotEqual(code, 0, output)
        rows = chain_rows(output)
        self.assertEqual((rows[2]["measured"], rows[2]["status"]), ("none", "FAIL"), output)
        self.assertEqual((rows[3]["measured"], rows[3]["status"]), ("none", "FAIL"), output)
        self.assertIn("SCAN FAIL", output)

    def test_scan_enable_missing_from_gate(self):
        # The clock gate of the second chain in each macro never opens.
        closed = SMALL_TILE.replace(".ENA(1'b0), .SE(scan_en)", ".ENA(1'b0), .SE(1'b0)")
        self.assertNotEqual(closed, SMALL_TILE)
        work = folder("scan_small_closed")
        tile = write(os.path.join(work, "small_tile.v"), closed)
        tile_chains = write(os.path.join(work, "small_tile.chains"), SMALL_TILE_CHAINS)
        netlist = write(os.path.join(work, "small_top.v"), SMALL_TOP)
        chains = write(os.path.join(work, "small_top.chains"), SMALL_TOP_CHAINS)
        code, output = run("scan_shift.py", "--netlist", netlist, "--chains", chains,
                           "--macro", f"small_tile={tile},{tile_chains}", "--clock", "clk", "--clock", "axi_clk",
                           "--hold", "rst_n=1", "--liberty-dir", setting("CHECK_LIBERTY"), "--work", work)
        self.assertNotEqual(code, 0, output)
        rows = chain_rows(output)
        self.assertEqual([rows[chain]["status"] for chain in range(6)], ["ok", "FAIL", "ok", "FAIL", "ok", "ok"], output)
        self.assertIn("SCAN FAIL", output)


# FOUR-STATE RESET

class ResetUnknowns(unittest.TestCase):

    def mutated(self, name, design, file, old, new):
        work = folder(name)
        with open(os.path.join(ROOT, "designs", f"{design}.json")) as handle:
            files = json.load(handle)["files"]
        for source in files:
            os.makedirs(os.path.join(work, os.path.dirname(source)), exist_ok=True)
            shutil.copy(os.path.join(ROOT, source), os.path.join(work, source))
        target = os.path.join(work, file)
        with open(target) as handle:
            text = handle.read()
        self.assertEqual(text.count(old), 1, f"'{old.strip()}' is no longer in {file} once")
        write(target, text.replace(old, new))
        return run("xprop_reset.py", "--design", os.path.join(ROOT, "designs", f"{design}.json"),
                   "--root", work, "--bench", os.path.join(ROOT, "tests", "xprop", f"{design}_xprop_tb.sv"),
                   "--work", os.path.join(work, "sim"))

    def test_unreset_tile_flop(self):
        # r_active loses its reset. The results stay known, since Icarus takes
        # an unknown if as false, but the result register's gate enable is
        # unknown in the first cycles after the reset.
        code, output = self.mutated("xprop_tile", "rename_tile", "rtl/rename_tile.sv",
                                    "      r_active <= 1'b0;\n", "")
        self.assertNotEqual(code, 0, output)
        self.assertIn("u_results_gate.u_icg.u_model has an unknown enable", output)
        self.assertIn("XPROP FAIL", output)

    def test_unreset_ready_flop(self):
        code, output = self.mutated("xprop_unit", "rename_unit", "rtl/rename_unit.sv",
                                    "      dec_ready_q <= 1'b0;\n", "")
        self.assertNotEqual(code, 0, output)
        self.assertRegex(output, r"dec_ready .* FAIL")
        self.assertIn("XPROP FAIL", output)

    def test_missing_rtl(self):
        work = folder("xprop_missing")
        code, output = run("xprop_reset.py", "--design", os.path.join(ROOT, "designs", "rename_tile.json"),
                           "--root", work, "--bench", os.path.join(ROOT, "tests", "xprop", "rename_tile_xprop_tb.sv"),
                           "--work", os.path.join(work, "sim"))
        self.assertNotEqual(code, 0, output)
        self.assertIn("missing file", output)
        self.assertIn("XPROP FAIL", output)


# VT SHARE

def cell_netlist(path, counts):
    lines = ["module sample (a, y);", " input a;", " output y;"]
    number = 0
    for master, count in counts.items():
        for _ in range(count):
            lines.append(f" {master} cell_{number} (.A(a), .Y(y));")
            number += 1
    lines.append("endmodule")
    return write(path, "\n".join(lines) + "\n")


class VtShare(unittest.TestCase):

    def test_slvt_over_limit(self):
        work = folder("vt_over")
        netlist = cell_netlist(os.path.join(work, "over.v"), {"INVx1_ASAP7_75t_SL": 36, "INVx1_ASAP7_75t_L": 64,
                                                              "TAPCELL_ASAP7_75t_L": 50})
        code, output = run("vt_share.py", netlist)
        self.assertNotEqual(code, 0, output)
        self.assertIn("SLVT share 36.0%", output)
        self.assertIn("VT FAIL", output)

    def test_slvt_at_limit(self):
        work = folder("vt_limit")
        netlist = cell_netlist(os.path.join(work, "limit.v"), {"INVx1_ASAP7_75t_SL": 35, "INVx1_ASAP7_75t_L": 65,
                                                               "FILLERxp5_ASAP7_75t_SL": 50})
        code, output = run("vt_share.py", netlist)
        self.assertEqual(code, 0, output)
        self.assertIn("SLVT share 35.0%", output)
        self.assertIn("VT PASS", output)

    def test_cell_without_flavor(self):
        work = folder("vt_unknown")
        netlist = cell_netlist(os.path.join(work, "unknown.v"), {"INVx1_ASAP7_75t_L": 10, "rename_tile": 1})
        code, output = run("vt_share.py", netlist)
        self.assertNotEqual(code, 0, output)
        self.assertIn("no threshold flavor", output)
        self.assertIn("VT FAIL", output)

    def test_only_physical_cells(self):
        work = folder("vt_empty")
        netlist = cell_netlist(os.path.join(work, "empty.v"), {"TAPCELL_ASAP7_75t_L": 10})
        code, output = run("vt_share.py", netlist)
        self.assertNotEqual(code, 0, output)
        self.assertIn("no logic cells", output)
        self.assertIn("VT FAIL", output)


if __name__ == "__main__":
    unittest.main()
