# Views for chip integration, built from the final layouts of both levels

.PHONY: handoff test-handoff-checks

HANDOFF ?= build/handoff

# Inputs, by default this checkout's final layouts, partition views and sign-off outputs
HANDOFF_PORT_LAYOUT ?= $(PORT)/layout
HANDOFF_TOP_LAYOUT ?= $(TOP)/layout
HANDOFF_PORT_VIEWS ?= $(PORT)/views
HANDOFF_PORT_SIGNOFF ?= build/signoff/tcd_port
HANDOFF_TOP_SIGNOFF ?= build/signoff/rockling_tcd

handoff_port = $(HANDOFF)/tcd_port
handoff_top = $(HANDOFF)/rockling_tcd
handoff_corners = slow typical fast
handoff_extractions = SS TT FF
handoff_modes = func shift

HANDOFF_PORT_FILES = $(handoff_port)/tcd_port.lef \
	$(foreach corner,$(handoff_corners),$(handoff_port)/tcd_port_$(corner).lib) \
	$(handoff_port)/tcd_port.v \
	$(foreach corner,$(handoff_extractions),$(handoff_port)/tcd_port_$(corner).spef) \
	$(foreach mode,$(handoff_modes),$(handoff_port)/tcd_port.$(mode).sdc) \
	$(handoff_port)/view_pins.txt
HANDOFF_TOP_FILES = $(handoff_top)/rockling_tcd.gds $(handoff_top)/gds_cells.txt \
	$(handoff_top)/rockling_tcd.lef \
	$(foreach corner,$(handoff_corners),$(handoff_top)/rockling_tcd_$(corner).lib) \
	$(handoff_top)/rockling_tcd.v \
	$(foreach corner,$(handoff_extractions),$(handoff_top)/rockling_tcd_$(corner).spef) \
	$(foreach mode,$(handoff_modes),$(handoff_top)/rockling_tcd.$(mode).sdc) \
	$(handoff_top)/view_pins.txt

handoff: $(HANDOFF)/manifest.txt
	cat $<

# Partition views
# The partition's abstract and timing views are the ones that the top was built on
# (views-port-final), so they are copied as they are.
$(handoff_port)/tcd_port.lef $(foreach corner,$(handoff_corners),$(handoff_port)/tcd_port_$(corner).lib): \
		$(handoff_port)/%: $(HANDOFF_PORT_VIEWS)/%
	mkdir -p $(@D)
	cp $< $@

# Netlists and parasitics
# These are the files that the sign-off run timed: its netlist of the final layout and its
# extraction at each corner. A run of an older layout must not be handed off, so the
# netlist is taken only where the sign-off run read this very layout and wrote its netlist
# after it.
# $(call signoff_netlist,SIGNOFF_DIR,LAYOUT_DIR,TARGET)
signoff_netlist = \
	read_def=$$(sed -n 's/^set ::so::def "\(.*\)"$$/\1/p' $(1)/layout/export.tcl); \
	if [ -z "$$read_def" ] || [ "$$(realpath -m "$$read_def")" != "$$(realpath $(2)/final.def)" ]; then \
		echo "handoff: the sign-off run in $(1) read '$$read_def', not $(2)/final.def"; exit 1; \
	fi; \
	if [ ! $(1)/layout/final.v -nt $(2)/final.def ]; then \
		echo "handoff: the sign-off netlist in $(1) is older than $(2)/final.def; run that level's sign-off first"; exit 1; \
	fi; \
	mkdir -p $(dir $(3)) && cp $(1)/layout/final.v $(3)

$(handoff_port)/tcd_port.v: $(HANDOFF_PORT_SIGNOFF)/layout/final.v $(HANDOFF_PORT_LAYOUT)/final.def
	$(call signoff_netlist,$(HANDOFF_PORT_SIGNOFF),$(HANDOFF_PORT_LAYOUT),$@)

$(handoff_top)/rockling_tcd.v: $(HANDOFF_TOP_SIGNOFF)/layout/final.v $(HANDOFF_TOP_LAYOUT)/final.def
	$(call signoff_netlist,$(HANDOFF_TOP_SIGNOFF),$(HANDOFF_TOP_LAYOUT),$@)

