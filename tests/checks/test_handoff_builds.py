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


if __name__ == "__main__":
    unittest.main()
