import math

import numpy as np

CROSSING_RATE = 40.08e6
ACCEPT_RATE = 1.1e6
EVENT_CROSSINGS = 19


# MARKOV CHAIN
def chain_states(depth, service=EVENT_CROSSINGS):
    """State 0 is the empty queue; (n, r) is n events held, r crossings left of the one being sent."""
    states = [(0, 0)]
    for held in range(1, depth + 1):
        for left in range(1, service + 1):
            states.append((held, left))
    return states


def after_service(held, left, service):
    if held == 0:
        return 0, 0
    left -= 1
    if left == 0:
        held -= 1
        left = service if held else 0
    return held, left


def transition_matrix(depth, p, service=EVENT_CROSSINGS):
    """One crossing: the serializer's step, then at most one accept with probability p."""
    states = chain_states(depth, service)
    index = {state: i for i, state in enumerate(states)}
    matrix = np.zeros((len(states), len(states)))
    for i, (held, left) in enumerate(states):
        held, left = after_service(held, left, service)
        stay = index[(held, left)]
        if held < depth:
            grown = (held + 1, left if held else service)
            matrix[i, index[grown]] += p
            matrix[i, stay] += 1.0 - p
        else:
            matrix[i, stay] += 1.0
    return states, matrix


def stationary_gth(matrix):
    """Stationary distribution by Grassmann-Taksar-Heyman state reduction.

    The reduction never subtracts, so probabilities as small as 1e-20 keep
    their relative accuracy, which a linear solve would not.
    """
    work = np.array(matrix, dtype=float)
    size = work.shape[0]
    for k in range(size - 1, 0, -1):
        scale = work[k, :k].sum()
        if scale <= 0.0:
            raise ValueError(f"state {k} cannot be left towards lower states")
        work[:k, k] /= scale
        work[:k, :k] += np.outer(work[:k, k], work[k, :k])
    result = np.zeros(size)
    result[0] = 1.0
    for k in range(1, size):
        result[k] = result[:k] @ work[:k, k]
    return result / result.sum()


def chain_figures(depth, accept_rate=ACCEPT_RATE, crossing_rate=CROSSING_RATE, service=EVENT_CROSSINGS):
    """Occupancy seen by an accept, loss per accept and losses per hour."""
    p = accept_rate / crossing_rate
    states, matrix = transition_matrix(depth, p, service)
    end_of_crossing = stationary_gth(matrix)
    seen = np.zeros(depth + 1)
    for probability, (held, left) in zip(end_of_crossing, states):
        seen[after_service(held, left, service)[0]] += probability
    loss = seen[depth]
    return {
        "depth": depth,
        "p": p,
        "seen": seen,
        "loss_per_accept": loss,
        "losses_per_hour": loss * accept_rate * 3600.0,
        "mean_occupancy": float(np.dot(np.arange(depth + 1), seen)),
    }


# MONTE CARLO
def simulate(depth, accepts, seed, p=ACCEPT_RATE / CROSSING_RATE, service=EVENT_CROSSINGS, window=1 << 20):
    """Finite queue with Bernoulli accepts, exact crossing by crossing, in numpy windows.

    Starts follow s_i = max(a_i + 1, s_(i-1) + service), solved for a window
    with a running maximum. An event is held for arrivals before s_i + service - 1.
    A window is cut at its first refused accept and restarted behind it.
    """
    rng = np.random.default_rng(seed)
    seen = np.zeros(depth + 1, dtype=np.int64)
    held = np.zeros(0, dtype=np.int64)
    last_start = -(1 << 40)
    now = -1
    losses = 0
    done = 0
    pending = np.zeros(0, dtype=np.int64)
    while done < accepts:
        if pending.size < window:
            gaps = rng.geometric(p, size=window)
            start = now if pending.size == 0 else int(pending[-1])
            fresh = start + np.cumsum(gaps)
            pending = np.concatenate((pending, fresh))
        arrivals = pending[:min(window, accepts - done)]
        steps = service * np.arange(arrivals.size, dtype=np.int64)
        starts = steps + np.maximum(last_start + service, np.maximum.accumulate(arrivals + 1 - steps))
        gone = starts + service - 1
        old = held.size - np.searchsorted(held, arrivals, side="right")
        new = np.arange(arrivals.size) - np.searchsorted(gone, arrivals, side="right")
        occupancy = old + new
        full = np.flatnonzero(occupancy >= depth)
        taken = arrivals.size if full.size == 0 else int(full[0])
        seen += np.bincount(occupancy[:taken], minlength=depth + 1)[:depth + 1]
        if taken:
            last_start = int(starts[taken - 1])
            held = np.concatenate((held, gone[:taken]))
        now = int(arrivals[taken - 1]) if taken else now
        if full.size:
            refused_at = int(arrivals[taken])
            seen[depth] += 1
            losses += 1
            now = refused_at
            taken += 1
        held = held[held > now][-depth:]
        pending = pending[taken:]
        done += taken
    return {"depth": depth, "accepts": done, "losses": losses, "seen": seen, "seed": seed}


def poisson_interval(count, level=0.95):
    """Two-sided interval for a Poisson mean from an observed count, by bisection on the tails."""
    def at_most(k, mean):
        if k < 0:
            return 0.0
        if mean == 0.0:
            return 1.0
        logs = [-mean + i * math.log(mean) - math.lgamma(i + 1) for i in range(k + 1)]
        top = max(logs)
        return min(1.0, math.exp(top) * sum(math.exp(value - top) for value in logs))

    tail = (1.0 - level) / 2.0

    def bisect(function, target, low, high):
        """function decreases with the mean."""
        for _ in range(200):
            middle = 0.5 * (low + high)
            if function(middle) > target:
                low = middle
            else:
                high = middle
        return 0.5 * (low + high)

    upper = bisect(lambda mean: at_most(count, mean), tail, 0.0, 10.0 * count + 50.0)
    lower = bisect(lambda mean: at_most(count - 1, mean), 1.0 - tail, 0.0, count + 50.0) if count else 0.0
    return lower, upper
