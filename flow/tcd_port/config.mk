# Port partition tcd_port

export PLATFORM = asap7
export DESIGN_NAME = tcd_port
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
# The top's sign-off also times a typical corner, so the views include one
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES)

# Flops stay LVT, like the clock buffers below. DFFHQx4 and DFFLQx4 have no scan twin. The
# platform sets this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL

# Floorplan
-include $(RESULTS_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/floorplan_dont_use.tcl
export IO_CONSTRAINTS = $(DESIGN_DIR)/../scripts/port_pins.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/port_pdn.tcl
export POST_PDN_TCL = $(DESIGN_DIR)/../scripts/port_m6_reserve.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement
export PLACE_DENSITY = 0.62
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl

# Clock tree
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/post_cts.tcl
# The core chain is walked leaf by leaf after the tree, since its FIFO neighbours sit under
# different entry clock gates. The port chain meets hold as stitched and drives the lane
# pins, so it stays.
export SCAN_REORDER = scan_in[0]
# The lane clock's inverters, XNOR and port buffer go to SLVT. Repair sizes the lane data
# path but never this clock path, which otherwise arrives 60 to 110 ps late on its data at
# the slow corner.
export FORWARDED_CLOCK_VT = SL
# Hold repair keeps 5 ps in hand, since flat timing across both levels reads hold inside a
# partition some 5 ps worse than the partition alone.
export HOLD_SLACK_MARGIN = 5

# Routing
# Repair after global routing keeps 10 ps of setup in hand, since sign-off read the lane
# outputs 9 ps worse than the global routes did. It is set for this step alone, because
# the floorplan step repairs setup with the same setting.
do-5_1_grt: export SETUP_SLACK_MARGIN = 10
# The lane data buffers are then sized one corner per session, as at the top, since with
# both corners in the flow's session the lane clocks take one corner's latency at both and
# hold repair buffered the lane data against the wrong edge.
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/lane_center.tcl
export LANE_PORTS = lane*_data[*]
# On the routed layout each lane clock's last gates then take the threshold voltage that
# centres its lane on extracted parasitics: the global routes put the lane clocks 13 to
# 15 ps later on their data at the slow corner than extraction did (run port-route-4).
export LANE_CLOCK_PORTS = lane*_clk
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/lane_trim.tcl

# Finishing
export GDS_ALLOW_EMPTY = fake.*
export NUM_CORES = 4
