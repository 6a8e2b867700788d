# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | 65f8488 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS starts at sample 18496. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 30.8 (worst 28.2) | 30.8 (worst 28.2) | -0.01 | met | met | yes | 688128 |
| specification | 1 | 35.0 (worst 32.6) | 35.1 (worst 32.7) | -0.11 | met | met | yes | 180224 |
| specification | 2 | 33.0 (worst 28.9) | 33.1 (worst 29.0) | -0.08 | met | met | yes | 131072 |
| specification | 3 | 34.2 (worst 31.0) | 34.1 (worst 31.0) | +0.04 | met | met | yes | 196608 |
| t1_plain | 0 | 31.0 (worst 28.0) | 31.1 (worst 28.1) | -0.04 | met | met | yes | 540672 |
| t1_plain | 1 | 29.2 (worst 26.1) | 29.2 (worst 26.2) | -0.00 | met | met | yes | 278528 |
| t1_plain | 2 | 27.6 (worst 22.9) | 27.6 (worst 22.9) | -0.01 | met | missed | yes | 1081344 |
| t1_plain | 3 | 27.7 (worst 24.9) | 27.7 (worst 24.9) | +0.01 | met | missed | yes | 983040 |
| plan | 0 | 28.4 (worst 25.2) | 31.6 (worst 28.5) | -3.24 | met | met | no | 917504 |
| plan | 1 | 28.1 (worst 25.7) | 29.8 (worst 27.5) | -1.70 | met | met | no | 704512 |
| plan | 2 | 21.3 (worst 16.9) | 23.3 (worst 18.6) | -2.00 | missed | missed | no | never |
| plan | 3 | 24.0 (worst 21.9) | 25.9 (worst 23.9) | -1.91 | missed | missed | no | 1228800 |
| peak_tap_3 | 0 | 30.2 (worst 27.4) | 31.1 (worst 28.1) | -0.91 | met | met | no | 835584 |
| peak_tap_3 | 1 | 28.7 (worst 26.4) | 29.2 (worst 26.2) | -0.54 | met | met | no | 409600 |
| peak_tap_3 | 2 | 26.0 (worst 21.4) | 27.6 (worst 22.9) | -1.65 | met | missed | no | 1081344 |
| peak_tap_3 | 3 | 26.6 (worst 23.9) | 27.7 (worst 24.9) | -1.10 | met | missed | no | 1064960 |
| lms_precision | 0 | 31.6 (worst 28.5) | 31.6 (worst 28.5) | +0.02 | met | met | yes | 835584 |
| lms_precision | 1 | 29.9 (worst 27.5) | 29.8 (worst 27.5) | +0.05 | met | met | yes | 409600 |
| lms_precision | 2 | 23.4 (worst 18.6) | 23.3 (worst 18.6) | +0.02 | missed | missed | yes | never |
| lms_precision | 3 | 25.9 (worst 23.9) | 25.9 (worst 23.9) | +0.01 | met | missed | yes | 1196032 |

- specification: gains (g0, g1, g2) [[3, 0, 5], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4506, 4219, 4188, 4313], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- t1_plain: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- plan: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- peak_tap_3: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- lms_precision: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
