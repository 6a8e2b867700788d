# Suppression, plan im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 65f8488 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS starts at sample 18496. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 40.4 (worst 37.4) | 40.5 (worst 37.4) | -0.05 | met | met | yes | 98304 |
| specification | 1 | 39.7 (worst 38.0) | 39.8 (worst 38.1) | -0.04 | met | met | yes | 65536 |
| specification | 2 | 38.4 (worst 35.6) | 38.5 (worst 35.6) | -0.03 | met | met | yes | 49152 |
| specification | 3 | 37.2 (worst 34.0) | 37.2 (worst 34.0) | -0.03 | met | met | yes | 49152 |
| t1_plain | 0 | 40.4 (worst 37.4) | 40.5 (worst 37.4) | -0.05 | met | met | yes | 98304 |
| t1_plain | 1 | 39.7 (worst 38.0) | 39.8 (worst 38.1) | -0.04 | met | met | yes | 65536 |
| t1_plain | 2 | 38.4 (worst 35.6) | 38.5 (worst 35.6) | -0.03 | met | met | yes | 49152 |
| t1_plain | 3 | 37.2 (worst 34.0) | 37.2 (worst 34.0) | -0.03 | met | met | yes | 49152 |
| plan | 0 | 14.1 (worst 12.7) | 25.9 (worst 24.7) | -11.77 | missed | missed | no | never |
| plan | 1 | 20.4 (worst 17.1) | 30.3 (worst 27.4) | -9.91 | missed | missed | no | never |
| plan | 2 | 22.0 (worst 19.7) | 35.0 (worst 32.9) | -13.04 | missed | missed | no | never |
| plan | 3 | 26.5 (worst 22.3) | 42.2 (worst 39.6) | -15.73 | met | missed | no | 1048576 |
| peak_tap_3 | 0 | 21.5 (worst 20.0) | 40.5 (worst 37.4) | -18.99 | missed | missed | no | never |
| peak_tap_3 | 1 | 27.4 (worst 24.4) | 39.8 (worst 38.1) | -12.41 | met | missed | no | 999424 |
| peak_tap_3 | 2 | 26.9 (worst 24.6) | 38.5 (worst 35.6) | -11.59 | met | missed | no | 1097728 |
| peak_tap_3 | 3 | 28.2 (worst 24.9) | 37.2 (worst 34.0) | -9.03 | met | missed | no | 1048576 |
| lms_precision | 0 | 25.9 (worst 24.7) | 25.9 (worst 24.7) | +0.01 | met | missed | yes | never |
| lms_precision | 1 | 30.2 (worst 27.4) | 30.3 (worst 27.4) | -0.02 | met | met | yes | 262144 |
| lms_precision | 2 | 35.0 (worst 32.9) | 35.0 (worst 32.9) | -0.02 | met | met | yes | 114688 |
| lms_precision | 3 | 42.2 (worst 39.5) | 42.2 (worst 39.6) | -0.04 | met | met | yes | 65536 |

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
