# Gate-level checks of the placed netlists: scan shift and four-state reset

.PHONY: check-scan-port test-scan-check check-reset-xprop test-reset-check

SIM_PORT = $(PORT)/checks/sim
SIM_TOP = $(TOP)/checks/sim

# Kit cell models
cell_model_dir = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
cell_models = $(sort $(wildcard $(cell_model_dir)/asap7sc7p5t_*_RVT_TT_*.v)) $(cell_model_dir)/empty.v

# Placed netlists
# $(call placed_netlist,DATABASE,NETLIST)
placed_netlist = NETLIST_DB=$(1) NETLIST_FULL=$(2) NETLIST_COPY=$(basename $(2)).nets.v \
	$(call layout_script,checks/placed_netlist.tcl,$(basename $(2)).netlist.log)

$(SIM_PORT)/tcd_port.v: $(PORT)/layout/3_place.odb checks/placed_netlist.tcl
	mkdir -p $(@D)
	$(call placed_netlist,$<,$@)

$(SIM_TOP)/rockling_tcd.v: $(TOP)/layout/3_place.odb checks/placed_netlist.tcl
	mkdir -p $(@D)
	$(call placed_netlist,$<,$@)

# Copies for simulation, with every cell renamed to the RVT model of its function
%.rvt.v: %.v checks/map_cells.tcl
	tclsh checks/map_cells.tcl $< $@ "$(cell_models)"

# Scan shift
# Chain 0 holds every core_clk flop and chain 1 every port_clk flop.
$(SIM_PORT)/scan_chains.svh: $(PORT)/layout/3_place.odb checks/scan_shift.tcl
	mkdir -p $(@D)
	SCAN_DB=$< SCAN_CLOCKS="core_clk port_clk" SCAN_FACTS=$@ \
		$(call layout_script,checks/scan_shift.tcl,$(@D)/scan_chains.log)

scan_inputs = $(SIM_PORT)/scan_chains.svh checks/scan_shift.sv

# $(call scan_check,NETLIST,LOG)
scan_check = grep -E '^(scan flops|chain [0-9]+ walk)' $(SIM_PORT)/scan_chains.log; \
	$(call simulate_gates,scan_shift_tb,$(SIM_PORT),checks/scan_shift.sv $(1) $(cell_models)) > $(2) 2>&1; \
	status=$$?; \
	grep -E '^(chain|FAIL|scan shift)' $(2); \
	if [ $$status -eq 0 ] && grep -q '^scan shift: .* pass' $(2); then \
		echo "SCAN PASS"; \
	else \
		echo "SCAN FAIL"; exit 1; \
	fi

check-scan-port: $(SIM_PORT)/tcd_port.rvt.v $(scan_inputs)
	@$(call scan_check,$<,$(PORT)/checks/scan_shift.log)

# The check must fail on a copy of the netlist in which one port_clk chain link skips a flop
$(SIM_PORT)/tcd_port.broken_link.v: $(SIM_PORT)/tcd_port.v tests/cases/scan_broken_link.tcl
	tclsh tests/cases/scan_broken_link.tcl $< $@

test-scan-check: $(SIM_PORT)/tcd_port.broken_link.rvt.v $(scan_inputs)
	@log=$(PORT)/checks/test_scan_broken_link.log; \
	( $(call scan_check,$<,$(PORT)/checks/scan_broken_link.log) ) > $$log; \
	status=$$?; \
	grep -E '^FAIL' $$log; \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $$log)" = "SCAN FAIL" ] \
		&& grep -q '^FAIL length chain 1 port_clk: first bit out after [0-9]* shifts' $$log \
		&& ! grep -q '^FAIL [a-z]* chain 0 ' $$log; then \
		echo "broken_link: chain 1 fails on its length as expected"; \
	else \
		echo "broken_link: expected chain 1 alone to fail on its length"; exit 1; \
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
	echo "tcd_port, placed:"; \
	{ $(call reset_level,reset_xcheck_port_tb,$(reset_port_files),$(PORT)/checks/reset_xcheck.log); } || status=1; \
	echo "rockling_tcd, placed, with the placed partitions:"; \
	{ $(call reset_level,reset_xcheck_top_tb,$(reset_top_files),$(TOP)/checks/reset_xcheck.log); } || status=1; \
	$(call xprop_verdict,$$status)

# The check must fail on a copy of the partition in which the flop behind port_up has no reset
$(SIM_PORT)/tcd_port.lost_reset.v: $(SIM_PORT)/tcd_port.v tests/cases/reset_lost_reset.tcl
	tclsh tests/cases/reset_lost_reset.tcl $< $@

test-reset-check: $(SIM_PORT)/tcd_port.lost_reset.rvt.v checks/reset_xcheck.sv
	@log=$(PORT)/checks/test_reset_lost_reset.log; \
	( status=0; \
	  { $(call reset_level,reset_xcheck_port_tb,$<,$(PORT)/checks/reset_lost_reset.log); } || status=1; \
	  $(call xprop_verdict,$$status) ) > $$log; \
	status=$$?; \
	grep -E '^FAIL' $$log; \
	if [ $$status -eq 1 ] && [ "$$(tail -n 1 $$log)" = "XPROP FAIL" ] \
		&& grep -q '^FAIL unknown port_up:' $$log && [ "$$(grep -c '^FAIL' $$log)" -eq 1 ]; then \
		echo "lost_reset: port_up alone is unknown as expected"; \
	else \
		echo "lost_reset: expected port_up alone to be unknown"; exit 1; \
	fi
