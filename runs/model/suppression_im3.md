# Suppression, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 31.8 (worst 29.8) | 31.8 (worst 29.8) | -0.05 | met | met | yes | 786432 |
| specification | 1 | 36.2 (worst 34.2) | 36.2 (worst 34.3) | -0.03 | met | met | yes | 114688 |
| specification | 2 | 33.8 (worst 31.4) | 33.9 (worst 31.5) | -0.06 | met | met | yes | 147456 |
| specification | 3 | 35.1 (worst 32.9) | 35.2 (worst 32.9) | -0.03 | met | met | yes | 147456 |
| t1_plain | 0 | 32.1 (worst 29.6) | 32.1 (worst 29.6) | +0.01 | met | met | yes | 786432 |
| t1_plain | 1 | 31.0 (worst 29.6) | 31.0 (worst 29.6) | -0.01 | met | met | yes | 262144 |
| t1_plain | 2 | 28.4 (worst 24.8) | 28.4 (worst 24.8) | +0.00 | met | missed | yes | 966656 |
| t1_plain | 3 | 28.8 (worst 27.0) | 28.8 (worst 27.0) | -0.01 | met | met | yes | 327680 |
| plan | 0 | 29.9 (worst 27.8) | 32.7 (worst 30.4) | -2.80 | met | met | no | 851968 |
| plan | 1 | 30.0 (worst 27.8) | 31.4 (worst 29.3) | -1.41 | met | met | no | 589824 |
| plan | 2 | 22.5 (worst 19.9) | 24.6 (worst 21.4) | -2.09 | missed | missed | no | never |
| plan | 3 | 24.4 (worst 21.9) | 26.5 (worst 23.7) | -2.04 | missed | missed | no | 1277952 |
| peak_tap_3 | 0 | 31.0 (worst 29.1) | 32.1 (worst 29.6) | -1.12 | met | met | no | 786432 |
| peak_tap_3 | 1 | 30.0 (worst 27.8) | 31.0 (worst 29.6) | -0.93 | met | met | no | 425984 |
| peak_tap_3 | 2 | 26.5 (worst 23.2) | 28.4 (worst 24.8) | -1.87 | met | missed | no | 966656 |
| peak_tap_3 | 3 | 27.4 (worst 25.7) | 28.8 (worst 27.0) | -1.38 | met | met | no | 704512 |
| lms_precision | 0 | 32.8 (worst 30.5) | 32.7 (worst 30.4) | +0.04 | met | met | yes | 786432 |
| lms_precision | 1 | 31.4 (worst 29.3) | 31.4 (worst 29.3) | -0.01 | met | met | yes | 425984 |
| lms_precision | 2 | 24.6 (worst 21.4) | 24.6 (worst 21.4) | +0.01 | missed | missed | yes | 1212416 |
| lms_precision | 3 | 26.5 (worst 23.7) | 26.5 (worst 23.7) | -0.01 | met | missed | yes | 1097728 |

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
