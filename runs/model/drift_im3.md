# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures drift --plan im3 --variants specification,t1_plain` |
| seeds | 10..13 (branches 0..3) |
| commit | f0b8bec |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 27.2 (worst 24.5) | 27.2 (worst 24.5) | -0.00 | met | missed | yes | 1048576 |
| specification | 1 | 30.8 (worst 28.4) | 30.8 (worst 28.5) | -0.01 | met | met | yes | 114688 |
| specification | 2 | 29.8 (worst 26.0) | 29.9 (worst 26.0) | -0.01 | met | met | yes | 704512 |
| specification | 3 | 28.3 (worst 25.1) | 28.3 (worst 25.1) | -0.00 | met | met | yes | 245760 |
| t1_plain | 0 | 27.3 (worst 24.3) | 27.3 (worst 24.3) | -0.00 | met | missed | yes | 1048576 |
| t1_plain | 1 | 27.4 (worst 24.9) | 27.4 (worst 24.9) | -0.01 | met | missed | yes | 1245184 |
| t1_plain | 2 | 27.1 (worst 23.2) | 27.1 (worst 23.2) | +0.01 | met | missed | yes | 1212416 |
| t1_plain | 3 | 27.4 (worst 24.3) | 27.4 (worst 24.3) | -0.01 | met | missed | yes | 950272 |
| specification (LMS off at measurement start) | 0 | 17.8 (worst 15.5) | 17.9 (worst 15.5) | -0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 1 | 16.6 (worst 11.2) | 16.6 (worst 11.2) | +0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 2 | 15.6 (worst 10.3) | 15.6 (worst 10.3) | -0.01 | missed | missed | yes | never |
| specification (LMS off at measurement start) | 3 | 17.5 (worst 13.2) | 17.5 (worst 13.2) | +0.01 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 0 | 17.9 (worst 15.5) | 17.9 (worst 15.5) | -0.01 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 1 | 16.4 (worst 11.1) | 16.4 (worst 11.1) | -0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 2 | 14.9 (worst 9.9) | 14.9 (worst 9.9) | -0.00 | missed | missed | yes | never |
| t1_plain (LMS off at measurement start) | 3 | 17.1 (worst 13.1) | 17.1 (worst 13.0) | +0.02 | missed | missed | yes | never |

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
