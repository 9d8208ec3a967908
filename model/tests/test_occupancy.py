import numpy as np

from handcheck import HandTestCase

from l0sel.occupancy import chain_figures, poisson_interval, simulate, stationary_gth, transition_matrix


class ChainTests(HandTestCase):
    def test_one_place_two_crossings(self):
        # Every accepted event blocks the next crossing: loss per accept is p / (1 + p).
        figures = chain_figures(1, accept_rate=0.5, crossing_rate=1.0, service=2)
        self.assertAlmostEqual(figures["loss_per_accept"], self.hand(1.0 / 3.0), places=12)

    def test_gth_matches_a_linear_solve(self):
        _, matrix = transition_matrix(4, 0.1, service=5)
        size = matrix.shape[0]
        system = np.vstack([(matrix.T - np.eye(size))[:-1], np.ones(size)])
        direct = np.linalg.solve(system, np.r_[np.zeros(size - 1), 1.0])
        self.assertEqual(float(np.max(np.abs(stationary_gth(matrix) - direct))) < 1e-12, self.hand(True))

    def test_monte_carlo_agrees_on_a_small_queue(self):
        figures = chain_figures(2, accept_rate=0.3, crossing_rate=1.0, service=3)
        result = simulate(2, 200_000, seed=7, p=0.3, service=3, window=512)
        measured = result["losses"] / result["accepts"]
        spread = (figures["loss_per_accept"] / result["accepts"]) ** 0.5
        self.assertEqual(abs(measured - figures["loss_per_accept"]) < 6.0 * spread, self.hand(True))

    def test_poisson_interval(self):
        low, high = poisson_interval(10)
        self.assertEqual((round(low, 2), round(high, 2)), self.hand((4.80, 18.39)))
        self.assertEqual(round(poisson_interval(0)[1], 3), self.hand(3.689))
