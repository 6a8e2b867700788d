# Suppression, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 65f8488 |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS starts at sample 18496. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 33.6 (worst 31.1) | 33.6 (worst 31.1) | -0.02 | met | met | yes | 131072 |
| specification | 1 | 34.9 (worst 33.1) | 35.0 (worst 33.2) | -0.04 | met | met | yes | 131072 |
| specification | 2 | 33.2 (worst 30.9) | 33.3 (worst 30.9) | -0.08 | met | met | yes | 131072 |
| specification | 3 | 32.7 (worst 30.9) | 32.8 (worst 31.0) | -0.06 | met | met | yes | 114688 |
| t1_plain | 0 | 32.4 (worst 29.6) | 32.4 (worst 29.5) | +0.01 | met | met | yes | 262144 |
| t1_plain | 1 | 35.0 (worst 33.0) | 35.1 (worst 33.0) | -0.09 | met | met | yes | 131072 |
| t1_plain | 2 | 29.8 (worst 26.5) | 29.8 (worst 26.5) | +0.01 | met | met | yes | 212992 |
| t1_plain | 3 | 29.4 (worst 27.1) | 29.4 (worst 27.1) | +0.01 | met | met | yes | 344064 |
| plan | 0 | 28.2 (worst 23.9) | 31.0 (worst 26.9) | -2.83 | met | missed | no | 933888 |
| plan | 1 | 31.5 (worst 28.9) | 34.2 (worst 31.7) | -2.69 | met | met | no | 196608 |
| plan | 2 | 23.0 (worst 20.5) | 24.5 (worst 22.2) | -1.47 | missed | missed | no | never |
| plan | 3 | 24.6 (worst 21.8) | 26.0 (worst 23.6) | -1.37 | missed | missed | no | 1277952 |
| peak_tap_3 | 0 | 31.6 (worst 28.8) | 32.4 (worst 29.5) | -0.79 | met | met | no | 753664 |
| peak_tap_3 | 1 | 32.7 (worst 29.2) | 35.1 (worst 33.0) | -2.35 | met | met | no | 229376 |
| peak_tap_3 | 2 | 28.4 (worst 25.2) | 29.8 (worst 26.5) | -1.46 | met | met | no | 278528 |
| peak_tap_3 | 3 | 28.6 (worst 26.8) | 29.4 (worst 27.1) | -0.77 | met | met | no | 475136 |
| lms_precision | 0 | 31.0 (worst 26.9) | 31.0 (worst 26.9) | -0.00 | met | met | yes | 753664 |
| lms_precision | 1 | 34.1 (worst 31.7) | 34.2 (worst 31.7) | -0.01 | met | met | yes | 114688 |
| lms_precision | 2 | 24.5 (worst 22.2) | 24.5 (worst 22.2) | -0.01 | missed | missed | yes | never |
| lms_precision | 3 | 26.0 (worst 23.6) | 26.0 (worst 23.6) | -0.01 | met | missed | yes | 1196032 |

- specification: gains (g0, g1, g2) [[3, 1, 6], [3, 1, 6], [3, 1, 6], [3, 1, 6]], R [4578, 4212, 4338, 4197], receive samples at full scale [0, 0, 0, 0]
- t1_plain: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- plan: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- peak_tap_3: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]
- lms_precision: gains (g0, g1, g2) [[3, 0, 6], [3, 1, 6], [3, 0, 6], [3, 0, 6]], R [0, 0, 0, 0], receive samples at full scale [0, 0, 0, 0]

Estimator results (specification rule, before any tap offset):

- specification: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- t1_plain: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- plan: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- peak_tap_3: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
- lms_precision: k=195 lock=True, k=232 lock=True, k=270 lock=True, k=306 lock=True
