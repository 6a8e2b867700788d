<!-- ----------------------------------------------------------------------
     2026-12-24-release-9c0ae36.md : release attempt of release 3
     ---------------------------------------------------------------------- -->

# Release Attempt of 9c0ae36

`make release PNR_TIMEOUT=4800` ran from a fresh clone of commit 9c0ae36
with an empty build folder and an empty HOME, started at 23:48 UTC. The
machine also ran a CI check and test-writing simulations for part of the
run (load average up to 34 on 15 cores), so the wall times are long. The
place-and-route limit was set to 4,800 s so that a hung seed ends the
lane.

| target | exit | wall (s) | note |
|---|---|---|---|
| test | 0 | 793 | every check passed |
| pnr-seeds | 2 | 4,802 | no seed placed: see below |
| bit, bit-seeds | 2 | 0 to 1 | nothing routed |
| signoff-seeds | 2 | 81 | nothing routed |
| signoff-lms-slice | 2 | 84 | the known miss (README known issue 4) |
| model | 0 | 115 | |
| model-figures | 0 | 4,181 | 15 records written again, each equal to the committed one but for its commit line |
| tb-long | 0 | 4,491 | scenario_long, r3_long and trace_long |
| coverage | 0 | 939 | RTL line coverage 97.0 % (5,140 of 5,297 lines, 63 tests), target 90 % |
| tb-gaps | 0 | 325 | 6 of 6 directed tests |
| icarus-4state | 2 | 0 | iverilog rejected the link test package's packed array parameter, the enum choices by `?:` and a loop index into a packed array; fixed in 8ea9a5b, where the run passes (4,096 core cycles without an unknown output) |
| netlist-smoke | 2 | 308 | smoke-units failed on the RTL reference (the host model's random RXF# gap on the aimed byte), fixed in be2f5c2, where netlist-reference passes |

The whole run took 6,548 s and ended with `release: FAILED` on the
targets above.

## Place and route

Without the branch quadrants (the floorplan's default since 9c0ae36)
seeds 4 and 5 stayed in the static placer's strict legaliser from the
start of legalisation until the limit (about 75 minutes). Seeds 1 and 3
legalised in about a minute and then printed no line after the
annealer's tenth iteration for 72 minutes:

    Info: HPWL after legalise: 943403.000000 (delta: 186566.375000)
    Info:   at iteration #1: temp = 0.000000, timing cost = 7867, wirelen = 942320
    Info:   at iteration #5: temp = 0.000000, timing cost = 7299, wirelen = 853162
    Info:   at iteration #10: temp = 0.000000, timing cost = 6300, wirelen = 824719
    pnr: seed 1 stopped after 4800 s

On the netlist of 30b7da0 on an unloaded machine the annealing of a
legalised seed took 406 to 496 s. Whether the annealer was only slowed by
the load or hung was not established. Both failures are at the 85 % LUT
fill of release 3 (runs/pnr/2026-12-23-release3-trial).

## Not run

No routed result, so no hold check, crossing check, clock bound, global
network listing or bitstream exists for release 3.
