# ----------------------------------------------------------------------------
# units.mk : per-unit resources from a hierarchical synthesis
# ----------------------------------------------------------------------------

UNITS_BUILD   := $(BUILD)/units
UNITS_MODULES := pim_branch\$$* pim_br_ctrl\$$* pim_br_delay\$$* pim_br_basis\$$* pim_br_nco\$$* \
                 pim_br_halfband\$$* pim_br_fir\$$* pim_br_coef\$$* pim_br_residual\$$* pim_lms\$$* \
                 pim_lms_sched\$$* pim_est_ctrl\$$* pim_regs\$$* pim_stager\$$* link_rx_port\$$* \
                 link_tx_port\$$* host_bridge\$$* trace_subsystem\$$* shell_resets\$$* shell_clocks\$$*

.PHONY: synth-units

# The synthesis of make synth with the hierarchy kept at every unit, so
# that each unit's cells can be counted. The kept boundaries cost about 2 %
# of the logic against the flat netlist. Outside CI, about 7 minutes.
synth-units: synth
	@mkdir -p $(UNITS_BUILD)
	yosys -q -l $(UNITS_BUILD)/synth.log -p "read_slang $(ECP5_CELLS) -f scripts/filelist_fpga.f --top $(TOP) \
	  --best-effort-hierarchy; chformal -remove; hierarchy -top $(TOP); \
	  setattr -mod -set keep_hierarchy 1 $(UNITS_MODULES); synth_ecp5 -nowidelut -top $(TOP); \
	  tee -q -o $(UNITS_BUILD)/stat.json stat -json"
	$(PYTHON) scripts/unit_report.py $(UNITS_BUILD)/stat.json --flat $(FLOW)/synth_stat.json \
	  --out $(UNITS_BUILD)/units.txt
