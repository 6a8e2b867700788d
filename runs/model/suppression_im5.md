# Suppression, plan im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 18a26de |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 40.4 (worst 37.4) | 40.5 (worst 37.4) | -0.07 | met | met | yes | 98304 |
| specification | 1 | 39.6 (worst 37.8) | 39.6 (worst 37.9) | -0.02 | met | met | yes | 65536 |
| specification | 2 | 38.3 (worst 35.4) | 38.3 (worst 35.5) | -0.03 | met | met | yes | 81920 |
| specification | 3 | 37.1 (worst 33.9) | 37.1 (worst 33.9) | -0.04 | met | met | yes | 98304 |
| t1_plain | 0 | 40.4 (worst 37.4) | 40.5 (worst 37.4) | -0.07 | met | met | yes | 98304 |
| t1_plain | 1 | 39.6 (worst 37.8) | 39.6 (worst 37.9) | -0.02 | met | met | yes | 65536 |
| t1_plain | 2 | 38.3 (worst 35.4) | 38.3 (worst 35.5) | -0.03 | met | met | yes | 81920 |
| t1_plain | 3 | 37.1 (worst 33.9) | 37.1 (worst 33.9) | -0.04 | met | met | yes | 98304 |
| plan | 0 | 14.1 (worst 12.7) | 25.9 (worst 24.7) | -11.77 | missed | missed | no | never |
| plan | 1 | 20.3 (worst 17.2) | 30.2 (worst 27.3) | -9.89 | missed | missed | no | never |
| plan | 2 | 21.9 (worst 19.6) | 35.0 (worst 32.9) | -13.12 | missed | missed | no | never |
| plan | 3 | 26.3 (worst 22.2) | 42.2 (worst 39.5) | -15.87 | met | missed | no | 1064960 |
| peak_tap_3 | 0 | 21.5 (worst 20.0) | 40.5 (worst 37.4) | -18.98 | missed | missed | no | never |
| peak_tap_3 | 1 | 27.2 (worst 24.2) | 39.6 (worst 37.9) | -12.36 | met | missed | no | 999424 |
| peak_tap_3 | 2 | 26.9 (worst 24.6) | 38.3 (worst 35.5) | -11.42 | met | missed | no | 1097728 |
| peak_tap_3 | 3 | 28.2 (worst 24.9) | 37.1 (worst 33.9) | -8.96 | met | missed | no | 1048576 |
| lms_precision | 0 | 25.9 (worst 24.7) | 25.9 (worst 24.7) | +0.00 | met | missed | yes | never |
| lms_precision | 1 | 30.2 (worst 27.3) | 30.2 (worst 27.3) | -0.02 | met | met | yes | 262144 |
| lms_precision | 2 | 35.0 (worst 32.9) | 35.0 (worst 32.9) | -0.02 | met | met | yes | 147456 |
| lms_precision | 3 | 42.1 (worst 39.5) | 42.2 (worst 39.5) | -0.06 | met | met | yes | 98304 |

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
