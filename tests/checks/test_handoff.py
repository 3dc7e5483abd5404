import csv
import json
import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
MEMORIES = [("desc", 64), ("val0", 128), ("val1", 128), ("xbuf0", 64), ("xbuf1", 64)]

LEF = """
MACRO SDFHx1
  PIN CLK
    DIRECTION INPUT ;
  END CLK
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1
MACRO BUFx2
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END BUFx2
MACRO INVx1
  PIN A
    DIRECTION INPUT ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END INVx1
MACRO AND2x2
  PIN A
    DIRECTION INPUT ;
  END A
  PIN B
    DIRECTION INPUT ;
  END B
  PIN Y
    DIRECTION OUTPUT ;
  END Y
END AND2x2
MACRO fakeram_256x64
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END fakeram_256x64
MACRO fakeram_256x128
  PIN clk
    DIRECTION INPUT ;
  END clk
  PIN ce_in
    DIRECTION INPUT ;
  END ce_in
  PIN rd_out[0]
    DIRECTION OUTPUT ;
  END rd_out[0]
END fakeram_256x128
MACRO spmv_slice
  PIN clk
    DIRECTION INPUT ;
  END clk
""" + "".join(f"  PIN bist_fail[{m}]\n    DIRECTION OUTPUT ;\n  END bist_fail[{m}]\n" for m in range(5)) + \
    "".join(f"  PIN scan_in[{c}]\n    DIRECTION INPUT ;\n  END scan_in[{c}]\n"
            f"  PIN scan_out[{c}]\n    DIRECTION OUTPUT ;\n  END scan_out[{c}]\n" for c in range(2)) + "END spmv_slice\n"


def flop(name, d, qn, clock="clk", si="scan_en"):
    return f"  SDFHx1 \\{name} (.CLK({clock}), .D({d}), .QN({qn}), .SE(scan_en), .SI({si}));\n"


# a slice with five collars, each compared against its macro and driving its own fail pin
def slice_netlist(missing=None):
    lines = ["module spmv_slice (clk, scan_en, func_ce, bist_fail);\n", "  input clk;\n", "  input scan_en;\n",
             "  input func_ce;\n", "  output [4:0] bist_fail;\n"]
    lines.append(flop("bist_en_q$_DFF_P_ ", "func_ce", "bist_en_qn"))
    for bit, (memory, width) in enumerate(MEMORIES):
        lines.append(f"  AND2x2 select_{bit} (.A(bist_en_qn), .B(func_ce), .Y(ce_{bit}));\n")
        lines.append(f"  fakeram_256x{width} \\u_{memory}.g_sram.u_sram.u_macro  (.clk(clk), .ce_in(ce_{bit}), "
                     f".rd_out({{rd_{bit}}}));\n")
        if memory != missing:
            lines.append(flop(f"u_{memory}.check$_SDFF_PP0_ ", "func_ce", f"check_{bit}"))
            lines.append(f"  AND2x2 compare_{bit} (.A(check_{bit}), .B(rd_{bit}), .Y(mismatch_{bit}));\n")
            lines.append(f"  AND2x2 sticky_{bit} (.A(mismatch_{bit}), .B(fail_{bit}), .Y(fail_next_{bit}));\n")
            lines.append(flop(f"u_{memory}.fail$_DFF_P_ ", f"fail_next_{bit}", f"fail_{bit}"))
        else:
            lines.append(f"  BUFx2 hold_{bit} (.A(func_ce), .Y(fail_{bit}));\n")
        lines.append(flop(f"bist_fail[{bit}]$_DFF_P_ ", f"fail_{bit}", f"port_{bit}"))
        lines.append(f"  INVx1 port_driver_{bit} (.A(port_{bit}), .Y(bist_fail[{bit}]));\n")
    lines.append("endmodule\n")
    return "".join(lines)


