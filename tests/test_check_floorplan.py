"""The floorplan check fails on placed designs that break its rules."""

import os
import re
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(__file__), "..", "scripts", "check_floorplan.py")


def run_check(def_text, **settings):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "placed.def")
        with open(path, "w") as handle:
            handle.write(def_text)
        environment = dict(os.environ, **settings)
        result = subprocess.run([sys.executable, SCRIPT, path, "--lef", *os.environ["LEFS"].split()],
                                env=environment, capture_output=True, text=True)
    return result.returncode, set(line for line in result.stdout.splitlines() if line.startswith("FAIL"))


class BadInputs(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with open(os.environ["PLACED_DEF"]) as handle:
            cls.placed = handle.read()
        cls.code, cls.failures = run_check(cls.placed)

    def assert_new_failure(self, def_text, pattern, **settings):
        code, failures = run_check(def_text, **settings)
        added = failures - self.failures
        self.assertEqual(code, 1)
        self.assertTrue(any(re.search(pattern, line) for line in added), f"no new failure like {pattern}: {added}")

    def test_rotated_macro(self):
        # The first SRAM of lane 0 turned upside down
        text = re.sub(r"(- \S*lane\\\[0\\\]\S* fakeram_256x64 [^;]*?\) )N ;", r"\1S ;", self.placed, count=1)
        self.assertTrue(text != self.placed, "no SRAM of lane 0 found")
        self.assert_new_failure(text, r"lane 0 orientations")

    def test_pin_on_wrong_edge(self):
        # The bitstream's valid pin moved to the south edge
        text = re.sub(r"(- s_axis_tvalid .*?\+ (?:FIXED|PLACED) \( )\d+ \d+", r"\g<1>60000 100", self.placed, count=1,
                      flags=re.S)
        self.assertTrue(text != self.placed, "no s_axis_tvalid pin found")
        self.assert_new_failure(text, r"s_axis_tvalid .* not on the west edge")

    def test_routing_above_limit(self):
        self.assert_new_failure(self.placed, r"signals may route up to M9", MAX_ROUTING_LAYER="M9")


if __name__ == "__main__":
    unittest.main()
