.. ----------------------------------------------------------------------------
.. design_review.rst : review findings, fixes and covering tests
.. ----------------------------------------------------------------------------

==========================
alavus-pim design review
==========================

.. sectnum::

Method
======

The plan was reviewed against the requirements before any design work,
by reviewers who had no part in it. They worked concrete cases through the
plan step by step, recomputed its budgets and reported only faults they
could show with a failing case. A second reading of the plan and the
requirements added four cases on alignment, NCO phase and credits.
Further faults were found while the specification was written. Later work
that changes the architecture is reviewed the same way.

Each row below gives the failing case, its severity, the fix or the
reason for none, and the test or run that covers it. A row stays open
until its test passes. The status column names the commit whose test
run closed the row: ``make test`` on a clean checkout of that commit, and
``make model`` for the protocol rows.

Findings
========

The plan review's nine findings (R1 to R9), the four cases of the second
reading (C1 to C4), the faults found while writing the specification (S1
to S6) and the faults found by the protocol model and the relock-time check
(P1 to P7) are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 8

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status

   * - R1
     - The FIR needs 24 coefficients per sample and the single-port bank gives 8. An LMS write-back of 24 words takes 24 core cycles, so samples in between would use a mix of old and new taps.
     - serious
     - Active set A read by the FIR, shadow set H and bank B behind it. COMMIT, PLAN_SELECT and the LMS update change A only at a sample boundary at a known index.
     - tb-r1: LMS update, host COMMIT and plan switch in one run, every residual equal to the model. branch-test.
     - closed, 41305f1

   * - R2
     - Three terms need 32 to 38 real multiplies per sample against 24 from three multipliers, and three NCOs at two sub-samples need 12 table reads against 8 from one port.
     - serious
     - Five multipliers per branch for the basis, a (cos, sin) pair per table word read through two ports, shift-add interpolator and decimator.
     - branch-ooc: out-of-context resources of the basis and NCO. tb-r2: a plan with three NCO words, RTL equal to the model.
     - closed, 41305f1

   * - R3
     - A 32-bit header cannot hold alignment, type, index, CRC and three credit counts, and a corrupted credit that passes a short CRC overflows a FIFO.
     - serious
     - Header holds the framing only (type, index, CRC-8 over the frame). Credits, epochs and the core index travel in idle OUT frames under a CRC-16.
     - make model (Murphi). tb-r3: bit errors in data, idle and header, no overflow, no lost credit, RTL equal to the model.
     - closed, 41305f1

   * - R4
     - Ten trace streams give ten words every eight core cycles, and a 32-bit trace FIFO takes eight: 1.57 against 1.97 Gb/s.
     - serious
     - Trace FIFO written 64 bits wide.
     - trace-test. tb-trace (top level, read-back words equal to the streams). make tb-long (trace_long: ten streams at 1.9663 Gb/s for 64.1 ms, 3.8 wraps of a 4 MB buffer, no overflow, runs/release/trace_long.md).
     - closed, a444c59 (tb-long at bf638cf)

   * - R5
     - A host command crossing from 60 MHz lands in one sample or the next as the clocks drift, so model and RTL apply it at different samples. The LMS schedule moves with link training the same way.
     - serious
     - Staged commands applied at a written index, late commands flagged, applied indices logged. LMS slots anchored to the sample index.
     - tb-r5: drifting clocks, every applied index equal to the requested one, a late command flagged. core-test (stager).
     - closed, 41305f1

   * - R6
     - The LMS captures a block under plan 5, the host switches to plan 9 during the compute, and the update of plan-5 terms is written into plan 9. The same after a CRC error during capture.
     - serious
     - Block validity from the first history sample to the apply index. A plan switch, COMMIT, delay, phase, bypass or LMS_EN command, bypass or an lms reset discards the block.
     - tb-r6: plan switch during the compute and a CRC error during capture, coefficients equal to the model. branch-test (delta drop).
     - closed, 41305f1

   * - R7
     - A core reset alone clears the read pointer and freed count while the write pointer and the far end keep theirs: 22 frames read from a 16-frame FIFO, 26 sent into 16 slots.
     - serious
     - Each asynchronous FIFO is reset as a unit. A core or link reset retrains the group under a new epoch with its credit restarted.
     - tb-reset_core, tb-reset_lms, tb-reset_txa, tb-reset_txb, tb-reset_rx, tb-reset_out, tb-reset_usb, tb-trace_reset_sdram, tb-trace_reset_core, tb-trace_button: each domain reset alone in mid-traffic, an access in the first cycle after it ends. link-test.
     - closed, 41305f1

   * - R8
     - TXA loses its clock for 10,000 samples. The far end stops at its credit while RX runs on, the TXA head stays 9,900 samples behind and branches 0 and 1 never leave bypass.
     - serious
     - Idle OUT frames carry the core index. The far end resumes at it, the core drops stale frames at frame rate.
     - tb-r8: TXA clock stopped for 10,000 samples, branches 0 and 1 bypass within 16 samples and leave without the host, 2 and 3 unaffected.
     - closed, 41305f1

   * - R9
     - With a nominal delay of 1,000 the window reaches 1,127, and a peak at 1,060 in a 10-bit delay becomes 36.
     - minor
     - Window clipped to the delay range.
     - model-test (estimator near 0 and near the maximum). est-test (standalone estimator unit). tb-est-r9-low, tb-est-r9-high (top level, window clipped at each end).
     - closed, 41305f1

   * - C1
     - A plan with only T2 enabled: the estimator correlates with T0, finds no peak, leaves the delay unchanged, and the branch stays in bypass until the host acts.
     - serious
     - Reference term is the first enabled of T0, T1, T2. The branch leaves bypass by the presence rule with its held delay and offsets, and a no-lock estimate is retried after 4,096 samples.
     - model-test (IM5-only plan locks). est-test. tb-est-c1 (T2-only plan, clock loss, relock estimate, leaves bypass, RTL equal to the model). tb-est-nopeak (no lock, values held, retry after 4,096 samples).
     - closed, a444c59

   * - C2
     - Plan A converged, plan B selected, A selected again after 1,008 samples: an accumulator NCO is 31.5 turns off, a half turn, and the PIM rises by 6 dB.
     - serious
     - NCO phase = W (2n + s) + offset, a function of the absolute sample index.
     - model-test (return to a plan keeps suppression). tb-r1 (plan switches, RTL equal to the model, so the RTL phase follows the index).
     - closed, 41305f1

   * - C3
     - A group retrains and restarts its credit count, and the far end cannot tell the restart from a stale count: 16 - 205 mod 256 credits.
     - serious
     - Epoch per group in idle OUT frames, echoed by the far end with an echo-valid bit. The port discards data until the echo and rebases its count on the far end's sent count.
     - make model (variants 1, 2, 7). link-test. tb-cex (counterexample traces).
     - closed, 41305f1

   * - C4
     - IM3 and IM5 both in band, carriers 10 MHz apart, path one sample longer. One common phase offset leaves T2 117 degrees off, 4.6 dB worse than bypass.
     - serious
     - Separate IM3 and IM5 phase offsets, the IM5 offset measured with T2's own correlation at the chosen lag.
     - model-test (both spurs cancelled after the delay change). branch-test (PHASE sets both offsets). est-test. tb-est-path (top level: path 1 3/8 samples longer, estimate, branch 2 from -4.8 dB back to 23.3 dB in the 2,048 samples after the result, against the specification's 20 dB).
     - closed, 41305f1

   * - S1
     - Both directions of a link are down. Each side waits for the other's not-aligned status, which neither can decode, so no training burst is ever sent.
     - serious
     - Training burst every 4,096 frames while no valid idle frame is heard.
     - make model. tb-reset_out.
     - closed, 41305f1

   * - S2
     - A burst of 16 commands for one index is popped over two samples. With a pop window equal to the lead, the second half would be applied late.
     - minor
     - Pop window of four samples, applied index max(index, n_cur + 2).
     - core-test (stager).
     - closed, 41305f1

   * - S3
     - Two plan switches on one branch one sample apart need the bank's single port for the write-back of the first and the load of the second at once.
     - minor
     - PLAN_SELECT applied at least 8 samples after the previous one on the branch, late flag otherwise.
     - core-test (stager).
     - closed, 41305f1

   * - S4
     - Products shared between terms by conjugation: rnd(-v) differs from -rnd(v) on an exact half, so a reused rounded value disagrees with the model.
     - minor
     - Each term rounds its own copy of the shared product.
     - branch-test (lower-side T2 against the model).
     - closed, 41305f1

   * - S5
     - A host write to the bank of the active plan is overwritten by the write-back when the branch switches away, so the write is silently lost.
     - minor
     - Such a write is refused with an error response.
     - branch-test. tb-r1 (refused write).
     - closed, 41305f1

   * - S6
     - An LMS update committed to the branch, then a command or bypass at the apply index itself: the engine has already released the block.
     - serious
     - The branch drops a committed update on any invalidating event up to and including the apply index.
     - branch-test (delta drop). tb-r6.
     - closed, 41305f1

   * - P1
     - The training burst that answers a status edge is lost in an outage, the status stays not aligned and no new edge comes.
     - serious
     - Repeat the burst every 4,096 frames while the partner reports not aligned.
     - make model (variant 3). tb-cex (cex_training_edge_lost).
     - closed, 41305f1

   * - P2
     - Data sent between the far end's adoption of an epoch and its echo are discarded and their credit never returns. Sixteen frames lost with no later frame leave the group up and without credit.
     - serious
     - Far end's sent count in its idle frames. The port rebases on it at the echo and retrains when it differs.
     - make model (variants 4, 5). link-test. tb-cex.
     - closed, 41305f1

   * - P3
     - After 256 failed alignments the epoch wraps to a stale echo and old frames are accepted.
     - serious
     - The epoch advances only after it was echoed.
     - make model (variant 7). link-test.
     - closed, 41305f1

   * - P4
     - The far end echoes its reset value before adopting an epoch, and the value matches the port's epoch.
     - minor
     - Echo-valid bit in the far end's status.
     - make model. link-test (far-end reset).
     - closed, 41305f1

   * - P5
     - An up period cut short by the next error (data frames lost right after each echo) is not seen by the core, which needs up for three core cycles. The epoch is kept although the far end echoed it, the far end does not resume and the relock takes D + 175 samples.
     - serious
     - A flag holds "reached up" until the port is held in reset or retrains.
     - make model (variant 10). tb-cex (cex_credit_tail_loss, receive-group probe). Relock bound asserted in every relock test.
     - closed, a444c59

   * - P6
     - The port reports "not aligned" as soon as it enters a link-domain reset. The far end answers with its training burst while the port is still in reset, and the next burst comes 4,096 frames later, a relock of about 1,640 samples. A retrain before the echo also left the far end catching up through stale drops.
     - serious
     - Status bit 0 drops only when the port starts to hunt. The far end resumes at the core index + 32 after each burst it sends if it has fallen behind, keeping its epoch and sent count.
     - tb-reset_txa, tb-reset_txb, tb-reset_rx (D + 136 against the D + 167 bound). tb-kept_epoch and make model (variant 11: no frame accepted twice or out of order).
     - closed, a444c59

   * - P7
     - A link-domain reset of a receive group asserts within two core cycles and one link clock (47.9 ns) of the port reaching UP. It clears the reached flag before the core has sampled it, and the core stops looking at the next core edge, so the echo flag stays clear although the far end holds the epoch. The next alignment keeps the epoch, and the epoch has a second up period.
     - minor
     - No RTL change. The case is the retrain before the echo: the cut up period passes no frame to the core, the far end keeps its sent count and never goes back in the epoch, and it resumes at the core index after its burst. The protocol model lets a link reset cut any up period before the core has sent the rebased credit or taken a sample, and keeps its write check over the cut.
     - tb-reset_sweep: RX reset at every core cycle from 6 before to 6 after the up, echo flag lost at two offsets, worst relock D + 155 against D + 167, then the same on OUT, D + 145 against D + 280. make model (variant 12: frame written twice across a cut, variant 13: cover of a cut epoch not reached). make tb-sweep-bad.
     - open

Review of the Architecture Changes
==================================

Three later changes were reviewed the same way before their RTL was
accepted: the estimator's connection to the branches (E rows), the
orthogonalized T1 term (O row) and the staged LMS register writes (L
rows). The reviewer got the requirements and the changed sections only.
The findings are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status

   * - E1
     - Branches 0 and 1 never lock and branch 2 has a host request. Retries come every 4,096 samples and an estimate takes 16,384, so with the lowest branch first the grants run 0, 1, 0, 1 and branch 2 stays in forced bypass. An RX relock starves branches 2 and 3 the same way.
     - serious
     - Grants rotate, starting after the last granted branch, so a request waits at most 3 x 16,384 samples.
     - model-test (third branch granted third). tb-est-collide (rotating order after a cancel).
     - closed, a444c59

   * - E2
     - A converged branch relocks after a short outage. The relock estimate turns the phase offset by the 0.25 rad of drift that the LMS has already tracked into A, and suppression falls from 28 dB to 12 dB without host action.
     - serious
     - A relock or retry result applies the new delay with only the NCO ramp correction and keeps out the measured phase. A host estimate applies both, and the host owns A afterwards. A relock on a branch whose delay was set one tap off by hand, with the LMS having absorbed the tap, still misaligns A by one tap (listed weakness).
     - model-test (relock on a drifting branch: 16.6 dB before, 16.5 dB after, -2.8 dB with the measured phase). est-test (ramp-only offsets). tb-est_relock. tb-est-c1.
     - closed, a444c59

   * - E3
     - The interface gave the second branch's grant as 16,384 samples after the first at the earliest, but a refused or cancelled first estimate frees the estimator at once.
     - minor
     - The row gives the index at which the first estimate ends: its result, the index after a refusal, or the cancelling index.
     - tb-est-collide (refusal, then the next branch granted one sample later).
     - closed, a444c59

   * - O1
     - R is fixed per plan, but rho scales with the carrier power. With R kept, a carrier 3 dB below the plan level leaves T1' as correlated with T0 (0.92) as the plain T1, and 6 dB below worse conditioned.
     - serious
     - Partly fixed. The model's level steps of -6, -3, -1 and +3 dB with R kept still meet 25 dB in every window after convergence (smallest 26.4 dB), and the host can write a new R and select the plan again. R does not follow the level inside the branch (listed weakness).
     - make model-figures (level step records in runs/model). branch-test (R written and reloaded).
     - closed, a444c59

   * - L1
     - The interface says a read after a command's log entry returns the new LMS value, but the log entry was not tied to the applied index, so an entry written at the pop is readable four samples early.
     - minor
     - A log entry is written when the datapath reaches the applied index.
     - core-test (read right after the entry). tb-lms-staged-log.
     - closed, a444c59

   * - L2
     - An LMS_CTRL write lands in the slot of a branch whose LMS enable is clear. The specification counts nothing, the interface counted a discard.
     - minor
     - The discard is counted only if the block's capture had started.
     - core-test (tb_lms). tb-lms-staged.
     - closed, a444c59

Review of the Clock Enable Edit
===============================

The flow's removal of the lms clock's DCC after synthesis, with the
divider's phase gating every load's enable and synchronous reset, changes
the clock structure that the FPGA build places. It was reviewed the same
way, by a reviewer who had only the requirements, the sections Clocks,
Clock Gates and the Divided Clock and Resets, and the edit and its check.
The cases worked through were an lms reset alone in mid-block, a core
reset and the phase flip-flop after it, the first access after each, EBR
ports, asynchronous resets, flip-flops that already had an enable or a
synchronous reset, multipliers, distributed RAM, and the difference
between the simulated RTL and the placed netlist. Every case that is not
listed below was worked to a safe outcome.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status

   * - K1
     - An EBR port on the lms clock with an inverting enable mux (CEBMUX set to INV). The edit writes phase AND enable on the pin, the RAM inverts it, and the port is enabled on every core edge with the phase low, an extra read or a write of whatever is on the port. The check compared only the enable nets and passed. The committed netlist has no such mux.
     - serious
     - The edit refuses an EBR port whose CE or OCE mux is not the plain pin, and the check fails on a mux other than the pin before or after the edit.
     - signoff-clock-enable-planted (planted inverted CE mux, caught as a structural difference)
     - closed, 92696c0

   * - K2
     - Distributed RAM or a registered multiplier on the lms clock makes the edit refuse the netlist, and because the edit sat in the synthesis chain, make synth with CLOCK_ENABLE=0 failed too, so the DCC flow was not a fallback.
     - minor
     - The edit's refusal stops synthesis only when its output is placed (CLOCK_ENABLE=1). signoff-clock-enable fails when the edited netlist is missing.
     - signoff-clock-enable-planted (a distributed RAM written on the lms clock is refused, with the cell named). signoff-clock-enable (fails on a missing edited netlist). A full CLOCK_ENABLE=0 synthesis of such a netlist was not run.
     - closed, bd1ba81

   * - K3
     - The host's lms reset came from a usb flop and cleared the lms flops at any time relative to the core clock. A core flop that samples an lms output (block done, delta write) in that window can resolve differently from its neighbours, so a block is applied and also counted as discarded, or a partly cleared delta word is stored. The fault predates the edit.
     - minor
     - The RESET_CTRL lms bit is synchronized to the core clock before it asserts the lms reset, so the lms flops clear just after a core edge.
     - tb-reset_lms (RTL equal to the model). The assertion path after a core edge is not timed by nextpnr, because it ends on asynchronous resets.
     - closed, 58bfa18

Review of Release 2
===================

The release 2 sections of the specification (sizes, delay lines,
estimator, relock and refill, registers, resources) were reviewed before
the design work by a reviewer who had only the requirements and those
sections, with the RTL and the model read to make a case concrete. The
cases worked through were delays of 0 and 1,126, the window clipped at
each end with its peak at lags 0 and 281, a new delay above 1,126, the
ring read address wrapping from 1,126 to 0 across the third block, a
relock at D = 1,126 with its refill and bound, an estimate, a relock
request and two retries meeting at the longer capture, the retry after
4,096 samples, DELAY data of 1,127 or more, every field that carries a
delay or a lag, and the estimator's computation time at 282 lags. Every
case that is not listed below held.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status

   * - V1
     - DELAY or ESTIMATE data of 2,048 or more still wraps: the branch control compares only the low 11 bits of DATA0 with 1,126, and only 18 bits reach it, so 2,048 gives a delay of 0, 3,000 gives 952 and an ESTIMATE of 2,048 places the window at D0 = 0. The model did the same.
     - serious
     - The full 32-bit DATA0 is compared, and any value of DEPTH or more gives DEPTH - 1 at both sizes, in the model and the RTL.
     - tb-rel2-delay-clip (DELAY data 1,127, 2,048, 2,149, 4,096, 65,537, 0x80000005 and 0xFFFFFFFF read back as 1,126, 0 and 1,126 unchanged); tb-rel2-window-high (ESTIMATE data 0x80000010 places the window at 848); branch-test (DELAY 0x80000005, DEPTH and DEPTH - 2)
     - closed, 0cd22ca

   * - V2
     - The window could not reach the new delays 1,124 to 1,126. It started at min(max(Dnom - 141, 0), 845), so its last lag gives D_new = 845 + 281 - 3 = 1,123. A relock of a branch at D = 1,126 finds its peak outside the window, at k* = 0 with about 0.67 of the peak's correlation, and locks the delay three samples short without the host, or never locks and retries every 20,480 samples.
     - serious
     - The window is centred on the new delay of the nominal, D0 = min(max(Dnom + 3 - W/2, 0), DEPTH - W + 3), and the capture lead grows to DEPTH + 3 so that the lag DEPTH + 2 is still captured after the grant. A relock at D = 1,126 now finds k* = 3 at the window's last lag.
     - est-test (the shortest-lead case reaches lag DEPTH + 2 at both sizes); tb-rel2-window-high (peak on the last lag of a window at 848, new delay 1,126); tb-rel2-relock (relock of every branch at D = 1,126 within D + 167)
     - closed, 0cd22ca

   * - V3
     - doc/interface.rst gave no width for DELAY and EST_LAG and no range or clip for the DATA0 of DELAY and ESTIMATE, so a verification engineer had no expected value for 1,127 or 2,048.
     - serious
     - The register and command tables give DELAY bits 10:0, EST_LAG sign-extended from 12 bits and the clip of DATA0.
     - make docs-check (document build); tb-rel2-delay-clip
     - closed, 0cd22ca

   * - V4
     - The plan put the cost of the longer line at a few tens of LUTs. synth_ecp5 of the delay line gives 991 LUT4 and 149 CCU2C at 1,024 and 1,147 and 158 at 1,127, about 170 LUTs per branch for the read multiplexer of three blocks, about 700 for the design.
     - minor
     - The specification gives about 700 LUTs, and the design is closed again on four seeds with it.
     - make pnr-seeds (release 2 run record)
     - closed, 32b58ea; its release run met every clock on all four seeds (runs/release/2026-12-23-release-32b58ea.md), after the release run of 0cd22ca met the core clock on the committed seed only and that of da759c1 found no legal placement on seeds 3 and 5

   * - V5
     - The longest computation time was quoted for a single-group plan (15,188 samples). The longest capture with the im3im5 plan needs 12,540 samples after the capture instead of 12,418, so the margin to the result index was smaller than stated.
     - minor
     - A longest-capture case with the im3im5 plan was added to the unit test. It took 15,313 samples with the lead of V2, 1,071 samples of margin, and takes 15,465 samples, 919 of margin, with the estimator's joint fit (section Delay and Phase Estimator).
     - est-test (longest_capture_im3im5)
     - closed, d587376

   * - V6
     - The size derivation was off by one: with the window of the plan the largest nominal delay with an unclipped window was 986, not 985, and an even window cannot be centred, 141 lags on one side and 140 on the other.
     - minor
     - The sizes table gives the nominal range of an unclipped window at both sizes, and the derivation states that the window covers Dnom - 141 to Dnom + 140.
     - make docs-check
     - closed, d587376

   * - V7
     - The memory table still listed the carrier delay line as 1,024 x 32.
     - minor
     - 1,127 x 32.
     - make docs-check
     - closed, d587376

Review of the Trace Replay
==========================

The replay of a held trace through the bit-exact model (specification,
section Replay Conditions) was reviewed against the register map and the
staged commands. The finding is listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 27 25 8

   * - No.
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
     - Status

   * - T1
     - No register reads the active coefficient set the LMS updates. A BANK read returns the set stored at the last plan select, and a staged plan select that writes it back discards the LMS block it falls in and cancels a running estimate. A replay that starts anywhere else starts from a set it cannot know.
     - serious
     - No RTL change. The replay starts at a PLAN_SELECT of the branch inside the trace, takes the BANK read after the capture as the set loaded at that select and runs the model's own LMS from there. Register snapshots before the arm and after the stop, and the command log, show that the trace meets the conditions, and a trace that breaks one is refused with every reason found. A staged read-back of the active set would remove the need for the select (listed weakness).
     - make replay-test: a testbench capture of every stream of branch 0 with the LMS on replays with 0 mismatches over 2,195 residual samples, 2,208 basis samples of each term and two LMS updates; a planted residual, receive and basis word and a planted coefficient are found at their samples; a capture across a TXA link reset is refused; each other condition is refused on an edited header.
     - open
