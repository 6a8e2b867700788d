# LMS step against tracking lag, plan im3

| item | value |
|---|---|
| command | `python3 -m model.figures step --plan im3` |
| seeds | 10..13 (branches 0..3) |
| commit | 0cd22ca |

The case is that of the drift record: the PIM coefficients drift by 10 % in amplitude and 0.25 rad in phase with a period of 262144 samples, four times faster than the specification's, and the figures cover the last 393216 of 1310720 samples. Each branch updates once every 1024 samples, so the drift turns by 0.0245 rad per update in the order-3 amplitude, 0.0203 in its phase, 0.0179 and 0.0148 in the order-5 amplitude and phase. The variant is specification throughout.

## 1 Model runs

The table below gives the fixed-point and floating-point figures per LMS_MU and branch, each the span figure with the worst 16384-sample window after it.

| LMS_MU | branch | fixed dB | float dB | fixed - float dB | 25 dB, worst window | settled at |
|---|---|---|---|---|---|---|
| 0x8000 | 0 | 26.2 (worst 24.7) | 26.2 (worst 24.7) | -0.02 | missed | 1196032 |
| 0x8000 | 1 | 28.4 (worst 26.2) | 28.4 (worst 26.2) | -0.02 | met | 589824 |
| 0x8000 | 2 | 27.3 (worst 24.2) | 27.3 (worst 24.2) | -0.01 | missed | 1212416 |
| 0x8000 | 3 | 25.9 (worst 23.3) | 26.0 (worst 23.3) | -0.00 | missed | 1163264 |
| 0xE000 | 0 | 27.2 (worst 24.5) | 27.2 (worst 24.5) | -0.00 | missed | 1048576 |
| 0xE000 | 1 | 30.8 (worst 28.5) | 30.8 (worst 28.5) | +0.00 | met | 114688 |
| 0xE000 | 2 | 29.8 (worst 26.0) | 29.9 (worst 26.0) | -0.01 | met | 704512 |
| 0xE000 | 3 | 28.3 (worst 25.1) | 28.3 (worst 25.1) | -0.00 | met | 245760 |
| 0xFFFF | 0 | 27.4 (worst 24.5) | 27.4 (worst 24.6) | +0.00 | missed | 1048576 |
| 0xFFFF | 1 | 31.4 (worst 29.0) | 31.4 (worst 29.1) | -0.00 | met | 98304 |
| 0xFFFF | 2 | 30.5 (worst 26.4) | 30.5 (worst 26.4) | -0.03 | met | 327680 |
| 0xFFFF | 3 | 29.0 (worst 25.5) | 29.0 (worst 25.5) | -0.01 | met | 229376 |

## 2 Modes of the update

The mean of R_k / E_k over the branch's blocks (R_k the block's correlation matrix of the taps, E_k its trace, the engine's E) has eigenvalues kappa. An error along a mode shrinks by the factor 1 - mu kappa per update, with mu = LMS_MU / 2^16. The shares are the PIM power that the fitted order-3 and order-5 coefficients put on each mode, relative to the whole PIM. The table below lists the 6 largest modes per branch.

| branch | mode 1: kappa, order 3, order 5 | mode 2: kappa, order 3, order 5 | mode 3: kappa, order 3, order 5 | mode 4: kappa, order 3, order 5 | mode 5: kappa, order 3, order 5 | mode 6: kappa, order 3, order 5 |
|---|---|---|---|---|---|---|
| 0 | 0.7290, -3.2 dB, -13.2 dB | 0.2286, -19.1 dB, -40.9 dB | 0.0314, -16.9 dB, -28.3 dB | 0.0059, -41.0 dB, -15.5 dB | 0.0024, -68.0 dB, -40.4 dB | 0.0019, -35.5 dB, -58.4 dB |
| 1 | 0.7091, -2.8 dB, -12.9 dB | 0.2238, -22.4 dB, -33.8 dB | 0.0306, -16.2 dB, -28.4 dB | 0.0226, -30.7 dB, -15.2 dB | 0.0095, -52.3 dB, -33.6 dB | 0.0022, -41.9 dB, -26.9 dB |
| 2 | 0.7147, -3.2 dB, -13.2 dB | 0.2212, -14.2 dB, -30.9 dB | 0.0299, -18.8 dB, -29.5 dB | 0.0211, -30.6 dB, -15.0 dB | 0.0088, -43.2 dB, -31.3 dB | 0.0021, -43.3 dB, -27.6 dB |
| 3 | 0.7135, -3.2 dB, -13.1 dB | 0.2209, -16.1 dB, -35.6 dB | 0.0302, -17.8 dB, -29.3 dB | 0.0221, -30.2 dB, -15.6 dB | 0.0091, -44.6 dB, -35.2 dB | 0.0021, -46.6 dB, -27.7 dB |

## 3 Lag alone

The recursion a += mu (R_k / E_k)(a(n_k) - a) runs on each branch's own blocks, with no noise, towards the drifting optimum a(n) = g3(n) a3 + g5(n) a5 fitted to the receive PIM. It gives the worst window of the lag alone. Steps above 0xFFFF do not fit the register and are shown for the trend. Floor is the worst window of the drifting optimum itself. The table below lists both, with the median block energy E and the factor mean(E) mean(1/E) of the gradient noise.

| branch | 0x4000 | 0x8000 | 0xC000 | 0xE000 | 0xFFFF | 0x18000 | 0x20000 | 0x28000 | floor dB | median E | mean(E) mean(1/E) |
|---|---|---|---|---|---|---|---|---|---|---|---|
| 0 | 25.1 | 25.4 | 25.3 | 25.3 | 25.3 | 25.5 | 25.8 | 20.4 | 74.4 | 0.470 | 3.02 |
| 1 | 24.5 | 26.7 | 28.5 | 29.3 | 30.0 | 32.0 | 32.9 | 29.2 | 76.1 | 0.499 | 3.31 |
| 2 | 22.8 | 24.0 | 25.2 | 25.8 | 26.4 | 28.0 | 28.6 | 25.2 | 76.3 | 0.498 | 2.85 |
| 3 | 22.9 | 24.3 | 25.0 | 25.3 | 25.6 | 26.5 | 26.3 | 24.1 | 76.4 | 0.462 | 2.89 |

## 4 T1 gain

Branch 0 misses at 0xFFFF. The run is repeated at that step with g1 one higher on it, which quadruples the power of T1 in the block energy. The other branches are as before. The largest T1 magnitude at the raised gain is 0.93 of full scale (above 1.0 a component can saturate). The table below gives the figures.

| branch | gains (g0, g1, g2) | fixed dB | float dB | fixed - float dB | 25 dB, worst window |
|---|---|---|---|---|---|
| 0 | [3, 1, 5] | 31.4 (worst 29.5) | 31.4 (worst 29.5) | -0.01 | met |
| 1 | [3, 1, 6] | 31.4 (worst 29.0) | 31.4 (worst 29.1) | -0.00 | met |
| 2 | [3, 1, 6] | 30.5 (worst 26.4) | 30.5 (worst 26.4) | -0.03 | met |
| 3 | [3, 1, 6] | 29.0 (worst 25.5) | 29.0 (worst 25.5) | -0.01 | met |
