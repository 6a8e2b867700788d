# Carrier level step of -3 dB, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3 --step-db -3` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 35.3 (worst 33.8) | 35.4 (worst 33.8) | -0.08 | met | met | yes | 180224 |
| specification | 1 | 34.1 (worst 30.5) | 34.2 (worst 30.6) | -0.06 | met | met | yes | 131072 |
| specification | 2 | 32.3 (worst 28.9) | 32.3 (worst 28.9) | -0.04 | met | met | yes | 147456 |
| specification | 3 | 32.8 (worst 30.0) | 32.9 (worst 30.0) | -0.05 | met | met | yes | 196608 |
| r_updated | 0 | 35.7 (worst 34.0) | 35.8 (worst 34.2) | -0.10 | met | met | yes | 475136 |
| r_updated | 1 | 34.2 (worst 32.0) | 34.3 (worst 32.0) | -0.07 | met | met | yes | 131072 |
| r_updated | 2 | 32.8 (worst 28.8) | 32.8 (worst 28.8) | +0.02 | met | met | yes | 475136 |
| r_updated | 3 | 32.7 (worst 29.9) | 32.8 (worst 29.9) | -0.02 | met | met | yes | 196608 |
| t1_plain | 0 | 32.6 (worst 29.0) | 32.6 (worst 28.9) | -0.03 | met | met | yes | 278528 |
| t1_plain | 1 | 33.7 (worst 30.5) | 33.8 (worst 30.7) | -0.10 | met | met | yes | 114688 |
| t1_plain | 2 | 28.3 (worst 23.8) | 28.3 (worst 23.8) | -0.01 | met | missed | yes | 1081344 |
| t1_plain | 3 | 28.0 (worst 25.9) | 28.0 (worst 25.9) | -0.02 | met | met | yes | 344064 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [2207, 2188, 2234, 2287], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- r_updated: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- t1_plain: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True

Both carriers of every branch change level by -3 dB at sample 458752. Rows specification keep R of the first level [4506, 4219, 4188, 4313]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.923, 0.905, 0.890, 0.881; r_updated 0.000, 0.000, 0.000, 0.000; t1_plain 0.917, 0.917, 0.913, 0.903.
