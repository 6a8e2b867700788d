# Carrier level step of -6 dB, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3im5 --step-db -6` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 34.5 (worst 32.7) | 34.8 (worst 32.9) | -0.33 | met | met | yes | 131072 |
| specification | 1 | 34.8 (worst 33.5) | 35.2 (worst 33.7) | -0.40 | met | met | yes | 327680 |
| specification | 2 | 33.6 (worst 31.6) | 34.0 (worst 31.8) | -0.34 | met | met | yes | 147456 |
| specification | 3 | 33.0 (worst 30.8) | 33.2 (worst 30.8) | -0.21 | met | met | yes | 196608 |
| r_updated | 0 | 34.3 (worst 31.9) | 34.7 (worst 32.2) | -0.34 | met | met | yes | 475136 |
| r_updated | 1 | 34.8 (worst 33.2) | 35.3 (worst 33.5) | -0.46 | met | met | yes | 475136 |
| r_updated | 2 | 34.8 (worst 33.2) | 35.2 (worst 33.5) | -0.42 | met | met | yes | 475136 |
| r_updated | 3 | 32.5 (worst 29.9) | 32.8 (worst 30.0) | -0.28 | met | met | yes | 475136 |
| t1_plain | 0 | 34.1 (worst 31.7) | 34.5 (worst 32.0) | -0.38 | met | met | yes | 114688 |
| t1_plain | 1 | 35.0 (worst 33.3) | 35.4 (worst 33.5) | -0.42 | met | met | yes | 327680 |
| t1_plain | 2 | 33.6 (worst 32.0) | 33.9 (worst 32.2) | -0.26 | met | met | yes | 131072 |
| t1_plain | 3 | 32.4 (worst 29.7) | 32.6 (worst 29.7) | -0.17 | met | met | yes | 147456 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 2, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 2, 6], [3, 1, 6]], R [1060, 1078, 1192, 1163], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 1, 6], [3, 1, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- r_updated: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

Both carriers of every branch change level by -6 dB at sample 458752. Rows specification keep R of the first level [4578, 4212, 4338, 4197]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.992, 0.989, 0.983, 0.984; r_updated 0.001, 0.000, 0.001, 0.000; t1_plain 0.922, 0.920, 0.898, 0.907.
