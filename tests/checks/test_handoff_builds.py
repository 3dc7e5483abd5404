import os
import re
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
HANDOFF_DIR = os.environ.get("HANDOFF_DIR", os.path.join(ROOT, "build", "handoff"))
LEFS = os.environ.get("HANDOFF_LEFS", "").split()


def bist_map(slice_netlist, output):
    arguments = [sys.executable, os.path.join(ROOT, "handoff", "bist_map.py"), "--lef", *LEFS,
                 "--slice-netlist", slice_netlist,
                 "--engine-netlist", os.path.join(HANDOFF_DIR, "spmv_engine", "spmv_engine.v"),
                 "--recorded", os.path.join(ROOT, "runs", "signoff.csv"), "--output", output]
    result = subprocess.run(arguments, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# the handed-off netlists, once as built and once with the collar of xbuf1 taken out
class HandedOffNetlists(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.netlist = os.path.join(HANDOFF_DIR, "spmv_slice", "spmv_slice.v")
        self.assertTrue(LEFS, "HANDOFF_LEFS is not set")
        self.assertTrue(os.path.isfile(self.netlist), f"no hand-off netlist {self.netlist}; run make handoff")

    def test_as_built(self):
        status, output = bist_map(self.netlist, os.path.join(self.folder.name, "map.csv"))
        self.assertEqual(status, 0, output)

    def test_collar_taken_out(self):
        with open(self.netlist) as file:
            text = file.read()
        planted, count = re.subn(r"\n\s*\S+ \\u_xbuf1\.(fail|check|expected)\S* +\(.*?\);", "", text, flags=re.S)
        self.assertEqual(count, 3, "the collar's three flops were not found in the netlist")
        path = os.path.join(self.folder.name, "spmv_slice.v")
        with open(path, "w") as file:
            file.write(planted)
        status, output = bist_map(path, os.path.join(self.folder.name, "map.csv"))
        self.assertNotEqual(status, 0, output)
        self.assertIn("collar u_xbuf1 is missing", output)


def make(target, **variables):
    command = ["make", "--no-print-directory", target] + [f"{name}={value}" for name, value in variables.items()]
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT)
    return result.returncode, result.stdout + result.stderr


# the constraint generator on a layout without a clock tree and at a period of no grade, and the hand-off
# constraints' own timing with the core clock's reference pin taken out, with the grade read from the
# environment, and with the other grade's values
class HandedOffConstraints(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def generate(self, layout, **variables):
        flow = os.path.join(self.folder.name, "flow", "spmv_slice")
        os.makedirs(flow)
        os.symlink(os.path.join(ROOT, "build", "flow", "spmv_slice", layout), os.path.join(flow, "final.def"))
        handoff = os.path.join(self.folder.name, "handoff")
        target = os.path.join(handoff, "spmv_slice", "constraints", "spmv_slice.1p0ghz.func.SS.sdc")
        arguments = dict(HANDOFF_DIR=handoff, FLOW_DIR=os.path.join(self.folder.name, "flow"))
        arguments.update(variables)
        status, output = make(target, **arguments)
        return status, output, target

    def test_generator_on_a_placed_layout(self):
        self.assertTrue(os.path.isfile(os.path.join(ROOT, "build", "flow", "spmv_slice", "5_global_place.def")),
                        "no placed slice layout")
        status, output, target = self.generate("5_global_place.def")
        self.assertNotEqual(status, 0, output)
        self.assertIn("has no clock tree", output)
        self.assertFalse(os.path.exists(target))

    def test_generator_at_a_period_of_no_grade(self):
        self.assertTrue(os.path.isfile(os.path.join(ROOT, "build", "flow", "spmv_slice", "final.def")),
                        "no routed slice layout")
        status, output, target = self.generate("final.def", GRADE_PERIOD_1p0ghz=950)
        self.assertNotEqual(status, 0, output)
        self.assertIn("no speed grade has a core period of 950 ps", output)
        self.assertFalse(os.path.exists(target))

    # the engine's func constraints of a grade at SS and FF, changed by planted(grade, text), timed at 1p0ghz
    def check_planted(self, grade, planted):
        for corner in ("SS", "FF"):
            path = os.path.join(HANDOFF_DIR, "spmv_engine", "constraints", f"spmv_engine.{grade}.func.{corner}.sdc")
            self.assertTrue(os.path.isfile(path), f"no hand-off constraints {path}; run make handoff")
            with open(path) as file:
                text = planted(file.read())
            with open(os.path.join(self.folder.name, f"spmv_engine.1p0ghz.func.{corner}.sdc"), "w") as file:
                file.write(text)
        return make("check-handoff-constraints", HANDOFF_DIR=HANDOFF_DIR, HANDOFF_CHECK_LEVELS="spmv_engine",
                    HANDOFF_CHECK_GRADES="1p0ghz", HANDOFF_CHECK_MODES="func", HANDOFF_CHECK_SDC_DIR=self.folder.name,
                    HANDOFF_CHECK_DIR=os.path.join(self.folder.name, "timing"))

    def replace(self, text, pattern, replacement):
        planted, count = re.subn(pattern, replacement, text, flags=re.M)
        self.assertEqual(count, 1, f"'{pattern}' was not found once")
        return planted

    def test_constraints_without_the_core_reference(self):
        status, output = self.check_planted("1p0ghz", lambda text: self.replace(
            text, r"\[list -clock clk -reference_pin \[get_pins \{[^}]*\}\]\]", "[list -clock clk]"))
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +setup SS .* FAIL")

    def test_constraints_reading_the_grade_from_the_environment(self):
        status, output = self.check_planted("1p0ghz", lambda text: self.replace(
            text, r"^set core_period 1000$", "set core_period $::env(CORE_PERIOD_PS)"))
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +setup SS +FAIL refused .* matches '::env'")

    def test_constraints_of_the_other_grade(self):
        status, output = self.check_planted("0p9ghz", lambda text: text)
        self.assertNotEqual(status, 0, output)
        self.assertIn("does not state '# speed grade 1p0ghz: core period 1000 ps'", output)

    def test_constraints_of_the_other_grade_relabelled(self):
        status, output = self.check_planted("0p9ghz", lambda text: self.replace(
            text, r"^# speed grade 0p9ghz: core period 1111 ps$", "# speed grade 1p0ghz: core period 1000 ps"))
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +setup SS +\S+ +\S+ +\+\d+\.\d\d FAIL")

    def test_constraints_with_a_wider_hold_margin(self):
        status, output = self.check_planted("1p0ghz", lambda text: text + "set_clock_uncertainty -hold 200 [get_clocks clk]\n")
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +hold SS +\S+ +\S+ +-\d+\.\d\d FAIL")
        self.assertRegex(output, r"spmv_engine +1p0ghz +func +hold FF +\S+ +\S+ +-\d+\.\d\d FAIL")

if __name__ == "__main__":
    unittest.main()
