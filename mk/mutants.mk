# ----------------------------------------------------------------------------
# mutants.mk : planted faults that the checks must catch
# ----------------------------------------------------------------------------

.PHONY: mutants

# Each live row of tests/cases/mutants.tsv is applied in its own copy under
# $(BUILD)/mutants/<id>/ and its check must fail there. The constraint rows
# are packed with the synthesized netlist of this tree, which the copies
# share.
mutants: synth
	$(PYTHON) scripts/mutants.py run --build $(BUILD)/mutants --jobs 8 --netlist $(FLOW)/alavus.json
