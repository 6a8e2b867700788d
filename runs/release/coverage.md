# RTL line coverage

## 1 Method

`make coverage` builds the top-level testbench with Verilator `--coverage-line` in its own folder (build/release/coverage) and runs every test of the CI list (`TB_CI_TESTS` in mk/tb.mk and mk/tb_est.mk) through tb/run_test.sh, as `make tb` does, with the same model comparison. Each run writes its own data file. scripts/coverage_report.py checks every line of every data file, merges them with verilator_coverage and counts the lines of the RTL files in scripts/filelist_sim.f, that is rtl/core, rtl/shell and the simulation bodies in rtl/cells/sim. Testbench files are not counted.

A line is covered when at least one coverage point on it (a block or a branch arm) was reached. Verilator places points in procedural code only, so continuous assignments and instantiations are outside the figure. The target is 90 %, and the make target fails below it, when a test fails, or when a data file is missing or cannot be read.

## 2 Result

The run below was made on a fresh clone of the commit named, with an empty build folder. The estimator and trace capture are connected at this commit, so the file list and the test list have both grown since the first run.

| item | value |
|---|---|
| command | `make coverage TB_JOBS=6` |
| commit | 9a57527 |
| tests | 44 of 44 passed: smoke, r1, r2, r3, r5, r6, r8, c2, c4, late, bank-refused, lms-staged, lms-staged-log, seven reset tests, kept_epoch, est, est_relock, six est- tests, five trace tests, ten protocol counterexamples |
| wall time | 15 min 30 s, including the Verilator build and the case generation, six runs in parallel on a shared machine (load about 10 of 15 cores) |
| RTL line coverage | **97.1 %** (3984 of 4105 lines) |
| target | 90 %, met |

    tb: 44 of 44 tests passed
    coverage: PASS: RTL line coverage 97.1% (3984 of 4105 lines, 44 tests), target 90%

The figure is compared with the first run below.

| item | commit 0aabd9b | commit 9a57527 |
|---|---|---|
| tests | 27 | 44 |
| files with coverage points | 38 | 46 |
| lines counted | 2502 | 4105 |
| lines hit | 2442 | 3984 |
| coverage | 97.6 % | 97.1 % |
| wall time | 6 min 13 s | 15 min 30 s |

The report gives the table below for every file with a coverage point.

