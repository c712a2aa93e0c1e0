# Cells and area of both levels by unit, from synthesis, placement and routing

.PHONY: size-report test-size-check

# The build folder that is measured, and the names of its runs for the record
SIZE_BUILD ?= build
SIZE_RUNS ?= $(error name the runs that built $(SIZE_BUILD) in SIZE_RUNS)
SIZE_REPORT ?= runs/size.rst

size_lefs = $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(platform_dir)/lef/fakeregfile_64x64.lef $(SIZE_BUILD)/tcd_port/views/tcd_port.lef

# $(call size_report,TOP PLACED DEF,OUTPUT)
size_report = python3 checks/size_report.py --lefs $(size_lefs) \
	--port-netlist $(SIZE_BUILD)/tcd_port/synth/tcd_port.v \
	--top-netlist $(SIZE_BUILD)/rockling_tcd/synth/rockling_tcd.v \
	--port-placed $(SIZE_BUILD)/tcd_port/layout/3_place.def \
	--port-routed $(SIZE_BUILD)/tcd_port/layout/6_final.def \
	--top-placed $(1) \
	--top-routed $(SIZE_BUILD)/rockling_tcd/layout/6_final.def \
	--runs "$(SIZE_RUNS)" --output $(2)

size_inputs = checks/size_report.py $(SIZE_BUILD)/tcd_port/views/tcd_port.lef \
	$(foreach level,tcd_port rockling_tcd,$(SIZE_BUILD)/$(level)/synth/$(level).v \
	$(SIZE_BUILD)/$(level)/layout/3_place.def $(SIZE_BUILD)/$(level)/layout/6_final.def)

size-report: $(size_inputs)
	$(call size_report,$(SIZE_BUILD)/rockling_tcd/layout/3_place.def,$(SIZE_REPORT)) > /dev/null
	@echo "size-report: wrote $(SIZE_REPORT)"

# Bad input: the partition's placement given as the top's has none of the top's registers, and
# the report must stop rather than count them as added
test-size-check: $(size_inputs)
	mkdir -p build/checks
	$(call size_report,$(SIZE_BUILD)/tcd_port/layout/3_place.def,build/checks/size_wrong_def.rst) \
		> build/checks/size_wrong_def.log 2>&1; \
	status=$$?; \
	grep '^FAIL ' build/checks/size_wrong_def.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL rockling_tcd: \([0-9]*\) of \1 registers missing' build/checks/size_wrong_def.log; then \
		echo "test-size-check: fails on the wrong layout as expected"; \
	else \
		echo "test-size-check: expected a failure on the wrong layout, exit status $$status"; exit 1; \
	fi
