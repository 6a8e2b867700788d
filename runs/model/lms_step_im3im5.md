# LMS step against tracking lag, plan im3im5

| item | value |
|---|---|
| command | `python3 -m model.figures step --plan im3im5` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The case is that of the drift record: the PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples, four times faster than the specification's, and the figures cover the last 393216 of 1310720 samples. Each branch updates once every 1024 samples, so the drift turns by 0.0245 rad per update in the order-3 amplitude, 0.0203 in its phase, 0.0179 and 0.0148 in the order-5 amplitude and phase. The variant is specification throughout.

## 1 Model runs

The table below gives the fixed-point and floating-point figures per LMS_MU and branch, each the span figure with the worst 16384-sample window after it.

| LMS_MU | branch | fixed dB | float dB | fixed - float dB | 25 dB, worst window | settled at |
|---|---|---|---|---|---|---|
| 0x8000 | 0 | 28.8 (worst 26.9) | 28.9 (worst 26.9) | -0.09 | met | 786432 |
| 0x8000 | 1 | 28.8 (worst 25.1) | 28.9 (worst 25.2) | -0.08 | met | 540672 |
| 0x8000 | 2 | 29.1 (worst 25.0) | 29.1 (worst 25.0) | -0.04 | missed | 1212416 |
| 0x8000 | 3 | 26.9 (worst 23.0) | 27.0 (worst 23.0) | -0.03 | missed | 1163264 |
| 0xE000 | 0 | 30.5 (worst 28.6) | 30.5 (worst 28.6) | -0.02 | met | 786432 |
| 0xE000 | 1 | 30.9 (worst 27.2) | 30.9 (worst 27.2) | -0.04 | met | 180224 |
| 0xE000 | 2 | 30.6 (worst 27.5) | 30.6 (worst 27.5) | -0.01 | met | 147456 |
| 0xE000 | 3 | 28.6 (worst 25.0) | 28.6 (worst 25.0) | -0.06 | missed | 933888 |
| 0xFFFF | 0 | 30.9 (worst 29.1) | 31.0 (worst 29.1) | -0.04 | met | 786432 |
| 0xFFFF | 1 | 31.4 (worst 27.9) | 31.4 (worst 27.9) | -0.05 | met | 131072 |
| 0xFFFF | 2 | 31.0 (worst 28.2) | 31.0 (worst 28.2) | +0.00 | met | 131072 |
| 0xFFFF | 3 | 29.1 (worst 25.5) | 29.1 (worst 25.6) | -0.04 | met | 196608 |

## 2 Modes of the update

The mean of R_k / E_k over the branch's blocks (R_k the block's correlation matrix of the taps, E_k its trace, the engine's E) has eigenvalues kappa. An error along a mode shrinks by the factor 1 - mu kappa per update, with mu = LMS_MU / 2^16. The shares are the PIM power that the fitted order-3 and order-5 coefficients put on each mode, relative to the whole PIM. The table below lists the 6 largest modes per branch.

| branch | mode 1: kappa, order 3, order 5 | mode 2: kappa, order 3, order 5 | mode 3: kappa, order 3, order 5 | mode 4: kappa, order 3, order 5 | mode 5: kappa, order 3, order 5 | mode 6: kappa, order 3, order 5 |
|---|---|---|---|---|---|---|
| 0 | 0.7674, -1.7 dB, -16.9 dB | 0.1290, -23.1 dB, -39.9 dB | 0.0542, -73.1 dB, -23.4 dB | 0.0206, -27.0 dB, -17.5 dB | 0.0139, -64.2 dB, -57.4 dB | 0.0078, -22.2 dB, -37.1 dB |
| 1 | 0.7664, -1.4 dB, -16.6 dB | 0.1294, -23.4 dB, -40.6 dB | 0.0552, -71.5 dB, -23.1 dB | 0.0202, -28.7 dB, -17.0 dB | 0.0140, -62.3 dB, -44.3 dB | 0.0077, -21.7 dB, -36.5 dB |
| 2 | 0.7672, -1.4 dB, -16.6 dB | 0.1280, -18.1 dB, -33.6 dB | 0.0559, -68.0 dB, -23.7 dB | 0.0196, -29.1 dB, -18.6 dB | 0.0146, -67.8 dB, -44.9 dB | 0.0074, -22.9 dB, -37.4 dB |
| 3 | 0.7645, -1.6 dB, -16.7 dB | 0.1286, -20.6 dB, -36.8 dB | 0.0558, -77.6 dB, -23.5 dB | 0.0214, -29.7 dB, -18.2 dB | 0.0144, -69.8 dB, -51.0 dB | 0.0077, -22.6 dB, -37.4 dB |

## 3 Lag alone

The recursion a += mu (R_k / E_k)(a(n_k) - a) runs on each branch's own blocks, with no noise, towards the drifting optimum a(n) = g3(n) a3 + g5(n) a5 fitted to the receive PIM. It gives the worst window of the lag alone. Steps above 0xFFFF do not fit the register and are shown for the trend. Floor is the worst window of the drifting optimum itself. The table below lists both, with the median block energy E and the factor mean(E) mean(1/E) of the gradient noise.

| branch | 0x4000 | 0x8000 | 0xC000 | 0xE000 | 0xFFFF | 0x18000 | 0x20000 | 0x28000 | floor dB | median E | mean(E) mean(1/E) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 26.3 | 27.9 | 29.5 | 30.1 | 30.6 | 31.6 | 31.4 | 14.0 | 71.6 | 0.432 | 5.23 |
| 1 | 24.0 | 25.2 | 26.6 | 27.3 | 28.0 | 30.3 | 30.8 | 21.9 | 71.5 | 0.428 | 4.54 |
| 2 | 23.1 | 24.9 | 26.6 | 27.4 | 28.1 | 29.6 | 29.7 | 20.2 | 71.6 | 0.486 | 4.34 |
| 3 | 22.2 | 23.2 | 24.5 | 25.2 | 25.8 | 27.9 | 29.4 | 21.0 | 72.0 | 0.424 | 4.54 |
