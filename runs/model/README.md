# Model figures

The figures in this folder come from the bit-exact model (model/fixed.py) and its floating-point twin (model/floatmodel.py), driven by the synthetic scenarios of model/scenario.py. Each record names the command that wrote it, the seeds and the commit whose model made it. `make model-figures` runs all of them in sequence (1,798 s at commit 6235a84 on a loaded machine, of which the two step records took about 4 and 3 minutes).

## 1 Scenario

Each branch carries two band-limited complex Gaussian carriers at 30.72 MS/s, -16.5 dBFS rms each, clipped at 0.6 of full scale. The PIM is a Parallel Hammerstein source of orders 3 and 5 with three and two memory taps, formed on the composite signal at 245.76 MS/s, as in *Sub-Band Digital Predistortion for Noncontiguous Carriers: Implementation and Testing*, Section 2.2. Its coefficients drift by 10 % in amplitude and 0.25 rad in phase, with periods of 2^20 samples and more (2^18 in the drift records). The receive channel is shifted to baseband, filtered flat to 10 MHz and decimated to 30.72 MS/s. The passive delays are 985 3/8, 985 5/8, 985 7/8 and 985 1/8 samples, release 2's nominal passive delay, so each estimate's window is clipped to lags 845 to 1,126 (200 3/8, 237 5/8, 274 7/8 and 311 1/8 samples, with DEPTH 1,024, in the records before commit f0b8bec). The PIM is set to -40 dBFS and the receive noise to -80 dBFS in the receive channel.

The estimates of the four branches are requested at sample 2,048 and share the estimator, so the result of branch b comes 16,384 (b + 1) samples after the request and its LMS starts 64 samples later (branch 0 at 18,496), with LMS_MU 0xFFFF. Convergence is taken to end at sample 917,504. Suppression is measured in the channel (+-9 MHz) on the residual with the receive noise taken out, from there to the end of the 1,310,720-sample run (393,216 samples), and in each of its 24 windows of 16,384 samples. The settled column of each record gives the first window, on the same grid, from which every later window meets 25 dB.

The plans are listed below. R is the orthogonalization constant of T1 that the scenario takes from the first 65,536 carrier samples of each branch.

| plan | carriers (MHz) | carrier bandwidth | spur in the channel | terms | R |
|---|---|---|---|---|---|
| im3 | +17.1, -17.1 | 2.7 MHz | IM3 upper, 1.5 MHz below centre | T0, T1 | 4,188 to 4,506 |
| im5 | +17.1, -17.1 | 2.7 MHz | IM5 upper, 1.2 MHz above centre | T2 | none |
| im3im5 | +4.995, -4.995 | 1.8 MHz | IM3 at -5 MHz and IM5 at +5 MHz | T0, T1, T2 | 4,197 to 4,578 |
| three_nco | as im3im5 | 1.8 MHz | T1 moved 480 kHz off its spur | datapath test only | |

## 2 Results

The table below gives the smallest figure over the four branches for each plan and variant. "Specification" is the model as specified, with T1 orthogonalized against T0. "t1_plain" is the same with R = 0, which was the specification before T1 was orthogonalized. "Plan" is the first draft of the LMS scaling and the estimator rule, with T1 plain.

| plan | variant | fixed, span (dB) | fixed, worst 16k window (dB) | largest fixed - float gap (dB) |
|---|---|---|---|---|
| im3 | specification | 31.8 | 29.8 | 0.06 |
| im3 | t1_plain | 28.4 | 24.8 | 0.01 |
| im3 | plan | 22.5 | 19.9 | 2.80 |
| im5 | specification | 37.6 | 35.1 | 0.12 |
| im5 | plan | 15.1 | 13.2 | 15.53 |
| im3im5 | specification | 33.3 | 31.7 | 0.13 |
| im3im5 | t1_plain | 29.7 | 26.6 | 0.06 |
| im3im5 | plan | 24.3 | 20.5 | 2.81 |

Every branch of every plan meets 25 dB over the span and in every window, and fixed point stays within 0.13 dB of floating point. In the specification rows every window from sample 786,432 on meets 25 dB (im3, branch 0, is the last to settle). The im5 plan has no T1, so R does not apply and its figures equal those of t1_plain.

