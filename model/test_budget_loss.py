# Budget loss comparison tests

import os
import subprocess
import sys
import tempfile
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from budget_loss import (  # noqa: E402
    SPECIFICATION,
    PlaneRecord,
    record_problems,
    workload_records,
)
from photon_model import Segment  # noqa: E402

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "budget_loss.py")


class ComparisonTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        print("coding the workload at 0.2 photons per pixel", file=sys.stderr)
        cls.records = workload_records(0.2, 2026)

    def first(self, mode):
        return next(record for record in self.records if record.mode == mode)

    def test_workload_compares(self):
        problems = [problem for record in self.records for problem in record_problems(record)]
        self.assertEqual(problems, [])
        self.assertEqual({record.mode for record in self.records}, {"whole", "cut", "raw"})

    def test_unbounded_longer_than_channel(self):
        whole = self.first("whole")
        bad = PlaneRecord(whole.stripe, whole.plane, whole.segment, whole.unbounded + b"\x00")
        self.assertGreater(bad.unbounded_bytes, bad.channel_bytes)
        problems = record_problems(bad)
        self.assertEqual(len(problems), 1)
        self.assertIn("unbounded coder gives", problems[0])

    def test_raw_segment_with_codeword(self):
        raw = self.first("raw")
        segment = Segment(b"\x12", 0, False, raw.segment.data)
        problems = record_problems(PlaneRecord(raw.stripe, raw.plane, segment, raw.unbounded))
        self.assertTrue(any("exceed the segment" in problem for problem in problems))
        self.assertTrue(any("sent raw with a codeword" in problem for problem in problems))

    def test_cut_codeword_of_another_plane(self):
        cut = self.first("cut")
        other = self.first("whole").unbounded
        bad = PlaneRecord(cut.stripe, cut.plane, cut.segment, other)
        self.assertIn("does not begin as the unbounded one", " ".join(record_problems(bad)))


class DocumentedTableTest(unittest.TestCase):
    def run_check(self, text):
        with tempfile.TemporaryDirectory() as directory:
            path = os.path.join(directory, "specification.rst")
            with open(path, "w", encoding="utf-8") as handle:
                handle.write(text)
            return subprocess.run([sys.executable, SCRIPT, "--check", "--specification", path],
                                  capture_output=True, text=True)

    def test_changed_figure_fails(self):
        with open(SPECIFICATION, encoding="utf-8") as handle:
            text = handle.read()
        good = self.run_check(text)
        self.assertEqual(good.returncode, 0, good.stdout)
        print("changing the unbounded bytes of plane 0 at 0.3 photons per pixel", file=sys.stderr)
        changed = text.replace("     - 3,381\n", "     - 4,096\n", 1)
        self.assertNotEqual(changed, text)
        bad = self.run_check(changed)
        self.assertEqual(bad.returncode, 1)
        self.assertIn("specification has ('0.3', '0', 4096, 4096, '21.1')", bad.stdout)

    def test_missing_section_fails(self):
        bad = self.run_check("Specification\n=============\n\nNothing here.\n")
        self.assertEqual(bad.returncode, 1)
        self.assertIn("no section Known limitations", bad.stdout)


if __name__ == "__main__":
    unittest.main()
