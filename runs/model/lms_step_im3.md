# LMS step against tracking lag, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures step --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | fbd0bb3 |

The case is that of the drift record: the PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples, four times faster than the specification's, and the figures cover the last 393216 of 1310720 samples. Each branch updates once every 1024 samples, so the drift turns by 0.0245 rad per update in the order-3 amplitude, 0.0203 in its phase, 0.0179 and 0.0148 in the order-5 amplitude and phase. The variant is specification throughout.

## 1 Model runs

The table below gives the fixed-point and floating-point figures per LMS_MU and branch, each the span figure with the worst 16384-sample window after it.

| LMS_MU | branch | fixed dB | float dB | fixed - float dB | 25 dB, worst window | settled at |
|---|---|---|---|---|---|---|
| 0x8000 | 0 | 25.8 (worst 23.6) | 25.8 (worst 23.7) | -0.03 | missed | 1196032 |
| 0x8000 | 1 | 27.5 (worst 24.9) | 27.5 (worst 24.9) | -0.04 | missed | 999424 |
| 0x8000 | 2 | 27.3 (worst 24.4) | 27.3 (worst 24.4) | -0.02 | missed | 1163264 |
| 0x8000 | 3 | 25.8 (worst 22.4) | 25.8 (worst 22.4) | +0.01 | missed | 1163264 |
| 0xE000 | 0 | 26.8 (worst 24.1) | 26.8 (worst 24.0) | -0.01 | missed | 1064960 |
| 0xE000 | 1 | 29.7 (worst 27.0) | 29.8 (worst 27.1) | -0.02 | met | 131072 |
| 0xE000 | 2 | 29.8 (worst 26.5) | 29.8 (worst 26.5) | -0.00 | met | 655360 |
| 0xE000 | 3 | 28.4 (worst 25.3) | 28.4 (worst 25.2) | +0.01 | met | 278528 |
| 0xFFFF | 0 | 27.0 (worst 24.1) | 27.0 (worst 24.1) | +0.01 | missed | 1064960 |
| 0xFFFF | 1 | 30.3 (worst 27.5) | 30.4 (worst 27.5) | -0.02 | met | 131072 |
| 0xFFFF | 2 | 30.5 (worst 27.0) | 30.5 (worst 27.0) | -0.01 | met | 131072 |
| 0xFFFF | 3 | 29.1 (worst 26.1) | 29.1 (worst 26.0) | +0.00 | met | 278528 |

## 2 Modes of the update

The mean of R_k / E_k over the branch's blocks (R_k the block's correlation matrix of the taps, E_k its trace, the engine's E) has eigenvalues kappa. An error along a mode shrinks by the factor 1 - mu kappa per update, with mu = LMS_MU / 2^16. The shares are the PIM power that the fitted order-3 and order-5 coefficients put on each mode, relative to the whole PIM. The table below lists the 6 largest modes per branch.

| branch | mode 1: kappa, order 3, order 5 | mode 2: kappa, order 3, order 5 | mode 3: kappa, order 3, order 5 | mode 4: kappa, order 3, order 5 | mode 5: kappa, order 3, order 5 | mode 6: kappa, order 3, order 5 |
|---|---|---|---|---|---|---|
| 0 | 0.7290, -3.4 dB, -13.6 dB | 0.2296, -18.9 dB, -39.2 dB | 0.0314, -17.1 dB, -28.6 dB | 0.0052, -42.7 dB, -16.8 dB | 0.0022, -52.5 dB, -42.0 dB | 0.0020, -35.5 dB, -51.9 dB |
| 1 | 0.7137, -3.0 dB, -13.2 dB | 0.2230, -23.1 dB, -34.0 dB | 0.0306, -16.5 dB, -28.9 dB | 0.0199, -31.6 dB, -16.5 dB | 0.0085, -56.7 dB, -34.7 dB | 0.0020, -42.7 dB, -28.3 dB |
| 2 | 0.7126, -3.4 dB, -13.3 dB | 0.2236, -14.2 dB, -31.0 dB | 0.0308, -18.7 dB, -28.9 dB | 0.0202, -32.8 dB, -16.3 dB | 0.0086, -42.5 dB, -31.9 dB | 0.0020, -40.6 dB, -28.8 dB |
| 3 | 0.7125, -3.1 dB, -13.0 dB | 0.2213, -16.1 dB, -36.0 dB | 0.0301, -17.7 dB, -30.5 dB | 0.0223, -28.0 dB, -15.2 dB | 0.0094, -44.2 dB, -35.5 dB | 0.0021, -43.9 dB, -27.2 dB |

## 3 Lag alone

The recursion a += mu (R_k / E_k)(a(n_k) - a) runs on each branch's own blocks, with no noise, towards the drifting optimum a(n) = g3(n) a3 + g5(n) a5 fitted to the receive PIM. It gives the worst window of the lag alone. Steps above 0xFFFF do not fit the register and are shown for the trend. Floor is the worst window of the drifting optimum itself. The table below lists both, with the median block energy E and the factor mean(E) mean(1/E) of the gradient noise.

| branch | 0x4000 | 0x8000 | 0xC000 | 0xE000 | 0xFFFF | 0x18000 | 0x20000 | 0x28000 | floor dB | median E | mean(E) mean(1/E) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 23.3 | 24.1 | 24.3 | 24.4 | 24.4 | 24.0 | 23.3 | 19.1 | 74.4 | 0.453 | 2.98 |
| 1 | 24.0 | 25.4 | 26.5 | 27.3 | 27.9 | 29.5 | 30.3 | 29.2 | 76.2 | 0.494 | 2.75 |
| 2 | 23.9 | 25.0 | 26.2 | 26.9 | 27.5 | 29.6 | 31.0 | 28.3 | 76.0 | 0.493 | 2.77 |
| 3 | 21.9 | 24.1 | 25.7 | 26.2 | 26.6 | 28.1 | 28.9 | 26.9 | 75.7 | 0.511 | 2.96 |

## 4 T1 gain

Branch 0 misses at 0xFFFF. The run is repeated at that step with g1 one higher on it, which quadruples the power of T1 in the block energy. The other branches are as before. The largest T1 magnitude at the raised gain is 0.93 of full scale (above 1.0 a component can saturate). The table below gives the figures.

| branch | gains (g0, g1, g2) | fixed dB | float dB | fixed - float dB | 25 dB, worst window |
|---|---|---|---|---|---|
| 0 | [3, 1, 5] | 30.2 (worst 26.3) | 30.3 (worst 26.3) | -0.02 | met |
| 1 | [3, 1, 6] | 30.3 (worst 27.5) | 30.4 (worst 27.5) | -0.02 | met |
| 2 | [3, 1, 6] | 30.5 (worst 27.0) | 30.5 (worst 27.0) | -0.01 | met |
| 3 | [3, 1, 6] | 29.1 (worst 26.1) | 29.1 (worst 26.0) | +0.00 | met |
