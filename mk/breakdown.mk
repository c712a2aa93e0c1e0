# Routed cells and sign-off power of both levels by class and unit

.PHONY: breakdown test-breakdown-check

# The build folder that is read, and the name of the run that made it, for the record
BREAKDOWN_BUILD ?= build
BREAKDOWN_RUNS ?= $(error name the run that built $(BREAKDOWN_BUILD) in BREAKDOWN_RUNS)
BREAKDOWN_REPORT ?= runs/breakdown.rst

breakdown_lefs = $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(platform_dir)/lef/fakeregfile_64x64.lef $(BREAKDOWN_BUILD)/tcd_port/views/tcd_port.lef

# The power check reads the TT corner. Only the registers' and the SRAM's clock pins are
# looked up in Liberty.
breakdown_liberty = $(sort $(wildcard $(platform_dir)/lib/NLDM/asap7sc7p5t_SEQ_*VT_TT_nldm_2*.lib*)) \
	$(platform_dir)/lib/NLDM/fakeregfile_64x64.lib

breakdown_port = $(BREAKDOWN_BUILD)/signoff/tcd_port
breakdown_top = $(BREAKDOWN_BUILD)/signoff/rockling_tcd

# $(call breakdown,TOP POWER TABLE,OUTPUT)
breakdown = python3 checks/breakdown.py --lefs $(breakdown_lefs) --liberty $(breakdown_liberty) \
	--limits signoff/rockling_tcd.limits.toml \
	--port-netlist $(BREAKDOWN_BUILD)/tcd_port/synth/tcd_port.v \
	--port-def $(BREAKDOWN_BUILD)/tcd_port/layout/6_final.def \
	--port-power $(breakdown_port)/power/instances.tsv \
	--port-activity $(breakdown_port)/activity/activity.tcl \
	--port-report $(breakdown_port)/report.json \
	--top-netlist $(BREAKDOWN_BUILD)/rockling_tcd/synth/rockling_tcd.v \
	--top-def $(BREAKDOWN_BUILD)/rockling_tcd/layout/6_final.def \
	--top-power $(1) \
	--top-activity $(breakdown_top)/activity/activity.tcl \
	--top-report $(breakdown_top)/report.json \
	--runs "$(BREAKDOWN_RUNS)" --output $(2)

# The build's files are not prerequisites, so that the breakdown never starts a build. The
# script fails on any input that is missing.
breakdown_inputs = checks/breakdown.py checks/size_report.py signoff/rockling_tcd.limits.toml

breakdown: $(breakdown_inputs)
	$(call breakdown,$(breakdown_top)/power/instances.tsv,$(BREAKDOWN_REPORT))
	@echo "breakdown: wrote $(BREAKDOWN_REPORT)"

# Bad input: the top's power table without the row of u_port3. The sign-off figure counts
# every partition instance, so the script must stop rather than count seven.
test-breakdown-check: $(breakdown_inputs)
	mkdir -p build/breakdown
	grep -v -P '^u_port3\t' $(breakdown_top)/power/instances.tsv > build/breakdown/instances_without_u_port3.tsv
	$(call breakdown,build/breakdown/instances_without_u_port3.tsv,build/breakdown/missing_partition.rst) \
		> build/breakdown/missing_partition.log 2>&1; \
	status=$$?; \
	grep '^FAIL ' build/breakdown/missing_partition.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL rockling_tcd: u_port3 (tcd_port) of the layout has no row in the power table' \
			build/breakdown/missing_partition.log; then \
		echo "test-breakdown-check: fails on the missing partition instance as expected"; \
	else \
		echo "test-breakdown-check: expected a failure on the missing partition instance, exit status $$status"; exit 1; \
	fi
