from handcheck import HandTestCase

from l0sel.ttc import BcidCounter, ttc_bcid


class BcidCounterTests(HandTestCase):
    def test_bc_reset_loads_zero_in_the_next_crossing(self):
        counter = BcidCounter()
        for _ in range(500):
            counter.step(False)
        seen = [counter.step(bc_reset) for bc_reset in (True, False, False)]
        self.assertEqual(seen, self.hand([500, 0, 1]))
        self.assertEqual((counter.bcr_seen, counter.bcr_errors), self.hand((True, 0)))

    def test_counter_wraps_after_3563(self):
        counter = BcidCounter()
        counter.step(True)
        values = [counter.step(False) for _ in range(3565)]
        self.assertEqual((values[3563], values[3564]), self.hand((3563, 0)))

    def test_bc_reset_on_3563_is_no_error(self):
        counter = BcidCounter()
        counter.step(True)
        for _ in range(3563):
            counter.step(False)
        counter.step(True)
        self.assertEqual((counter.bcr_count, counter.bcr_errors), self.hand((2, 0)))

    def test_misplaced_bc_reset_is_counted(self):
        counter = BcidCounter()
        counter.step(True)
        for _ in range(3000):
            counter.step(False)
        counter.step(True)
        self.assertEqual(counter.bcr_errors, self.hand(1))

    def test_preset(self):
        counter = BcidCounter(preset=100)
        counter.step(True)
        self.assertEqual(counter.step(False), self.hand(100))
        for _ in range(3562):
            counter.step(False)
        self.assertEqual(counter.bcid, self.hand(99))
        counter.step(True)
        self.assertEqual(counter.bcr_errors, self.hand(0))

    def test_core_reset_clears_bcr_seen(self):
        counter = BcidCounter()
        counter.step(True)
        counter.reset_core()
        self.assertEqual((counter.bcid, counter.bcr_seen), self.hand((0, False)))

    def test_ttc_bcid(self):
        self.assertEqual((ttc_bcid(0, 3563), ttc_bcid(1, 3563), ttc_bcid(3564, 7)), self.hand((3563, 0, 7)))
