# Flat timing of both levels, the clock trees across them and the lane table at the top's pins

.PHONY: flat-timing clock-tree lane-skew-top test-flat-check test-clock-check test-lane-top-check

# Inputs, by default the netlists and extracted parasitics that each level's sign-off run writes
FLAT_TOP_OUT ?= build/signoff/rockling_tcd
FLAT_PORT_OUT ?= build/signoff/tcd_port
FLAT_TOP_NETLIST ?= $(FLAT_TOP_OUT)/layout/final.v
FLAT_PORT_NETLIST ?= $(FLAT_PORT_OUT)/layout/final.v
FLAT_TOP_PARASITICS ?= $(FLAT_TOP_OUT)/parasitics
FLAT_PORT_PARASITICS ?= $(FLAT_PORT_OUT)/parasitics
FLAT ?= build/flat

flat_libs_slow = $(slow_libs) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib
flat_libs_fast = $(fast_libs) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib
flat_extraction_slow = SS
flat_extraction_fast = FF
flat_copies = u_port0 u_port1 u_port2 u_port3 u_port4 u_port5 u_port6 u_port7
flat_sessions = func_slow func_fast shift_slow shift_fast
flat_checks_func = checks/clock_tree.tcl checks/lane_skew_top.tcl
flat_checks_shift = checks/clock_tree.tcl
flat_inputs = checks/flat_timing.tcl checks/clock_tree.tcl checks/lane_skew_top.tcl \
	$(FLAT_TOP_NETLIST) $(FLAT_PORT_NETLIST) \
	$(foreach corner,SS FF,$(FLAT_TOP_PARASITICS)/$(corner).spef $(FLAT_PORT_PARASITICS)/$(corner).spef) \
	$(foreach level,rockling_tcd tcd_port,$(foreach mode,func shift,constraints/$(level).$(mode).sdc))

# The layout tool links both netlists from Liberty alone and times the flat chip in about a
# minute and a half. Each session has one mode and one corner, because a session with several
# corners gives the generated lane clocks the latency of one corner at all of them.
# $(call flat_session,MODE,CORNER,COPIES WITH PARASITICS,CHECKS,MORE ENVIRONMENT)
flat_session = FLAT_MODE=$(1) FLAT_CORNER=$(2) FLAT_LIBS="$(flat_libs_$(2))" \
	FLAT_TOP_NETLIST=$(FLAT_TOP_NETLIST) FLAT_PORT_NETLIST=$(FLAT_PORT_NETLIST) \
	FLAT_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(flat_extraction_$(2)).spef \
	FLAT_PORT_SPEFS="$(foreach copy,$(3),$(copy) $(FLAT_PORT_PARASITICS)/$(flat_extraction_$(2)).spef)" \
	FLAT_SDC=constraints/rockling_tcd.$(1).sdc FLAT_PORT_SDC=constraints/tcd_port.$(1).sdc \
	FLAT_CHECKS="$(4)" $(5) $(LAYOUT_BATCH) checks/flat_timing.tcl

# Sessions
# The clock trees are measured in both modes, and the lanes in the functional one. A log is
# kept when a check fails, and each target then fails on its verdict lines. A session that
# stops before its closing line leaves only the partial log, so that make runs it again.
flat_mode = $(word 1,$(subst _, ,$(1)))
flat_corner = $(word 2,$(subst _, ,$(1)))

$(FLAT)/%.log: $(flat_inputs)
	mkdir -p $(@D)
	-$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(flat_copies),\
		$(flat_checks_$(call flat_mode,$*))) > $@.part 2>&1
	grep -q '^Session ' $@.part
	mv $@.part $@

flat_logs = $(foreach session,$(flat_sessions),$(FLAT)/$(session).log)

# Reports
$(FLAT)/flat_timing.txt: $(flat_logs)
	sed -s -n '/^Flat timing, mode/,/^FLAT \(PASS\|FAIL\)$$/p' $^ > $@
	grep -h '^Session ' $^ >> $@

$(FLAT)/clock_tree.txt: $(flat_logs)
	sed -s -n '/^Clock tree, mode/,/^CLOCK \(PASS\|FAIL\)$$/p' $^ > $@

$(FLAT)/lane_skew_top.txt: $(FLAT)/func_slow.log $(FLAT)/func_fast.log
	sed -s -n '/^Lane skew at the top/,/^LANE \(PASS\|FAIL\)$$/p' $^ > $@

# The path lists stay in the report, and the terminal gets the tables and verdicts
flat-timing: $(FLAT)/flat_timing.txt
	sed -n '/^Flat timing, mode/,/^all /p;/^FAIL /p;/^FLAT /p;/^Session /p' $<
	test $$(grep -cx 'FLAT PASS' $<) -eq 4

clock-tree: $(FLAT)/clock_tree.txt
	cat $<
	test $$(grep -cx 'CLOCK PASS' $<) -eq 4

lane-skew-top: $(FLAT)/lane_skew_top.txt
	cat $<
	test $$(grep -cx 'LANE PASS' $<) -eq 2

