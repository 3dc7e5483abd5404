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

    def test_ir_drop_over_share(self):
        slice_report = self.path("slice.json", json.dumps({"figures": {"ir_drop_pct": 0.6}, "not_run": []}))
        top_report = self.path("top.json", json.dumps({"figures": {"ir_drop_pct": 1.5}, "not_run": []}))
        self.assertFails(run("ir_split.py", "--level", "spmv_slice", slice_report, "signoff/spmv_slice.limits.toml",
                             "--level", "spmv_engine", top_report, "signoff/spmv_engine.limits.toml", "--total", "3.0"),
                         "0.6000%")

    def test_ir_drop_sum_over_total(self):
        slice_report = self.path("slice.json", json.dumps({"figures": {"ir_drop_pct": 0.45}, "not_run": []}))
        top_report = self.path("top.json", json.dumps({"figures": {"ir_drop_pct": 2.6}, "not_run": []}))
        self.assertFails(run("ir_split.py", "--level", "spmv_slice", slice_report, "0.5", "--level", "spmv_engine",
                             top_report, "3.0", "--total", "3.0"), "3.0500%")

    def test_ir_drop_limits_without_share(self):
        report = self.path("top.json", json.dumps({"figures": {"ir_drop_pct": 1.0}, "not_run": []}))
        limits = self.path("top.limits.toml", "kind = \"block\"\n[limits]\ncells = 100\n")
        self.assertFails(run("ir_split.py", "--level", "spmv_engine", report, limits, "--total", "3.0"), "no ir_drop_pct")

    def test_ir_drop_not_run(self):
        report = self.path("top.json", json.dumps({"figures": {}, "not_run": ["ir"]}))
        self.assertFails(run("ir_split.py", "--level", "spmv_engine", report, "2.0", "--total", "3.0"), "did not run")

    def ports(self, name, corner, slack, extra=""):
        return self.path(name, f"session\tx\tfunc\t{corner}\nslack\tu_slice0\tres_*\toutput\t{slack}\ta -> b\n{extra}done\n")

    def test_view_faster_than_flat(self):
        view = self.ports("view.tsv", "SS", "25.50")
        flat = self.ports("flat.tsv", "SS", "20.00")
        self.assertFails(run("view_agreement.py", "--session", "func", "SS", view, flat), "+5.50 ps")

    def test_view_agreement_group_in_one_session(self):
        view = self.ports("view.tsv", "FF", "10.00", "slack\tu_slice4\tld_*\tinput\t12.00\ta -> b\n")
        flat = self.ports("flat.tsv", "FF", "11.00")
        self.assertFails(run("view_agreement.py", "--session", "func", "FF", view, flat), "one session only")

    def test_view_agreement_session_stopped(self):
        view = self.path("view.tsv", "session\tview\tfunc\tSS\n")
        flat = self.ports("flat.tsv", "SS", "11.00")
        self.assertFails(run("view_agreement.py", "--session", "func", "SS", view, flat), "stopped early")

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

    def test_flat_timing_negative_slack(self):
        folder = self.folder.name
        common = "netlist\tfinal.v\nslices\t8\nspef_top\tfinal.spef\nspef_slices\t8\n"
        self.path("func_SS.tsv", common + "setup_wns\t-12.5\nsetup_tns\t-40.0\nclock_sinks\t10\n"
                  "insertion_max\t560.0\ta/CLK\ninsertion_min\t500.0\tb/CLK\ndone\n")
        self.path("func_FF.tsv", common + "hold_wns\t3.0\nhold_tns\t0.0\ndone\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", folder, "--modes", "func"), "WNS -12.5 ps")

    def test_flat_timing_session_stopped(self):
        self.path("func_SS.tsv", "netlist\tfinal.v\nslices\t8\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func"),
                         "stopped early")

    def test_flat_timing_unreadable_line(self):
        self.path("func_SS.tsv", "netlist\tfinal.v\n\tstray\ndone\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func"), "empty line")

    def test_clock_skew_over_limit(self):
        common = "netlist\tfinal.v\nslices\t8\nspef_top\tfinal.spef\nspef_slices\t8\n"
        self.path("func_SS.tsv", common + "setup_wns\t1.0\nsetup_tns\t0.0\nclock_sinks\t10\n"
                  "insertion_max\t590.0\ta/CLK\ninsertion_min\t480.0\tb/CLK\ndone\n")
        self.path("func_FF.tsv", common + "hold_wns\t3.0\nhold_tns\t0.0\ndone\n")
        self.assertFails(run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func"),
                         "110.0 ps")

    def stream_hold(self, hold_lines):
        common = "netlist\tfinal.v\nslices\t8\nspef_top\tfinal.spef\nspef_slices\t8\n"
        self.path("func_SS.tsv", common + "setup_wns\t1.0\nsetup_tns\t0.0\nclock_sinks\t10\n"
                  "insertion_max\t560.0\ta/CLK\ninsertion_min\t500.0\tb/CLK\ndone\n")
        self.path("func_FF.tsv", common + "hold_wns\t3.0\nhold_tns\t0.0\n" + hold_lines + "done\n")
        return run("timing_results.py", "flat", "--dir", self.folder.name, "--modes", "func")

    def test_stream_hold_under_the_all_register_reading(self):
        # the flat mean lies 57 ps after the top's reference pin, which leaves -3 ps
        outcome = self.stream_hold("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t377.0\t46512\n"
                                   "reading\ttop\t320.5\t14000\nreading\tport\t322.0\t900\n"
                                   "output_hold\t54.0\tm_axis_tdata[3]\t133\n")
        self.assertFails(outcome, "stream hold func all")
        self.assertIn("-3.0 ps at m_axis_tdata[3]", outcome[1])
        self.assertIn("PASS  stream hold func top", outcome[1])

    def test_stream_hold_without_a_reading(self):
        outcome = self.stream_hold("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t0\nreading\tall\t321.0\t46512\n"
                                   "output_hold\t54.0\tm_axis_tdata[3]\t133\n")
        self.assertFails(outcome, "no mean over the port registers")

    def test_stream_hold_with_unclocked_registers(self):
        outcome = self.stream_hold("reference\tu_collect.q/CLK\t320.0\nunclocked_registers\t2692\n"
                                   "reading\tall\t321.0\t43820\nreading\ttop\t320.5\t4336\n"
                                   "reading\tport\t322.0\t609\noutput_hold\t54.0\tm_axis_tdata[3]\t133\n")
        self.assertFails(outcome, "2692 clk registers without a clock arrival")

    def test_stream_hold_without_the_reference_pin(self):
        self.assertFails(self.stream_hold("output_hold\t54.0\tm_axis_tdata[3]\t133\n"), "no clk reference pin")

    def test_sram_slack_under_margin(self):
        lines = "macros\t5\n"
        for name in ("desc", "val0", "val1", "xbuf0", "xbuf1"):
            lines += f"address\tu_{name}\t300.0\tu_{name}/addr_in[0]\ndata\tu_{name}\t59.0\tu_{name}/rd_out[0]\n"
        results = self.path("sram.tsv", lines + "done\n")
        self.assertFails(run("timing_results.py", "sram", "--results", results), "59.0 ps")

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