| file | lines | hit | coverage |
|---|---|---|---|
| rtl/cells/sim/cell_clkdiv2.sv | 7 | 7 | 100.0 % |
| rtl/cells/sim/cell_rom_2r.sv | 6 | 6 | 100.0 % |
| rtl/cells/sim/cell_rstsync.sv | 4 | 4 | 100.0 % |
| rtl/cells/sim/cell_sram_1r1w.sv | 6 | 6 | 100.0 % |
| rtl/cells/sim/cell_sync.sv | 7 | 7 | 100.0 % |
| rtl/core/link_deframer.sv | 124 | 124 | 100.0 % |
| rtl/core/link_framer.sv | 53 | 53 | 100.0 % |
| rtl/core/pim_br_basis.sv | 175 | 171 | 97.7 % |
| rtl/core/pim_br_coef.sv | 121 | 119 | 98.3 % |
| rtl/core/pim_br_ctrl.sv | 161 | 159 | 98.8 % |
| rtl/core/pim_br_delay.sv | 48 | 48 | 100.0 % |
| rtl/core/pim_br_fir.sv | 49 | 49 | 100.0 % |
| rtl/core/pim_br_halfband.sv | 35 | 35 | 100.0 % |
| rtl/core/pim_br_mul.sv | 9 | 9 | 100.0 % |
| rtl/core/pim_br_nco.sv | 65 | 65 | 100.0 % |
| rtl/core/pim_br_residual.sv | 31 | 31 | 100.0 % |
| rtl/core/pim_br_round.sv | 4 | 4 | 100.0 % |
| rtl/core/pim_br_round_var.sv | 5 | 5 | 100.0 % |
| rtl/core/pim_branch.sv | 11 | 11 | 100.0 % |
| rtl/core/pim_core.sv | 58 | 58 | 100.0 % |
| rtl/core/pim_ctl_fifo.sv | 16 | 16 | 100.0 % |
| rtl/core/pim_est.sv | 431 | 421 | 97.7 % |
| rtl/core/pim_est_angle.sv | 151 | 148 | 98.0 % |
| rtl/core/pim_est_ctrl.sv | 170 | 167 | 98.2 % |
| rtl/core/pim_lms.sv | 256 | 251 | 98.0 % |
| rtl/core/pim_lms_sched.sv | 130 | 129 | 99.2 % |
| rtl/core/pim_regs.sv | 102 | 97 | 95.1 % |
| rtl/core/pim_stager.sv | 69 | 66 | 95.7 % |
| rtl/shell/alavus_top.sv | 3 | 3 | 100.0 % |
| rtl/shell/host_bridge.sv | 84 | 74 | 88.1 % |
| rtl/shell/host_fifo.sv | 14 | 14 | 100.0 % |
| rtl/shell/host_ft245.sv | 60 | 59 | 98.3 % |
| rtl/shell/host_reg_cdc.sv | 92 | 77 | 83.7 % |
| rtl/shell/link_frame_fifo.sv | 43 | 43 | 100.0 % |
| rtl/shell/link_phy_start.sv | 43 | 42 | 97.7 % |
| rtl/shell/link_rx_align.sv | 210 | 206 | 98.1 % |
| rtl/shell/link_rx_bitalign.sv | 222 | 214 | 96.4 % |
| rtl/shell/link_rx_group.sv | 219 | 215 | 98.2 % |
| rtl/shell/link_rx_phy.sv | 3 | 3 | 100.0 % |
| rtl/shell/link_tx_group.sv | 113 | 113 | 100.0 % |
| rtl/shell/sdram_ctrl.sv | 157 | 155 | 98.7 % |
| rtl/shell/sdram_phy.sv | 10 | 10 | 100.0 % |
| rtl/shell/trace_afifo.sv | 43 | 43 | 100.0 % |
| rtl/shell/trace_capture.sv | 295 | 264 | 89.5 % |
| rtl/shell/trace_readout.sv | 112 | 105 | 93.8 % |
| rtl/shell/trace_writer.sv | 78 | 78 | 100.0 % |
| total | 4105 | 3984 | 97.1 % |

## 3 Lines not reached

The two host-side files still carry most of the misses, because the top-level tests send only well-formed write and read commands. In host_bridge.sv the unknown command byte, a write to a read-only bridge register, an unmapped bridge address and reads of VERSION and RESET_CTRL are never sent. In host_reg_cdc.sv the answer given when the core clock stops, the refusal of a request that reaches the core side while the core is held in reset and the core-side time-out are not reached. The host unit test (`make host-test`) sends the unknown command and requests with the core clock stopped, but it is not part of this figure.

The connected trace unit adds 38 missed lines. In trace_capture.sv an arm or a stop during the post-trigger count, an arm during ENDING or DRAIN, the odd last word of a capture and a TRACE_SELECT0 or TRACE_SELECT1 write with a source above 31 are not reached at the top level. In trace_readout.sv the block-read refusal while the crossing is reset and the abort of a block read by an sdram reset are not reached. The trace unit test covers the odd word count and the aborted block read (its cases B and G), but it is not part of this figure. Lines 79 to 88 of trace_capture.sv are the arms of the function samples_held, whose call on line 232 is reached 3,674,770 times while no arm records a hit. The ten lines are counted as missed although the function runs. Why Verilator records no hit in its arms was not investigated. Lines 72 to 78 of link_rx_bitalign.sv are a function that is only evaluated at elaboration, so they can never be reached in a run.