$(handoff_port)/tcd_port_%.spef: $(HANDOFF_PORT_SIGNOFF)/parasitics/%.spef $(handoff_port)/tcd_port.v
	cp $< $@

$(handoff_top)/rockling_tcd_%.spef: $(HANDOFF_TOP_SIGNOFF)/parasitics/%.spef $(handoff_top)/rockling_tcd.v
	cp $< $@

# Only a sign-off run writes these files, and make cannot run one for a single file
$(HANDOFF_PORT_SIGNOFF)/layout/final.v $(HANDOFF_TOP_SIGNOFF)/layout/final.v \
$(foreach corner,$(handoff_extractions),$(HANDOFF_PORT_SIGNOFF)/parasitics/$(corner).spef \
	$(HANDOFF_TOP_SIGNOFF)/parasitics/$(corner).spef):
	@echo "handoff: $@ is missing; it is written by the level's sign-off run (make signoff-port, make signoff-top)"
	@exit 1

# Constraints of each mode, as committed
$(handoff_port)/tcd_port.%.sdc: constraints/tcd_port.%.sdc
	mkdir -p $(@D)
	cp $< $@

$(handoff_top)/rockling_tcd.%.sdc: constraints/rockling_tcd.%.sdc
	mkdir -p $(@D)
	cp $< $@

# Merged GDS
# The flow merges the partition's GDS into the top's. The context macro is an abstract
# without layout, which the merge lets through as an empty cell, and which the check
# allows alone.
HANDOFF_EMPTY_CELLS = fake.*
PYTHON_EXE ?= python3
handoff_gds_check = $(PYTHON_EXE) checks/gds_cells.py $(1) rockling_tcd '$(HANDOFF_EMPTY_CELLS)' \
	tcd_port=8 fakeregfile_64x64=9

$(handoff_top)/rockling_tcd.gds: $(HANDOFF_TOP_LAYOUT)/6_final.gds
	mkdir -p $(@D)
	cp $< $@

$(handoff_top)/gds_cells.txt: $(handoff_top)/rockling_tcd.gds checks/gds_cells.py
	$(call handoff_gds_check,$<) > $@.part; status=$$?; cat $@.part; \
	if [ $$status -ne 0 ]; then exit 1; fi; mv $@.part $@

