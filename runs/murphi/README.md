# Murphi run record: credit and relock protocol

## 1. Model

`formal/credit_relock.m` holds one receive group (its far-end transmitter, the
core port with its receive FIFO and read side), the OUT link back to the far
end, and both far-end and core receivers with their training triggers. Each
link is a channel that keeps order and can lose a frame, corrupt a frame (the
receiver sees a CRC error and retrains) or lose its clock. Sample indices are
held in data-frame pairs relative to the core's next take, so no absolute
index is stored. A sample tick is held off while a tracked offset would
leave the window, which keeps every index compare exact.

The model is checked at the sizes below.

| Parameter                       | Model     | Specification |
|---------------------------------|-----------|---------------|
| Receive FIFO                    | 2 frames  | 16 frames     |
| Credit and sent counters        | mod 4     | mod 2^16      |
| Epoch                           | mod 2     | mod 256       |
| Frames in flight, far end to core | 2       | link latency  |
| Frames in flight, OUT           | 1         | link latency  |
| Resumption lead                 | 1 pair    | 32 samples    |
| Index window                    | -1 to +3 pairs | +-2^21 samples |

The checks are listed below.

| Check                                   | Kind                 |
|-----------------------------------------|----------------------|
| credit covers the frames in flight      | invariant            |
| order kept, no index twice              | invariant            |
| frame accepted twice or out of order in one epoch | error in the write |
| second up period in one epoch           | error at the echo    |
| sample taken in an epoch kept over a realignment | cover (must be reached) |
| sample taken in an epoch with a cut up period | cover (must be reached) |
| receive FIFO overflow                   | error in the write   |
| sample of an old epoch taken as present | assertion at the take |
| data of an old epoch after the echo     | unexpected frame     |
| stale echo after the new one            | unexpected frame     |
| OUT idle of an old epoch after a newer one | unexpected frame  |
| link delivers again once faults stop    | liveness             |

After every training burst a far end that is not ahead of the core index
of the first idle OUT frame that follows resumes there, and never goes
back. A burst is one frame
in the model. A retrain before the echo keeps the epoch, and the cover
property requires a sample to be taken in such a kept epoch, so a run that
never reaches the case fails. A link reset can cut an up period before the
core has seen it (section 3.2), and a second cover requires a sample in an
epoch with such a cut.

Rumur's `liveness` is used. It requires that a state satisfying the property
can be reached from every reachable state. Faults are switched off for good by
one rule, and the property is `faults_on | delivered`, so every fault-free
future must still lead to a sample taken as present. This is reachability,
not fairness: it shows that no fault sequence leaves the group stuck, but it
does not bound the recovery time.

## 2. Commands

    make model                               # protocol as fixed, must pass
    make model-faults                        # variants 1 to 13, each must fail with its message
    make model-variant MODEL_VARIANT=3       # one variant, any error accepted

`formal/run_model.sh` writes the model with the chosen `VARIANT` to
`build/formal/`, runs `rumur --pack-state off`, compiles with
`gcc -std=c11 -O2 -mcx16 -lpthread` and runs the verifier under a 600 s
time-out (`MODEL_TIMEOUT`, 300 s before section 3.2), on every core unless
`MODEL_THREADS` caps the threads. A verifier exits 0 even when it reports an error,
so the verdict comes from the printed status and state count. A time-out, a
missing status or state line, or a missing rumur fails the target. Variants
run on one thread so that the first error found is the same on every run.

## 3. Results

Runs used rumur v2025.02.02-1 (Debian package) and gcc 12.4.0 on a 15-thread
machine.

