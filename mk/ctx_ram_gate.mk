# Equivalence of the context macro wrapper with and without its port clock gates

.PHONY: check-ctx-ram-gate test-ctx-ram-gate-check

# The equivalence checker refuses a path through a link, so the proofs run in the real build folder
CTX_RAM_GATE = $(or $(realpath build),$(CURDIR)/build)/ctx_ram_gate

# Wrappers as the proof reads them
# Both read the reference of the macro, and the gated one reads the simulation model of the
# kit's clock gate, a latch that is open while the clock is low.
ctx_ram_gate_model = checks/ctx_ram_gate/fakeregfile_64x64.sv
ctx_ram_gate_gate = rtl/tcd_clock_gate.sv tb/cells/ICGx2_ASAP7_75t_L.v
ctx_ram_gate_before = checks/ctx_ram_gate/tcd_ctx_ram_before_shell.sv \
	checks/ctx_ram_gate/tcd_ctx_ram_before.sv $(ctx_ram_gate_model)
ctx_ram_gate_after = checks/ctx_ram_gate/tcd_ctx_ram_after.sv $(ctx_ram_gate_gate) $(ctx_ram_gate_model)
ctx_ram_gate_wrong = tests/cases/ctx_ram_gate_read_on_write.sv $(ctx_ram_gate_gate) $(ctx_ram_gate_model)

# $(call ctx_ram_gate_proof,NAME,SCAN_EN,GOLDEN_TOP,GOLDEN_SOURCES,CANDIDATE_TOP,CANDIDATE_SOURCES)
# leaves the exit status of one proof in $$status
ctx_ram_gate_proof = start=$$SECONDS; \
	THREADS=$(THREADS) tools/ctx_ram_gate.sh $(CTX_RAM_GATE)/$(1) $(2) $(3) "$(4)" $(5) "$(6)"; \
	status=$$?; \
	echo "$(1): exit status $$status in $$((SECONDS - start)) s"

# Each version is proved to replace the other, at both values of scan_en
check-ctx-ram-gate: $(ctx_ram_gate_before) $(ctx_ram_gate_after) tools/ctx_ram_gate.sh
	@cmp -s checks/ctx_ram_gate/tcd_ctx_ram_after.sv rtl/tcd_ctx_ram.sv || \
		{ echo "check-ctx-ram-gate: FAIL, checks/ctx_ram_gate/tcd_ctx_ram_after.sv differs from rtl/tcd_ctx_ram.sv"; exit 1; }
	@mkdir -p $(CTX_RAM_GATE)
	@$(call ctx_ram_gate_proof,after_for_before_scan_en_0,0,tcd_ctx_ram_before,$(ctx_ram_gate_before),tcd_ctx_ram,$(ctx_ram_gate_after)); \
		test $$status -eq 0
	@$(call ctx_ram_gate_proof,before_for_after_scan_en_0,0,tcd_ctx_ram,$(ctx_ram_gate_after),tcd_ctx_ram_before,$(ctx_ram_gate_before)); \
		test $$status -eq 0
	@$(call ctx_ram_gate_proof,after_for_before_scan_en_1,1,tcd_ctx_ram_before,$(ctx_ram_gate_before),tcd_ctx_ram,$(ctx_ram_gate_after)); \
		test $$status -eq 0
	@$(call ctx_ram_gate_proof,before_for_after_scan_en_1,1,tcd_ctx_ram,$(ctx_ram_gate_after),tcd_ctx_ram_before,$(ctx_ram_gate_before)); \
		test $$status -eq 0
	@echo "check-ctx-ram-gate: PASS, the gated wrapper is equivalent to the plain one at scan_en 0 and 1"

# Bad input: the read clock gate enabled by write_enable. A read with write_enable low then
# holds the old data, so the proof must end in a counterexample. At scan_en 1 the gate is open
# and this wrapper is correct, so the test holds scan_en at 0.
test-ctx-ram-gate-check: $(ctx_ram_gate_before) $(ctx_ram_gate_wrong) tools/ctx_ram_gate.sh
	@mkdir -p $(CTX_RAM_GATE)
	@$(call ctx_ram_gate_proof,read_on_write_scan_en_0,0,tcd_ctx_ram_before,$(ctx_ram_gate_before),tcd_ctx_ram,$(ctx_ram_gate_wrong)); \
	if [ $$status -eq 1 ]; then \
		echo "test-ctx-ram-gate-check: the proof fails with a counterexample as expected"; \
	else \
		echo "test-ctx-ram-gate-check: expected a counterexample, exit status $$status"; exit 1; \
	fi
