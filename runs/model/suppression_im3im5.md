# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 18a26de |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 34.0 (worst 32.9) | 34.0 (worst 32.9) | -0.01 | met | met | yes | 131072 |
| specification | 1 | 35.0 (worst 33.2) | 35.0 (worst 33.3) | -0.04 | met | met | yes | 147456 |
| specification | 2 | 33.2 (worst 30.8) | 33.3 (worst 30.9) | -0.08 | met | met | yes | 163840 |
| specification | 3 | 32.6 (worst 30.8) | 32.7 (worst 30.8) | -0.06 | met | met | yes | 196608 |
| t1_plain | 0 | 32.4 (worst 29.9) | 32.4 (worst 29.9) | +0.03 | met | met | yes | 589824 |
| t1_plain | 1 | 35.0 (worst 32.9) | 35.1 (worst 33.0) | -0.08 | met | met | yes | 131072 |
| t1_plain | 2 | 29.8 (worst 26.5) | 29.8 (worst 26.5) | +0.04 | met | met | yes | 229376 |
| t1_plain | 3 | 29.3 (worst 27.0) | 29.4 (worst 27.1) | -0.02 | met | met | yes | 344064 |
| plan | 0 | 22.0 (worst 20.0) | 23.6 (worst 21.5) | -1.61 | missed | missed | no | never |
| plan | 1 | 31.4 (worst 28.9) | 34.1 (worst 31.7) | -2.70 | met | met | no | 196608 |
| plan | 2 | 22.9 (worst 20.3) | 24.4 (worst 22.0) | -1.52 | missed | missed | no | never |
| plan | 3 | 24.6 (worst 21.8) | 26.0 (worst 23.6) | -1.39 | missed | missed | no | 1277952 |
| peak_tap_3 | 0 | 31.4 (worst 28.4) | 32.4 (worst 29.9) | -0.98 | met | met | no | 753664 |
| peak_tap_3 | 1 | 32.7 (worst 29.2) | 35.1 (worst 33.0) | -2.33 | met | met | no | 229376 |
| peak_tap_3 | 2 | 28.2 (worst 24.9) | 29.8 (worst 26.5) | -1.62 | met | missed | no | 999424 |
| peak_tap_3 | 3 | 28.6 (worst 26.8) | 29.4 (worst 27.1) | -0.80 | met | met | no | 475136 |
| lms_precision | 0 | 23.6 (worst 21.5) | 23.6 (worst 21.5) | +0.00 | missed | missed | yes | 1277952 |
| lms_precision | 1 | 34.1 (worst 31.6) | 34.1 (worst 31.7) | -0.07 | met | met | yes | 131072 |
| lms_precision | 2 | 24.4 (worst 22.0) | 24.4 (worst 22.0) | -0.01 | missed | missed | yes | never |
| lms_precision | 3 | 26.0 (worst 23.6) | 26.0 (worst 23.6) | -0.01 | met | missed | yes | 1196032 |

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
