# ----------------------------------------------------------------------------
# formal.mk : Murphi model of the credit and relock protocol
# ----------------------------------------------------------------------------

# Runs outside CI. Needs rumur (Debian: apt-get install rumur) and gcc.
# MODEL_THREADS caps the verifier's threads (0, every core, by default).

FORMAL_BUILD   := $(BUILD)/formal
FORMAL_MODEL   := formal/credit_relock.m
FORMAL_RUN     := formal/run_model.sh
MODEL_TIMEOUT  ?= 600
MODEL_VARIANT  ?= 0

LIVENESS_MISS  := liveness property "link delivers again once faults stop" violated

.PHONY: model model-variant model-faults

# protocol as fixed: must find no error
model:
	$(FORMAL_RUN) $(FORMAL_MODEL) 0 $(FORMAL_BUILD) $(MODEL_TIMEOUT) pass

# one variant, reported as the checker finds it (make model-variant MODEL_VARIANT=3)
model-variant:
	$(FORMAL_RUN) $(FORMAL_MODEL) $(MODEL_VARIANT) $(FORMAL_BUILD) $(MODEL_TIMEOUT) error

# every fault variant must produce its own counterexample
model-faults:
	$(FORMAL_RUN) $(FORMAL_MODEL) 1 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'invariant "credit covers the frames in flight" failed'
	$(FORMAL_RUN) $(FORMAL_MODEL) 2 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'sample of an old epoch taken as present'
	$(FORMAL_RUN) $(FORMAL_MODEL) 3 $(FORMAL_BUILD) $(MODEL_TIMEOUT) '$(LIVENESS_MISS)'
	$(FORMAL_RUN) $(FORMAL_MODEL) 4 $(FORMAL_BUILD) $(MODEL_TIMEOUT) '$(LIVENESS_MISS)'
	$(FORMAL_RUN) $(FORMAL_MODEL) 5 $(FORMAL_BUILD) $(MODEL_TIMEOUT) '$(LIVENESS_MISS)'
	$(FORMAL_RUN) $(FORMAL_MODEL) 6 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'invariant "order kept, no index twice" failed'
	$(FORMAL_RUN) $(FORMAL_MODEL) 7 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'data of an old epoch after the echo'
	$(FORMAL_RUN) $(FORMAL_MODEL) 8 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'receive FIFO overflow'
	$(FORMAL_RUN) $(FORMAL_MODEL) 9 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'invariant "order kept, no index twice" failed'
	$(FORMAL_RUN) $(FORMAL_MODEL) 10 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'second up period in one epoch'
	$(FORMAL_RUN) $(FORMAL_MODEL) 11 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'frame accepted twice or out of order in one epoch'
	$(FORMAL_RUN) $(FORMAL_MODEL) 12 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'frame accepted twice or out of order in one epoch'
	$(FORMAL_RUN) $(FORMAL_MODEL) 13 $(FORMAL_BUILD) $(MODEL_TIMEOUT) 'cover "sample taken in an epoch with a cut up period" not hit'
