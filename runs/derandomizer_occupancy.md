# Derandomizer occupancy at 1.1 MHz

commit: see git log

We model the derandomizer as a queue of events on the 40.08 MHz crossing clock. In each crossing an L0 accept arrives with probability p = 1.1 / 40.08 = 0.027445, independently of every other crossing, so accepts are Poisson-like at 1.1 MHz and never more than one a crossing. Every event holds the readout link for 19 crossings (18 words and one readout IDLE). The places of the queue count every event that has not finished, the one being sent included, which is the reading behind the specification's 160 + 32 x 19 = 768 ring entries. An accept that finds every place held is refused. The link load is p x 19 = 0.52.

The same crossing order is used in the readout model (`model/l0sel/readout.py`) and in the study: the serializer takes its step first, so the event that sends its IDLE word in a crossing has left before that crossing's accept is judged.

## Methods

- Markov chain. The state is the number of held events and the crossings left of the one being sent (1 + 19 x depth states). The stationary distribution is found by Grassmann-Taksar-Heyman state reduction, which never subtracts, so the tail probabilities near 1e-18 keep their relative accuracy. The loss per accept is the probability that an accept finds the queue full.
- Monte Carlo. Accepts are drawn as geometric gaps, and the queue is followed exactly with the start recursion s(i) = max(a(i) + 1, s(i-1) + 19), solved in numpy windows with a running maximum and restarted behind every refused accept. Each depth runs 4 hours of beam (1.584e10 accepts) in 20 batches with their own seeds, and the spread of the batches gives the error of each level.

Command (3 processes, 34 minutes on a loaded machine):

```
PYTHONPATH=model python3 -m l0sel occupancy --hours 4 --jobs 3 --seed 2026 --out build/model/occupancy_4h.txt
```

`make model-occupancy HOURS=4` runs the same study. It exits non-zero when a level with at least 100 counts differs from the chain by more than 4 standard errors, or when the chain's expected loss count lies outside the 99.9% Poisson interval of the Monte Carlo count. The check was seen to fail when a chain of 18 crossings per event was compared with the 19-crossing Monte Carlo (10 disagreements).

## Results

| depth | loss per accept (chain) | losses per hour (chain) | Monte Carlo losses in 4 h | chain expects |
|---|---|---|---|---|
| 8 (check) | 5.241e-5 | 2.08e5 | 10,494 in 2e8 accepts | 10,482 |
| 16 | 2.554e-9 | 10.1 | 45 | 40.4 |
| 32 | 6.06e-18 | 2.4e-8 | 0 | 9.6e-8 |

The probability of a full queue, as an accept sees it, is the loss per accept in the table. With 32 places the board loses one event in about 4,800 years of running at 1.1 MHz.

Occupancy seen by an accept (chain, depth 32, with the Monte Carlo of the same depth):

| held events | chain | Monte Carlo |
|---|---|---|
| 0 | 0.4921 | 0.4921 |
| 1 | 0.3290 | 0.3290 |
| 2 | 0.1248 | 0.1248 |
| 3 | 3.844e-2 | 3.844e-2 |
| 4 | 1.117e-2 | 1.117e-2 |
| 6 | 9.32e-4 | 9.32e-4 |
| 8 | 7.79e-5 | 7.79e-5 |
| 10 | 6.51e-6 | 6.46e-6 |
| 12 | 5.43e-7 | 5.50e-7 |
| 14 | 4.54e-8 | 4.57e-8 |
| 16 | 3.79e-9 | 3.5e-9 (56 accepts) |
| 20 | 2.65e-11 | not reached |
| 32 | 6.06e-18 | not reached |

The mean number of held events is 0.763. Beyond a few events each further place divides the probability by about 3.46.

The two methods agree at every level the Monte Carlo reaches: the largest pull over the levels with at least 100 counts is 3.1 standard errors (depth 32, level 4), and the loss counts of depth 8 and 16 sit well inside their intervals. The full table is in `build/model/occupancy_4h.txt`.

## The architecture's figure for 16 places

The architecture states about 10 events an hour (2.6e-9 per accept) for a queue of 16. We agree: the chain gives 2.55e-9 per accept and 10.1 losses an hour, and the Monte Carlo saw 45 losses in 4 hours (11 an hour, with a 99.9% interval of 6.5 to 18 an hour). The figure holds only if the 16 places include the event being sent. If 16 events could wait behind the one on the link, the same queue has 17 places and loses 7.4e-10 per accept, 2.9 an hour.

## Not covered

- A refused accept leaves a marker of two readout words. The study does not charge the link for markers, because refusals are rarer than 1e-8 per accept at both depths.
- Accepts are independent from crossing to crossing. The abort gap and empty bunches, which carry no accepts, and any trigger rule that spaces accepts are not modelled. If 1.1 MHz is the average over a whole orbit and only the abort gap is empty, the rate in the other crossings is 1.138 MHz, and the chain then gives 6.1e-9 per accept and 24 losses an hour with 16 places, and 3.8e-17 per accept (1.5e-7 an hour) with 32. More empty bunches raise these further, so the margin of 32 places matters more than the 16-place figure suggests.
- The start of an event one crossing after its accept is the model's convention. A longer start latency in the RTL moves the occupancy by that fraction of an event.
