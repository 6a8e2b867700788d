# Path change: recovery after the estimate

| item | value |
|---|---|
| command | `python3 -m model.figures path` |
| seeds | 202..233 (branch 2 PIM source), others as the CI case |
| commit | 18a26de |

The case is est_path (model/est_cases.py) with the commands of tests/cases/tb_est_path.script, run in the model alone. Branch 2 carries plan im3im5, starts in the frame of an estimate on its first path with coefficients fitted up to the change, and its LMS runs at LMS_MU 0x4000. Its passive path becomes 1 3/8 samples longer at sample 2800. The host asks for an estimate at 3,328 (forced bypass up to the result index R), and its result moves the delay and both offsets with A held. Each figure is the PIM power over the residual PIM power in the channel (+-9 MHz) over the span named: before the change 1792 to 2799, changed 2816 to the grant, after the result R + 1 to R + 2048.

## 1 Cause

The table below compares the CI case (seed 202, 22528 samples) with R written into plan-table word 3, as the starting coefficients are fitted, and with word 3 left at 0, as the estimator cases wrote their plan tables while the fit used R. The correlation is that of the basis samples of T1 and T0 as the branch forms them.

| plan tables | before dB | changed dB | after the result dB | estimate lag, delay, offsets | abs(corr(T1, T0)) change to R, after R |
|---|---|---|---|---|---|
| R in the plan tables | 43.7 | -4.8 | 23.3 | k 4, (100, 184597, 70630) | 0.027, 0.001 |
| R = 0 in the plan tables | 13.6 | -4.8 | 15.2 | k 4, (100, 184597, 70630) | 0.930, 0.944 |

## 2 Seeds

The table below repeats the case for 32 seeds of branch 2's PIM source. Estimate is the figure with the LMS running, as in the test. Held is the same with the LMS off from R. Exact is the held set realigned by hand at R instead of the result, at the best of the three delays around the estimate's, with the phases of both spurs that leave the least residual (LMS off). Phase error is the estimate's offset against those phases.

| seed | R of T1 | lag | delay | before dB | changed dB | estimate dB | held dB | exact dB (delay) | phase error IM3, IM5 deg |
|---|---|---|---|---|---|---|---|---|---|
| 202 | 4110 | 4 | 100 | 43.7 | -4.8 | 23.3 | 23.1 | 23.2 (100) | -0.2, +5.0 |
| 203 | 4048 | 4 | 100 | 47.9 | -4.6 | 21.8 | 21.3 | 23.3 (100) | -3.0, -0.8 |
| 204 | 4212 | 4 | 100 | 50.7 | -5.0 | 23.3 | 22.9 | 23.8 (100) | +1.8, -0.8 |
| 205 | 4779 | 4 | 100 | 51.5 | -4.8 | 10.6 | 10.0 | 22.7 (100) | +17.5, +4.8 |
| 206 | 4919 | 4 | 100 | 49.1 | -5.1 | 22.1 | 21.7 | 23.5 (100) | +2.8, -0.2 |
| 207 | 4254 | 4 | 100 | 43.3 | -4.4 | 22.0 | 20.4 | 23.5 (100) | -4.0, +2.8 |
| 208 | 4789 | 4 | 100 | 43.9 | -4.7 | 16.5 | 14.2 | 22.3 (100) | +10.2, +2.2 |
| 209 | 4141 | 4 | 100 | 45.6 | -4.6 | 22.0 | 21.9 | 21.9 (100) | -0.5, +5.0 |
| 210 | 4181 | 5 | 100 | 50.1 | -4.7 | 18.9 | 18.1 | 20.2 (99) | +0.5, +6.8 |
| 211 | 4087 | 4 | 100 | 43.1 | -4.9 | 18.5 | 17.4 | 22.5 (100) | -6.5, -24.5 |
| 212 | 4521 | 5 | 100 | 46.5 | -4.9 | 18.8 | 18.6 | 22.9 (99) | +1.8, +7.3 |
| 213 | 4209 | 4 | 100 | 42.8 | -4.9 | 18.9 | 18.4 | 23.6 (100) | -5.8, -3.0 |
| 214 | 4561 | 4 | 100 | 43.4 | -4.5 | 17.9 | 17.0 | 21.0 (100) | +6.5, -1.8 |
| 215 | 4040 | 4 | 100 | 46.3 | -4.9 | 23.5 | 22.3 | 24.0 (100) | +2.5, -2.8 |
| 216 | 4024 | 4 | 100 | 48.8 | -5.0 | 22.0 | 21.7 | 21.8 (100) | -0.2, +6.0 |
| 217 | 4132 | 4 | 100 | 47.7 | -4.3 | 20.5 | 19.4 | 21.3 (100) | +3.5, -5.8 |
| 218 | 4376 | 4 | 100 | 49.8 | -4.3 | 24.1 | 23.1 | 23.9 (100) | +1.8, +4.8 |
| 219 | 4469 | 4 | 100 | 44.2 | -4.5 | 19.6 | 18.7 | 21.7 (100) | -4.5, +0.2 |
| 220 | 4509 | 4 | 100 | 50.8 | -4.5 | 22.4 | 21.9 | 22.1 (100) | +1.0, -0.0 |
| 221 | 4604 | 4 | 100 | 53.4 | -4.6 | 24.6 | 24.0 | 24.0 (100) | -0.0, +6.8 |
| 222 | 3975 | 4 | 100 | 53.1 | -4.5 | 23.8 | 23.3 | 24.0 (100) | +1.5, -4.8 |
| 223 | 4054 | 4 | 100 | 42.4 | -4.8 | 24.0 | 23.6 | 24.1 (100) | +1.2, -0.8 |
| 224 | 4132 | 4 | 100 | 49.7 | -4.5 | 22.4 | 21.7 | 22.7 (100) | +2.0, -0.2 |
| 225 | 4501 | 4 | 100 | 48.4 | -4.8 | 17.3 | 16.2 | 23.5 (100) | +8.0, -1.2 |
| 226 | 4420 | 4 | 100 | 49.8 | -4.7 | 23.2 | 22.5 | 23.9 (100) | +2.2, -3.8 |
| 227 | 4444 | 4 | 100 | 44.3 | -4.7 | 24.0 | 23.8 | 24.0 (100) | +0.8, -5.5 |
| 228 | 4167 | 4 | 100 | 48.7 | -4.4 | 22.8 | 22.7 | 22.8 (100) | +0.5, -7.8 |
| 229 | 4180 | 4 | 100 | 43.8 | -4.8 | 23.1 | 22.0 | 22.8 (100) | -2.0, -5.0 |
| 230 | 4346 | 4 | 100 | 47.9 | -4.9 | 20.6 | 19.1 | 23.2 (100) | -5.0, -2.0 |
| 231 | 4283 | 4 | 100 | 48.0 | -4.8 | 22.4 | 20.7 | 23.1 (100) | +3.2, +10.5 |
| 232 | 4077 | 4 | 100 | 45.2 | -4.4 | 21.5 | 21.0 | 21.2 (100) | -1.2, -4.0 |
| 233 | 4203 | 4 | 100 | 49.6 | -4.9 | 23.0 | 22.9 | 23.0 (100) | -0.5, +1.5 |

