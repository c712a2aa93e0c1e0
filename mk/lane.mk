# Lane skew table of the routed partition over the sign-off run's extracted parasitics

.PHONY: lane-skew-port test-lane-check

# Inputs, by default the layout and extracted parasitics that the partition's sign-off run writes
LANE_PORT_OUT ?= build/signoff/tcd_port
LANE_REPORTS ?= $(PORT)/reports
signoff_port = $(LANE_PORT_OUT)
# The kit holds a second, later SIMPLE_RVT fast library, which is left out so that the fast
# corner uses the same library set as the sign-off run.
fast_libs = $(filter-out %_250407.lib.gz,$(sort $(wildcard \
	$(platform_dir)/lib/NLDM/asap7sc7p5t_*_[LRS]*VT_FF_nldm_2*.lib*)))
lane_inputs = checks/lane_skew.tcl $(call func_sdc,tcd_port) $(signoff_port)/layout/final.odb

# The layout tool cannot read the database that the sign-off command writes, so the table
# is timed in OpenROAD. Each corner has a session of its own, because a session with both
# corners loaded gives the lane clocks the latency of one corner at both.
# $(call lane_skew,CORNER,LIBS,SPEF,MORE ENVIRONMENT)
lane_skew = $(4) LANE_CORNER=$(1) LANE_LIBS="$(2)" LANE_SPEF=$(signoff_port)/parasitics/$(3).spef \
	LANE_DB=$(signoff_port)/layout/final.odb LANE_SDC=$(call func_sdc,tcd_port) \
	openroad -no_init -threads $(THREADS) -exit checks/lane_skew.tcl

# The report is kept when a lane fails, and the target then fails on its verdict lines
lane-skew-port: $(LANE_REPORTS)/lane_skew.txt
	cat $<
	test $$(grep -cx 'LANE PASS' $<) -eq 2

$(LANE_REPORTS)/lane_skew.txt: $(lane_inputs) $(signoff_port)/parasitics/SS.spef $(signoff_port)/parasitics/FF.spef
	mkdir -p $(@D)
	-$(call lane_skew,slow,$(slow_libs),SS) > $(@D)/lane_skew_slow.log 2>&1
	-$(call lane_skew,fast,$(fast_libs),FF) > $(@D)/lane_skew_fast.log 2>&1
	sed -s -n '/^Lane skew/,$$p' $(@D)/lane_skew_slow.log $(@D)/lane_skew_fast.log > $@

# Bad input: data moved 100 ps late must leave the window
test-lane-check: $(lane_inputs) $(signoff_port)/parasitics/SS.spef
	mkdir -p $(PORT)/checks
	LANE_OFFSET_PS=100 $(call lane_skew,slow,$(slow_libs),SS) > $(PORT)/checks/test_lane.log 2>&1; \
	status=$$?; \
	sed -n '/^Lane skew/,$$p' $(PORT)/checks/test_lane.log; \
	if [ $$status -eq 1 ] && grep -qx 'LANE FAIL' $(PORT)/checks/test_lane.log; then \
		echo "test-lane-check: fails as expected"; \
	else \
		echo "test-lane-check: expected LANE FAIL, exit status $$status"; exit 1; \
	fi
