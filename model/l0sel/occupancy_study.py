import math
import multiprocessing
import sys
import time

import numpy as np

from .occupancy import ACCEPT_RATE, CROSSING_RATE, EVENT_CROSSINGS, chain_figures, poisson_interval, simulate

BATCHES = 20
VALIDATION_DEPTH = 8
VALIDATION_ACCEPTS = 200_000_000
AGREEMENT_SIGMAS = 4.0


def _batch(arguments):
    depth, accepts, seed = arguments
    window = 1 << 20 if depth >= 12 else 4096
    return simulate(depth, accepts, seed, window=window)


def _monte_carlo(pool, depth, accepts, seed):
    per_batch = accepts // BATCHES
    jobs = [(depth, per_batch, seed * 1000 + depth * 100 + batch) for batch in range(BATCHES)]
    return pool.map(_batch, jobs)


def _compare(depth, figures, batches, lines):
    """Occupancy seen by an accept, chain against Monte Carlo, with the spread of the batches."""
    fractions = np.array([batch["seen"] / batch["accepts"] for batch in batches])
    mean = fractions.mean(axis=0)
    spread = fractions.std(axis=0, ddof=1) / math.sqrt(len(batches))
    accepts = sum(batch["accepts"] for batch in batches)
    counts = sum(batch["seen"] for batch in batches)
    failures = 0
    lines.append(f"depth {depth}: occupancy seen by an accept")
    lines.append(f"  {'events':>6} {'chain':>12} {'Monte Carlo':>12} {'sigma':>10} {'pulls':>6} {'count':>12}")
    for level in range(depth + 1):
        chain = figures["seen"][level]
        if counts[level] >= 100 and spread[level] > 0:
            pull = (mean[level] - chain) / spread[level]
            verdict = f"{pull:6.1f}"
            if abs(pull) > AGREEMENT_SIGMAS:
                failures += 1
                verdict += " DISAGREE"
        else:
            verdict = "     -"
        lines.append(f"  {level:6d} {chain:12.4e} {mean[level]:12.4e} {spread[level]:10.2e} {verdict} {int(counts[level]):12d}")
    losses = sum(batch["losses"] for batch in batches)
    expected = figures["loss_per_accept"] * accepts
    low, high = poisson_interval(losses, 0.999)
    agree = low <= expected <= high
    failures += not agree
    lines.append(f"  accepts {accepts:.4e}, losses {losses}, chain expects {expected:.3g}, "
                 f"99.9% interval of the Monte Carlo mean [{low:.3g}, {high:.3g}]: {'agree' if agree else 'DISAGREE'}")
    return failures


def run(hours, jobs, seed, out):
    start = time.time()
    lines = [f"accept rate {ACCEPT_RATE / 1e6:.2f} MHz, crossing rate {CROSSING_RATE / 1e6:.2f} MHz, "
             f"p = {ACCEPT_RATE / CROSSING_RATE:.6f} per crossing, {EVENT_CROSSINGS} crossings per event",
             f"Monte Carlo {hours:g} h of beam per depth in {BATCHES} batches, seed {seed}", ""]

    lines.append("Markov chain (held events include the one being sent)")
    lines.append(f"  {'depth':>5} {'loss per accept':>16} {'losses per hour':>16} {'mean held':>10}")
    figures = {}
    for depth in (VALIDATION_DEPTH, 16, 17, 32, 33):
        figures[depth] = chain_figures(depth)
        result = figures[depth]
        lines.append(f"  {depth:5d} {result['loss_per_accept']:16.4e} {result['losses_per_hour']:16.4e} "
                     f"{result['mean_occupancy']:10.4f}")
    lines.append("")

    accepts = int(ACCEPT_RATE * 3600.0 * hours)
    failures = 0
    with multiprocessing.Pool(jobs) as pool:
        for depth, count in ((VALIDATION_DEPTH, VALIDATION_ACCEPTS), (16, accepts), (32, accepts)):
            batches = _monte_carlo(pool, depth, count, seed)
            failures += _compare(depth, figures[depth], batches, lines)
            lines.append("")
    lines.append(f"{failures} disagreements, {time.time() - start:.0f} s")
    text = "\n".join(lines)
    print(text)
    if out:
        with open(out, "w") as handle:
            handle.write(text + "\n")
    if failures:
        print("occupancy: Markov chain and Monte Carlo disagree", file=sys.stderr)
        return 1
    return 0
