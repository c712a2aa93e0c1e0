# Release 1.4 targets: cells, power and the margins of release 1.3

.PHONY: check-recovery test-recovery-check

# Inputs, by default release 1.4's sign-off runs
RECOVERY_PORT_REPORT ?= build/signoff/tcd_port/report.json
RECOVERY_TOP_REPORT ?= build/signoff/rockling_tcd/report.json

recovery_targets = python3 checks/recovery_targets.py --port-report $(1) \
	--top-report $(RECOVERY_TOP_REPORT) \
	--clock-tree $(FLAT)/clock_tree.txt --lane-table $(FLAT)/lane_table.rst

# The reports are the sign-off runs' and the flat checks', which make signoff writes first
check-recovery: checks/recovery_targets.py
	$(call recovery_targets,$(RECOVERY_PORT_REPORT))

# Bad input: the partition's report without its cell count must be refused
test-recovery-check: checks/recovery_targets.py
	mkdir -p build/checks
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); del report["figures"]["placed_cells"]; json.dump(report, open(sys.argv[2], "w"))' \
		$(RECOVERY_PORT_REPORT) build/checks/port_report_without_cells.json
	$(call recovery_targets,build/checks/port_report_without_cells.json) > build/checks/recovery.log 2>&1; \
	status=$$?; \
	cat build/checks/recovery.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL tcd_port: .* has no figure placed_cells' build/checks/recovery.log; then \
		echo "test-recovery-check: a report without its cell count is refused as expected"; \
	else \
		echo "test-recovery-check: expected a refusal, exit status $$status"; exit 1; \
	fi