# Top views
# One session a corner, as for the partition, from the functional constraints without
# drivers or lane clocks. The partition is read through its own view of the same corner.
handoff_top_libs_slow = $$(WC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
handoff_top_libs_typical = $$(TC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
handoff_top_libs_fast = $$(BC_NLDM_LIB_FILES) $$(ADDITIONAL_LIBS)
handoff_variable_slow = SLOW_LIB_FILES
handoff_variable_typical = TYPICAL_LIB_FILES
handoff_variable_fast = FAST_LIB_FILES

# The top is timed on its parasitics as the sign-off run extracts them (mk/layout_late.mk).
$(handoff_top)/rockling_tcd_%.lib: $(HANDOFF_TOP_LAYOUT)/6_final.odb $(HANDOFF_TOP_LAYOUT)/6_final_rcx.spef \
		$(HANDOFF_PORT_VIEWS)/tcd_port_%.lib $(SCRIPTS)/write_top_views.tcl $(call func_sdc,rockling_tcd)
	mkdir -p $(@D) $(HANDOFF)/logs
	$(call layout_flow,rockling_tcd,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/write_top_views.tcl \
		RUN_LOG_NAME_STEM=top_views_$* CORNERS=$* VIEW_DIR=$(abspath $(@D)) \
		RESULTS_DIR=$(abspath $(HANDOFF_TOP_LAYOUT)) LOG_DIR=$(abspath $(HANDOFF)/logs) \
		REPORTS_DIR=$(abspath $(HANDOFF)/reports) OBJECTS_DIR=$(abspath $(HANDOFF)/objects) \
		VIEW_SPEF=$(abspath $(HANDOFF_TOP_LAYOUT))/6_final_rcx.spef \
		$(handoff_variable_$*)='$(handoff_top_libs_$*) $(abspath $(HANDOFF_PORT_VIEWS))/tcd_port_$*.lib') \
		> $(HANDOFF)/logs/top_views_$*.out 2>&1 || { tail -n 20 $(HANDOFF)/logs/top_views_$*.out; exit 1; }
	test -s $@

$(handoff_top)/rockling_tcd.lef: $(handoff_top)/rockling_tcd_slow.lib
	test -s $@

# Abstract against timing views
# Each level's LEF and its three Liberty views must list the same signal pins. The check
# runs in OpenROAD, which reads both formats without the layout tool's own conventions.
# $(call view_pins,CELL,LEF,LIBS)
view_pins = VIEW_CELL=$(1) VIEW_LEF=$(2) VIEW_LIBS="$(3)" \
	VIEW_TECH_LEF=$(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	openroad -no_init -no_splash -exit checks/view_pins.tcl

define view_pins_rule
$(HANDOFF)/$(1)/view_pins.txt: $(HANDOFF)/$(1)/$(1).lef \
		$(foreach corner,$(handoff_corners),$(HANDOFF)/$(1)/$(1)_$(corner).lib) checks/view_pins.tcl
	$$(call view_pins,$(1),$$<,$$(filter %.lib,$$^)) > $$@.part 2>&1; status=$$$$?; \
	grep '^Abstract\|^Timing view\|^FAIL\|^PINS' $$@.part; \
	if [ $$$$status -ne 0 ]; then exit 1; fi; mv $$@.part $$@
endef
$(foreach level,tcd_port rockling_tcd,$(eval $(call view_pins_rule,$(level))))

# Manifest
# The views are handed off whatever the sign-off verdict, so the manifest states it.
signoff_verdict = python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' $(1)/report.json \
	2>/dev/null || echo "none (no report)"

$(HANDOFF)/manifest.txt: $(HANDOFF_PORT_FILES) $(HANDOFF_TOP_FILES)
	{ echo "Hand-off views, sha256"; \
	  echo "Partition layout: $(realpath $(HANDOFF_PORT_LAYOUT))"; \
	  echo "Top layout: $(realpath $(HANDOFF_TOP_LAYOUT))"; \
	  echo "Partition views: $(realpath $(HANDOFF_PORT_VIEWS))"; \
	  echo "Sign-off run of tcd_port: $(realpath $(HANDOFF_PORT_SIGNOFF)), verdict $$($(call signoff_verdict,$(HANDOFF_PORT_SIGNOFF)))"; \
	  echo "Sign-off run of rockling_tcd: $(realpath $(HANDOFF_TOP_SIGNOFF)), verdict $$($(call signoff_verdict,$(HANDOFF_TOP_SIGNOFF)))"; \
	  echo; \
	  cd $(HANDOFF) && sha256sum $(patsubst $(HANDOFF)/%,%,$^); } > $@.part
	mv $@.part $@

# Bad inputs
# A top whose partitions were left out of the merge, a timing view with a pin that the
# abstract lacks, and a sign-off run of another or an older layout must each stop the
# hand-off.
handoff_cases = $(HANDOFF)/checks

test-handoff-checks: $(HANDOFF_TOP_LAYOUT)/6_final.gds checks/gds_cells.py checks/view_pins.tcl \
		$(handoff_port)/tcd_port.lef $(handoff_port)/tcd_port_slow.lib
	rm -f $(handoff_cases)/other.v $(handoff_cases)/older.v
	mkdir -p $(handoff_cases)
	$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
		partition = layout.cell("tcd_port"); \
		partition.prune_subcells(); partition.clear(); layout.write(sys.argv[2])' $< $(handoff_cases)/unmerged.gds
	$(call handoff_gds_check,$(handoff_cases)/unmerged.gds) > $(handoff_cases)/unmerged.log; \
	status=$$?; \
	grep '^FAIL \|^GDS ' $(handoff_cases)/unmerged.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL tcd_port holds no layout' $(handoff_cases)/unmerged.log; then \
		echo "test-handoff-checks: a top without its partitions' layout fails as expected"; \
	else \
		echo "test-handoff-checks: expected GDS FAIL on tcd_port, exit status $$status"; exit 1; \
	fi
	rm -f $(handoff_cases)/unmerged.gds
	sed 's/pin("credit")/pin("credit_renamed")/' $(handoff_port)/tcd_port_slow.lib > $(handoff_cases)/renamed.lib
	$(call view_pins,tcd_port,$(handoff_port)/tcd_port.lef,$(handoff_cases)/renamed.lib) \
		> $(handoff_cases)/renamed.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^PINS ' $(handoff_cases)/renamed.log; \
	if [ $$status -eq 1 ] && grep -q '^FAIL .*lacks 1 pins of the abstract, first credit$$' $(handoff_cases)/renamed.log \
		&& grep -q '^FAIL .*has 1 pins that the abstract lacks, first credit_renamed$$' $(handoff_cases)/renamed.log; then \
		echo "test-handoff-checks: a timing view with a renamed pin fails as expected"; \
	else \
		echo "test-handoff-checks: expected PINS FAIL on credit, exit status $$status"; exit 1; \
	fi
	rm -rf $(handoff_cases)/signoff && mkdir -p $(handoff_cases)/signoff/layout
	touch $(handoff_cases)/final.def $(handoff_cases)/signoff/layout/final.v
	echo 'set ::so::def "$(abspath $(handoff_cases))/other.def"' > $(handoff_cases)/signoff/layout/export.tcl
	-($(call signoff_netlist,$(handoff_cases)/signoff,$(handoff_cases),$(handoff_cases)/other.v)) \
		> $(handoff_cases)/other_layout.log 2>&1
	echo 'set ::so::def "$(abspath $(handoff_cases))/final.def"' > $(handoff_cases)/signoff/layout/export.tcl
	touch -d '2000-01-01' $(handoff_cases)/signoff/layout/final.v
	-($(call signoff_netlist,$(handoff_cases)/signoff,$(handoff_cases),$(handoff_cases)/older.v)) \
		> $(handoff_cases)/older_run.log 2>&1
	cat $(handoff_cases)/other_layout.log $(handoff_cases)/older_run.log
	if [ ! -e $(handoff_cases)/other.v ] && [ ! -e $(handoff_cases)/older.v ] \
		&& grep -q "read '.*other.def', not" $(handoff_cases)/other_layout.log \
		&& grep -q 'older than' $(handoff_cases)/older_run.log; then \
		echo "test-handoff-checks: a sign-off netlist of another or an older layout is refused as expected"; \
	else \
		echo "test-handoff-checks: expected both netlists to be refused"; exit 1; \
	fi

# Partition view against flat timing
# The top is timed once over the partition's timing view and once flat over both netlists,
# in the same mode and corner, on the flat timing's inputs (see mk/flat.mk). The table gives
# the worst slack at each group of partition pins on both sides.
.PHONY: boundary-timing test-boundary-check

BOUNDARY ?= $(HANDOFF)/boundary
BOUNDARY_PORT_VIEWS ?= $(HANDOFF_PORT_VIEWS)
boundary_sessions = func_slow func_fast shift_slow shift_fast
boundary_inputs = checks/boundary_model.tcl checks/boundary_groups.tcl \
	$(FLAT_TOP_NETLIST) $(foreach corner,SS FF,$(FLAT_TOP_PARASITICS)/$(corner).spef) \
	$(foreach corner,slow fast,$(BOUNDARY_PORT_VIEWS)/tcd_port_$(corner).lib) \
	$(foreach mode,func shift,constraints/rockling_tcd.$(mode).sdc)

# $(call boundary_model,MODE,CORNER,PARTITION LIBRARY)
boundary_model = BOUNDARY_SIDE=model BOUNDARY_MODE=$(1) BOUNDARY_CORNER=$(2) \
	BOUNDARY_LIBS="$(flat_libs_$(2)) $(3)" BOUNDARY_TOP_NETLIST=$(FLAT_TOP_NETLIST) \
	BOUNDARY_TOP_SPEF=$(FLAT_TOP_PARASITICS)/$(flat_extraction_$(2)).spef \
	BOUNDARY_SDC=constraints/rockling_tcd.$(1).sdc $(LAYOUT_BATCH) checks/boundary_model.tcl

$(BOUNDARY)/model_%.log: $(boundary_inputs)
	mkdir -p $(@D)
	-$(call boundary_model,$(call flat_mode,$*),$(call flat_corner,$*),\
		$(BOUNDARY_PORT_VIEWS)/tcd_port_$(call flat_corner,$*).lib) > $@.part 2>&1
	grep -q '^Session ' $@.part
	mv $@.part $@

$(BOUNDARY)/flat_%.log: $(flat_inputs) checks/boundary_groups.tcl
	mkdir -p $(@D)
	-$(call flat_session,$(call flat_mode,$*),$(call flat_corner,$*),$(flat_copies),\
		checks/boundary_groups.tcl,BOUNDARY_SIDE=flat) > $@.part 2>&1
	grep -q '^Session ' $@.part
	mv $@.part $@

boundary_logs = $(foreach session,$(boundary_sessions),$(BOUNDARY)/model_$(session).log $(BOUNDARY)/flat_$(session).log)

$(BOUNDARY)/boundary.txt: $(boundary_logs) checks/boundary_compare.tcl
	tclsh checks/boundary_compare.tcl $(boundary_logs) > $@.part; status=$$?; cat $@.part; \
	if [ $$status -ne 0 ]; then exit 1; fi; mv $@.part $@

boundary-timing: $(BOUNDARY)/boundary.txt

# A top timed without the partition's view must fail, since its constraints would then time
# the partition pins against their own budget
test-boundary-check: $(boundary_inputs) checks/boundary_compare.tcl
	mkdir -p $(BOUNDARY)/checks
	$(call boundary_model,func,slow,) > $(BOUNDARY)/checks/no_view.log 2>&1; \
	status=$$?; \
	grep '^FAIL \|^BOUNDARY ' $(BOUNDARY)/checks/no_view.log; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL partition copies without a timing view: 8 of 8' $(BOUNDARY)/checks/no_view.log \
		&& ! grep -q '^BOUNDARY model' $(BOUNDARY)/checks/no_view.log; then \
		echo "test-boundary-check: a top without the partition's view fails as expected"; \
	else \
		echo "test-boundary-check: expected a failed session without slack lines, exit status $$status"; exit 1; \
	fi
	tclsh checks/boundary_compare.tcl $(BOUNDARY)/checks/no_view.log > $(BOUNDARY)/checks/no_view.txt; \
	status=$$?; \
	grep '^BOUNDARY ' $(BOUNDARY)/checks/no_view.txt; \
	if [ $$status -eq 1 ] && grep -qx 'FAIL bus_inputs is timed in no model session' $(BOUNDARY)/checks/no_view.txt; then \
		echo "test-boundary-check: the table fails on a group that no session times, as expected"; \
	else \
		echo "test-boundary-check: expected BOUNDARY FAIL on the model side, exit status $$status"; exit 1; \
	fi

# Worst slack at the top's ingress and AHB pins on the final layout, one corner a session, for
# the integration notes. It reads the sign-off run's extracted parasitics.
.PHONY: pin-slack
PIN_TOP_LAYOUT ?= $(HANDOFF_TOP_LAYOUT)
pin-slack: checks/pin_slack.tcl $(PIN_TOP_LAYOUT)/6_final.odb
	mkdir -p $(HANDOFF)
	for corner in slow fast; do \
		PIN_CORNER=$$corner PIN_DB=$(PIN_TOP_LAYOUT)/6_final.odb PIN_SDC=$(call func_sdc,rockling_tcd) \
		PIN_LIBS="$$(if [ $$corner = slow ]; then echo '$(flat_libs_slow) $(HANDOFF_PORT_VIEWS)/tcd_port_slow.lib'; \
			else echo '$(flat_libs_fast) $(HANDOFF_PORT_VIEWS)/tcd_port_fast.lib'; fi)" \
		PIN_SPEF=$(FLAT_TOP_PARASITICS)/$$(if [ $$corner = slow ]; then echo SS; else echo FF; fi).spef \
		$(LAYOUT_BATCH) checks/pin_slack.tcl > $(HANDOFF)/pin_slack_$$corner.log 2>&1 || exit 1; \
		sed -n '/^Pin slack/,/^ahb_outputs/p' $(HANDOFF)/pin_slack_$$corner.log | grep -v '^\[INFO'; \
	done
