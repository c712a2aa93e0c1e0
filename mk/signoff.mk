# Whole sign-off of both levels, the project's own checks that the command does not make, and
# the hand-off views. Every step runs even when an earlier one fails, and the summary names the
# failures.

.PHONY: signoff signoff-port signoff-top own-checks

SIGNOFF_STEPS = signoff-port signoff-top own-checks handoff

signoff:
	@failed=""; \
	for step in $(SIGNOFF_STEPS); do \
		echo "=== $$step"; \
		$(MAKE) --no-print-directory $$step || failed="$$failed $$step"; \
	done; \
	if [ -n "$$failed" ]; then echo "make signoff: failed:$$failed"; exit 1; fi; \
	echo "make signoff: every step passed"

# SIGNOFF_ARGS = --release applies the release bars, under which no item may be open
SIGNOFF_ARGS ?=
# The command's own thread count, apart from the layout stages' THREADS
SIGNOFF_THREADS ?= $(THREADS)

signoff-port: final-port
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/tcd_port.toml

# The top's run reads the partition's views and its sign-off verdict, so the partition's
# run comes first.
signoff-top: final-top $(PORT)/views/6_final.done
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/rockling_tcd.toml

# Own checks on the final layouts
OWN_CHECKS = check-floorplan-port check-floorplan-top \
	layout-figures-port layout-figures-top \
	check-scan-port check-scan-top check-reset-xprop \
	lane-skew-port lane-skew-top lane-table flat-timing clock-tree check-latency \
	check-ctx-ram-gate check-recovery

own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
		echo "=== $$check"; \
		$(MAKE) --no-print-directory $$check SIM_STAGE=6_final || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks: every check passed"
