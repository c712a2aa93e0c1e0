# Rockling-TCD build: synthesis and layout of the port partition and the top

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:

include tools/tools.mk

# A stage is rebuilt when the content of an input changes, not its date, so each tracked file
# that is unchanged since the last build gets that build's date back first.
CONTENT_DATES := $(shell python3 mk/content_dates.py 2>&1 >/dev/null || echo failed)
ifeq ($(lastword $(CONTENT_DATES)),failed)
$(error mk/content_dates.py failed: $(CONTENT_DATES))
endif

PORT := build/tcd_port
TOP := build/rockling_tcd
SCRIPTS := flow/scripts
# The partition views that the top's synthesis reads
PORT_VIEW_DIR ?= $(PORT)/views

# Sources
PORT_SOURCES := rtl/tcd_pkg.sv $(sort $(wildcard rtl/tcd_port*.sv)) \
	rtl/tcd_sync.sv rtl/tcd_reset_sync.sv rtl/tcd_clock_gate.sv
TOP_SOURCES := rtl/tcd_pkg.sv $(filter-out rtl/tcd_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# Functional constraints of each level
func_sdc = constraints/$(1).func.sdc

.PHONY: synth-port floorplan-port place-port views-port synth-top floorplan-top place-top pictures \
	report-port report-top equiv-port

synth-port: $(PORT)/synth/tcd_port.v
floorplan-port: $(PORT)/layout/2_floorplan.def
place-port: $(PORT)/layout/3_place.def
views-port: $(PORT)/views/6_final.done
synth-top: $(TOP)/synth/rockling_tcd.v
floorplan-top: $(TOP)/layout/2_floorplan.def
place-top: $(TOP)/layout/3_place.def
pictures: build/pictures/tcd_port.png build/pictures/rockling_tcd.png
report-port: $(PORT)/reports/3_place_slow.txt
report-top: $(TOP)/reports/3_place_slow.txt
equiv-port: $(EQUIV_PORT)/equiv.log

# Synthesis
$(PORT)/synth/tcd_port.v: $(PORT_SOURCES) $(call func_sdc,tcd_port) tools/synth.tcl
	mkdir -p $(@D)
	$(synthesize) top tcd_port sources "$(PORT_SOURCES)" sdc $(call func_sdc,tcd_port) \
		netlist $@ stages $(@D)/stages reference $(@D)/tcd_port.ref.v 2>&1 | tee $(@D)/synth.log

$(TOP)/synth/rockling_tcd.v: $(TOP_SOURCES) $(call func_sdc,rockling_tcd) tools/synth.tcl \
		$(PORT_VIEW_DIR)/tcd_port_slow.lib $(PORT_VIEW_DIR)/tcd_port.lef
	mkdir -p $(@D)
	$(synthesize) top rockling_tcd sources "$(TOP_SOURCES)" sdc $(call func_sdc,rockling_tcd) \
		block_lib $(PORT_VIEW_DIR)/tcd_port_slow.lib block_lef $(PORT_VIEW_DIR)/tcd_port.lef \
		netlist $@ stages $(@D)/stages reference $(@D)/rockling_tcd.ref.v 2>&1 | tee $(@D)/synth.log

# Layout stages
# Each stage is one step of the flow. It leaves its database and a DEF of it in
# build/LEVEL/layout, and runs again when its input or its own scripts change.
write_def = STAGE_DB=build/$(1)/layout/$(2).odb STAGE_DEF=build/$(1)/layout/$(2).def \
	$(call layout_script,$(SCRIPTS)/write_def.tcl,build/$(1)/logs/$(2)_def.log)

# $(call stage,LEVEL,STAGE,INPUT,PREREQUISITES,MORE_STEPS)
define stage
build/$(1)/layout/$(2).odb build/$(1)/layout/$(2).def &: build/$(1)/layout/$(3) $(4) flow/$(1)/config.mk
	$$(call layout_flow,$(1),do-$(2) $(5))
	$$(call write_def,$(1),$(2))
endef

# $(call level,LEVEL,OUTLINE_SCRIPT,FLOORPLAN_SCRIPTS,MACRO_SCRIPTS,PDN_SCRIPTS)
define level
build/$(1)/layout/1_2_yosys.v: build/$(1)/synth/$(1).v
	mkdir -p $$(@D)
	cp $$< $$@

build/$(1)/layout/1_2_yosys.sdc: $(call func_sdc,$(1))
	mkdir -p $$(@D)
	printf 'set ::tcd_flow_sdc 1\nsource %s\n' $(CURDIR)/$(call func_sdc,$(1)) > $$@

build/$(1)/layout/outline.mk: build/$(1)/layout/1_synth.odb $(2)
	$$(call layout_flow,$(1),run RUN_SCRIPT=$(CURDIR)/$(2) \
		RUN_LOG_NAME_STEM=2_0_outline)

$(call stage,$(1),1_synth,1_2_yosys.v,build/$(1)/layout/1_2_yosys.sdc)
$(call stage,$(1),2_1_floorplan,1_synth.odb,build/$(1)/layout/outline.mk $(3))
$(call stage,$(1),2_2_floorplan_macro,2_1_floorplan.odb,$(4))
$(call stage,$(1),2_3_floorplan_tapcell,2_2_floorplan_macro.odb,$(SCRIPTS)/tapcell.tcl)
$(call stage,$(1),2_4_floorplan_pdn,2_3_floorplan_tapcell.odb,$(5))
$(call stage,$(1),2_floorplan,2_4_floorplan_pdn.odb,,do-2_floorplan.sdc)
$(call stage,$(1),3_1_place_gp_skip_io,2_floorplan.odb)
$(call stage,$(1),3_2_place_iop,3_1_place_gp_skip_io.odb)
$(call stage,$(1),3_3_place_gp,3_2_place_iop.odb,$(SCRIPTS)/scan_stitch.tcl)
$(call stage,$(1),3_4_place_resized,3_3_place_gp.odb)
$(call stage,$(1),3_5_place_dp,3_4_place_resized.odb)
$(call stage,$(1),3_place,3_5_place_dp.odb,,do-3_place.sdc)
endef

$(eval $(call level,tcd_port,$(SCRIPTS)/port_outline.tcl,\
	$(SCRIPTS)/floorplan_dont_use.tcl $(SCRIPTS)/port_pins.tcl $(SCRIPTS)/scan_swap.tcl,,\
	$(SCRIPTS)/port_pdn.tcl $(SCRIPTS)/port_m6_reserve.tcl))
$(eval $(call level,rockling_tcd,$(SCRIPTS)/top_outline.tcl,\
	$(SCRIPTS)/floorplan_dont_use.tcl $(SCRIPTS)/scan_swap.tcl,\
	$(SCRIPTS)/top_macros.tcl $(SCRIPTS)/top_pins.tcl,$(SCRIPTS)/top_pdn.tcl))

# Placed size and slow-corner timing
build/%/reports/3_place_slow.txt: build/%/layout/3_place.odb $(SCRIPTS)/report_placed.tcl
	$(call layout_flow,$*,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/report_placed.tcl \
		RUN_LOG_NAME_STEM=3_place_slow REPORT_STAGE=3_place) > $@

# Partition views
# The views come from the routed partition (mk/layout_late.mk, views-port-final), so that the
# top is synthesized, placed and balanced against the clock latency and boundary timing of
# the layout that it instantiates.
PORT_VIEWS := $(PORT)/views/tcd_port.lef $(PORT)/views/tcd_port_slow.lib \
	$(PORT)/views/tcd_port_fast.lib $(PORT)/views/tcd_port_typical.lib
$(PORT_VIEWS): $(PORT)/views/6_final.done
	@test -f $@

# Views of the placed partition, for the top's early checks in CI only, where the partition
# is not routed. Each corner is written in a session of its own, since a session with both
# corners loaded gives the fast view the slow clock-to-output.
$(PORT)/views_placed/tcd_port_%.lib: $(PORT)/layout/3_place.odb $(SCRIPTS)/write_views.tcl \
		$(call func_sdc,tcd_port)
	mkdir -p $(@D)
	$(call layout_flow,tcd_port,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/write_views.tcl \
		RUN_LOG_NAME_STEM=views_placed_$* CORNERS=$* VIEW_DIR=$(CURDIR)/$(@D) VIEW_SOURCE=3_place)

$(PORT)/views_placed/tcd_port.lef: $(PORT)/views_placed/tcd_port_slow.lib

# Pictures
build/pictures/%.png: build/%/layout/3_place.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/$*.log

picture_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef \
	$(wildcard $(PORT)/views/tcd_port.lef)

# $(call extract,DEF,SPEF,LEFS) extracts a routed layout as the sign-off run does
# (flow/scripts/extract.tcl). The top adds the partition's abstract to the LEFs.
extract_lefs = $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef \
	$(wildcard $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_*_1x_220121a.lef) \
	$(FLOW_HOME)/platforms/asap7/lef/fakeregfile_64x64.lef
extract = EXTRACT_LEFS="$(3)" EXTRACT_DEF=$(1) EXTRACT_SPEF=$(2) \
	EXTRACT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules \
	EXTRACT_SET_RC=$(FLOW_HOME)/platforms/asap7/setRC.tcl $(EXTRACT_TOOL) $(SCRIPTS)/extract.tcl
include mk/checks.mk
include mk/ci.mk
include model/model.mk
include mk/scan.mk
include mk/layout_late.mk
include mk/signoff.mk
include mk/lane.mk
include mk/figures.mk
include mk/latency.mk
include mk/flat.mk
include mk/size.mk
include mk/breakdown.mk
include mk/risks.mk
include mk/lane_table.mk
include mk/handoff.mk
include mk/ctx_ram_gate.mk
include mk/recovery.mk