# an engine whose APB fail bit 5 s + m comes from pin m of slice s, unless a swap is planted
def engine_netlist(swap=None):
    lines = ["module spmv_engine (clk, pclk, scan_en);\n", "  input clk;\n", "  input pclk;\n", "  input scan_en;\n"]
    for index in range(8):
        pins = [f"fail_{index}_{m}" for m in reversed(range(5))]
        lines.append(f"  spmv_slice u_slice{index} (.clk(clk), .bist_fail({{{', '.join(pins)}}}));\n")
    for number in range(40):
        source = f"fail_{number // 5}_{number % 5}"
        if swap and number in swap:
            other = swap[1] if number == swap[0] else swap[0]
            source = f"fail_{other // 5}_{other % 5}"
        lines.append(f"  BUFx2 column_{number} (.A({source}), .Y(column_{number}));\n")
        lines.append(flop(f"u_ctrl.bist_result[{number}]$_DFFE_PP_ ", f"column_{number}", f"result_{number}"))
        lines.append(flop(f"u_apb.bist_fail_q[{number}]$_DFFE_PP_ ", f"result_{number}", f"register_{number}", "pclk"))
    lines.append("endmodule\n")
    return "".join(lines)


# a DEF of one level with chains of scan flops; each chain is a list of (flop, clock port), where
# ("u_slice0:c", None) stands for chain c of a hardened slice
def scan_def(chains, slices=()):
    components = []
    nets = []
    pins = ["    - clk + NET clk + DIRECTION INPUT + USE CLOCK ;\n",
            "    - pclk + NET pclk + DIRECTION INPUT + USE CLOCK ;\n"]
    for index, flops in enumerate(chains):
        pins.append(f"    - scan_in[{index}] + NET scan_in[{index}] + DIRECTION INPUT + USE SIGNAL ;\n")
        pins.append(f"    - scan_out[{index}] + NET scan_out[{index}] + DIRECTION OUTPUT + USE SIGNAL ;\n")
        net = f"scan_in[{index}]"
        connections = [f"( PIN scan_in[{index}] )"]
        for name, clock in flops:
            if name.startswith("u_slice"):
                instance, chain = name.split(":")
                nets.append(f"    - {net} {' '.join(connections)} ( {instance} scan_in[{chain}] ) + USE SIGNAL ;\n")
                net = f"{instance}_out_{chain}"
                connections = [f"( {instance} scan_out[{chain}] )"]
                continue
            components.append(f"    - {name} SDFHx1 + PLACED ( 0 0 ) N ;\n")
            nets.append(f"    - {net} {' '.join(connections)} ( {name} SI ) + USE SIGNAL ;\n")
            net = f"{name}_q"
            connections = [f"( {name} QN )"]
        nets.append(f"    - scan_out[{index}] {' '.join(connections)} ( PIN scan_out[{index}] ) + USE SIGNAL\n"
                    "      + ROUTED M2 ( 0 0 ) ( 10 * ) ;\n")
    for instance in slices:
        components.append(f"    - {instance} spmv_slice + FIXED ( 0 0 ) N ;\n")
    clocks = {}
    for flops in chains:
        for name, clock in flops:
            if not name.startswith("u_slice"):
                clocks.setdefault(clock, []).append(f"( {name} CLK )")
    for instance in slices:
        clocks.setdefault("clk", []).append(f"( {instance} clk )")
    for clock, loads in clocks.items():
        nets.append(f"    - {clock} ( PIN {clock} ) {' '.join(loads)} + USE CLOCK ;\n")
    return ("VERSION 5.8 ;\nDESIGN test ;\n"
            f"COMPONENTS {len(components)} ;\n{''.join(components)}END COMPONENTS\n"
            f"PINS {len(pins)} ;\n{''.join(pins)}END PINS\n"
            f"NETS {len(nets)} ;\n{''.join(nets)}END NETS\nEND DESIGN\n")


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "handoff", script), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