Every record in this folder was written by `make model-figures` in the release 2 run of commit 0cd22ca (runs/release/2026-12-23-release-0cd22ca.md), at release 2's sizes (DEPTH 1,127, W 282), with the passive delays at 985 samples, the estimator's window centred on the new delay, its peak on the correlation coefficient and its IM3 phase from the joint T0, T1 fit, and LMS_MU 0xFFFF. path_causes.md alone is from commit 65c4d26. Sections 3 to 7 give the causes as they were found in the earlier runs; where a figure there differs from the records, the records hold. Before release 2 the records were made at DEPTH 1,024 with the passive delays of 200 to 311 samples and LMS_MU 0xE000 (commit 18a26de and earlier); against those, the smallest specification figures moved from 30.8 / 28.2 to 31.8 / 29.8 dB on im3, from 37.1 / 33.9 to 37.6 / 35.1 dB on im5 and from 32.6 / 30.8 to 33.3 / 31.7 dB on im3im5 (span / worst window).

## 3 Causes and fixes

The first cause is the estimator rule D_new = D + k*, which puts the correlation peak at tap 0. The FIR then has no tap before the peak for the fractional part of the delay. The LMS can build one only from its slowest eigenmodes, because the terms are narrow-band, so 8 taps are strongly correlated. Placing the peak at tap 3 (D_new = D + k* - 3, offsets computed with k* - 3) raises the smallest im3 figure from 23.8 to 28.1 dB in floating point. A host can get the same result by staging DELAY D - 3 and PHASE O + 6W after each estimate.

The second cause is the LMS arithmetic. With Es = E >> 24, the reciprocal floor(2^34/den) saturates at 24 bits whenever the block energy E is below 1.0. A T2-only plan has E near 0.01, so Es keeps 3 to 4 bits and the step is clipped in every block. Rounding the gradient by 16 bits also leaves only a few LSBs near convergence. The following rules keep the 24 x 24 multiplier and close the gap to below 0.1 dB on every plan:

    Es    = E >> 18                              (scale 2^16 = 1.0; LMS_C at the same scale)
    rec   = min(floor(2^30 / den), 2^24 - 1)
    gr    = sat24(rnd(g, 8))
    delta = rnd(gr * kk, 23)

Rows peak_tap_3 and lms_precision in the suppression records show each change alone.

The third cause is the correlation of the two IM3 terms. T1 is T0 times the envelope factor 2|p|^2 + 3|q|^2, whose mean is about 0.27 at these carrier levels, so the plain T1 has a correlation of about 0.92 with T0. The normalized update moves along the small uncorrelated remainder slowly, and when the drift turns, the worst window falls to 23.5 dB (im3, branch 2). Subtracting R from the envelope factor removes the projection of T1 on T0 (thesis, Section 2.3, Equation 2.11). On im3 the span figures change by -0.1 to +6.7 dB per branch and the smallest worst window rises from 23.5 to 28.8 dB. On im3im5 the smallest worst window rises from 26.9 to 31.2 dB.

## 4 Faster drift

The drift records repeat im3 and im3im5 with the PIM drifting four times faster (period 2^18 samples), and with the LMS stopped where the measurement starts (period 2^20). The table below gives the range over the four branches.

| plan | variant | span (dB) | worst window (dB) | LMS stopped, span (dB) |
|---|---|---|---|---|
| im3 | specification | 27.4 to 31.4 | 24.5 to 29.0 | 15.6 to 17.9 |
| im3 | t1_plain | 27.3 to 27.8 | 23.5 to 25.2 | 15.0 to 17.9 |
| im3im5 | specification | 29.1 to 31.4 | 25.5 to 29.1 | 14.7 to 16.7 |
| im3im5 | t1_plain | 28.8 to 29.7 | 24.0 to 26.7 | 14.4 to 16.6 |

With drift four times faster than the specification's, branch 0 of im3 still misses 25 dB in its worst window, at 24.5 dB, and every other branch meets it (smallest 25.5 dB, im3 and im3im5 branch 3). The loss is tracking lag: each branch's LMS updates once every 1,024 samples.

The step records (lms_step_im3.md and lms_step_im3im5.md, `python3 -m model.figures step --plan <plan>`) repeat the four-times case at LMS_MU 0x8000, 0xE000 and 0xFFFF. The table below gives the worst window per branch, fixed point, with the lag alone of a noise-free recursion of the update at the same step in parentheses.

