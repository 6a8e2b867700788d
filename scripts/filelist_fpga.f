rtl/core/link_pkg.sv
rtl/core/pim_br_pkg.sv
rtl/shell/link_test_pkg.sv
rtl/cells/fpga/cell_sram_1r1w.sv
rtl/cells/fpga/cell_rom_2r.sv
rtl/cells/fpga/cell_clkgate.sv
rtl/cells/fpga/cell_clkdiv2.sv
rtl/cells/fpga/cell_rstsync.sv
rtl/cells/fpga/cell_sync.sv
rtl/core/link_deframer.sv
rtl/core/link_framer.sv
rtl/core/pim_br_basis.sv
rtl/core/pim_br_coef.sv
rtl/core/pim_br_ctrl.sv
rtl/core/pim_br_delay.sv
rtl/core/pim_br_fir.sv
rtl/core/pim_br_halfband.sv
rtl/core/pim_br_mul.sv
rtl/core/pim_br_nco.sv
rtl/core/pim_br_residual.sv
rtl/core/pim_br_round.sv
rtl/core/pim_br_round_var.sv
rtl/core/pim_branch.sv
rtl/core/pim_core.sv
rtl/core/pim_ctl_fifo.sv
rtl/core/pim_est.sv
rtl/core/pim_est_ctrl.sv
rtl/core/pim_est_angle.sv
rtl/core/pim_lms.sv
rtl/core/pim_lms_sched.sv
rtl/core/pim_regs.sv
rtl/core/pim_stager.sv
rtl/shell/host_bridge.sv
rtl/shell/host_fifo.sv
rtl/shell/host_ft245.sv
rtl/shell/host_reg_cdc.sv
rtl/shell/link_frame_fifo.sv
rtl/shell/link_lane_check.sv
rtl/shell/link_phy_start.sv
rtl/shell/link_rx_align.sv
rtl/shell/link_rx_bitalign.sv
rtl/shell/link_rx_group.sv
rtl/shell/link_rx_phy.sv
rtl/shell/link_rx_port.sv
rtl/shell/link_rx_test.sv
rtl/shell/link_scan.sv
rtl/shell/link_subsystem.sv
rtl/shell/link_test_regs.sv
rtl/shell/link_tx_group.sv
rtl/shell/link_tx_phy.sv
rtl/shell/link_tx_port.sv
rtl/shell/sdram_ctrl.sv
rtl/shell/sdram_phy.sv
rtl/shell/sdram_test.sv
rtl/shell/shell_clocks.sv
rtl/shell/shell_resets.sv
rtl/shell/trace_afifo.sv
rtl/shell/trace_capture.sv
rtl/shell/trace_readout.sv
rtl/shell/trace_subsystem.sv
rtl/shell/trace_unit.sv
rtl/shell/trace_writer.sv
rtl/shell/alavus_top.sv