| Run                 | Result                         | States    | Rules fired | Wall  |
|---------------------|--------------------------------|-----------|-------------|-------|
| `make model`        | No error found                 | 5,490,572 | 35,674,858  | 24 s  |
| variant 1           | credit covers the frames in flight failed | 393,244 | 2,069,976 | 2 s |
| variant 2           | sample of an old epoch taken as present | 6,784 | 27,931 | 0 s |
| variant 3           | liveness violated              | 2,982,170 | 18,934,484  | 48 s  |
| variant 4           | liveness violated              | 4,365,600 | 28,369,588  | 79 s  |
| variant 5           | liveness violated              | 5,538,560 | 35,980,904  | 102 s |
| variant 6           | order kept, no index twice failed | 2,416  | 9,989       | 0 s   |
| variant 7           | data of an old epoch after the echo | 47,506 | 208,821    | 0 s   |
| variant 8           | receive FIFO overflow          | 76,514    | 359,792     | 1 s   |
| variant 9           | order kept, no index twice failed | 2,648  | 11,608      | 0 s   |

Variant 9 was also run with `--max-errors 5000`. It reported every
unexpected-frame check, so each check in section 1 has been seen to fail.
`make model MODEL_TIMEOUT=3` failed with a time-out, and a run with rumur
off the path failed with the install message.

### 3.1 Resumption after a burst

The table above is the protocol before the far end resumed after a burst.
The model was then extended by that rule, the check that an epoch has one
up period, the write-order check and the cover of a kept epoch, and run
again with the same tools on the same machine, shared with other jobs. The
liveness variants now run on every thread, because a liveness miss is
found only after the whole space either way.

| Run                 | Result                         | States     | Rules fired  | Wall  |
|---------------------|--------------------------------|------------|--------------|-------|
| `make model`        | No error found, cover hit 1,995,920 times | 14,461,042 | 93,524,806 | 162 s |
| variant 1           | credit covers the frames in flight failed | 812,041 | 4,279,989 | 7 s |
| variant 2           | sample of an old epoch taken as present | 8,081 | 32,206 | 1 s |
| variant 3           | liveness violated              | 7,625,788  | 48,011,116   | 134 s |
| variant 4           | liveness violated              | 12,609,974 | 81,558,820   | 136 s |
| variant 5           | liveness violated              | 14,612,062 | 94,476,998   | 101 s |
| variant 6           | order kept, no index twice failed | 2,667   | 10,525       | 0 s   |
| variant 7           | data of an old epoch after the echo | 56,164 | 243,655    | 0 s   |
| variant 8           | receive FIFO overflow          | 102,992    | 469,766      | 0 s   |
| variant 9           | order kept, no index twice failed | 2,725   | 11,706       | 0 s   |
| variant 10          | second up period in one epoch  | 66,860     | 298,515      | 0 s   |
| variant 11          | frame accepted twice or out of order in one epoch | 69,990 | 308,491 | 0 s |

The machine carried a load of 20 to 40 from other jobs during these runs.
An earlier version of the extended model, which kept the write check over
a retrain, passed with 16,718,482 states in 121 s on a quieter machine and
in 292 s under load, so the check now starts over at each retrain (an
epoch that reached UP is never written again). The cover was hit 2,253,192
times in that version.

Variant 9 with `--max-errors 5000` (380,199 states) again reported the
unexpected-frame checks and the two invariants, but never the write-order
check, because the port's index check stops every swapped frame before it
is written. Variant 11 turns that index check and the in-flight order
clause off, and the write-order check then fails on its own.

### 3.2 Link reset that cuts an up period

A link-domain reset of a receive group clears the link side's reached flag
at once, and the core stops looking at it from the next core edge. A reset
within two core cycles and one link clock of UP therefore leaves the core's
echo flag clear although the far end adopted and echoed the epoch, and the
next alignment keeps the epoch (specification, section Credits and Epochs;
the top-level sweep is in runs/relock/reset_sweep.md). The model had no
such case, because it set the echo flag with the step to UP.

