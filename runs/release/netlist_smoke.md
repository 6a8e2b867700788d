# Smoke test on the synthesized netlist

## 1 Method

`make netlist-smoke` synthesizes the whole design with the synthesis script of `make synth` (read_slang of scripts/filelist_fpga.f, the branches kept apart through `synth_ecp5 -nowidelut` and then flattened), changing only its output folder to build/release/netlist. The netlist then gets the same reset edit as the netlist that `make pnr` places: scripts/absorb_lsr_inverters.py moves the LSR pins behind the reset inverters onto the global reset nets with `LSRMUX` set to `INV`. It is written with `write_verilog -noattr` and simulated under Verilator with the top-level testbench, running the smoke test through tb/run_test.sh with the same host script, plusargs and model comparison as `make tb-smoke`. The TRELLIS_FF model of Yosys applies `LSRMUX`, so the edited reset polarity is simulated.

Each cell type takes its model from the first place below that has one. scripts/netlist_prepare.py lists the choice for every run and stops on a cell without a model.

| source | cells |
|---|---|
| yosys ecp5/cells_sim.v, read where installed | LUT4, TRELLIS_FF, CCU2C, TRELLIS_DPR16X4 |
| yosys simcells.v | $_TBUF_ (the USB data bus) |
| tb/primitives | EHXPLLL, DCCA, ECLKSYNCB, ECLKBRIDGECS, CLKDIVF, IDDRX2F, ODDRX2F, ODDRX1F, DELAYF |
| tb/netlist | DP16KD, MULT18X18D |

Yosys ships DP16KD only as an empty blackbox and MULT18X18D only as a port list, and tb/primitives has neither, so tb/netlist holds models of the modes synth_ecp5 uses: the x18 true dual-port and x36 pseudo dual-port block RAM without output registers, and the multiplier with every register bypassed. Any other mode stops the simulation. A read and a write of the same word on the two ports in one time step give random data, because the device does not define the result. cells_sim.v reads its flip-flop and I/O wrappers twice, so it is read with `NO_INCLUDES`. The blackbox DP16KD in it is waived for the duplicate-module warning, and every other duplicate fails the build.

## 2 Observation without the strobes

The synthesized netlist keeps the nets between pim_core's units under their hierarchical names (for example `core.present_strobe`, `core.u_waddr`), but three things the RTL probes read are gone. The per-group presence bits are merged into the branches' presence terms, the `fir_in_strobe` and `err_strobe` flops lose their names, and the index registers keep only the bits the LMS schedule reads (`err_index` of branch 0 has bit 0 and bits 31 to 22 undriven). Adding `keep` attributes would put FPGA attributes into the silicon RTL or change the netlist under test, so tb/netlist/tb_netlist_probe.sv observes what survives instead.

Presence is rebuilt from the link interface the core samples (`rx_frame_valid`, `rx_group_up`, `present_index`), with the core's own rule. The basis-to-error latency is measured where the LMS takes both streams. The capture write of u(n) and that of r(n) leave pim_lms_sched through the same register stage, at window addresses i + 7 and i of the same bank, so their distance in core cycles is the basis-to-error latency the specification fixes. The probe requires it to equal 48 for every pair, the capture addresses to count up by one in every window (a stuck or undriven bit shows there), and every u to be followed by its r. It then feeds tb/top's own core probe and the testbench's latency counters.

A first version of the probe rebuilt each strobe from the change of the index register loaded with it. It matched the RTL, but on a netlist of an earlier working tree it reported `branch 0: error index 2 without a FIR input` for every even index, because the undriven bit 0 of `err_index` reads as 0. The residuals of that run matched the model (3634 lines, 0 mismatching words when model.check was run on its output), and the capture measure replaced the index registers.

Before the netlist run, `make netlist-reference` binds the same probe into the RTL on the RTL smoke test and compares it with the core's own signals.

    tb: netlist probe against the RTL: 3741 presence samples, latency pairs 128 128 128 128, 0 mismatches

