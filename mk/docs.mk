# ----------------------------------------------------------------------------
# docs.mk : document parse check
# ----------------------------------------------------------------------------

DOCS := doc/specification.rst doc/interface.rst doc/design_review.rst doc/bench_guide.rst

.PHONY: docs-check

# The planted bad table must be rejected, the documents must parse cleanly.
docs-check:
	@if $(PYTHON) scripts/check_docs.py tests/cases/docs_bad_table.rst > /dev/null; then \
	    echo "docs-check: the malformed table passed"; exit 1; fi
	$(PYTHON) scripts/check_docs.py $(DOCS)