The estimator misses are the window that needs no clipping (pim_est.sv line 114), T1 as the reference term of a plan without T0 (line 97), a capture whose samples were missed (lines 883 to 885), and reads and writes of EST_LAMBDA. Every top-level estimate has a nominal delay near one end of the line, so the unclipped window is exercised only by the estimator unit test (`make est-test`).

The other misses are single error or corner arms: the LMS reciprocal of a zero or saturated denominator in pim_lms.sv, the register time-out and the LINK_ERR_OUT read in pim_regs.sv, the log overflow sticky bit in pim_stager.sv, the IM3 load on the other spur side in pim_br_basis.sv, the read of plan table word 3 in pim_br_coef.sv, a command delta that stays pending over a tick in pim_br_ctrl.sv, the alignment time-out and a failed verification in link_rx_align.sv and link_rx_group.sv, and the default arms of several state machines.

## 4 What the figure does not count

The figure counts lines of procedural code only. Continuous assignments, instances, expressions, toggles and branch conditions are not measured. The FPGA bodies in rtl/cells/fpga are not simulated by the top-level tests and are not in the figure. Unit tests (host-test, est-test, trace-test, core-test, branch-test, link-test) are not merged in.

Eleven files of the list have no coverage point and are not in the figure. The packages (link_pkg.sv, pim_br_pkg.sv) and the shell files that hold only assignments and instances (link_subsystem.sv, link_rx_port.sv, link_tx_port.sv, link_tx_phy.sv, shell_clocks.sv, shell_resets.sv, trace_subsystem.sv, trace_unit.sv) have nothing to count. cell_clkgate.sv is in the list but nothing instantiates it at this commit.

## 5 Check of the check

`make coverage-planted` feeds the report three bad inputs, and each must fail it. It was run after the coverage run above and exited with status 0, since every planted input failed the report.

| planted input | report |
|---|---|
| one test's data file absent | `coverage: FAIL: coverage data missing: build/release/coverage/planted/absent/coverage.dat` |
| smoke data cut after 20,000 bytes | `coverage: FAIL: .../truncated.dat:136: unparsable line 'C 'frtl/cells/sim/cell_sram_1r1w.sv...` |
| target raised to 99.9 % | `coverage: FAIL: RTL line coverage 97.1% (3984 of 4105 lines, 44 tests), target 99.9%` |

verilator_coverage itself accepts the truncated file and a file of garbage lines with exit status 0 and an empty or partial result, which is why the report reads every data line itself.

## 6 Release 3 run after the residual fix

`make coverage TB_JOBS=6` on a clean clone of bd40dd8 (the RTL of b8dde20,
whose branch takes the residual's receive sample by its own presence), with
the netlist-smoke runs, a unit synthesis and three place-and-route runs
beside it (load 10 to 12 of 15 cores), took about 45 minutes.

    tb: 70 of 70 tests passed
    coverage: PASS: RTL line coverage 97.1% (5152 of 5307 lines, 70 tests), target 90%

The files under 95 % are rtl/shell/host_reg_cdc.sv (83.7 %),
trace_capture.sv (91.2 %), host_bridge.sv (92.0 %), link_test_regs.sv
(93.3 %), trace_readout.sv (93.8 %) and link_scan.sv (94.7 %); every
file of rtl/core is at 95.1 % or more. `make coverage-planted` on this
data failed the report on each of its three planted inputs (a data file
absent, the smoke data cut at 20,000 bytes, the target raised to 99.9 %).

## 7 Release 3 after the idle status mend

`make coverage TB_JOBS=4` on a clean clone of e6b9691 (the receive
group's idle status mend), with four to five place-and-route runs and a
synthesis beside it, took 4,086 s.

    tb: 70 of 70 tests passed
    coverage: PASS: RTL line coverage 97.1% (5152 of 5307 lines, 70 tests), target 90%

The same files as in section 6 lie under 95 %, with the same lines
missed. The mend changes a continuous assignment, which the figure does
not count (README, known issue 13). `make coverage-planted` was not run
on this data. The later move of the receive FIFOs to EBR (4622d0d) has
not had a coverage run.
