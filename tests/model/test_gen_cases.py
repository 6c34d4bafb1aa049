import contextlib
import io
import random
import sys
import tempfile
import unittest
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1]))

import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "cases"
GRADE = gen_cases.GRADES["1250"]


def row(offset, even_phase=100, odd_phase=200):
    return ("case", 0, 0, 0, 256, offset, even_phase, odd_phase)


def files_under(folder):
    return sorted(path.relative_to(folder) for path in folder.rglob("*") if path.is_file())


def hex_lines(path):
    return [int(line, 16) for line in path.read_text().split()]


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


class ClocksTest(unittest.TestCase):

    def test_release_figures(self):
        clocks = gen_cases.RELEASE
        self.assertEqual(clocks.words(gen_cases.DUMP_DELAY_CYCLES), 1017)
        self.assertEqual(clocks.words(gen_cases.READOUT_CYCLES), 200)
        self.assertEqual(clocks.arrival_gap_cycles, 186)
        self.assertEqual([clocks.nanoseconds(5000), clocks.nanoseconds(186)], [4445, 166])
        self.assertEqual(clocks.settled_words(25), 12)

    def test_grade_clocks(self):
        clocks = GRADE.clocks
        self.assertEqual((clocks.lane_ps, clocks.core_ps, clocks.apb_ps), (6667, 800, 10000))
        self.assertAlmostEqual(clocks.lane_ps / clocks.core_ps, 8.33, places=2)
        self.assertEqual(clocks.arrival_gap_cycles, 342)


class SettledResetTest(unittest.TestCase):

    def setUp(self):
        self.run = next(run for run in gen_cases.RUNS if run.settled_reset)
        self.lanes = gen_cases.build_lanes(self.run, random.Random(self.run.seed))

    def test_marker_on_the_ninth_edge_passes(self):
        for clocks in (gen_cases.RELEASE, GRADE.clocks):
            gen_cases.check_run(self.run, self.lanes, [], clocks)

    def test_marker_off_the_ninth_edge_fails(self):
        with self.assertRaises(SystemExit):
            gen_cases.check_run(self.run, self.lanes, [], gen_cases.Clocks(lane_ps=6000, core_ps=800))


class GeneratedCasesTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.TemporaryDirectory()
        cls.release = Path(cls.folder.name) / "release"
        cls.grade = Path(cls.folder.name) / "grade"
        with contextlib.redirect_stdout(io.StringIO()):
            gen_cases.write_cases(gen_cases.RUNS, gen_cases.RELEASE, cls.release)
            cls.grade_rows = gen_cases.write_cases(gen_cases.grade_runs(GRADE), GRADE.clocks, cls.grade)

    @classmethod
    def tearDownClass(cls):
        cls.folder.cleanup()

    def test_released_cases_unchanged(self):
        names = files_under(self.release)
        self.assertEqual(len({name.parts[0] for name in names}), len(gen_cases.RUNS) + 1)
        for name in names:
            self.assertEqual((self.release / name).read_bytes(), (CASES / name).read_bytes(), str(name))

    def test_grade_cases_are_current(self):
        committed = gen_cases.grade_folder("1250")
        self.assertEqual(files_under(self.grade), files_under(committed))
        for name in files_under(self.grade):
            self.assertEqual((self.grade / name).read_bytes(), (committed / name).read_bytes(), str(name))

    def test_grade_holds_every_offset_in_the_phase_orders(self):
        orders = {}
        for _, _, _, _, _, offset, even_phase, odd_phase in self.grade_rows:
            orders.setdefault(offset, set()).add(odd_phase > even_phase)
        self.assertLessEqual(set(range(-12, 13)), set(orders))
        for offset in (-12, 0, 12):
            self.assertEqual(orders[offset], {False, True}, f"offset {offset}")

    def test_grade_runs_at_its_clocks(self):
        for run in gen_cases.RUNS:
            release = hex_lines(self.release / run.name / "params.hex")
            grade = hex_lines(self.grade / run.name / "params.hex")
            self.assertEqual(grade[:3], [6667, 800, 10000])
            self.assertEqual(grade[3:], release[3:], run.name)

    def test_grade_pauses_follow_the_core_clock(self):
        events = hex_lines(self.grade / "pause" / "events.hex")
        self.assertEqual(events[0], 2)
        self.assertEqual([events[1], events[3]], [gen_cases.PAUSE, 4000])
        self.assertEqual([events[5], events[7]], [gen_cases.PAUSE, 274])

    def test_grade_keeps_the_released_streams(self):
        for run in gen_cases.RUNS:
            for name in [f"lane{lane}.hex" for lane in range(8)] + [f"frames{channel}.hex" for channel in range(4)]:
                changed = run.name == "regmap" and name in ("lane4.hex", "lane5.hex", "frames2.hex")
                same = (self.grade / run.name / name).read_bytes() == (self.release / run.name / name).read_bytes()
                self.assertEqual(same, not changed, f"{run.name}/{name}")


if __name__ == "__main__":
    unittest.main()
