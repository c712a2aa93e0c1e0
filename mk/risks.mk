# The specification's known risks measured on the routed layouts

.PHONY: risks route-usage fill-loop risk-figures test-risks-check

# The build folder that is measured, and the names of its runs for the record
RISKS_BUILD ?= build
RISKS_RUNS ?= $(error name the runs that built $(RISKS_BUILD) in RISKS_RUNS)
RISKS ?= build/risks
# Global routing logs and congestion report, from the same build unless a later stage (an ECO)
# edited that build's routed layouts in a folder of their own
RISKS_ROUTE_BUILD ?= $(RISKS_BUILD)

risks: route-usage fill-loop risk-figures

# Routing layers
route_lefs = $(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	$(platform_dir)/lef/fakeregfile_64x64.lef $(RISKS_BUILD)/tcd_port/views/tcd_port.lef

# $(call route_usage,TOP ROUTED DEF,OUTPUT)
route_usage = python3 checks/route_usage.py --tech-lef $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	--lefs $(route_lefs) \
	--port-netlist $(RISKS_BUILD)/tcd_port/synth/tcd_port.v \
	--port-routed $(RISKS_BUILD)/tcd_port/layout/6_final.def \
	--top-routed $(1) \
	--port-global-log $(RISKS_ROUTE_BUILD)/tcd_port/logs/5_1_grt.log \
	--top-global-log $(RISKS_ROUTE_BUILD)/rockling_tcd/logs/5_1_grt.log \
	--top-congestion $(RISKS_ROUTE_BUILD)/rockling_tcd/reports/congestion.rpt \
	--runs "$(RISKS_RUNS)" --output $(2)

route_inputs = checks/route_usage.py checks/size_report.py $(RISKS_BUILD)/tcd_port/views/tcd_port.lef \
	$(RISKS_BUILD)/tcd_port/synth/tcd_port.v \
	$(foreach level,tcd_port rockling_tcd,$(RISKS_BUILD)/$(level)/layout/6_final.def)

route-usage: $(route_inputs)
	$(call route_usage,$(RISKS_BUILD)/rockling_tcd/layout/6_final.def,runs/route_usage.rst) > /dev/null
	@echo "route-usage: wrote runs/route_usage.rst"

# Fill loop of the aligner
# The top is timed on its routed database and extracted parasitics with the partitions' views,
# one corner a session as for the lane tables.
fill_libs_slow = $(slow_libs) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib \
	$(RISKS_BUILD)/tcd_port/views/tcd_port_slow.lib
fill_libs_fast = $(fast_libs) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib \
	$(RISKS_BUILD)/tcd_port/views/tcd_port_fast.lib
fill_inputs = checks/fill_loop.tcl $(call func_sdc,rockling_tcd) $(RISKS_BUILD)/rockling_tcd/layout/6_final.odb \
	$(RISKS_BUILD)/rockling_tcd/layout/6_final_rcx.spef \
	$(foreach corner,slow fast,$(RISKS_BUILD)/tcd_port/views/tcd_port_$(corner).lib)

# $(call fill_loop,CORNER,EXTRA SDC)
fill_loop = FILL_CORNER=$(1) FILL_LIBS="$(fill_libs_$(1))" \
	FILL_DB=$(RISKS_BUILD)/rockling_tcd/layout/6_final.odb \
	FILL_SPEF=$(RISKS_BUILD)/rockling_tcd/layout/6_final_rcx.spef \
	FILL_SDC=$(call func_sdc,rockling_tcd) FILL_EXTRA_SDC=$(2) $(LAYOUT_BATCH) checks/fill_loop.tcl

# Both logs are kept when a path fails, and the target then fails on the verdict lines
$(RISKS)/fill_loop.txt: $(fill_inputs)
	mkdir -p $(@D)
	-$(call fill_loop,slow) > $(@D)/fill_loop_slow.log 2>&1
	-$(call fill_loop,fast) > $(@D)/fill_loop_fast.log 2>&1
	sed -s -n '/^Fill loop, corner/,/^FILL \(PASS\|FAIL\)$$/p' $(@D)/fill_loop_slow.log $(@D)/fill_loop_fast.log > $@

fill-loop: $(RISKS)/fill_loop.txt
	sed -n '/^Fill loop/,/^$$/p;/^FAIL /p;/^FILL /p' $<
	test $$(grep -cx 'FILL PASS' $<) -eq 2

# Free M6 over the partitions, from the project's layout figures
risk-figures: $(RISKS_BUILD)/tcd_port/layout/6_final.def $(RISKS_BUILD)/rockling_tcd/layout/6_final.def \
		$(RISKS_BUILD)/tcd_port/views/tcd_port.lef
	mkdir -p $(RISKS)
	LEVEL=tcd_port DEF=$(RISKS_BUILD)/tcd_port/layout/6_final.def LEFS="$(risk_figures_lefs)" \
		$(LAYOUT_BATCH) checks/layout_figures.tcl > $(RISKS)/figures_port.log 2>&1; \
	LEVEL=rockling_tcd DEF=$(RISKS_BUILD)/rockling_tcd/layout/6_final.def LEFS="$(risk_figures_lefs)" \
		$(LAYOUT_BATCH) checks/layout_figures.tcl > $(RISKS)/figures_top.log 2>&1; \
	grep -h '^\(PASS\|FAIL\|FIGURES\) ' $(RISKS)/figures_port.log $(RISKS)/figures_top.log
	test $$(cat $(RISKS)/figures_port.log $(RISKS)/figures_top.log | grep -cx 'FIGURES PASS') -eq 2

risk_figures_lefs = $(cell_lefs) $(platform_dir)/lef/fakeregfile_64x64.lef $(RISKS_BUILD)/tcd_port/views/tcd_port.lef

# Bad inputs
# 400 ps of setup uncertainty must fail the loop at the slow corner, and the partition's layout
# given as the top's must stop the routing report, since it holds no partition.
test-risks-check: $(fill_inputs) $(route_inputs) tests/cases/fill_loop_uncertainty.sdc
	mkdir -p $(RISKS)/checks
	$(call fill_loop,slow,tests/cases/fill_loop_uncertainty.sdc) > $(RISKS)/checks/fill_loop.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^FILL ' $(RISKS)/checks/fill_loop.log; \
	if [ $$status -eq 1 ] && grep -qx 'FILL FAIL' $(RISKS)/checks/fill_loop.log \
		&& grep -q '^FAIL loop setup slack -' $(RISKS)/checks/fill_loop.log; then \
		echo "test-risks-check: the fill loop fails on the uncertainty as expected"; \
	else \
		echo "test-risks-check: expected FILL FAIL on the loop's setup, exit status $$status"; exit 1; \
	fi
	$(call route_usage,$(RISKS_BUILD)/tcd_port/layout/6_final.def,$(RISKS)/checks/route_usage.rst) \
		> $(RISKS)/checks/route_usage.log 2>&1; \
	status=$$?; \
	grep '^FAIL ' $(RISKS)/checks/route_usage.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL rockling_tcd: no placed u_port0' $(RISKS)/checks/route_usage.log; then \
		echo "test-risks-check: the routing report fails on the wrong layout as expected"; \
	else \
		echo "test-risks-check: expected a failure on the wrong layout, exit status $$status"; exit 1; \
	fi
