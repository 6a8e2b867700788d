# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 34.7 (worst 33.1) | 34.7 (worst 33.1) | -0.04 | met | met | yes | 131072 |
| specification | 1 | 34.9 (worst 32.5) | 35.0 (worst 32.5) | -0.13 | met | met | yes | 180224 |
| specification | 2 | 34.3 (worst 32.0) | 34.4 (worst 32.1) | -0.04 | met | met | yes | 147456 |
| specification | 3 | 33.3 (worst 31.7) | 33.3 (worst 31.7) | -0.06 | met | met | yes | 196608 |
| t1_plain | 0 | 33.0 (worst 30.1) | 33.0 (worst 30.1) | -0.01 | met | met | yes | 393216 |
| t1_plain | 1 | 35.3 (worst 33.1) | 35.4 (worst 33.1) | -0.06 | met | met | yes | 131072 |
| t1_plain | 2 | 30.7 (worst 28.4) | 30.7 (worst 28.4) | +0.00 | met | met | yes | 180224 |
| t1_plain | 3 | 29.7 (worst 26.6) | 29.7 (worst 26.7) | -0.04 | met | met | yes | 278528 |
| plan | 0 | 29.0 (worst 25.5) | 31.8 (worst 27.3) | -2.74 | met | met | no | 835584 |
| plan | 1 | 31.5 (worst 28.4) | 34.3 (worst 30.8) | -2.81 | met | met | no | 229376 |
| plan | 2 | 24.3 (worst 21.1) | 25.3 (worst 22.1) | -1.02 | missed | missed | no | never |
| plan | 3 | 24.8 (worst 20.5) | 26.4 (worst 22.4) | -1.51 | missed | missed | no | 1163264 |
| peak_tap_3 | 0 | 32.1 (worst 30.8) | 33.0 (worst 30.1) | -0.93 | met | met | no | 786432 |
| peak_tap_3 | 1 | 33.6 (worst 31.6) | 35.4 (worst 33.1) | -1.78 | met | met | no | 229376 |
| peak_tap_3 | 2 | 29.4 (worst 26.7) | 30.7 (worst 28.4) | -1.38 | met | met | no | 278528 |
| peak_tap_3 | 3 | 29.1 (worst 25.7) | 29.7 (worst 26.7) | -0.62 | met | met | no | 507904 |
| lms_precision | 0 | 31.7 (worst 27.3) | 31.8 (worst 27.3) | -0.02 | met | met | yes | 786432 |
| lms_precision | 1 | 34.2 (worst 30.7) | 34.3 (worst 30.8) | -0.09 | met | met | yes | 147456 |
| lms_precision | 2 | 25.3 (worst 22.1) | 25.3 (worst 22.1) | -0.02 | met | missed | yes | 1212416 |
| lms_precision | 3 | 26.3 (worst 22.4) | 26.4 (worst 22.4) | -0.02 | met | missed | yes | 1081344 |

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
