# Path change: recovery after the estimate

| item | value |
|---|---|
| command | `python3 -m model.figures path` |
| seeds | 202..233 (branch 2 PIM source), others as the CI case |
| commit | f0b8bec |

The case is est_path (model/est_cases.py) with the commands of tests/cases/tb_est_path.script, run in the model alone. Branch 2 carries plan im3im5, starts in the frame of an estimate on its first path with coefficients fitted up to the change, and its LMS runs at LMS_MU 0x4000. Its passive path becomes 1 3/8 samples longer at sample 2800. The host asks for an estimate at 3,328 (forced bypass up to the result index R), and its result moves the delay and both offsets with A held. Each figure is the PIM power over the residual PIM power in the channel (+-9 MHz) over the span named: before the change 1792 to 2799, changed 2816 to the grant, after the result R + 1 to R + 2048.

## 1 Cause

The table below compares the CI case (seed 202, 22528 samples) with R written into plan-table word 3, as the starting coefficients are fitted, and with word 3 left at 0, as the estimator cases wrote their plan tables while the fit used R. The correlation is that of the basis samples of T1 and T0 as the branch forms them.

| plan tables | before dB | changed dB | after the result dB | estimate lag, delay, offsets | abs(corr(T1, T0)) change to R, after R |
|---|---|---|---|---|---|
| R in the plan tables | 42.7 | -4.8 | 23.2 | k 4, (100, 184310, 75307) | 0.027, 0.001 |
| R = 0 in the plan tables | 13.7 | -4.8 | 15.4 | k 4, (100, 184310, 75307) | 0.930, 0.944 |

## 2 Seeds

The table below repeats the case for 32 seeds of branch 2's PIM source. Estimate is the figure with the LMS running, as in the test. Held is the same with the LMS off from R. Exact is the held set realigned by hand at R instead of the result, at the best of the three delays around the estimate's, with the phases of both spurs that leave the least residual (LMS off). Phase error is the estimate's offset against those phases.

| seed | R of T1 | lag | delay | before dB | changed dB | estimate dB | held dB | exact dB (delay) | phase error IM3, IM5 deg |
|---|---|---|---|---|---|---|---|---|---|
| 202 | 4110 | 4 | 100 | 42.7 | -4.8 | 23.2 | 23.0 | 23.2 (100) | -0.8, +11.3 |
| 203 | 4048 | 4 | 100 | 49.4 | -4.6 | 22.3 | 21.9 | 23.3 (100) | -2.5, +0.5 |
| 204 | 4212 | 5 | 100 | 49.6 | -5.0 | 19.8 | 19.6 | 23.8 (99) | +1.2, -1.8 |
| 205 | 4779 | 3 | 100 | 49.8 | -4.8 | 10.6 | 10.5 | 22.7 (101) | +9.0, -24.8 |
| 206 | 4919 | 4 | 100 | 49.2 | -5.1 | 22.8 | 22.5 | 23.5 (100) | +2.0, +0.8 |
| 207 | 4254 | 4 | 100 | 43.8 | -4.4 | 23.3 | 22.4 | 23.5 (100) | -2.0, +4.5 |
| 208 | 4789 | 4 | 100 | 42.4 | -4.7 | 16.0 | 13.7 | 22.3 (100) | +11.0, +1.2 |
| 209 | 4141 | 4 | 100 | 45.3 | -4.6 | 22.2 | 21.9 | 21.9 (100) | -0.0, +6.8 |
| 210 | 4181 | 5 | 100 | 50.3 | -4.7 | 18.7 | 17.8 | 20.2 (99) | +2.0, +5.8 |
| 211 | 4087 | 5 | 100 | 43.2 | -4.9 | 19.1 | 18.5 | 22.5 (99) | -3.0, +1.0 |
| 212 | 4521 | 4 | 100 | 47.6 | -4.9 | 21.4 | 21.0 | 22.9 (100) | -3.0, +2.8 |
| 213 | 4209 | 4 | 100 | 43.6 | -4.9 | 20.6 | 20.2 | 23.6 (100) | -4.2, -5.8 |
| 214 | 4561 | 5 | 100 | 43.0 | -4.5 | 17.7 | 17.0 | 21.0 (99) | +4.2, -17.8 |
| 215 | 4040 | 4 | 100 | 47.0 | -4.9 | 24.1 | 23.2 | 24.0 (100) | +1.8, -3.5 |
| 216 | 4024 | 4 | 100 | 47.7 | -5.0 | 22.0 | 21.7 | 21.8 (100) | +0.5, +4.2 |
| 217 | 4132 | 4 | 100 | 47.7 | -4.3 | 20.3 | 19.2 | 21.3 (100) | +3.8, -1.2 |
| 218 | 4376 | 4 | 100 | 49.8 | -4.3 | 24.1 | 23.2 | 23.9 (100) | +1.5, -4.5 |
| 219 | 4469 | 4 | 100 | 44.5 | -4.5 | 19.2 | 18.3 | 21.7 (100) | -5.0, +2.2 |
| 220 | 4509 | 4 | 100 | 50.2 | -4.5 | 22.5 | 21.9 | 22.1 (100) | +1.0, +0.5 |
| 221 | 4604 | 4 | 100 | 52.7 | -4.6 | 24.6 | 24.0 | 24.0 (100) | -0.0, -0.0 |
| 222 | 3975 | 4 | 100 | 52.9 | -4.5 | 23.6 | 23.2 | 24.1 (100) | +1.5, -14.2 |
| 223 | 4054 | 4 | 100 | 41.3 | -4.8 | 18.5 | 17.5 | 24.1 (100) | -6.8, -1.0 |
| 224 | 4132 | 4 | 100 | 52.1 | -4.5 | 22.1 | 21.3 | 22.7 (100) | +2.5, +3.8 |
| 225 | 4501 | 99 | 195 | 47.4 | -4.8 | -3.7 | -4.5 | -4.3 (196) | +57.8, -69.5 |
| 226 | 4420 | 4 | 100 | 51.7 | -4.7 | 23.6 | 23.0 | 23.9 (100) | +1.8, -3.0 |
| 227 | 4444 | 4 | 100 | 45.9 | -4.6 | 23.8 | 23.4 | 24.0 (100) | +1.5, -2.8 |
| 228 | 4167 | 4 | 100 | 48.7 | -4.4 | 22.7 | 21.8 | 22.7 (100) | -2.0, -3.2 |
| 229 | 4180 | 4 | 100 | 43.5 | -4.8 | 23.0 | 21.9 | 22.8 (100) | -2.0, -4.8 |
| 230 | 4346 | 5 | 100 | 49.8 | -4.9 | 15.1 | 14.4 | 23.2 (99) | -9.0, -7.8 |
| 231 | 4283 | 4 | 100 | 48.7 | -4.8 | 18.7 | 18.0 | 23.1 (100) | -6.0, +6.3 |
| 232 | 4077 | 4 | 100 | 45.5 | -4.4 | 18.0 | 17.2 | 21.2 (100) | -6.3, +0.2 |
| 233 | 4203 | 5 | 100 | 48.2 | -4.9 | 17.1 | 16.5 | 22.9 (99) | +5.8, +11.5 |