| plan | branch | 0x8000 (dB) | 0xE000 (dB) | 0xFFFF (dB) |
|---|---|---|---|---|
| im3 | 0 | 24.7 (25.4) | 24.5 (25.3) | 24.5 (25.3) |
| im3 | 1 | 26.2 (26.7) | 28.5 (29.3) | 29.0 (30.0) |
| im3 | 2 | 24.2 (24.0) | 26.0 (25.8) | 26.4 (26.4) |
| im3 | 3 | 23.3 (24.3) | 25.1 (25.3) | 25.5 (25.6) |
| im3im5 | 0 | 26.9 (27.9) | 28.6 (30.1) | 29.1 (30.6) |
| im3im5 | 1 | 25.1 (25.2) | 27.2 (27.3) | 27.9 (28.0) |
| im3im5 | 2 | 25.0 (24.9) | 27.5 (27.4) | 28.2 (28.1) |
| im3im5 | 3 | 23.0 (23.2) | 25.0 (25.2) | 25.5 (25.8) |

Fixed point stays within 0.09 dB of floating point at every step. The lag falls with the step on every branch but im3 branch 0, whose order-5 drift lies on the T1 mode with an eigenvalue of 0.0059 of the normalized block matrix (0.021 to 0.023 on the other branches). Its loop gain stays below the drift's 0.015 to 0.018 rad per update at any step the register holds, because its g1 is 0 where the other branches have 1. Its worst window stays at 24.5 to 24.7 dB from 0x8000 to 0xFFFF, and the recursion, 0.8 dB above the model on this branch, stays at 25.1 to 25.8 dB at any step up to 2.5; the largest mode goes unstable above 2.6. The gradient noise of the receive noise is at least 52 dB below the PIM at the largest step, so the best step the register holds is its largest, 0xFFFF, and the models were rerun with it. Run again with g1 one higher, branch 0 gives 29.5 dB at 0xFFFF, with its T1 peak at 0.93 of full scale. The gain rule of the scenario (0.8 of full scale as headroom) was not changed. The specification's section Step Size gives the derivation.

## 5 Carrier level steps

rho is proportional to the carrier power, so an R computed for one level leaves part of the correlation of T1 with T0 when the level changes. Each level record gives that correlation per branch over the 65,536 carrier samples after the step: 0.37 to 0.55 at -1 dB, 0.86 to 0.94 at -3 dB, 0.98 to 0.99 at -6 dB and 0.74 to 0.76 at +3 dB, against 0.90 to 0.92 for the plain T1 and 0.001 or less for R computed at the new level. The level records step both carriers of every branch by -6, -3, -1 or +3 dB at sample 458,752 (`python3 -m model.figures level --plan <plan> --step-db <dB>`, commit fbd0bb3). Rows specification keep R of the first level, rows r_updated have the host write R for the new level into the plan table and select the plan again, rows t1_plain have R = 0. The gains stay set for the whole record. The table below gives the smallest figure over the four branches.

| plan | step | specification, span / worst (dB) | r_updated, span / worst (dB) | t1_plain, span / worst (dB) | largest fixed - float gap (dB) |
|---|---|---|---|---|---|
| im3 | -1 dB | 33.2 / 29.1 | 33.5 / 29.3 | 27.8 / 23.2 | 0.06 |
| im3 | -3 dB | 32.3 / 28.9 | 32.7 / 28.8 | 28.0 / 23.8 | 0.10 |
| im3 | -6 dB | 31.9 / 29.7 | 31.6 / 28.5 | 30.1 / 26.8 | 0.38 |
| im3 | +3 dB | 30.7 / 26.4 | 30.2 / 26.0 | 30.3 / 26.0 | 0.21 |
| im3im5 | -3 dB | 33.7 / 30.6 | 33.6 / 31.1 | 33.3 / 31.3 | 0.33 |
| im3im5 | -6 dB | 33.0 / 30.7 | 32.7 / 30.7 | 32.7 / 30.8 | 0.44 |

With R kept, every window after convergence meets 25 dB in all six cases, although at -3 and -6 dB the correlation is as high as that of the plain T1 or higher. A likely reason, not checked by a separate run, is that the order-5 share of the PIM falls with the carrier level, so the poorly conditioned direction carries less of it after a downward step. The upward step leaves the smallest margin (1.4 dB). Updating R moves the worst windows by up to 2.6 dB per branch either way, with no consistent gain. The plain T1 misses on im3 at -1 and -3 dB, as at the nominal level. The fixed-point gap grows to 0.44 dB at -6 dB, probably because the gains stay set for the higher level and the terms lose 3 to 5 bits.

## 6 Review cases