The capture latency covers only the LMS windows, 64 samples of each 256-sample slot while LMS runs on the slot's branch, which gives 128 pairs per branch in the smoke test against 3731 strobe pairs in the RTL. The presence is rebuilt, not observed, and any error in it would show as a model mismatch.

## 3 Result

The first run was made on a clean export of 0aabd9b, before the reset edit and before the estimator and trace capture were connected. The release run was made on a fresh clone of 9a57527 with an empty build folder. Synthesis was started alone with `make netlist-synth` beside the coverage run, and `make netlist-smoke TB_JOBS=6` then found it up to date. The two runs are compared below.

| item | commit 0aabd9b | commit 9a57527 |
|---|---|---|
| command | `make netlist-smoke TB_JOBS=6` | `make netlist-synth`, then `make netlist-smoke TB_JOBS=6` |
| reset edit | none | 33,954 LSR pins moved onto 2 global nets, 5 inverters removed |
| synthesis | 5 min 8 s | 5 min 46 s |
| cells simulated | 89,528 | 104,022 |
| LUT4 | 35,274 | 42,962 |
| TRELLIS_FF | 47,496 | 53,412 |
| CCU2C | 5,873 | 7,041 |
| TRELLIS_DPR16X4 | 666 | 284 |
| DP16KD | 44 | 104 |
| MULT18X18D | 96 | 102 |
| RTL reference run (`make netlist-reference`) | not recorded | 51 s build, smoke in 29 s |
| Verilator build of the netlist | about 30 min | 15 min 13 s (913 s, 6 threads) |
| simulation | 611 us in 59 s | 611 us in 96.5 s (6.3 us/s) |
| `make netlist-smoke` wall time after synthesis | not recorded | 18 min 15 s |
| model comparison | PASS, 3634 residual lines, 0 mismatching words | PASS, 3634 residual lines, 0 mismatching words |
| latency | 48 cycles on all 128 capture pairs of each branch | 48 cycles on all 128 capture pairs of each branch |
| testbench checks | TB PASSED, 24 commands applied on time | TB PASSED, 27 commands applied on time |
| verdict | **pass** | **pass** |

The cell counts of 9a57527 are those of the written netlist after the reset edit (the synthesis statistics give 42,967 LUT4 before it). The netlist is larger and the simulation shared the machine with other jobs, so the two speeds are not a like-for-like comparison.

    tb: netlist probe against the RTL: 3741 presence samples, latency pairs 128 128 128 128, 0 mismatches
    tb: latency checked 128 128 128 128, commands applied 27 (late 0), present run 3602
    TB PASSED
    - Verilator: $finish at 611us; walltime 96.502 s; speed 6.330 us/s
    PASS smoke (98 s): PASS: 3634 residual lines, 0 mismatching words

The applied-command log and the presence record of the netlist run equal those of the RTL reference run line for line, and host.log holds the same 456 commands with the same replies. The sample at which the host model sent a command differs by up to nine samples between the two runs. The cause was not traced. Every staged command is applied at its written index in both runs, so the difference does not reach the datapath.

## 4 Check of the check

`make netlist-smoke-planted` runs two bad inputs, and each must fail the test for its own reason. Both runs stop at sample 2700, once every branch has had an LMS window, because the testbench requires a latency check on each branch, and the end-of-run presence rule is off.

| planted input | 0aabd9b (mk/release.mk of ec9881c) | 9a57527 |
|---|---|---|
| netlist run told to expect 47 cycles (`+latency=47`) | `netlist probe: branch 3: r at address 40 48 cycles after its u, 47 expected` | the same line, run failed after 76 s |
| netlist copy with the LUT in front of bit 0 of branch 0's residual register inverted (scripts/netlist_plant.py, INIT f3c0 to 0c3f) | testbench passes, then `model.check ...: mismatch index 94 branch 0 expected 00000000 got 00000001`, 2634 mismatching words | the same, 2634 of 2634 residual words mismatch, run failed after 62 s |

