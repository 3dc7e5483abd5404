import json
import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))


def run(script, *arguments):
    result = subprocess.run([sys.executable, os.path.join(ROOT, "checks", script), *arguments],
                            capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


class ResultScripts(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def path(self, name, text):
        path = os.path.join(self.folder.name, name)
        with open(path, "w") as file:
            file.write(text)
        return path

    def assertFails(self, outcome, text):
        status, output = outcome
        self.assertNotEqual(status, 0, output)
        self.assertIn("FAIL", output)
        self.assertIn(text, output)

    def test_slvt_share_above_limit(self):
        netlist = self.path("top.v", "module spmv_engine (a);\n  input a;\n"
                            "  BUFx2_ASAP7_75t_SL u0 (.A(a));\n  BUFx2_ASAP7_75t_SL u1 (.A(a));\n"
                            "  BUFx2_ASAP7_75t_R u2 (.A(a));\n  FILLER_ASAP7_75t_R f0 ();\nendmodule\n")
        self.assertFails(run("vt_share.py", "--level", "spmv_engine", netlist), "66.7%")

    def test_slvt_share_missing_netlist(self):
        self.assertFails(run("vt_share.py", "--level", "spmv_slice", "build/none/final.v"), "missing")

    def ir_report(self, name, drop, period=1.0):
        return self.path(name, json.dumps({"figures": {"ir_drop_pct": drop, "period_clk_ns": period}, "not_run": []}))

    def ir_split(self, *levels, period="1000", margin="0.1"):
        arguments = []
        for level in levels:
            arguments += ["--level", *level]
        return run("ir_split.py", *arguments, "--total", "3.0", "--margin", margin, "--period", period)

    def test_ir_drop_over_share(self):
        slice_report = self.ir_report("slice.json", 0.6)
        top_report = self.ir_report("top.json", 1.5)
        self.assertFails(self.ir_split(("spmv_slice", slice_report, "signoff/spmv_slice_1ghz.limits.toml"),
                                       ("spmv_engine", top_report, "signoff/spmv_engine_1ghz.limits.toml")), "0.6000%")

    def test_ir_drop_under_margin(self):
        # inside the slice's share, but with less than 0.1 points in hand
        slice_report = self.ir_report("slice.json", 0.45)
        top_report = self.ir_report("top.json", 2.2)
        outcome = self.ir_split(("spmv_slice", slice_report, "signoff/spmv_slice_1ghz.limits.toml"),
                                ("spmv_engine", top_report, "signoff/spmv_engine_1ghz.limits.toml"))
        self.assertFails(outcome, "FAIL  1.0 GHz ir drop spmv_slice")
        self.assertIn("0.0500 points in hand", outcome[1])
        self.assertIn("PASS  1.0 GHz ir drop spmv_engine", outcome[1])

    def test_ir_drop_sum_over_total(self):
        slice_report = self.ir_report("slice.json", 0.35)
        top_report = self.ir_report("top.json", 2.7)
        self.assertFails(self.ir_split(("spmv_slice", slice_report, "0.5"), ("spmv_engine", top_report, "3.0")),
                         "3.0500%")

    def test_ir_drop_limits_without_share(self):
        report = self.ir_report("top.json", 1.0)
        limits = self.path("top.limits.toml", "kind = \"block\"\n[limits]\ncells = 100\n")
        self.assertFails(self.ir_split(("spmv_engine", report, limits)), "no ir_drop_pct")

    def test_ir_drop_not_run(self):
        report = self.path("top.json", json.dumps({"figures": {}, "not_run": ["ir"]}))
        self.assertFails(self.ir_split(("spmv_engine", report, "2.5")), "did not run")

    def test_ir_drop_of_the_other_grade(self):
        report = self.ir_report("top.json", 2.0, period=1.111)
        self.assertFails(self.ir_split(("spmv_engine", report, "2.5")), "not the grade's 1 ns")

    def test_ir_split_at_both_grades(self):
        # the make target judges each grade on its own runs, and names the grade in each line
        work = os.path.join(self.folder.name, "checks")
        reports = {"IR_SLICE_REPORT_1111": self.ir_report("slice.json", 0.22, 1.111),
                   "IR_TOP_REPORT_1111": self.ir_report("top.json", 2.3, 1.111),
                   "IR_SLICE_REPORT_1000": self.ir_report("slice_1ghz.json", 0.25),
                   "IR_TOP_REPORT_1000": self.ir_report("top_1ghz.json", 2.45)}
        result = subprocess.run(["make", "--no-print-directory", "check-ir-split", f"CHECKS_DIR={work}",
                                 *[f"{name}={path}" for name, path in reports.items()]],
                                capture_output=True, text=True, cwd=ROOT)
        self.assertFails((result.returncode, result.stdout), "FAIL  1.0 GHz ir drop spmv_engine")
        self.assertIn("PASS  0.9 GHz ir drop spmv_engine", result.stdout)
        self.assertIn("PASS  0.9 GHz ir drop sum", result.stdout)

    def ports(self, name, corner, slack, extra="", period="1000.0", hold="8.00"):
        # max paths at SS, min paths at both corners; slack is the corner's first side, hold the SS min side
        lines = f"session\tx\tfunc\t{corner}\ngrade\t{period}\t{period}\n"
        if corner == "SS":
            lines += f"slack\tu_slice0\tres_*\toutput\tmax\t{slack}\ta -> b\n"
            if hold is not None:
                lines += f"slack\tu_slice0\tres_*\toutput\tmin\t{hold}\ta -> b\n"
        else:
            lines += f"slack\tu_slice0\tres_*\toutput\tmin\t{slack}\ta -> b\n"
        return self.path(name, lines + extra + "done\n")

    def views(self, *sessions, period="1000"):
        arguments = []
        for session in sessions:
            arguments += ["--session", *session]
        return run("view_agreement.py", *arguments, "--period", period)

    def test_view_faster_than_flat(self):
        view = self.ports("view.tsv", "SS", "25.50")
        flat = self.ports("flat.tsv", "SS", "20.00")
        self.assertFails(self.views(("func", "SS", view, flat)), "FAIL  1.0 GHz views func SS")
        self.assertFails(self.views(("func", "SS", view, flat)), "+5.50 ps")

    def test_view_faster_than_flat_in_hold_at_the_slow_corner(self):
        view = self.ports("view.tsv", "SS", "20.00", hold="14.00")
        flat = self.ports("flat.tsv", "SS", "20.00", hold="9.00")
        outcome = self.views(("func", "SS", view, flat))
        self.assertFails(outcome, "FAIL  1.0 GHz views func SS hold")
        self.assertIn("PASS  1.0 GHz views func SS setup", outcome[1])

    def test_view_agreement_without_hold_at_the_slow_corner(self):
        view = self.ports("view.tsv", "SS", "20.00", hold=None)
        flat = self.ports("flat.tsv", "SS", "20.00", hold=None)
        self.assertFails(self.views(("func", "SS", view, flat)), "no port group timed for hold")

    def test_view_agreement_group_in_one_session(self):
        view = self.ports("view.tsv", "FF", "10.00", "slack\tu_slice4\tld_*\tinput\tmin\t12.00\ta -> b\n")
        flat = self.ports("flat.tsv", "FF", "11.00")
        self.assertFails(self.views(("func", "FF", view, flat)), "one session only")

    def test_view_agreement_session_stopped(self):
        view = self.path("view.tsv", "session\tview\tfunc\tSS\n")
        flat = self.ports("flat.tsv", "SS", "11.00")
        self.assertFails(self.views(("func", "SS", view, flat)), "stopped early")

    def test_view_agreement_session_of_the_other_grade(self):
        view = self.ports("view.tsv", "SS", "11.00", period="1111.0")
        flat = self.ports("flat.tsv", "SS", "11.00", period="1111.0")
        self.assertFails(self.views(("func", "SS", view, flat)), "timed at the 0.9 GHz grade, expected 1.0 GHz")

    def test_drc_windows_without_report(self):
        os.makedirs(os.path.join(self.folder.name, "run", "drc"))
        self.assertFails(run("drc_windows.py", os.path.join(self.folder.name, "run")), "report.json")

    def test_drc_windows_with_markers(self):
        folder = os.path.join(self.folder.name, "run")
        os.makedirs(os.path.join(folder, "drc"))
        self.path("run/report.json", json.dumps({"checks": {"drc": {"status": "fail", "figures": {
            "drc_violations": {"value": 3}}}}}))
        self.assertFails(run("drc_windows.py", folder), "no windows")

    def test_bist_cycles_above_bound(self):
        log = self.path("bist.log", "FIGURE bist_cycles 16001\nBENCH PASS\n")
        self.assertFails(run("bist_cycles.py", "--log", log), "16001")

    def test_bist_cycles_without_figure(self):
        log = self.path("bist.log", "BENCH PASS\n")
        self.assertFails(run("bist_cycles.py", "--log", log), "readable")

    COMMON = "netlist\tfinal.v\ngrade\t1000\t1000.0\nslices\t8\nspef_top\tfinal.spef\nspef_slices\t8\n"
    CLOCK = "clock_sinks\t10\ninsertion_max\t560.0\ta/CLK\ninsertion_min\t500.0\tb/CLK\n"
    HOLD = ("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t321.0\t46512\n"
            "reading\ttop\t320.5\t14000\nreading\tport\t322.0\t900\noutput_hold\t54.0\tm_axis_tdata[3]\t133\n")

    def flat_session(self, name, text, common=None):
        self.path(name, (self.COMMON if common is None else common) + text + "done\n")

    def flat(self, setup=("1.0", "1.0"), hold=("3.0", "3.0"), slow_hold=("4.0", "4.0"), clock=CLOCK,
             hold_lines=(HOLD, HOLD), slow_hold_lines=None, period="1000"):
        # one OpenSTA and one layout tool session per corner, in func mode; hold is timed at both corners
        slow_hold_lines = hold_lines if slow_hold_lines is None else slow_hold_lines
        for timer, setup_wns, hold_wns, slow_hold_wns, lines, slow_lines in zip(
                ("sta", "layout"), setup, hold, slow_hold, hold_lines, slow_hold_lines):
            slow = f"setup_wns\t{setup_wns}\nsetup_tns\t0.0\n"
            if slow_hold_wns is not None:
                slow += f"hold_wns\t{slow_hold_wns}\nhold_tns\t0.0\n"
            self.flat_session(f"func_SS.{timer}.tsv", slow + slow_lines + clock)
            self.flat_session(f"func_FF.{timer}.tsv", f"hold_wns\t{hold_wns}\nhold_tns\t0.0\n" + lines)
        return run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func", "--period", period)

    def test_flat_timing_negative_slack(self):
        self.assertFails(self.flat(setup=("-12.5", "-20.0")), "FAIL  1.0 GHz setup func SS")
        self.assertFails(self.flat(setup=("-12.5", "-20.0")), "WNS -12.5 ps")

    def test_flat_hold_at_the_slow_corner(self):
        # hold that the fast corner meets and the slow corner misses, as long unshared clock branches give
        outcome = self.flat(hold=("8.0", "8.0"), slow_hold=("-2.5", "-3.0"))
        self.assertFails(outcome, "FAIL  1.0 GHz hold func SS")
        self.assertIn("WNS -2.5 ps", outcome[1])
        self.assertIn("PASS  1.0 GHz hold func FF", outcome[1])

    def test_flat_hold_not_timed_at_the_slow_corner(self):
        self.assertFails(self.flat(slow_hold=(None, "4.0")), "no hold_wns in")

    def test_flat_timing_decided_by_opensta(self):
        # the layout tool's slower reading is reported beside OpenSTA's, which decides
        status, output = self.flat(setup=("4.0", "-14.6"))
        self.assertEqual(status, 0, output)
        self.assertIn("PASS  1.0 GHz setup func SS", output)
        self.assertIn("layout tool WNS -14.6 ps", output)

    def test_flat_timing_without_the_layout_reading(self):
        self.flat()
        os.remove(os.path.join(self.folder.name, "func_FF.layout.tsv"))
        outcome = run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func", "--period", "1000")
        self.assertFails(outcome, "FAIL  1.0 GHz hold func FF")
        self.assertIn("layout tool: no results in", outcome[1])

    def test_flat_timing_of_the_other_grade(self):
        self.assertFails(self.flat(period="1111"), "was timed at the 1.0 GHz grade, expected 0.9 GHz")
        self.assertFails(self.flat(period="1111"), "FAIL  0.9 GHz setup func SS")

    def test_flat_timing_with_constraints_that_ignore_the_grade(self):
        self.flat_session("func_SS.sta.tsv", "setup_wns\t1.0\nsetup_tns\t0.0\n" + self.CLOCK,
                          common=self.COMMON.replace("grade\t1000\t1000.0", "grade\t1000\t1111.0"))
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func", "--period", "1000"),
                         "clk period 1111 ps")

    def test_flat_timing_session_stopped(self):
        self.path("func_SS.sta.tsv", "netlist\tfinal.v\nslices\t8\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func", "--period", "1000"),
                         "stopped early")

    def test_flat_timing_unreadable_line(self):
        self.path("func_SS.sta.tsv", "netlist\tfinal.v\n\tstray\ndone\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func", "--period", "1000"),
                         "empty line")

    def test_clock_skew_over_limit(self):
        clock = "clock_sinks\t10\ninsertion_max\t590.0\ta/CLK\ninsertion_min\t480.0\tb/CLK\n"
        self.assertFails(self.flat(clock=clock), "110.0 ps")

    def test_stream_hold_under_the_all_register_reading(self):
        # the flat mean lies 57 ps after the top's reference pin, which leaves -3 ps
        lines = ("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t377.0\t46512\n"
                 "reading\ttop\t320.5\t14000\nreading\tport\t322.0\t900\noutput_hold\t54.0\tm_axis_tdata[3]\t133\n")
        outcome = self.flat(hold_lines=(lines, lines))
        self.assertFails(outcome, "1.0 GHz stream hold func FF all")
        self.assertIn("-3.0 ps at m_axis_tdata[3]", outcome[1])
        self.assertIn("PASS  1.0 GHz stream hold func FF top", outcome[1])

    def test_stream_hold_at_the_slow_corner(self):
        lines = ("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t321.0\t46512\n"
                 "reading\ttop\t320.5\t14000\nreading\tport\t322.0\t900\noutput_hold\t4.0\tm_axis_tdata[3]\t133\n")
        outcome = self.flat(slow_hold_lines=(lines, lines))
        self.assertFails(outcome, "1.0 GHz stream hold func SS port")
        self.assertIn("PASS  1.0 GHz stream hold func FF port", outcome[1])

    def test_stream_hold_not_read_at_the_slow_corner(self):
        self.assertFails(self.flat(slow_hold_lines=("", self.HOLD)), "FAIL  1.0 GHz stream hold func SS")

    def test_stream_hold_without_a_reading(self):
        lines = ("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t321.0\t46512\n"
                 "output_hold\t54.0\tm_axis_tdata[3]\t133\n")
        self.assertFails(self.flat(hold_lines=(lines, self.HOLD)), "no mean over the port registers")

    def test_stream_hold_with_unclocked_registers(self):
        lines = ("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t2692\n"
                 "reading\tall\t321.0\t43820\nreading\ttop\t320.5\t4336\n"
                 "reading\tport\t322.0\t609\noutput_hold\t54.0\tm_axis_tdata[3]\t133\n")
        self.assertFails(self.flat(hold_lines=(lines, self.HOLD)), "2692 clk registers without a clock arrival")

    def test_stream_hold_without_the_reference_pin(self):
        lines = "output_hold\t54.0\tm_axis_tdata[3]\t133\n"
        self.assertFails(self.flat(hold_lines=(lines, lines)), "no clk reference pin")

    def sram_session(self, timer, slack, period="1000"):
        lines = f"grade\t{period}\t{period}.0\nmacros\t5\n"
        for name in ("desc", "val0", "val1", "xbuf0", "xbuf1"):
            lines += (f"address\tu_{name}\t300.0\tu_{name}/addr_in[0]\n"
                      f"data\tu_{name}\t{slack}\tu_{name}/rd_out[0]\tu_{name}.fail/D\n"
                      f"capture\tu_{name}\t400.0\tu_window.line[0]/D\n")
        self.path(f"func_SS.{timer}.tsv", lines + "done\n")

    def sram(self, slack, layout_slack=None, period="1000", grade="1000"):
        # one OpenSTA and one layout tool session, timed at the grade that the check asks for
        self.sram_session("sta", slack, grade)
        self.sram_session("layout", slack if layout_slack is None else layout_slack, grade)
        return run("timing_results.py", "sram", "--dir", self.folder.name, "--period", period)

    def test_sram_slack_under_margin(self):
        self.assertFails(self.sram("59.0"), "FAIL  1.0 GHz sram read paths")
        self.assertFails(self.sram("59.0"), "59.0 ps at u_desc/rd_out[0] to u_desc.fail/D")

    def test_sram_decided_by_opensta(self):
        status, output = self.sram("61.0", layout_slack="55.0")
        self.assertEqual(status, 0, output)
        self.assertIn("PASS  1.0 GHz sram read paths 61.0 ps", output)
        self.assertIn("layout tool 55.0 ps", output)

    def test_sram_without_the_layout_reading(self):
        self.sram("120.0")
        os.remove(os.path.join(self.folder.name, "func_SS.layout.tsv"))
        outcome = run("timing_results.py", "sram", "--dir", self.folder.name, "--period", "1000")
        self.assertFails(outcome, "FAIL  1.0 GHz sram read paths")
        self.assertIn("layout tool: no results in", outcome[1])

    def test_sram_session_of_the_other_grade(self):
        self.assertFails(self.sram("120.0", period="1111"), "timed at the 1.0 GHz grade")

    def test_sram_macro_without_slack(self):
        self.sram("120.0")
        self.path("func_SS.sta.tsv", "grade\t1000\t1000.0\nmacros\t5\n" + "data\tu_val0\t\t\n" * 5
                  + "address\tu_val0\t300.0\tu_val0/addr_in[0]\n" * 5 + "done\n")
        self.assertFails(run("timing_results.py", "sram", "--dir", self.folder.name, "--period", "1000"),
                         "no data slack of u_val0")

    def test_layout_line_unreadable(self):
        layout = self.path("final.def", "")
        report = self.path("floorplan.txt", "PASS  utilization            53.0%\nsomething else\n")
        self.assertFails(run("layout_targets.py", "--level", "slice", layout, report, "utilization"), "cannot read")

    def test_layout_line_missing(self):
        layout = self.path("final.def", "")
        report = self.path("floorplan.txt", "PASS  utilization            53.0% (routed limit 54%)\n")
        self.assertFails(run("layout_targets.py", "--level", "slice", layout, report, "utilization,scan chains"),
                         "no 'scan chains' line")

    def test_four_state_unknown_output(self):
        log = self.path("run.log", "FOUR STATE FAIL 600 clock edges checked, 3 with an unknown control output\n")
        self.assertFails(run("four_state.py", "--log", log, "--status", "1"), "3 with an unknown")

    def test_scan_shift_broken_chain(self):
        work = self.folder.name
        self.path("slice_chains.txt", "".join(f"{index}\n" for index in range(112)))
        text = "".join(f"CHAIN {index} PASS length 376\n" for index in range(126) if index != 5)
        log = self.path("shift.log", text + "CHAIN 5 FAIL length 376, 90 of 90 bits wrong\nSCAN SHIFT FAIL 126 chains\n")
        self.assertFails(run("scan_shift.py", "judge", "--work", work, "--log", log, "--status", "0"), "scan_in[5]")


if __name__ == "__main__":
    unittest.main()
