# Top-level tests of the link test and the memory test

## 1 Method

The tests drive the link test and memory test registers from host scripts
(tests/cases/tb_lt_*.script, tb_mt*.script, tb_bringup_smoke.script) on
the top-level testbench, with the far-end and SDRAM board models planting
each fault. Besides each script's register reads, every run must pass the
testbench's own checks and the model comparison of the residuals. An
LT_CTRL write is taken by the testbench as a hold of the group's port when
a bit rises (its branches must bypass within 16 samples of the write's
acknowledge) and as its release when a bit falls (the relock bound is
counted from the acknowledge, which is at or before the port's release).
The far end checks the OUT lanes itself. Its result for a lane is its
checker's state at the end of its last run of 64 clean bits, so the bits
of the restart after the test count no error.

Eye scans and phase scans are written to bringup.txt by the host and
checked after the run. tb/bringup/check_eye.py derives each lane's clean
taps with tb/models/link_eye.py from the skew, jitter and duty-cycle
figures that far_tx printed. It requires the engine's result to follow
from its own table, the table to agree with the model but at taps beside
a model eye edge, and the longest run's ends and centre to lie within one
tap of a model eye. tb/bringup/check_mt.py compares the pass map of the
phase scan step by step with tb/models/sdram_window.py.

The tests and where they run are listed below. The wall times are those
of single runs on the shared machine, two at a time.

| test | where | shows | wall time |
|---|---|---|---|
| tb-lt-traffic | make test | each receive group and OUT in turn in test mode with traffic, every lane locked to its own pattern without an error, counts kept after the test, the far end's check of the OUT lanes, 12 relocks within the bound | 80 s |
| tb-lt-faults | make test | TXA lane 5 stuck at 0 and one bit error on lane 6, TXB lanes 2 and 6 swapped, one bit error on RX lane 3, each named in LT_LANE | 49 s |
| tb-lt-eye | make test | all eight RX lanes and TXA 0 and 5, TXB 9 and 14 scanned at a dwell of 64, each lane with its own skew (seed 7) and jitter (0 to 250 ps), RX lane 1 with two eyes of unequal length | 188 s |
| tb-mt | make test | the walk over 2^24 words, three patterns over 256 words, a block read of what the test left, the phase scan (steps -3 to +10 pass, as the model), captures after the scan and at steps 3 and 0, MT_PHASE 11 and -6 refused, start refused with a capture armed or a held trace, start with bit 3, arm and block read refused during a test, an abort | 98 s |
| tb-mt-stuck, tb-mt-a11, tb-mt-ba1 | make test | DQ bit 13 stuck at 1, A11-A12 wired-AND short, BA1 shorted to BA0, each named by the walk | 21 to 23 s |
| tb-mt-delay | make test | board read delay of 300 ps and 900 ps of narrowing: the scan's window moves from -3..10 to 2..9 as the model gives, and a test at its centre passes | 26 s |
| tb-lt-eye-full | make tb-bringup-long | all 24 lanes with their tables at a dwell of 256 | 707 s |
| tb-mt-a11-or | make tb-bringup-long | A11-A12 wired-OR short | 21 s |
| tb-lt-retrain | CI (since the restore of commit 524fa45) | test mode entered while TXB retrains after a lane swap (section 4) | 21 s |
| tb-bringup-smoke | make netlist-smoke | a memory test with DQ bit 13 stuck, a TXA link test with lane 5 stuck and an eye scan of lane 0, on the RTL and the netlist (runs/release/netlist_smoke.md, section 9) | 25 s (RTL), 73 s (netlist) |

## 2 Results

Every CI test above passed on the merge of the link, sdram and testbench
model branches, and again after the later link commits up to 78eabb7
were merged (lt-traffic 38 s, lt-faults 22 s, lt-eye 155 s, mt 79 s).
The memory tests and bringup-smoke also passed on a scratch merge with
the sdram branch at d483e4b, which is not merged here because its
crossing rows and specification sections conflict with those of the link
branch. The relock after each test, in samples after the
acknowledge of the LT_CTRL write that left it, is listed below (tb-lt-traffic).

| group left | branch 0 (D 52) | branch 1 (D 76) | branch 2 (D 99) | branch 3 (D 121) | bound |
|---|---|---|---|---|---|
| TXA | 179 | 203 | | | D + 167 |
| TXB | | | 223 | 245 | D + 167 |
| RX | 179 | 203 | 226 | 248 | D + 167 |
| OUT | 200 | 224 | 247 | 269 | D + 280 |

The worst is D + 148, after OUT. In the fault test LT_LANE read lane 5
unlocked, 5 errors on TXA lane 6 and 3 on RX lane 3, TXB lanes 2 and 6
locked to each other's pattern, and every other lane locked to its own
with no error. All 24 scanned lanes of tb-lt-eye-full agree with the
model, and so do the 12 of tb-lt-eye. RX lane 1 (200 ps jitter, 150 ps
duty-cycle distortion) shows the eyes 21..60 and 93..127, the centre at
tap 40, while the middle of the first and last passing taps (74) lies in
the closed region. The memory test walk named each fault as below.

| board fault | MT_FAIL_ADDR | MT_FAIL_EXPECT | MT_FAIL_READ | MT_ERR_MASK | MT_ERR_COUNT |
|---|---|---|---|---|---|
| DQ 13 stuck at 1 | 0x000000 | 0x00000000 | 0x00002000 | 0x00002000 | 24 |
| A11-A12 wired-AND | 0x000000 | 0x00000000 | 0x00800000 | 0x00C00000 | 2 |
| A11-A12 wired-OR | 0x400000 | 0x00400000 | 0x00800000 | 0x00C00000 | 1 |
| BA1 to BA0 | 0x000000 | 0x00000000 | 0x00000400 | 0x00000600 | 2 |

Each failing scan step counted 192 failing reads, every read of the data
bus walk and the PRBS pattern over 64 words, and no passing step counted
one. The SDRAM model's checks, command setup and hold included, found no
violation in any run.

## 3 Checks of the checks

`make tb-bringup-bad` runs each check on a bad input, and each failed for
its own reason.

| bad input | caught by |
|---|---|
| fault script on a clean far end | `script line 'R 0065 00000000 00080000' failed: read 000d0000` |
| OUT lanes 2 and 5 swapped in front of the far end's checkers | `OUT lane 2 at the far end: locked 1, lane heard 5` |
| relock bound cut to D + 116 | `left bypass ... after the TXA test mode end` |
| A11-A12 script against a wired-OR short | `script line 'R 00A5 00000000' failed: read 00400000` |
| eye check with a 100 ps window a side | `check_eye: FAIL: 0 of 12 lanes agree with the model` |
| phase scan check against the fast corner | `check_mt: step -5 fails, the model passes` |
| PLL A's select tied to CLKOS (the core clock) in a copy of shell_clocks.sv | no step passes, the test at step 5 never ends |
| PLL A's select tied to CLKOP (the feedback) | the core and sdram domains are reset, the scan start gets status 1 |

## 4 Misses and gaps

A test mode entered while the group retrains leaves every checker of the
group unlocked. In tb-lt-retrain TXB's lanes 2 and 6 are swapped at index
1850, the port retrains, and TXB enters test mode at 1900. 100 samples
later no TXB lane had locked, although the far end sent each lane's
pattern, because the lanes stayed at the taps where the interrupted sweep
had left them. Commit 524fa45 returns every lane to its last trained tap
on such an entry, and tb-lt-retrain then passed (22 s) and moved into the
CI list. tb-lt-faults still plants its faults after the entry.

At a dwell of 32 the scan of RX lane 1 passed a tap two beyond the model's
eye, because 128 bits a tap do not reach the jitter's extremes, so CI
scans at 64. The model's read window reaches past step +10, so the scans
of a clean board see only its lower edge, and tb-mt-delay narrows it to
show both. The cases that no test forces are named in the Test column of
the interface document: a link-domain, core or sdram reset during a test,
LT_CTRL cleared during a scan, a read in the clock a test ends, a phase
step onto a refresh, and a bit slip.

Two earlier tests failed on the merged tree with the same first error.
smoke-units, which netlist-reference runs on the RTL before the netlist,
found no lms release in the cycle of a capture write in eight tries
(`#! lms_release 8`), because the host model's random RXF# gaps fell on
the aimed byte after the testbench's random sequence shifted; since
be2f5c2 the gaps are held off for that byte only, and netlist-reference
passes. trace_events read `SDRAM write 1: 00010000, expected ffff0000` in
its overflow capture, because the testbench forced the writer's copy of
the write grant while the controller's own went on; since 1d753ed it
forces the controller's grant and passes. The full `make test` was not
run on this tree.
