# Suppression, plan im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im5` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it. LMS_MU is 0xFFFF.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 40.9 (worst 37.9) | 40.9 (worst 37.9) | -0.05 | met | met | yes | 65536 |
| specification | 1 | 40.1 (worst 38.5) | 40.1 (worst 38.6) | -0.06 | met | met | yes | 65536 |
| specification | 2 | 38.8 (worst 36.1) | 38.8 (worst 36.1) | -0.04 | met | met | yes | 65536 |
| specification | 3 | 37.7 (worst 34.5) | 37.7 (worst 34.5) | -0.01 | met | met | yes | 81920 |
| t1_plain | 0 | 40.9 (worst 37.9) | 40.9 (worst 37.9) | -0.05 | met | met | yes | 65536 |
| t1_plain | 1 | 40.1 (worst 38.5) | 40.1 (worst 38.6) | -0.06 | met | met | yes | 65536 |
| t1_plain | 2 | 38.8 (worst 36.1) | 38.8 (worst 36.1) | -0.04 | met | met | yes | 65536 |
| t1_plain | 3 | 37.7 (worst 34.5) | 37.7 (worst 34.5) | -0.01 | met | met | yes | 81920 |
| plan | 0 | 14.5 (worst 13.1) | 26.4 (worst 25.3) | -11.89 | missed | missed | no | never |
| plan | 1 | 21.0 (worst 17.8) | 30.9 (worst 28.2) | -9.92 | missed | missed | no | never |
| plan | 2 | 22.6 (worst 20.3) | 35.7 (worst 33.6) | -13.13 | missed | missed | no | never |
| plan | 3 | 27.0 (worst 22.9) | 42.9 (worst 40.1) | -15.84 | met | missed | no | 1048576 |
| peak_tap_3 | 0 | 22.1 (worst 20.6) | 40.9 (worst 37.9) | -18.85 | missed | missed | no | never |
| peak_tap_3 | 1 | 27.9 (worst 24.8) | 40.1 (worst 38.6) | -12.29 | met | missed | no | 999424 |
| peak_tap_3 | 2 | 27.5 (worst 25.2) | 38.8 (worst 36.1) | -11.35 | met | met | no | 327680 |
| peak_tap_3 | 3 | 28.7 (worst 25.4) | 37.7 (worst 34.5) | -9.01 | met | met | no | 311296 |
| lms_precision | 0 | 26.4 (worst 25.3) | 26.4 (worst 25.3) | +0.00 | met | met | yes | 819200 |
| lms_precision | 1 | 30.9 (worst 28.2) | 30.9 (worst 28.2) | -0.00 | met | met | yes | 196608 |
| lms_precision | 2 | 35.7 (worst 33.5) | 35.7 (worst 33.6) | -0.02 | met | met | yes | 114688 |
| lms_precision | 3 | 42.8 (worst 40.1) | 42.9 (worst 40.1) | -0.04 | met | met | yes | 98304 |

- specification: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 5], [3, 0, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=196 lock=True, k=233 lock=True, k=270 lock=True, k=306 lock=True
- t1_plain: k=196 lock=True, k=233 lock=True, k=270 lock=True, k=306 lock=True
- plan: k=196 lock=True, k=233 lock=True, k=270 lock=True, k=306 lock=True
- peak_tap_3: k=196 lock=True, k=233 lock=True, k=270 lock=True, k=306 lock=True
- lms_precision: k=196 lock=True, k=233 lock=True, k=270 lock=True, k=306 lock=True
