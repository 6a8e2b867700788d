<!-- ------------------------------------------------------------------------
     reset_sweep.md : link-domain resets swept around a port reaching up
     ------------------------------------------------------------------------ -->

# Link-domain resets around a port reaching up

## Cause

The core sets a receive group's echo flag from the link side's reached
flag, which crosses to the core in the group's state synchronizer (two core
flops). A link-domain reset clears the reached flag at once, and through the
port's PHY reset synchronizer it also clears the clock activity in the core
domain, so the core drops its run request at the next core edge and stops
looking at the flag. The failing sequence is:

1. The first idle frame that carries the echo ends, and the port's write
   side steps from ALIGNED to UP on link clock edge L.
2. The reached flag is set one link clock later (L + 7.23 ns).
3. The first core edge after that, e, takes the flag into the first
   synchronizer flop, the core sees it at e + 1 core cycle, and the echo
   flag is set at e + 2 core cycles while the port is still running.
4. A link-domain reset that asserts before e + 1 core cycle clears the
   reached flag, and running falls at the first core edge after the reset,
   before the core has seen the flag. The echo flag stays clear.
5. The far end adopted the epoch during its burst and echoes it.
6. After the reset the port restarts and hunts, the far end sends its burst,
   and the port aligns. With the echo flag clear the alignment keeps the
   epoch, as after a retrain before the echo.
7. The far end sees no new epoch. After its burst it sends an idle frame
   first and resumes at the core index of the next idle OUT frame plus 32.
   The port reaches UP a second time in the same epoch and rebases its
   count on the far end's sent count.

A reset less than one core cycle and one link clock (27.6 ns) after UP
always loses the echo flag, and one that asserts two core cycles and one
link clock (47.9 ns) or more after UP never does. In between the outcome
depends on the phase of the core clock. The cut up period passes no frame
to the core, which takes frames only after seeing UP for three core cycles.

## Sweep

tb-reset_sweep runs the sweep of tb_top twice from the host script command
`sweep`, first with the second reset on RX, then on OUT, 26 cases in all.
Each case holds the RX link domain in reset for 16 core cycles to start a
relock, then asserts a second reset of 16 core cycles, on RX or on OUT,
half a core cycle after core edge k, where edge 0 is the first core edge
after the RX port reaches UP. Offsets 6 down to 0 wait for UP.
Offsets -1 to -6 come before it, so UP is predicted from the far end's
third-last training frame and the lead measured in the earlier cases (424.1
to 427.7 ns, prediction within 3.6 ns). The reset is forced on the reset
net that RESET_CTRL drives (`rst_rx_n_async`, `rst_out_n_async`), because a
register write through the bridge cannot be placed to a core cycle. Every
case waits until all four branches have left bypass, and each branch's
relock time is checked against the bound of the specification.

## Result

The cases are listed below in the order they ran, from `make
tb-reset_sweep` at commit c0c3510 (D is 52, 76, 99 and 121, the worst
branch is given past D + 16, so the bound is 151 for RX and 264 for OUT on
that scale).

| Offset | RX reset after UP | Echo flag | Next alignment | Worst | OUT reset after UP | Echo flag | Worst |
|---|---|---|---|---|---|---|---|
| 6 | 144.53 ns | set | moved | 116 | 152.48 ns | set | 128 |
| 5 | 124.57 ns | set | moved | 116 | 113.06 ns | set | 128 |
| 4 | 105.49 ns | set | moved | 116 | 96.87 ns | set | 128 |
| 3 | 85.87 ns | set | moved | 116 | 73.84 ns | set | 128 |
| 2 | 66.51 ns | set | moved | 116 | 54.46 ns | set | 128 |
| 1 | 43.44 ns | set | moved | 116 | 35.43 ns | set | 128 |
| 0 | 11.10 ns | lost | kept | 139 | 15.30 ns | set | 128 |
| -1 | 8.19 ns | lost | kept | 138 | 4.18 ns | set | 129 |
| -2 | -27.75 ns | before UP | kept | 139 | -15.23 ns | set | 129 |
| -3 | -30.66 ns | before UP | kept | 139 | -42.90 ns | set | 128 |
| -4 | -66.40 ns | before UP | kept | 139 | -53.91 ns | set | 129 |
| -5 | -89.87 ns | before UP | kept | 139 | -77.74 ns | set | 129 |
| -6 | -105.05 ns | before UP | kept | 138 | -100.79 ns | set | 129 |

The lost echo costs the same as a reset before UP, 22 to 23 samples more
than a reset after the core has seen UP, because the far end then resumes
after its burst instead of during it. The worst relock is D + 155 against
D + 167 (12 samples of margin) on RX and D + 145 against D + 280 on OUT.
The run compares every residual with the model.

    tb: sweep RX reset, offset 0: 11.10 ns after the seen up, up reached, echo flag clear, next alignment kept the epoch, worst D + 139, margin 12 samples
    tb: RX second up period in epoch 15, the first cut by a link-domain reset
    tb: sweep 13 cases, echo flag lost in 2, far-end lead 424.08 to 427.69 ns, prediction off by 3.61 ns at most
    tb: sweep 13 cases, echo flag lost in 0, far-end lead 424.07 to 427.69 ns, prediction off by 3.62 ns at most
    tb: relock times checked 104, worst 139 samples past D + 16
    tb: alignments that moved the epoch 1 1 33, kept it 0 0 7
    PASS reset_sweep (145 s): PASS: 10434 residual lines, 0 mismatching words

The run took 145 s on one core with the machine at a load of 16 to 32 from
other jobs. The two sweeps first ran as two tests of 96 and 102 s at a load
of 12 to 19 (tb-reset_rx took 69 s beside them, against 57 s at a load of
7), and one test saves the second start-up of 1,850 samples.

## Decision

The shell is not changed. A lost echo flag leaves the group in the state of
a retrain before the echo, which the far end's resumption after each burst
already covers, and the relock stays within the bound. The protocol model
gained a rule for the cut (runs/murphi/README.md, section 3.2) and shows
that no frame is accepted twice or out of order and that the group delivers
again. The receive-group probe accepts a second up period in an epoch only
when a link-domain reset cut the first before the core set its echo flag.

## Checks seen failing

`make tb-sweep-bad` runs each bad input below and requires the failure and
its message (7 of 7 caught).

| Bad input | Check | Message |
|---|---|---|
| bound cut to D + 146, RX offset 0 | relock bound | branch 0: left bypass 207 samples after the RX link reset end at 1979, bound 198 |
| one lost echo required at RX offset 2 | a lost echo is required | sweep: echo flag lost in 0 cases, the test needs 1 |
| RX reached flag held low, RX offset 2 | echo kept from edge 2 on | sweep: RX reset at offset 2 lost the echo flag |
| RX reached flag held low, OUT offset 0 | echo set after an OUT reset | sweep: RX echo flag clear after the OUT reset at offset 0 |
| lead 10 ns late, RX offsets 1 to -1 | prediction within a quarter cycle | sweep: predicted up off by 13.61 ns |
| offset -1 with no earlier case | every case ran | sweep ran 0 of 1 cases |
| TXA reached flag held low in tb-kept_epoch | probe, second up period after an error | TXA: second up period in epoch 1 |

## Not checked

Each offset ran once, at one phase of the core clock against the RX link
clock, so the band from 27.6 to 47.9 ns after UP, where the outcome depends
on that phase, was met only at offset 1 (43.44 ns, flag kept). TXA and TXB
were not swept. Only the assertion of the reset was swept, not its release.
The routed skew of the reset net between the link and core flops is not
modelled, and the netlist was not run.
