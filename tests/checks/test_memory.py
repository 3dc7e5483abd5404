import os
import subprocess
import sys
import tempfile
import time
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
SLOT = os.path.join(ROOT, "flow", "common", "memory_slot.py")


class MemorySlots(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.addCleanup(self.folder.cleanup)
        self.state = os.path.join(self.folder.name, "slots")

    def slot(self, size, *command, name="session"):
        return [sys.executable, SLOT, "--budget", "44", "--state", self.state, "--poll", "0.1", "--name", name,
                str(size), "--", *command]

    def wait_for(self, name):
        deadline = time.time() + 20
        while time.time() < deadline:
            if os.path.exists(self.state):
                with open(self.state) as state:
                    if any(line.split()[3:5] == ["running", name] for line in state if len(line.split()) >= 5):
                        return
            time.sleep(0.05)
        self.fail(f"{name} never held its share")

    def test_share_above_budget(self):
        marker = os.path.join(self.folder.name, "ran")
        started = time.time()
        result = subprocess.run(self.slot(45, "touch", marker, name="spmv_engine"),
                                capture_output=True, text=True, timeout=30)
        self.assertEqual(result.returncode, 2, result.stderr)
        self.assertIn("spmv_engine asks for 45 GiB", result.stderr)
        self.assertFalse(os.path.exists(marker))
        self.assertLess(time.time() - started, 10)

    def test_shares_that_do_not_fit_together(self):
        log = os.path.join(self.folder.name, "order")
        first = subprocess.Popen(self.slot(30, "sh", "-c", f"echo first >> {log}; sleep 3; echo first done >> {log}",
                                           name="first"))
        self.wait_for("first")
        second = subprocess.run(self.slot(20, "sh", "-c", f"echo second >> {log}"), capture_output=True, text=True,
                                timeout=30)
        first.wait(timeout=30)
        self.assertEqual(second.returncode, 0, second.stderr)
        self.assertIn("waits for 20 GiB, 30 of 44 GiB held", second.stderr)
        with open(log) as order:
            self.assertEqual(order.read().split("\n")[:3], ["first", "first done", "second"])

    def test_share_of_a_killed_session(self):
        holder = subprocess.Popen(self.slot(40, "sleep", "2", name="holder"))
        self.wait_for("holder")
        holder.kill()
        holder.wait()
        result = subprocess.run(self.slot(40, "true"), capture_output=True, text=True, timeout=10)
        self.assertEqual(result.returncode, 0, result.stderr)


if __name__ == "__main__":
    unittest.main()
