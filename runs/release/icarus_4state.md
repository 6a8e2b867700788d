# Four-state run under Icarus

## 1 Method

`make icarus-4state` compiles alavus_top with Icarus Verilog 13 (`-g2012`) from scripts/filelist_sim.f, with the ECP5 primitive models of tb/primitives and the simulation bodies of the cells, under its own small testbench (tb/icarus/tb_icarus_top.sv). The top-level Verilator testbench cannot be used, because its far-end and host models rely on constructs Icarus does not accept (unpacked structs, `inside`, the probe's association lists).

The testbench drives the 30.72 MHz reference, the 60 MHz USB clock and the reset button. Every receive group sends training frames with its forwarded clock centred in the data, and an FT245 chip model sends one read of the ID register and checks the six reply bytes. The check is armed when the three PLLs report lock and every domain reset of shell_resets is released. From then on, for 4096 core cycles, each output group below is checked for an X or Z bit on every change and on every core clock edge.

| group | pins |
|---|---|
| LVDS | out_clk, out_d[7:0] |
| SDRAM | sdram_clk, sdram_cke, sdram_cs_n, sdram_ras_n, sdram_cas_n, sdram_we_n, sdram_ba, sdram_a, sdram_dqm, and sdram_dq with its pull-ups |
| USB | usb_rd_n, usb_wr_n, usb_oe_n, usb_siwu_n, and usb_d while the device writes |
| other | trig_out, led[3:0] |

The run also fails if the PLLs do not lock within 40 us, if the OUT clock gives fewer than 1000 edges, if the lock LEDs are not lit at the end, or if the USB reply differs, so an idle or stopped design cannot pass.

## 2 Result

On commit 0aabd9b the target failed at compilation, before any RTL was
reached: Icarus 13 accepts no array-valued parameter, and the PLL model
declared four (tb/primitives/EHXPLLL.sv lines 79 to 82).

    icarus-4state: iverilog rejects tb/primitives/EHXPLLL.sv:79: sorry: unpacked array parameters are not supported yet.
    icarus-4state: FAIL: iverilog exit 4, see build/release/icarus/run/compile.log

The PLL model now reads its per-output settings through functions (commit
faad51c), still passes `make tb-prim` under Verilator, and the run passes
on commit d0de371.

| item | value |
|---|---|
| command | `make icarus-4state` |
| commit | d0de371 |
| compilation | passes, 277 whole-vector sensitivity notices |
| PLL lock and resets released | 2.025 us |
| core cycles checked | 4096 |
| OUT clock edges | 22,903 |
| USB ID read | 6 bytes, as expected |
| unknown output | none |
| verdict | **pass** |

The 277 notices are Icarus warnings that an `always_comb` reading a constant part select is made sensitive to the whole vector (pim_br_round.sv, pim_br_round_var.sv, pim_br_coef.sv, pim_regs.sv, pim_lms.sv, link_tx_group.sv). They cost speed, not correctness, and no RTL construct stops Icarus.

## 3 Check of the check

`make icarus-4state-planted` deletes the driver of trig_out in a copy of alavus_top.sv and requires the run to fail on that pin. It does, at the moment the check is armed (commit d0de371 with the PLL model of faad51c):

    ICARUS ERROR at 2024919 ps: trig_out has an unknown bit (x)
    icarus-4state-planted: undriven trig_out caught

Before faad51c the planted target failed as well, reporting that the undriven pin was not seen, since nothing compiled.

## 4 Rerun With Trace Capture Connected

With trace capture connected (commit bf638cf) the run failed at
compilation again. The trace RTL, which Icarus had not seen before, gave
a state register the value of a conditional expression in three places,
and Icarus 13 requires a cast there:

    icarus-4state: iverilog rejects rtl/shell/trace_capture.sv:412: error: This assignment requires an explicit cast.
    icarus-4state: iverilog rejects rtl/shell/trace_readout.sv:156: error: This assignment requires an explicit cast.
    (and rtl/shell/sdram_ctrl.sv:266)

The three assignments are now written as `if` statements with the same
effect. trace-test and the top-level tests trace and trace_reset_sdram
pass on the rewritten RTL, and the four-state run passes with the SDRAM
pins now driven by the controller. The planted check still fails on the
undriven trig_out, which now comes from the trace unit:

    tb: 4096 core cycles checked, 22903 OUT clock edges, 3 USB bytes sent, 6 received
    icarus-4state: PASS, 4096 core cycles without an unknown output
    ICARUS ERROR at 2024919 ps: trig_out has an unknown bit (x)
    icarus-4state-planted: undriven trig_out caught

## 5 Release Run

The run was repeated on a fresh clone of commit 9a57527, with the estimator and trace capture connected and the SDRAM pins driven by the controller. Both targets ran beside the coverage run on a shared machine.

| item | `make icarus-4state` | `make icarus-4state-planted` |
|---|---|---|
| commit | 9a57527 | 9a57527 |
| compilation | passes, 291 whole-vector sensitivity notices | the same sources with trig_out left undriven |
| PLL lock and resets released | 2.025 us | 2.025 us |
| core cycles checked | 4096 | 512 |
| OUT clock edges | 22,903 | 2,743 |
| USB ID read | 6 bytes, as expected | 6 bytes |
| unknown output | none | trig_out from the first checked edge, 12,535 errors |
| wall time | 54 s | 6 s |
| verdict | **pass** | fails as designed |

    icarus-4state: compiled, 291 whole-vector sensitivity notices
    tb: 4096 core cycles checked, 22903 OUT clock edges, 3 USB bytes sent, 6 received
    icarus-4state: PASS, 4096 core cycles without an unknown output
    ICARUS ERROR at 2024919 ps: trig_out has an unknown bit (x)
    icarus-4state-planted: undriven trig_out caught

The notices now include 15 in the estimator (pim_est.sv, pim_est_ctrl.sv) and 4 in trace_capture.sv, all of the same kind as those of section 2.

The 4,096 checked core cycles end at 85 us, inside the 200 us power-up wait of the SDRAM controller, so the SDRAM pins were checked only while the controller issues NOP. A second run with `make icarus-4state ICARUS_CYCLES=12288` checks to 252 us and passed in 203 s of wall time:

    tb: 12288 core cycles checked, 68983 OUT clock edges, 3 USB bytes sent, 6 received
    icarus-4state: PASS, 12288 core cycles without an unknown output

A watch module compiled beside the testbench for this run only, and not kept in the repository, counted the SDRAM commands on the pins. It saw CKE go high at 2,037 ns, the MODE REGISTER SET at 202.6 us and 14 AUTO REFRESH commands (the eight of the initialization and six periodic ones), so the longer run checks the pins through the end of the initialization and into normal refresh. Neither run arms trace capture or starts an estimate, so the trace write and read paths and the estimator are checked only for unknown values on the pins they drive, at rest.

The watch showed a difference between the RTL and the documents. The specification (SDRAM Controller settings) and the interface document (Top-level Ports) state that CKE is low during the 200 us power-up wait and until initialization ends, with CS# high. sdram_ctrl.sv drives CKE high from the first sdram cycle after the reset and issues NOP (CS# low) for the whole wait, and the testbench's SDRAM model takes the wait from the rise of CKE, so every test passes with this behaviour. The RTL follows the usual SDR SDRAM power-up rule (NOP or COMMAND INHIBIT with CKE high at least through the end of the wait). The documents or the RTL must be brought into line, and rtl/ was not changed here.

## 6 Release 3 after the residual fix

`make icarus-4state icarus-4state-planted` on a clean clone of bd40dd8 (the
RTL of b8dde20, whose branch takes the residual's receive sample by its
own presence) passed in 2 min 26 s of wall time, both targets together:

    icarus-4state: compiled, 323 whole-vector sensitivity notices
    tb: 4096 core cycles checked, 22903 OUT clock edges, 3 USB bytes sent, 6 received
    icarus-4state: PASS, 4096 core cycles without an unknown output
    ICARUS ERROR at 2024919 ps: trig_out has an unknown bit (x)
    icarus-4state-planted: undriven trig_out caught

## 7 Release 3 after the idle status mend

`make icarus-4state` on a clean clone of e6b9691 passed in 103 s:

    tb: 4096 core cycles checked, 22903 OUT clock edges, 3 USB bytes sent, 6 received
    icarus-4state: PASS, 4096 core cycles without an unknown output

The planted run was not repeated. 4622d0d, which moves the receive FIFOs
to EBR, has not had a four-state run.
