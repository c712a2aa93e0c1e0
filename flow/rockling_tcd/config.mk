# Top rockling_tcd

export PLATFORM = asap7
export DESIGN_NAME = rockling_tcd
export SDC_FILE = $(RESULTS_DIR)/1_2_yosys.sdc

# Libraries and macros
export ASAP7_USE_VT = LVT RVT SLVT
export CORNER = WC
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef \
  $(WORK_HOME)/../tcd_port/views/tcd_port.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(WORK_HOME)/../tcd_port/views/tcd_port_slow.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS) \
  $(WORK_HOME)/../tcd_port/views/tcd_port_fast.lib

# Flops stay LVT, like the clock buffers below. DFFHQx4 and DFFLQx4 have no scan twin. The
# platform sets this list after us, hence the override.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4_ASAP7* DFFLQx4_ASAP7* \
  DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL SDF*_ASAP7_75t_R SDF*_ASAP7_75t_SL
# Hold repair alone may use the delay cells, each of which does the work of a chain of two to
# four buffers. Freed for the whole flow, they were also taken to drive the lane clock outputs.
export HOLD_DELAY_CELLS = HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* \
  HB4xp67_ASAP7_75t_*

# Floorplan
-include $(RESULTS_DIR)/outline.mk
export PRE_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/floorplan_dont_use.tcl
export POST_FLOORPLAN_TCL = $(DESIGN_DIR)/../scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(DESIGN_DIR)/../scripts/top_macros.tcl
export POST_MACRO_PLACE_TCL = $(DESIGN_DIR)/../scripts/top_pins.tcl
export TAPCELL_TCL = $(DESIGN_DIR)/../scripts/tapcell.tcl
export PDN_TCL = $(DESIGN_DIR)/../scripts/top_pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement
export PLACE_DENSITY = 0.55
export POST_GLOBAL_PLACE_TCL = $(DESIGN_DIR)/../scripts/scan_stitch.tcl

# Clock tree and routing
export CTS_BUF_LIST = BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
export PRE_CTS_TCL = $(DESIGN_DIR)/../scripts/sram_clocks.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(DESIGN_DIR)/../scripts/top_post_cts.tcl
# A partition's core_clk pin gets clock buffers while it arrives more than this before the
# latest partition pin (ps, top_post_cts.tcl)
export PARTITION_CLOCK_STEP = 8
# The SRAMs are clocked with their registers. Their read address comes from the credit check
# at the end of a long path, while their other inputs need 50 ps of hold, which buffers buy.
export SRAM_CLOCK_ADVANCE = 0
# A clock gate moves up the tree only while its enable keeps this much setup slack (ps)
export GATE_ENABLE_MARGIN = 30
# The top's core segments and its hclk chain are walked leaf by leaf, as in the partition.
# Each core segment ends at its partition's chain, which keeps its place.
export SCAN_REORDER = scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] \
  scan_in[6] scan_in[7] scan_in[16]
export HOLD_SLACK_MARGIN = 5
# Delay cells ahead of each ingress input's fork (top_post_cts.tcl), while the input keeps
# this much setup slack (ps)
export INGRESS_HOLD_CELLS = HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R \
  HB4xp67_ASAP7_75t_R
export INGRESS_SETUP_GUARD = 100
# Repair after global routing runs in the hook, one hold pass at a time, and stops at the
# first pass that takes less than HOLD_PASS_GAIN (ps) off the summed hold shortfall. The lane
# output buffers are then sized against the lane windows with one corner per session.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(DESIGN_DIR)/../scripts/top_post_grt.tcl
export HOLD_PASS_GAIN = 5

# Finishing
# Each lane clock's output buffer is trimmed by threshold voltage on the routed layout, one
# extracted corner per session, as in the partition
export PRE_FINAL_REPORT_TCL = $(DESIGN_DIR)/../scripts/top_pre_final.tcl
# Hold ECO on the routed top (flow/scripts/hold_eco.tcl): a data pin whose hold slack at the
# fast corner alone is under HOLD_SLACK_MARGIN gets one delay cell, unless its setup slack
# at that corner is under the guard (ps)
export ECO_HOLD_CELL = HB1xp67_ASAP7_75t_R
export ECO_SETUP_GUARD = 150
export LANE_CLOCK_PORTS = p*_lane*_clk
export GDS_ALLOW_EMPTY = fake.*
export ADDITIONAL_GDS = $(WORK_HOME)/../tcd_port/layout/6_final.gds
export NUM_CORES = 4
