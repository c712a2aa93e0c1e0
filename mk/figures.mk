# Floorplan figures of the routed levels that the sign-off command does not measure

.PHONY: layout-figures-port layout-figures-top test-figures-check

FIGURES_PORT_DEF ?= $(PORT)/layout/6_final.def
FIGURES_TOP_DEF ?= $(TOP)/layout/6_final.def
# The partition abstract that both levels are measured with. CI has no routed partition and
# gives the placed one's (views_placed).
FIGURES_PORT_LEF ?= $(PORT)/views/tcd_port.lef
# Build folder whose LEVEL/reports get the reports
FIGURES_ROOT ?= build

figures_lefs = $(cell_lefs) $(platform_dir)/lef/fakeregfile_64x64.lef $(FIGURES_PORT_LEF)

# $(call layout_figures,LEVEL,DEF,EDIT)
layout_figures = LEVEL=$(1) DEF=$(2) FIGURES_EDIT=$(3) LEFS="$(figures_lefs)" \
	$(LAYOUT_BATCH) checks/layout_figures.tcl

# The report is written whatever the verdict, and the target then fails on a FAIL verdict.
# $(call figures_report,LEVEL,DEF)
figures_report = mkdir -p $(FIGURES_ROOT)/$(1)/reports; \
	$(call layout_figures,$(1),$(2)) > $(FIGURES_ROOT)/$(1)/reports/layout_figures.log 2>&1; \
	sed -n '/^Layout figures/,$$p' $(FIGURES_ROOT)/$(1)/reports/layout_figures.log \
		> $(FIGURES_ROOT)/$(1)/reports/layout_figures.txt; \
	cat $(FIGURES_ROOT)/$(1)/reports/layout_figures.txt; \
	grep -qx 'FIGURES PASS' $(FIGURES_ROOT)/$(1)/reports/layout_figures.txt

layout-figures-port: $(FIGURES_PORT_DEF) $(FIGURES_PORT_LEF)
	$(call figures_report,tcd_port,$(FIGURES_PORT_DEF))

layout-figures-top: $(FIGURES_TOP_DEF) $(FIGURES_PORT_LEF)
	$(call figures_report,rockling_tcd,$(FIGURES_TOP_DEF))

# Bad input: half of the partition's cells moved to SLVT must fail the SLVT line and leave
# every other line as it is on the partition itself
figures_verdicts = awk '/^(PASS|FAIL) /{print $$1, $$2}' $(1)

test-figures-check: $(FIGURES_PORT_DEF) $(FIGURES_PORT_LEF)
	mkdir -p $(PORT)/checks
	-$(call layout_figures,tcd_port,$(FIGURES_PORT_DEF)) > $(PORT)/checks/figures_clean.log 2>&1
	-$(call layout_figures,tcd_port,$(FIGURES_PORT_DEF),tests/cases/figures_slvt.tcl) \
		> $(PORT)/checks/figures_slvt.log 2>&1
	grep -E '^(PASS|FAIL|FIGURES) ' $(PORT)/checks/figures_slvt.log
	@$(call figures_verdicts,$(PORT)/checks/figures_clean.log) | sed 's/^PASS slvt_share$$/FAIL slvt_share/' \
		> $(PORT)/checks/figures_expected.txt
	@if grep -q '^PASS slvt_share ' $(PORT)/checks/figures_clean.log && \
		grep -q '^FIGURES FAIL' $(PORT)/checks/figures_slvt.log && \
		$(call figures_verdicts,$(PORT)/checks/figures_slvt.log) | diff $(PORT)/checks/figures_expected.txt -; then \
		echo "test-figures-check: fails on slvt_share alone as expected"; \
	else \
		echo "test-figures-check: expected slvt_share to fail and every other line to stay"; exit 1; \
	fi