The rule "link reset cuts an up period before the core sees it" now lets a
link reset end any up period before the core has sent an OUT idle frame
with the rebased credit or taken a sample, which covers the RTL's window.
It clears the echo flag and the freed count, which the reset clears in the
RTL as well. The write check then runs on over the cut, so a frame written
in either up period of the epoch must be newer than every frame written
before it. Two variants show the new parts failing: 12, a far end that
resumes at the core index after every burst even when ahead, with the
in-flight order check off, and 13, the model without the rule, whose new
cover is never reached.

The first version of the rule kept the rebased freed count. Its credit
then reached the far end after the cut, the next alignment restarted the
count, and "credit covers the frames in flight" failed on a window of -1
(3 modulo 4). The RTL sends no credit while the port is held and restarts
it at 16 without the far end's sent count until the core sees UP, so the
rule clears the count.

The runs below used rumur v2025.02.02-1 and gcc on a 15-thread machine
carrying a load of 7 to 25 from other jobs, with `MODEL_THREADS=3`.

| Run                 | Result                         | States     | Rules fired  | Wall  |
|---------------------|--------------------------------|------------|--------------|-------|
| `make model`        | No error found, covers hit 3,720,932 (kept epoch) and 1,701,812 (cut up period) times | 23,163,654 | 150,585,192 | 264 s |
| variant 1           | credit covers the frames in flight failed | 998,398 | 5,207,456 | 8 s |
| variant 2           | sample of an old epoch taken as present | 8,102 | 32,229 | 0 s |
| variant 3           | liveness violated              | 12,052,464 | 75,963,464   | 186 s |
| variant 4           | liveness violated              | 19,347,686 | 125,661,382  | 228 s |
| variant 5           | liveness violated              | 23,422,226 | 152,245,838  | 295 s |
| variant 6           | order kept, no index twice failed | 2,667   | 10,525       | 0 s   |
| variant 7           | data of an old epoch after the echo | 57,719 | 248,273    | 0 s   |
| variant 8           | receive FIFO overflow          | 108,306    | 487,842      | 0 s   |
| variant 9           | order kept, no index twice failed | 2,725   | 11,706       | 0 s   |
| variant 10          | second up period in one epoch  | 70,017     | 308,767      | 0 s   |
| variant 11          | frame accepted twice or out of order in one epoch | 72,707 | 316,750 | 0 s |
| variant 12          | frame accepted twice or out of order in one epoch | 1,073,255 | 5,594,511 | 7 s |
| variant 13          | cover of a cut up period not hit | 15,176,718 | 98,131,888 | 57 s |

Variant 5 took 295 s, so the time-out was raised to 600 s. The trace of
variant 12 runs: echo, UP, one data frame written, the cut, a burst, the
far end back at the core index, a second UP in the same epoch and the same
index written again. With the write check restarted at every retrain, as
before the rule, variant 12 found no safety error and failed only on
liveness (23,522,926 states, 269 s), so the check kept over the cut is the
one that reports the duplicate. A run of variant 13 that expected another
message failed, as the judge of `formal/run_model.sh` must.

## 4. Counterexamples and decisions

Each counterexample has a test case in `tests/cases/`. The cases state the
trace they reproduce and what the testbench must check.

