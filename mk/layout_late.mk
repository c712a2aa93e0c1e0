# Clock tree, routing and finishing of the port partition

.PHONY: cts-port grt-port route-port final-port pictures-port-late

cts-port: $(PORT)/layout/4_cts.odb
grt-port: $(PORT)/layout/5_1_grt.odb $(PORT)/reports/5_1_grt_timing.txt
route-port: $(PORT)/layout/5_route.odb
final-port: $(PORT)/layout/final.def $(PORT)/layout/final.gds $(PORT)/reports/6_final_timing.txt
pictures-port-late: build/pictures/tcd_port_grt.png build/pictures/tcd_port_final.png

# Clock tree
$(eval $(call stage,tcd_port,4_1_cts,3_place.odb,\
	$(SCRIPTS)/post_cts.tcl $(SCRIPTS)/scan_reorder.tcl $(call func_sdc,tcd_port)))
$(eval $(call stage,tcd_port,4_cts,4_1_cts.odb))

# Global and detailed routing
# Global routing ends with the lane buffers sized one corner per session
LANE_SCRIPTS := $(SCRIPTS)/lane_center.tcl $(SCRIPTS)/lane_sizes.tcl
$(eval $(call stage,tcd_port,5_1_grt,4_cts.odb,$(LANE_SCRIPTS)))
$(eval $(call stage,tcd_port,5_2_route,5_1_grt.odb))
$(eval $(call stage,tcd_port,5_3_fillcell,5_2_route.odb))
$(eval $(call stage,tcd_port,5_route,5_3_fillcell.odb,,do-5_route.sdc))

# Finishing
# The final report step writes the database and DEF of 6_final itself.
$(eval $(call stage,tcd_port,6_1_fill,5_route.odb,,do-6_1_fill.sdc))

# The final report step trims the lane clocks on extracted parasitics first
LANE_TRIM_SCRIPTS := $(SCRIPTS)/lane_trim.tcl $(SCRIPTS)/lane_trim_corner.tcl
$(PORT)/layout/6_final.odb $(PORT)/layout/6_final.def &: $(PORT)/layout/6_1_fill.odb $(LANE_TRIM_SCRIPTS) \
		flow/tcd_port/config.mk
	$(call layout_flow,tcd_port,do-6_final.sdc do-6_report)

$(PORT)/layout/6_final.gds: $(PORT)/layout/6_final.def
	$(call layout_flow,tcd_port,do-gds)

# Sign-off reads the final stage under its own names
$(PORT)/layout/final.def: $(PORT)/layout/6_final.def
	cp $< $@

# Parasitics of the final stage as the sign-off run extracts them, for the reports and views
$(PORT)/layout/6_final_rcx.spef: $(PORT)/layout/6_final.def $(SCRIPTS)/extract.tcl
	$(call extract,$<,$@,$(extract_lefs)) > $(PORT)/logs/6_final_rcx.log 2>&1 || \
		{ tail -n 20 $(PORT)/logs/6_final_rcx.log; exit 1; }

$(PORT)/layout/final.gds: $(PORT)/layout/6_final.gds
	cp $< $@

# Timing, clocks and congestion at a routing stage, one session a corner. The final stage is
# read with its extracted parasitics.
$(PORT)/reports/6_final_timing.txt: $(PORT)/layout/6_final_rcx.spef
$(PORT)/reports/%_timing.txt: $(PORT)/layout/%.odb $(SCRIPTS)/report_routed.tcl
	mkdir -p $(@D)
	for corner in slow fast; do \
		$(call layout_flow,tcd_port,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/report_routed.tcl \
			RUN_LOG_NAME_STEM=$*_timing_$$corner REPORT_STAGE=$* CORNERS=$$corner \
			REPORT_SPEF=$(CURDIR)/$(PORT)/layout/$*_rcx.spef) || exit 1; \
	done > $@

# Pictures of the late stages
build/pictures/tcd_port_grt.png: $(PORT)/layout/5_1_grt.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/tcd_port_grt.log

build/pictures/tcd_port_final.png: $(PORT)/layout/6_final.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/tcd_port_final.log

# Partition views from the routed partition
# The top's clock tree is balanced to the clock latency that these views give, so they are
# written again from the routed database, one session a corner as for the placed views. The
# stamp stands for all four files.
.PHONY: views-port-final
views-port-final: $(PORT)/views/6_final.done

$(PORT)/views/6_final.done: $(PORT)/layout/6_final.odb $(PORT)/layout/6_final_rcx.spef \
		$(SCRIPTS)/write_views.tcl $(call func_sdc,tcd_port)
	mkdir -p $(@D)
	for corner in slow fast typical; do \
		$(call layout_flow,tcd_port,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/write_views.tcl \
			RUN_LOG_NAME_STEM=views_final_$$corner CORNERS=$$corner VIEW_DIR=$(CURDIR)/$(@D) \
			VIEW_SOURCE=6_final VIEW_SPEF=$(CURDIR)/$(PORT)/layout/6_final_rcx.spef) || exit 1; \
	done
	touch $@

# Clock tree and global routing of the top
.PHONY: cts-top grt-top

cts-top: $(TOP)/layout/4_cts.odb
grt-top: $(TOP)/layout/5_1_grt.odb $(TOP)/reports/5_1_grt_timing.txt

