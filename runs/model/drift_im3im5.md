# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures drift --plan im3im5 --variants specification,t1_plain` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 30.9 (worst 29.1) | 31.0 (worst 29.1) | -0.04 | met | met | yes | 786432 |
| specification | 1 | 31.4 (worst 27.9) | 31.4 (worst 27.9) | -0.05 | met | met | yes | 131072 |
| specification | 2 | 31.0 (worst 28.2) | 31.0 (worst 28.2) | +0.00 | met | met | yes | 131072 |
| specification | 3 | 29.1 (worst 25.5) | 29.1 (worst 25.6) | -0.04 | met | met | yes | 196608 |
| t1_plain | 0 | 29.0 (worst 26.7) | 29.0 (worst 26.7) | -0.02 | met | met | yes | 393216 |
| t1_plain | 1 | 29.5 (worst 26.1) | 29.5 (worst 26.0) | -0.01 | met | met | yes | 114688 |
| t1_plain | 2 | 29.7 (worst 25.6) | 29.7 (worst 25.7) | +0.00 | met | met | yes | 344064 |
| t1_plain | 3 | 28.8 (worst 24.0) | 28.9 (worst 24.1) | -0.02 | met | missed | yes | 933888 |
| specification (LMS off at measurement start) | 0 | 15.6 (worst 13.3) | 15.6 (worst 13.3) | -0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 1 | 16.7 (worst 11.4) | 16.7 (worst 11.4) | -0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 2 | 15.6 (worst 9.9) | 15.6 (worst 9.9) | -0.00 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 3 | 14.7 (worst 10.7) | 14.7 (worst 10.7) | +0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 0 | 15.9 (worst 13.6) | 16.0 (worst 13.6) | -0.02 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 1 | 16.6 (worst 11.2) | 16.6 (worst 11.2) | -0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 2 | 15.3 (worst 9.7) | 15.3 (worst 9.7) | +0.01 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 3 | 14.4 (worst 10.6) | 14.4 (worst 10.6) | +0.00 | missed | missed | yes | never |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- specification (LMS off at measurement start): gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- t1_plain (LMS off at measurement start): gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- specification (LMS off at measurement start): k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain (LMS off at measurement start): k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

The rows marked LMS off use the drift period 1048576 and stop the LMS where the measurement starts.
