# Review cases: T2-only plan, plan return, separate IM3/IM5 offsets

| item | value |
|---|---|
| command | `python3 -m model.figures review` |
| seeds | 31, 32, 33 |
| commit | 0cd22ca |

## 1 Plan with T2 only

The estimate is requested with a nominal delay 20 samples off. The table below lists its results.

| item | value |
|---|---|
| reference term | T2 |
| first estimate | lock True, D 146 (expected 146), O_IM5 78920, O_IM3 0 |
| suppression with fitted coefficients | 50.2 dB |
| second estimate, PIM absent in rx | lock False, D kept 143 |
| bypass during the estimate | yes |
| samples to leave bypass after the result | 0 |
| coefficients held | yes |
| suppression with held values, PIM back | 50.3 dB |
| retry | 4096 samples after the result, lock True, D 146 |

## 2 Plan A, plan B for 1008 samples, plan A again

Plan B's NCO word differs by 4096, so 2016 sub-samples move an accumulated phase by 131072 (half a turn). LMS is off; the coefficients are the fitted ones.

The table below compares the absolute-index NCO with a phase accumulator.

| NCO | before switch dB | after return dB | A restored |
|---|---|---|---|
| absolute | 50.6 | 50.5 | yes |
| accumulator | 50.6 | -6.0 | yes |

## 3 IM3 and IM5 in band, path one sample longer

Carriers 9.99 MHz apart, IM3 at -7.70..-2.29 MHz and IM5 at 0.49..9.00 MHz in the channel. The path gets one sample longer, the estimate is repeated and the stored coefficients are kept (LMS off).

The table below gives the suppression per spur before the change and after the second estimate (negative means worse than bypass).

| offsets | second estimate k | IM3 before dB | IM3 after dB | IM5 before dB | IM5 after dB | IM3 offset error deg | IM5 offset error deg |
|---|---|---|---|---|---|---|---|
| separate | 4 | 48.5 | 48.4 | 37.1 | 26.3 | 0.0 | -2.5 |
| common | 4 | 48.5 | 48.4 | 37.3 | -4.6 | 0.0 | 117.1 |