On 9a57527 the target first stopped in scripts/netlist_plant.py, after the latency run had failed as designed:

    netlist-plant: FAIL: no bit of core.g_branch[0].u_branch.u_residual.res_word is loaded from a LUT4

Trace capture now taps res_word, and write_verilog names the register's flops after the trace net (bit 0 is `trace_words[224]`), keeping `core.g_branch[0].u_branch.u_residual.res_word` only as an assign. The script looked the name up among flop outputs and found none, so the model comparison was never reached. The script now follows assign aliases to the flop output. It finds the same LUT with the same INIT as on 0aabd9b, still fails on a register name that does not exist, and the rerun of the target caught both faults:

    netlist-plant: core.g_branch[0].u_branch.u_residual.res_word [0] (flop output trace_words[224]) is loaded from LUT4 ..., INIT f3c0 inverted to 0c3f
    FAIL residual_lut (62 s): model.check build/release/netlist/planted/residual_lut: mismatch index 94 branch 0 expected 00000000 got 00000001 ...
    netlist-smoke-planted: both planted faults caught

The planted netlist needs its own Verilator build (974 s), so the rerun took 18 min 39 s in all, with `TB_JOBS=6`.

## 5 Estimator Test on the Netlist

The smoke test sends no ESTIMATE command and has no relock, so the estimator is in the netlist but idle during it. To see it work, the estimator test of the CI list was run once on the same netlist simulator, outside any make target of the release:

    make TB_BUILD=build/release/netlist TB_SIM=build/release/netlist/obj/tb_top TB_WALL=14400 tb-est

It failed in the testbench after 450 s, on the relock bound alone:

    tb: branch 3 relock 257 samples after the TXB far-end event at 2700 (D 0, bound 167)
    TB ERROR 483386230 ps: branch 3: left bypass 257 samples after the TXB far-end event at 2700, bound 167

The bound is D + 16 + 151 samples, where D is the branch's delay as read by the branch probe of tb/top. That probe is not bound in the flattened netlist, so D reads 0 and the bound is 121 samples too small. The RTL run of the same test in the coverage run above left bypass at the same index with D = 121 and a bound of 288:

    tb: branch 3 relock 257 samples after the TXB far-end event at 2700 (D 121, bound 288)

model.check, run by hand on the netlist run's output because run_test.sh stops at the testbench error, passed with the estimate the test requires:

    branch 0: estimate host granted 2000 ended 18384 applied delay 52 lag 11
    PASS: 18840 residual lines, 0 mismatching words

The estimator of the netlist therefore gives the RTL's result on this case, and bypass entry and exit fall on the same indices. The relock bound could not be checked on the netlist until the probe supplied D there, which it does since section 7. The run is not part of `make netlist-smoke`.

## 6 Run with the clock enable edit

With `CLOCK_ENABLE=1` the flow also applies scripts/clock_enable_edit.py,
which removes the LMS clock's DCC and clocks its 4,069 flip-flops and 8
EBR ports from the core clock with the divider's phase in front of their
enables and synchronous resets. `make netlist-smoke TB_JOBS=4` and `make
netlist-smoke-planted TB_JOBS=4` were run on a fresh clone of 2a8e7de,
where the edit was always applied, beside five place-and-route runs. That commit's edit left the new CE and
LSR pins without a port direction, which only nextpnr reads; its netlist
has the same cells, parameters and connections as the one of 0654d68 that
was placed.

| item | commit 2a8e7de |
|---|---|
| edits | reset edit as before; clock enable edit, 30 LUT4 added, the DCC removed |
| synthesis | 5 min 48 s |
| cells simulated | 104,051 (1 DCCA, the core reset buffer) |
| simulation | 611 us in 108.3 s (5.6 us/s) |
| model comparison | PASS, 3634 residual lines, 0 mismatching words |
| latency | 48 cycles on all 128 capture pairs of each branch |
| testbench checks | TB PASSED, 27 commands applied on time |
| planted latency and residual faults | both caught |

