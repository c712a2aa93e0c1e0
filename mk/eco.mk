# Functional ECO 1 (release 1.5): odd lane parity and ID revision 2, made on release 1.4's
# routed databases. The Makefile no longer includes this file, since the RTL now holds the
# change, and its stages run at the release 1.5 commit that the README names.

.PHONY: eco-source

ECO := build/eco1
ECO_PATCH := eco/eco1.patch

# Release 1.4's start
# The ECO edits release 1.4's databases, which make rebuilds from the unchanged sources. Their
# checksums were taken from a build of release 1.4 before the ECO work, and every run of the
# stages compares the rebuilt start with them. make eco-start-sums writes the file again.
ECO_START_SUMS := eco/start.sha256
ECO_START_FILES := tcd_port/synth/tcd_port.v rockling_tcd/synth/rockling_tcd.v \
	tcd_port/layout/final.def rockling_tcd/layout/final.def

.PHONY: eco-start-sums check-eco-start

eco-start-sums: $(addprefix build/,$(ECO_START_FILES))
	{ echo "# Release 1.4's synthesized netlists and final DEF files, written by make eco-start-sums"; \
	  cd build && sha256sum $(ECO_START_FILES); } > $(ECO_START_SUMS)

check-eco-start: $(addprefix build/,$(ECO_START_FILES))
	cd build && sha256sum --strict -c $(CURDIR)/$(ECO_START_SUMS)

