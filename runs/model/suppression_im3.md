# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | 18a26de |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 30.8 (worst 28.2) | 30.8 (worst 28.2) | -0.03 | met | met | yes | 688128 |
| specification | 1 | 35.0 (worst 32.7) | 35.1 (worst 32.7) | -0.11 | met | met | yes | 180224 |
| specification | 2 | 32.9 (worst 28.9) | 33.0 (worst 28.9) | -0.06 | met | met | yes | 147456 |
| specification | 3 | 33.9 (worst 30.7) | 33.9 (worst 30.6) | +0.03 | met | met | yes | 196608 |
| t1_plain | 0 | 31.1 (worst 28.0) | 31.1 (worst 28.1) | -0.01 | met | met | yes | 540672 |
| t1_plain | 1 | 29.2 (worst 26.2) | 29.2 (worst 26.2) | +0.00 | met | met | yes | 327680 |
| t1_plain | 2 | 27.6 (worst 22.9) | 27.6 (worst 22.8) | -0.00 | met | missed | yes | 1081344 |
| t1_plain | 3 | 27.6 (worst 24.7) | 27.6 (worst 24.7) | +0.01 | met | missed | yes | 983040 |
| plan | 0 | 28.4 (worst 25.2) | 31.6 (worst 28.5) | -3.25 | met | met | no | 917504 |
| plan | 1 | 28.1 (worst 25.6) | 29.8 (worst 27.4) | -1.74 | met | met | no | 704512 |
| plan | 2 | 21.2 (worst 16.8) | 23.2 (worst 18.5) | -2.04 | missed | missed | no | never |
| plan | 3 | 23.7 (worst 21.5) | 25.7 (worst 23.6) | -2.01 | missed | missed | no | 1228800 |
| peak_tap_3 | 0 | 30.2 (worst 27.4) | 31.1 (worst 28.1) | -0.90 | met | met | no | 835584 |
| peak_tap_3 | 1 | 28.6 (worst 26.4) | 29.2 (worst 26.2) | -0.59 | met | met | no | 475136 |
| peak_tap_3 | 2 | 25.9 (worst 21.3) | 27.6 (worst 22.8) | -1.70 | met | missed | no | 1081344 |
| peak_tap_3 | 3 | 26.4 (worst 23.7) | 27.6 (worst 24.7) | -1.15 | met | missed | no | 1064960 |
| lms_precision | 0 | 31.6 (worst 28.5) | 31.6 (worst 28.5) | +0.03 | met | met | yes | 835584 |
| lms_precision | 1 | 29.8 (worst 27.5) | 29.8 (worst 27.4) | +0.03 | met | met | yes | 475136 |
| lms_precision | 2 | 23.2 (worst 18.5) | 23.2 (worst 18.5) | +0.01 | missed | missed | yes | never |
| lms_precision | 3 | 25.7 (worst 23.6) | 25.7 (worst 23.6) | +0.02 | met | missed | yes | 1196032 |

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
