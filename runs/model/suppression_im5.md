# Suppression, plan im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 40.8 (worst 38.2) | 40.9 (worst 38.3) | -0.12 | met | met | yes | 114688 |
| specification | 1 | 40.4 (worst 37.8) | 40.5 (worst 37.9) | -0.08 | met | met | yes | 65536 |
| specification | 2 | 38.4 (worst 36.2) | 38.5 (worst 36.3) | -0.02 | met | met | yes | 81920 |
| specification | 3 | 37.6 (worst 35.1) | 37.6 (worst 35.1) | -0.02 | met | met | yes | 81920 |
| t1_plain | 0 | 40.8 (worst 38.2) | 40.9 (worst 38.3) | -0.12 | met | met | yes | 114688 |
| t1_plain | 1 | 40.4 (worst 37.8) | 40.5 (worst 37.9) | -0.08 | met | met | yes | 65536 |
| t1_plain | 2 | 38.4 (worst 36.2) | 38.5 (worst 36.3) | -0.02 | met | met | yes | 81920 |
| t1_plain | 3 | 37.6 (worst 35.1) | 37.6 (worst 35.1) | -0.02 | met | met | yes | 81920 |
| plan | 0 | 15.1 (worst 13.2) | 26.8 (worst 24.9) | -11.68 | missed | missed | no | never |
| plan | 1 | 22.6 (worst 18.0) | 31.2 (worst 27.2) | -8.56 | missed | missed | no | never |
| plan | 2 | 22.4 (worst 18.7) | 35.8 (worst 33.0) | -13.41 | missed | missed | no | never |
| plan | 3 | 27.0 (worst 24.7) | 42.6 (worst 40.3) | -15.53 | met | missed | no | 1048576 |
| peak_tap_3 | 0 | 23.1 (worst 20.4) | 40.9 (worst 38.3) | -17.82 | missed | missed | no | never |
| peak_tap_3 | 1 | 29.4 (worst 25.7) | 40.5 (worst 37.9) | -11.06 | met | met | no | 458752 |
| peak_tap_3 | 2 | 26.9 (worst 23.0) | 38.5 (worst 36.3) | -11.57 | met | missed | no | 1048576 |
| peak_tap_3 | 3 | 28.9 (worst 26.6) | 37.6 (worst 35.1) | -8.76 | met | met | no | 409600 |
| lms_precision | 0 | 26.8 (worst 24.9) | 26.8 (worst 24.9) | -0.00 | met | missed | yes | 1163264 |
| lms_precision | 1 | 31.2 (worst 27.2) | 31.2 (worst 27.2) | +0.01 | met | met | yes | 229376 |
| lms_precision | 2 | 35.8 (worst 33.0) | 35.8 (worst 33.0) | -0.02 | met | met | yes | 114688 |
| lms_precision | 3 | 42.5 (worst 40.2) | 42.6 (worst 40.3) | -0.08 | met | met | yes | 98304 |

- specification: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=981 lock=True, k=981 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=981 lock=True, k=981 lock=True, k=981 lock=True, k=980 lock=True
- plan: k=981 lock=True, k=981 lock=True, k=981 lock=True, k=980 lock=True
- peak_tap_3: k=981 lock=True, k=981 lock=True, k=981 lock=True, k=980 lock=True
- lms_precision: k=981 lock=True, k=981 lock=True, k=981 lock=True, k=980 lock=True
