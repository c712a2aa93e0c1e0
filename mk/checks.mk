# Placed-design checks of both levels, and the bad inputs that the check must fail on

.PHONY: check-placed-port check-placed-top test-checks

platform_dir = $(FLOW_HOME)/platforms/asap7
slow_libs = $(sort $(wildcard $(platform_dir)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_SS_nldm_2*.lib*))
cell_lefs = $(platform_dir)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,$(platform_dir)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# The layout tool reads the stage database. OpenROAD cannot, so for a run in OpenROAD set
# PLACED_FROM=def, and the check reads the stage DEF with the LEFs instead.
PLACED_FROM ?= odb

# $(call check_placed,LEVEL,LIBS,LEFS,SDC,EDIT)
check_placed = PLACED_DB=$(if $(filter odb,$(PLACED_FROM)),build/$(1)/layout/3_place.odb) \
	PLACED_DEF=build/$(1)/layout/3_place.def PLACED_LEFS="$(3)" PLACED_LIBS="$(2)" \
	PLACED_SDC="$(4)" PLACED_EDIT="$(5)" $(LAYOUT_BATCH) checks/placed.tcl

check-placed-port: $(PORT)/layout/3_place.odb
	mkdir -p $(PORT)/checks
	$(call check_placed,tcd_port,$(slow_libs),$(cell_lefs),$(call func_sdc,tcd_port)) 2>&1 \
		| tee $(PORT)/checks/placed.log; test $${PIPESTATUS[0]} -eq 0

# The top's scan outputs are false paths in func, where they carry no data (see its SDC)
check-placed-top: $(TOP)/layout/3_place.odb $(PORT)/views/tcd_port_slow.lib $(PORT)/views/tcd_port.lef
	mkdir -p $(TOP)/checks
	PLACED_UNTIMED="scan_out*" $(call check_placed,rockling_tcd,$(slow_libs) $(platform_dir)/lib/NLDM/fakeregfile_64x64.lib \
		$(PORT)/views/tcd_port_slow.lib,$(cell_lefs) $(platform_dir)/lef/fakeregfile_64x64.lef \
		$(PORT)/views/tcd_port.lef,$(call func_sdc,rockling_tcd)) 2>&1 \
		| tee $(TOP)/checks/placed.log; test $${PIPESTATUS[0]} -eq 0

# Bad inputs
# Each case under tests/cases adds constraints to the partition's own (.sdc) or breaks the
# placed partition (.tcl). It passes when the check fails with an item of the kind named here.
placed_cases = missing_port:unmatched_constraint free_output:unconstrained_endpoint \
	stopped_clock:unclocked_register second_clock:multiple_clocks overlap:placement \
	outside_macro:macro_outside_core open_supply:open_supply

test-checks: $(foreach case,$(placed_cases),test-placed-$(firstword $(subst :, ,$(case))))

test-placed-%: $(PORT)/layout/3_place.odb checks/placed.tcl
	@mkdir -p $(PORT)/checks
	@expected=$(lastword $(subst :, ,$(filter $*:%,$(placed_cases)))); \
	log=$(PORT)/checks/test_$*.log; \
	$(call check_placed,tcd_port,$(slow_libs),$(cell_lefs),$(call func_sdc,tcd_port) \
		$(wildcard tests/cases/placed_$*.sdc),$(wildcard tests/cases/placed_$*.tcl)) > $$log 2>&1; \
	status=$$?; \
	grep '^FAIL ' $$log | head -n 8; \
	echo "$*: exit status $$status, $$(grep -c '^FAIL ' $$log) failing items, $$(grep '^PLACED ' $$log)"; \
	if [ $$status -eq 1 ] && grep -qx 'PLACED FAIL' $$log && grep -q "^FAIL $$expected " $$log; then \
		echo "$*: fails with $$expected as expected"; \
	else \
		echo "$*: expected a failure with $$expected"; exit 1; \
	fi