The LMS windows of all four branches ran on the enabled flip-flops, and
their coefficient updates reach every residual the model compares.

## 7 Relock on the Netlist

Since commit b6cfcd5 `make netlist-smoke` also runs smoke-relock on the
netlist (`make tb-smoke-relock` on the RTL, outside the CI list). It starts
the branches as the smoke test does, and at sample 2,400 the RX far end
flips bit 3 of P7 in an idle frame (tests/cases/tb_smoke_relock.inject).
The bit lies in the CRC-16 field, so only the frame's CRC-8 and the idle
CRC-16 of the deframer can see it. All four branches use RX. The test
requires them in bypass within 16 samples of the error, each back out of
bypass without the host within the specification's relock bound of D + 167
samples, every residual equal to the model, and the error counted once as
a CRC error and once as a retrain in LINK_ERR of RX (register 0x0014).

The relock bound needs each branch's D. The branch probe of tb/top does not
reach the flattened netlist, which is why section 5 found D = 0, so
tb/netlist/tb_netlist_probe.sv now also takes the branches' delay outputs
(`core.g_branch[b].u_branch.st_delay`, 11 bits at DEPTH 1,127) and feeds
them to the testbench. scripts/netlist_prepare.py fails if any of the four
nets is missing. The delays come from the case (52, 76, 99 and 121
samples), and the script reads them back over USB.

The testbench's own checks fail the run on a late bypass or a late relock.
So that a run which skips the relock cannot pass, `make netlist-smoke` then
runs scripts/relock_facts.py on the log. It requires the injected RX error,
the bypass of branches 0 to 3 within 16 samples of it, a relock time for
each branch measured from that error with D above 0 and the bound equal to
D + 167, and at least four relock times checked. The same script runs on
the RTL reference of `make netlist-reference`.

The runs below were made on commit a76f8df, which holds main at release 2
sizes (DEPTH 1,127, W 282), with `TB_JOBS=2` beside other jobs on the
machine. The later merge f9d6585 adds only a place-and-route record of
main. At these sizes smoke-units read an IM3 offset of 0x30362 where its
script expected 0x3035f. The model's register check gave 0x30362 as well,
so the script now expects that value (commit d0b4073).

| item | RTL (`make netlist-reference`) | netlist (`make netlist-smoke`) |
|---|---|---|
| error | RX idle frame 5941, P7 bit 3, at sample 2,400 | the same |
| bypass of branches 0 to 3 | at 2,403, 3 samples after the error | at 2,403, 3 samples |
| relock, branch 0 (D 52) | 184 samples, D + 132, bound 219 | 184 samples, D + 132 |
| relock, branch 1 (D 76) | 208 samples, D + 132, bound 243 | 208 samples, D + 132 |
| relock, branch 2 (D 99) | 231 samples, D + 132, bound 266 | 231 samples, D + 132 |
| relock, branch 3 (D 121) | 253 samples, D + 132, bound 288 | 253 samples, D + 132 |
| LINK_ERR of RX | 0x00000000 before, 0x00010001 after | the same |
| model comparison | 2998 residual lines, 0 mismatching words | 3002 residual lines, 0 mismatching words |
| simulation | 24 s | 508 us in 53.2 s (9.6 us/s) |

The netlist run stops four samples later than the RTL run, because the host
model sends its last command a few samples later (section 3). Its applied
command log equals that of the RTL run, and its presence record equals the
RTL's over the 3,103 samples that both hold.

    relock-facts: RX error at 2400, bypass after 3 samples (limit 16)
    relock-facts: branch 0 relock 184 = D + 132 (D 52, bound 219)
    relock-facts: branch 1 relock 208 = D + 132 (D 76, bound 243)
    relock-facts: branch 2 relock 231 = D + 132 (D 99, bound 266)
    relock-facts: branch 3 relock 253 = D + 132 (D 121, bound 288)
    relock-facts: 1 RX errors, 4 relocks within D + 167

