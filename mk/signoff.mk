# Whole sign-off of both levels and the project's own checks that the command does not make.
# Each level is rebuilt as far as its flow goes; the top's flow ends at placement for now, so
# its run fails at the checks that need a routed layout, and those stand in signoff/pending.

.PHONY: signoff signoff-port signoff-top own-checks

signoff: signoff-port own-checks signoff-top

signoff-port: final-port
	signoff run -j $(THREADS) signoff/tcd_port.toml

own-checks: check-floorplan-port check-placed-port check-scan-port check-reset-xprop \
	check-floorplan-top check-placed-top

signoff-top: signoff-port place-top
	signoff run -j $(THREADS) signoff/rockling_tcd.toml
