# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures drift --plan im3 --variants specification,t1_plain` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 27.4 (worst 24.5) | 27.4 (worst 24.6) | +0.00 | met | missed | yes | 1048576 |
| specification | 1 | 31.4 (worst 29.0) | 31.4 (worst 29.1) | -0.00 | met | met | yes | 98304 |
| specification | 2 | 30.5 (worst 26.4) | 30.5 (worst 26.4) | -0.03 | met | met | yes | 327680 |
| specification | 3 | 29.0 (worst 25.5) | 29.0 (worst 25.5) | -0.01 | met | met | yes | 229376 |
| t1_plain | 0 | 27.5 (worst 24.2) | 27.5 (worst 24.2) | -0.01 | met | missed | yes | 1048576 |
| t1_plain | 1 | 27.6 (worst 25.2) | 27.6 (worst 25.2) | +0.01 | met | met | yes | 589824 |
| t1_plain | 2 | 27.3 (worst 23.5) | 27.3 (worst 23.4) | +0.01 | met | missed | yes | 1212416 |
| t1_plain | 3 | 27.8 (worst 24.7) | 27.8 (worst 24.7) | +0.00 | met | missed | yes | 950272 |
| specification (LMS off at measurement start) | 0 | 17.9 (worst 15.5) | 17.9 (worst 15.5) | -0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 1 | 16.6 (worst 11.2) | 16.6 (worst 11.2) | +0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 2 | 15.6 (worst 10.3) | 15.6 (worst 10.3) | +0.00 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 3 | 17.6 (worst 13.2) | 17.6 (worst 13.2) | +0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 0 | 17.9 (worst 15.5) | 17.9 (worst 15.5) | +0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 1 | 16.4 (worst 11.1) | 16.4 (worst 11.1) | -0.01 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 2 | 15.0 (worst 9.9) | 15.0 (worst 9.9) | +0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 3 | 17.2 (worst 13.1) | 17.2 (worst 13.1) | -0.01 | missed | missed | yes | never |

- specification: gains (g0, g1, g2) [[3, 0, 5], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- specification (LMS off at measurement start): gains (g0, g1, g2) [[3, 0, 5], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- t1_plain (LMS off at measurement start): gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- specification (LMS off at measurement start): k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain (LMS off at measurement start): k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True

The rows marked LMS off use the drift period 1048576 and stop the LMS where the measurement starts.
