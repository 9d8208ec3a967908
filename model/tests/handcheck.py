import os
import unittest

FLIP_VARIABLE = "L0SEL_FLIP"


def perturb(value):
    if isinstance(value, bool):
        return not value
    if isinstance(value, int):
        return value ^ 1
    if isinstance(value, float):
        return -abs(value) - 1.0
    if isinstance(value, str):
        return value + "?"
    if isinstance(value, tuple):
        return (perturb(value[0]),) + value[1:]
    if isinstance(value, list):
        return [perturb(value[0])] + value[1:]
    raise TypeError(f"cannot perturb {type(value).__name__}")


class HandTestCase(unittest.TestCase):
    """Expected values written from the specification go through hand().

    With L0SEL_FLIP set to a test's id, the first such value of that test is
    perturbed, and the test must then fail.
    """

    def hand(self, value):
        if os.environ.get(FLIP_VARIABLE) == self.id() and not getattr(self, "_flipped", False):
            self._flipped = True
            return perturb(value)
        return value