| Trace | Found in | Cause | Decision | Test case |
|---|---|---|---|---|
| data of the current epoch ahead of its echo | development, first run | the far end's idle frame with the new echo was lost, its data frames were discarded and their credit never came back | echo frame carries the far end's sent count, the port takes it as its freed count | `cex_data_before_echo` |
| reset echo matched a wrapped epoch | development | the far end echoed its reset value before adopting an epoch | echo valid bit (status bit1) in receive idle frames | `cex_reset_echo` |
| epoch alias (variant 7) | development, epoch mod 4 | four alignments the far end never saw brought the epoch back to its echo | the epoch advances only after the current one was echoed | `cex_epoch_alias` |
| far-end index out of range | development | discarded frames let the far end run ahead while model time stood still | environment guard on the far end's lead, recorded as an assumption | `cex_far_end_lead` |
| training edge lost (variant 3) | protocol before the fix | a burst answering the "not aligned" edge was lost, the status never changed again | repeat the burst every 4096 frames while the partner reports "not aligned" | `cex_training_edge_lost` |
| credit tail loss (variants 4, 5) | protocol before the fix | two data frames lost with no later frame to show the gap, the group stayed up with no credit | port retrains when an idle frame's sent count differs from frames received | `cex_credit_tail_loss` |
| sent count kept (variant 1) | fault variant | far end kept its sent count on a new epoch | confirms the rule to zero it | `cex_sent_kept` |
| old-epoch data taken (variant 2) | fault variant | port accepted data before the echo | confirms the discard rule | `cex_old_epoch_data` |
| index sent twice (variant 6) | fault variant | far end resumed on an idle frame of the same epoch | confirms resumption on a new epoch, or after a burst and forwards only | `cex_resume_twice` |
| FIFO overflow (variant 8) | fault variant | far end sent without credit | confirms overflow as a retrain error | `cex_no_credit` |
| far end behind after a retrain before the echo | relock-time check in the testbench | the epoch was kept and the far end caught up through stale drops | resume at the core index after every burst when behind, idle frame first | `tb_kept_epoch`, `cex_credit_tail_loss` |
| index sent twice after a burst | development, resumption rule | resuming at the core index after every burst went back in the index and sent an index twice in one epoch, and a stale OUT idle could leave the far end at the oldest index without credit to send, which stopped model time | resume only forwards, and only when not ahead of the core | `make model` |
| second up period in one epoch (variant 10) | receive-group probe in the testbench, then the model | the core set its echoed flag from up_ok only and missed short up periods | flag held from UP until the port is held | `cex_credit_tail_loss` |
| up period cut by a link reset (variants 12, 13) | known race of the RTL, top-level sweep | a link-domain reset within two core cycles of UP clears the reached flag before the core samples it, and the epoch is kept | no RTL change, the case is a retrain before the echo; rule added to the model, write check kept over the cut | `tb_reset_sweep` |

Variant 9 lets a link swap two frames. It exists only to exercise the checks
and has no test case, because a link keeps order.

The first runs at credit mod 8, epoch mod 4 and two OUT slots explored
124.6 million states in 148 s without a safety error, but the liveness pass
had not finished at the 300 s time-out. The model was then reduced in steps.

| Step                                   | States       | Wall  | Liveness |
|----------------------------------------|--------------|-------|----------|
| credit mod 8, epoch mod 4, offsets -2..4 | 124,600,000+ | >300 s | not finished |
| credit mod 4, epoch mod 2              | 43,000,000+  | >300 s | not finished |
| offsets -1..3                          | 23,731,643   | 203 s | proved   |
| owed burst lapses when aligned again   | 14,186,607   | 141 s | proved   |
| one OUT slot                           | 2,884,925    | 21 s  | proved   |
| faults stop, core silence timer out    | 5,490,572    | 24 s  | proved   |

The runs up to one OUT slot passed variants 3 to 5 as well. The liveness
property could be met by injecting a further fault, and the core's OUT
silence timer rescued a single failed group, which the three-group core
cannot do. Faults were then made to stop for good, the timer was taken out
of the one-group model, and the variants failed as expected. The last row
is the result that counts.

## 5. Not checked

The model has one receive group and no OUT data frames. A training burst is
one frame and the 4096-frame timers fire at any time their condition holds.
Corruption is always detected (no CRC escape), and the 22-bit index wrap is
not modeled. Resets of the far end and of single domains appear only as
retrains, except the link reset that cuts an up period, which may come at
any point of UP before the core has sent the rebased credit or taken a
sample, a wider window than the RTL's. The port's restart hold and its
status report while held or in reset are not modeled, nor is any time, so
the relock time is checked by the testbench alone. Sizes beyond those in
section 1 were not run.
