# Carrier level step of -3 dB, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3im5 --step-db -3` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 35.2 (worst 33.5) | 35.3 (worst 33.5) | -0.07 | met | met | yes | 131072 |
| specification | 1 | 33.8 (worst 31.6) | 34.1 (worst 31.9) | -0.22 | met | met | yes | 327680 |
| specification | 2 | 34.7 (worst 31.7) | 34.8 (worst 31.7) | -0.10 | met | met | yes | 147456 |
| specification | 3 | 33.7 (worst 31.5) | 33.7 (worst 31.6) | -0.05 | met | met | yes | 196608 |
| r_updated | 0 | 35.6 (worst 33.3) | 35.7 (worst 33.3) | -0.04 | met | met | yes | 475136 |
| r_updated | 1 | 33.7 (worst 31.2) | 34.0 (worst 31.7) | -0.38 | met | met | yes | 327680 |
| r_updated | 2 | 36.1 (worst 34.4) | 36.1 (worst 34.5) | -0.05 | met | met | yes | 475136 |
| r_updated | 3 | 33.5 (worst 31.3) | 33.6 (worst 31.3) | -0.05 | met | met | yes | 196608 |
| t1_plain | 0 | 35.1 (worst 32.2) | 35.2 (worst 32.4) | -0.06 | met | met | yes | 114688 |
| t1_plain | 1 | 34.2 (worst 31.5) | 34.3 (worst 31.5) | -0.15 | met | met | yes | 327680 |
| t1_plain | 2 | 34.3 (worst 32.4) | 34.3 (worst 32.5) | -0.07 | met | met | yes | 131072 |
| t1_plain | 3 | 32.9 (worst 30.0) | 33.0 (worst 30.1) | -0.06 | met | met | yes | 147456 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 2, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 2, 6], [3, 1, 6]], R [2116, 2151, 2379, 2321], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 1, 6], [4, 0, 6], [3, 1, 6], [3, 1, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- r_updated: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

Both carriers of every branch change level by -3 dB at sample 458752. Rows specification keep R of the first level [4578, 4212, 4338, 4197]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.941, 0.914, 0.859, 0.867; r_updated 0.000, 0.001, 0.000, 0.000; t1_plain 0.922, 0.920, 0.898, 0.907.
