# Carrier level step of -3 dB, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3 --step-db -3` |
| seeds | 10..13 (branches 0..3) |
| commit | f0b8bec |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 35.0 (worst 33.4) | 35.0 (worst 33.4) | -0.06 | met | met | yes | 114688 |
| specification | 1 | 34.3 (worst 31.0) | 34.3 (worst 31.1) | -0.04 | met | met | yes | 114688 |
| specification | 2 | 32.0 (worst 30.3) | 32.0 (worst 30.3) | -0.01 | met | met | yes | 163840 |
| specification | 3 | 32.7 (worst 31.3) | 32.8 (worst 31.4) | -0.05 | met | met | yes | 147456 |
| r_updated | 0 | 35.3 (worst 33.7) | 35.4 (worst 33.7) | -0.10 | met | met | yes | 475136 |
| r_updated | 1 | 34.5 (worst 32.3) | 34.6 (worst 32.3) | -0.10 | met | met | yes | 475136 |
| r_updated | 2 | 32.2 (worst 29.8) | 32.2 (worst 29.9) | -0.06 | met | met | yes | 475136 |
| r_updated | 3 | 32.5 (worst 31.1) | 32.6 (worst 31.2) | -0.10 | met | met | yes | 475136 |
| t1_plain | 0 | 32.6 (worst 29.8) | 32.7 (worst 29.9) | -0.06 | met | met | yes | 786432 |
| t1_plain | 1 | 34.3 (worst 32.8) | 34.3 (worst 32.8) | -0.05 | met | met | yes | 98304 |
| t1_plain | 2 | 28.5 (worst 26.1) | 28.5 (worst 26.0) | -0.03 | met | met | yes | 327680 |
| t1_plain | 3 | 28.3 (worst 26.2) | 28.3 (worst 26.3) | -0.04 | met | met | yes | 360448 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [2207, 2188, 2234, 2287], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- r_updated: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

Both carriers of every branch change level by -3 dB at sample 458752. Rows specification keep R of the first level [4506, 4219, 4188, 4313]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.923, 0.905, 0.890, 0.881; r_updated 0.000, 0.000, 0.000, 0.000; t1_plain 0.917, 0.917, 0.913, 0.903.