review_cases.md covers three cases, rerun at commit 082d9b0 because the scenario now sets R on the IM3 plans. A plan with only T2 enabled locks on T2. After a no-lock result it leaves bypass at once with its held delay, offsets and coefficients, and it relocks on the retry 4096 samples later. With plan B selected for 1,008 samples and then plan A again, cancellation returns (50.6 dB before, 50.5 dB after). A phase-accumulator NCO would come back at -6.0 dB. With the path one sample longer, separate IM3 and IM5 offsets keep both spurs cancelled with the stored coefficients (26.4 and 25.0 dB after the second estimate at commit f0b8bec, before the LMS acts), while one common offset leaves IM5 at -4.5 dB. The 2 to 3 degree offset error left after the second estimate comes from the estimator's single-lag phase over 512 samples. That error depends on the block captured. The second estimate is requested at change + 2,048 - DEPTH, so it captures the same block at either DEPTH. Requested 1,024 samples after the change, as before, it captures 103 samples later at release 2, its IM5 offset is 22.8 degrees off and IM5 comes to 8.1 dB. Over seven request positions from 512 samples earlier to 1,024 later the IM5 error ran from -12.2 to +22.8 degrees (a run outside the records).

## 7 Path change

path_change.md (`python3 -m model.figures path`, commit b857922) runs the case of the top-level path-change test, est_path with the commands of tests/cases/tb_est_path.script, in the model alone. Branch 2 carries im3im5, its path becomes 1 3/8 samples longer at sample 2,800, and the host estimate at 3,328 has its result at R = 19,712.

tb-est-path had dropped from 23.3 to 20.0 dB of recovery (from -4.8 to 15.2 dB) when T1 was orthogonalized. The estimator cases (model/est_cases.py) still wrote their plan tables with word 3 at 0, while the scenario fitted their starting coefficients with R. The branch therefore ran the plain T1 on coefficients fitted for the orthogonalized one. The estimate itself was not affected: it correlates against T0, which R does not change, and gave the same lag, delay and offsets in both runs. The table below shows the CI case both ways.

| plan tables | before the change (dB) | changed (dB) | R + 1 to R + 2,048 (dB) |
|---|---|---|---|
| R = 0 (as written before) | 13.6 | -4.8 | 15.2 |
| R written | 43.7 | -4.8 | 23.3 |

With R written into word 3 the figure is back to 23.3 dB. The other candidates were checked in the same record and are not the cause. R depends only on the carriers, which the path change leaves as they are, and the correlation of the branch's T1 with its T0 stays at 0.027 between the change and R and 0.001 after R (0.930 and 0.944 with R = 0). The LMS adds 0.1 to 2.3 dB in the 2,048 samples (held rows with the LMS off), and the exact realignment of the held coefficients on whole samples gives 23.2 dB in the CI case, so the span measures the estimate.

Over 32 seeds of branch 2's PIM source the exact realignment gives 20.2 to 24.1 dB, limited by the 3/8 sample left in the coefficients. The specification requires the lowest of these, rounded down to 20 dB, after a host estimate. The estimate meets it in 23 of 32 seeds. In the others its IM3 phase is 4.5 to 17.5 degrees off (one seed also 24.5 degrees on IM5), or its delay is one sample after the best realignment (seeds 210 and 212). After the result the LMS at 0xE000 meets 25 dB in every span from R + 8,193 on in 8 of 8 seeds, and at the CI cases' 0x4000 three of eight still miss 25 dB beyond R + 32,768.

At commit f0b8bec, with DEPTH 1,127 and W 282, the CI case gives 23.2 dB after the result. The estimate misses the 20 dB in 13 of 32 seeds, and seed 225 locks on a false peak (lag 99, delay 195 against 100). Lag 99 lay in release 1's window as well (lags -99 to 156), so the block captured 103 samples later, not the wider window, decides it. The exact realignment of that seed is taken around the false delay and gives -4.3 dB, so the record's exact range now starts there (20.2 dB without seed 225).

## 8 Not run

R is taken from the branch's own carriers, and the carriers are Gaussian. No run uses carriers after crest-factor reduction, for which rho / (P1 + P2) is below the Gaussian 6. Level steps larger than 6 dB down or 3 dB up, and level changes during fast drift, were not run. The drift records cover im3 and im3im5. im5 has no T1 and was not rerun with faster drift. Only one seed set (10 to 13) was run for each plan. The path-change record varies only branch 2's PIM source, with one path step (1 3/8 samples), one plan (im3im5) and the CI case's carriers. The estimator's phase error after a path change was not reduced, and no longer capture or multi-lag phase was tried. The step records run only the four-times drift, and the path-change record was not rerun at 0xFFFF. The rule that sets g1 was not changed for the branch that misses with fast drift.
