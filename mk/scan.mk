# Gate-level checks of the layout netlists: scan shift and four-state reset

.PHONY: check-scan-port test-scan-check check-scan-top test-scan-top-check check-reset-xprop \
	test-reset-check

# Layout stage that the checks read
# CI checks the placed databases and sign-off the final ones (SIM_STAGE=6_final). Each stage
# keeps its netlists and logs in a folder of its own, so that a change of stage never mixes
# them. A top database from outside build/rockling_tcd/layout (TOP_SIM_DB) needs a SIM_TOP
# folder of its own too.
SIM_STAGE ?= 3_place
PORT_SIM_DB ?= $(PORT)/layout/$(SIM_STAGE).odb
TOP_SIM_DB ?= $(TOP)/layout/$(SIM_STAGE).odb
SIM_PORT ?= $(PORT)/checks/sim_$(SIM_STAGE)
SIM_TOP ?= $(TOP)/checks/sim_$(SIM_STAGE)

# Kit cell models
cell_model_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
cell_models = $(sort $(wildcard $(cell_model_dir)/asap7sc7p5t_*_RVT_TT_*.v)) $(cell_model_dir)/empty.v

# Netlists
# $(call layout_netlist,DATABASE,NETLIST)
layout_netlist = NETLIST_DB=$(1) NETLIST_FULL=$(2) NETLIST_COPY=$(basename $(2)).nets.v \
	$(call layout_script,checks/placed_netlist.tcl,$(basename $(2)).netlist.log)

$(SIM_PORT)/tcd_port.v: $(PORT_SIM_DB) checks/placed_netlist.tcl
	mkdir -p $(@D)
	$(call layout_netlist,$<,$@)

$(SIM_TOP)/rockling_tcd.v: $(TOP_SIM_DB) checks/placed_netlist.tcl
	mkdir -p $(@D)
	$(call layout_netlist,$<,$@)

# Copies for simulation, with every cell renamed to the RVT model of its function
%.rvt.v: %.v checks/map_cells.tcl
	tclsh checks/map_cells.tcl $< $@ "$(cell_models)"

# Scan chain facts
# The partition's chain 0 holds every core_clk flop and chain 1 every port_clk flop. The top's
# chains 0 to 7 run through its own core_clk flops into each partition's chain 0, chains 8 to
# 15 are the partitions' chains 1, and chain 16 holds the hclk flops. The partition's facts
# give the length and polarity of its chains inside the top's.
top_scan_clocks = $(foreach port,0 1 2 3 4 5 6 7,core_clk) $(foreach port,0 1 2 3 4 5 6 7,port_clk$(port)) hclk

$(SIM_PORT)/scan_chains.svh $(SIM_PORT)/scan_chains.tcl $(SIM_PORT)/scan_order.txt &: $(PORT_SIM_DB) \
		checks/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_CLOCKS="core_clk port_clk" SCAN_FACTS=$(SIM_PORT)/scan_chains.svh \
		SCAN_SUMMARY=$(SIM_PORT)/scan_chains.tcl SCAN_ORDER=$(SIM_PORT)/scan_order.txt \
		$(call layout_script,checks/scan_shift.tcl,$(SIM_PORT)/scan_chains.log)

$(SIM_TOP)/scan_chains.svh $(SIM_TOP)/scan_order.txt &: $(TOP_SIM_DB) $(SIM_PORT)/scan_chains.tcl \
		checks/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_CLOCKS="$(top_scan_clocks)" SCAN_FACTS=$(SIM_TOP)/scan_chains.svh \
		SCAN_BLOCK_FACTS=$(SIM_PORT)/scan_chains.tcl SCAN_ORDER=$(SIM_TOP)/scan_order.txt \
		$(call layout_script,checks/scan_shift.tcl,$(@D)/scan_chains.log)

# Scan shift
# $(call scan_check,TESTBENCH,FOLDER,FILES,LOG)
scan_check = grep -E '^(scan flops|chain [0-9]+ walk)' $(2)/scan_chains.log; \
	$(call simulate_gates,$(1),$(2),$(3) $(cell_models)) > $(4) 2>&1; \
	status=$$?; \
	grep -E '^(chain|clock|FAIL|scan shift)' $(4); \
	if [ $$status -eq 0 ] && grep -q '^scan shift: .* pass' $(4); then \
		echo "SCAN PASS"; \
	else \
		echo "SCAN FAIL"; exit 1; \
	fi

port_scan_inputs = $(SIM_PORT)/scan_chains.svh checks/scan_shift.sv
top_scan_inputs = $(SIM_TOP)/scan_chains.svh checks/scan_shift_top.sv $(SIM_PORT)/tcd_port.rvt.v \
	models/fakeregfile_64x64.sv

# $(call top_scan_files,NETLIST)
top_scan_files = checks/scan_shift_top.sv $(1) $(SIM_PORT)/tcd_port.rvt.v models/fakeregfile_64x64.sv

check-scan-port: $(SIM_PORT)/tcd_port.rvt.v $(port_scan_inputs)
	@$(call scan_check,scan_shift_tb,$(SIM_PORT),checks/scan_shift.sv $<,$(SIM_PORT)/scan_shift.log)

check-scan-top: $(SIM_TOP)/rockling_tcd.rvt.v $(top_scan_inputs)
	@$(call scan_check,scan_shift_top_tb,$(SIM_TOP),$(call top_scan_files,$<),$(SIM_TOP)/scan_shift.log)

