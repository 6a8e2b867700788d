# LMS step against tracking lag, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures step --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The case is that of the drift record: the PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples, four times faster than the specification's, and the figures cover the last 393216 of 1310720 samples. Each branch updates once every 1024 samples, so the drift turns by 0.0245 rad per update in the order-3 amplitude, 0.0203 in its phase, 0.0179 and 0.0148 in the order-5 amplitude and phase. The variant is specification throughout.

## 1 Model runs

The table below gives the fixed-point and floating-point figures per LMS_MU and branch, each the span figure with the worst 16384-sample window after it.

| LMS_MU | branch | fixed dB | float dB | fixed - float dB | 25 dB, worst window | settled at |
|---|---|---|---|---|---|---|
| 0x8000 | 0 | 29.0 (worst 27.1) | 29.0 (worst 27.2) | -0.04 | met | 606208 |
| 0x8000 | 1 | 29.1 (worst 25.9) | 29.1 (worst 25.9) | -0.04 | met | 409600 |
| 0x8000 | 2 | 28.3 (worst 23.7) | 28.4 (worst 23.7) | -0.04 | missed | 1196032 |
| 0x8000 | 3 | 27.2 (worst 23.6) | 27.2 (worst 23.6) | -0.03 | missed | 1146880 |
| 0xE000 | 0 | 30.5 (worst 28.2) | 30.5 (worst 28.3) | -0.06 | met | 163840 |
| 0xE000 | 1 | 30.7 (worst 27.3) | 30.7 (worst 27.3) | -0.03 | met | 131072 |
| 0xE000 | 2 | 29.8 (worst 25.0) | 29.8 (worst 25.0) | -0.02 | met | 147456 |
| 0xE000 | 3 | 28.9 (worst 25.1) | 28.9 (worst 25.1) | +0.00 | met | 262144 |
| 0xFFFF | 0 | 30.9 (worst 28.5) | 30.9 (worst 28.6) | -0.03 | met | 163840 |
| 0xFFFF | 1 | 31.1 (worst 27.6) | 31.1 (worst 27.7) | -0.04 | met | 131072 |
| 0xFFFF | 2 | 30.2 (worst 25.5) | 30.2 (worst 25.5) | -0.01 | met | 131072 |
| 0xFFFF | 3 | 29.3 (worst 25.5) | 29.3 (worst 25.6) | +0.00 | met | 262144 |

## 2 Modes of the update

The mean of R_k / E_k over the branch's blocks (R_k the block's correlation matrix of the taps, E_k its trace, the engine's E) has eigenvalues kappa. An error along a mode shrinks by the factor 1 - mu kappa per update, with mu = LMS_MU / 2^16. The shares are the PIM power that the fitted order-3 and order-5 coefficients put on each mode, relative to the whole PIM. The table below lists the 6 largest modes per branch.

| branch | mode 1: kappa, order 3, order 5 | mode 2: kappa, order 3, order 5 | mode 3: kappa, order 3, order 5 | mode 4: kappa, order 3, order 5 | mode 5: kappa, order 3, order 5 | mode 6: kappa, order 3, order 5 |
|---|---|---|---|---|---|---|
| 0 | 0.7669, -1.6 dB, -16.9 dB | 0.1297, -14.6 dB, -29.9 dB | 0.0541, -69.1 dB, -23.0 dB | 0.0199, -26.5 dB, -17.2 dB | 0.0143, -71.7 dB, -37.6 dB | 0.0077, -25.2 dB, -40.3 dB |
| 1 | 0.7696, -1.4 dB, -16.5 dB | 0.1269, -23.5 dB, -41.8 dB | 0.0553, -77.3 dB, -22.9 dB | 0.0194, -28.1 dB, -17.3 dB | 0.0141, -69.0 dB, -44.5 dB | 0.0076, -21.7 dB, -36.9 dB |
| 2 | 0.7674, -1.4 dB, -16.5 dB | 0.1267, -18.1 dB, -33.6 dB | 0.0562, -75.4 dB, -23.0 dB | 0.0207, -28.2 dB, -17.6 dB | 0.0143, -79.9 dB, -43.2 dB | 0.0074, -23.0 dB, -38.2 dB |
| 3 | 0.7657, -1.3 dB, -16.4 dB | 0.1276, -20.4 dB, -35.8 dB | 0.0560, -79.0 dB, -21.9 dB | 0.0216, -27.3 dB, -15.5 dB | 0.0140, -67.5 dB, -51.1 dB | 0.0076, -22.3 dB, -37.0 dB |

## 3 Lag alone

The recursion a += mu (R_k / E_k)(a(n_k) - a) runs on each branch's own blocks, with no noise, towards the drifting optimum a(n) = g3(n) a3 + g5(n) a5 fitted to the receive PIM. It gives the worst window of the lag alone. Steps above 0xFFFF do not fit the register and are shown for the trend. Floor is the worst window of the drifting optimum itself. The table below lists both, with the median block energy E and the factor mean(E) mean(1/E) of the gradient noise.

| branch | 0x4000 | 0x8000 | 0xC000 | 0xE000 | 0xFFFF | 0x18000 | 0x20000 | 0x28000 | floor dB | median E | mean(E) mean(1/E) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 24.5 | 27.2 | 28.0 | 28.4 | 28.8 | 30.4 | 31.7 | 16.6 | 71.6 | 0.458 | 6.94 |
| 1 | 25.7 | 26.5 | 27.4 | 27.8 | 28.3 | 29.9 | 29.3 | 19.7 | 71.6 | 0.466 | 4.82 |
| 2 | 22.8 | 23.8 | 24.8 | 25.3 | 25.8 | 27.5 | 27.9 | 22.3 | 71.6 | 0.449 | 4.90 |
| 3 | 23.2 | 23.9 | 24.7 | 25.2 | 25.6 | 27.2 | 27.5 | 16.8 | 71.8 | 0.431 | 5.33 |