# Bad inputs
# A copy without parasitics and a missing partition netlist must each fail the flat timing.
flat_cases = $(FLAT)/checks

test-flat-check: $(flat_inputs)
	mkdir -p $(flat_cases)
	$(call flat_session,func,slow,$(filter-out u_port3,$(flat_copies))) > $(flat_cases)/missing_copy.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^FLAT ' $(flat_cases)/missing_copy.log; \
	if [ $$status -eq 1 ] && grep -qx 'FLAT FAIL' $(flat_cases)/missing_copy.log \
		&& grep -qx 'FAIL no parasitics for u_port3' $(flat_cases)/missing_copy.log \
		&& grep -q '^FAIL [1-9][0-9]* loaded nets without parasitics' $(flat_cases)/missing_copy.log; then \
		echo "test-flat-check: a copy without parasitics fails as expected"; \
	else \
		echo "test-flat-check: expected FLAT FAIL for u_port3's parasitics, exit status $$status"; exit 1; \
	fi
	$(call flat_session,func,slow,$(flat_copies),,FLAT_PORT_NETLIST=) > $(flat_cases)/missing_netlist.log 2>&1; \
	status=$$?; \
	sed -n '/^Unresolved/,/^FLAT /p' $(flat_cases)/missing_netlist.log | head -n 4; \
	if [ $$status -eq 1 ] && grep -qx 'FLAT FAIL' $(flat_cases)/missing_netlist.log \
		&& grep -q '^Unresolved cells: [1-9]' $(flat_cases)/missing_netlist.log; then \
		echo "test-flat-check: unresolved partitions fail as expected"; \
	else \
		echo "test-flat-check: expected FLAT FAIL on unresolved cells, exit status $$status"; exit 1; \
	fi

# A port skew limit of 5 ps and a clock-path slew limit of 20 ps must both fail the tree check.
# Derates of 30% must fail core_clk on its OCV skew alone, since the nominal skew stays put.
test-clock-check: $(flat_inputs) tests/cases/flat_clock_slew.sdc tests/cases/flat_clock_derate.sdc
	mkdir -p $(flat_cases)
	$(call flat_session,func,slow,$(flat_copies),checks/clock_tree.tcl,CLOCK_PORT_SKEW_PS=5 \
		FLAT_EXTRA_SDC=tests/cases/flat_clock_slew.sdc) > $(flat_cases)/clock.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^CLOCK ' $(flat_cases)/clock.log; \
	if [ $$status -eq 1 ] && grep -qx 'CLOCK FAIL' $(flat_cases)/clock.log \
		&& grep -q '^FAIL port_clk0 skew ' $(flat_cases)/clock.log \
		&& grep -q '^FAIL core_clk clock-path slew over 20 ps' $(flat_cases)/clock.log; then \
		echo "test-clock-check: fails on skew and slew as expected"; \
	else \
		echo "test-clock-check: expected CLOCK FAIL on skew and slew, exit status $$status"; exit 1; \
	fi
	$(call flat_session,func,slow,$(flat_copies),checks/clock_tree.tcl,\
		FLAT_EXTRA_SDC=tests/cases/flat_clock_derate.sdc) > $(flat_cases)/clock_derate.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^CLOCK ' $(flat_cases)/clock_derate.log; \
	if [ $$status -eq 1 ] && grep -qx 'CLOCK FAIL' $(flat_cases)/clock_derate.log \
		&& grep -q '^FAIL core_clk OCV skew ' $(flat_cases)/clock_derate.log \
		&& ! grep -q '^FAIL core_clk skew ' $(flat_cases)/clock_derate.log; then \
		echo "test-clock-check: fails on the OCV skew with 30% derates as expected"; \
	else \
		echo "test-clock-check: expected CLOCK FAIL on core_clk's OCV skew alone, exit status $$status"; exit 1; \
	fi

# Data moved 100 ps late must take every lane out of the window. The fast corner is used,
# where the lanes have margin to lose.
test-lane-top-check: $(flat_inputs)
	mkdir -p $(flat_cases)
	$(call flat_session,func,fast,$(flat_copies),checks/lane_skew_top.tcl,LANE_OFFSET_PS=100) \
		> $(flat_cases)/lane.log 2>&1; \
	status=$$?; \
	sed -n '/^Lane skew at the top/,/^LANE /p' $(flat_cases)/lane.log; \
	outside=$$(sed -n '/^Lane skew at the top/,/^LANE /p' $(flat_cases)/lane.log | awk '$$1 == "fast" && $$8 < 0' | wc -l); \
	if [ $$status -eq 1 ] && grep -qx 'LANE FAIL' $(flat_cases)/lane.log && [ $$outside -eq 32 ]; then \
		echo "test-lane-top-check: all 32 lanes fail as expected"; \
	else \
		echo "test-lane-top-check: expected 32 lanes outside the window, got $$outside, exit status $$status"; exit 1; \
	fi
