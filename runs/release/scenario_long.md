<!-- ------------------------------------------------------------------------
     scenario_long.md : long scenario against the 16-entry command queue
     ------------------------------------------------------------------------ -->

# scenario_long and the command queue

scenario_long runs the whole script that `model.gen_case` writes for the
16,384-sample case. It failed in `make tb-long` with CMD_ISSUE status 1 on
`C 4104 5 2 0 0 0 17`. It now passes at commit 331cb8b.

## Cause

The script issued the 24 commands that start the four branches (indices
4,096 and 4,104) back to back. The first sixteen filled the queue, and
nothing leaves it before the head is due at index 4,092. The stager
refused the seventeenth, as the interface specifies. The testbench host
then retried it, 149 times, reading CMD_STATUS after each refusal and
failing if it showed fewer than 16 entries. The last refusal came at
index 4,089 with the queue full, the stager popped three commands at
4,092, and the CMD_STATUS read of that same index showed 13, so the host
took a correct refusal for a wrong one. A temporary probe on the queue
(not committed) gave these lines:

    PROBE issue n_cur 4089 queue_count 16 queue_full 1 push 0
    PROBE pop n_cur 4092 seq 1 queue_count 16
    PROBE pop n_cur 4092 seq 2 queue_count 15
    PROBE pop n_cur 4092 seq 3 queue_count 14
    PROBE status read n_cur 4092 queue_count 13
    4094 C 4104 5 2 0 0 0 17 -> index 4104 status 1 after 149 retries (queue full)

All 150 refusals met a full queue, so the design behaves as specified.

The same run showed a second defect of the script. The later commands were
issued in source order, so the PLAN_SELECT for index 9,200 sat at the head
from index 8,192 on and held the PHASE for 8,492, the DELAY for 8,392 and
the bypass pulse of branch 2 behind it. All four were applied late, at
9,198 to 9,200, and the 120-sample bypass pulse shrank to two samples.

## Fix

The host program of the case generator counts the commands it has issued
and not yet waited for. Before a seventeenth it waits (`A`) for the oldest
of them, because the queue pops in issue order. The later commands are
issued in index order. The commands, their indices and the checks that
follow are unchanged, and so is the configuration part that the other
tests take from the script. The testbench host no longer retries a refused
CMD_ISSUE. Any refusal of a `C` line fails the test and reports the queue
entries read after it. tb-late now shows the refusal of a seventeenth issue
at the top level with an `E` write of CMD_ISSUE.

The table below compares the two runs.

| figure | before | after |
|---|---|---|
| result | FAIL, CMD_ISSUE status 1 | PASS, 16,330 residual lines, 0 mismatching words |
| refused issues | 150 | 0 |
| commands applied (late) | 33 (20) | 34 (17) |
| the seven later commands applied on time | 3 of 7 | 7 of 7 |
| branch 2 bypass pulse | 9,199 to 9,201 | 4,750 to 4,889 |

## Runs

    make BUILD=<folder> TB_LONG_TESTS="scenario_long r3_long" tb-long
    PASS scenario_long (119 s): PASS: 16330 residual lines, 0 mismatching words
    PASS r3_long (221 s): PASS: 15934 residual lines, 0 mismatching words
    tb: 2 of 2 tests passed

    make BUILD=<folder> tb
    tb: 46 of 46 tests passed

The `tb` run used the testbench and queue wait of commit 331cb8b but not
yet its index order of the later commands. That order changes only the
part of the script after the configuration, which no test of `tb` runs.

Planted inputs, each failing as it must:

    old script on the new host: TB ERROR ... 'C 4104 5 2 0 0 0 17' failed: CMD_ISSUE status 1, queue entries 16
    tb-late with fifteen commands: TB ERROR ... 'E 0033 5a000006' failed: status 0
                                   TB ERROR ... log entry for seq 90, which is not pending

## Not checked

trace_long, the third test of `make tb-long`, was not run (about two hours).
Seventeen of the 24 start commands are still applied late, between 4,098
and 4,348. The queue holds only 16 of them before index 4,092, a COMMIT
waits for the PLAN_SELECT of its branch, and each issue takes about 15
samples over USB. The model follows the logged indices, so the comparison
holds, but branch 3 starts about 250 samples after the others.
