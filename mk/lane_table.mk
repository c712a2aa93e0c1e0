# Lane table for the hand-off, from both levels' lane reports with and without the derates

.PHONY: lane-table lane-table-doc test-lane-table

# A build writes its table into the build folder. The committed copy in doc/ is made from a
# build by lane-table-doc, which must be told the run and commit that made that build.
LANE_TABLE ?= $(FLAT)/lane_table.rst
LANE_PORT_RUN ?= the make signoff run of commit $(shell git rev-parse --short HEAD)
LANE_TOP_RUN ?= $(LANE_PORT_RUN)
LANE_TABLE_DOC = doc/lane_table.rst

# Lanes without derates
# These sessions only measure how much of the window OCV takes. Their verdicts are ignored.
$(LANE_REPORTS)/lane_skew_nominal.txt: $(lane_inputs) $(signoff_port)/parasitics/SS.spef \
		$(signoff_port)/parasitics/FF.spef
	mkdir -p $(@D)
	-$(call lane_skew,slow,$(slow_libs),SS,LANE_DERATES=off) > $(@D)/lane_skew_nominal_slow.log 2>&1
	-$(call lane_skew,fast,$(fast_libs),FF,LANE_DERATES=off) > $(@D)/lane_skew_nominal_fast.log 2>&1
	sed -s -n '/^Lane skew/,$$p' $(@D)/lane_skew_nominal_slow.log $(@D)/lane_skew_nominal_fast.log > $@

$(FLAT)/lane_nominal_%.log: $(flat_inputs)
	mkdir -p $(@D)
	-$(call flat_session,func,$*,$(flat_copies),checks/lane_skew_top.tcl,LANE_DERATES=off) \
		> $@.part 2>&1
	grep -q '^Session ' $@.part
	mv $@.part $@

$(FLAT)/lane_skew_top_nominal.txt: $(FLAT)/lane_nominal_slow.log $(FLAT)/lane_nominal_fast.log
	sed -s -n '/^Lane skew at the top/,/^LANE \(PASS\|FAIL\)$$/p' $^ > $@

# Table
# The document is written again on every call, from whatever reports the inputs give. The
# writer refuses reports that lack a lane, a corner or a verdict.
lane_reports = $(LANE_REPORTS)/lane_skew.txt $(LANE_REPORTS)/lane_skew_nominal.txt \
	$(FLAT)/lane_skew_top.txt $(FLAT)/lane_skew_top_nominal.txt

# $(call lane_table,PORT REPORT,PORT REPORT WITHOUT DERATES,TOP REPORT,TOP REPORT WITHOUT DERATES)
lane_table = tclsh checks/lane_table.tcl port $(1) port_nominal $(2) top $(3) top_nominal $(4) \
	port_run "$(LANE_PORT_RUN)" top_run "$(LANE_TOP_RUN)"

lane-table: $(lane_reports) checks/lane_table.tcl
	mkdir -p $(dir $(LANE_TABLE))
	$(call lane_table,$(word 1,$(lane_reports)),$(word 2,$(lane_reports)),\
		$(word 3,$(lane_reports)),$(word 4,$(lane_reports))) > $(LANE_TABLE).part
	mv $(LANE_TABLE).part $(LANE_TABLE)
	sed -n '/^Result/,/^Partition pins/{/^Partition pins/d;p}' $(LANE_TABLE)

# Committed table
# Made from the same reports with the run named by hand, for example
# make lane-table-doc LANE_TABLE_RUN="run clean-7 (commit 1234abc)"
lane-table-doc: $(lane_reports) checks/lane_table.tcl
	@test -n "$(LANE_TABLE_RUN)" || { echo "lane-table-doc: name the run and commit in LANE_TABLE_RUN"; exit 1; }
	$(MAKE) --no-print-directory lane-table LANE_TABLE=$(LANE_TABLE_DOC) \
		LANE_PORT_RUN="$(LANE_TABLE_RUN)" LANE_TOP_RUN="$(LANE_TABLE_RUN)"

# Bad input: a top report with lane 2 of port 3 missing at the slow corner must be refused
test-lane-table: $(lane_reports) checks/lane_table.tcl
	mkdir -p $(FLAT)/checks
	awk '!($$1 == "slow" && $$2 == 3 && $$3 == 2)' $(FLAT)/lane_skew_top.txt \
		> $(FLAT)/checks/lane_skew_top_short.txt
	$(call lane_table,$(word 1,$(lane_reports)),$(word 2,$(lane_reports)),\
		$(FLAT)/checks/lane_skew_top_short.txt,$(word 4,$(lane_reports))) \
		> $(FLAT)/checks/lane_table.rst 2> $(FLAT)/checks/lane_table.log; \
	status=$$?; \
	cat $(FLAT)/checks/lane_table.log; \
	if [ $$status -eq 1 ] && grep -q '^LANE TABLE FAIL .*slow.* 31 lanes' $(FLAT)/checks/lane_table.log; then \
		echo "test-lane-table: a missing lane is refused as expected"; \
	else \
		echo "test-lane-table: expected LANE TABLE FAIL on 31 lanes, exit status $$status"; exit 1; \
	fi
