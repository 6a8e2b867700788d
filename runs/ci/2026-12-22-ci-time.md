<!-- ------------------------------------------------------------------------
     2026-12-22-ci-time.md : make test scheduling, before and after
     ------------------------------------------------------------------------ -->

# CI time: make test scheduling

## 1 Cause

Up to commit 7c93ce3, `make test` started the netlist chain in the
background and ran the RTL chain in a make without `-j`. So the unit
checks ran one after another (271 s) before the top-level model was built.
The top-level tests then ran in their own make with `-j 12`. That make
found the cases of the estimator tests missing and started them, then went
on to the tests behind them. It came back to the estimator tests only
after every short test had started, so the eight longest tests started
250 to 310 s after the first test:

    tb-r8                      started  330 s
    tb-est-cancel              started  639 s
    tb-est-path                started  639 s, ended 802 s (make test ended 802 s)

The netlist chain also ran without `-j`, so its 4 sign-off checks that do
not read the netlist waited for the synthesis, and the clock enable proofs
and the planted faults ran one after the other.

## 2 Fix

`make test` now runs one make with `-k -O -j $(TEST_JOBS)` (TEST_JOBS is
`nproc` by default, 15 here) on every check of both chains. Every check
still runs after a failure. The output of each check is printed in one
piece, and the make exits non-zero if any check fails. The closing line
names the failed targets, taken from the `***` lines of make, and the whole
output is also in `build/test.log`.

The first prerequisites are the top-level model, every case that a CI
test reads (`tb-cases`), the synthesis, the planted faults and the clock
enable proofs. The tests' make then shares the job slots of `make test`
(TB_PARALLEL is set empty). It starts the estimator tests by their sample
count, then the counterexamples, then the others. `make tb` on its own
still runs with `-j $(TB_JOBS)`. The test list, the test lengths and the
wall guard (TB_WALL 900 s) are unchanged: 46 tests in `make tb`, and the
same targets in both chains.

No test depends on the order. Each top-level test has its own run folder,
each case is made once before any test starts, and the unit checks of one
area write separate files in their build folder. Load can reach only the
time-outs: the wall guard of a top-level test (900 s, the longest test took
263 s in these runs), those of the unit simulations (60 to 900 s) and those
of the planted-fault checks (60 s for the host bridge, whose unmutated
check took 4 s, 600 s for the others).

## 3 Measurement

Each run was made on a clean clone in its own folder under
/var/cache, with the command

    git clone /work/wt-ci /var/cache/alavus-ci-N && cd /var/cache/alavus-ci-N && git checkout ci-time
    time env -i HOME=$(mktemp -d) PATH=$PATH bash .ci/run

The runs followed each other on the same 15-core machine. Four place-and-route
runs of another job were on the machine all the time, about 4.5 cores at the
start of each run (1-minute load 4.1 to 4.3). During the third run three of
them were replaced by new runs in placement at about 1.5 cores each. The
per-target times come from a logging shell given to make through MAKEFLAGS
(`SHELL=<logger> .SHELLFLAGS=T=$$@`). It also wraps the compile lines of
Verilator's own makes, and costs a few milliseconds a line. The times below
are seconds from the start of `make test`. pytest was already installed, so
`.ci/run` took under 2 s before `make test`.

Per-stage times (start and end, in s) are given in the following table.

| stage                        | 7c93ce3   | 451ad75   | 8997ee3   |
|------------------------------|-----------|-----------|-----------|
| unit checks, lint, docs      | 0 to 271  | 0 to 62   | 0 to 76   |
| top-level model build        | 271 to 329| 0 to 81   | 0 to 98   |
| top-level tests              | 330 to 802| 81 to 531 | 98 to 588 |
| estimator tests              | 580 to 802| 81 to 314 | 98 to 366 |
| synthesis                    | 0 to 206  | 0 to 299  | 0 to 360  |
| sign-off checks              | 206 to 436| 26 to 549 | 26 to 605 |
| pack, pack-planted           | 436 to 448| 344 to 354| 470 to 486|
| planted faults (mutants)     | 448 to 658| 353 to 570| 360 to 577|
| `.ci/run` wall time          | 13m23s    | 9m31s     | 10m06s    |
| CPU time (user)              | 87m12s    | 88m14s    | 88m11s    |
| 1-minute load, median (max)  | 13.5 (30) | 18.5 (34) | 20.8 (35) |
| longest top-level test       | 191 s     | 236 s     | 263 s     |

Every run passed (46 of 46 top-level tests, mutants 16 caught, 0 missed).
451ad75 starts the top-level tests 81 s after the start instead of 330 s,
and every estimator test at 81 s. 8997ee3 also starts the planted faults as
soon as the synthesis ends (at 360 s, where 451ad75 waited 54 s for a slot).
Its run was 35 s longer than 451ad75's because the new place-and-route runs
took more of the machine, and the synthesis took 360 s instead of 299 s.

The CPU time of `make test` is about 88 minutes, so with about 10 free
cores the run cannot take much under 9 minutes. It now uses the free cores
almost all the time. The chain of synthesis and planted faults (206 s and
210 s alone) is the longest path left. On a machine without other jobs it
bounds the run at about 7 minutes.

## 4 A failing check

A scratch clone of 8997ee3 had `tests/cases/link_phy_errors.inject` cut to
its comment line, so that the link port unit test injects no line error and
its minimum retrain count fails. This was not committed. `.ci/run` on it
exited with status 2 after 14m07s (the machine was busier than in the runs
above), and every other check ran to its end:

    FAIL 652.060 us group 0: 0 retrains, at least 2 expected
    make[1]: *** [mk/link.mk:82: link-phy] Error 1
    mutants: 16 caught, 0 missed, 2 equivalent, 0 dropped, 226 s
    tb: 46 of 46 tests passed
    make[1]: Target 'test-all' not remade because of errors.
    test: FAILED (make exit 2): link-phy

## 5 Not measured

- No run was made on a machine without other jobs. The figure of about
  7 minutes there is derived from the per-target times above and was not
  measured.
- The runs were not repeated, so their spread under this load is not known.
  The third run shows that a change in the other jobs moves the total by
  more than 30 s.
- The official CI run of 28.5 minutes and the run of f77a846 in 32.3 minutes
  were made under loads that were not recorded, so they cannot be compared
  with these runs. 7c93ce3 has the test rules of f77a846.
