# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 34.3 (worst 33.2) | 34.4 (worst 33.3) | -0.04 | met | met | yes | 114688 |
| specification | 1 | 35.6 (worst 33.9) | 35.6 (worst 33.8) | +0.01 | met | met | yes | 131072 |
| specification | 2 | 33.6 (worst 31.2) | 33.7 (worst 31.3) | -0.06 | met | met | yes | 147456 |
| specification | 3 | 33.1 (worst 31.3) | 33.1 (worst 31.3) | -0.02 | met | met | yes | 196608 |
| t1_plain | 0 | 32.7 (worst 30.2) | 32.7 (worst 30.2) | +0.00 | met | met | yes | 245760 |
| t1_plain | 1 | 35.5 (worst 33.4) | 35.5 (worst 33.4) | -0.04 | met | met | yes | 131072 |
| t1_plain | 2 | 30.3 (worst 26.9) | 30.3 (worst 26.9) | -0.02 | met | met | yes | 229376 |
| t1_plain | 3 | 29.9 (worst 27.6) | 29.8 (worst 27.6) | +0.02 | met | met | yes | 344064 |
| plan | 0 | 22.3 (worst 20.5) | 24.0 (worst 21.9) | -1.65 | missed | missed | no | never |
| plan | 1 | 32.1 (worst 29.4) | 34.7 (worst 32.2) | -2.62 | met | met | no | 163840 |
| plan | 2 | 23.4 (worst 20.8) | 24.9 (worst 22.5) | -1.50 | missed | missed | no | never |
| plan | 3 | 25.2 (worst 22.4) | 26.5 (worst 24.2) | -1.38 | met | missed | no | 1277952 |
| peak_tap_3 | 0 | 31.7 (worst 29.0) | 32.7 (worst 30.2) | -1.01 | met | met | no | 753664 |
| peak_tap_3 | 1 | 33.2 (worst 29.7) | 35.5 (worst 33.4) | -2.33 | met | met | no | 229376 |
| peak_tap_3 | 2 | 28.8 (worst 25.7) | 30.3 (worst 26.9) | -1.45 | met | met | no | 294912 |
| peak_tap_3 | 3 | 29.0 (worst 27.2) | 29.8 (worst 27.6) | -0.89 | met | met | no | 376832 |
| lms_precision | 0 | 24.0 (worst 21.9) | 24.0 (worst 21.9) | +0.00 | missed | missed | yes | 1277952 |
| lms_precision | 1 | 34.7 (worst 32.2) | 34.7 (worst 32.2) | -0.04 | met | met | yes | 114688 |
| lms_precision | 2 | 24.9 (worst 22.5) | 24.9 (worst 22.5) | +0.01 | missed | missed | yes | never |
| lms_precision | 3 | 26.5 (worst 24.2) | 26.5 (worst 24.2) | -0.02 | met | missed | yes | 1130496 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=196 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- t1_plain: k=196 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- plan: k=196 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- peak_tap_3: k=196 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- lms_precision: k=196 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