Exact realignment gives 20.2 to 24.1 dB (median 23.0), the estimate 10.6 to 24.6 dB (median 22.0). The specification's figure after the result is 20.0 dB. The estimate misses it in 9 of 32 seeds (205, 208, 210, 211, 212, 213, 214, 219, 225).
Every seed meets 25.0 dB before the change: yes.

## 3 LMS after the result

The table below runs the case for 151552 samples, each length being its own realization, with the CI cases' LMS_MU 0x4000 and the model figures' 0xE000. Each column is a span counted from R.

| seed | LMS_MU | R + 1 to 2048 dB | R + 2049 to 4096 dB | R + 4097 to 8192 dB | R + 8193 to 16384 dB | R + 16385 to 32768 dB | R + 32769 to 131839 dB | 25 dB in every later span from |
|---|---|---|---|---|---|---|---|---|
| 202 | 0x4000 | 20.9 | 22.1 | 23.0 | 24.8 | 24.9 | 28.6 | R + 32769 |
| 203 | 0x4000 | 22.2 | 25.7 | 25.0 | 25.0 | 25.1 | 23.8 | never |
| 204 | 0x4000 | 19.8 | 19.3 | 18.1 | 21.3 | 22.5 | 22.6 | never |
| 205 | 0x4000 | 22.5 | 24.3 | 25.5 | 25.5 | 24.8 | 27.6 | R + 32769 |
| 206 | 0x4000 | 21.5 | 22.6 | 25.3 | 27.0 | 26.8 | 25.0 | R + 4097 |
| 207 | 0x4000 | 19.4 | 21.2 | 21.6 | 22.8 | 23.6 | 23.9 | never |
| 208 | 0x4000 | 21.7 | 23.3 | 22.5 | 24.9 | 27.0 | 26.3 | R + 16385 |
| 209 | 0x4000 | 19.9 | 21.9 | 22.9 | 26.1 | 25.1 | 29.4 | R + 8193 |
| 202 | 0xE000 | 23.0 | 25.3 | 27.1 | 31.1 | 28.0 | 32.8 | R + 2049 |
| 203 | 0xE000 | 22.3 | 27.3 | 27.4 | 28.4 | 30.0 | 29.0 | R + 2049 |
| 204 | 0xE000 | 20.2 | 21.1 | 21.1 | 25.1 | 28.2 | 28.6 | R + 8193 |
| 205 | 0xE000 | 22.9 | 25.1 | 28.3 | 29.6 | 29.2 | 30.5 | R + 2049 |
| 206 | 0xE000 | 24.5 | 26.9 | 29.7 | 32.1 | 32.1 | 29.1 | R + 2049 |
| 207 | 0xE000 | 20.6 | 23.6 | 24.4 | 27.6 | 27.3 | 28.2 | R + 8193 |
| 208 | 0xE000 | 23.2 | 26.6 | 25.1 | 29.8 | 30.7 | 30.3 | R + 2049 |
| 209 | 0xE000 | 21.9 | 25.3 | 28.7 | 30.9 | 29.3 | 32.8 | R + 2049 |
