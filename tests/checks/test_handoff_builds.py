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


# the constraint generator on a layout without a clock tree, and the hand-off constraints' own timing
# with the core clock's reference pin taken out
class HandedOffConstraints(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)

    def test_generator_on_a_placed_layout(self):
        placed = os.path.join(ROOT, "build", "flow", "spmv_slice", "5_global_place.def")
        self.assertTrue(os.path.isfile(placed), f"no placed layout {placed}")
        flow = os.path.join(self.folder.name, "flow", "spmv_slice")
        os.makedirs(flow)
        os.symlink(placed, os.path.join(flow, "final.def"))
        handoff = os.path.join(self.folder.name, "handoff")
        target = os.path.join(handoff, "spmv_slice", "constraints", "spmv_slice.func.SS.sdc")
        status, output = make(target, HANDOFF_DIR=handoff, FLOW_DIR=os.path.join(self.folder.name, "flow"))
        self.assertNotEqual(status, 0, output)
        self.assertIn("has no clock tree", output)
        self.assertFalse(os.path.exists(target))

    def test_constraints_without_the_core_reference(self):
        for corner in ("SS", "FF"):
            name = f"spmv_engine.func.{corner}.sdc"
            path = os.path.join(HANDOFF_DIR, "spmv_engine", "constraints", name)
            self.assertTrue(os.path.isfile(path), f"no hand-off constraints {path}; run make handoff")
            with open(path) as file:
                text = file.read()
            planted, count = re.subn(r"\[list -clock clk -reference_pin \[get_pins \{[^}]*\}\]\]", "[list -clock clk]", text)
            self.assertEqual(count, 1, "the core clock's reference was not found")
            with open(os.path.join(self.folder.name, name), "w") as file:
                file.write(planted)
        status, output = make("check-handoff-constraints", HANDOFF_DIR=HANDOFF_DIR, HANDOFF_CHECK_LEVELS="spmv_engine",
                              HANDOFF_CHECK_MODES="func", HANDOFF_CHECK_SDC_DIR=self.folder.name,
                              HANDOFF_CHECK_DIR=os.path.join(self.folder.name, "timing"))
        self.assertNotEqual(status, 0, output)
        self.assertRegex(output, r"spmv_engine +func +setup SS .* FAIL")


if __name__ == "__main__":
    unittest.main()