Exact realignment gives -4.3 to 24.1 dB (median 22.9), the estimate -3.7 to 24.6 dB (median 21.7). The specification's figure after the result is 20.0 dB. The estimate misses it in 13 of 32 seeds (204, 205, 208, 210, 211, 214, 219, 223, 225, 230, 231, 232, 233).
Every seed meets 25.0 dB before the change: yes.

## 3 LMS after the result

The table below runs the case for 151552 samples, each length being its own realization, with the CI cases' LMS_MU 0x4000 and the model figures' 0xE000. Each column is a span counted from R.

| seed | LMS_MU | R + 1 to 2048 dB | R + 2049 to 4096 dB | R + 4097 to 8192 dB | R + 8193 to 16384 dB | R + 16385 to 32768 dB | R + 32769 to 131839 dB | 25 dB in every later span from |
|---|---|---|---|---|---|---|---|---|
| 202 | 0x4000 | 21.6 | 22.5 | 23.2 | 24.9 | 25.1 | 28.7 | R + 16385 |
| 203 | 0x4000 | 25.1 | 26.2 | 24.5 | 24.5 | 23.7 | 23.0 | never |
| 204 | 0x4000 | 19.9 | 19.4 | 18.2 | 21.3 | 22.5 | 22.6 | never |
| 205 | 0x4000 | 24.0 | 23.9 | 24.5 | 25.3 | 25.6 | 27.7 | R + 8193 |
| 206 | 0x4000 | 21.9 | 22.9 | 25.4 | 27.0 | 26.7 | 24.9 | never |
| 207 | 0x4000 | 18.9 | 21.0 | 21.7 | 22.8 | 23.6 | 24.1 | never |
| 208 | 0x4000 | 21.6 | 23.0 | 21.9 | 24.6 | 26.6 | 25.9 | R + 16385 |
| 209 | 0x4000 | 20.1 | 22.0 | 23.0 | 26.1 | 25.1 | 29.6 | R + 8193 |
| 202 | 0xE000 | 23.4 | 25.4 | 27.3 | 31.4 | 28.2 | 32.9 | R + 2049 |
| 203 | 0xE000 | 25.3 | 27.5 | 27.2 | 28.4 | 28.3 | 28.2 | R + 1 |
| 204 | 0xE000 | 20.3 | 20.9 | 21.1 | 25.1 | 28.2 | 28.6 | R + 8193 |
| 205 | 0xE000 | 24.4 | 24.8 | 27.5 | 28.9 | 30.3 | 30.8 | R + 4097 |
| 206 | 0xE000 | 24.5 | 26.8 | 29.7 | 32.1 | 32.0 | 29.0 | R + 2049 |
| 207 | 0xE000 | 20.3 | 23.8 | 24.7 | 27.7 | 27.5 | 28.3 | R + 8193 |
| 208 | 0xE000 | 22.9 | 26.5 | 24.5 | 29.4 | 30.2 | 30.0 | R + 8193 |
| 209 | 0xE000 | 22.0 | 25.3 | 28.7 | 30.9 | 29.4 | 32.8 | R + 2049 |
