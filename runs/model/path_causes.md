# Path change: causes of the estimate's misses

| item | value |
|---|---|
| command | `python3 -m model.figures path-causes` |
| seeds | 202..233 (branch 2 PIM source), others as the CI case |
| commit | 65c4d26 |

The case is that of path_change.md, section 2, at DEPTH 1127 and W 282. Each variant changes one rule of the estimate, in floating point, or takes the receive noise or the drift of the PIM gains out of branch 2's source. The last two variants are the bit-exact model. A miss is an estimate below the specification's 20.0 dB after the result. Delay off counts the seeds whose best whole sample is not the estimate's. The phase errors are taken over the other seeds.

## 1 Variants

The table below gives each variant's misses and phase errors over the 32 seeds.

| variant | rule | misses | seeds missed | delay off | IM3 error rms, max deg | IM5 error rms deg |
|---|---|---|---|---|---|---|
| A | single lag, largest |R|^2 | 13 | 205, 208, 210, 211, 214, 219, 222, 223, 225, 230, 231, 232, 233 | 205, 210, 211, 214, 222, 225, 230, 233 | 3.8, 11.0 | 4.7 |
| B | single lag, largest |R|^2, no receive noise | 13 | 205, 208, 210, 211, 214, 219, 222, 223, 225, 230, 231, 232, 233 | 205, 210, 211, 214, 222, 225, 230, 233 | 3.8, 10.8 | 4.6 |
| C | single lag, largest |R|^2, no PIM drift | 13 | 205, 208, 210, 211, 212, 214, 221, 222, 225, 227, 228, 231, 233 | 205, 210, 211, 214, 222, 225, 233 | 4.4, 13.5 | 4.9 |
| D | T0, T2 fit, largest |R|^2 | 13 | 205, 208, 210, 211, 214, 219, 222, 223, 225, 230, 231, 232, 233 | 205, 210, 211, 214, 222, 225, 230, 233 | 3.8, 11.0 | 3.2 |
| E | R over three lags, largest |R|^2 | 13 | 205, 208, 210, 211, 214, 219, 222, 223, 225, 230, 231, 232, 233 | 205, 210, 211, 214, 222, 225, 230, 233 | 4.0, 11.0 | 5.0 |
| F | T0, T1 fit, largest |R|^2 | 10 | 205, 210, 211, 213, 214, 222, 225, 227, 230, 233 | 205, 210, 211, 214, 222, 225, 230, 233 | 3.0, 6.5 | 4.7 |
| G | single lag, largest |R|^2 / Eu | 12 | 205, 208, 210, 211, 212, 214, 219, 223, 225, 230, 231, 232 | 210, 211, 212 | 4.3, 11.0 | 9.6 |
| H | T0, T1 fit, largest |R|^2 / Eu (model) | 6 | 205, 210, 211, 212, 213, 227 | 210, 211, 212 | 3.1, 6.5 | 9.6 |
| I | T0, T1 fit, largest |R|^2 / Eu, no PIM drift | 3 | 210, 211, 212 | 210, 211, 212 | 1.4, 3.5 | 10.8 |

## 2 Seeds

The table below gives the estimate's figure in dB and its IM3 phase error in degrees for every seed that a variant misses, one column per variant.