`make netlist-smoke` passed in 7 min 43 s (463 s) after synthesis, with
the netlist model up to date: the RTL reference runs took 29, 138 and 24 s
(smoke, smoke-units, smoke-relock, two at a time), and the netlist runs 64,
321 and 54 s. smoke-relock runs in the slot that smoke frees while
smoke-units is still running, so it adds no wall time at two jobs and 54 s
of one core. An earlier pass on commit d0b4073 took 28 min 28 s, because it
rebuilt the netlist model (a changed `TB_JOBS` changes the Verilator
arguments), and gave the same figures. The synthesis of the merged tree
took about 9.5 minutes beside other jobs, and the netlist simulated
holds 105,446 cells (43,816 LUT4, 53,899 TRELLIS_FF).

`make netlist-smoke-planted` has three more bad inputs for the relock.

| planted input | caught by | result |
|---|---|---|
| netlist run of smoke-relock with the bound cut to D + 116 (`+relock_lead=100`) | the testbench's relock bound | `branch 0: left bypass 184 samples after the RX far-end event at 2400, bound 168`, and the same on branches 1 to 3, run failed after 53 s |
| relock facts run on the log of the netlist smoke test | scripts/relock_facts.py | `relock-facts: FAIL: no error injected on RX` |
| netlist copy with the LUT in front of RX's ev_crc set from 000f to 0000 | the LINK_ERR read of the script, then the relock facts | `host: script line 'R 0014 00010001' failed: read 00010000`, run failed after 53 s; `relock-facts: FAIL: testbench did not pass` |

The target passed on commit a76f8df in 8 min 56 s, with all six planted
faults caught (the three earlier ones as in section 4). Its three netlist
copies had been built beforehand with the same Verilator arguments
(18 to 22 min each, two jobs, beside other runs), so the target found them
up to date. relock_facts.py was also seen to fail on edited copies of the
netlist log: a relock line removed (`branch 2: no relock time after the RX
error at 2400`), a bound of 300 for branch 2 (`bound 300 used, D + 167 is
266`), the bypass moved to 17 samples (`bypass at 2417, 17 samples, limit
16`) and D read as 0 (`relock measured with D 0`).

The first netlist copy tried for the relock set the LUT in front of the
RX deframer's held_crc16_ok to a constant 1, so that every idle frame's
CRC-16 read as good. smoke-relock passed on it with the figures above and
LINK_ERR still 0x00010001, because the CRC-8 also covers the payload and
caught the flipped bit. The copy kept in the target sets the LUT in front
of ev_crc, the flag that both CRC checks feed, to a constant 0. The port
still retrains on it and the branches relock in D + 132, because synthesis
computes the retrain decision from a copy of the CRC result that keeps no
name in the netlist. The run fails on the read of LINK_ERR, which counts
the retrain but not the CRC error. A copy whose single changed cell stops
the bypass itself was not found: the CRC-8 compare and the retrain
decision carry only names that synthesis generates, and these changed
between the two netlists of this work.

## 8 Not covered

Only smoke, smoke-units and smoke-relock are part of the target. The reset
tests, the other error-injection tests (TXA and TXB, header and index
errors, clock stops, OUT outages), the drifting-clock tests, the Icarus
four-state run and any timing are not run on the netlist, since the netlist
has zero delay.

Under `TB_NETLIST` the testbench leaves out the trace scoreboard and the trace probes bound into pim_core and pim_br_residual, because the flattened netlist has no trace hierarchy to reach into, so trace capture is checked by its readout over USB alone (smoke-units). The probes bound into host_bridge, link_rx_group and pim_branch do not reach the netlist either. The netlist run reports 0 core requests for 849 commands and no epoch alignments, and the checks that rely on them (`+exact_requests` and `+kept_epoch`) cannot be used on the netlist. The relock bound takes D from the netlist probe (section 7).

## 9 Bring-up Smoke Test on the Netlist

