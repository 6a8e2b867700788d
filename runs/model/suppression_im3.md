# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 31.3 (worst 28.8) | 31.3 (worst 28.8) | +0.00 | met | met | yes | 540672 |
| specification | 1 | 35.7 (worst 33.4) | 35.7 (worst 33.3) | -0.04 | met | met | yes | 131072 |
| specification | 2 | 33.7 (worst 29.6) | 33.8 (worst 29.6) | -0.05 | met | met | yes | 147456 |
| specification | 3 | 34.8 (worst 31.7) | 34.7 (worst 31.6) | +0.02 | met | met | yes | 196608 |
| t1_plain | 0 | 31.4 (worst 28.4) | 31.5 (worst 28.4) | -0.02 | met | met | yes | 540672 |
| t1_plain | 1 | 29.6 (worst 26.5) | 29.7 (worst 26.5) | -0.02 | met | met | yes | 278528 |
| t1_plain | 2 | 28.2 (worst 23.5) | 28.2 (worst 23.5) | -0.03 | met | missed | yes | 1081344 |
| t1_plain | 3 | 28.1 (worst 25.3) | 28.1 (worst 25.3) | +0.00 | met | met | yes | 344064 |
| plan | 0 | 29.2 (worst 26.1) | 32.3 (worst 29.3) | -3.17 | met | met | no | 884736 |
| plan | 1 | 28.7 (worst 26.4) | 30.3 (worst 27.8) | -1.62 | met | met | no | 475136 |
| plan | 2 | 21.7 (worst 17.3) | 23.8 (worst 19.1) | -2.07 | missed | missed | no | never |
| plan | 3 | 24.3 (worst 22.2) | 26.3 (worst 24.4) | -2.00 | missed | missed | no | 1228800 |
| peak_tap_3 | 0 | 30.5 (worst 27.7) | 31.5 (worst 28.4) | -0.95 | met | met | no | 835584 |
| peak_tap_3 | 1 | 28.9 (worst 26.5) | 29.7 (worst 26.5) | -0.77 | met | met | no | 393216 |
| peak_tap_3 | 2 | 26.4 (worst 21.9) | 28.2 (worst 23.5) | -1.80 | met | missed | no | 1081344 |
| peak_tap_3 | 3 | 26.9 (worst 24.2) | 28.1 (worst 25.3) | -1.21 | met | missed | no | 1064960 |
| lms_precision | 0 | 32.3 (worst 29.3) | 32.3 (worst 29.3) | -0.03 | met | met | yes | 819200 |
| lms_precision | 1 | 30.3 (worst 27.8) | 30.3 (worst 27.8) | -0.01 | met | met | yes | 327680 |
| lms_precision | 2 | 23.8 (worst 19.1) | 23.8 (worst 19.1) | +0.01 | missed | missed | yes | never |
| lms_precision | 3 | 26.3 (worst 24.4) | 26.3 (worst 24.4) | -0.00 | met | missed | yes | 1163264 |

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
