# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | f0b8bec |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 34.1 (worst 32.5) | 34.1 (worst 32.5) | -0.00 | met | met | yes | 163840 |
| specification | 1 | 34.4 (worst 32.0) | 34.4 (worst 32.0) | -0.05 | met | met | yes | 180224 |
| specification | 2 | 33.9 (worst 31.7) | 34.0 (worst 31.7) | -0.04 | met | met | yes | 147456 |
| specification | 3 | 32.8 (worst 31.2) | 32.9 (worst 31.3) | -0.07 | met | met | yes | 196608 |
| t1_plain | 0 | 32.6 (worst 29.8) | 32.7 (worst 29.8) | -0.03 | met | met | yes | 393216 |
| t1_plain | 1 | 34.9 (worst 32.6) | 35.0 (worst 32.6) | -0.07 | met | met | yes | 180224 |
| t1_plain | 2 | 30.2 (worst 27.7) | 30.2 (worst 27.8) | -0.03 | met | met | yes | 229376 |
| t1_plain | 3 | 29.2 (worst 26.3) | 29.3 (worst 26.3) | -0.03 | met | met | yes | 294912 |
| plan | 0 | 28.4 (worst 25.0) | 31.0 (worst 26.7) | -2.61 | met | missed | no | 950272 |
| plan | 1 | 30.9 (worst 27.8) | 33.7 (worst 30.3) | -2.75 | met | met | no | 245760 |
| plan | 2 | 23.8 (worst 20.7) | 24.9 (worst 21.8) | -1.09 | missed | missed | no | never |
| plan | 3 | 24.3 (worst 19.8) | 25.8 (worst 21.8) | -1.52 | missed | missed | no | 1163264 |
| peak_tap_3 | 0 | 31.8 (worst 30.3) | 32.7 (worst 29.8) | -0.88 | met | met | no | 786432 |
| peak_tap_3 | 1 | 33.1 (worst 31.2) | 35.0 (worst 32.6) | -1.83 | met | met | no | 229376 |
| peak_tap_3 | 2 | 28.8 (worst 26.0) | 30.2 (worst 27.8) | -1.49 | met | met | no | 311296 |
| peak_tap_3 | 3 | 28.7 (worst 24.9) | 29.3 (worst 26.3) | -0.56 | met | missed | no | 933888 |
| lms_precision | 0 | 31.0 (worst 26.7) | 31.0 (worst 26.7) | -0.03 | met | met | yes | 786432 |
| lms_precision | 1 | 33.6 (worst 30.3) | 33.7 (worst 30.3) | -0.03 | met | met | yes | 180224 |
| lms_precision | 2 | 24.9 (worst 21.8) | 24.9 (worst 21.8) | +0.02 | missed | missed | yes | 1277952 |
| lms_precision | 3 | 25.8 (worst 21.8) | 25.8 (worst 21.8) | +0.00 | met | missed | yes | 1163264 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- t1_plain: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- plan: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- peak_tap_3: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
- lms_precision: k=980 lock=True, k=980 lock=True, k=981 lock=True, k=980 lock=True