class HandoffMaps(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.lef = self.path("cells.lef", LEF)
        self.recorded = self.path("signoff.csv", "name,figure,value\nspmv_engine,bench_bist_cycles,2592\n")

    def path(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    def bist(self, slice_text, engine_text, recorded=None):
        return run("bist_map.py", "--lef", self.lef, "--slice-netlist", self.path("slice.v", slice_text),
                   "--engine-netlist", self.path("engine.v", engine_text), "--recorded", recorded or self.recorded,
                   "--output", os.path.join(self.folder.name, "bist_map.csv"))

    def scan(self, slice_chains, engine_chains=None):
        arguments = ["--lef", self.lef, "--slice-def", self.path("slice.def", scan_def(slice_chains)),
                     "--slice-map", os.path.join(self.folder.name, "slice_scan.csv")]
        if engine_chains is not None:
            arguments += ["--engine-def", self.path("engine.def", scan_def(engine_chains, ["u_slice0"])),
                          "--engine-map", os.path.join(self.folder.name, "engine_scan.csv")]
        return run("scan_map.py", *arguments)

    def assertFails(self, outcome, text):
        status, output = outcome
        self.assertNotEqual(status, 0, output)
        self.assertIn(text, output)

    def test_bist_map_of_a_whole_design(self):
        status, output = self.bist(slice_netlist(), engine_netlist())
        self.assertEqual(status, 0, output)
        self.assertIn("2584 cycles", output)
        with open(os.path.join(self.folder.name, "bist_map.csv")) as file:
            rows = list(csv.DictReader(file))
        self.assertEqual(len(rows), 40)
        self.assertEqual((rows[37]["instance"], rows[37]["register"], rows[37]["bit"]),
                         ("u_slice7.u_val1.g_sram.u_sram.u_macro", "BIST_FAIL1", "5"))

    def test_bist_map_from_a_sign_off_report(self):
        report = self.path("report.json", '{"verdict": "FAIL", "figures": {"bench_bist_cycles": 2592}}')
        status, output = run("bist_map.py", "--lef", self.lef, "--slice-netlist", self.path("slice.v", slice_netlist()),
                             "--engine-netlist", self.path("engine.v", engine_netlist()), "--report", report,
                             "--output", os.path.join(self.folder.name, "bist_map.csv"))
        self.assertEqual(status, 0, output)
        self.assertIn("+8 against the run", output)

    def test_bist_map_from_a_report_without_the_figure(self):
        report = self.path("report.json", '{"verdict": "PARTIAL", "figures": {}}')
        outcome = run("bist_map.py", "--lef", self.lef, "--slice-netlist", self.path("slice.v", slice_netlist()),
                      "--engine-netlist", self.path("engine.v", engine_netlist()), "--report", report,
                      "--output", os.path.join(self.folder.name, "bist_map.csv"))
        self.assertFails(outcome, "0 BIST cycle figures")

    def test_bist_map_with_a_collar_missing(self):
        self.assertFails(self.bist(slice_netlist(missing="val1"), engine_netlist()), "collar u_val1 is missing")

    def test_bist_map_with_fail_pins_crossed(self):
        self.assertFails(self.bist(slice_netlist(), engine_netlist(swap=(13, 14))), "fail bit 13 comes from u_slice2")

    def test_bist_map_with_a_bench_figure_far_off(self):
        recorded = self.path("far.csv", "name,figure,value\nspmv_engine,bench_bist_cycles,3100\n")
        self.assertFails(self.bist(slice_netlist(), engine_netlist(), recorded), "do not agree")

    def test_scan_map_of_both_levels(self):
        slice_chains = [[("a0", "clk"), ("a1", "clk")], [("b0", "clk")]]
        engine_chains = [[("u_slice0:0", None)], [("u_slice0:1", None)], [("t0", "clk"), ("t1", "clk")], [("p0", "pclk")]]
        status, output = self.scan(slice_chains, engine_chains)
        self.assertEqual(status, 0, output)
        with open(os.path.join(self.folder.name, "engine_scan.csv")) as file:
            rows = list(csv.DictReader(file))
        self.assertEqual([(r["length"], r["inverts"], r["clock"], r["lies_in"]) for r in rows],
                         [("2", "0", "clk", "u_slice0 chain 0"), ("1", "1", "clk", "u_slice0 chain 1"),
                          ("2", "0", "clk", "top"), ("1", "1", "pclk", "top")])

    def test_scan_map_with_a_chain_on_two_clocks(self):
        self.assertFails(self.scan([[("a0", "clk"), ("a1", "pclk")]]), "mixes clocks")

    def test_scan_map_with_a_chain_crossing_into_a_slice(self):
        self.assertFails(self.scan([[("a0", "clk")], [("b0", "clk")]], [[("t0", "clk"), ("u_slice0:0", None)], [("u_slice0:1", None)]]),
                         "enters u_slice0")

    def test_scan_map_with_a_broken_chain(self):
        text = scan_def([[("a0", "clk"), ("a1", "clk")]])
        text = re.sub(r"\( a1 SI \)", "", text)
        arguments = ["--lef", self.lef, "--slice-def", self.path("broken.def", text),
                     "--slice-map", os.path.join(self.folder.name, "broken.csv")]
        self.assertFails(run("scan_map.py", *arguments), "leads to 0 scan stages")


# the comparison of the hand-off constraints' own timing with the sign-off's figures
class HandoffTiming(unittest.TestCase):
    FIGURES = {"setup_slack_func_SS_ns": 0.017878, "hold_slack_func_SS_ns": 0.024310, "hold_slack_func_FF_ns": 0.011386}
    FASTER = {"setup_slack_func_SS_ns": -0.093122, "hold_slack_func_SS_ns": 0.024310, "hold_slack_func_FF_ns": 0.011386}

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def session(self, corner, text, grade="0p9ghz"):
        name = f"spmv_engine.{grade}.func.{corner}"
        with open(os.path.join(self.folder.name, f"{name}.tsv"), "w") as file:
            file.write("constraints\t%s.sdc\n%s" % (name, text))

    def report(self, name, figures):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as file:
            json.dump({"verdict": "OPEN", "figures": figures}, file)
        return path

    def compare(self, figures=None):
        report = self.report("report.json", self.FIGURES if figures is None else figures)
        return run("compare_timing.py", "--run", "spmv_engine", "0p9ghz", report, "--dir", self.folder.name,
                   "--modes", "func")

    def compare_grades(self, slower, faster):
        return run("compare_timing.py", "--run", "spmv_engine", "0p9ghz", self.report("slower.json", slower),
                   "--run", "spmv_engine", "1p0ghz", self.report("faster.json", faster), "--dir", self.folder.name,
                   "--modes", "func")

    def assertFails(self, outcome, text):
        status, output = outcome
        self.assertNotEqual(status, 0, output)
        self.assertIn("FAIL", output)
        self.assertIn(text, output)

    def test_within_a_picosecond(self):
        self.session("SS", "setup\t17.95\nhold\t24.3\ndone\n")
        self.session("FF", "hold\t11.0\ndone\n")
        status, output = self.compare()
        self.assertEqual(status, 0, output)
        self.assertIn("+0.07 ok", output)

    def test_setup_apart(self):
        self.session("SS", "setup\t-451.2\nhold\t24.3\ndone\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare(), "-469.08 FAIL")

    def test_session_missing(self):
        self.session("SS", "setup\t17.9\nhold\t24.3\ndone\n")
        self.assertFails(self.compare(), "no results in")

    def test_constraints_reading_the_sign_off_environment(self):
        self.session("SS", "setup\t17.9\nhold\t24.3\ndone\n")
        with open(os.path.join(self.folder.name, "spmv_engine.0p9ghz.func.FF.tsv"), "w") as file:
            file.write("refused\tspmv_engine.0p9ghz.func.FF.sdc matches 'at_mean_arrival'\n")
        self.assertFails(self.compare(), "refused")

    def test_session_stopped(self):
        self.session("SS", "setup\t17.9\nhold\t24.3\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare(), "stopped early")

    def test_both_grades(self):
        for grade, setup in (("0p9ghz", "17.95"), ("1p0ghz", "-93.05")):
            self.session("SS", f"setup\t{setup}\nhold\t24.3\ndone\n", grade)
            self.session("FF", "hold\t11.0\ndone\n", grade)
        status, output = self.compare_grades(self.FIGURES, self.FASTER)
        self.assertEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +setup SS +-93.0 +-93.1 +\+0.07 ok")

    def test_grades_crossed(self):
        for grade, setup in (("0p9ghz", "17.95"), ("1p0ghz", "-93.05")):
            self.session("SS", f"setup\t{setup}\nhold\t24.3\ndone\n", grade)
            self.session("FF", "hold\t11.0\ndone\n", grade)
        self.assertFails(self.compare_grades(self.FASTER, self.FIGURES), "+111.07 FAIL")

    def test_grade_without_sessions(self):
        self.session("SS", "setup\t17.95\nhold\t24.3\ndone\n")
        self.session("FF", "hold\t11.0\ndone\n")
        self.assertFails(self.compare_grades(self.FIGURES, self.FASTER), "spmv_engine.1p0ghz.func.SS.tsv")

    def test_figure_missing_from_the_report(self):
        self.session("SS", "setup\t17.9\nhold\t24.3\ndone\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare({"setup_slack_func_SS_ns": 0.017878}), "no figure hold_slack_func_FF_ns")

    def test_hold_at_the_slow_corner_apart(self):
        self.session("SS", "setup\t17.9\nhold\t41.8\ndone\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare(), "+17.49 FAIL")

    def test_hold_at_the_slow_corner_not_timed(self):
        self.session("SS", "setup\t17.9\ndone\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare(), "no hold slack in")

    def test_hold_at_the_slow_corner_missing_from_the_report(self):
        self.session("SS", "setup\t17.9\nhold\t24.3\ndone\n")
        self.session("FF", "hold\t11.4\ndone\n")
        self.assertFails(self.compare({"setup_slack_func_SS_ns": 0.017878, "hold_slack_func_FF_ns": 0.011386}),
                         "no figure hold_slack_func_SS_ns")


# the line on each level's sign-off run at each grade
class RunSummary(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.database = os.path.join(self.folder.name, "final.def")
        with open(self.database, "w") as file:
            file.write("VERSION 5.8 ;\nDESIGN spmv_slice ;\nEND DESIGN\n")

    def summary(self, report, grade, configuration):
        path = os.path.join(self.folder.name, "report.json")
        with open(path, "w") as file:
            json.dump(report, file)
        return run("run_summary.py", "--level", "spmv_slice", "--grade", grade, "--configuration", configuration,
                   "--report", path, "--database", self.database)

    def test_run_of_the_grade(self):
        status, output = self.summary({"name": "spmv_slice_1ghz", "verdict": "OPEN"}, "1p0ghz", "spmv_slice_1ghz")
        self.assertEqual(status, 0, output)
        self.assertIn("spmv_slice 1p0ghz: database", output)
        self.assertIn("of spmv_slice_1ghz, verdict OPEN", output)

    def test_run_of_the_other_grade(self):
        status, output = self.summary({"name": "spmv_slice_1ghz", "verdict": "PASS"}, "0p9ghz", "spmv_slice")
        self.assertNotEqual(status, 0, output)
        self.assertIn("is of spmv_slice_1ghz, not of spmv_slice", output)

    def test_report_without_a_verdict(self):
        status, output = self.summary({"name": "spmv_slice"}, "0p9ghz", "spmv_slice")
        self.assertNotEqual(status, 0, output)
        self.assertIn("cannot read the sign-off run of spmv_slice at 0p9ghz", output)



class SliceClockTable(unittest.TestCase):
    FIGURES = {"SS": "169.0 148.2 190.1 163.2 177.0", "TT": "131.7 112.6 151.6 123.1 141.4", "FF": "112.7 94.0 132.5 102.3 123.7"}

    def setUp(self):
        self.work = tempfile.TemporaryDirectory()

    def tearDown(self):
        self.work.cleanup()

    def trees(self, lines=None):
        paths = []
        for corner in ("SS", "TT", "FF"):
            path = os.path.join(self.work.name, f"spmv_slice_clock_{corner}.tcl")
            with open(path, "w") as file:
                file.write("# generated by flow/slice/views.tcl from 5272 registers of the routed slice\n")
                file.write((lines or {}).get(corner, f"dict set slice_tree {corner} {{{self.FIGURES[corner]}}}") + "\n")
            paths.append(path)
        return paths

    def table(self, paths):
        return subprocess.run([sys.executable, os.path.join(ROOT, "handoff", "slice_clock_table.py"), "--tree", *paths,
                               "--build", "a test build"], capture_output=True, text=True)

    def test_table_of_three_corners(self):
        result = self.table(self.trees())
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertIn("   * - SS\n     - 169.0\n", result.stdout)
        self.assertIn("5,272 registers", result.stdout)

    def test_corners_out_of_order(self):
        paths = self.trees()
        result = self.table([paths[1], paths[0], paths[2]])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("holds corner TT, not SS", result.stderr)

    def test_unparsed_line(self):
        result = self.table(self.trees({"FF": "dict set slice_tree FF {112.7 94.0}"}))
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stderr)

    def test_committed_table_is_the_generators(self):
        with open(os.path.join(ROOT, "doc", "slice_clock_tree.rst")) as file:
            self.assertTrue(file.readline().startswith(".. generated by handoff/slice_clock_table.py"))


if __name__ == "__main__":
    unittest.main()
