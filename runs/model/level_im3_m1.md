# Carrier level step of -1 dB, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3 --step-db -1` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 36.4 (worst 35.1) | 36.4 (worst 35.1) | -0.03 | met | met | yes | 114688 |
| specification | 1 | 35.8 (worst 33.4) | 35.8 (worst 33.5) | -0.04 | met | met | yes | 114688 |
| specification | 2 | 33.3 (worst 31.2) | 33.4 (worst 31.3) | -0.07 | met | met | yes | 147456 |
| specification | 3 | 34.3 (worst 32.5) | 34.3 (worst 32.5) | -0.00 | met | met | yes | 147456 |
| r_updated | 0 | 36.8 (worst 35.5) | 36.8 (worst 35.4) | -0.02 | met | met | yes | 114688 |
| r_updated | 1 | 35.9 (worst 34.0) | 36.0 (worst 34.0) | -0.02 | met | met | yes | 114688 |
| r_updated | 2 | 33.5 (worst 31.2) | 33.6 (worst 31.2) | -0.01 | met | met | yes | 147456 |
| r_updated | 3 | 34.4 (worst 32.5) | 34.4 (worst 32.5) | -0.03 | met | met | yes | 147456 |
| t1_plain | 0 | 32.2 (worst 29.7) | 32.3 (worst 29.7) | -0.01 | met | met | yes | 786432 |
| t1_plain | 1 | 35.0 (worst 34.4) | 35.1 (worst 34.5) | -0.07 | met | met | yes | 98304 |
| t1_plain | 2 | 28.2 (worst 24.9) | 28.2 (worst 24.9) | +0.01 | met | missed | yes | 966656 |
| t1_plain | 3 | 28.5 (worst 26.5) | 28.5 (worst 26.5) | -0.00 | met | met | yes | 327680 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [3498, 3467, 3541, 3625], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- r_updated: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

Both carriers of every branch change level by -1 dB at sample 458752. Rows specification keep R of the first level [4506, 4219, 4188, 4313]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.553, 0.445, 0.379, 0.371; r_updated 0.000, 0.000, 0.000, 0.000; t1_plain 0.917, 0.917, 0.913, 0.903.
