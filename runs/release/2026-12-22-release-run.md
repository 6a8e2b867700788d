<!-- ------------------------------------------------------------------------
     2026-12-22-release-run.md : make release from a clean clone, 46db904
     ------------------------------------------------------------------------ -->

# make release from a clean clone of commit 46db904

`make release` ran once from a fresh clone of commit 46db904 with an empty
build folder and an empty HOME, started at 09:51 UTC. The machine had just
been replaced, and the run was started without first running the package
step of `.ci/run`. The release was stopped at about 16:45 UTC, before the
routing lane ended, because the session had to land. The netlist it placed
has sha1 ccbc8f1c7510 (clock enable edit and per-branch replication
applied), and rtl/core is unchanged since the previous routed runs.

## Outcome of every target

| lane | target | exit | wall time | figure |
|---|---|---|---|---|
| first | test | 2 | 1,462 s | model-test failed: pytest not installed (`No module named pytest`), so the rest of the RTL chain did not run; the netlist chain passed (synthesis, the three edit checks with their planted faults, pack, planted pack faults, 16 of 16 mutants caught, 2 equivalent) |
| routing | pnr-seeds | 2 | 18,002 s | every seed stopped by the 18,000 s limit (exit 124); see runs/pnr/2026-12-22-replicate/record.md |
| routing | bit | stopped | | `make bit` started routing seed 5 again because its status was not 0, and was stopped with the release after 1.5 hours |
| routing | bit-seeds, signoff-seeds, signoff-lms-slice | not run | | |
| simulation | tb-long | 2 | 7,294 s | trace_long and r3_long pass; scenario_long fails (below) |
| simulation | tb-gaps | 0 | 677 s | 6 of 6 tests |
| simulation | coverage | 0 | 962 s | 97.0 % RTL line coverage (3,989 of 4,113 lines, 45 tests) |
| simulation | icarus-4state | 0 | 118 s | 4,096 core cycles without an unknown control output |
| simulation | netlist-smoke | 0 | 3,041 s | smoke and smoke-units on the placed netlist: 0 mismatching words, latency checked on every capture pair, estimate applied, lms reset released onto a capture write taken in core cycle 1, 1,020 trace words read back over USB equal to the RTL run's streams |
| simulation | model | 2 | 0 s | rumur not installed (`formal: rumur not found`) |
| simulation | model-figures | 0 | 4,173 s | model figures written |

Lines from the logs:

    /root/.pyenv/versions/3.11.7/bin/python3: No module named pytest
    formal: rumur not found (Debian: apt-get install rumur)
    FAIL scenario_long (282 s): testbench: TB ERROR 668531478 ps: host: script line 'C 4104 5 2 0 0 0 17' failed: CMD_ISSUE status 1 TB FAILED: 1 errors
    PASS trace_long (7084 s): PASS: 401008 residual lines, 0 mismatching words
    coverage: PASS: RTL line coverage 97.0% (3989 of 4113 lines, 45 tests), target 90%
    host: trace post0: 10 streams, held 102, 1020 words compared, first difference at -1

## Causes and what followed

The two tool failures are of the run's set-up, not of the design. `.ci/run`
installs pytest and rumur before it calls `make test`, and the release run
skipped that step on a machine that lacked both. A release run must start
with the package step of `.ci/run`.

scenario_long fails in the same way on commit 8aa058c (rerun separately,
281 s), so the failure predates this session's merges. The long scenario's
script issues 24 commands for index 4,096 to 4,104 in one go, and the
seventeenth gets CMD_ISSUE status 1. The stager's queue holds 16 commands
and a command leaves it only when its index is near, so the script exceeds
the queue. This reading of the cause comes from the script and the RTL
parameters and was not confirmed by a fixed run. The test is listed as
failing in the README.

No seed finished routing within the 18,000 s limit; the record of that run
gives the router's progress. `make bit` then routed the committed seed
again from the start, because a timed-out seed leaves no result to reuse.
It should stop at once on a seed that `make pnr-seeds` has just failed.

## Unchecked

The RTL chain of `make test` after model-test, the Murphi model,
every routed sign-off (clock bounds, crossing bounds, hold), the
bitstream and `make release` as one finished run.
