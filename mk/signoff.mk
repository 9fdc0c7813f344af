# the whole sign-off: both levels built to GDS, sign-off of the lane and then of the cluster, then the
# project's own checks and their failing cases; every step runs, and the target fails if any step failed
SIGNOFF_LOG ?= build/signoff_make

.PHONY: signoff
signoff:
	@mkdir -p $(SIGNOFF_LOG)
	@SIGNOFF_LOG=$(SIGNOFF_LOG) MAKE="$(MAKE)" scripts/signoff.sh
