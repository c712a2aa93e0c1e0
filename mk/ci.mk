# Continuous integration and the project's own floorplan check

.PHONY: ci check-floorplan-port check-floorplan-top test-floorplan-check test-ci-steps

ci:
	checks/ci.sh

floorplan_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef

# $(call floorplan_check,LEVEL,DEF,CONFIG,EXTRA_LEFS)
floorplan_check = LEVEL=$(1) DEF=$(2) CONFIG=$(3) LEFS="$(floorplan_lefs) $(4)" \
	openroad -no_init -exit checks/floorplan.tcl

check-floorplan-port: $(PORT)/layout/3_place.def
	$(call floorplan_check,tcd_port,$<,flow/tcd_port/config.mk)

check-floorplan-top: $(TOP)/layout/3_place.def
	$(call floorplan_check,rockling_tcd,$<,flow/rockling_tcd/config.mk,$(PORT)/views/tcd_port.lef)

# The check must fail on a partition set to route above M6
test-floorplan-check: $(PORT)/layout/3_place.def
	! $(call floorplan_check,tcd_port,$<,tests/cases/floorplan_wrong_layer.mk) > build/floorplan_bad.log 2>&1
	grep -q "FAIL  routing_layer" build/floorplan_bad.log

# The step runner must count a failing step, in the background or not, and one that was never
# waited for
test-ci-steps:
	rm -rf build/ci_test
	! CI_LOG_DIR=build/ci_test bash tests/cases/ci_steps_failing.sh > build/ci_test.log 2>&1
	cat build/ci_test.log
	tail -n 1 build/ci_test.log | grep -qx 'ci: 2 passed, 3 failed'
	grep -qx 'failed steps: background_fail foreground_fail unfinished' build/ci_test.log
	grep -qx broken build/ci_test/background_fail.log
