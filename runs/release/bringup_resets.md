# Bring-up tests of long tests, resets in test mode and single bit errors

## 1 Method

Six top-level tests were added for the release 3 review rows W2, W3, W8
and for the link-domain and sdram resets that the interface document's
Link Tests and Memory Test tables left without a top-level test. They run
on the short case (5,120 samples) with the usual checks of the testbench
and the model comparison of the residuals. The far-end model got one
control for them: `+lt_place_errors` inverts one bit of a lane at a
chosen place of its period, named by the seven bits before it, and the
testbench fails the run unless every placed error was sent.
tb/bringup/gen_bit_errors.py picks the places and derives each expected
count from the check rule of the specification, section Link Test
Patterns. tb/bringup/check_relock.py takes the OUT test's length L from
the LT_CTRL writes in host.log and requires each branch's relock to lie
within D + 134 + (L + 151) / 4, rounded up, and the testbench's own bound
to be that figure.

The tests are listed below with their wall times, from single runs on the
shared machine at a load of about 17 to 25, two or three at a time.

| test | shows | wall time |
|---|---|---|
| tb-lt-out-long | an OUT test of 1,019 samples between stretches of traffic, the far end's check of the OUT lanes, four relocks against the OUT outage bound | 34 to 40 s |
| tb-lt-rx-reset | RX reset through RESET_CTRL during a scan of lane 17: LT_STATUS shows aborted (0x13) and keeps it after the test, LT_CTRL stays 4, LANE_ALIGN reads tap 0, every lane locks to its own pattern with no error after a clear, four relocks within D + 167 | 28 to 37 s |
| tb-mt-scan-reset | a phase scan from MT_PHASE 3 reset at step +10 on the board of tb-mt-delay (read window steps 2 to 9): MT_STATUS reads step 3 within 1 us of the reset's end and a capture of 1,020 words reads back word for word | 49 to 54 s |
| tb-lt-rx-out | RX and OUT in test for 1,895 samples: no far-end burst into RX, every RX lane locked with no error, OUT lanes checked by the far end, four relocks within D + 280 | 41 to 44 s |
| tb-lt-receive-all | TXA, TXB and RX in test for 1,981 samples, over one OUT silence burst (456 OUT training frames against 200 in a run without one): all 24 lanes locked with no error, four relocks within D + 167 | 39 to 44 s |
| tb-lt-bit-errors | 30 single wrong bits on the RX lanes, each count equal to the rule's | 30 to 35 s |

All six are in the CI list (`make test`, `make tb-bringup`). `make
tb-bringup` with three jobs passed all 15 bring-up tests in 3 min 53 s,
the nine earlier ones with the changed far-end model and testbench
included. The six also passed, with the same relock figures, on a scratch
export of this branch merged with main at 8ea9a5b, whose link test and
memory test RTL had changed since. `make test` as a whole was not run.

## 2 Results

Every test passed. The relock after the OUT test of tb-lt-out-long is
listed below in samples after the acknowledge of the LT_CTRL write that
ended it.

| branch | D | relock | bound D + 134 + (L + 151) / 4 | old bound D + 280 |
|---|---|---|---|---|
| 0 | 52 | D + 392 | D + 427 | exceeded |
| 1 | 76 | D + 392 | D + 427 | exceeded |
| 2 | 99 | D + 392 | D + 427 | exceeded |
| 3 | 121 | D + 392 | D + 427 | exceeded |

The relock therefore needs the bound of an OUT outage, as the review
found. After tb-lt-rx-out, where L exceeds the silence period, the relock
was D + 228 against D + 280. After the RX reset and after the three
receive groups' test it was D + 126, and after the bit errors D + 127,
against D + 167.

The counts of tb-lt-bit-errors are listed below. Places are counted from
the state of seven ones, and the last two columns hold places of the
plain count.

| lane | places of the zero rule, errors | places 10 and 70 |
|---|---|---|
| 0 | 6: 8 | 3, 3 |
| 1 | 113: 8 | 3, 3 |
| 2 | 89: 6, 96: 5 | 3, 3 |
| 3 | 23: 5, 30: 6 | 3, 3 |
| 4 | 33: 8 | 5, 5 |
| 5 | 86: 8 | 5, 5 |
| 6 | 59: 6, 85: 6, 99: 6 | 5, 5 |
| 7 | 20: 6, 34: 6, 60: 6 | 5, 5 |

Lanes 2 and 3 count five at one place and six at another. The
specification's sentence on the zero rule gives five alone for them, and
the design review's row W8 gives five or six, which is what the image
counts.

## 3 Checks of the checks

`make tb-bringup-bad` runs each new check on a bad input. It reported
14 of 14 bad inputs caught, the eight earlier ones included (10 min 52 s).

| bad input | caught by |
|---|---|
| tb-lt-out-long's relocks against the bound less 40 samples | `check_relock: branch 0 relock D + 392 (444 samples, D 52), bound D + 387, over` |
| the RX reset expecting no aborted flag | `script line '#! wait 0051 00030000 001f0000 50' failed: read 02130202` |
| a second capture at MT_PHASE 10 after the sdram reset | `script line '#! trace at_step_10 ...' failed: word 0 at 92: ffffffff, expected 00000000` |
| RX entered 20 samples after OUT, once the 32 announcing frames have passed | `script line 'R 0070 00080000 001fffff' failed: read 00000000` |
| one error expected on RX lane 7 after the three receive groups' test | `script line 'R 0077 000f0001 001fffff' failed: read 000f0000` |
| placed bit errors expecting three or five everywhere | `script line '#! count 0070 3' failed: 00080008, 00000008 since the last count` |

## 4 Misses and gaps

In tb-lt-receive-all the image's OUT silence burst displaced 104 samples
of OUT data (the far end saw index 3646 follow 3542), and the far end's
index check failed the first run. A burst of 256 training frames leaves
no room for data, and neither document says what the far end should do
with OUT data around it, so the test allows OUT index gaps.

An RX test entered after OUT's 32 announcing frames is never announced to
the far end, because OUT sends no idle frame during its test, so the far
end keeps sending frames and no RX lane locks. The documents state no
order for entering the two tests. The test enters both in one write.

Not run at the top level: a reset of OUT or of the core in test mode,
LT_CTRL cleared during a scan, an sdram reset during a memory test, and a
bit slip, for which the far end has no fault.
