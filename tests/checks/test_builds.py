import os
import re
import subprocess
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
WORK = os.path.join(ROOT, "build", "checks", "tests")


def make(target, **variables):
    command = ["make", "--no-print-directory", target, f"CHECKS_DIR={WORK}/{target}"]
    command += [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout


def write(name, text):
    os.makedirs(WORK, exist_ok=True)
    path = os.path.join(WORK, name)
    with open(path, "w") as file:
        file.write(text)
    return path


class Perturbed(unittest.TestCase):
    def assertFails(self, outcome, pattern):
        status, output = outcome
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, pattern)

    def test_flat_timing_with_added_uncertainty(self):
        constraints = write("uncertainty.sdc", "set_clock_uncertainty -setup 1500 [get_clocks clk]\n")
        self.assertFails(make("check-flat-timing", CHECK_GRADES="1000", CHECK_MODES="func", CHECK_EXTRA_SDC=constraints),
                         r"FAIL  1\.0 GHz setup func SS +WNS -\d+\.\d ps, TNS -\d+\.\d ps; layout tool WNS -")

    def test_flat_hold_with_added_uncertainty(self):
        constraints = write("hold_uncertainty.sdc", "set_clock_uncertainty -hold 500 [get_clocks clk]\n")
        outcome = make("check-flat-timing", CHECK_GRADES="1000", CHECK_MODES="func", CHECK_EXTRA_SDC=constraints)
        self.assertFails(outcome, r"FAIL  1\.0 GHz hold func SS +WNS -\d+\.\d ps, TNS -\d+\.\d ps; layout tool WNS -")
        self.assertFails(outcome, r"FAIL  1\.0 GHz hold func FF +WNS -\d+\.\d ps")

    def test_flat_timing_without_the_grade_runs(self):
        outcome = make("check-flat-timing", CHECK_GRADES="1111", CHECK_MODES="func", CHECK_PARASITICS=f"{WORK}/none")
        self.assertFails(outcome, r"FAIL  0\.9 GHz flat inputs +missing \S+/none/spmv_slice/parasitics/SS\.spef")

    def test_sram_paths_with_added_uncertainty(self):
        constraints = write("uncertainty.sdc", "set_clock_uncertainty -setup 250 [get_clocks clk]\n")
        self.assertFails(make("check-sram-paths", CHECK_GRADES="1000", CHECK_EXTRA_SDC=constraints),
                         r"FAIL  1\.0 GHz sram read paths -\d+\.\d ps at \S+/rd_out\[\d+\] .*; layout tool -\d+\.\d ps")

    def test_sram_paths_without_the_grade_runs(self):
        outcome = make("check-sram-paths", CHECK_GRADES="1111", CHECK_PARASITICS=f"{WORK}/none")
        self.assertFails(outcome, r"FAIL  0\.9 GHz sram read paths +missing \S+/none/spmv_slice/parasitics/SS\.spef")

    def test_view_agreement_with_a_relaxed_view(self):
        # the view sessions alone lose the setup uncertainty, so the views read every group better than flat
        constraints = write("no_uncertainty.sdc", "set_clock_uncertainty -setup 0 [get_clocks clk]\n")
        self.assertFails(make("check-view-agreement", CHECK_GRADES="1000", VIEW_EXTRA_SDC=constraints),
                         r"FAIL  1\.0 GHz views func SS setup +view at most \+\d+\.\d\d ps")

    def test_view_agreement_with_a_relaxed_hold_view(self):
        # the view sessions alone lose the hold uncertainty, so the views read every group's hold better than flat
        constraints = write("no_hold_uncertainty.sdc", "set_clock_uncertainty -hold 0 [get_clocks clk]\n")
        outcome = make("check-view-agreement", CHECK_GRADES="1000", VIEW_EXTRA_SDC=constraints)
        self.assertFails(outcome, r"FAIL  1\.0 GHz views func SS hold +view at most \+\d+\.\d\d ps")
        self.assertFails(outcome, r"FAIL  1\.0 GHz views func FF hold +view at most \+\d+\.\d\d ps")

    def test_scan_shift_with_wrong_lengths(self):
        lengths = write("lengths.hex", "178\n" * 126)
        self.assertFails(make("check-scan-shift", SCAN_LENGTHS=lengths), r"FAIL  scan shift top")

    def test_scan_chain_cut_in_the_routed_slice(self):
        with open(os.path.join(ROOT, "build", "flow", "spmv_slice", "final.def")) as file:
            text = file.read()
        start = text.index("\nNETS ")
        cut = re.compile(r"\( \S+ SI \)").search(text, start)
        self.assertIsNotNone(cut)
        layout = write("cut_chain.def", text[:cut.start()] + text[cut.end():])
        self.assertFails(make("check-routed-layout", CHECK_SLICE_DEF=layout), r"FAIL  scan chains slice")

    def test_four_state_with_an_unknown_register(self):
        self.assertFails(make("check-four-state", FOUR_STATE_PLUSARGS="+unknown_state"),
                         r"FAIL  four-state controls +\d+ clock edges checked, [1-9]\d* with an unknown")


if __name__ == "__main__":
    unittest.main()
