# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | f0b8bec |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 31.2 (worst 29.2) | 31.2 (worst 29.2) | -0.06 | met | met | yes | 786432 |
| specification | 1 | 35.7 (worst 33.6) | 35.7 (worst 33.6) | -0.02 | met | met | yes | 114688 |
| specification | 2 | 33.0 (worst 30.7) | 33.1 (worst 30.7) | -0.02 | met | met | yes | 163840 |
| specification | 3 | 34.3 (worst 32.1) | 34.3 (worst 32.1) | -0.03 | met | met | yes | 147456 |
| t1_plain | 0 | 31.6 (worst 29.1) | 31.6 (worst 29.1) | +0.01 | met | met | yes | 786432 |
| t1_plain | 1 | 30.4 (worst 28.8) | 30.4 (worst 28.8) | -0.03 | met | met | yes | 278528 |
| t1_plain | 2 | 27.7 (worst 24.3) | 27.7 (worst 24.3) | +0.02 | met | missed | yes | 966656 |
| t1_plain | 3 | 28.2 (worst 26.5) | 28.2 (worst 26.5) | -0.02 | met | met | yes | 360448 |
| plan | 0 | 29.2 (worst 26.9) | 32.1 (worst 29.6) | -2.85 | met | met | no | 884736 |
| plan | 1 | 29.4 (worst 27.2) | 30.9 (worst 28.7) | -1.53 | met | met | no | 589824 |
| plan | 2 | 21.9 (worst 19.3) | 24.0 (worst 20.9) | -2.03 | missed | missed | no | never |
| plan | 3 | 23.8 (worst 21.2) | 25.8 (worst 23.1) | -2.03 | missed | missed | no | 1277952 |
| peak_tap_3 | 0 | 30.7 (worst 28.7) | 31.6 (worst 29.1) | -0.93 | met | met | no | 786432 |
| peak_tap_3 | 1 | 29.7 (worst 27.3) | 30.4 (worst 28.8) | -0.75 | met | met | no | 589824 |
| peak_tap_3 | 2 | 26.0 (worst 22.8) | 27.7 (worst 24.3) | -1.70 | met | missed | no | 966656 |
| peak_tap_3 | 3 | 26.9 (worst 25.3) | 28.2 (worst 26.5) | -1.32 | met | met | no | 917504 |
| lms_precision | 0 | 32.1 (worst 29.6) | 32.1 (worst 29.6) | +0.02 | met | met | yes | 786432 |
| lms_precision | 1 | 30.9 (worst 28.7) | 30.9 (worst 28.7) | -0.01 | met | met | yes | 589824 |
| lms_precision | 2 | 24.0 (worst 20.9) | 24.0 (worst 20.9) | +0.01 | missed | missed | yes | 1228800 |
| lms_precision | 3 | 25.8 (worst 23.1) | 25.8 (worst 23.1) | +0.00 | met | missed | yes | 1097728 |

- specification: gains (g0, g1, g2) [[3, 0, 5], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- plan: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- peak_tap_3: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- lms_precision: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
