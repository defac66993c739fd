import os
import unittest

from model import window_table
from model.params import ParamSet, check, select_period, window_supports


class ParamsTest(unittest.TestCase):
    def test_window_support(self):
        expected = {48: {1, 2, 3, 4}, 56: {1, 2, 3, 4}, 64: {1, 2, 3, 4, 6, 8}, 96: {1, 2, 3, 4, 6, 8, 12}}
        for window, supported in expected.items():
            found = {f for f in (1, 2, 3, 4, 6, 8, 12, 16) if window_supports(window, f)}
            self.assertEqual(found, supported, window)

    def test_select_period(self):
        self.assertEqual([select_period(f) for f in (1, 2, 3, 4, 6, 8, 12)], [1, 1, 3, 1, 3, 2, 3])

    def test_rules(self):
        self.assertEqual(check(ParamSet()), [])
        self.assertEqual(check(ParamSet(f=3, e=3, k=32, m=6, offset=95)), [])
        self.assertTrue(check(ParamSet(f=3, e=1, k=32, m=6)))
        self.assertTrue(check(ParamSet(f=4, k=4)))
        self.assertTrue(check(ParamSet(offset=32)))
        self.assertTrue(check(ParamSet(f=12, e=3, k=8, m=24), window=64))
        self.assertEqual(check(ParamSet(f=12, e=3, k=8, m=24), window=96), [])
        self.assertTrue(check(ParamSet(f=4, k=24, e=1)))

    def test_table_is_current(self):
        path = os.path.join(os.path.dirname(window_table.__file__), "window_table.rst")
        with open(path) as handle:
            self.assertEqual(handle.read(), window_table.table())