`make netlist-smoke` also runs bringup-smoke (tests/cases/tb_bringup_smoke.script).
It runs a memory test walk with DQ bit 13 stuck at 1 on the board, a
link test of TXA with lane 5 stuck at 0 from the far end, and an eye scan
of TXA lane 0 at a dwell of 16. The test passes only if the walk names the
bit (MT_FAIL_READ and MT_ERR_MASK 0x00002000, 24 failing reads), lane 5
reads unlocked and every other TXA lane locked to its own pattern, and
the scan's result lies within one tap of tb/models/link_eye.py (eye 34..87,
centre 60, three runs). `make netlist-smoke-planted` runs the same script
on the netlist without the two faults, and the run must fail on the walk
and on lane 5.

The netlist of a merge of main with the link, sdram and testbench model
branches was synthesized with `make netlist-synth` (58,585 TRELLIS_FF)
and built in 1,047 s with four threads. The two runs were made by hand
with the commands of the targets, because netlist-reference stops on
smoke-units, which fails on main (runs/release/bringup_tests.md).

| run | result |
|---|---|
| bringup-smoke, RTL | PASS in 25 s, 2,734 residual lines, 0 mismatching words |
| bringup-smoke, netlist | PASS, 464 us in 72.4 s (6.4 us/s), 2,734 residual lines, 0 mismatching words, LT_RESULT 0x033c3622 (first tap 34, length 54, centre 60, 3 runs) |
| netlist without the faults | FAIL as required: `'#! wait 00A4 00000006 0000001f 300' failed: read 00000002`, `'R 0065 00000000 00080000' failed: read 000d0000` |

A first netlist run with 2,300 samples failed on `branch 2: latency
never checked`, because the netlist probe measures the latency in LMS
windows only and branch 2 had none by then. The test now runs to sample
2,800.

## 10 Release 3 after the residual fix

`make netlist-smoke` and then `make netlist-smoke-planted` on a clean clone
of bd40dd8 (the RTL of b8dde20; the netlist of make synth, BUILD_ID
c13fc777, 58,634 TRELLIS_FF in the simulation netlist), beside a coverage
run, place-and-route runs and later a CI run:

| test | RTL reference | netlist |
|---|---|---|
| smoke | PASS, 113 s | PASS, 292 s, 3,634 residual lines, 0 mismatching words |
| smoke-units | PASS, 542 s | PASS, 1,264 s, 18,650 residual lines, 0 mismatching words, 9 register reads checked |
| smoke-relock | PASS, 93 s | PASS, 216 s, 2,998 residual lines, 0 mismatching words; relock of every branch in D + 130 against D + 167 |
| bringup-smoke | PASS, 82 s | PASS, 207 s, 2,734 residual lines, 0 mismatching words |

    tb: latency checked 128 128 128 128, commands applied 27 (late 0), present run 3604
    relock-facts: 1 RX errors, 4 relocks within D + 167

`make netlist-smoke-planted` ended with exit status 0 and
`netlist-smoke-planted: all seven planted faults caught`: latency_47,
residual_lut, trace_lut, relock_bound, relock_crc (with relock-facts
reporting no injected RX error) and bringup_clean each failed as required.

## 11 Release 3 after the idle status mend

`make netlist-smoke` on a clean clone of e6b9691 (netlist of make synth,
BUILD_ID 470e520d), beside place-and-route runs, a CI run and a
synthesis, took 6,291 s:

| test | RTL reference | netlist |
|---|---|---|
| smoke | PASS, 80 s | PASS, 495 s, 3,634 residual lines, 0 mismatching words |
| smoke-units | PASS, 402 s | PASS, 1,735 s, 18,650 residual lines, 0 mismatching words, 9 register reads checked |
| smoke-relock | PASS, 70 s | PASS, 364 s, 2,998 residual lines, 0 mismatching words; relock of every branch in D + 130 against D + 167 |
| bringup-smoke | PASS, 70 s | PASS, 326 s, 2,734 residual lines, 0 mismatching words |

`make netlist-smoke-planted` was not run on this netlist. The netlist of
4622d0d, with the receive FIFOs in EBR, has not had a netlist smoke run.