# The check must fail on a copy of the partition in which one port_clk chain link skips a flop
$(SIM_PORT)/tcd_port.broken_link.v: $(SIM_PORT)/tcd_port.v tests/cases/scan_broken_link.tcl
	tclsh tests/cases/scan_broken_link.tcl $< $@

test-scan-check: $(SIM_PORT)/tcd_port.broken_link.rvt.v $(port_scan_inputs)
	@log=$(SIM_PORT)/test_scan_broken_link.log; \
	( $(call scan_check,scan_shift_tb,$(SIM_PORT),checks/scan_shift.sv $<,$(SIM_PORT)/scan_broken_link.log) ) > $$log; \
	status=$$?; \
	grep -E '^FAIL' $$log; \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $$log)" = "SCAN FAIL" ] \
		&& grep -q '^FAIL length chain 1 port_clk: first bit out after [0-9]* shifts' $$log \
		&& ! grep -q '^FAIL [a-z]* chain 0 ' $$log; then \
		echo "broken_link: chain 1 fails on its length as expected"; \
	else \
		echo "broken_link: expected chain 1 alone to fail on its length"; exit 1; \
	fi

# The top's check must fail on a copy of its netlist in which one chain skips a top flop just
# ahead of its partition, on that chain's length and on the count of core_clk flops alone
scan_top_broken_chain = 5

$(SIM_TOP)/rockling_tcd.broken_link.v: $(SIM_TOP)/rockling_tcd.v tests/cases/scan_top_broken_link.tcl
	tclsh tests/cases/scan_top_broken_link.tcl $< $@ $(scan_top_broken_chain)

test-scan-top-check: $(SIM_TOP)/rockling_tcd.broken_link.rvt.v $(top_scan_inputs)
	@log=$(SIM_TOP)/test_scan_broken_link.log; \
	chain=$(scan_top_broken_chain); \
	( $(call scan_check,scan_shift_top_tb,$(SIM_TOP),$(call top_scan_files,$<),$(SIM_TOP)/scan_broken_link.log) ) \
		> $$log; \
	status=$$?; \
	grep -E '^FAIL' $$log; \
	length=$$(sed -n "s/^chain $$chain core_clk: \([0-9]*\) flops.*/\1/p" $$log); \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $$log)" = "SCAN FAIL" ] && [ -n "$$length" ] \
		&& grep -q "^FAIL length chain $$chain core_clk: first bit out after $$((length - 1)) shifts" $$log \
		&& grep -q '^FAIL coverage clock core_clk:' $$log \
		&& ! grep '^FAIL [a-z]* chain ' $$log | grep -qv "^FAIL [a-z]* chain $$chain "; then \
		echo "broken_link: chain $$chain fails one flop short as expected"; \
	else \
		echo "broken_link: expected chain $$chain alone to fail, one flop short"; exit 1; \
	fi

# Four-state reset
reset_port_files = $(SIM_PORT)/tcd_port.rvt.v
reset_top_files = $(SIM_TOP)/rockling_tcd.rvt.v $(SIM_PORT)/tcd_port.rvt.v models/fakeregfile_64x64.sv

# $(call reset_level,TESTBENCH,FILES,LOG) lists the outputs of one level, and fails when one was
# unknown after reset or the simulation did not finish
reset_level = $(call simulate_gates,$(1),,checks/reset_xcheck.sv $(2) $(cell_models)) > $(3) 2>&1; \
	level_status=$$?; \
	grep -E '^(FAIL|[a-z_]+: [0-9]+ outputs|reset check)' $(3); \
	[ $$level_status -eq 0 ] && grep -q '^reset check: every control output known' $(3)

# $(call xprop_verdict,STATUS)
xprop_verdict = if [ $(1) -eq 0 ]; then echo "XPROP PASS"; else echo "XPROP FAIL"; exit 1; fi

check-reset-xprop: $(reset_port_files) $(reset_top_files) checks/reset_xcheck.sv
	@status=0; \
	echo "tcd_port, $(SIM_STAGE):"; \
	{ $(call reset_level,reset_xcheck_port_tb,$(reset_port_files),$(SIM_PORT)/reset_xcheck.log); } || status=1; \
	echo "rockling_tcd, $(notdir $(basename $(TOP_SIM_DB))), with the partitions at $(SIM_STAGE):"; \
	{ $(call reset_level,reset_xcheck_top_tb,$(reset_top_files),$(SIM_TOP)/reset_xcheck.log); } || status=1; \
	$(call xprop_verdict,$$status)

# The check must fail on a copy of the partition in which the flop behind port_up has no reset
$(SIM_PORT)/tcd_port.lost_reset.v: $(SIM_PORT)/tcd_port.v tests/cases/reset_lost_reset.tcl
	tclsh tests/cases/reset_lost_reset.tcl $< $@

test-reset-check: $(SIM_PORT)/tcd_port.lost_reset.rvt.v checks/reset_xcheck.sv
	@log=$(SIM_PORT)/test_reset_lost_reset.log; \
	( status=0; \
	  { $(call reset_level,reset_xcheck_port_tb,$<,$(SIM_PORT)/reset_lost_reset.log); } || status=1; \
	  $(call xprop_verdict,$$status) ) > $$log; \
	status=$$?; \
	grep -E '^FAIL' $$log; \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $$log)" = "XPROP FAIL" ] \
		&& grep -q '^FAIL unknown port_up:' $$log && [ "$$(grep -c '^FAIL' $$log)" -eq 1 ]; then \
		echo "lost_reset: port_up alone is unknown as expected"; \
	else \
		echo "lost_reset: expected port_up alone to be unknown"; exit 1; \
	fi
