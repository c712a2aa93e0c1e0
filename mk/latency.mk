# Ingress-to-partition latency in the testbench's credit stall run

.PHONY: check-latency test-latency-check

# The specification's limit from an ingress pin to a partition pin, in core cycles
latency_limit = 8
# LATENCY_SOURCE is the folder that holds the RTL and the testbench, and LATENCY_DIR takes the logs
LATENCY_SOURCE ?= .
LATENCY_DIR ?= $(TOP)/checks
latency_log = $(LATENCY_DIR)/latency.log
latency_files = models/fakeregfile_64x64.sv $(addprefix $(LATENCY_SOURCE)/,$(sort $(wildcard tb/cells/*.v)) \
	$(TOP_SOURCES) tb/tcd_stimulus.sv tb/tcd_model.sv tb/tcd_tb.sv tb/tcd_partition_probe.sv)
latency_run = $(call simulate_gates,tcd_tb,,$(latency_files)) +test=credit_stall

# The run must pass, and its summary line must stay within the limit
check-latency:
	mkdir -p $(LATENCY_DIR)
	$(latency_run) > $(latency_log) 2>&1
	grep '^ingress to partition:' $(latency_log)
	grep -qx 'BENCH PASS' $(latency_log)
	awk '/^ingress to partition:/ { seen = 1; if ($$7 > $(latency_limit)) late = 1 } \
		END { exit !(seen && !late) }' $(latency_log)

# Bad input: a limit below the seven cycles of the pipeline must fail the run
test-latency-check:
	mkdir -p $(LATENCY_DIR)
	$(latency_run) +latency_limit=6 > $(LATENCY_DIR)/test_latency.log 2>&1; \
	if grep -qx 'BENCH FAIL' $(LATENCY_DIR)/test_latency.log && \
		grep -q 'core cycles from ingress to partition' $(LATENCY_DIR)/test_latency.log; then \
		echo "test-latency-check: fails as expected"; \
	else \
		echo "test-latency-check: expected the run to fail on the latency limit"; exit 1; \
	fi