# Patched sources
# The patch applies to a copy of the RTL and the testbench, so that make still rebuilds release
# 1.4 from rtl/ and tb/ unchanged.
$(ECO)/src/patched.done: $(ECO_PATCH) $(wildcard rtl/*.sv) $(wildcard tb/*.sv) $(wildcard tb/cells/*.v)
	rm -rf $(ECO)/src && mkdir -p $(ECO)/src
	cp -r rtl tb $(ECO)/src/
	patch -p1 -d $(ECO)/src --no-backup-if-mismatch < $(ECO_PATCH)
	touch $@

eco-source: $(ECO)/src/patched.done

# ECO stages
# Each level's stage edits release 1.4's final database and writes the ECO'd one under
# build/eco1, in the same layout as the level's own build folder, so that the flow's GDS step,
# the views and the checks read it with ROOT=build/eco1.
ECO_PORT := $(ECO)/tcd_port
ECO_TOP := $(ECO)/rockling_tcd
ECO_SCRIPTS := $(SCRIPTS)/eco1_common.tcl $(ECO_ROUTE_HOOK)

.PHONY: eco-port eco-top

# $(call eco_stage,LEVEL,SCRIPT) first compares the level's start with its recorded checksums
eco_stage = grep ' $(1)/' $(ECO_START_SUMS) | (cd build && sha256sum --strict -c) && \
	$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) RUN_LOG_NAME_STEM=eco1 \
	ECO_START_DB=$(CURDIR)/build/$(1)/layout/6_final.odb \
	ECO_DB=$(CURDIR)/$(ECO)/$(1)/layout/6_final.odb ECO_DEF=$(CURDIR)/$(ECO)/$(1)/layout/6_final.def,$(ECO))

$(ECO_PORT)/layout/6_final.odb $(ECO_PORT)/layout/6_final.def &: $(PORT)/layout/6_final.odb \
		$(PORT)/layout/final.def $(SCRIPTS)/eco1_port.tcl $(ECO_SCRIPTS) flow/tcd_port/config.mk
	mkdir -p $(ECO_PORT)/layout
	$(call eco_stage,tcd_port,$(SCRIPTS)/eco1_port.tcl)

eco-port: $(ECO_PORT)/layout/6_final.odb

# Finishing of the ECO'd partition, as for its own build: GDS, parasitics as sign-off
# extracts them, timing reports and the views that the top reads
$(ECO_PORT)/layout/6_final.gds: $(ECO_PORT)/layout/6_final.def
	$(call layout_flow,tcd_port,do-gds,$(ECO))

$(ECO)/%/layout/final.def: $(ECO)/%/layout/6_final.def
	cp $< $@

$(ECO)/%/layout/final.gds: $(ECO)/%/layout/6_final.gds
	cp $< $@

$(ECO_PORT)/layout/6_final_rcx.spef: $(ECO_PORT)/layout/6_final.def $(SCRIPTS)/extract.tcl
	mkdir -p $(ECO_PORT)/logs
	$(call extract,$<,$@,$(extract_lefs)) > $(ECO_PORT)/logs/6_final_rcx.log 2>&1 || \
		{ tail -n 20 $(ECO_PORT)/logs/6_final_rcx.log; exit 1; }

# $(call eco_timing,LEVEL) reports the ECO'd level's timing at both corners
eco_timing = mkdir -p $(@D); \
	for corner in slow fast; do \
		$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/report_routed.tcl \
			RUN_LOG_NAME_STEM=6_final_timing_$$corner REPORT_STAGE=6_final CORNERS=$$corner \
			REPORT_SPEF=$(CURDIR)/$(ECO)/$(1)/layout/6_final_rcx.spef,$(ECO)) || exit 1; \
	done > $@

$(ECO_PORT)/reports/6_final_timing.txt: $(ECO_PORT)/layout/6_final_rcx.spef $(SCRIPTS)/report_routed.tcl
	$(call eco_timing,tcd_port)

$(ECO_PORT)/views/6_final.done: $(ECO_PORT)/layout/6_final.odb $(ECO_PORT)/layout/6_final_rcx.spef \
		$(SCRIPTS)/write_views.tcl $(call func_sdc,tcd_port)
	mkdir -p $(@D)
	for corner in slow fast typical; do \
		$(call layout_flow,tcd_port,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/write_views.tcl \
			RUN_LOG_NAME_STEM=views_final_$$corner CORNERS=$$corner VIEW_DIR=$(CURDIR)/$(@D) \
			VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(ECO_PORT)/layout/6_final_rcx.spef,$(ECO)) \
			|| exit 1; \
	done
	touch $@

eco-port: $(ECO_PORT)/layout/final.def $(ECO_PORT)/layout/final.gds $(ECO_PORT)/reports/6_final_timing.txt \
	$(ECO_PORT)/views/6_final.done

# Synthesis of the patched RTL, which the equivalence checks of the ECO'd netlists compare
# against. It runs as each level's own synthesis does, and the top reads release 1.4's
# partition views, since this netlist serves only as the reference of its logic.
ECO_PORT_SOURCES = $(patsubst rtl/%,$(ECO)/src/rtl/%,$(PORT_SOURCES))
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO)/src/rtl/%,$(TOP_SOURCES))

$(ECO_PORT)/synth/tcd_port.v: $(ECO)/src/patched.done $(call func_sdc,tcd_port) tools/synth.tcl
	mkdir -p $(@D)
	$(synthesize) top tcd_port sources "$(ECO_PORT_SOURCES)" sdc $(call func_sdc,tcd_port) \
		netlist $@ stages $(@D)/stages reference $(@D)/tcd_port.ref.v 2>&1 | tee $(@D)/synth.log

$(ECO_TOP)/synth/rockling_tcd.v: $(ECO)/src/patched.done $(call func_sdc,rockling_tcd) tools/synth.tcl \
		$(PORT_VIEW_DIR)/tcd_port_slow.lib $(PORT_VIEW_DIR)/tcd_port.lef
	mkdir -p $(@D)
	$(synthesize) top rockling_tcd sources "$(ECO_TOP_SOURCES)" sdc $(call func_sdc,rockling_tcd) \
		block_lib $(PORT_VIEW_DIR)/tcd_port_slow.lib block_lef $(PORT_VIEW_DIR)/tcd_port.lef \
		netlist $@ stages $(@D)/stages reference $(@D)/rockling_tcd.ref.v 2>&1 | tee $(@D)/synth.log

.PHONY: eco-synth
eco-synth: $(ECO_PORT)/synth/tcd_port.v $(ECO_TOP)/synth/rockling_tcd.v

# The top's ECO reads the ECO'd partition's views
$(ECO_TOP)/layout/6_final.odb $(ECO_TOP)/layout/6_final.def &: $(TOP)/layout/6_final.odb \
		$(TOP)/layout/final.def $(ECO_PORT)/views/6_final.done $(SCRIPTS)/eco1_top.tcl $(ECO_SCRIPTS) flow/rockling_tcd/config.mk
	mkdir -p $(ECO_TOP)/layout
	$(call eco_stage,rockling_tcd,$(SCRIPTS)/eco1_top.tcl)

$(ECO_TOP)/layout/6_final.gds: $(ECO_TOP)/layout/6_final.def $(ECO_PORT)/layout/6_final.gds
	$(call layout_flow,rockling_tcd,do-gds,$(ECO))

$(ECO_TOP)/reports/6_final_timing.txt: $(ECO_TOP)/layout/6_final_rcx.spef $(SCRIPTS)/report_routed.tcl
	$(call eco_timing,rockling_tcd)

eco-top: $(ECO_TOP)/layout/final.def $(ECO_TOP)/layout/final.gds $(ECO_TOP)/reports/6_final_timing.txt

# Sign-off of the ECO'd levels
# Each configuration includes its level's locked limits, and its [frozen] table starts from
# release 1.4's final layout of that level. The command's thread count (SIGNOFF_THREADS) is
# its own, so that it can differ from THREADS, which every layout stage keeps to repeat
# release 1.4's databases exactly.
SIGNOFF_THREADS ?= $(THREADS)
.PHONY: signoff-port-eco signoff-top-eco

signoff-port-eco: eco-source eco-synth eco-port
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/tcd_port_eco1.toml

signoff-top-eco: eco-source eco-synth eco-top
	signoff run -j $(SIGNOFF_THREADS) $(SIGNOFF_ARGS) signoff/rockling_tcd_eco1.toml

# The project's own checks on the ECO'd layouts
# Every check of make own-checks runs on the ECO'd databases and their sign-off runs, with the
# patched sources where a check simulates the RTL. The floorplan checks read release 1.4's
# placement, which the [frozen] tables keep, and the SRAM gate proof its RTL, which the patch
# leaves as it is.
ECO_SIGNOFF_PORT := build/signoff/tcd_port_eco1
ECO_SIGNOFF_TOP := build/signoff/rockling_tcd_eco1
ECO_CHECK_VARS = SIM_STAGE=6_final \
	PORT_SIM_DB=$(ECO_PORT)/layout/6_final.odb TOP_SIM_DB=$(ECO_TOP)/layout/6_final.odb \
	SIM_PORT=$(ECO_PORT)/checks/sim_6_final SIM_TOP=$(ECO_TOP)/checks/sim_6_final \
	FIGURES_PORT_DEF=$(ECO_PORT)/layout/6_final.def FIGURES_TOP_DEF=$(ECO_TOP)/layout/6_final.def \
	FIGURES_PORT_LEF=$(ECO_PORT)/views/tcd_port.lef FIGURES_ROOT=$(ECO) \
	LANE_PORT_OUT=$(ECO_SIGNOFF_PORT) LANE_REPORTS=$(ECO_PORT)/reports \
	FLAT_PORT_OUT=$(ECO_SIGNOFF_PORT) FLAT_TOP_OUT=$(ECO_SIGNOFF_TOP) FLAT=$(ECO)/flat \
	LATENCY_SOURCE=$(ECO)/src LATENCY_DIR=$(ECO_TOP)/checks \
	RECOVERY_PORT_REPORT=$(ECO_SIGNOFF_PORT)/report.json RECOVERY_TOP_REPORT=$(ECO_SIGNOFF_TOP)/report.json \
	HANDOFF=$(ECO)/handoff HANDOFF_PORT_LAYOUT=$(ECO_PORT)/layout HANDOFF_TOP_LAYOUT=$(ECO_TOP)/layout \
	HANDOFF_PORT_VIEWS=$(ECO_PORT)/views HANDOFF_PORT_SIGNOFF=$(ECO_SIGNOFF_PORT) \
	HANDOFF_TOP_SIGNOFF=$(ECO_SIGNOFF_TOP)

.PHONY: own-checks-eco handoff-eco eco-boundary

own-checks-eco:
	$(MAKE) --no-print-directory own-checks $(ECO_CHECK_VARS) \
		OWN_CHECKS="$(OWN_CHECKS) check-eco-scan-order test-eco-scan-check check-eco-targets \
		test-eco-targets-check"

handoff-eco:
	$(MAKE) --no-print-directory handoff $(ECO_CHECK_VARS)

# The ECO'd partition's view against flat timing, and the slack at the top's pins, for the
# integration notes
eco-boundary:
	$(MAKE) --no-print-directory boundary-timing test-boundary-check pin-slack $(ECO_CHECK_VARS)

# Scan chains
# The ECO'd netlists must keep release 1.4's chains, flop by flop in the same order.
.PHONY: check-eco-scan-order test-eco-scan-check

# $(call scan_order,LEVEL_FOLDER,ECO_LEVEL_FOLDER)
scan_order = if cmp -s $(1)/checks/sim_6_final/scan_order.txt $(2)/checks/sim_6_final/scan_order.txt; then \
		echo "$(notdir $(1)): the ECO'd chains are release 1.4's, flop by flop"; \
	else \
		diff $(1)/checks/sim_6_final/scan_order.txt $(2)/checks/sim_6_final/scan_order.txt | head -n 20; \
		echo "FAIL $(notdir $(1)): the ECO'd chains differ from release 1.4's"; exit 1; \
	fi

# Release 1.4's chains are walked on its own final databases, whatever the ECO'd ones that
# the caller names.
ECO_START_SCAN_VARS = SIM_STAGE=6_final PORT_SIM_DB=$(PORT)/layout/6_final.odb \
	TOP_SIM_DB=$(TOP)/layout/6_final.odb SIM_PORT=$(PORT)/checks/sim_6_final \
	SIM_TOP=$(TOP)/checks/sim_6_final

check-eco-scan-order:
	$(MAKE) --no-print-directory $(PORT)/checks/sim_6_final/scan_order.txt \
		$(TOP)/checks/sim_6_final/scan_order.txt $(ECO_START_SCAN_VARS)
	$(MAKE) --no-print-directory $(ECO_PORT)/checks/sim_6_final/scan_order.txt \
		$(ECO_TOP)/checks/sim_6_final/scan_order.txt $(ECO_CHECK_VARS)
	@status=0; \
	{ $(call scan_order,$(PORT),$(ECO_PORT)); } || status=1; \
	{ $(call scan_order,$(TOP),$(ECO_TOP)); } || status=1; \
	if [ $$status -eq 0 ]; then echo "SCAN ORDER PASS"; else echo "SCAN ORDER FAIL"; exit 1; fi

# Bad input: the ECO'd partition's facts with two chain entries swapped must fail
test-eco-scan-check: check-eco-scan-order
	rm -rf build/checks/scan_order && mkdir -p build/checks/scan_order/checks/sim_6_final
	python3 tests/cases/scan_order_swap.py $(ECO_PORT)/checks/sim_6_final/scan_order.txt \
		build/checks/scan_order/checks/sim_6_final/scan_order.txt
	( $(call scan_order,$(PORT),build/checks/scan_order) ) > build/checks/scan_order.log 2>&1; \
	status=$$?; \
	cat build/checks/scan_order.log; \
	if [ $$status -ne 0 ] && grep -q '^FAIL tcd_port: the ECO.d chains differ' build/checks/scan_order.log; then \
		echo "test-eco-scan-check: swapped flops fail as expected"; \
	else \
		echo "test-eco-scan-check: expected the swapped chain to fail"; exit 1; \
	fi

# Targets of the ECO: the change's size at each level, release 1.4's margins and power
.PHONY: check-eco-targets test-eco-targets-check

eco_targets = python3 checks/eco_targets.py --port-report $(1) \
	--top-report $(ECO_SIGNOFF_TOP)/report.json \
	--port-def $(ECO_PORT)/layout/final.def --top-def $(ECO_TOP)/layout/final.def \
	--clock-tree $(ECO)/flat/clock_tree.txt --lane-table $(ECO)/flat/lane_table.rst

# The reports are the ECO sign-off runs' and the flat checks', which make signoff writes first
check-eco-targets: checks/eco_targets.py
	$(call eco_targets,$(ECO_SIGNOFF_PORT)/report.json)

# Bad input: a partition report in which one start cell moved must miss that target alone
test-eco-targets-check: checks/eco_targets.py
	mkdir -p build/checks
	python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["cells_moved"] = 1; json.dump(report, open(sys.argv[2], "w"))' \
		$(ECO_SIGNOFF_PORT)/report.json build/checks/port_report_moved_cell.json
	$(call eco_targets,build/checks/port_report_moved_cell.json) > build/checks/eco_targets.log 2>&1; \
	status=$$?; \
	cat build/checks/eco_targets.log; \
	if [ $$status -eq 1 ] && grep -q '^missed: tcd_port: start cells moved$$' build/checks/eco_targets.log; then \
		echo "test-eco-targets-check: a moved start cell fails as expected"; \
	else \
		echo "test-eco-targets-check: expected the moved cell alone to miss, exit status $$status"; exit 1; \
	fi

# Pictures: the ECO'd top, and each new cell in its neighbourhood
.PHONY: eco-pictures

eco-pictures: build/pictures/eco1_rockling_tcd.png build/pictures/eco1.done

build/pictures/eco1_rockling_tcd.png: $(ECO_TOP)/layout/6_final.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/eco1_rockling_tcd.log

build/pictures/eco1.done: $(ECO_PORT)/layout/final.gds $(ECO_TOP)/layout/final.gds $(SCRIPTS)/eco_picture.py
	mkdir -p $(@D)
	for level in tcd_port rockling_tcd; do \
		$(PYTHON_EXE) $(SCRIPTS)/eco_picture.py --gds $(ECO)/$$level/layout/final.gds \
			--def $(ECO)/$$level/layout/final.def --lefs $(cell_lefs) --cells eco1_ \
			--output $(@D)/$${level}_ || exit 1; \
	done
	touch $@

# The patched testbench against release 1.4's RTL
# It must fail at its parity check and at its ID read, since release 1.4 sends even parity
# and all-zero idle words and reads ID 0x5443_4401.
.PHONY: test-eco-bench

eco_bench_files = models/fakeregfile_64x64.sv $(sort $(wildcard tb/cells/*.v)) $(TOP_SOURCES) \
	$(addprefix $(ECO)/src/,tb/tcd_stimulus.sv tb/tcd_model.sv tb/tcd_tb.sv)

test-eco-bench: $(ECO)/src/patched.done
	mkdir -p $(ECO)/checks
	$(call simulate_gates,tcd_tb,,$(eco_bench_files)) +test=workload > $(ECO)/checks/bench_on_14.log 2>&1; \
	grep -m 2 'ERROR .*parity 0 even' $(ECO)/checks/bench_on_14.log; \
	grep -m 1 'ERROR ID read' $(ECO)/checks/bench_on_14.log; \
	if grep -qx 'BENCH FAIL' $(ECO)/checks/bench_on_14.log \
		&& grep -q 'ERROR port [0-7] lane word .*parity 0 even over w\[35:0\], parity 1 even over w\[69:36\]' $(ECO)/checks/bench_on_14.log \
		&& grep -q 'ERROR ID read .* gave 5443_4401, expected 5443_4402' $(ECO)/checks/bench_on_14.log; then \
		echo "test-eco-bench: the patched testbench fails on release 1.4's RTL at parity and ID, as expected"; \
	else \
		echo "test-eco-bench: expected BENCH FAIL with parity and ID errors"; exit 1; \
	fi
