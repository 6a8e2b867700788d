# Suppression, plan im5

| item | value |
|---|---|
| command | `python3 -m model.figures suppression --plan im5` |
| seeds | 10..13 (branches 0..3) |
| commit | f0b8bec |

The receive PIM is set to -40 dBFS and the receive noise to -80 dBFS. The PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 1048576 samples. The LMS of branch b starts at sample 18496 + 16384 b, 64 samples after its own estimate, because the four estimates share the estimator. The run has 1310720 samples and the figures cover the last 393216, in channel (+-9 MHz). Each figure is the PIM power over the residual PIM power in the whole measurement span, with the worst 16384-sample window after it.

The table below lists the figures per variant and branch. Settled is the first window start from which every window of the fixed-point run meets 25 dB, on the grid of the measurement windows.

| variant | branch | fixed dB | float dB | fixed - float dB | 25 dB, span | 25 dB, worst window | within 0.5 dB | settled at |
|---|---|---|---|---|---|---|---|---|
| specification | 0 | 40.4 (worst 37.7) | 40.5 (worst 37.8) | -0.07 | met | met | yes | 114688 |
| specification | 1 | 39.8 (worst 37.2) | 39.9 (worst 37.2) | -0.07 | met | met | yes | 65536 |
| specification | 2 | 37.9 (worst 35.5) | 37.9 (worst 35.6) | -0.05 | met | met | yes | 81920 |
| specification | 3 | 37.0 (worst 34.5) | 37.1 (worst 34.6) | -0.04 | met | met | yes | 98304 |
| t1_plain | 0 | 40.4 (worst 37.7) | 40.5 (worst 37.8) | -0.07 | met | met | yes | 114688 |
| t1_plain | 1 | 39.8 (worst 37.2) | 39.9 (worst 37.2) | -0.07 | met | met | yes | 65536 |
| t1_plain | 2 | 37.9 (worst 35.5) | 37.9 (worst 35.6) | -0.05 | met | met | yes | 81920 |
| t1_plain | 3 | 37.0 (worst 34.5) | 37.1 (worst 34.6) | -0.04 | met | met | yes | 98304 |
| plan | 0 | 14.7 (worst 12.9) | 26.3 (worst 24.3) | -11.54 | missed | missed | no | never |
| plan | 1 | 22.0 (worst 17.6) | 30.5 (worst 26.5) | -8.49 | missed | missed | no | never |
| plan | 2 | 21.8 (worst 18.2) | 35.1 (worst 32.2) | -13.35 | missed | missed | no | never |
| plan | 3 | 26.3 (worst 24.0) | 41.8 (worst 39.5) | -15.55 | met | missed | no | 1064960 |
| peak_tap_3 | 0 | 22.7 (worst 20.1) | 40.5 (worst 37.8) | -17.82 | missed | missed | no | never |
| peak_tap_3 | 1 | 28.8 (worst 25.2) | 39.9 (worst 37.2) | -11.06 | met | met | no | 557056 |
| peak_tap_3 | 2 | 26.3 (worst 22.5) | 37.9 (worst 35.6) | -11.58 | met | missed | no | 1048576 |
| peak_tap_3 | 3 | 28.3 (worst 26.1) | 37.1 (worst 34.6) | -8.75 | met | met | no | 573440 |
| lms_precision | 0 | 26.3 (worst 24.3) | 26.3 (worst 24.3) | +0.01 | met | missed | yes | 1163264 |
| lms_precision | 1 | 30.5 (worst 26.5) | 30.5 (worst 26.5) | +0.00 | met | met | yes | 294912 |
| lms_precision | 2 | 35.1 (worst 32.2) | 35.1 (worst 32.2) | +0.00 | met | met | yes | 131072 |
| lms_precision | 3 | 41.7 (worst 39.5) | 41.8 (worst 39.5) | -0.08 | met | met | yes | 114688 |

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
