# Estimator connected in pim_core

| item | value |
|---|---|
| commands | `make est-ooc`, `make core-timing`, `make pack` |
| place and route | `nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 66 --seed 1` |
| tools | Yosys 0.69+post, nextpnr-0.11.1 |
| commit | a4bdb59 (est-ooc, pack), 532649a (core-timing); dd602ac for the runs without the estimator |

## 1 Results

The estimator was timed alone, with its request and register control (pim_est_ctrl), and inside pim_core with the branches replaced by register shells. The figures are listed below.

| run | Fmax (66 MHz target) | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| pim_est, DEPTH 1024, W 256 | 94.89 MHz | 2,684 | 2,571 | 5 | 6 |
| pim_est, DEPTH 1127, W 282 | 90.54 MHz | 2,743 | 2,584 | 5 | 6 |
| pim_est_ctrl with pim_est | 87.07 MHz | 5,044 | 3,413 | 5 | 6 |
| pim_core with the estimator | 60.35 MHz, fails | 9,580 | 10,566 | 17 | 18 |
| pim_core without it (dd602ac) | 54.24 MHz, fails | 4,710 | 6,958 | 12 | 12 |

Both pim_core runs fail on the same path, from the stager's command queue RAM through the applied-index arithmetic into its pending RAM. No estimator cell is on it:

    Info:   clk-to-q  4.10  4.10 Source u_stager.u_queue.u_array.mem.0.2.DOA14
    Info:      setup  0.13  16.57 Source u_stager.u_pending.u_array.mem.0.0.DIB10
    Info: 8.73 ns logic, 7.85 ns routing

The path of pim_est_ctrl ends in the angle unit's magnitude scan, as in pim_est alone:

    Info:   clk-to-q  0.40  0.40 Source u_est.u_angle.sign_re_..._TRELLIS_FF_Q_2.Q
    Info:      setup  0.00  11.48 Source u_est.u_angle.length_im_TRELLIS_FF_Q_1.M
    Info: 3.06 ns logic, 8.43 ns routing

The whole design packs as listed below.

| resource | dd602ac | a4bdb59 | change | device |
|---|---|---|---|---|
| TRELLIS_COMB | 50,596 | 55,973 | +5,377 | 83,640 (66 %) |
| TRELLIS_FF | 46,172 | 49,920 | +3,748 | 83,640 (59 %) |
| DP16KD | 96 | 101 | +5 | 208 (48 %) |
| MULT18X18D | 96 | 102 | +6 | 156 (65 %) |

## 2 Cause

The control adds about 2,360 TRELLIS_COMB to pim_est. Most of it is the 4:1 selection of the capture streams (three 36-bit terms, index and receive word) and of the granted branch's delay, offsets, enables and NCO words, the register read mux of the four branches' EST_* registers, and the 32-bit compares and adders of the grant, result and retry indices. The unit estimate of the requirements is 2,500 LUTs, 4 RAMs and 6 multipliers, so the connected estimator is about 2,900 LUTs and one RAM over it. The fifth RAM is the u_T2 half of the capture rows (see estimator.md).

## 3 Not checked

Only seed 1 was run. The stager path that fails pim_core's timing predates the estimator and is not fixed here, because timing fixes do not go into rtl/core. The packed design was not placed or routed.