| seed | A | B | C | D | E | F | G | H | I |
|---|---|---|---|---|---|---|---|---|---|
| 205 | 10.6 (delay) | 10.6 (delay) | 11.3 (delay) | 10.6 (delay) | 10.7 (delay) | 9.8 (delay) | 17.5 (+6.5) | 18.3 (+5.5) | 20.2 (+3.5) |
| 208 | 16.0 (+11.0) | 16.1 (+10.8) | 14.4 (+13.5) | 16.0 (+11.0) | 15.9 (+11.0) | 21.7 (-2.0) | 16.0 (+11.0) | 21.7 (-2.0) | 22.9 (+2.0) |
| 210 | 18.6 (delay) | 18.7 (delay) | 20.0 (delay) | 18.6 (delay) | 18.5 (delay) | 18.1 (delay) | 18.6 (delay) | 18.1 (delay) | 19.7 (delay) |
| 211 | 19.1 (delay) | 19.1 (delay) | 20.0 (delay) | 19.1 (delay) | 19.3 (delay) | 19.8 (delay) | 19.1 (delay) | 19.8 (delay) | 19.3 (delay) |
| 212 | 21.4 (-2.8) | 21.4 (-2.8) | 18.6 (-6.3) | 21.7 (-2.8) | 21.0 (-3.2) | 22.8 (+2.2) | 19.2 (delay) | 17.6 (delay) | 19.9 (delay) |
| 213 | 20.7 (-4.0) | 20.6 (-4.2) | 24.4 (+0.5) | 20.7 (-4.0) | 20.2 (-4.5) | 18.2 (-6.5) | 20.7 (-4.0) | 18.2 (-6.5) | 22.2 (-2.8) |
| 214 | 17.7 (delay) | 17.7 (delay) | 18.3 (delay) | 17.9 (delay) | 17.2 (delay) | 17.8 (delay) | 18.1 (+6.0) | 21.0 (-2.2) | 22.8 (-1.2) |
| 219 | 19.2 (-5.0) | 19.2 (-5.0) | 22.3 (-2.0) | 19.2 (-5.0) | 18.8 (-5.5) | 20.3 (-3.8) | 19.2 (-5.0) | 20.3 (-3.8) | 23.1 (-0.5) |
| 221 | 24.6 (-0.0) | 24.5 (-0.2) | 18.6 (-6.5) | 24.6 (-0.0) | 24.2 (-0.8) | 21.5 (+5.0) | 24.6 (-0.0) | 21.5 (+5.0) | 24.7 (+1.8) |
| 222 | 12.9 (delay) | 12.9 (delay) | 13.3 (delay) | 13.0 (delay) | 12.9 (delay) | 12.9 (delay) | 22.4 (+2.0) | 20.6 (+4.2) | 23.4 (+0.8) |
| 223 | 18.5 (-6.8) | 18.5 (-6.8) | 22.0 (-3.2) | 18.5 (-6.8) | 17.7 (-7.8) | 21.4 (-4.0) | 18.5 (-6.8) | 21.4 (-4.0) | 24.2 (-0.8) |
| 225 | -3.7 (delay) | -3.7 (delay) | -3.7 (delay) | -3.7 (delay) | -3.7 (delay) | -3.7 (delay) | 17.4 (-7.3) | 21.7 (-3.0) | 23.0 (-1.5) |
| 227 | 23.7 (+1.5) | 23.6 (+1.5) | 19.3 (+5.8) | 23.7 (+1.5) | 24.0 (+1.0) | 19.8 (-5.0) | 23.7 (+1.5) | 19.8 (-5.0) | 23.4 (-1.5) |
| 228 | 22.7 (-2.0) | 22.7 (-2.0) | 19.5 (-6.3) | 22.7 (-2.0) | 22.6 (-2.2) | 22.3 (+1.5) | 22.7 (-2.0) | 22.3 (+1.5) | 22.4 (+1.0) |
| 230 | 14.9 (delay) | 14.9 (delay) | 22.5 (-3.2) | 15.0 (delay) | 15.1 (delay) | 18.0 (delay) | 18.6 (-7.3) | 23.0 (-2.0) | 23.6 (+0.5) |
| 231 | 18.7 (-6.0) | 18.7 (-6.0) | 17.0 (-8.2) | 18.7 (-6.0) | 18.3 (-6.3) | 23.4 (-0.2) | 18.7 (-6.0) | 23.4 (-0.2) | 24.5 (-0.0) |
| 232 | 18.0 (-6.3) | 18.0 (-6.3) | 20.9 (-4.2) | 18.0 (-6.3) | 17.6 (-6.8) | 20.4 (-3.2) | 18.0 (-6.3) | 20.4 (-3.2) | 23.7 (-1.0) |
| 233 | 17.1 (delay) | 17.1 (delay) | 18.1 (delay) | 17.1 (delay) | 16.8 (delay) | 17.8 (delay) | 22.9 (+1.2) | 23.0 (-0.2) | 22.5 (-2.0) |