$(eval $(call stage,rockling_tcd,4_1_cts,3_place.odb,\
	$(SCRIPTS)/sram_clocks.tcl $(SCRIPTS)/top_post_cts.tcl $(SCRIPTS)/scan_reorder.tcl \
	$(SCRIPTS)/lane_nets.tcl $(call func_sdc,rockling_tcd) $(PORT)/views/6_final.done))
$(eval $(call stage,rockling_tcd,4_cts,4_1_cts.odb))
$(eval $(call stage,rockling_tcd,5_1_grt,4_cts.odb,$(LANE_SCRIPTS) $(SCRIPTS)/top_post_grt.tcl \
	$(SCRIPTS)/lane_nets.tcl))

$(TOP)/reports/6_final_timing.txt: $(TOP)/layout/6_final_rcx.spef
$(TOP)/reports/%_timing.txt: $(TOP)/layout/%.odb $(SCRIPTS)/report_routed.tcl
	mkdir -p $(@D)
	for corner in slow fast; do \
		$(call layout_flow,rockling_tcd,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/report_routed.tcl \
			RUN_LOG_NAME_STEM=$*_timing_$$corner REPORT_STAGE=$* CORNERS=$$corner \
			REPORT_SPEF=$(CURDIR)/$(TOP)/layout/$*_rcx.spef) || exit 1; \
	done > $@

# Routing and finishing of the top
.PHONY: route-top final-top pictures-top-late

route-top: $(TOP)/layout/5_route.odb
final-top: $(TOP)/layout/final.def $(TOP)/layout/final.gds $(TOP)/reports/6_final_timing.txt
pictures-top-late: build/pictures/rockling_tcd_grt.png build/pictures/rockling_tcd_final.png

# Detailed routing of the top takes 8 threads. Every stage keeps its own count, because a
# run repeats exactly only at the same count.
$(eval $(call stage,rockling_tcd,5_2_route,5_1_grt.odb))
$(TOP)/layout/5_2_route.odb $(TOP)/layout/5_2_route.def: THREADS = 8
$(eval $(call stage,rockling_tcd,5_3_fillcell,5_2_route.odb))
$(eval $(call stage,rockling_tcd,5_route,5_3_fillcell.odb,,do-5_route.sdc))

# The flow's fill step, then the hold ECO on the routed database at the fast corner alone
# (flow/scripts/hold_eco.tcl), which writes the stage's database again in place
$(TOP)/layout/6_1_fill.odb $(TOP)/layout/6_1_fill.def &: $(TOP)/layout/5_route.odb \
		$(SCRIPTS)/hold_eco.tcl $(ECO_ROUTE_HOOK) $(SCRIPTS)/extract.tcl $(call func_sdc,rockling_tcd) \
		flow/rockling_tcd/config.mk
	$(call layout_flow,rockling_tcd,do-6_1_fill do-6_1_fill.sdc)
	$(call layout_flow,rockling_tcd,run RUN_SCRIPT=$(CURDIR)/$(SCRIPTS)/hold_eco.tcl \
		RUN_LOG_NAME_STEM=6_1_hold_eco CORNERS=fast ECO_STAGE=6_1_fill)
	$(call write_def,rockling_tcd,6_1_fill)

$(TOP)/layout/6_final.odb $(TOP)/layout/6_final.def &: $(TOP)/layout/6_1_fill.odb $(LANE_TRIM_SCRIPTS) \
		$(SCRIPTS)/top_pre_final.tcl $(SCRIPTS)/top_layer_rc.tcl flow/rockling_tcd/config.mk
	$(call layout_flow,rockling_tcd,do-6_final.sdc do-6_report)

# The partitions' layout comes from the routed partition's GDS
$(TOP)/layout/6_final.gds: $(TOP)/layout/6_final.def $(PORT)/layout/6_final.gds
	$(call layout_flow,rockling_tcd,do-gds)

$(TOP)/layout/final.def: $(TOP)/layout/6_final.def
	cp $< $@

# The top's parasitics as the sign-off run extracts them, with the partitions as macros. The
# hand-off may read another build's top (HANDOFF_TOP_LAYOUT), with that build's partition.
%/rockling_tcd/layout/6_final_rcx.spef: %/rockling_tcd/layout/6_final.def %/tcd_port/views/tcd_port.lef \
		$(SCRIPTS)/extract.tcl
	mkdir -p $*/rockling_tcd/logs
	$(call extract,$<,$@,$(extract_lefs) $*/tcd_port/views/tcd_port.lef) \
		> $*/rockling_tcd/logs/6_final_rcx.log 2>&1 || { tail -n 20 $*/rockling_tcd/logs/6_final_rcx.log; exit 1; }

$(TOP)/layout/final.gds: $(TOP)/layout/6_final.gds
	cp $< $@

build/pictures/rockling_tcd_grt.png: $(TOP)/layout/5_1_grt.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/rockling_tcd_grt.log

build/pictures/rockling_tcd_final.png: $(TOP)/layout/6_final.def $(SCRIPTS)/picture.tcl
	mkdir -p $(@D)
	PICTURE_DEF=$< PICTURE_FILE=$@ PICTURE_LEFS="$(picture_lefs)" \
		$(PICTURE_TOOL) $(SCRIPTS)/picture.tcl 2>&1 | tee $(@D)/rockling_tcd_final.log
