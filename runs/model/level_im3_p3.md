# Carrier level step of +3 dB, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures level --plan im3 --step-db 3` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 35.1 (worst 33.2) | 35.1 (worst 33.2) | -0.03 | met | met | yes | 540672 |
| specification | 1 | 33.3 (worst 31.8) | 33.5 (worst 32.0) | -0.17 | met | met | yes | 491520 |
| specification | 2 | 30.7 (worst 27.1) | 30.7 (worst 27.1) | -0.01 | met | met | yes | 475136 |
| specification | 3 | 31.5 (worst 28.8) | 31.7 (worst 28.9) | -0.19 | met | met | yes | 524288 |
| r_updated | 0 | 34.6 (worst 32.9) | 34.6 (worst 32.9) | -0.02 | met | met | yes | 606208 |
| r_updated | 1 | 33.4 (worst 31.8) | 33.4 (worst 31.8) | -0.05 | met | met | yes | 507904 |
| r_updated | 2 | 30.4 (worst 27.1) | 30.4 (worst 27.1) | -0.01 | met | met | yes | 475136 |
| r_updated | 3 | 31.6 (worst 28.9) | 31.7 (worst 28.9) | -0.05 | met | met | yes | 524288 |
| t1_plain | 0 | 34.3 (worst 31.6) | 34.3 (worst 31.6) | +0.01 | met | met | yes | 540672 |
| t1_plain | 1 | 32.6 (worst 31.0) | 32.6 (worst 31.0) | -0.06 | met | met | yes | 262144 |
| t1_plain | 2 | 30.2 (worst 26.6) | 30.2 (worst 26.5) | +0.01 | met | met | yes | 475136 |
| t1_plain | 3 | 31.1 (worst 28.4) | 31.2 (worst 28.4) | -0.08 | met | met | yes | 491520 |

- specification: gains (g0, g1, g2) [[1, 0, 3], [2, 0, 3], [1, 0, 3], [2, 0, 3]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- r_updated: gains (g0, g1, g2) [[1, 0, 3], [2, 0, 3], [1, 0, 3], [2, 0, 3]], R [8786, 8709, 8894, 9106], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[1, 0, 3], [2, 0, 3], [1, 0, 3], [2, 0, 3]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- r_updated: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

Both carriers of every branch change level by +3 dB at sample 458752. Rows specification keep R of the first level [4506, 4219, 4188, 4313]; rows r_updated have the host write the R of the new level at sample 458816 and select the plan again 8 samples later; rows t1_plain have R = 0.

Correlation abs(corr(T1, T0)) per branch over the 65536 carrier samples after the step: specification 0.747, 0.764, 0.764, 0.743; r_updated 0.000, 0.000, 0.000, 0.000; t1_plain 0.917, 0.917, 0.913, 0.903.
