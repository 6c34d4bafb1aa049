import sys
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402


def row(offset, even_phase=100, odd_phase=200):
    return ("case", 0, 0, 0, 256, offset, even_phase, odd_phase)


class OffsetScheduleTest(unittest.TestCase):

    def setUp(self):
        self.rows = [row(offset) for offset in range(-12, 13)]
        self.rows += [row(offset, 200, 100) for offset in (-12, 0, 12)]

    def test_full_schedule_passes(self):
        gen_cases.check_offsets(self.rows)

    def test_missing_offset_fails(self):
        rows = [entry for entry in self.rows if entry[5] != 8]
        with self.assertRaises(SystemExit):
            gen_cases.check_offsets(rows)

    def test_end_of_range_in_one_phase_order_fails(self):
        rows = [entry for entry in self.rows if not (entry[5] == 12 and entry[6] > entry[7])]
        with self.assertRaises(SystemExit):
            gen_cases.check_offsets(rows)

    def test_lane_phases_match_the_testbench(self):
        # the testbench's generator, built on its own in the simulator, gives these for seed 4101
        phases = gen_cases.lane_phases_ps(4101)
        self.assertEqual(phases[:2], [5158, 1491])


if __name__ == "__main__":
    unittest.main()
